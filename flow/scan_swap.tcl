# Scan flop swap

set scan_swap_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
# The RTL leaves scan_en unread, so its port may have no net yet.
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Rebuild each flop as its scan twin
# A scan twin has two pins more than its plain flop, which odb's swapMaster refuses, so each flop is
# destroyed and made again under its own name, with its own connections and the two scan pins added.
# SCD loops back to the flop's own Q until the chains are stitched after placement.
set swap_counts [dict create]
foreach inst [$block getInsts] {
  set plain_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_\d+$} $plain_name]} {
    continue
  }
  set scan_name [regsub {^sg13g2_df} $plain_name sg13g2_sdf]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin $scan_name of $plain_name"
  }

  # Note the connections
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Make the scan flop
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # Give Q a net for the chain
  set q_pin [$scan_inst findITerm Q]
  set q_net [$q_pin getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${inst_name}_scan_q"]
    $q_pin connect $q_net
  }

  # Connect the scan pins
  [$scan_inst findITerm SCE] connect $scan_enable_net
  [$scan_inst findITerm SCD] connect $q_net
  dict incr swap_counts "$plain_name -> $scan_name"
}

# Report the swap
# A flop that is left plain would fall out of every chain, so any left over stops the flow here.
set plain_left 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq?_\d+$} [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
set swapped 0
dict for {swap count} $swap_counts {
  puts "scan swap: $count flops $swap"
  incr swapped $count
}
if {$plain_left > 0} {
  error "scan swap: $plain_left plain flops left"
}
puts [format "scan swap: %d flops swapped, SCE on %s, in %.1f s" $swapped [$scan_enable_net getName] \
  [expr {([clock milliseconds] - $scan_swap_start) / 1000.0}]]
