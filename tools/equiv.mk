# Equivalence check with eqcheck

# Name the netlist and the working folder
# eqcheck refuses a path through a symbolic link, and build may be one, so the folder is resolved first.
EQUIV_NETLIST ?= build/final/carvel_xbar.v
EQUIV_BUILD = $(shell realpath -m build/equiv)
EQUIV_THREADS := 4
EQUIV_MEMORY_GB := 12
EQUIV_WALL_S ?= 1200
EQUIV_FAILS_WALL_S ?= 1800

# Read the kit's views
EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
EQUIV_RTL := rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Flip one gate of the crossbar's data for the failing case
EQUIV_FLIP_FROM := sg13g2_and2_1
EQUIV_FLIP_TO := sg13g2_or2_1
EQUIV_FLIP_NET := *u_input_head.switch_flit*

.PHONY: equiv equiv-fails equiv-inputs

# Write a job file
# Scan is held off: scan_en and test_mode are 0 and the scan outputs are gone from both designs.
# With two clocks the pulse rule has to be off, so glitches and crossings are not judged here.
# $(1) job file, $(2) netlist inside inputs, $(3) report name, $(4) wall budget in seconds
define write_equiv_job
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/$(2)', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'carvel_xbar'"; \
	  echo "verilog_design2_top: 'carvel_xbar'"; \
	  echo "liberty_files: [$(foreach file,$(EQUIV_LIBERTY),'$(file)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'axi_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_rss_gb: $(EQUIV_MEMORY_GB)"; \
	  echo "budget_wall_s: $(4)"; \
	  echo "report_json: $(3).json"; \
	  echo "log_file: $(3).log"; } > $(1)
	@echo "equiv: wrote $(1)"
endef

# Run eqcheck in the working folder
# Progress lines go to the terminal and the run log. $(1) job file, $(2) run log
run_equiv = cd $(EQUIV_BUILD) && /usr/bin/time -f "equiv: eqcheck took %e s and %M kB" \
  eqcheck --config $(1) 2>&1 | tee $(2); exit $${PIPESTATUS[0]}

# Prepare the inputs
equiv-inputs:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: FAIL no netlist $(EQUIV_NETLIST)"; exit 1; }
	@for file in $(EQUIV_LIBERTY); do test -f $$file || { echo "equiv: FAIL no library $$file"; exit 1; }; done
	@rm -rf $(EQUIV_BUILD)
	@mkdir -p $(EQUIV_BUILD)/source $(EQUIV_BUILD)/inputs

	# Copy the netlist so that the flow may run again
	cp $(EQUIV_NETLIST) $(EQUIV_BUILD)/source/carvel_xbar.v

	# Remove the scan outputs from the copy
	tclsh tools/equiv/netlist_copy.tcl strip $(EQUIV_BUILD)/source/carvel_xbar.v $(EQUIV_BUILD)/inputs/carvel_xbar.v scan_out

	# Write the reference from the RTL with its default parameters
	gatesyn ref --top carvel_xbar $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_BUILD)/inputs/reference.findings -o $(EQUIV_BUILD)/inputs/reference.v $(EQUIV_RTL) \
	  > $(EQUIV_BUILD)/reference.log 2>&1 || { tail -20 $(EQUIV_BUILD)/reference.log; exit 1; }

	# Show what the reference holds beyond names
	@grep -v "^\(wire\|module\|file\|memory\|box\) " $(EQUIV_BUILD)/inputs/reference.findings | sed 's/^/equiv: reference finding: /' || true

# Prove the netlist equal to the RTL
# Only exit 0 passes. 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or a crash.
equiv: equiv-inputs
	$(call write_equiv_job,$(EQUIV_BUILD)/job.yaml,carvel_xbar.v,report,$(EQUIV_WALL_S))
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL in $(EQUIV_BUILD)"
	@status=0; ( $(call run_equiv,job.yaml,run.log) ) || status=$$?; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL eqcheck exit $$status (see $(EQUIV_BUILD)/report.log)"; exit 1; fi
	@echo "equiv: PASS the netlist is equivalent to the RTL"

# Show that the check fails on a flipped gate
# One AND gate that reads a head buffer's flit becomes an OR gate, and eqcheck must answer exit 1.
equiv-fails: equiv-inputs
	tclsh tools/equiv/netlist_copy.tcl flip $(EQUIV_BUILD)/inputs/carvel_xbar.v $(EQUIV_BUILD)/inputs/carvel_xbar_flipped.v \
	  $(EQUIV_FLIP_FROM) $(EQUIV_FLIP_TO) "$(EQUIV_FLIP_NET)"
	$(call write_equiv_job,$(EQUIV_BUILD)/flipped_job.yaml,carvel_xbar_flipped.v,flipped_report,$(EQUIV_FAILS_WALL_S))
	@echo "equiv-fails: proving the flipped copy, which must fail"
	@status=0; ( $(call run_equiv,flipped_job.yaml,flipped_run.log) ) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "equiv-fails: FAIL eqcheck exit $$status on the flipped gate, expected 1"; exit 1; fi
	@echo "equiv-fails: PASS eqcheck found the flipped gate (exit 1)"
