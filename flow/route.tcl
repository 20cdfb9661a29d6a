# Routing

source flow/settings.tcl
set_thread_count $thread_count

# Read both corners and the clock tree
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_folder/cts.odb

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
run_hook signoff_aim
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $scan_setup_margin}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {$axi_setup_uncertainty + $scan_setup_margin}] [get_clocks axi_clk]
read_wire_values
set_dont_use $hold_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set report_folder $build_folder/route_reports
file mkdir $report_folder

# Reserve routing capacity by layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
set global_start [clock seconds]
global_route -congestion_report_file $report_folder/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route $report_folder

# Repair timing on the global routes
# The SRAM inputs keep their larger hold margin, as at the clock tree.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 [sram_clock_pins]
detailed_placement
global_route -end_incremental

# Route globally again from the repaired placement
# Incremental routing reroutes only the nets that repair changed, and it leaves the overflow that they
# cause where they cross the crowded island. A full route spreads the wires again before detailed routing.
global_route -congestion_report_file $report_folder/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_stage global_repair $report_folder
puts "route: global routing and repair took [expr {[clock seconds] - $global_start}] s"

# Free the port nets for antenna diodes
# The port buffers and their nets are kept from repair, which would also leave a long port net with its
# antenna violation. A diode at the buffer's input changes neither, so the nets are freed until the
# antenna rounds end.
set kept_port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_port_nets $net
  }
}
puts "route: [llength $kept_port_nets] kept port nets free for antenna repair"

# Repair antennas on the global routes
unset_dont_use $antenna_diode
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $report_folder/antennas_global.txt

# Route in detail
set detail_start [clock seconds]
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -output_drc $report_folder/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options

# Repair the antennas that the detailed routes break
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
  repair_antennas $antenna_diode
  detailed_route {*}$route_options
  incr round
}
puts "route: detailed routing and $round antenna rounds took [expr {[clock seconds] - $detail_start}] s"
foreach net $kept_port_nets {
  $net setDoNotTouch 1
}

# Repair timing on the routed wires
# The SRAM inputs keep their larger hold margin here too.
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]
run_hook after_route
set_clock_uncertainty -hold 0.05 [sram_clock_pins]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Check the routes
check_antennas -report_file $report_folder/antennas.txt
set drc_count 0
if {[file exists $report_folder/route_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type} [read [open $report_folder/route_drc.rpt]]]]
}
puts "route: $drc_count router violations"

# Save the routed design
# The DEF is written before extraction, which drops the router's patches. Both take their names only once
# the stage has ended, so a stage that stops early leaves no routed design behind.
write_db $build_folder/routed_unchecked.odb
write_def $build_folder/routed_unchecked.def

# Report timing on each corner's extracted wires
foreach corner {slow fast} {
  extract_parasitics -ext_model_file [corner_rules $corner] {*}[options_for extract_parasitics]
  write_spef $build_folder/routed_$corner.spef
  read_spef -corner $corner $build_folder/routed_$corner.spef
}
report_stage routed_aim $report_folder

# Name the routed design
file rename -force $build_folder/routed_unchecked.def $build_folder/routed.def
file rename -force $build_folder/routed_unchecked.odb $build_folder/routed.odb
