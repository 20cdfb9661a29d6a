# Floorplan check

# Read the arguments
lassign $argv def_file settings_file
if {$def_file eq "" || $settings_file eq ""} {
  puts "usage: tclsh scripts/check_floorplan.tcl PLACED.def flow/settings.tcl"
  exit 2
}
set failures 0

# Report one finding
proc finding {passed text} {
  global failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Read the flow settings
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}
source $settings_file
puts "check_floorplan: settings from $settings_file, layout from $def_file"

# Read the cell sizes
# Sizes come from the same LEF files as the layout, in um.
set cell_size [dict create]
foreach lef [list $cell_lef $sram_lef] {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set cell_size $macro [list $width $height]
      set macro ""
    }
  }
  close $channel
}

# Read the placed design
# Statements are joined up to their semicolon, so pins and components may span lines.
set channel [open $def_file]
set section ""
set statement ""
set components {}
set pins {}
set rows {}
set blockages {}
set routed_layers {}
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} {
    continue
  }
  if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y columns lines step_x step_y]} {
    lappend rows [list $x $y [expr {$x + $columns * $step_x}] $y]
    continue
  }
  if {[regexp {^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END } $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  append statement " " [string trim $line]
  if {![string match {*;} [string trim $line]]} {
    continue
  }
  switch $section {
    COMPONENTS {
      if {[regexp {^ *- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> name master x y orientation]} {
        lappend components [list $name $master $x $y $orientation]
      }
    }
    PINS {
      if {[regexp {^ *- (\S+) .*\+ USE SIGNAL.*\+ LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> name layer x y]} {
        lappend pins [list $name $layer $x $y]
      }
    }
    BLOCKAGES {
      if {[regexp {^ *- (LAYER (\S+)|PLACEMENT).* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> kind layer x0 y0 x1 y1]} {
        lappend blockages [list [expr {$layer eq "" ? "PLACEMENT" : $layer}] $x0 $y0 $x1 $y1]
      }
    }
    NETS {
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $statement] {
        dict set routed_layers $layer 1
      }
    }
  }
  set statement ""
}
close $channel
puts "check_floorplan: [llength $components] components, [llength $pins] signal pins, [llength $rows] rows"

# Find the core from the rows
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
set row_height [expr {round([lindex [dict get $cell_size sg13g2_inv_1] 1] * $dbu)}]
set core_y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]] + $row_height}]

# Place the keep-out
# The keep-out is the placement blockage of its size at the middle of the north edge, to within one um.
set keepout [expr {round($keepout_size * $dbu)}]
set keepout_x0 [expr {($die_x0 + $die_x1 - $keepout) / 2}]
set keepout_box [list $keepout_x0 [expr {$die_y1 - $keepout}] [expr {$keepout_x0 + $keepout}] $die_y1]
set keepout_found 0
foreach blockage $blockages {
  lassign $blockage kind x0 y0 x1 y1
  if {$kind eq "PLACEMENT" && abs($x0 - $keepout_x0) <= $dbu && $x1 - $x0 == $keepout && $y1 == $die_y1 && $y1 - $y0 == $keepout} {
    set keepout_box [list $x0 $y0 $x1 $y1]
    set keepout_found 1
  }
}

# Test two boxes for overlap
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Test whether box a covers box b
proc covers {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx0 + 1000 && $ay0 <= $by0 && $ax1 >= $bx1 - 1000 && $ay1 >= $by1}
}

# Box each component
# Orientations turned by 90 degrees swap width and height.
set cell_area 0.0
set macros {}
set cells_in_keepout {}
foreach component $components {
  lassign $component name master x y orientation
  if {![dict exists $cell_size $master]} {
    finding 0 "component $name: no LEF size for $master"
    continue
  }
  lassign [dict get $cell_size $master] width height
  if {$orientation in {E W FE FW}} {
    lassign [list $width $height] height width
  }
  set box [list $x $y [expr {$x + round($width * $dbu)}] [expr {$y + round($height * $dbu)}]]
  if {[overlap $box $keepout_box]} {
    lappend cells_in_keepout $name
  }
  if {$master eq $sram_master} {
    lappend macros [list $name $orientation $box]
    continue
  }
  if {[string match {sg13g2_fill*} $master] || [string match {sg13g2_decap*} $master]} {
    continue
  }
  set scan_twin [regsub {^sg13g2_df} $master sg13g2_sdf]
  if {[string match sg13g2_df* $master] && [dict exists $cell_size $scan_twin]} {
    set master $scan_twin
  }
  lassign [dict get $cell_size $master] width height
  set cell_area [expr {$cell_area + $width * $height}]
}

