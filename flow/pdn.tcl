# Power grid

source flow/settings.tcl
set_thread_count $thread_count

# Read the floorplan
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_folder/floorplan.odb

# Connect the supply pins
# The SRAMs bring the array supply VDDARRAY! apart from VDD!, and both run at the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The chip feeds the block from its TopMetal2 straps, so the TopMetal1 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Lay the rails and straps
# Each Metal5 strap runs along the middle of a row, clear of the rails, so the rail stacks pass beside it.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 60.48 -offset 17.01
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6

# Join the core layers
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Define the SRAM grid
# Metal5 straps at a 20 um pitch cross every SRAM's upright Metal4 pins, the VDD! and VDDARRAY! parts included.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build the grid
pdngen

# Save the grid
write_db $build_folder/pdn.odb
write_def $build_folder/pdn.def
