# Scan shift check

# Show the usage
proc usage {} {
  puts stderr "usage: tclsh scripts/scan_shift_check.tcl bench NETLIST CHAINS FOLDER CELL_MODEL..."
  puts stderr "       tclsh scripts/scan_shift_check.tcl judge LOG CHAINS"
  puts stderr "       tclsh scripts/scan_shift_check.tcl break NETLIST CHAINS ORDER CHAIN BROKEN_NETLIST"
  exit 2
}

# Read the chain list
# Each line gives chain, clock, length, first flop and last flop; lines starting with # are comments.
proc read_chains {path} {
  set chains [dict create]
  set file [open $path]
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength [split $line]] != 5 || ![string is integer -strict [lindex [split $line] 0]] || ![string is integer -strict [lindex [split $line] 2]]} {
      error "$path:$line_number: cannot parse '$line'"
    }
    lassign [split $line] chain clock length first last
    dict set chains $chain [list $clock $length $first $last]
  }
  close $file
  if {[dict size $chains] == 0} {
    error "$path: no chains"
  }
  return $chains
}

# List the ports of the netlist's top module
proc read_ports {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set ports {}
  foreach {match direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
    foreach name [split $names ,] {
      lappend ports [list $direction [string trim $range] [string trim $name]]
    }
  }
  if {[llength $ports] == 0} {
    error "$netlist: no ports found"
  }
  return $ports
}

