# Clock tree

source flow/settings.tcl
set_thread_count $thread_count

# Read both corners and the placement
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_folder/placed.odb
read_sdc $flow_sdc
read_wire_values
run_hook signoff_aim
set_dont_use $hold_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Take the SRAM clock pins off the core clock
# The SRAMs get a tree of their own, built after the register tree, so that it can start earlier.
set sram_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_iterms [$inst findITerm A_CLK] [$inst findITerm B_CLK]
  }
}
foreach iterm $sram_iterms {
  $iterm disconnect
}

# Take the island's clock pins off the core clock
# With island_clock_tree set, the registers and clock gates of the central island (head buffers, allocator,
# crossbar, cycle controller and the output units but their link side) get a subtree of their own, built
# after the slice tree below one root buffer near the island's centre, so that island paths share the trunk
# and that root. The link side of an output unit (link_*, return_pin_* and flits_out) stays on the slice tree.
proc island_instance {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^g_port\[[0-9]+\]\.u_output_unit\.(link_valid|link_vc|link_flit|return_pin_valid|return_pin_vc|flits_out)} $name]} {
    return 0
  }
  return [regexp {^(g_port\[[0-9]+\]\.(u_input_head|u_output_unit)|u_switch_alloc|u_crossbar|u_cycle_ctrl)\.} $name]
}
set island_iterms {}
if {$island_clock_tree} {
  set port_net [[$block findBTerm core_clk] getNet]
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [island_instance [[$iterm getInst] getName]]} {
      lappend island_iterms $iterm
    }
  }
  if {[llength $island_iterms] == 0} {
    error "cts: no island clock pins on the core clock"
  }
  foreach iterm $island_iterms {
    $iterm disconnect
  }
  puts "cts: [llength $island_iterms] island clock pins taken off the core clock"
}

# Build the register trees
set tree_start [clock seconds]
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  {*}[options_for clock_tree_synthesis]

# Hang the island on its own subtree
# Its root buffer goes on the net of the register tree's root buffer, so that paths between the island and
# the slices share that buffer, and the buffer insertion places it at the centre of the island's clock pins;
# the net from the register tree's root to it is the trunk. The subtree is built with the register tree's
# options, its skew bound included.
if {[llength $island_iterms] > 0} {
  set root_net [[[$block findInst clkbuf_0_core_clk] findITerm X] getNet]
  foreach iterm $island_iterms {
    $iterm connect $root_net
  }
  set island_clock_pins [lmap iterm $island_iterms {
    get_pins [get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
  }]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $island_clock_pins -buffer_name island_clock_root -net_name island_clock
  # A tree built on named nets leaves the nets behind gates as they stand, so the nets behind the island's
  # clock gates get their trees first. The island's net is built after them, so that it counts the delay
  # behind each gate and balances the gated registers against the others.
  set gated_nets {}
  foreach iterm $island_iterms {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getName] eq "GCLK" && [$output getNet] ne "NULL"} {
        lappend gated_nets [get_nets [get_full_name [sta::find_net [[$output getNet] getName]]]]
      }
    }
  }
  puts "cts: island subtree with [llength $gated_nets] nets behind clock gates"
  if {[llength $gated_nets] > 0} {
    clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
      -clk_nets $gated_nets {*}[options_for clock_tree_synthesis]
  }
  clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
    -clk_nets [get_nets -of_objects [lindex $island_clock_pins 0]] {*}[options_for clock_tree_synthesis]
  set root_location [[$block findInst [get_full_name [lindex [get_cells island_clock_root*] 0]]] getLocation]
  puts [format "cts: island subtree of %d clock pins below island_clock_root at %.1f %.1f um" [llength $island_clock_pins] \
    [expr {[lindex $root_location 0] / 1000.0}] [expr {[lindex $root_location 1] / 1000.0}]]
}

