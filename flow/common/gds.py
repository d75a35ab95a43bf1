"""GDS of a routed block: the DEF with the kit's cell layouts as instances."""
import os
import re
import sys

import klayout.db as db

tech_file, def_file, top_name, out_file = sys.argv[1:5]
lef_files = sys.argv[5].split()
gds_files = sys.argv[6].split()
# fakeram ships a LEF and no layout, so its instances stay empty cells.
allowed_empty = re.compile(sys.argv[7]) if len(sys.argv) > 7 else None

# The technology's own LEF paths count from the DEF's folder, and a LEF that
# is not found drops the vias with only a warning, so every path is absolute.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")

# Cells come from the kit's layouts; the DEF's own vias and fill stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.name != top_name and cell.is_empty():
        if allowed_empty and allowed_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is placed nowhere")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("gds: error: no via cells, so the LEFs were not read")
    errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

result.write(out_file)
print(f"gds: {out_file} with {result.cells()} cells, {vias} of them vias")
