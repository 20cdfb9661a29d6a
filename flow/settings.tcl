# Flow settings

# Locate the build
set build_folder $::env(FLOW_BUILD)
set netlist_file $build_folder/synth/carvel_xbar.v
set top carvel_xbar

# Pin the thread count
set thread_count 8

# Name the kit views
# Sign-off reads the standard cells through the open flow's platform copy of the kit, so the layout uses
# the same files. The SRAM views come from the kit itself.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]

# Name the wire resistance and capacitance file
set rc_file $platform/setRC.tcl

# Name the functional constraints
set func_sdc constraints/carvel_xbar_func.sdc

# Set the floorplan targets
# Utilization counts standard cells over the core less the SRAMs and the keep-out.
set core_utilization 0.56
set core_margin 3.78
set keepout_size 250.0
set sram_halo 10.0
set north_south_channel 90.0

# Set the signal layers
set signal_layers Metal1-Metal5

# Bar cells from repair
# Scan flops come from the scan swap, delay cells from hold repair and clock gates only from the RTL.
# Latches, three-state drivers, antenna diodes, fill and decap cells have no place in repair.
set repair_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_decap* sg13g2_fill*}

# Leave room for scan flops
# Plain flops stand in for scan flops until the swap, which adds about 0.18 ns to each register path at
# the slow corner, so placement times against the larger uncertainty.
set scan_setup_margin 0.18

# Set the placement density
# Cells gather to 65% in the busy parts, which keeps the island's wires short and leaves room for repair.
set place_density 0.65
