# Scan chain shift check

SCAN_NETLIST ?= $(FINAL_BUILD)/carvel_xbar.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_ORDER ?= $(FLOW_BUILD)/scan_chain_flops.txt
SCAN_CHECK_BUILD ?= $(FLOW_BUILD)/scan_check
SCAN_BROKEN_CHAIN ?= 5
SCAN_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: scan-check scan-check-fails

# Shift a pattern through every chain of the stitched netlist
scan-check: $(FINAL_BUILD)/carvel_xbar.gds
	@test -f $(SCAN_NETLIST) || { echo "scan-check: no netlist $(SCAN_NETLIST)"; exit 1; }
	tclsh scripts/scan_shift_check.tcl bench $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CHECK_BUILD)/stitched $(SCAN_CELL_MODELS)
	@echo "scan-check: simulating, log in $(SCAN_CHECK_BUILD)/stitched/simulation.log"
	-$(call run_scan_simulation,$(SCAN_CHECK_BUILD)/stitched/files.f,$(SCAN_CHECK_BUILD)/stitched/simulation.log)
	tclsh scripts/scan_shift_check.tcl judge $(SCAN_CHECK_BUILD)/stitched/simulation.log $(SCAN_CHAINS)

# Show that the check fails on a chain with one link broken
# The broken copy skips the first flop of one chain, so that chain alone must fail, one shift early.
scan-check-fails: $(FINAL_BUILD)/carvel_xbar.gds
	@test -f $(SCAN_NETLIST) || { echo "scan-check-fails: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_CHECK_BUILD)/broken
	tclsh scripts/scan_shift_check.tcl break $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_ORDER) $(SCAN_BROKEN_CHAIN) $(SCAN_CHECK_BUILD)/broken/broken.v
	tclsh scripts/scan_shift_check.tcl bench $(SCAN_CHECK_BUILD)/broken/broken.v $(SCAN_CHAINS) $(SCAN_CHECK_BUILD)/broken $(SCAN_CELL_MODELS)
	@echo "scan-check-fails: simulating, log in $(SCAN_CHECK_BUILD)/broken/simulation.log"
	-$(call run_scan_simulation,$(SCAN_CHECK_BUILD)/broken/files.f,$(SCAN_CHECK_BUILD)/broken/simulation.log)
	@if tclsh scripts/scan_shift_check.tcl judge $(SCAN_CHECK_BUILD)/broken/simulation.log $(SCAN_CHAINS) > $(SCAN_CHECK_BUILD)/broken/judge.txt; then \
	  cat $(SCAN_CHECK_BUILD)/broken/judge.txt; echo "scan-check-fails: the check passed a broken chain"; exit 1; fi
	@grep "FAIL" $(SCAN_CHECK_BUILD)/broken/judge.txt
	@test "$$(grep -c 'chain [0-9]* .* FAIL' $(SCAN_CHECK_BUILD)/broken/judge.txt)" = 1 || { echo "scan-check-fails: not exactly one chain failed"; exit 1; }
	@grep -q "chain $(SCAN_BROKEN_CHAIN) (.*FAIL.*arrives after" $(SCAN_CHECK_BUILD)/broken/judge.txt || { echo "scan-check-fails: chain $(SCAN_BROKEN_CHAIN) did not fail one shift early"; exit 1; }
	@echo "scan-check-fails: the check failed the broken chain as expected"
