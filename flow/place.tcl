# Placement

source flow/settings.tcl
set_thread_count $thread_count

# Read the power grid and the constraints
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_folder/pdn.odb
read_sdc $func_sdc
source $rc_file
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers

# Leave room for scan flops
# The uncertainties that the constraints set are raised by the margin for the scan flops to come.
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $scan_setup_margin}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {$axi_setup_uncertainty + $scan_setup_margin}] [get_clocks axi_clk]

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so the test controls get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Place the cells for timing
set place_start [clock seconds]
global_placement -timing_driven -virtual_cts -density $place_density

# Repair slew, load and fanout
estimate_parasitics -placement
repair_tie_fanout
repair_design

# Legalize the placement
detailed_placement
improve_placement
check_placement
set place_seconds [expr {[clock seconds] - $place_start}]

# Report timing at the slow corner
set report_folder $build_folder/place_reports
file mkdir $report_folder
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $report_folder/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $report_folder/setup_ends.txt
report_failing_paths -format tsv -file $report_folder/failing_registers.tsv
report_design_area
report_wns -digits 3
report_tns -digits 3
puts "place: placement and repair took $place_seconds s"

# Save the placement
write_db $build_folder/placed.odb
write_def $build_folder/placed.def
