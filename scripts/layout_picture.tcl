# Layout picture

# Read the kit views and the layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(LAYOUT_TECH_LEF)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Frame the whole die
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

# Hide the supply nets
# The power grid covers the whole die and would hide the cells and the signal wires.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Save the picture
save_image -area $area -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PICTURE)
