# Scan chain stitching

set scan_stitch_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 32
set die [$block getDieArea]
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# Trace a clock net to its port
# Walks back through buffers, inverters and clock gates. A gated clock belongs to its master, and an odd
# number of inverters marks the falling edge, which no chain may mix with the rising one.
proc scan_clock_source {net} {
  set name [$net getName]
  if {[dict exists $::scan_clock_of $name]} {
    return [dict get $::scan_clock_of $name]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set source [scan_clock_source [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set source [scan_clock_source [[$driver findITerm A] getNet]]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set source "[scan_clock_source [[$driver findITerm A] getNet]] inverted"
      set source [string map {" inverted inverted" ""} $source]
    } else {
      error "scan stitch: clock net $name is driven by $master [$driver getName]"
    }
  }
  if {$source eq ""} {
    error "scan stitch: clock net $name has no driver"
  }
  dict set ::scan_clock_of $name $source
  return $source
}

# Find the scan flops and their clocks
set scan_clock_of [dict create]
set flop_clock [dict create]
set flop_place [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict set flop_place $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  dict set flop_clock $inst [scan_clock_source [[$inst findITerm CLK] getNet]]
}
puts "scan stitch: [dict size $flop_place] scan flops"

# Group the synchronizer flops
# Each synchronizer stays whole in one chain, its stages in their own order, so every stage but the
# last still feeds only the next stage. Stages are ordered by which one drives the next one's D, through
# any buffers that placement has put between them.
set sync_groups [dict create]
dict for {inst place} $flop_place {
  if {[regexp {^(.*\.)?(u_[^.]*sync[^.]*)\.[^.]+$} [$inst getName] -> parent sync]} {
    dict lappend sync_groups "$parent$sync" $inst
  }
}

# Trace a data net to its driving cell
proc scan_data_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [scan_data_driver [[$driver findITerm A] getNet]]
    }
    return $driver
  }
  return ""
}

# Order each synchronizer's stages
set elements {}
set grouped [dict create]
dict for {group members} $sync_groups {
  set follower [dict create]
  set has_leader [dict create]
  foreach inst $members {
    set driver [scan_data_driver [[$inst findITerm D] getNet]]
    if {$driver in $members} {
      dict set follower $driver $inst
      dict set has_leader $inst 1
    }
  }
  set heads {}
  foreach inst $members {
    if {![dict exists $has_leader $inst]} {
      lappend heads $inst
    }
  }
  if {[llength $heads] != 1} {
    foreach inst $members {
      puts "scan stitch: [$inst getName] takes D from [[$inst findITerm D] getNet] [[[$inst findITerm D] getNet] getName]"
    }
    error "scan stitch: synchronizer $group has [llength $heads] first stages"
  }
  set ordered [lindex $heads 0]
  while {[dict exists $follower [lindex $ordered end]]} {
    lappend ordered [dict get $follower [lindex $ordered end]]
  }
  if {[llength $ordered] != [llength $members]} {
    error "scan stitch: synchronizer $group stages do not form one line"
  }
  set clocks [lsort -unique [lmap inst $ordered { dict get $flop_clock $inst }]]
  if {[llength $clocks] != 1} {
    error "scan stitch: synchronizer $group mixes clocks $clocks"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap inst $ordered { lindex [dict get $flop_place $inst] 0 }]] / [llength $ordered]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $ordered { lindex [dict get $flop_place $inst] 1 }]] / [llength $ordered]}]
  lappend elements [list $x $y [lindex $clocks 0] 1 $ordered]
  foreach inst $ordered {
    dict set grouped $inst 1
  }
  puts "scan stitch: synchronizer $group kept whole, [llength $ordered] flops on [lindex $clocks 0]"
}

# Make the single flops elements
dict for {inst place} $flop_place {
  if {![dict exists $grouped $inst]} {
    lappend elements [list {*}$place [dict get $flop_clock $inst] 0 [list $inst]]
  }
}

# Split the elements by clock
set core_elements {}
set axi_elements {}
foreach element $elements {
  switch [lindex $element 2] {
    core_clk { lappend core_elements $element }
    axi_clk { lappend axi_elements $element }
    default { error "scan stitch: flops [lindex $element 4] on clock [lindex $element 2]" }
  }
}

# Locate the scan pins
# Each chain's pins sit side by side at the edge, so a chain is placed at the angle of its pin pair
# seen from the die center.
proc scan_pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc scan_angle {x y} {
  return [expr {atan2($y - $::die_center_y, $x - $::die_center_x)}]
}
set pin_angle [dict create]
set in_angle [dict create]
set out_angle [dict create]
set chain_middle [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_pin_center "scan_in\[$chain\]"] in_x in_y
  lassign [scan_pin_center "scan_out\[$chain\]"] out_x out_y
  dict set in_angle $chain [scan_angle $in_x $in_y]
  dict set out_angle $chain [scan_angle $out_x $out_y]
  dict set chain_middle $chain [list [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]]
  dict set pin_angle $chain [scan_angle {*}[dict get $chain_middle $chain]]
}

