# Core reset tree

set reset_tree_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the core reset net
# The synchronizer's released reset passes the test mode bypass and then fans out to the core registers.
set release_net [$block findNet u_core_reset_sync.release_second]
if {$release_net eq "NULL"} {
  error "reset tree: no net u_core_reset_sync.release_second"
}
set bypass ""
foreach iterm [$release_net getITerms] {
  if {[$iterm isInputSignal] && [string match {sg13g2_mux2_*} [[[$iterm getInst] getMaster] getName]]} {
    set bypass [$iterm getInst]
  }
}
if {$bypass eq ""} {
  error "reset tree: no test mode bypass after u_core_reset_sync.release_second"
}
set reset_driver [$bypass findITerm X]
set reset_net [$reset_driver getNet]

# Collect the reset loads behind placement's buffers
# Timed placement may already have buffered the net. Its buffers and inverter pairs are taken out, and
# every pin behind them is a load of the new tree.
set points {}
set old_buffers {}
set front [list [list $reset_net 0]]
while {[llength $front] > 0} {
  set next {}
  foreach entry $front {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [$master getName] -> kind]} {
        lappend old_buffers $inst
        lappend next [list [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
        continue
      }
      if {$inverted} {
        error "reset tree: [$inst getName] takes the core reset inverted"
      }
      lassign [$inst getLocation] x y
      lappend points [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $iterm]
    }
  }
  set front $next
}
foreach point $points {
  [lindex $point 2] disconnect
}
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
if {[llength $points] < 1000} {
  error "reset tree: only [llength $points] core reset loads found"
}
puts "reset tree: [llength $points] loads on [$reset_net getName] from [$bypass getName], [llength $old_buffers] placement buffers removed"

# Split points into groups by place
# Cuts the points in halves across their longer side until each group holds the given size at most and,
# where a span is given, reaches no farther than that across and along together.
proc reset_split {points size {span 0}} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && ($span == 0 || $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  if {[llength $points] <= $size} {
    set half [expr {[llength $points] / 2}]
  } else {
    set half [expr {int(ceil([llength $points] / (2.0 * $size))) * $size}]
  }
  return [concat [reset_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] [reset_split [lrange $sorted $half end] $size $span]]
}

# Group points within squares of the die
# Points share a group only inside one square, so that no group reaches round an SRAM; each square is
# then split by place into groups of the given size and span.
proc reset_group {points size square span} {
  set squares [dict create]
  foreach point $points {
    dict lappend squares [list [expr {int([lindex $point 0] / $square)}] [expr {int([lindex $point 1] / $square)}]] $point
  }
  set groups {}
  dict for {key members} $squares {
    lappend groups {*}[reset_split $members $size $span]
  }
  return $groups
}

# Build the levels up to one top buffer
# Leaf buffers drive up to eight register pins in a small square, and the branches above them up to eight
# buffers each in larger squares. Branch wires are longer, and switching neighbours could pull a weak or
# long one far enough to glitch a reset, so branches are strong and their loads lie close together. Once 64
# branches or fewer are left, or once a level of branches joins no two points, the trunk halves the die at
# each level, so that each of its buffers drives two wires rather than a star across the die. A group of one
# point gets no buffer and goes up to the next level as it is, since a buffer that drives a single buffer at
# its own place only adds a stage to every path through it.
set leaf_master [$db findMaster $reset_leaf_buffer]
set branch_master [$db findMaster $reset_branch_buffer]
set trunk_master [$db findMaster $reset_trunk_buffer]
set level 0
set trunk 0
set passed 0
set tree_buffers {}
while {[llength $points] > 1} {
  set next {}
  if {$level == 0} {
    set master $leaf_master
    set groups [reset_group $points $reset_fanout [expr {$reset_leaf_square * $dbu}] 0]
  } elseif {!$trunk && [llength $points] > 64} {
    set master [expr {$level == 1 ? $branch_master : $trunk_master}]
    set groups [reset_group $points $reset_fanout [expr {$reset_branch_square * $level * $dbu}] [expr {$reset_branch_span * $dbu}]]
    if {[llength $groups] == [llength $points]} {
      set trunk 1
      set master $trunk_master
      set groups [reset_split $points 2]
    }
  } else {
    set trunk 1
    set master $trunk_master
    set groups [reset_split $points 2]
  }
  set group_index 0
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend next [lindex $group 0]
      incr passed
      continue
    }
    set buffer [odb::dbInst_create $block $master "core_reset_buffer_${level}_$group_index"]
    set net [odb::dbNet_create $block "core_reset_${level}_$group_index"]
    [$buffer findITerm X] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
  }
  set points $next
  incr level
}
puts "reset tree: $passed groups of one point passed up without a buffer"

# Run repeaters from the synchronizer to the tree's top
# A buffer every few hundred microns keeps the trunk's slew low.
lassign [[$reset_driver getInst] getLocation] driver_x driver_y
lassign [lindex $points 0] top_x top_y top_pin
set core_box [$block getCoreArea]
set distance [expr {abs($top_x - $driver_x) + abs($top_y - $driver_y)}]
set repeater_count [expr {int(ceil($distance / ($reset_repeater_step * $dbu)))}]
set driven_net $reset_net
for {set index 1} {$index < $repeater_count} {incr index} {
  set repeater [odb::dbInst_create $block $trunk_master "core_reset_repeater_$index"]
  [$repeater findITerm A] connect $driven_net
  set driven_net [odb::dbNet_create $block "core_reset_trunk_$index"]
  [$repeater findITerm X] connect $driven_net
  set x [expr {$driver_x + ($top_x - $driver_x) * $index / $repeater_count}]
  set y [expr {$driver_y + ($top_y - $driver_y) * $index / $repeater_count}]
  $repeater setLocation [expr {round(min(max($x, [$core_box xMin]), [$core_box xMax] - [$trunk_master getWidth]))}] \
    [expr {round(min(max($y, [$core_box yMin]), [$core_box yMax] - [$trunk_master getHeight]))}]
  $repeater setPlacementStatus PLACED
  lappend tree_buffers $repeater
}
$top_pin connect $driven_net

# Space the long reset wires
# Branch and trunk wires run for hundreds of microns beside switching nets, and coupling on them could
# glitch a reset, so every net above the leaves gets twice the layer's spacing.
create_ndr -name $reset_spacing_rule -spacing *2
set spaced_nets 0
foreach buffer $tree_buffers {
  set net [[$buffer findITerm X] getNet]
  if {![string match core_reset_0_* [$net getName]]} {
    assign_ndr -ndr $reset_spacing_rule -net [$net getName]
    incr spaced_nets
  }
}
puts "reset tree: $spaced_nets branch and trunk nets at double spacing"

# Keep the tree from repair
# Timing repair would otherwise take the tree apart and string buffers along the recovery paths. Its nets are
# kept too, since the repair of slew, load and noise on the global routes strings buffers along the detour of a
# spaced net round crowded tracks and so fixes the detour in place.
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
  [[$buffer findITerm X] getNet] setDoNotTouch 1
}
puts [format "reset tree: %d buffers in %d levels and %d repeaters, in %.1f s" [llength $tree_buffers] $level \
  [expr {max(0, $repeater_count - 1)}] [expr {([clock milliseconds] - $reset_tree_start) / 1000.0}]]
