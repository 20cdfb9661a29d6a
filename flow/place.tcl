# Placement

source flow/settings.tcl
set_thread_count $thread_count

# Read the power grid and the constraints
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_folder/pdn.odb
read_sdc $flow_sdc
read_wire_values
run_hook signoff_aim
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers

# Leave room for scan flops
# The uncertainties that the constraints set are raised by the margin for the scan flops to come.
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $scan_setup_margin}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {$axi_setup_uncertainty + $scan_setup_margin}] [get_clocks axi_clk]

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets test_mode] -buffer_name test_mode_buffer -net_name test_mode_buffered

# Keep the port buffers
# Repairs may otherwise fold a port's buffer into a pair of inverters or put a delay cell between a port
# and its buffer, so each buffer and its net to the port stay as they are. The scan ports follow once the
# chains are stitched, since the stitching rewires them.
proc keep_port_buffers {ports} {
  set kept 0
  foreach port $ports {
    set net [get_nets -quiet -of_objects $port]
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        set_dont_touch $cell
        set_dont_touch $net
        incr kept
      }
    }
  }
  return $kept
}
set other_ports {}
foreach port [get_ports *] {
  if {![string match {scan_*} [get_name $port]]} {
    lappend other_ports $port
  }
}
puts "place: [keep_port_buffers $other_ports] port buffers kept"

# Keep the SRAM read data nets bare
# Each read data pin drives a bare register. Its net is kept from repair from here on, so no buffer comes
# between the SRAM and the register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_pins {}
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  set sram_inst [$block findInst [get_full_name $sram]]
  foreach iterm [$sram_inst getITerms] {
    if {![string match {B_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "place: [$net getName] from [$sram_inst getName] does not drive one register alone"
    }
    $net setDoNotTouch 1
    lappend read_pins [list $sram_inst $iterm [[lindex $loads 0] getInst]]
  }
}

# Place the cells for timing and routes
# Routability-driven placement makes room where the island's vertical buses crowd Metal2 and Metal4. It
# swells cells until the routes need at most 90% of the tracks in each spot, since at 100% the mouths of
# the side slices still overflowed.
set place_start [clock seconds]
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $place_density \
  {*}[options_for global_placement]

# Place the read registers at the SRAMs
# Each register goes in front of its pin, beyond the halo, and is legalized with the other cells.
foreach read_pin $read_pins {
  lassign $read_pin sram_inst iterm register
  set sram_box [$sram_inst getBBox]
  set master [$register getMaster]
  set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax] - [$master getWidth]) / 2}]
  if {[$sram_inst getOrient] eq "MX"} {
    set y [expr {[$sram_box yMax] + round($sram_halo * $dbu)}]
  } else {
    set y [expr {[$sram_box yMin] - round($sram_halo * $dbu) - [$master getHeight]}]
  }
  $register setLocation $x $y
}
puts "place: [llength $read_pins] read registers placed at their SRAM pins"

# Stitch the scan chains by location
if {[file exists $scan_stitch_file]} {
  source $scan_stitch_file
} else {
  puts "place: no scan stitching yet, chains stay open"
}

# Keep the scan port buffers
puts "place: [keep_port_buffers [get_ports {scan_*}]] scan port buffers kept"

# Build the core reset tree
source $reset_tree_file

# Repair slew, load and fanout
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design

# Repair setup
repair_timing -setup -setup_margin $setup_margin

# Legalize the placement
detailed_placement
improve_placement

# Repair setup once more after legalization
# Where the rows are full, legalization can carry a cell far from its net, so the legal placement is
# repaired again and legalized once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
set place_seconds [expr {[clock seconds] - $place_start}]

# Report timing at the slow corner
set report_folder $build_folder/place_reports
file mkdir $report_folder
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $report_folder/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $report_folder/setup_ends.txt
run_hook place_reports
report_design_area
report_wns -digits 3
report_tns -digits 3
puts "place: placement and repair took $place_seconds s"

# Save the placement
write_db $build_folder/placed.odb
write_def $build_folder/placed.def
