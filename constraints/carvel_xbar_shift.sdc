# Scan shift mode

# Set both clocks to the shift rate
set core_clock_period 40.0
set core_setup_uncertainty 1.2
set axi_clock_period 40.0
set axi_setup_uncertainty 1.2
source constraints/clocks.sdc

# Hold test mode on
# Shift runs with the reset bypasses and the clock gate test enables on. scan_en stays free for shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Set drivers and loads before the port delays
source constraints/boundary.sdc

# Bound the resets
# In test mode each reset port reaches every register of its domain through the bypass, so the bound is longer.
set reset_bound 20.0
source constraints/resets.sdc

# Time the ports
# The link and AXI ports keep their functional budgets, so every port is timed in this mode too.
source /opt/signoff/sdc.tcl
source constraints/links.sdc
source constraints/axi.sdc
set scan_port_delay 10.0
source constraints/scan.sdc
