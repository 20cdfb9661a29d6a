# Final views

source flow/settings.tcl
set_thread_count $thread_count

# Read the routed design
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_folder/routed.odb

# Write the final layout and netlist
# The DEF and the database come from the routed design as it was saved, with no extraction in between.
file mkdir $final_folder
write_db $final_folder/$top.odb
write_def $final_folder/$top.def
write_verilog -remove_cells [list {*}$fill_cells] $final_folder/$top.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$fill_cells] $final_folder/${top}_power.v

# Merge the cell layouts into the GDS
# The SRAM's GDS leaves a few bit cell shells empty, as the kit draws them inside their parents.
set empty_cells {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -r flow/merge_gds.py \
  -rd def_file=$final_folder/$top.def \
  -rd tech_file=$layer_tech \
  -rd map_file=$layer_map \
  -rd lef_files=[join [list $tech_lef $cell_lef $sram_lef]] \
  -rd gds_files=[join [list $cell_gds $sram_gds]] \
  -rd top_name=$top \
  -rd allow_empty=$empty_cells \
  -rd gds_out=$final_folder/$top.gds >@ stdout 2>@ stderr
