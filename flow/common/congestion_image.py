"""Congestion map of a block: macros and the global router's overflowing gcells."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, report_file, png_file = sys.argv[1:4]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
overflow_layers = [layout.layer(10 + level, 0) for level in range(3)]

with open(boxes_file) as boxes:
    for line in boxes:
        kind, *coordinates = line.split()
        if kind in ("die", "macro"):
            box = db.DBox(*(float(value) for value in coordinates))
            top.shapes(die_layer if kind == "die" else macro_layer).insert(box)

# Each violation gives its overflow and its gcell; the same gcell can be listed
# for several layers, so overflows add up.
overflow = {}
pattern = re.compile(r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
text = open(report_file).read()
for match in pattern.finditer(text):
    amount = int(match.group(1))
    cell = tuple(float(value) for value in match.groups()[1:])
    overflow[cell] = overflow.get(cell, 0) + amount
if text.strip() and not overflow:
    sys.exit(f"{report_file}: no violation could be read")
for cell, amount in overflow.items():
    level = 0 if amount < 2 else (1 if amount < 5 else 2)
    top.shapes(overflow_layers[level]).insert(db.DBox(*cell))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {"1/0": "#f4f4f4", "2/0": "#9aa4b1", "10/0": "#f2c94c", "11/0": "#f2994a", "12/0": "#d62728"}
for source, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
extent = top.dbbox().enlarged(2.0, 2.0)
width = 1600
height = max(120, int(width * extent.height() / extent.width()))
view.resize(width, height)
view.zoom_box(extent)
view.save_image(png_file, width, height)
print(f"{len(overflow)} overflowing gcells, {sum(overflow.values())} tracks over")