# Delay the flop outputs of a cell model
# Without timing, a flop behind a clock gate or a longer clock branch sees its clock a few events after
# its neighbours and can take the new value of the flop before it, so a chain would lose bits. A run-time
# copy of the model in the check's folder gives every flop output 0.1 ns; other models are used as they are.
proc delay_flop_outputs {model folder} {
  set file [open $model]
  set text [read $file]
  close $file
  set flop_count 0
  set changed 0
  set output {}
  set in_flop 0
  foreach line [split $text \n] {
    if {[regexp {^module sg13g2_s?df} $line]} {
      set in_flop 1
      incr flop_count
    } elseif {[regexp {^endmodule} $line]} {
      set in_flop 0
    } elseif {$in_flop && [regsub {^(\s*buf)\s*(\((Q|Q_N),)} $line {\1 #0.1 \2} line]} {
      incr changed
    }
    lappend output $line
  }
  if {$flop_count == 0} {
    return $model
  }
  if {$changed == 0} {
    error "$model: no flop output found to delay"
  }
  set copy $folder/[file tail $model]
  set file [open $copy w]
  puts -nonewline $file [join $output \n]
  close $file
  puts "scan shift check: $changed flop outputs delayed by 0.1 ns in $copy"
  return $copy
}

# Write the bench
# Both clocks run at 40 ns with aligned edges, test_mode and scan_en are high and the resets stay
# released. Each chain shifts in its own pseudo-random bits on the falling edge. After each rising edge
# n, scan_out must show the bit that went in at edge n minus the chain length, for every n from the
# length on, so a chain one flop too long or too short fails as well as a broken one.
proc write_bench {netlist chains folder cell_models} {
  set shifts [expr {[tcl::mathfunc::max {*}[dict values [dict map {chain entry} $chains { lindex $entry 1 }]]] + 64}]
  set chain_count [dict size $chains]

  # Connect the ports
  set connections {}
  set seen [dict create]
  foreach port [read_ports $netlist] {
    lassign $port direction range name
    dict set seen $name 1
    switch -glob -- $name {
      core_clk - axi_clk { lappend connections ".$name\(shift_clock\)" }
      core_rst_n - axi_rst_n - test_mode - scan_en { lappend connections ".$name\(1'b1\)" }
      scan_in { lappend connections ".scan_in\(scan_in\)" }
      scan_out { lappend connections ".scan_out\(scan_out\)" }
      default {
        if {$direction eq "input"} {
          lappend connections ".$name\('0\)"
        } else {
          lappend connections ".$name\(\)"
        }
      }
    }
  }
  foreach name {core_clk axi_clk core_rst_n axi_rst_n test_mode scan_en scan_in scan_out} {
    if {![dict exists $seen $name]} {
      error "$netlist: no port $name"
    }
  }

  # Give each chain its length
  set lengths {}
  dict for {chain entry} $chains {
    if {$chain < 0 || $chain >= 32} {
      error "chain $chain has no scan port"
    }
    lappend lengths "    chain_length\[$chain\] = [lindex $entry 1];"
  }

  file mkdir $folder
  set bench [open $folder/scan_shift_bench.v w]
  puts $bench [string map [list @CONNECTIONS@ [join $connections ",\n    "] @LENGTHS@ [join $lengths \n] @SHIFTS@ $shifts @CHAINS@ $chain_count] {// Scan shift bench
`timescale 1ns/1ps

module scan_shift_bench;

  reg shift_clock = 1'b0;
  reg [31:0] scan_in = 32'd0;
  wire [31:0] scan_out;
  integer chain_length [0:31];
  reg [@SHIFTS@:0] seen [0:31];
  integer shift;
  integer chain;
  integer delay;
  integer wrong;
  integer best_delay;
  integer best_wrong;
  integer failed;

  carvel_xbar dut (
    @CONNECTIONS@
  );

  // Make one chain's bit for one shift
  function pattern_bit(input integer chain_index, input integer shift_index);
    reg [31:0] mixed;
    begin
      mixed = shift_index * 32'h9E3779B1 ^ (chain_index + 1) * 32'h85EBCA6B;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2C1B3C6D;
      mixed = mixed ^ (mixed >> 12);
      pattern_bit = mixed[7];
    end
  endfunction

  // Count wrong bits for one delay
  function integer wrong_bits(input integer chain_index, input integer delay_value);
    integer index;
    begin
      wrong_bits = 0;
      for (index = delay_value; index <= @SHIFTS@; index = index + 1) begin
        if (index >= 0 && seen[chain_index][index] !== pattern_bit(chain_index, index - delay_value)) begin
          wrong_bits = wrong_bits + 1;
        end
      end
    end
  endfunction

  // Run the clocks at 40 ns
  always #20 shift_clock = !shift_clock;

  initial begin
    for (chain = 0; chain < 32; chain = chain + 1) begin
      chain_length[chain] = -1;
    end
@LENGTHS@

    // Shift the patterns
    $display("scan shift: %0d chains, %0d shifts at 40 ns", @CHAINS@, @SHIFTS@);
    for (chain = 0; chain < 32; chain = chain + 1) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    for (shift = 1; shift <= @SHIFTS@; shift = shift + 1) begin
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (chain = 0; chain < 32; chain = chain + 1) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern_bit(chain, shift);
      end
      if (shift % 100 == 0) begin
        $display("scan shift: %0d of %0d shifts done", shift, @SHIFTS@);
      end
    end

    // Judge each chain
    // Bits from shift 1 to the chain length still come from the start state, so they are not judged.
    failed = 0;
    for (chain = 0; chain < 32; chain = chain + 1) begin
      if (chain_length[chain] > 0) begin
        wrong = wrong_bits(chain, chain_length[chain]);
        if (wrong == 0) begin
          $display("SCAN CHAIN %0d PASS length %0d, %0d bits compared", chain, chain_length[chain], @SHIFTS@ - chain_length[chain] + 1);
        end else begin
          failed = failed + 1;
          best_delay = -1;
          best_wrong = @SHIFTS@ + 1;
          for (delay = 1; delay <= @SHIFTS@; delay = delay + 1) begin
            if (wrong_bits(chain, delay) < best_wrong) begin
              best_wrong = wrong_bits(chain, delay);
              best_delay = delay;
            end
          end
          if (best_wrong == 0) begin
            $display("SCAN CHAIN %0d FAIL length %0d, %0d of %0d bits wrong; the pattern arrives after %0d shifts", chain, chain_length[chain], wrong, @SHIFTS@ - chain_length[chain] + 1, best_delay);
          end else begin
            $display("SCAN CHAIN %0d FAIL length %0d, %0d of %0d bits wrong; the pattern never arrives", chain, chain_length[chain], wrong, @SHIFTS@ - chain_length[chain] + 1);
          end
        end
      end
    end
    $display("SCAN SHIFT DONE %0d chains failed", failed);
    $finish;
  end

endmodule}]
  close $bench

  # List the files
  set list [open $folder/files.f w]
  foreach model $cell_models {
    puts $list [file normalize [delay_flop_outputs $model $folder]]
  }
  puts $list [file normalize $netlist]
  puts $list [file normalize $folder/scan_shift_bench.v]
  close $list
  puts "scan shift check: bench for $chain_count chains and $shifts shifts in $folder"
}

# Judge the simulation log
# Every chain of the list must pass, and the bench must have finished; anything else fails.
proc judge {log chains} {
  if {![file exists $log]} {
    error "no simulation log $log"
  }
  set file [open $log]
  set passed [dict create]
  set failed [dict create]
  set done 0
  while {[gets $file line] >= 0} {
    if {[regexp {^SCAN CHAIN (\d+) PASS} $line -> chain]} {
      dict set passed $chain 1
    } elseif {[regexp {^SCAN CHAIN (\d+) FAIL} $line -> chain]} {
      dict set failed $chain $line
    } elseif {[regexp {^SCAN SHIFT DONE} $line]} {
      set done 1
    }
  }
  close $file
  set problems 0
  dict for {chain entry} $chains {
    lassign $entry clock length
    if {[dict exists $failed $chain]} {
      puts "scan shift check: chain $chain ($clock, $length flops) FAIL: [dict get $failed $chain]"
      incr problems
    } elseif {![dict exists $passed $chain]} {
      puts "scan shift check: chain $chain ($clock, $length flops) FAIL: no result in the log"
      incr problems
    } else {
      puts "scan shift check: chain $chain ($clock, $length flops) pass"
    }
  }
  if {!$done} {
    puts "scan shift check: the simulation did not finish"
    incr problems
  }
  set total [dict size $chains]
  puts "scan shift check: [expr {$total - [dict size $failed] - ($total - [dict size $passed] - [dict size $failed])}] passed, [expr {$total - [dict size $passed]}] failed"
  if {$problems > 0} {
    puts "scan shift check: FAIL"
    exit 1
  }
  puts "scan shift check: PASS"
}

# Break one link of a chain
# The second flop of the chain takes its scan data from the chain's input, past the first flop, so the
# chain is one flop short and everything else stays as it was.
proc break_chain {netlist chains order chain broken} {
  if {![dict exists $chains $chain]} {
    error "no chain $chain in the chain list"
  }
  set first ""
  set second ""
  set file [open $order]
  while {[gets $file line] >= 0} {
    if {[llength $line] == 3 && [lindex $line 0] eq $chain} {
      switch [lindex $line 1] {
        0 { set first [lindex [split $line] 2] }
        1 { set second [lindex [split $line] 2] }
      }
    }
  }
  close $file
  if {$first eq "" || $second eq ""} {
    error "$order: chain $chain has fewer than two flops"
  }
  set file [open $netlist]
  set lines [split [read $file] \n]
  close $file

  # Find a flop's scan data pin
  proc scan_data_line {lines name} {
    set verilog_name [string map {\\ ""} $name]
    set start [lsearch -glob $lines "* \\\\[string map {\[ \\\[ \] \\\] * \\* ? \\?} $verilog_name] *"]
    if {$start < 0} {
      set start [lsearch -glob $lines "* [string map {\[ \\\[ \] \\\] * \\* ? \\?} $verilog_name] *"]
    }
    if {$start < 0} {
      error "no instance $verilog_name in the netlist"
    }
    for {set index $start} {$index < [llength $lines]} {incr index} {
      if {[regexp {\.SCD\(([^()]*)\)} [lindex $lines $index] -> net]} {
        return [list $index $net]
      }
      if {$index > $start && [string match "*);*" [lindex $lines $index]]} {
        break
      }
    }
    error "instance $verilog_name has no SCD pin"
  }
  lassign [scan_data_line $lines $first] first_index first_net
  lassign [scan_data_line $lines $second] second_index second_net
  set line [lindex $lines $second_index]
  set lines [lreplace $lines $second_index $second_index [string map [list ".SCD($second_net)" ".SCD($first_net)"] $line]]
  file mkdir [file dirname $broken]
  set file [open $broken w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "scan shift check: chain $chain broken in $broken, [string map {\\ ""} $second] takes scan data from [string trim $first_net] past [string map {\\ ""} $first]"
}

# Pick the step
if {[llength $argv] < 1} {
  usage
}
set step [lindex $argv 0]
if {[catch {
  switch $step {
    bench {
      if {[llength $argv] < 5} {
        usage
      }
      lassign $argv step netlist chain_list folder
      puts "scan shift check: reading $chain_list"
      write_bench $netlist [read_chains $chain_list] $folder [lrange $argv 4 end]
    }
    judge {
      if {[llength $argv] != 3} {
        usage
      }
      lassign $argv step log chain_list
      judge $log [read_chains $chain_list]
    }
    break {
      if {[llength $argv] != 6} {
        usage
      }
      lassign $argv step netlist chain_list order chain broken
      break_chain $netlist [read_chains $chain_list] $order $chain $broken
    }
    default {
      usage
    }
  }
} message]} {
  puts "scan shift check: FAIL: $message"
  exit 1
}
