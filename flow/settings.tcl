# Flow settings

# Locate the build
# The synthesized netlist and the final layout have folders of their own, which the make rules pass on.
set build_folder $::env(FLOW_BUILD)
set synth_folder [expr {[info exists ::env(SYNTH_BUILD)] ? $::env(SYNTH_BUILD) : "build/synth"}]
set final_folder [expr {[info exists ::env(FINAL_BUILD)] ? $::env(FINAL_BUILD) : "build/final"}]
set netlist_file $synth_folder/carvel_xbar.v
set top carvel_xbar

# Pin the thread count
set thread_count 8

# Check the kit locations
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || ![file isdirectory $::env($name)]} {
    error "flow: the environment variable $name must name the folder that holds the kit's views"
  }
}

# Name the kit views
# Sign-off reads the standard cells through the open flow's platform copy of the kit, so the layout uses
# the same files. The SRAM views come from the kit itself.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# Name the layouts of the cells
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds $kit/sg13g2_sram/gds/$sram_master.gds
set layer_tech $platform/sg13g2.lyt
set layer_map $platform/sg13g2.map

# Name the wire resistance and capacitance files
set rc_file $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules

# Name the layout constraints
# The layout times the functional mode with scan_en left free, so that repair also sees the shift paths.
# Placement, the clock trees and every repair time the core at the 160 MHz revision's clock, so that the
# allocation loop is placed and routed for it and the ECO starts close to it; the routed base is then
# reported at its own clock.
set flow_sdc constraints/eco/carvel_xbar_flow.sdc
set base_sdc constraints/carvel_xbar_flow.sdc

# Set the floorplan targets
# Utilization counts standard cells over the core less the SRAMs and the keep-out. The SRAMs stand a wider
# gap off the east and west core edges than their halo, since the wires between the logic above and below
# a side SRAM also pass round its outer end.
set core_utilization 0.56
set core_margin 3.78

# Keep the outline of the RTL freeze
# The core was sized at RTL freeze from 2.600 mm2 of cells at the target utilization: 5,207 sites by 662 rows,
# a die of 2507.04 x 2509.92 um. It stays so, since chip integration places the block by its pins, SRAMs and
# keep-out. Later logic changes move the utilization instead, which the floorplan reports.
set core_sites 5207
set core_rows 662
set keepout_size 250.0
set keepout_row_gap 2.4
set sram_halo 10.0
set sram_edge_gap 20.0
set north_south_channel 90.0

# Set the slice mouths
# Cells in a square of the first size at each side SRAM's inner pin corner, which reaches the second size
# back under its pin edge, and in a column of the third width along its inner end, are held to this
# density in percent.
set mouth_size 120.0
set mouth_reach 60.0
set end_column_width 30.0
set mouth_density 30

# Set the signal layers
# Metal1 carries the rails and the cells' pins, so the router starts on Metal2 and takes Metal1 only to
# reach pins.
set signal_layers Metal2-Metal5

# Bar cells from repair
# Scan flops come from the scan swap, delay cells from hold repair and clock gates only from the RTL.
# Latches, three-state drivers, antenna diodes, fill and decap cells have no place in repair.
set repair_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_decap* sg13g2_fill*}

# Free the delay cells for hold repair
# From the clock tree on, hold repair may use the delay cells; latches stay barred.
set hold_dont_use [lsearch -all -inline -not -exact $repair_dont_use sg13g2_dl*]
lappend hold_dont_use sg13g2_dlh* sg13g2_dll*

# Find the scan steps
# The flop swap runs after the SRAM placement and the chain stitching after global placement. Until the
# swap is part of the flow, plain flops stand in for scan flops, which add about 0.18 ns to each register
# path at the slow corner, so the layout times against the larger uncertainty.
set scan_swap_file flow/scan_swap.tcl
set scan_stitch_file flow/scan_stitch.tcl
set scan_setup_margin [expr {[file exists $scan_swap_file] ? 0.0 : 0.18}]

# Set the placement density
# Cells gather to 65% in the busy parts, which keeps the island's wires short and leaves room for repair.
set place_density 0.65

