# GDS merge

import re
import sys

import pya

# Read the arguments
# KLayout passes each -rd NAME=VALUE as a global variable of the script.
def_file = globals()["def_file"]
tech_file = globals()["tech_file"]
map_file = globals()["map_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
top_name = globals()["top_name"]
gds_out = globals()["gds_out"]
allow_empty = re.compile(globals()["allow_empty"])

# Set up the DEF reader
# The LEF files and the layer map are given with their full paths, because the technology's own paths
# count from the DEF's folder and a miss there only warns and drops the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Read the routed design
print(f"merge_gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: no cell {top_name} in {def_file}")

# Empty the cells that the DEF reader drew from LEF
# Vias keep their shapes; every other cell takes its layout from the GDS files below.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the layouts of the cells
for gds_file in gds_files:
    print(f"merge_gds: reading {gds_file}")
    layout.read(gds_file)

# Check that every placed cell has a layout
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_") and not allow_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

# Drop layers without a GDS number
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer < 0 or info.datatype < 0:
        print(f"merge_gds: dropping layer {info} without a GDS number")
        layout.clear_layer(layer_index)

# Write the top cell and what it calls
# The GDS header and each structure carry a date by default, so two merges of one layout would differ.
# Writing them without dates makes the file depend on the layout alone.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(gds_out, save_options)
print(f"merge_gds: wrote {gds_out} with {merged.cells()} cells")
