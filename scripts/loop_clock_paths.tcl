# Clock paths of the allocation loop

source flow/settings.tcl
set_thread_count $thread_count

# Read the run's inputs
# LOOP_DB, LOOP_SDC and LOOP_SPEF_SLOW name the layout, its constraints and its slow wires; LOOP_OUT the
# report folder; LOOP_PATHS how many loop paths to take apart.
foreach name {LOOP_DB LOOP_SDC LOOP_SPEF_SLOW LOOP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "loop_clock_paths: $name is not set"
  }
}
foreach name {LOOP_DB LOOP_SDC LOOP_SPEF_SLOW} {
  if {![file exists $::env($name)]} {
    error "loop_clock_paths: $name names $::env($name), which is missing"
  }
}
set path_count [expr {[info exists ::env(LOOP_PATHS)] ? $::env(LOOP_PATHS) : 200}]
set out_folder $::env(LOOP_OUT)
file mkdir $out_folder
set summary [open $out_folder/tree.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

# Load the slow corner
define_corners slow
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_db $::env(LOOP_DB)
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(LOOP_SPEF_SLOW)
set period [get_property [get_clocks core_clk] period]
say "loop: layout $::env(LOOP_DB), constraints $::env(LOOP_SDC), core_clk $period ns"
say "loop: wires $::env(LOOP_SPEF_SLOW)"

# Name the loop registers
# The allocation loop runs from the head buffers' request state through the allocator and back into the
# head buffers' request, target, hold, pointer and summary state and the allocator's own.
set loop_pattern {u_switch_alloc\.|u_input_head\.(vc_request|targets|targetless|held|taken|head_|vc_priority|packet_open|occupancy|read_pointer)}
proc in_loop {name} {
  return [regexp $::loop_pattern $name]
}

# Trace a clock pin back to the clock port
# Gives the instances that drive the clock, from the register's own driver back to the root.
proc clock_drivers {block iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $drivers] < 40} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend drivers [$inst getName]
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return $drivers
}

# Count the loop registers and the tree that feeds them
set block [ord::get_db_block]
set loop_registers 0
set leaves [dict create]
set level_counts [dict create]
set level_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ![in_loop [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    continue
  }
  incr loop_registers
  set drivers [clock_drivers $block $clock_iterm]
  dict incr leaves [lindex $drivers 0]
  dict incr level_counts [llength $drivers]
  set depth [llength $drivers]
  foreach driver $drivers {
    dict set level_cells $depth $driver 1
    incr depth -1
  }
}
say "loop: $loop_registers registers on [dict size $leaves] leaf drivers"
foreach levels [lsort -integer [dict keys $level_counts]] {
  say "loop: [dict get $level_counts $levels] registers behind $levels tree cells"
}
foreach level [lsort -integer -decreasing [dict keys $level_cells]] {
  say "loop: tree level $level from the register holds [dict size [dict get $level_cells $level]] cells"
}

# Write the worst core_clk paths
# The loop paths among them are taken apart by the summary script.
with_output_to_variable derated_text {
  report_checks -path_delay max -scenes slow -format json -group_path_count [expr {$path_count * 4}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -path_group core_clk
}
set derated_text [string range $derated_text [string first "\{\"checks\"" $derated_text] end]
set channel [open $out_folder/derated.json w]
puts $channel $derated_text
close $channel

# Pick the loop paths
set pairs {}
foreach {- start end} [regexp -all -inline {"startpoint": "([^"]+)",\s*"endpoint": "([^"]+)"} $derated_text] {
  if {[in_loop $start] && [in_loop $end]} {
    lappend pairs [list $start $end]
  }
}
set pairs [lrange $pairs 0 [expr {$path_count - 1}]]
if {[llength $pairs] == 0} {
  error "loop_clock_paths: no loop path among the worst core_clk paths"
}
say "loop: [llength $pairs] loop paths among the worst core_clk ends"

# Time the same paths without derates
set channel [open $out_folder/nominal.json w]
puts $channel "\["
unset_timing_derate
set separator ""
foreach pair $pairs {
  lassign $pair start end
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -format json -from [get_pins $start] -to [get_pins $end]
  }
  set text [string range $text [string first "\{\"checks\"" $text] end]
  if {![string match "*\"slack\"*" $text]} {
    error "loop_clock_paths: no path without derates from $start to $end"
  }
  puts $channel "$separator$text"
  set separator ","
}
puts $channel "\]"
close $channel
close $summary