# Set the clock tree
# Liberty allows a fanout of 8 on every pin, clock nets included, so no tree buffer drives more sinks.
set clock_cluster_size 8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Give the island a subtree of its own
# 1 hangs the registers and clock gates of the central island below one root buffer near its centre, fed from
# the clock port, and the port slices' registers on the rest of the register tree.
set island_clock_tree 1

# Clock the SRAMs early
# The SRAM clock pins run this far ahead of the register tree at the slow corner, which gives the read
# path its margin; a step of the balance loop may leave it off by up to a quarter of a buffer delay.
set sram_clock_advance 1.0
set sram_advance_tolerance 0.05

# Set the hold margins
# Every end keeps 0.05 ns of hold in hand for extraction; the SRAM inputs keep 0.1 ns more, since their
# hold times are long and move most with the corner.
set hold_margin 0.05
set sram_hold_margin 0.1

# Set the setup margin
# Repairs before routing aim this far past zero, for the wires that detailed routing adds.
set setup_margin 0.1

# Set the routed repair margins
# The routed repair extracts once with the slow corner's capacitance, which reads fast-corner hold a
# little kind, so hold keeps more in hand there. Setup needs no margin of its own: with the Metal4 factor
# below, the flow's wires read each of the 523 worst setup ends of release 1.3's base 0.0012 ns or more
# worse than sign-off's wires did (run corr-1).
set routed_setup_margin 0.0
set routed_hold_margin 0.08

# Set the extraction corners
# Sign-off scales the nominal rules' capacitance by these factors: up at the slow corner, down at the fast one.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Match sign-off's extraction on Metal4
# The layout tool's extraction reads Metal4 lower than sign-off's extraction from the same rules. On release
# 1.3's base, nets over 40 fF with over 80% of their length on Metal4 read a median 4.3% more capacitance in
# sign-off, and those with less of it a median 2.2% more, while on the other layers the medians lay within
# 1.1% of the flow's (run corr-1). The flow's copies of the rules carry these factors on the named layers'
# capacitance tables, on top of the corner's.
set layer_capacitance {Metal4 1.043}

# Set the reset tree
# The core reset reaches every core register through buffers that each drive eight pins at most. Leaves
# group pins within squares of the first size, and each branch level within squares that grow by the
# second size a level. The loads of one branch span this far at most, across and along together. Leaves
# and first branches use the smaller buffers, the longer branches above them the trunk's.
set reset_fanout 8
set reset_leaf_buffer sg13g2_buf_2
set reset_branch_buffer sg13g2_buf_8
set reset_trunk_buffer sg13g2_buf_16
set reset_repeater_step 300.0
set reset_leaf_square 60.0
set reset_branch_square 160.0
set reset_branch_span 300.0
set reset_spacing_rule reset_double_spacing
set reset_tree_file flow/reset_tree.tcl

# Set the global routing capacity
# The reserves keep wires off the crowded lower layers. The island's vertical buses need most of Metal2 and
# Metal4, and detailed routing takes under a minute here, so the reserves stay small. Global routing
# overflowed by one to four tracks on single edges of Metal2, Metal3 and Metal4 at the mouths of the side
# slices, so these layers keep less reserve than Metal5.
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.0 Metal5 0.1}

# Set the antenna repair
# Global routes are repaired with a margin below the antenna ratios, since detailed routes come out longer;
# whatever the detailed routes still break gets diodes and a new route, a few rounds at most.
set antenna_margin 20
set antenna_rounds 3

# Name the antenna diode and the fill cells
# Decap cells break the kit's Metal1 spacing rules beside routed wires, so only fill cells go in after routing.
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the wire resistance and capacitance
# The platform's script sets the via resistances ten times below the technology LEF's, which sign-off's
# extraction takes, so the LEF's cut resistances are put back after it.
proc read_wire_values {} {
  source $::rc_file
  set tech [ord::get_db_tech]
  set lef [open $::tech_lef]
  set layer ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
      set cut_layer $layer
    } elseif {[info exists cut_layer] && $cut_layer eq $layer && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    }
  }
  close $lef
}