# Hang the SRAMs on their own tree
# Their root buffer sits on the clock port's net beside the register tree's root.
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm $sram_iterms {
  $iterm connect $port_net
}
set sram_clock_pins [lmap iterm $sram_iterms {
  get_pins [get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $sram_clock_pins -buffer_name sram_clock_root -net_name sram_clock
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
  -clk_nets [get_nets -of_objects [lindex $sram_clock_pins 0]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the mean clock arrival at some pins
# The arrival is taken midway between early and late, at the slow corner unless another is named.
proc mean_arrival {pins {corner slow}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no clock arrival at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Delay a tree until its sinks reach a target
# Cells go in one at a time ahead of the tree's root, each the slowest one that does not pass the target
# by more than the tolerance. A cell that leaves the sinks further from the target than before is taken
# out again, and the tree stays as it was.
proc delay_tree {root_pin sinks target name} {
  global sram_advance_tolerance
  set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  while {[set before [mean_arrival $sinks]] < $target - $sram_advance_tolerance} {
    set upstream_net [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $root_pin] -buffer_name ${name}_delay -net_name ${name}_delayed
    set driver [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == output"]
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    foreach cell $delay_cells {
      $inst swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set after [mean_arrival $sinks]
      if {$after <= $target + $sram_advance_tolerance} {
        break
      }
    }
    if {abs($after - $target) > abs($before - $target)} {
      set root_iterm [$block findITerm [get_full_name $root_pin]]
      set delayed_net [$root_iterm getNet]
      $root_iterm disconnect
      $root_iterm connect $upstream_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $delayed_net
      estimate_parasitics -placement
      break
    }
    set root_pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    incr count
  }
  puts [format "cts: %s reaches %.3f ns after %d delay cells, target %.3f ns" $name [mean_arrival $sinks] $count $target]
}

# Sample the register clock pins
# Every tenth register of a clock stands for the tree in the balance below.
proc register_sample {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index 10} {
    set pin [lindex $pins $index]
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend sample $pin
    }
  }
  return $sample
}

# Find the root of a tree
proc tree_root {net} {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "cts: the clock net [get_full_name $net] has [llength $loads] loads, not one tree root"
  }
  return [lindex $loads 0]
}

# Find the SRAM read registers
# The advance serves the read path, so it counts against the registers that capture the read data.
set read_data_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == output"]
set read_cells [lsort -unique [lmap endpoint [get_fanout -from $read_data_pins -endpoints_only -flat] {
  get_full_name [get_cells -of_objects $endpoint]
}]]
set read_registers [lmap cell $read_cells { get_pins $cell/CLK }]

# Measure the trees
set core_registers [register_sample core_clk]
set axi_registers [register_sample axi_clk]
set sram_arrival [mean_arrival $sram_clock_pins]
puts [format "cts: registers at %.3f ns, %d SRAM read registers at %.3f ns, SRAMs at %.3f ns, AXI registers at %.3f ns" \
  [mean_arrival $core_registers] [llength $read_registers] [mean_arrival $read_registers] $sram_arrival [mean_arrival $axi_registers]]

# Balance the island subtree and the slices
# Paths between the island and the slices see both subtrees, so their mean arrivals are made equal at the
# slow corner, before the SRAM tree is timed against the read registers in the slices. The earlier side is
# delayed: the island at its root buffer, or the slices behind a buffer of their own that takes the other
# loads of the register tree's root buffer. Both corners' arrivals are printed after repair.
if {[llength $island_iterms] > 0} {
  # The registers behind the island's clock gates count with the island.
  set island_sample {}
  set slice_sample {}
  foreach pin $core_registers {
    if {[island_instance [get_full_name [get_cells -of_objects $pin]]]} {
      lappend island_sample $pin
    } else {
      lappend slice_sample $pin
    }
  }
  set island_arrival [mean_arrival $island_sample]
  set slice_arrival [mean_arrival $slice_sample]
  puts [format "cts: island registers at %.3f ns, slice registers at %.3f ns" $island_arrival $slice_arrival]
  if {$island_arrival < $slice_arrival} {
    set island_root [get_pins -of_objects [get_cells island_clock_root*] -filter "direction == input"]
    delay_tree $island_root $island_sample $slice_arrival island_clock
  } else {
    set slice_tops {}
    foreach iterm [[[[$block findInst clkbuf_0_core_clk] findITerm X] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match island_clock_root* [[$iterm getInst] getName]]} {
        lappend slice_tops [get_pins [get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
      }
    }
    puts "cts: [llength $slice_tops] slice tree loads of the register tree's root go behind slice_clock_root"
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $slice_tops -buffer_name slice_clock_root -net_name slice_clock
    set slice_root [get_pins -of_objects [get_cells slice_clock_root*] -filter "direction == input"]
    delay_tree $slice_root $slice_sample $island_arrival slice_clock
  }
}

# Delay the register tree where the SRAM tree is too slow
set register_root [get_pins clkbuf_0_core_clk/A]
delay_tree $register_root $read_registers [expr {$sram_arrival + $sram_clock_advance}] register_clock
set read_arrival [mean_arrival $read_registers]
set register_arrival [mean_arrival $core_registers]

# Delay the SRAM tree to its advance
set sram_root [get_pins -of_objects [get_cells sram_clock_root*] -filter "direction == input"]
delay_tree $sram_root $sram_clock_pins [expr {$read_arrival - $sram_clock_advance}] sram_clock

# Delay the AXI tree to the core tree
# Every AXI path starts or ends in the core domain and is timed with one core period, so both trees end together.
delay_tree [tree_root [get_nets -of_objects [get_ports axi_clk]]] $axi_registers $register_arrival axi_clock
set tree_seconds [expr {[clock seconds] - $tree_start}]

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $scan_setup_margin}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {$axi_setup_uncertainty + $scan_setup_margin}] [get_clocks axi_clk]
estimate_parasitics -placement

# Report the trees
set report_folder $build_folder/cts_reports
file mkdir $report_folder
report_clock_latency -scenes slow -digits 3 > $report_folder/latency_slow.txt
report_clock_latency -scenes fast -digits 3 > $report_folder/latency_fast.txt
report_stage cts_tree $report_folder

# Keep more hold into the SRAMs
# A larger hold uncertainty at the SRAM clock pins alone makes hold repair pad their inputs further.
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins

# Repair setup and hold at both corners
set repair_start [clock seconds]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 $sram_clock_pins

# Legalize the placement
detailed_placement
check_placement
estimate_parasitics -placement
set repair_seconds [expr {[clock seconds] - $repair_start}]

# Report the repaired design
# Repair may resize the clock cells, so the arrivals are measured again.
report_stage cts $report_folder
foreach corner {slow fast} {
  set register_arrival [mean_arrival $core_registers $corner]
  set read_arrival [mean_arrival $read_registers $corner]
  set sram_arrival [mean_arrival $sram_clock_pins $corner]
  set axi_arrival [mean_arrival $axi_registers $corner]
  if {[llength $island_iterms] > 0} {
    puts [format "cts: at %s, island registers at %.3f ns, slice registers at %.3f ns" $corner \
      [mean_arrival $island_sample $corner] [mean_arrival $slice_sample $corner]]
  }
  puts [format "cts: at %s, registers at %.3f ns, read registers at %.3f ns, AXI registers at %.3f ns, SRAM clocks at %.3f ns, %.3f ns ahead of the read registers" \
    $corner $register_arrival $read_arrival $axi_arrival $sram_arrival [expr {$read_arrival - $sram_arrival}]]
}
report_clock_skew -digits 3
puts "cts: trees took $tree_seconds s, repair $repair_seconds s"

# Save the clock tree
write_db $build_folder/cts.odb
