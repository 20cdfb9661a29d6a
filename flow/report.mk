# Clock and utilization report

CLOCK_REPORT_BUILD ?= build/clock_report
CLOCK_REPORT_LAYOUT ?= $(FINAL_BUILD)/carvel_xbar.def
CLOCK_REPORT_PARASITICS ?= $(FLOW_BUILD)
CLOCK_REPORT_THREADS := 2
CLOCK_REPORT_BAD_BOUNDS := tests/cases/clock_advance_bad.tcl

.PHONY: clock-report clock-report-fails

# Run the report at one corner
# Progress lines go to the terminal and the whole log to the build folder. A session that stops
# without its own closing line fails here.
# $(1) corner, $(2) bounds file or nothing, $(3) log
define run_clock_report
CLOCK_REPORT_CORNER=$(1) CLOCK_REPORT_BOUNDS=$(2) CLOCK_REPORT_LAYOUT=$(CLOCK_REPORT_LAYOUT) \
  CLOCK_REPORT_SPEF=$(CLOCK_REPORT_PARASITICS)/routed_$(1).spef $(FLOW_FOLDERS) \
  openroad -exit -no_splash -threads $(CLOCK_REPORT_THREADS) scripts/clock_report.tcl 2>&1 \
  | tee $(3) | grep --line-buffered "^clock_report:"; \
  status=$${PIPESTATUS[0]}; \
  if [ $$status -ne 0 ] && ! tail -1 $(3) | grep -q "^clock_report: FAIL"; then \
    tail -5 $(3); echo "clock_report: FAIL the $(1) session stopped, log in $(3)"; fi; \
  test $$status -eq 0
endef

# Report both corners
# The report reads the routed layout as it stands and does not rebuild it, so a missing file fails.
clock-report:
	@mkdir -p $(CLOCK_REPORT_BUILD)
	@failed=0; \
	for corner in slow fast; do \
	  $(call run_clock_report,$$corner,,$(CLOCK_REPORT_BUILD)/$$corner.log) || failed=1; \
	done; \
	exit $$failed

# Show that the report fails on an advance bound that the layout misses
# The bounds file asks for 2.0 to 2.5 ns at the slow corner, so every SRAM must fall outside it.
clock-report-fails:
	@mkdir -p $(CLOCK_REPORT_BUILD)
	@if $(call run_clock_report,slow,$(CLOCK_REPORT_BAD_BOUNDS),$(CLOCK_REPORT_BUILD)/slow_bad_bounds.log); then \
	  echo "clock-report-fails: the report passed an advance bound of 2.0 to 2.5 ns"; exit 1; fi
	@grep -q "^clock_report: FAIL 16 of 16 SRAMs have a clock advance outside 2.0 to 2.5 ns at slow" $(CLOCK_REPORT_BUILD)/slow_bad_bounds.log || \
	  { echo "clock-report-fails: the report did not fail on the advance of every SRAM"; exit 1; }
	@echo "clock-report-fails: the report failed the bad advance bound as expected"