# Check the utilization
# Utilization is cell area over the core less the SRAMs and the keep-out, with every flop at its scan
# flop's size. Placement repair adds buffers, so up to 8 points over the target pass.
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $dbu / $dbu}]
set sram_area 0.0
foreach macro $macros {
  lassign [lindex $macro 2] x0 y0 x1 y1
  set sram_area [expr {$sram_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
set free_area [expr {$core_area - $sram_area - $keepout_size * $keepout_size}]
set utilization [expr {$cell_area / $free_area}]
set die_area [expr {double($die_x1 - $die_x0) * ($die_y1 - $die_y0) / $dbu / $dbu / 1e6}]
finding [expr {$utilization >= $core_utilization - 0.03 && $utilization <= $core_utilization + 0.08}] \
  [format "utilization %.1f%% against a target of %.0f%% (cells %.3f mm2, free core %.3f mm2)" [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {$cell_area / 1e6}] [expr {$free_area / 1e6}]]
finding [expr {$die_area <= 7.0}] [format "outline %.3f mm2, at most 7.0 mm2" $die_area]

# Check the keep-out
finding [expr {[llength $cells_in_keepout] == 0}] "keep-out holds no component ([llength $cells_in_keepout] found[expr {[llength $cells_in_keepout] ? ", such as [lindex $cells_in_keepout 0]" : ""}])"
set rows_in_keepout [llength [lsearch -all -inline -not [lmap row $rows { overlap [list [lindex $row 0] [lindex $row 1] [lindex $row 2] [expr {[lindex $row 3] + $row_height}]] $keepout_box }] 0]]
finding [expr {$rows_in_keepout == 0}] "keep-out holds no row ($rows_in_keepout found)"
finding $keepout_found "keep-out is a placement blockage of $keepout_size um at the middle of the north edge"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set blocked 0
  foreach blockage $blockages {
    if {[lindex $blockage 0] eq $layer && [covers [lrange $blockage 1 4] $keepout_box]} {
      set blocked 1
    }
  }
  finding $blocked "keep-out is a routing blockage on $layer"
}

# Check the SRAMs
finding [expr {[llength $macros] == 16}] "[llength $macros] SRAMs placed, 16 expected"
foreach macro $macros {
  lassign $macro name orientation box
  finding [expr {$orientation in {N FS}}] "SRAM $name orientation $orientation is R0 or MX"
  finding [expr {[covers [list $core_x0 $core_y0 $core_x1 $core_y1] $box]}] "SRAM $name lies inside the core"
  finding [expr {![overlap $box $keepout_box]}] "SRAM $name stays out of the keep-out"
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    if {[overlap [lindex $macros $first 2] [lindex $macros $second 2]]} {
      finding 0 "SRAMs [lindex $macros $first 0] and [lindex $macros $second 0] overlap"
    }
  }
}

# Name the pin group of a port
proc pin_group {name} {
  if {[regexp {^port(\d\d)_(in|out)_} $name -> port side]} {
    return [list [scan $port %d] $side]
  }
  if {[string match {s_axil_*} $name]} {
    return [list axi -]
  }
  if {[string match {scan_in*} $name] || [string match {scan_out*} $name]} {
    return [list scan -]
  }
  return [list control -]
}

# Sort the pins by edge
# Each edge lists its pins in the plan's direction: north west to east, east north to south,
# south east to west, and west south to north.
set edges [dict create north {} east {} south {} west {}]
set high_pins {}
foreach pin $pins {
  lassign $pin name layer x y
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend high_pins "$name on $layer"
  }
  if {$y >= $die_y1 - 1000} {
    dict lappend edges north [list $x $name]
  } elseif {$x >= $die_x1 - 1000} {
    dict lappend edges east [list [expr {-$y}] $name]
  } elseif {$y <= $die_y0 + 1000} {
    dict lappend edges south [list [expr {-$x}] $name]
  } elseif {$x <= $die_x0 + 1000} {
    dict lappend edges west [list $y $name]
  } else {
    finding 0 "pin $name lies on no edge"
  }
}

finding [expr {[llength $high_pins] == 0}] "signal pins lie within Metal1 to Metal5 ([llength $high_pins] outside[expr {[llength $high_pins] ? ", such as [lindex $high_pins 0]" : ""}])"

# Check the pin order on each edge
# Each group must be one run of pins, input side before output side, in the order that the plan gives.
set expected_order [dict create \
  north {0 1 2 3} \
  east {4 5 6 7} \
  south {8 9 10 11} \
  west {12 13 axi control 14 15}]
dict for {edge expected} $expected_order {
  set sequence {}
  set sides [dict create]
  set scan_count 0
  foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
    lassign [pin_group [lindex $entry 1]] group side
    if {$group eq "scan"} {
      incr scan_count
      continue
    }
    if {[llength $sequence] == 0 || [lindex $sequence end] ne $group} {
      lappend sequence $group
    }
    if {$side ne "-"} {
      dict lappend sides $group $side
    }
  }
  finding [expr {$sequence eq $expected}] "$edge edge carries [join $sequence {, }] in order, expected [join $expected {, }]"
  dict for {group side_list} $sides {
    set runs [lsearch -all -inline -not [lmap previous [lrange $side_list 0 end-1] next [lrange $side_list 1 end] { expr {$previous ne $next} }] 0]
    finding [expr {[lindex $side_list 0] eq "in" && [llength $runs] == 1}] "port $group on the $edge edge has its input side, then its output side"
  }
  finding [expr {$scan_count == 16}] "$edge edge carries $scan_count scan pins, 16 expected"
  finding [expr {"axi" ni $sequence || $edge eq "west"}] "$edge edge carries no AXI pin unless it is the west edge"
}

# Check the routing layers
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign [split $signal_layers -] bottom_layer top_layer
finding [expr {$bottom_layer in $layer_names && $top_layer in $layer_names && [lsearch $layer_names $bottom_layer] <= [lsearch $layer_names $top_layer]}] "signal layers $signal_layers lie within Metal1 to Metal5"
foreach layer [dict keys $routed_layers] {
  finding [expr {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}}] "signal wires on $layer lie within Metal1 to Metal5"
}

# Give the verdict
if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures findings"
  exit 1
}
puts "check_floorplan: PASS"
