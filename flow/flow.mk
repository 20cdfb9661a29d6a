# Layout flow

FLOW_BUILD ?= build/flow

# Place the netlist and the final layout
# The default build keeps them in build/synth and build/final, where sign-off reads them. A build in
# another folder keeps its own inside that folder.
ifeq ($(FLOW_BUILD),build/flow)
SYNTH_BUILD ?= build/synth
FINAL_BUILD ?= build/final
else
SYNTH_BUILD ?= $(FLOW_BUILD)/synth
FINAL_BUILD ?= $(FLOW_BUILD)/final
endif
FLOW_FOLDERS := FLOW_BUILD=$(FLOW_BUILD) SYNTH_BUILD=$(SYNTH_BUILD) FINAL_BUILD=$(FINAL_BUILD)

# Size the route tables
# The RTL's default depth is the one that the layout is built for.
ROUTE_DEPTH ?= $(shell sed -n "s/.*parameter int ROUTE_DEPTH = \([0-9]*\).*/\1/p" rtl/carvel_xbar.sv)

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
LAYOUT_SDC_FILES := $(SDC_FILES) $(sort $(wildcard constraints/eco/*.sdc))
FLOW_SETTINGS := flow/settings.tcl $(sort $(wildcard $(TOOL_HOOKS)/*.tcl))
SCAN_SWAP := $(wildcard flow/scan_swap.tcl)
SCAN_STITCH := $(wildcard flow/scan_stitch.tcl)

.PHONY: synth floorplan pdn place cts route final check-floorplan check-floorplan-fails flow-force

# Stamp the inputs of a stage by content
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone only on a real change.
# $(1) stamp file, $(2) input files, $(3) settings that go into the hash
define stamp_inputs
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Synthesize the netlist
$(SYNTH_BUILD)/synth.stamp: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow-force
	$(call stamp_inputs,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,ROUTE_DEPTH=$(ROUTE_DEPTH))

$(SYNTH_BUILD)/carvel_xbar.v: $(SYNTH_BUILD)/synth.stamp
	@mkdir -p $(dir $@)
	$(call run_synthesis,$@,$(SYNTH_BUILD),$(ROUTE_DEPTH)) > $(SYNTH_BUILD)/synthesis.log 2>&1 || { tail -20 $(SYNTH_BUILD)/synthesis.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_BUILD)/synthesis.log

synth: $(SYNTH_BUILD)/carvel_xbar.v

# Make the floorplan
$(FLOW_BUILD)/floorplan.stamp: $(SYNTH_BUILD)/carvel_xbar.v flow-force
	$(call stamp_inputs,$@,$< flow/floorplan.tcl $(SCAN_SWAP) $(FLOW_SETTINGS) $(LAYOUT_SDC_FILES))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(FLOW_FOLDERS) $(call run_layout,flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.log)

floorplan: $(FLOW_BUILD)/floorplan.odb

# Build the power grid
$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/floorplan.odb flow-force
	$(call stamp_inputs,$@,$< flow/pdn.tcl $(FLOW_SETTINGS))

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(FLOW_FOLDERS) $(call run_layout,flow/pdn.tcl,$(FLOW_BUILD)/pdn.log)

pdn: $(FLOW_BUILD)/pdn.odb

# Place the cells
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/pdn.odb flow-force
	$(call stamp_inputs,$@,$< flow/place.tcl flow/reset_tree.tcl $(SCAN_STITCH) $(FLOW_SETTINGS) $(LAYOUT_SDC_FILES))

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/place.stamp
	$(FLOW_FOLDERS) $(call run_layout,flow/place.tcl,$(FLOW_BUILD)/place.log)

place: $(FLOW_BUILD)/placed.odb

# Build the clock trees
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/placed.odb flow-force
	$(call stamp_inputs,$@,$< flow/cts.tcl $(FLOW_SETTINGS) $(LAYOUT_SDC_FILES))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(FLOW_FOLDERS) $(call run_layout,flow/cts.tcl,$(FLOW_BUILD)/cts.log)

cts: $(FLOW_BUILD)/cts.odb

# Route the nets
$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/cts.odb flow-force
	$(call stamp_inputs,$@,$< flow/route.tcl flow/routed_timing.tcl $(FLOW_SETTINGS) $(LAYOUT_SDC_FILES))

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/route.stamp
	$(FLOW_FOLDERS) $(call run_layout,flow/route.tcl,$(FLOW_BUILD)/route.log)
	$(FLOW_FOLDERS) $(call run_layout,flow/routed_timing.tcl,$(FLOW_BUILD)/routed_timing.log)

route: $(FLOW_BUILD)/routed.odb

# Write the final layout and its GDS
$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/routed.odb flow-force
	$(call stamp_inputs,$@,$< flow/finish.tcl flow/merge_gds.py $(FLOW_SETTINGS))

$(FINAL_BUILD)/carvel_xbar.gds: $(FLOW_BUILD)/final.stamp
	@mkdir -p $(FINAL_BUILD)
	$(FLOW_FOLDERS) $(call run_layout,flow/finish.tcl,$(FLOW_BUILD)/finish.log)

final: $(FINAL_BUILD)/carvel_xbar.gds

# Check the placed design against the floorplan targets
check-floorplan: $(FLOW_BUILD)/placed.odb
	$(FLOW_FOLDERS) tclsh scripts/check_floorplan.tcl $(FLOW_BUILD)/placed.def flow/settings.tcl

# Show that the check fails on a bad placement
# The case turns an SRAM by 90 degrees, overlaps two SRAMs and puts a cell in the keep-out; each must be named.
check-floorplan-fails:
	@mkdir -p $(FLOW_BUILD)
	@if $(FLOW_FOLDERS) tclsh scripts/check_floorplan.tcl tests/cases/floorplan_bad.def flow/settings.tcl > $(FLOW_BUILD)/check_floorplan_bad.txt; then \
	  echo "check-floorplan-fails: the check passed a bad placement"; exit 1; fi
	@for finding in "FAIL SRAM sram_turned orientation" "FAIL SRAMs sram_turned and sram_overlapping overlap" "FAIL keep-out holds no component"; do \
	  grep -q "$$finding" $(FLOW_BUILD)/check_floorplan_bad.txt || { echo "check-floorplan-fails: missing '$$finding'"; exit 1; }; \
	  echo "check-floorplan-fails: found '$$finding'"; done
	@echo "check-floorplan-fails: the check failed the bad placement as expected"

flow-force:
