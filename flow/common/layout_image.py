"""Picture of a routed block from its GDS, in the kit's layer colours."""
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, png_file = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)
view.max_hier()
layout = view.cellview(0).layout()
extent = layout.top_cell().dbbox().enlarged(1.0, 1.0)
width = 1600
height = max(120, int(width * extent.height() / extent.width()))
view.resize(width, height)
view.zoom_box(extent)
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height}")
