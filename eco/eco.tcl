# Timing ECO

source eco/settings.tcl
source eco/frozen.tcl
set_thread_count $eco_thread_count
set report_folder $eco_folder/reports
file mkdir $report_folder
set report_channel [open $eco_folder/rounds.txt w]
set eco_start [clock seconds]

# Read both corners and the base
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $base_db
set block [ord::get_db_block]
report_line "eco: base $base_db"

# Time the ports against the frozen tree
set ::clock_tree_built 1
read_sdc $eco_flow_sdc
set_propagated_clock [all_clocks]
run_hook signoff_aim
read_wire_values
set_dont_use $hold_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
report_line "eco: constraints $eco_flow_sdc, core_clk [get_property [get_clocks core_clk] period] ns"

# Read the ECO's own options of the layout tool
run_hook eco/tool_options

# Extract the wires of each corner
# The base is extracted here too, with the same rules as every round, so that rounds compare like with like.
proc extract_corners {name} {
  foreach corner {slow fast} {
    set spef_file $::eco_folder/${name}_$corner.spef
    extract_parasitics -ext_model_file [corner_rules $corner] {*}[options_for extract_parasitics]
    write_spef $spef_file
    read_spef -corner $corner $spef_file
  }
}
extract_corners base

# Note the base and the instance budget
# The base's instances are counted with and without fill cells, and the smaller count is taken.
set base_cells [cell_places]
lassign [count_instances] all_instances placed_instances
set budget [expr {int(floor($budget_share * min($all_instances, $placed_instances)))}]
report_line "eco: $all_instances instances, $placed_instances without fill cells; budget $budget changed instances"

# Freeze the clock trees, SRAMs and ports
freeze_clock_trees_and_ports
set_frozen_status LOCKED

# Report a round
# Give the setup TNS at the slow corner
proc total_slack {} {
  with_output_to_variable text {report_tns -max -digits 3}
  set values [regexp -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {[llength $values] == 0} {
    error "eco: no TNS in '$text'"
  }
  return [lindex $values 0]
}

# Give the recovery paths under a margin
# The worst path to each asynchronous reset pin whose recovery slack at the slow corner lies under the margin.
proc recovery_path_ends {margin} {
  return [find_timing_paths -path_delay max -to [get_pins -hierarchical $::recovery_pins] \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
    -slack_max $margin -scenes slow]
}

# Give the worst recovery slack at the slow corner
proc recovery_slack {} {
  set path_ends [find_timing_paths -path_delay max -to [get_pins -hierarchical $::recovery_pins] \
    -group_path_count 1 -scenes slow]
  if {[llength $path_ends] == 0} {
    error "eco: no recovery check ends on $::recovery_pins"
  }
  return [format %.3f [get_property [lindex $path_ends 0] slack]]
}

proc report_round {round seconds drc_count} {
  set changes [count_changes $::base_cells]
  dict set changes clock_wires [count_clock_wire_changes]
  set setup_tns [total_slack]
  report_line [format "eco round %d: setup WNS %s ns, TNS %s ns at slow; hold WNS %s ns at slow, %s ns at fast; %d router violations; %d s" \
    $round [worst_slack max slow] $setup_tns [worst_slack min slow] [worst_slack min fast] $drc_count $seconds]
  report_line [format "eco round %d: %d changed instances (%d added, %d removed, %d resized, %d moved) of %d; %d frozen cells and %d clock nets changed" \
    $round [dict get $changes total] [dict get $changes added] [dict get $changes removed] [dict get $changes resized] \
    [dict get $changes moved] $::budget [dict get $changes frozen] [dict get $changes clock_wires]]
  return $changes
}

# Report the base
report_line "eco: base at the ECO clock"
report_round 0 [expr {[clock seconds] - $eco_start}] 0
report_line "eco round 0: recovery WNS [recovery_slack] ns at slow"
report_failing_ends max slow
report_worst_paths slow 10

# Take a round back
# Only the layout tool's trials can take a round back in the same session, so without them the ECO stops.
proc take_round_back {} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    error "eco: a round must be taken back, and no hook folder gives the layout tool's trials"
  }
  run_hook eco/undo_round
}

