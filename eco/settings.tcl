# ECO settings

# Read the flow settings
source flow/settings.tcl

# Locate the base and the ECO
# FLOW_BUILD holds the base's routed design and its extracted wires. The ECO keeps its rounds, reports and
# extraction rules in ECO_BUILD, so the base build stays as it was.
set base_folder $build_folder
proc setting_from_environment {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set base_db [setting_from_environment ECO_BASE_DB $base_folder/routed.odb]
set base_spef [dict create \
  slow [setting_from_environment ECO_BASE_SLOW_SPEF $base_folder/routed_slow.spef] \
  fast [setting_from_environment ECO_BASE_FAST_SPEF $base_folder/routed_fast.spef]]
set eco_folder $::env(ECO_BUILD)
set build_folder $eco_folder
file mkdir $eco_folder

# Pin the thread count
set eco_thread_count [setting_from_environment ECO_THREADS 4]

# Name the ECO constraints
# The layout constraints leave scan_en free, as in the flow; the functional ones hold it off, as sign-off does.
set eco_flow_sdc [setting_from_environment ECO_FLOW_SDC constraints/eco/carvel_xbar_flow.sdc]
set eco_func_sdc [setting_from_environment ECO_FUNC_SDC constraints/eco/carvel_xbar_func.sdc]

# Set the instance budget
# Added, removed, resized and moved cells together stay within this share of the base's instances.
set budget_share 0.05

# Set the rounds
# A round repairs, legalizes, routes and extracts. Rounds stop once setup is met at the slow corner, once
# a round gains less than the least gain of worst slack and cuts the TNS by less than the least share of
# it, or at the last round.
set eco_rounds 8
set least_gain 0.002
set least_tns_share 0.05

# Allow for routing noise
# Routing a round again moves the slack of paths that it did not change, by up to 0.03 ns on this design,
# so a round may lose that much of the worst slack if it lowers the TNS. A round that loses more, or raises
# the TNS, is taken back.
set slack_tolerance 0.03

# Choose the repairs of the rounds
# routed runs the layout tool's routed repair with every cell off the failing paths held, closing runs the same
# repair at the higher price of speed that the layout tool gives for closing a near miss, loop moves the failing
# paths' cells toward their pins and sizes the worst paths, and repair runs setup repair. Each engine of the
# list runs rounds until it stops gaining, and the next one goes on from there.
set eco_engines [setting_from_environment ECO_ENGINE routed]

# Retry routing where moved cells shut pins in
set access_retries 2

# Mend reset recovery first
# Recovery paths lie far from the worst setup paths, which the setup engines repair, so where one misses the
# margin at 6.250 ns a first round sizes the cells of every recovery path under it. Recovery is checked at
# the registers' asynchronous reset pins.
set recovery_pins {*/RESET_B}
set recovery_margin 0.05

# Allow the recovery round its routing noise
# The recovery round changes no cell of a setup path, but its rerouted reset nets shift the coupling of
# their neighbours: on the closure base (run eco-10) it moved the setup TNS by 0.06 ns over 850 failing ends, with the
# worst slack unchanged. It is kept where it gains recovery slack, loses no more worst setup slack than
# the tolerance above, and raises the setup TNS by at most 1% of the base's (0.5 ns).
set recovery_tns_share 0.01

# Limit the moves and sizes of a loop round
set least_move [setting_from_environment ECO_LEAST_MOVE 5.0]
set most_move 20.0
set sized_paths 200

# Set the setup margin
# Setup repair aims past zero for what routing adds. Hold repair keeps the flow's margins.
set eco_setup_margin 0.04

# Print a report line
# Lines go to the log and, while a report file is open, to that file too.
set report_channel ""
proc report_line {text} {
  puts $text
  if {$::report_channel ne ""} {
    puts $::report_channel $text
    flush $::report_channel
  }
}

# Name the units of the design
# A path belongs to the first unit whose pattern matches its startpoint, its endpoint or either, in this
# order. Registers keep their RTL names in the layout, so the names tell the units apart.
set unit_patterns {
  ports      either {^[^/]*$}
  sram_read  start  {u_sram\.u_macro/}
  sram_input end    {u_sram\.u_macro/}
  marker     either {u_cycle_ctrl\.|u_output_unit\.(marker_count|done|live_mask|count_)}
  allocation either {u_switch_alloc\.|u_input_head\.(vc_request|targets|targetless|held|taken|head_|vc_priority|packet_open|occupancy|read_pointer)}
  crossbar   either {u_crossbar\.}
}

# Give the unit of a path
proc path_unit {startpoint endpoint} {
  foreach {unit side pattern} $::unit_patterns {
    set names [dict get {start {0} end {1} either {0 1}} $side]
    foreach index $names {
      if {[regexp $pattern [lindex [list $startpoint $endpoint] $index]]} {
        return $unit
      }
    }
  }
  return other
}

# Give the module of a pin by its instance path
proc pin_module {pin} {
  if {![string match */* $pin]} {
    return port
  }
  if {[regexp {^(g_port)\[\d+\]\.(u_\w+)} $pin -> group module]} {
    return $module
  }
  if {[regexp {^(u_\w+)\.} $pin -> module]} {
    return $module
  }
  return top
}

# Report the failing ends of one check at one corner
# Counts the ends with negative slack by unit and by start and end module, with a histogram of their slack.
proc report_failing_ends {delay corner {bin 0.025}} {
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0 -scenes $corner]
  set total 0.0
  set units [dict create]
  set modules [dict create]
  set histogram [dict create]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set total [expr {$total + $slack}]
    dict incr units [path_unit $startpoint $endpoint]
    dict incr modules "[pin_module $startpoint] -> [pin_module $endpoint]"
    dict incr histogram [expr {int(floor($slack / $bin))}]
  }
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  report_line [format "%s at %s: %d failing ends, WNS %s ns, TNS %.3f ns" $kind $corner [llength $path_ends] \
    [worst_slack $delay $corner] $total]
  dict for {unit count} $units {
    report_line [format "  unit %-12s %6d ends" $unit $count]
  }
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
    report_line [format "  modules %-36s %6d ends" $pair $count]
  }
  foreach index [lsort -integer [dict keys $histogram]] {
    report_line [format "  slack %7.3f to %7.3f ns %6d ends" [expr {$index * $bin}] [expr {($index + 1) * $bin}] \
      [dict get $histogram $index]]
  }
}

# Report the worst paths in short
# Each line gives the slack, the unit, the cells on the path, the clock arrivals at the launching and the
# capturing register, and the slowest wire.
proc report_worst_paths {corner count} {
  set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack -scenes $corner]
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set cells 0
    set slowest_wire 0.0
    set wire_pin ""
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        incr cells
      } elseif {$previous ne "" && $arrival - $previous > $slowest_wire} {
        set slowest_wire [expr {$arrival - $previous}]
        set wire_pin [get_full_name $pin]
      }
      set previous $arrival
    }

    # Read the launching clock at the pin before the startpoint
    # The path lists its pins from the endpoint back to the clock source.
    set path_pins [[$path_end path] pins]
    set launch 0.0
    set start_index [lsearch -exact [lmap pin $path_pins {get_full_name $pin}] $startpoint]
    if {$start_index >= 0 && $start_index + 1 < [llength $path_pins]} {
      set launch [get_property [lindex $path_pins [expr {$start_index + 1}]] arrival_max_rise]
    }
    set capture [expr {[$path_end target_clk_delay] * 1e9}]
    report_line [format "  %7.3f  %-10s %3d cells  clock %5.3f to %5.3f  wire %5.3f to %s" \
      [get_property $path_end slack] [path_unit $startpoint $endpoint] $cells $launch $capture $slowest_wire $wire_pin]
    report_line "           $startpoint -> $endpoint"
  }
}

# Count the instances of the design
# Returns the count of all instances and the count without fill cells.
proc count_instances {} {
  set all 0
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr all
    if {[[$inst getMaster] getName] in $::fill_cells} {
      incr fill
    }
  }
  return [list $all [expr {$all - $fill}]]
}
