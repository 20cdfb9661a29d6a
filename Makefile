# Carvel-XBAR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/carvel_xbar.toml
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include tools/scan.mk
include flow/scan.mk
include flow/report.mk
include flow/views.mk
include eco/eco.mk
include eco/eco_signoff.mk
include tools/equiv.mk
include tools/sim.mk

.PHONY: help bench mutants early docs ci signoff signoff-base tool-versions route-check route-check-fails four-state four-state-fails four-state-run lef-compare lef-compare-fails crossing-fanin crossing-fanin-fails cfg-reset-cut cfg-reset-cut-fails

help:
	@echo "make bench      sign-off checks lock, design and bench on the RTL"
	@echo "make mutants    sign-off's mutant and coverage checks on the bench"
	@echo "make place      synthesis, floorplan, power grid and placement at full size"
	@echo "make final      the flow through detailed routing to GDS"
	@echo "make early      sign-off's early checks on the placed design"
	@echo "make equiv      prove the final netlist equal to the RTL"
	@echo "make eco        the 160 MHz timing ECO on the routed base, to GDS"
	@echo "make views      the hand-off views of each revision from its final layout"
	@echo "make lef-compare LEF_REFERENCE=FILE   the base abstract against a reference abstract"
	@echo "make cfg-reset-cut   the configuration bus bench of a request cut by an AXI reset"
	@echo "make model      the protocol models (outside CI)"
	@echo "make signoff    both revisions, sign-off, the project's own checks and the views (outside CI)"
	@echo "make signoff-base, make signoff-eco   one revision of it"
	@echo "make ci         everything that CI runs"

