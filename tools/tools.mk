# Team tools

# Pin the thread count
TOOL_THREADS := 8

# Name the layout tool's hooks
TOOL_HOOKS := tools/hooks

# Check the kit locations
# Synthesis and layout read the cell libraries from the open flow's ihp-sg13g2 platform under FLOW_HOME
# and the SRAM views from PDK_ROOT, which the machine's environment sets.
check_kit_paths = for name in FLOW_HOME PDK_ROOT; do \
  eval value=\$$$$name; \
  if [ -z "$$value" ]; then echo "flow: the environment variable $$name is unset; it must name the folder that holds the kit's views (see tools/README.rst)"; exit 1; fi; \
  if [ ! -d "$$value" ]; then echo "flow: $$name names $$value, which is not a folder"; exit 1; fi; \
  done

# Synthesize with gatesyn
# $(1) netlist, $(2) report folder, $(3) ROUTE_DEPTH
run_synthesis = $(check_kit_paths); gatesyn --run-record $(2)/synthesis.run.json tools/synth.tcl $(1) $(2) $(TOOL_THREADS) $(3)

# Run a layout stage in laypnr
# $(1) stage script, $(2) log file
run_layout = FLOW_HOOKS=$(TOOL_HOOKS) laypnr -threads $(TOOL_THREADS) -no_splash -log $(2) -exit $(1)

# Run a report session in laypnr, which reads the layout tool's own databases
# $(1) thread count, $(2) script
run_report = laypnr -exit -no_splash -threads $(1) $(2)

# Print the tool versions
tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