# Give the AXI chain the pins nearest its flops
set axi_x [expr {[tcl::mathop::+ {*}[lmap element $axi_elements { lindex $element 0 }]] / [llength $axi_elements]}]
set axi_y [expr {[tcl::mathop::+ {*}[lmap element $axi_elements { lindex $element 1 }]] / [llength $axi_elements]}]
set axi_chain -1
set axi_distance Inf
dict for {chain middle} $chain_middle {
  set distance [expr {abs([lindex $middle 0] - $axi_x) + abs([lindex $middle 1] - $axi_y)}]
  if {$distance < $axi_distance} {
    set axi_chain $chain
    set axi_distance $distance
  }
}
set core_chains {}
foreach {chain angle} [lsort -real -stride 2 -index 1 $pin_angle] {
  if {$chain != $axi_chain} {
    lappend core_chains $chain
  }
}

# Wrap an angle into -pi to pi
proc scan_wrap {angle} {
  set pi [expr {acos(-1)}]
  return [expr {$angle - 2 * $pi * round($angle / (2 * $pi))}]
}

# Find where the first core chain starts
# Core flops are cut by angle into wedges of equal flop count, one per chain in the order of the pins
# around the edge. The start of the first wedge is chosen so that each wedge's middle lies nearest its pins.
set core_elements [lsort -real -index 5 [lmap element $core_elements { linsert $element end [scan_angle {*}[lrange $element 0 1]] }]]
set element_total [llength $core_elements]
set core_count [llength $core_chains]
set step [expr {max(1, $element_total / ($core_count * 16))}]
set best_cost Inf
for {set offset 0} {$offset < $element_total} {incr offset $step} {
  set cost 0.0
  for {set index 0} {$index < $core_count} {incr index} {
    set middle [expr {($offset + int(($index + 0.5) * $element_total / $core_count)) % $element_total}]
    set chain [lindex $core_chains $index]
    set cost [expr {$cost + abs([scan_wrap [expr {[lindex $core_elements $middle 5] - [dict get $pin_angle $chain]}]])}]
  }
  if {$cost < $best_cost} {
    set best_cost $cost
    set best_offset $offset
  }
}
set core_elements [concat [lrange $core_elements $best_offset end] [lrange $core_elements 0 [expr {$best_offset - 1}]]]

# Cut the wedges by flop count
set core_flops 0
foreach element $core_elements {
  incr core_flops [llength [lindex $element 4]]
}
set chain_elements [dict create $axi_chain $axi_elements]
set index 0
set taken 0
set wedge {}
foreach element $core_elements {
  lappend wedge $element
  incr taken [llength [lindex $element 4]]
  if {$index < $core_count - 1 && $taken >= round(double($index + 1) * $core_flops / $core_count)} {
    dict set chain_elements [lindex $core_chains $index] $wedge
    set wedge {}
    incr index
  }
}
dict set chain_elements [lindex $core_chains $index] $wedge

# Order one chain's elements
# The chain runs in from its scan_in pin along one half of its wedge and back out to scan_out along the
# other half. Each half is walked in bands of eight flops, across the wedge in turn, like a serpentine.
# A synchronizer never comes last, so scan_out never hangs on a synchronizer stage.
proc scan_chain_order {elements in_angle out_angle} {
  set elements [lsort -real -index 5 [lmap element $elements {
    set angle [scan_angle {*}[lrange $element 0 1]]
    set radius [expr {hypot([lindex $element 0] - $::die_center_x, [lindex $element 1] - $::die_center_y)}]
    list {*}[lrange $element 0 4] [scan_wrap [expr {$angle - $in_angle}]] $radius
  }]]
  set half [expr {[llength $elements] / 2}]
  set low_half [lrange $elements 0 [expr {$half - 1}]]
  set high_half [lrange $elements $half end]
  if {[scan_wrap [expr {$out_angle - $in_angle}]] >= 0} {
    set halves [list $low_half -decreasing $high_half -increasing]
  } else {
    set halves [list $high_half -decreasing $low_half -increasing]
  }
  set ordered {}
  foreach {elements direction} $halves {
    set band_index 0
    set by_radius [lsort -real -index 6 $direction $elements]
    for {set start 0} {$start < [llength $by_radius]} {incr start 8} {
      set band [lrange $by_radius $start [expr {$start + 7}]]
      lappend ordered {*}[lsort -real -index 5 [expr {$band_index % 2 ? "-decreasing" : "-increasing"}] $band]
      incr band_index
    }
  }
  for {set last [expr {[llength $ordered] - 1}]} {$last >= 0 && [lindex $ordered $last 3]} {incr last -1} {}
  if {$last < 0} {
    error "scan stitch: a chain holds only synchronizers"
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
  return [lmap element $ordered { lindex $element 4 }]
}

# Insert a buffer at a scan input
# The RTL leaves scan_in unread, so the port has no buffer yet; one that port buffering left with no load
# is taken instead.
set scan_buffer_master [$db findMaster sg13g2_buf_4]
proc scan_input_net {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $port_net
  }
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffered_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    if {$buffered_net ne "NULL" && [llength [$buffered_net getITerms]] == 1} {
      return $buffered_net
    }
  }
  if {[llength $loads] > 0} {
    error "scan stitch: scan_in\[$chain\] already drives [llength $loads] pins"
  }
  set buffer [odb::dbInst_create $block $::scan_buffer_master "scan_in_buffer_$chain"]
  set buffered_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered_net
  scan_place_at_pin $buffer $port
  return $buffered_net
}