# Note the pins of each net
# A net whose pin count changes in a round loses its wires, as does every net of a changed cell.
proc net_pin_counts {} {
  set counts [dict create]
  foreach net [$::block getNets] {
    dict set counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
  return $counts
}

# Collect the cells of the failing paths
# The worst path to each of the count worst ends under the margin at the slow corner is read, and its
# cells outside the frozen set are given by name.
proc failing_path_cells {margin {count 1000000}} {
  set cells [dict create]
  set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $margin -scenes slow]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$::block findInst [get_full_name [get_property $pin instance]]]
      if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![dict exists $::frozen_cells [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# Hold every other placed cell
# Cells outside the given set are locked and under dont_touch for one step, and are returned with the
# dont_touch that they had before.
proc hold_cells_except {cells} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
      lappend held $inst [$inst isDoNotTouch]
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    }
  }
  return $held
}

# Release the held cells
proc release_cells {held} {
  foreach {inst touch} $held {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $touch
  }
}

# Move cells toward the centroid of their pins
# Each net of a cell gives the centroid of its other pins, and the cell's target is the mean of these.
# A cell moves only when the target lies at least least_move um away, and by at most most_move um.
proc move_toward_pins {cells least_move most_move} {
  set dbu [$::block getDbUnitsPerMicron]
  set moved 0
  dict for {name inst} $cells {
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_x 0.0
      set pin_y 0.0
      set pins 0
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] found x y
        if {$found} {
          set pin_x [expr {$pin_x + $x}]
          set pin_y [expr {$pin_y + $y}]
          incr pins
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          set pin_x [expr {$pin_x + $x}]
          set pin_y [expr {$pin_y + $y}]
          incr pins
        }
      }
      if {$pins > 0} {
        set sum_x [expr {$sum_x + $pin_x / $pins}]
        set sum_y [expr {$sum_y + $pin_y / $pins}]
        incr nets
      }
    }
    if {$nets == 0} {
      continue
    }
    set step_x [expr {$sum_x / $nets - $center_x}]
    set step_y [expr {$sum_y / $nets - $center_y}]
    set distance [expr {hypot($step_x, $step_y)}]
    if {$distance < $least_move * $dbu} {
      continue
    }
    set scale [expr {min(1.0, $most_move * $dbu / $distance)}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int(round($x + $step_x * $scale))}] [expr {int(round($y + $step_y * $scale))}]
    incr moved
  }
  return $moved
}

# Size the cells of the worst paths
# Each cell of a worst path is tried at every equivalent size that repair may use, and keeps the one that
# gives its path's end the most slack, as long as the worst slack of the design does not fall.
proc size_worst_paths {count} {
  return [size_paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack -scenes slow]]
}

# Size the cells of the given paths
proc size_paths {path_ends} {
  set tried [dict create]
  set sized 0
  foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_property $pin instance]
      set inst [$::block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $tried $name] || [dict exists $::frozen_cells $name]} {
        continue
      }
      dict set tried $name 1
      set start_cell [get_property $cell liberty_cell]
      set best_cell $start_cell
      set best_slack [get_property $endpoint slack_max]
      set design_slack [sta::worst_slack_cmd max]
      foreach candidate [sta::find_equiv_cells $start_cell] {
        if {[get_name $candidate] eq [get_name $start_cell] || [dont_use_cell [get_name $candidate]]} {
          continue
        }
        replace_cell $cell $candidate
        set slack [get_property $endpoint slack_max]
        if {$slack > $best_slack + 0.001 && [sta::worst_slack_cmd max] >= $design_slack - 1e-13} {
          set best_slack $slack
          set best_cell $candidate
        }
      }
      replace_cell $cell $best_cell
      if {[get_name $best_cell] ne [get_name $start_cell]} {
        incr sized
      }
    }
  }
  return $sized
}

