# ============================================================================
# gds.py : final DEF streamed to GDS with KLayout
# ============================================================================

import os
import re
import sys

import pya

# Set on the command line with -rd
design_name = design
build_dir = build

# Some SRAM leaf cells are drawn empty in the kit's own layout
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

# LEF paths are given in full, so that vias and pins do not depend on the
# folder that the DEF is read from
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.environ["LAYER_MAP"]
lefdef.read_all_layers = False
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["SRAM_LEF"].split()
lefdef.dbu = 0.001
lefdef.produce_via_geometry = True
lefdef.produce_cell_outlines = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
lefdef.produce_lef_labels = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"no cell {design_name} in the DEF")

# ----------------------------------------------------------------------------
# Cell and SRAM layouts
# ----------------------------------------------------------------------------

# The LEF abstracts are emptied, and the cells of the same names in the kit's
# GDS files fill them. Via cells stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in [os.environ["CELL_GDS"]] + os.environ["SRAM_GDS"].split():
    layout.read(path)

# Only the design's own tree goes to the output
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design_name)
output_top.copy_tree(top)

errors = []
for cell in output.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(1)

output.write(os.path.join(build_dir, "final.gds"))
print(f"{design_name}: {sum(1 for _ in output.each_cell())} cells written to final.gds")