# Place a port buffer at its pin
# Timing repair removes buffers that only add delay, and a scan port would then lose the buffer that
# every switching port must have, so the port buffers are kept from repair.
proc scan_place_at_pin {inst port} {
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], $::core_box_left), $::core_box_right)}]
  set y [expr {min(max([$box yMin], $::core_box_bottom), $::core_box_top)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

# Drive a scan output from its last flop
# The RTL ties every scan output low, so each port hangs on buffers or inverters behind a tie cell.
# The port gets a buffer of its own, and the old drivers are removed once they drive nothing.
proc scan_output_connect {chain net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {[llength [$port_net getBTerms]] != 1} {
    error "scan stitch: scan_out\[$chain\] shares its net with another port"
  }
  set old_drivers {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan stitch: scan_out\[$chain\] also feeds [[$iterm getInst] getName]"
    }
    lappend old_drivers [$iterm getInst]
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block $::scan_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  scan_place_at_pin $buffer $port
  foreach inst $old_drivers {
    scan_remove_unloaded $inst
  }
}

# Remove a constant driver that drives nothing
proc scan_remove_unloaded {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|tiehi|tielo)} $master]} {
    error "scan stitch: [$inst getName] ($master) drove a scan pin"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr ::scan_removed_drivers
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        scan_remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Stitch the chains
set core_box [$block getCoreArea]
set core_box_left [$core_box xMin]
set core_box_bottom [$core_box yMin]
set core_box_right [expr {[$core_box xMax] - [$scan_buffer_master getWidth]}]
set core_box_top [expr {[$core_box yMax] - [$scan_buffer_master getHeight]}]
set dbu [$block getDbUnitsPerMicron]
set chain_file [open $build_folder/scan_chains.txt w]
set order_file [open $build_folder/scan_chain_flops.txt w]
puts $chain_file "# chain clock length first_flop last_flop"
puts $order_file "# chain position flop"
set lengths {}
set scan_removed_drivers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [concat {*}[scan_chain_order [dict get $chain_elements $chain] [dict get $in_angle $chain] [dict get $out_angle $chain]]]
  set clock [expr {$chain == $axi_chain ? "axi_clk" : "core_clk"}]

  # Feed the first flop from scan_in
  set previous_net [scan_input_net $chain]
  set previous_place [scan_pin_center "scan_in\[$chain\]"]
  set wire 0.0
  set position 0
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set place [dict get $flop_place $inst]
    set wire [expr {$wire + abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
    set previous_place $place
    puts $order_file "$chain $position [$inst getName]"
    incr position
  }

  # Drive scan_out from the last flop
  scan_output_connect $chain $previous_net
  set out_place [scan_pin_center "scan_out\[$chain\]"]
  set wire [expr {$wire + abs([lindex $out_place 0] - [lindex $previous_place 0]) + abs([lindex $out_place 1] - [lindex $previous_place 1])}]

  # Record the chain
  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  puts $chain_file "$chain $clock [llength $flops] $first $last"
  lappend lengths [llength $flops]
  puts [format "scan stitch: chain %2d %-8s %5d flops, %6.0f um of scan wire, ends on %s" $chain $clock [llength $flops] [expr {$wire / $dbu}] $last]
}
close $chain_file
close $order_file

# Split points into groups of eight by location
# Cuts the points in halves across their longer side until each group holds eight at most.
proc scan_split {points} {
  if {[llength $points] <= 8} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {int(ceil([llength $points] / 16.0)) * 8}]
  return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]]] [scan_split [lrange $sorted $half end]]]
}

