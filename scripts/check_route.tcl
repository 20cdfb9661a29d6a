# Routed result gate

# Read the arguments
lassign $argv route_logs pending_file
set text ""
foreach route_log $route_logs {
  puts "check_route: reading $route_log"
  if {![file exists $route_log]} {
    puts "check_route: FAIL, no route log $route_log"
    exit 1
  }
  append text [read [open $route_log]]
}

# Read the open items
set pending {}
if {[file exists $pending_file]} {
  foreach line [split [read [open $pending_file]] "\n"] {
    if {[regexp {^\s*(carvel_xbar:\S+)} $line -> key]} {
      lappend pending $key
    }
  }
}

# Find a pending row for a check
proc listed {pending check} {
  foreach key $pending {
    if {[string match "carvel_xbar:$check*" $key]} {
      return $key
    }
  }
  return ""
}

# Parse the router and timing lines
if {![regexp {route: (\d+) router violations} $text -> violations]} {
  puts "check_route: FAIL, no router violation count in the log"
  exit 1
}
set timing_pattern {routed: setup WNS (-?[0-9.]+) ns at slow, tns max (-?[0-9.]+); hold WNS (-?[0-9.]+) ns at slow, (-?[0-9.]+) ns at fast}
if {![regexp $timing_pattern $text -> setup_wns setup_tns hold_slow hold_fast]} {
  puts "check_route: FAIL, no routed timing line in the log"
  exit 1
}
puts "check_route: $violations router violations, setup WNS $setup_wns ns, hold WNS $hold_slow ns slow and $hold_fast ns fast"

# Judge each figure against the open items
set failures 0
if {$violations > 0} {
  set key [listed $pending routing]
  if {$key eq ""} {
    puts "check_route: FAIL, $violations router violations and no pending row for routing"
    incr failures
  } else {
    puts "check_route: $violations router violations, listed as $key"
  }
}
foreach {name value} [list setup $setup_wns "hold at slow" $hold_slow "hold at fast" $hold_fast] {
  if {$value < 0} {
    set key [listed $pending slack]
    if {$key eq ""} {
      puts "check_route: FAIL, $name slack $value ns and no pending row for slack"
      incr failures
    } else {
      puts "check_route: $name slack $value ns, listed as $key"
    }
  }
}
if {$failures > 0} {
  exit 1
}
puts "check_route: PASS"
