# Layout flow up to detailed placement

FLOW_BUILD ?= build/flow

# Size the route tables
# 96 entries is the deepest table that keeps the logic, scan flops included, within 3.0 mm2, so the
# outline stays within 7 mm2 at 56% utilization.
ROUTE_DEPTH ?= 96

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SETTINGS := flow/settings.tcl

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-fails flow-force

# Stamp the inputs of a stage by content
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone only on a real change.
# $(1) stamp file, $(2) input files, $(3) settings that go into the hash
define stamp_inputs
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Synthesize the netlist
$(FLOW_BUILD)/synth.stamp: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow-force
	$(call stamp_inputs,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,ROUTE_DEPTH=$(ROUTE_DEPTH))

$(FLOW_BUILD)/synth/carvel_xbar.v: $(FLOW_BUILD)/synth.stamp
	@mkdir -p $(dir $@)
	$(call run_synthesis,$@,$(FLOW_BUILD)/synth,$(ROUTE_DEPTH)) > $(FLOW_BUILD)/synth/synthesis.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synthesis.log; exit 1; }
	@grep -h "FLOW-040" $(FLOW_BUILD)/synth/synthesis.log

synth: $(FLOW_BUILD)/synth/carvel_xbar.v

# Make the floorplan
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth/carvel_xbar.v flow-force
	$(call stamp_inputs,$@,$< flow/floorplan.tcl $(FLOW_SETTINGS) $(SDC_FILES))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	FLOW_BUILD=$(FLOW_BUILD) $(call run_layout,flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.log)

floorplan: $(FLOW_BUILD)/floorplan.odb

# Build the power grid
$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/floorplan.odb flow-force
	$(call stamp_inputs,$@,$< flow/pdn.tcl $(FLOW_SETTINGS))

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp
	FLOW_BUILD=$(FLOW_BUILD) $(call run_layout,flow/pdn.tcl,$(FLOW_BUILD)/pdn.log)

pdn: $(FLOW_BUILD)/pdn.odb

# Place the cells
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/pdn.odb flow-force
	$(call stamp_inputs,$@,$< flow/place.tcl $(FLOW_SETTINGS) $(SDC_FILES))

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/place.stamp
	FLOW_BUILD=$(FLOW_BUILD) $(call run_layout,flow/place.tcl,$(FLOW_BUILD)/place.log)

place: $(FLOW_BUILD)/placed.odb

# Check the placed design against the floorplan targets
check-floorplan: $(FLOW_BUILD)/placed.odb
	FLOW_BUILD=$(FLOW_BUILD) tclsh scripts/check_floorplan.tcl $(FLOW_BUILD)/placed.def $(FLOW_SETTINGS)

# Show that the check fails on a bad placement
# The case turns an SRAM by 90 degrees, overlaps two SRAMs and puts a cell in the keep-out; each must be named.
check-floorplan-fails:
	@mkdir -p $(FLOW_BUILD)
	@if FLOW_BUILD=$(FLOW_BUILD) tclsh scripts/check_floorplan.tcl tests/cases/floorplan_bad.def $(FLOW_SETTINGS) > $(FLOW_BUILD)/check_floorplan_bad.txt; then \
	  echo "check-floorplan-fails: the check passed a bad placement"; exit 1; fi
	@for finding in "FAIL SRAM sram_turned orientation" "FAIL SRAMs sram_turned and sram_overlapping overlap" "FAIL keep-out holds no component"; do \
	  grep -q "$$finding" $(FLOW_BUILD)/check_floorplan_bad.txt || { echo "check-floorplan-fails: missing '$$finding'"; exit 1; }; \
	  echo "check-floorplan-fails: found '$$finding'"; done
	@echo "check-floorplan-fails: the check failed the bad placement as expected"

flow-force:
