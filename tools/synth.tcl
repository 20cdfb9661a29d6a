# Synthesis of carvel_xbar

# Read the arguments
lassign $argv netlist_file report_folder thread_count route_depth
set_thread_count $thread_count

# Check the kit locations
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synthesis: the environment variable $name is unset; it must name the folder that holds the kit's views"
  }
}

# Read the slow corner views
# The standard cells come from the open flow's platform copy of the kit, which the layout and sign-off read.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Read the layers and cell sizes for wire estimates
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Bar cells that later steps own
# Scan flops are swapped in after the floorplan, delay cells are kept for hold repair, and clock gates
# come only from the RTL wrapper. Latches and three-state drivers are barred too.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_decap* sg13g2_fill*}

# Keep every register as written
# Registers keep their names and stored polarity, so sign-off and equivalence find each one in the netlist.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set package rtl/xbar_pkg.sv
set sources [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] $package]
read_rtl -top carvel_xbar -parameter ROUTE_DEPTH=$route_depth $package {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/carvel_xbar_func.sdc

# Keep every clock gate
set_dont_touch [get_cells *u_cell]

# Leave room for scan flops
# Scan flops swapped in after synthesis add about 0.18 ns to each register path at the slow corner.
# The constraints' own setup uncertainty is repeated here, since variables set in an SDC file stay inside it.
set scan_setup_margin 0.18
set_clock_uncertainty -setup [expr {0.1953 + $scan_setup_margin}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.3906 + $scan_setup_margin}] [get_clocks axi_clk]

# Build the netlist for speed
# The build for speed does not trade the time left under the 6.510 ns clock for area, which the default
# build does; the constraints, their uncertainty and the scan margin stay as they are. The netlist comes out
# about 4% larger, and the loop's logic leaves the 160 MHz ECO more to work with.
synthesize -goal speed
write_netlist $netlist_file

# Report cells, area and timing
report_results > $report_folder/results.txt
report_cell_usage > $report_folder/cells.txt
report_design_area > $report_folder/area.txt
report_estimate > $report_folder/estimate.txt
report_checks -path_count 20 > $report_folder/checks.txt
