import sys

import klayout.db as db
import klayout.lay as lay

# PICTURE
# The routed layout from its GDS: the routing layers M2 to M7, each in its own colour, with the
# cells' own shapes left out so that the wiring shows.
gds_path, png_path = sys.argv[1], sys.argv[2]
metals = [(20, 0x3060c0), (30, 0x30a060), (40, 0xd08020), (50, 0xc03050), (60, 0x8040c0), (70, 0x208080)]
layout = db.Layout()
layout.read(gds_path)
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, color in metals:
    node = lay.LayerPropertiesNode()
    node.source_layer = number
    node.source_datatype = 0
    node.source_cellview = 0
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
box = layout.top_cell().dbbox()
width = 2400
view.save_image(png_path, width, max(200, int(width * box.height() / box.width())))
