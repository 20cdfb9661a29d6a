# Netlist copies for eqcheck

# Read the arguments
# Usage: tclsh netlist_copy.tcl strip SOURCE TARGET PORT..
#        tclsh netlist_copy.tcl flip SOURCE TARGET FROM_CELL TO_CELL CONNECTION_PATTERN
lassign $argv action source_file target_file
set words [lrange $argv 3 end]
if {$action ni {strip flip}} {
  puts "netlist copy: FAIL unknown action $action"
  exit 1
}

# Read the netlist
set channel [open $source_file r]
set text [read $channel]
close $channel
puts "netlist copy: read [file size $source_file] bytes of $source_file"

# Remove ports from the module header
# The ports become plain wires, so the cells that drive them stay as they are.
if {$action eq "strip"} {
  set header_end [string first ");" $text]
  if {$header_end < 0} {
    puts "netlist copy: FAIL no module header in $source_file"
    exit 1
  }
  set header [string range $text 0 $header_end-1]
  set body [string range $text $header_end end]
  if {![regexp {^(\s*module\s+\w+\s*\()(.*)$} $header -> module_open port_text]} {
    puts "netlist copy: FAIL the netlist does not begin with a module"
    exit 1
  }
  set ports {}
  foreach port [split $port_text ","] {
    lappend ports [string trim $port]
  }

  foreach port $words {
    # Drop the name from the port list
    set index [lsearch -exact $ports $port]
    if {$index < 0} {
      puts "netlist copy: FAIL port $port is not in the header"
      exit 1
    }
    set ports [lreplace $ports $index $index]

    # Declare it as a wire
    set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $body "\\1wire\\2 $port;" body]
    if {$count != 1} {
      puts "netlist copy: FAIL found $count output declarations of $port"
      exit 1
    }
    puts "netlist copy: removed port $port"
  }
  set text "$module_open[join $ports ",\n    "]$body"
}

# Swap the cell of one instance
# The first instance of FROM_CELL whose connections match the pattern gets TO_CELL, which must have the
# same pins. Instance names carry no meaning after synthesis, so the pattern names a net that it reads.
if {$action eq "flip"} {
  lassign $words from_cell to_cell connection_pattern
  set start 0
  set found 0
  while {[regexp -indices -start $start "\n\\s*($from_cell)\\s+(\\S+)\\s*\\((\[^;\]*);" $text match cell_range instance_range connection_range]} {
    set connections [string range $text {*}$connection_range]
    if {[string match $connection_pattern $connections]} {
      set instance [string range $text {*}$instance_range]
      set text [string replace $text {*}$cell_range $to_cell]
      set found 1
      break
    }
    set start [lindex $match 1]
  }
  if {!$found} {
    puts "netlist copy: FAIL no $from_cell instance reads a net like $connection_pattern"
    exit 1
  }
  regsub -all {\s+} [string range $connections 0 end-1] " " connections
  puts "netlist copy: instance $instance ($connections) is now $to_cell instead of $from_cell"
}

# Write the copy
set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "netlist copy: wrote $target_file"