# Number the routing layers as the extraction rules do
# The rules count the routing layers of the technology LEF from 1, bottom up.
proc rules_layer_numbers {} {
  set numbers [dict create]
  set lef [open $::tech_lef]
  set layer ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+ROUTING} $line]} {
      dict set numbers $layer [expr {[dict size $numbers] + 1}]
    }
  }
  close $lef
  return $numbers
}

# Write the extraction rules of a corner
# Scales the coupling and ground capacitance columns of the nominal rules' capacitance tables by the
# corner's factor and the layer's, and keeps the resistance tables as they are.
proc corner_rules {corner} {
  set layer_numbers [rules_layer_numbers]
  set layer_factors [dict create]
  dict for {layer layer_factor} $::layer_capacitance {
    if {![dict exists $layer_numbers $layer]} {
      error "flow: $layer of layer_capacitance is no routing layer of $::tech_lef"
    }
    dict set layer_factors [dict get $layer_numbers $layer] $layer_factor
  }
  set rules_file $::build_folder/extraction_$corner.rules
  set nominal [open $::extraction_rules]
  set scaled [open $rules_file w]
  set capacitance_table 0
  foreach line [split [read $nominal] \n] {
    if {[regexp {^Metal (\d+) (\S+)} $line -> number table]} {
      set capacitance_table [expr {$table in {OVER UNDER DIAGUNDER OVERUNDER}}]
      set factor [dict get $::corner_capacitance $corner]
      if {[dict exists $layer_factors $number]} {
        set factor [expr {$factor * [dict get $layer_factors $number]}]
      }
    } elseif {$capacitance_table && [regexp {^([0-9.e+-]+) ([0-9.e+-]+) ([0-9.e+-]+) ([0-9.e+-]+)$} [string trim $line] -> distance coupling ground resistance]} {
      set line "$distance [expr {$coupling * $factor}] [expr {$ground * $factor}] $resistance"
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  return $rules_file
}

# Run a hook of the layout tool
# Steps that only one layout tool has are kept with that tool, in the folder that FLOW_HOOKS names.
# Without it they are left out, and the flow keeps to plain commands.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    puts "flow: no hook folder, hook $name left out"
    return
  }
  set hook_file $::env(FLOW_HOOKS)/$name.tcl
  if {![file exists $hook_file]} {
    error "flow: hook $hook_file is missing"
  }
  puts "flow: hook $name"
  uplevel #0 [list source $hook_file]
}

# Read the layout tool's own options
# A hook may give a command of the flow options that only one layout tool takes.
set tool_options [dict create]
run_hook tool_options

# Give the tool's own options of a command
proc options_for {command} {
  if {[dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

# Give the worst slack of one check at one corner
proc worst_slack {delay corner} {
  with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3}
  set slacks [regexp -all -inline {\s-?[0-9]+\.[0-9]+} $text]
  if {[llength $slacks] == 0} {
    return "none"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# Report a stage's timing, cells and area
# Setup counts at the slow corner, hold at both; the worst paths of each go to the report folder.
proc report_stage {stage folder} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {sg13g2_fill*} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  with_output_to_variable setup_tns {report_tns -max -digits 3}
  with_output_to_variable hold_tns {report_tns -min -digits 3}
  puts [format "%s: setup WNS %s ns at slow, %s; hold WNS %s ns at slow, %s ns at fast, %s" $stage \
    [worst_slack max slow] [string trim $setup_tns] [worst_slack min slow] [worst_slack min fast] [string trim $hold_tns]]
  puts [format "%s: %d cells, %.0f um2 of standard cells" $stage $cells $area]
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $folder/${stage}_setup_slow.txt
  report_checks -path_delay min -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $folder/${stage}_hold_slow.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $folder/${stage}_hold_fast.txt
  report_checks -path_delay max -scenes slow -format end -group_path_count 500 > $folder/${stage}_setup_ends.txt
}

# List the SRAM clock pins
proc sram_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $::sram_master" *] {
    lappend pins [get_pins [get_full_name $cell]/A_CLK] [get_pins [get_full_name $cell]/B_CLK]
  }
  return $pins
}
