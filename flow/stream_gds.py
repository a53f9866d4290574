# GDS from the final DEF

import os
import re

import pya

# Read the DEF with the kit's layer map and this run's LEFs
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)

# Empty the cells that the DEF drew from LEF abstracts, keeping the router's vias
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the cells' own layouts
for path in gds_files.split(","):
    print(f"Stream: reading {path}")
    layout.read(path)

# Copy the design's tree alone into the output
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

# Stop on any cell without a layout or outside the tree
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not re.match(r"VIA_", cell.name):
        print(f"Stream: error, cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"Stream: error, orphan cell {cell.name}")
        errors += 1
if errors:
    raise SystemExit(f"Stream: {errors} errors")

output.write(gds_file)
print(f"Stream: wrote {gds_file}, {output.cells()} cells")
