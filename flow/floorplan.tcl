# Floorplan

source flow/settings.tcl
set_thread_count $thread_count

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $top
read_sdc $flow_sdc

# Find the SRAMs
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
puts "floorplan: [llength $srams] SRAMs of $sram_width x $sram_height um"

# Sum the cell area after the scan swap
# Each flop is counted at the size of its scan twin, since the swap follows the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set scan_twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $scan_twin ne "NULL"} {
    set master $scan_twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: cell area %.0f um2 with scan flops" $cell_area]

# Size the core
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set row_count $core_rows
set site_count $core_sites

# Make the die and the rows
# The side margins are whole sites and the top and bottom margins whole rows, so tracks and rows stay in step.
set side_margin [expr {ceil($core_margin / $site_width) * $site_width}]
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $core_margin [expr {$side_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# Lay the routing tracks
# The kit's own track pitches miss the cells' pins, so Metal1 to Metal5 get the site width across and
# a ninth of the row height along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset [expr {$site_width / 2}] -x_pitch $site_width -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
run_hook after_tracks

# Mark out the core
set core_left $side_margin
set core_bottom $core_margin
set core_right [expr {$side_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_middle [expr {$die_width / 2}]

# Block the fuse bank keep-out
# The chip's fuse bank sits in the middle of the north edge: no cells, and no wires below TopMetal1.
set keepout_left [expr {round(($die_middle - $keepout_size / 2) / $site_width) * $site_width}]
set keepout_right [expr {$keepout_left + $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]
create_blockage -region [list $keepout_left $keepout_bottom $keepout_right $die_height]
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($keepout_right * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Trace an SRAM to its port
# Walks back from the SRAM's write data through cells to the link inputs and returns the port number seen most.
proc sram_port {inst} {
  set seen [dict create]
  set votes [dict create]
  set front {}
  foreach iterm [$inst getITerms] {
    if {[string match {A_DIN*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > 64} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^port(\d\d)_in_flit} [$bterm getName] -> number]} {
          dict incr votes [scan $number %d]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && ![$input isClocked] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  if {[dict size $votes] == 0} {
    error "no link input reaches the write data of [$inst getName]"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Map each port to its SRAM
set sram_of [dict create]
foreach inst $srams {
  set port [sram_port $inst]
  if {[dict exists $sram_of $port]} {
    error "port $port feeds two SRAMs"
  }
  dict set sram_of $port $inst
  puts "floorplan: port $port writes [$inst getName]"
}

# Size the slices
# North and south slices stack two SRAMs round a shared channel; east and west slices hold one SRAM each,
# its short side to the edge.
set north_south_depth [expr {2 * ($sram_height + 2 * $sram_halo) + $north_south_channel}]
set east_west_depth [expr {$sram_edge_gap + $sram_width + $sram_halo}]
set side_bottom [expr {$core_bottom + $north_south_depth}]
set slice_height [expr {($core_top - $north_south_depth - $side_bottom) / 4}]

# Place the SRAMs
# R0 faces the pins down and MX faces them up, so every SRAM faces its slice's logic or the shared channel.
set west_x [expr {$core_left + $sram_edge_gap}]
set east_x [expr {$core_right - $sram_edge_gap - $sram_width}]
set north_edge_y [expr {$core_top - $sram_halo - $sram_height}]
set north_inner_y [expr {$core_top - $north_south_depth + $sram_halo}]
set south_edge_y [expr {$core_bottom + $sram_halo}]
set south_inner_y [expr {$core_bottom + $north_south_depth - $sram_halo - $sram_height}]
set sram_places [dict create \
  0 [list $west_x $north_edge_y R0] \
  1 [list $west_x $north_inner_y MX] \
  2 [list $east_x $north_inner_y MX] \
  3 [list $east_x $north_edge_y R0] \
  8 [list $east_x $south_edge_y MX] \
  9 [list $east_x $south_inner_y R0] \
  10 [list $west_x $south_inner_y R0] \
  11 [list $west_x $south_edge_y MX]]
foreach {port slice low} {4 3 1 5 2 0 6 1 1 7 0 0 12 0 0 13 1 1 14 2 0 15 3 1} {
  set slice_bottom [expr {$side_bottom + $slice * $slice_height}]
  if {$low} {
    set place [list [expr {$slice_bottom + $sram_halo}] MX]
  } else {
    set place [list [expr {$slice_bottom + $slice_height - $sram_halo - $sram_height}] R0]
  }
  set x [expr {$port < 8 ? $east_x : $west_x}]
  dict set sram_places $port [list $x {*}$place]
}
dict for {port place} $sram_places {
  lassign $place x y orientation
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round(($y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
  set inst [dict get $sram_of $port]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Thin out the cells at the slice mouths
# Each side slice's wires turn into the island past the corner where its SRAM's pin edge meets the island.
# Global routing overflowed on Metal2 and Metal4 there, so cells in a square at each such corner are held
# to a lower density, which leaves those tracks to the wires. The square reaches back under the SRAM's pin
# edge, since the wires from the pins near the corner gather there before they turn. A narrow column beside
# the SRAM's whole inner end is thinned too, since every upright wire between the slices above and below
# the SRAM passes there.
foreach port {4 5 6 7 12 13 14 15} {
  set box [[dict get $sram_of $port] getBBox]
  set pins_up [expr {[lindex [dict get $sram_places $port] 2] eq "MX"}]
  set pin_y [expr {($pins_up ? [$box yMax] : [$box yMin]) / double($dbu)}]
  if {$port < 8} {
    set mouth_x1 [expr {[$box xMin] / double($dbu) + $mouth_reach}]
    set mouth_x0 [expr {[$box xMin] / double($dbu) - $sram_halo - $mouth_size}]
  } else {
    set mouth_x0 [expr {[$box xMax] / double($dbu) - $mouth_reach}]
    set mouth_x1 [expr {[$box xMax] / double($dbu) + $sram_halo + $mouth_size}]
  }
  create_blockage -region [list $mouth_x0 [expr {$pin_y - $mouth_size / 2}] $mouth_x1 [expr {$pin_y + $mouth_size / 2}]] \
    -max_density $mouth_density
  if {$port < 8} {
    set column_x1 [expr {[$box xMin] / double($dbu) - $sram_halo}]
    set column_x0 [expr {$column_x1 - $end_column_width}]
  } else {
    set column_x0 [expr {[$box xMax] / double($dbu) + $sram_halo}]
    set column_x1 [expr {$column_x0 + $end_column_width}]
  }
  create_blockage -region [list $column_x0 [expr {[$box yMin] / double($dbu) - $sram_halo}] $column_x1 \
    [expr {[$box yMax] / double($dbu) + $sram_halo}]] -max_density $mouth_density
}

# Cut the rows round the SRAMs and the keep-out
# Rows stop short of the keep-out, since pins right at its edge cannot be reached past its Metal1 blockage.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set row_stop_left [expr {round(($keepout_left - $keepout_row_gap) * $dbu)}]
set row_start_right [expr {round(($keepout_right + $keepout_row_gap) * $dbu)}]
set row_stop_top [expr {round(($keepout_bottom - $keepout_row_gap) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_stop_top || [$box xMax] <= $row_stop_left || [$box xMin] >= $row_start_right} {
    continue
  }
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orientation [$row getOrient]
  set site_dbu [$site getWidth]
  set left_sites [expr {($row_stop_left - [$box xMin]) / $site_dbu}]
  set right_start [expr {[$box xMin] + int(ceil(double($row_start_right - [$box xMin]) / $site_dbu)) * $site_dbu}]
  set right_sites [expr {([$box xMax] - $right_start) / $site_dbu}]
  set left_start [$box xMin]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $left_start $origin_y $orientation HORIZONTAL $left_sites $site_dbu
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orientation HORIZONTAL $right_sites $site_dbu
  }
}

# List the bits of a port in order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[string first "$name\[" $bterm_name] == 0 && [regexp {\[(\d+)\]$} $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# List a link port's pins, input side first, with its two scan chains
proc link_pins {port} {
  set prefix [format port%02d $port]
  set pins {}
  foreach field {in_valid in_vc in_flit in_credit in_credit_vc out_valid out_vc out_flit out_credit out_credit_vc} {
    lappend pins {*}[port_bits ${prefix}_$field]
  }
  foreach chain [list [expr {2 * $port}] [expr {2 * $port + 1}]] {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}

# Place a row of pins along an edge
# Spreads the pins from one end of the span to the other on whole tracks, centred, at most 2.5 um apart.
proc place_pin_row {pins edge first last} {
  global die_width die_height
  if {$edge in {north south}} {
    set layer Metal2
    set track 0.48
    set offset 0.24
  } else {
    set layer Metal3
    set track 0.42
    set offset 0.21
  }
  set count [llength $pins]
  set span [expr {abs($last - $first)}]
  set step [expr {min(int(2.5 / $track), int(floor($span / $count / $track))) * $track}]
  if {$step < 2 * $track} {
    error "[llength $pins] pins do not fit on $span um of the $edge edge"
  }
  set direction [expr {$last > $first ? 1 : -1}]
  set start [expr {$first + $direction * ($span - ($count - 1) * $step) / 2}]
  foreach pin $pins {
    set along [expr {round(($start - $offset) / $track) * $track + $offset}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      east { set location [list $die_width $along] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $direction * $step}]
  }
}

# Place the north pins
# Ports 00 and 01 lie west of the keep-out and 02 and 03 east of it, beside their SRAM stacks.
place_pin_row [concat [link_pins 0] [link_pins 1]] north [expr {$core_left + $east_west_depth}] [expr {$keepout_left - $sram_halo}]
place_pin_row [concat [link_pins 2] [link_pins 3]] north [expr {$keepout_right + $sram_halo}] [expr {$core_right - $east_west_depth}]

# Place the east pins, north to south
set logic_height [expr {$slice_height - $sram_height - 2 * $sram_halo}]
foreach {port slice low} {4 3 1 5 2 0 6 1 1 7 0 0} {
  set slice_bottom [expr {$side_bottom + $slice * $slice_height}]
  set logic_bottom [expr {$low ? $slice_bottom + $slice_height - $logic_height : $slice_bottom}]
  place_pin_row [link_pins $port] east [expr {$logic_bottom + $logic_height}] $logic_bottom
}

# Place the south pins, east to west
place_pin_row [concat [link_pins 8] [link_pins 9]] south [expr {$core_right - $east_west_depth}] $die_middle
place_pin_row [concat [link_pins 10] [link_pins 11]] south $die_middle [expr {$core_left + $east_west_depth}]

# Place the west pins, south to north
# AXI, clocks, resets and test controls sit between ports 13 and 14, where both slices have logic at the edge.
set axi_pins {}
foreach field {awvalid awready awaddr wvalid wready wdata wstrb bvalid bready bresp arvalid arready araddr rvalid rready rdata rresp} {
  lappend axi_pins {*}[port_bits s_axil_$field]
}
set control_pins {core_clk axi_clk core_rst_n axi_rst_n test_mode scan_en}
place_pin_row [link_pins 12] west $side_bottom [expr {$side_bottom + $logic_height}]
place_pin_row [concat [link_pins 13] $axi_pins $control_pins [link_pins 14]] west \
  [expr {$side_bottom + 2 * $slice_height - $logic_height}] [expr {$side_bottom + 2 * $slice_height + $logic_height}]
place_pin_row [link_pins 15] west [expr {$side_bottom + 4 * $slice_height - $logic_height}] [expr {$side_bottom + 4 * $slice_height}]

# Swap in the scan flops
if {[file exists $scan_swap_file]} {
  source $scan_swap_file
} else {
  puts "floorplan: no scan swap yet, plain flops stay"
}

# Report the utilization
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set keepout_area [expr {$keepout_size * $keepout_size}]
set free_area [expr {$core_width * $core_height - $sram_area - $keepout_area}]
puts [format "floorplan: utilization %.1f%% of %.3f mm2" [expr {100 * $cell_area / $free_area}] [expr {$free_area / 1e6}]]

# Save the floorplan
write_db $build_folder/floorplan.odb
write_def $build_folder/floorplan.def