# Tell a cell that repair may not use
proc dont_use_cell {name} {
  foreach pattern $::repair_dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Route the touched nets, putting back cells whose pins a move shut in
# A cell that a round moves can land where fixed wires, such as the held clock wires, leave one of its pins
# no way in (DRT-0073). The router names each such pin; its cell goes back to where the round found it,
# is legalized alone, and routing runs again, up to access_retries times. The router's output is read to
# find the pins and then printed.
proc route_touched_nets {options start_places} {
  for {set attempt 0} {1} {incr attempt} {
    set fault [catch {with_output_to_variable text {detailed_route {*}$options}} message]
    puts $text
    if {!$fault} {
      return
    }
    set pins [lsort -unique [regexp -all -inline {No access point for [^ ]+} "$text $message"]]
    if {$attempt >= $::access_retries || ![string match *DRT-0073* $message] || [llength $pins] == 0} {
      error $message
    }
    set cells [dict create]
    foreach entry $pins {
      set name [string range $entry [string length "No access point for "] end]
      set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: the router named pin $name, which has no instance"
      }
      dict set cells [$inst getName] $inst
    }

    # Put the cells back with every moved cell that took their places
    # Each cell goes back to the master, site and orientation that the round found it with, and so does each
    # changed cell that now overlaps one of those places, until none is left. Their places were legal and
    # their pins reachable before the round.
    global_route -start_incremental
    set restore $cells
    set front $cells
    while {[dict size $front] > 0} {
      set next [dict create]
      dict for {name inst} $front {
        if {![dict exists $start_places $name]} {
          error "eco: [$inst getName] has no place from before the round"
        }
        lassign [dict get $start_places $name] master x y orient
        set width [[[ord::get_db] findMaster $master] getWidth]
        set height [[[ord::get_db] findMaster $master] getHeight]
        foreach other $::round_changed_cells {
          set other_name [$other getName]
          if {[dict exists $restore $other_name] || [dict exists $next $other_name]} {
            continue
          }
          set box [$other getBBox]
          if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
            dict set next $other_name $other
          }
        }
      }
      set restore [dict merge $restore $next]
      set front $next
    }
    dict for {name inst} $restore {
      lassign [dict get $start_places $name] master x y orient
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      $inst setLocation $x $y
      $inst setOrient $orient
    }
    report_line "eco: [llength $pins] pins on [dict size $cells] cells had no access point, [dict size $restore] cells put back as they were, routing again"
    set locked {}
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $restore [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
  }
}

# Run the rounds
lassign [split $signal_layers -] bottom_layer top_layer
set kept_round 0
set kept_wns [worst_slack max slow]
set kept_tns [total_slack]
set kept_recovery [recovery_slack]
set recovery_tns_allowance [expr {abs($kept_tns) * $recovery_tns_share}]

