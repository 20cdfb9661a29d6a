# ECO sign-off

ECO_SIGNOFF_CONFIG := signoff/carvel_xbar_eco.toml
ECO_SIGNOFF_OUT := build/signoff/carvel_xbar-eco160
ECO_SIGNOFF_JOBS := 8

# Name the base and ECO layouts
# The base layout is the frozen start that the ECO configuration names, so it stays in build/final.
ECO_FINAL_BUILD ?= build/eco/final
ECO_DEF ?= $(ECO_FINAL_BUILD)/carvel_xbar.def
ECO_BASE_DEF := build/final/carvel_xbar.def

# Take the SRAM master and the fill cells from the flow settings
SRAM_MASTER := $(shell sed -n 's/^set sram_master \([^ ]*\)$$/\1/p' flow/settings.tcl)
FILL_CELLS := $(shell sed -n 's/^set fill_cells {\(.*\)}$$/\1/p' flow/settings.tcl)

ECO_CHECK_BUILD := build/eco_checks
ECO_BUDGET_BAD_CONFIG := tests/cases/eco_budget_stale.toml

.PHONY: signoff-eco eco-scan-check eco-equiv eco-budget eco-budget-fails sram-placement-check sram-placement-check-fails

# Sign off the ECO layout
# Sign-off judges the ECO layout at 160 MHz against the frozen base, then the project's own checks run on it.
# SIGNOFF_FLAGS passes --record or --release on, as for the base.
# The own checks run whatever sign-off's verdict, and the target fails if either failed. The frozen check
# compares with the base's final layout, so that is built first when the target runs alone.
signoff-eco: $(ECO_FINAL_BUILD)/carvel_xbar.gds $(FINAL_BUILD)/carvel_xbar.gds
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D eco_layout=$(ECO_FINAL_BUILD) -j $(ECO_SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k eco-budget sram-placement-check eco-equiv eco-scan-check || status=1; \
	exit $$status

# Shift through every chain of the ECO netlist
# The chains are the base's, since the ECO changes no scan connection, but its buffers may stand on them.
eco-scan-check:
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO_FINAL_BUILD)/carvel_xbar.v SCAN_CHECK_BUILD=$(ECO_BUILD)/scan_check

# Prove the ECO netlist equal to the RTL
# The proof has a folder of its own, so that the base proof stays. The folder is resolved, since build may be a link.
eco-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL_BUILD)/carvel_xbar.v EQUIV_BUILD=$(shell realpath -m build/eco_equiv)

# Count the instance budget
# The budget is 5% of the base layout's instances, counted with and without fill cells, whichever is smaller.
# The check fails when the ECO configuration's goal carries another figure.
eco-budget:
	tclsh scripts/eco_budget.tcl $(ECO_BASE_DEF) "$(FILL_CELLS)" $(ECO_SIGNOFF_CONFIG)

# Show that the budget check fails on a stale goal
# The case gives a max of 1, which the check must name.
eco-budget-fails:
	@mkdir -p $(ECO_CHECK_BUILD)
	@if tclsh scripts/eco_budget.tcl $(ECO_BASE_DEF) "$(FILL_CELLS)" $(ECO_BUDGET_BAD_CONFIG) > $(ECO_CHECK_BUILD)/budget_stale.txt; then \
	  echo "eco-budget-fails: the check passed a stale budget"; exit 1; fi
	@cat $(ECO_CHECK_BUILD)/budget_stale.txt
	@grep -qF "gives 1 for eco_cells_changed" $(ECO_CHECK_BUILD)/budget_stale.txt || { echo "eco-budget-fails: the check failed for another reason"; exit 1; }
	@echo "eco-budget-fails: the check failed the stale budget as expected"

# Compare the SRAM placement with the base
# The check reads the layouts as they stand and does not rebuild them, so a missing file fails.
sram-placement-check:
	tclsh scripts/check_sram_placement.tcl $(ECO_BASE_DEF) $(ECO_DEF) $(SRAM_MASTER)

# Show that the check fails on bad copies of the base layout
# One copy moves, mirrors and renames one SRAM each, and each must be named. The other ends at the
# component list and must be refused as unreadable.
sram-placement-check-fails:
	@test -f $(ECO_BASE_DEF) || { echo "sram-placement-check-fails: no base layout $(ECO_BASE_DEF)"; exit 1; }
	@mkdir -p $(ECO_CHECK_BUILD)
	@sed -f tests/cases/sram_placement_moved.sed $(ECO_BASE_DEF) > $(ECO_CHECK_BUILD)/moved.def
	@if tclsh scripts/check_sram_placement.tcl $(ECO_BASE_DEF) $(ECO_CHECK_BUILD)/moved.def $(SRAM_MASTER) > $(ECO_CHECK_BUILD)/moved.txt; then \
	  echo "sram-placement-check-fails: the check passed a moved SRAM"; exit 1; fi
	@for finding in "FAIL SRAM g_port\[5\].u_input_rx.u_sram.u_macro moved from" \
	  "FAIL SRAM g_port\[6\].u_input_rx.u_sram.u_macro orientation changed" \
	  "FAIL SRAM g_port\[9\].u_input_rx.u_sram.u_macro at" \
	  "FAIL SRAM g_port\[9\].u_input_rx.u_sram.u_macro_renamed at"; do \
	  grep -qF "$$finding" $(ECO_CHECK_BUILD)/moved.txt || { echo "sram-placement-check-fails: missing '$$finding'"; exit 1; }; \
	  echo "sram-placement-check-fails: found '$$finding'"; done
	@sed -f tests/cases/sram_placement_cut.sed $(ECO_BASE_DEF) > $(ECO_CHECK_BUILD)/cut.def
	@if tclsh scripts/check_sram_placement.tcl $(ECO_BASE_DEF) $(ECO_CHECK_BUILD)/cut.def $(SRAM_MASTER) > $(ECO_CHECK_BUILD)/cut.txt; then \
	  echo "sram-placement-check-fails: the check passed a layout cut short"; exit 1; fi
	@grep -qF "has no END COMPONENTS" $(ECO_CHECK_BUILD)/cut.txt || { echo "sram-placement-check-fails: the cut layout was not refused"; exit 1; }
	@echo "sram-placement-check-fails: found 'has no END COMPONENTS'"
	@rm -f $(ECO_CHECK_BUILD)/moved.def $(ECO_CHECK_BUILD)/cut.def
	@echo "sram-placement-check-fails: the check failed both bad layouts as expected"

# Draw the ECO's picture
# The picture marks the cells that the ECO added, resized and moved against the base, over the outline and
# the SRAMs, with wires and fill left out.
ECO_PICTURE ?= build/pictures/carvel_xbar_eco.png

.PHONY: eco-picture

eco-picture:
	@mkdir -p $(dir $(ECO_PICTURE))
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  LAYOUT_DEF=$(ECO_DEF) LAYOUT_BASE_DEF=$(ECO_BASE_DEF) LAYOUT_FILL_CELLS="$(FILL_CELLS)" \
	  LAYOUT_WIDTH=480 LAYOUT_PICTURE=$(ECO_PICTURE) \
	  openroad -gui -exit -no_splash -threads 2 scripts/eco_picture.tcl
