# Routed timing at the base clock

source flow/settings.tcl
set_thread_count $thread_count

# Read both corners and the routed design
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_folder/routed.odb

# Time the base at its own clock
set ::clock_tree_built 1
read_sdc $base_sdc
set_propagated_clock [all_clocks]
run_hook signoff_aim
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $scan_setup_margin}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {$axi_setup_uncertainty + $scan_setup_margin}] [get_clocks axi_clk]
foreach corner {slow fast} {
  read_spef -corner $corner $build_folder/routed_$corner.spef
}

# Report the routed base
report_stage routed $build_folder/route_reports
