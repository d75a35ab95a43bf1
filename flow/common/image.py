"""Picture of a placed block: macros, flops, logic, buffers and pins."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:3]
colours = {
    "die": "#f4f4f4",
    "macro": "#9aa4b1",
    "logic": "#3b7dd8",
    "buffer": "#2aa876",
    "flop": "#e0872b",
    "pin": "#d62728",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *coordinates = line.split()
        if kind not in layers:
            continue
        x0, y0, x1, y1 = (float(value) for value in coordinates)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 0.4, y0 - 0.4, x1 + 0.4, y1 + 0.4
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0"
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
