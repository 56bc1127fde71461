# GDS of a routed DEF, with each cell's abstract replaced by its layout from the kit
import re
import sys

import pya

# Layer map and reader options of the platform, with the LEF files given here in place of its relative ones
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(design)

# KLayout names the vias of the LEF VIA_*, and those keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split():
    layout.read(path)

# Only the tree under the design's top cell is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(empty) if empty else None
for cell in result.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {design}")
        errors += 1

result.write(out)
print(f"wrote {out} with {result.cells()} cells")
sys.exit(1 if errors else 0)