# Build the scan enable tree
# Every scan flop's SCE hangs on a tree of buffers that each drive eight pins at most, built level by
# level from groups of nearby pins, so the enable reaches all flops in a few stages. A buffer of its own
# at the scan_en pin drives the root, and the buffers of the old enable net are removed. Timing repair
# otherwise strips the tree and strings inverter pairs in its place, so its buffers are kept from repair.
# The levels of 64 buffers or fewer and the trunk drive wires that cross the die, so they are strong.
set enable_trunk_master [$db findMaster sg13g2_buf_16]

# Buffer the scan_en port
set enable_port [$block findBTerm scan_en]
set enable_root [odb::dbNet_create $block scan_enable_root]
set enable_port_buffer [odb::dbInst_create $block $enable_trunk_master scan_enable_port_buffer]
[$enable_port_buffer findITerm A] connect [$enable_port getNet]
[$enable_port_buffer findITerm X] connect $enable_root
scan_place_at_pin $enable_port_buffer $enable_port

# Free every SCE pin from the old enable net
set points {}
set old_enable_drivers [dict create]
dict for {inst place} $flop_place {
  set pin [$inst findITerm SCE]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set old_enable_drivers [[$iterm getInst] getName] 1
    }
  }
  $pin disconnect
  lappend points [list {*}$place $pin]
}

# Build the levels up to one top buffer
set level 0
set enable_buffers 0
set tree_buffers {}
while {[llength $points] > 1} {
  set next {}
  set group_index 0
  set groups [scan_split $points]
  set master [expr {[llength $groups] <= 64 ? $enable_trunk_master : $scan_buffer_master}]
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$group_index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$group_index"]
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
    incr enable_buffers
  }
  set points $next
  incr level
}

# Run repeaters from the port to the tree's top
# The enable is constant in the functional constraints, so repair leaves this long net alone. A buffer
# every 300 um keeps its slew within the library's limit.
lassign [scan_pin_center scan_en] port_x port_y
lassign [lindex $points 0] top_x top_y top_pin
set repeater_count [expr {int(ceil((abs($top_x - $port_x) + abs($top_y - $port_y)) / (300.0 * [$block getDbUnitsPerMicron])))}]
set driven_net $enable_root
for {set index 1} {$index < $repeater_count} {incr index} {
  set repeater [odb::dbInst_create $block $enable_trunk_master "scan_enable_repeater_$index"]
  [$repeater findITerm A] connect $driven_net
  set driven_net [odb::dbNet_create $block "scan_enable_trunk_$index"]
  [$repeater findITerm X] connect $driven_net
  set x [expr {$port_x + ($top_x - $port_x) * $index / $repeater_count}]
  set y [expr {$port_y + ($top_y - $port_y) * $index / $repeater_count}]
  $repeater setLocation [expr {round(min(max($x, $core_box_left), $core_box_right))}] [expr {round(min(max($y, $core_box_bottom), $core_box_top))}]
  $repeater setPlacementStatus PLACED
  lappend tree_buffers $repeater
  incr enable_buffers
}
$top_pin connect $driven_net

# Keep the tree from repair
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

# Remove the old enable buffers
dict for {name unused} $old_enable_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
      scan_remove_unloaded $inst
      break
    }
  }
}
puts "scan stitch: scan enable tree of $enable_buffers buffers in $level levels under the port buffer"

# Check that scan_en reaches every scan flop
# An odd number of inverters on the way would shift in capture mode.
set enable_path [dict create]
set enabled 0
dict for {inst place} $flop_place {
  set net [[$inst findITerm SCE] getNet]
  set start_name [$net getName]
  if {![dict exists $enable_path $start_name]} {
    set inversions 0
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName] -> kind]} {
          set driver [$iterm getInst]
          incr inversions [expr {$kind eq "inv"}]
        }
      }
      if {$driver eq ""} {
        error "scan stitch: SCE of [$inst getName] does not come from scan_en"
      }
      set net [[$driver findITerm A] getNet]
    }
    dict set enable_path $start_name [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
  }
  if {[dict get $enable_path $start_name] ne {scan_en 0}} {
    error "scan stitch: SCE of [$inst getName] comes from [dict get $enable_path $start_name] (port, inverted)"
  }
  incr enabled
}

# Report the chains
set core_lengths [lmap chain $core_chains { lindex $lengths $chain }]
puts "scan stitch: $chain_count chains, AXI chain $axi_chain with [lindex $lengths $axi_chain] flops"
puts "scan stitch: core chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
puts "scan stitch: scan_en reaches $enabled flops"
puts "scan stitch: $scan_removed_drivers cells that held the scan outputs low or buffered the old enable removed"
puts "scan stitch: chain list in $build_folder/scan_chains.txt"
puts [format "scan stitch: done in %.1f s" [expr {([clock milliseconds] - $scan_stitch_start) / 1000.0}]]
