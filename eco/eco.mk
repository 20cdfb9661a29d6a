# Timing ECO

# Place the ECO beside the base
# The ECO starts from the base's routed design in FLOW_BUILD and keeps its rounds, routed design and
# final views in a folder of its own.
ECO_BUILD ?= build/eco
ECO_FINAL_BUILD ?= $(ECO_BUILD)/final
ECO_FLOW_SDC ?= constraints/eco/carvel_xbar_flow.sdc
ECO_FUNC_SDC ?= constraints/eco/carvel_xbar_func.sdc
ECO_SETTINGS := eco/settings.tcl eco/frozen.tcl $(sort $(wildcard $(TOOL_HOOKS)/eco/*.tcl))
ECO_SDC_FILES := $(sort $(wildcard constraints/eco/*.sdc) $(ECO_FLOW_SDC) $(ECO_FUNC_SDC))
ECO_FOLDERS = FLOW_BUILD=$(FLOW_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_FLOW_SDC=$(ECO_FLOW_SDC) ECO_FUNC_SDC=$(ECO_FUNC_SDC) \
  ECO_ENGINE="$(ECO_ENGINE)" ECO_THREADS=$(ECO_THREADS)

# Choose the repair of each round
# loop moves and sizes the allocation loop's cells, routed runs the layout tool's routed repair, closing
# runs it at the price of speed for a near miss, and repair runs setup repair. The routed repair cuts the
# TNS most within the routing noise of the worst slack. Started at the near miss's price, its first round
# loses more worst slack to its new wires than the noise allows, so the closing rounds follow once the
# routed rounds stop gaining.
ECO_ENGINE ?= routed closing

# Pin the ECO's thread count
# The ECO runs with 4 threads, which its scripts also set, so the layout tool is started with as many.
ECO_THREADS := 4
run_eco_layout = $(subst -threads $(TOOL_THREADS),-threads $(ECO_THREADS),$(call run_layout,$(1),$(2)))

.PHONY: eco eco-route eco-measure eco-frozen-fails

# Measure the base at the ECO clock
eco-measure: $(FLOW_BUILD)/routed.odb $(ECO_SDC_FILES)
	@mkdir -p $(ECO_BUILD)
	$(ECO_FOLDERS) $(call run_eco_layout,eco/measure.tcl,$(ECO_BUILD)/measure.log)

# Repair the base in rounds
$(ECO_BUILD)/eco.stamp: $(FLOW_BUILD)/routed.odb $(ECO_SDC_FILES) flow-force
	$(call stamp_inputs,$@,$< eco/eco.tcl $(ECO_SETTINGS) $(FLOW_SETTINGS) $(SDC_FILES) $(ECO_SDC_FILES),ECO_THREADS=$(ECO_THREADS) ECO_ENGINE=$(ECO_ENGINE))

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/eco.stamp
	$(ECO_FOLDERS) $(call run_eco_layout,eco/eco.tcl,$(ECO_BUILD)/eco.log)

eco-route: $(ECO_BUILD)/routed.odb

# Write the ECO's final layout, netlists and GDS
# The flow's own final stage writes them, reading the ECO's routed design in place of the base's.
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/routed.odb flow-force
	$(call stamp_inputs,$@,$< flow/finish.tcl flow/merge_gds.py $(FLOW_SETTINGS))

$(ECO_FINAL_BUILD)/carvel_xbar.gds: $(ECO_BUILD)/final.stamp
	@mkdir -p $(ECO_FINAL_BUILD)
	FLOW_BUILD=$(ECO_BUILD) FINAL_BUILD=$(ECO_FINAL_BUILD) $(call run_eco_layout,flow/finish.tcl,$(ECO_BUILD)/finish.log)

eco: $(ECO_FINAL_BUILD)/carvel_xbar.gds

# Show that the frozen check finds bad edits
# The case moves a register, resizes the clock root buffer and takes the wires off a clock net.
eco-frozen-fails: $(FLOW_BUILD)/routed.odb $(ECO_SDC_FILES)
	@mkdir -p $(ECO_BUILD)
	$(ECO_FOLDERS) ECO_BAD_EDITS=tests/cases/eco_frozen_edits.tcl $(call run_eco_layout,eco/frozen_fails.tcl,$(ECO_BUILD)/frozen_fails.log)