# Check the RTL and its bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Run the bench against mutants and measure its coverage
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# Judge constraints on the placed design
early: $(FLOW_BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# Hold the routed result to the open items
route-check: $(FLOW_BUILD)/routed.odb
	tclsh scripts/check_route.tcl "$(FLOW_BUILD)/route.log $(FLOW_BUILD)/routed_timing.log" signoff/pending

# Show that the routed gate fails on a bad log
route-check-fails:
	@if tclsh scripts/check_route.tcl tests/cases/route_bad.log signoff/pending; then \
	  echo "route-check-fails: the gate passed a bad route log"; exit 1; \
	else \
	  echo "route-check-fails: the gate failed the bad route log as it should"; \
	fi

# Compare the abstract with a reference abstract: pins, outline and obstructions
# LEF_REFERENCE names the reference, for example the abstract of an earlier release built in its own clone.
LEF_REFERENCE ?=
LEF_OTHER ?= build/views/base/carvel_xbar.lef
lef-compare:
	@test -n "$(LEF_REFERENCE)" || { echo "lef-compare: set LEF_REFERENCE to the reference abstract"; exit 2; }
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(LEF_OTHER)

# Show that the compare fails on a moved pin, a grown obstruction and an unparsed obstruction line
LEF_CASE := tests/cases/lef_compare_small.lef
lef-compare-fails:
	@mkdir -p build/lef_compare
	@python3 scripts/lef_compare.py $(LEF_CASE) $(LEF_CASE) > build/lef_compare/equal.log || \
	  { cat build/lef_compare/equal.log; echo "lef-compare-fails: the compare failed two equal abstracts"; exit 1; }
	@for case in pin_moved:1 obs_grown:1 obs_garbled:2; do \
	  name=$${case%:*}; expected=$${case#*:}; \
	  sed -f tests/cases/lef_compare_$$name.sed $(LEF_CASE) > build/lef_compare/$$name.lef; \
	  if cmp -s $(LEF_CASE) build/lef_compare/$$name.lef; then echo "lef-compare-fails: $$name did not apply"; exit 1; fi; \
	  python3 scripts/lef_compare.py $(LEF_CASE) build/lef_compare/$$name.lef > build/lef_compare/$$name.log; status=$$?; \
	  if [ $$status -ne $$expected ]; then \
	    cat build/lef_compare/$$name.log; echo "lef-compare-fails: $$name gave exit $$status, not $$expected"; exit 1; \
	  fi; \
	  echo "lef-compare-fails: $$name gave exit $$status as it should: $$(tail -1 build/lef_compare/$$name.log)"; \
	done

# Check that no control output is unknown after reset
# The bench checks every valid, credit and ready output for unknown values once reset has acted.
four-state:
	bash scripts/four_state_check.sh rtl build/four_state/rtl

# Show that the four-state check fails on a flop without reset
four-state-fails:
	@rm -rf build/four_state/bad_rtl && mkdir -p build/four_state/bad_rtl && cp rtl/*.sv build/four_state/bad_rtl/
	@sed -i -f tests/cases/four_state_unreset_valid.sed build/four_state/bad_rtl/xbar_output_unit.sv
	@! cmp -s rtl/xbar_output_unit.sv build/four_state/bad_rtl/xbar_output_unit.sv || { echo "four-state-fails: the edit did not apply"; exit 1; }
	@if bash scripts/four_state_check.sh build/four_state/bad_rtl build/four_state/bad; then \
	  echo "four-state-fails: the check passed an unreset valid flop"; exit 1; \
	else \
	  echo "four-state-fails: the check failed the unreset valid flop as it should"; \
	fi

# Check the inputs of the registers that drive the other clock domain in the synthesized netlist
# Neither such a register nor any register that feeds it may take its input from a register that its own
# domain's reset clears at once.
CROSSING_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
crossing-fanin: $(SYNTH_BUILD)/carvel_xbar.v
	python3 scripts/crossing_fanin.py $< $(CROSSING_LIBERTY)

# Show that the check fails on a register that takes its input from a cleared register, directly and through
# a register without reset
crossing-fanin-fails:
	@mkdir -p build/crossing_fanin
	@python3 scripts/crossing_fanin.py tests/cases/crossing_fanin_bad.v $(CROSSING_LIBERTY) > build/crossing_fanin/bad.log; status=$$?; \
	cat build/crossing_fanin/bad.log; \
	if [ $$status -ne 1 ]; then echo "crossing-fanin-fails: the check gave exit $$status on the bad case, not 1"; exit 1; fi; \
	for register in request_direct request_staged; do \
	  grep -q "FAIL $$register " build/crossing_fanin/bad.log || { echo "crossing-fanin-fails: $$register was not found"; exit 1; }; \
	done; \
	echo "crossing-fanin-fails: the check failed both bad registers as it should"

# Check that the configuration bus never takes a request that an AXI reset cut at its handshake edge
# The reset port falls just after that edge, as a reset inside the edge's setup window that was sampled high
# would. The bench first shows a write taken with no reset, so a bus that takes nothing cannot pass.
CFG_RESET_CUT_BUILD := build/cfg_reset_cut
CFG_RESET_CUT_SOURCES := xbar_pkg.sv xbar_sync.sv xbar_cfg_bus.sv

# Run the bench on the sources in one folder and pass only on a clean PASS line
# $(1) RTL folder, $(2) run name
cfg_reset_cut_run = \
  mkdir -p $(CFG_RESET_CUT_BUILD) && \
  printf '%s\n' $(addprefix $(1)/,$(CFG_RESET_CUT_SOURCES)) tests/cases/cfg_reset_cut_tb.sv \
    > $(CFG_RESET_CUT_BUILD)/$(2).f && \
  echo "cfg-reset-cut: running the bench on $(1)" && \
  { $(call run_unit_bench,$(CFG_RESET_CUT_BUILD)/$(2).f,cfg_reset_cut_tb,$(CFG_RESET_CUT_BUILD)/$(2).log); status=$$?; \
    tail -8 $(CFG_RESET_CUT_BUILD)/$(2).log; \
    if [ $$status -ne 0 ]; then \
      echo "cfg-reset-cut: the simulator gave exit $$status on $(1)"; false; \
    elif ! grep -q "^CFG RESET CUT PASS" $(CFG_RESET_CUT_BUILD)/$(2).log; then \
      echo "cfg-reset-cut: no PASS line for $(1)"; false; \
    elif grep -q -i -E "fail|error" $(CFG_RESET_CUT_BUILD)/$(2).log; then \
      echo "cfg-reset-cut: the log for $(1) reports a failure or an error"; false; \
    fi; }

cfg-reset-cut:
	@$(call cfg_reset_cut_run,rtl,rtl)
	@echo "cfg-reset-cut: the bus took the plain write and ignored every cut request"

# Show that the bench fails on a bus that takes a request at the first core edge that sees it
# Its log must also show the plain write taken and a cut request broadcast, so a bench that cannot run
# does not count.
cfg-reset-cut-fails:
	@rm -rf $(CFG_RESET_CUT_BUILD)/bad_rtl && mkdir -p $(CFG_RESET_CUT_BUILD)/bad_rtl && cp rtl/*.sv $(CFG_RESET_CUT_BUILD)/bad_rtl/
	@sed -i -f tests/cases/cfg_reset_cut_bad.sed $(CFG_RESET_CUT_BUILD)/bad_rtl/xbar_cfg_bus.sv
	@! cmp -s rtl/xbar_cfg_bus.sv $(CFG_RESET_CUT_BUILD)/bad_rtl/xbar_cfg_bus.sv || { echo "cfg-reset-cut-fails: the edit did not apply"; exit 1; }
	@if $(call cfg_reset_cut_run,$(CFG_RESET_CUT_BUILD)/bad_rtl,bad); then \
	  echo "cfg-reset-cut-fails: the bench passed a bus that takes a request at its first edge"; exit 1; \
	fi
	@grep -q "^cfg_reset_cut: control case: write of .* taken" $(CFG_RESET_CUT_BUILD)/bad.log || \
	  { echo "cfg-reset-cut-fails: the bad run did not get through the control case"; exit 1; }
	@grep -q "^CFG RESET CUT FAIL: cut case .*: cfg_valid rose" $(CFG_RESET_CUT_BUILD)/bad.log || \
	  { echo "cfg-reset-cut-fails: the bad run did not fail on a cut request"; exit 1; }
	@echo "cfg-reset-cut-fails: the bench failed the bus that takes a request at its first edge as it should"

four-state-run:
	@$(call run_four_state,$(FOUR_STATE_LIST),$(FOUR_STATE_TEST),$(FOUR_STATE_LOG))

# Sign off the block from its sources
# Each layout is rebuilt where its inputs changed, then sign-off and the project's own checks run on it.
# The base comes first, since the ECO starts from its routed design. A failing revision does not stop the
# other one or the views, and the target fails at the end. SIGNOFF_FLAGS passes --record or --release on
# to the sign-off command.
SIGNOFF_FLAGS ?=

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-base || failed=1; \
	$(MAKE) --no-print-directory signoff-eco || failed=1; \
	$(MAKE) --no-print-directory views || failed=1; \
	exit $$failed

# The own checks run whatever sign-off's verdict, and the target fails if either failed.
signoff-base: $(FINAL_BUILD)/carvel_xbar.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k four-state crossing-fanin scan-check clock-report route-check equiv cell-breakdown || status=1; \
	exit $$status

# Check that the documents parse
docs:
	@for file in doc/*.rst model/murphi/README.rst README.rst runs/*.rst tools/README.rst; do \
	  echo "docs: $$file"; \
	  python3 -m docutils --halt=warning --report=warning $$file > /dev/null || exit 1; \
	done

# Print the tool versions
tool-versions:
	@$(tool_versions)

# Run every CI step and count the results
ci:
	bash scripts/ci_steps.sh