# Go on to the next engine
# An engine runs rounds until one is taken back, changes no cell or gains too little; the next engine then
# starts from the round kept last. Returns 0 when no engine is left.
set engine_index 0
proc next_engine {} {
  incr ::engine_index
  if {$::engine_index >= [llength $::eco_engines]} {
    return 0
  }
  report_line "eco: engine [lindex $::eco_engines $::engine_index] next"
  return 1
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$kept_wns >= 0} {
    report_line "eco: setup met at slow, no further round"
    break
  }
  set round_start [clock seconds]
  set round_cells [cell_places]
  set round_pins [net_pin_counts]
  run_hook eco/begin_round

  # Choose the round's repair
  # The first round mends recovery where a path misses its margin; the others run the chosen engine.
  set round_engine [lindex $eco_engines $engine_index]
  if {$round == 1 && [llength [recovery_path_ends $recovery_margin]] > 0} {
    set round_engine recovery
  }
  report_line "eco round $round: $round_engine"

  # Name the round's router report
  set route_options [list -output_drc $report_folder/round_${round}_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1]

  # Repair the round's paths
  # Cells under dont_touch stay, so every engine sizes, buffers and moves only data path cells.
  remove_fillers
  set_clock_nets_special 1
  if {$round_engine eq "closing"} {
    run_hook eco/closing_price
  }
  if {$round_engine in {routed closing}} {

    # Lock every cell off the failing paths
    # The routed repair legalizes and routes by itself, so the cells that it must leave are locked and
    # under dont_touch, and only cells of the failing paths and its own buffers can change or move.
    set path_cells [failing_path_cells $eco_setup_margin]
    set held [hold_cells_except $path_cells]
    report_line "eco round $round: [dict size $path_cells] cells on the failing paths, [expr {[llength $held] / 2}] others held"
    set route_fault [catch {run_hook eco/routed_repair} route_message]
    release_cells $held
  } else {
    global_route -start_incremental
    if {$round_engine eq "loop"} {

      # Move the loop's cells toward their pins and size its worst paths
      set path_cells [failing_path_cells $eco_setup_margin $sized_paths]
      set moved [move_toward_pins $path_cells $least_move $most_move]
      set sized [size_worst_paths $sized_paths]
      report_line "eco round $round: [dict size $path_cells] cells on the failing paths, $moved moved toward their pins, $sized sized"
    } elseif {$round_engine eq "recovery"} {

      # Size the cells of the recovery paths under the margin
      set path_ends [recovery_path_ends $recovery_margin]
      set sized [size_paths $path_ends]
      report_line "eco round $round: [llength $path_ends] recovery paths under $recovery_margin ns, $sized cells sized, recovery WNS [recovery_slack] ns before routing"
    } else {

      # Repair setup on the failing paths
      repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
    }

    # Repair hold with the SRAM inputs' larger margin
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]
    repair_timing -hold -hold_margin $hold_margin {*}[options_for eco_hold_repair]
    set_clock_uncertainty -hold 0.05 [sram_clock_pins]

    # Legalize the changed cells alone
    # Cells that this round left as they were are locked, so only new, resized and moved cells find sites.
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $round_cells $name] &&
          [dict get $round_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  # Take the wires off the touched nets
  # These are the nets of every new, resized or moved cell and every net whose pins changed.
  set touched [dict create]
  set round_changed_cells {}
  set changed_cells 0
  set kept_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name]} {
      incr kept_cells
      if {[dict get $round_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        continue
      }
    }
    incr changed_cells
    lappend round_changed_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $round_pins $name] ||
        [dict get $round_pins $name] != [llength [$net getITerms]] + [llength [$net getBTerms]]} {
      dict set touched $name $net
    }
  }
  incr changed_cells [expr {[dict size $round_cells] - $kept_cells}]
  set destroyed 0
  dict for {name net} $touched {
    if {$round_engine ni {routed closing} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  report_line "eco round $round: $changed_cells cells changed, wires taken off $destroyed of [dict size $touched] touched nets"

  # End where the repair changed no cell
  if {$changed_cells == 0} {
    set_clock_nets_special 0
    take_round_back
    if {$round_engine eq "recovery"} {
      report_line "eco round $round: the recovery repair changed no cell"
      continue
    }
    report_line "eco round $round: the repair changed no cell"
    if {[next_engine]} {
      continue
    }
    report_line "eco: no further round"
    break
  }

  # Route the touched nets
  # The routed repair has routed its own.
  if {$round_engine ni {routed closing}} {
    global_route -end_incremental
    set route_fault [catch {route_touched_nets $route_options $round_cells} route_message]

    # Repair the antennas that the new routes break
    set antenna_round 0
    while {!$route_fault && [check_antennas] > 0 && $antenna_round < $antenna_rounds} {
      repair_antennas $antenna_diode
      detailed_route {*}$route_options
      incr antenna_round
    }
  }
  set_clock_nets_special 0

  # Fill the rows
  filler_placement $fill_cells
  global_connect
  set placement_fault [catch {check_placement} placement_message]

  # Count the router's violations
  # The router writes its report on every call, empty when clean, so a missing report counts as a fault.
  set drc_count -1
  if {[file exists $report_folder/round_${round}_drc.rpt]} {
    set drc_file [open $report_folder/round_${round}_drc.rpt]
    set drc_count [llength [regexp -all -inline {violation type} [read $drc_file]]]
    close $drc_file
  }

  # Save the round before extraction
  # Extraction drops the router's patches, so the round is written first, as the flow does.
  set_frozen_status PLACED
  write_db $eco_folder/round_$round.odb
  write_def $eco_folder/round_$round.def
  set_frozen_status LOCKED

  # Extract and report the round
  extract_corners round_$round
  set changes [report_round $round [expr {[clock seconds] - $round_start}] $drc_count]
  set recovery [recovery_slack]
  report_line "eco round $round: recovery WNS $recovery ns at slow"
  report_failing_ends max slow
  report_worst_paths slow 10
  set wns [worst_slack max slow]

  # Keep the round or take it back
  # A round that loses setup slack beyond the routing noise, raises the TNS, breaks hold, leaves router
  # violations, changes a frozen cell or a clock wire, or ends over the budget is taken back.
  set tns [total_slack]
  set hold_wns [expr {min([worst_slack min slow], [worst_slack min fast])}]
  set faults {}
  if {$wns < $kept_wns - $slack_tolerance} {
    lappend faults "setup slack fell from $kept_wns to $wns ns"
  }
  if {$round_engine eq "recovery"} {
    if {$recovery <= $kept_recovery} {
      lappend faults "recovery slack stayed at $recovery ns"
    }
    if {$tns < $kept_tns - $recovery_tns_allowance} {
      lappend faults "setup TNS rose from $kept_tns to $tns ns, over the allowance of [format %.3f $recovery_tns_allowance] ns"
    }
  } elseif {$tns < $kept_tns} {
    lappend faults "setup TNS rose from $kept_tns to $tns ns"
  }
  if {$hold_wns < 0} {
    lappend faults "hold fails by $hold_wns ns"
  }
  if {$route_fault} {
    lappend faults "routing failed: $route_message"
  }
  if {$placement_fault} {
    lappend faults "placement check failed: $placement_message"
  }
  if {$drc_count != 0} {
    lappend faults [expr {$drc_count < 0 ? "no router report" : "$drc_count router violations"}]
  }
  if {[dict get $changes frozen] > 0 || [dict get $changes clock_wires] > 0} {
    lappend faults "[dict get $changes frozen] frozen cells and [dict get $changes clock_wires] clock nets changed"
  }
  if {[dict get $changes total] > $budget} {
    lappend faults "[dict get $changes total] changed instances exceed the budget of $budget"
  }
  if {[llength $faults] > 0} {
    report_line "eco round $round: taken back, [join $faults {; }]"
    file delete $eco_folder/round_$round.odb $eco_folder/round_$round.def \
      $eco_folder/round_${round}_slow.spef $eco_folder/round_${round}_fast.spef
    take_round_back

    # A recovery round that is taken back leaves the setup rounds to come
    if {$round_engine eq "recovery" || [next_engine]} {
      continue
    }
    break
  }

  # Keep the round in place of the one before
  run_hook eco/keep_round
  if {$kept_round > 0} {
    file delete $eco_folder/round_$kept_round.odb $eco_folder/round_$kept_round.def \
      $eco_folder/round_${kept_round}_slow.spef $eco_folder/round_${kept_round}_fast.spef
  }
  set gain [expr {$wns - $kept_wns}]
  set tns_cut [expr {$kept_tns < 0 ? ($tns - $kept_tns) / abs($kept_tns) : 0.0}]
  set kept_round $round
  set kept_wns $wns
  set kept_tns $tns
  set kept_recovery $recovery
  report_line "eco round $round: kept"
  if {$round_engine ne "recovery" && $gain < $least_gain && $tns_cut < $least_tns_share} {
    report_line "eco: round $round gained [format %.3f $gain] ns and cut the TNS by [format %.1f [expr {100 * $tns_cut}]]%, under the least gain of $least_gain ns and [format %.0f [expr {100 * $least_tns_share}]]%"
    if {![next_engine]} {
      report_line "eco: no further round"
      break
    }
  }
}

# Name the ECO's routed design
# The kept round becomes the routed design, with its extracted wires, as the flow names its own. Where no
# round was kept, the base is written as it was, so that the hand-off goes on from the best design.
if {$kept_round == 0} {
  report_line "eco: no round was kept, the base stays as the routed design"
  file copy -force $base_db $eco_folder/routed.odb
  file copy -force [file rootname $base_db].def $eco_folder/routed.def

  # Date the copies now
  # A copy keeps the base's date, which make would take as older than the ECO's inputs and run the ECO again.
  foreach file [list $eco_folder/routed.odb $eco_folder/routed.def] {
    file mtime $file [clock seconds]
  }
  foreach corner {slow fast} {
    file rename -force $eco_folder/base_$corner.spef $eco_folder/routed_$corner.spef
  }
} else {
  file rename -force $eco_folder/round_$kept_round.def $eco_folder/routed.def
  file rename -force $eco_folder/round_$kept_round.odb $eco_folder/routed.odb
  foreach corner {slow fast} {
    file rename -force $eco_folder/round_${kept_round}_$corner.spef $eco_folder/routed_$corner.spef
  }
  file delete $eco_folder/base_slow.spef $eco_folder/base_fast.spef
}
report_line "eco: round $kept_round kept as $eco_folder/routed.odb, setup WNS $kept_wns ns at slow, [expr {[clock seconds] - $eco_start}] s in all"
close $report_channel
set report_channel ""
