# GDS of the final DEF with the cells' layouts merged in, run by KLayout (klayout -zz -r) with
# -rd source=DEF, -rd out=GDS, -rd tech=LYT, -rd lefs="..." and -rd gds="...".
import re
import sys

import pya

top_name = "jcr"
empty_allowed = re.compile(r"fakeram.*")

# The DEF is read with the kit's layer map, and the LEF files are named in full, because the technology
# file counts its own LEF paths from the DEF's folder and drops the vias when they are not found.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(source, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in the DEF")

# Cells from the LEF are emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(f"{errors} faults in the merged layout")

merged.write(out)
print(f"wrote {out} with {merged.cells()} cells")
