import sys

import klayout.db as db
import klayout.lay as lay

# PICTURE
# Boxes from the outline dump: die, macros, registers, other cells and pins. The congestion style
# pales the cells and draws each routing cell over capacity, by direction.
outline_path, png_path = sys.argv[1], sys.argv[2]
style = sys.argv[3] if len(sys.argv) > 3 else "placement"
if style == "congestion":
    colors = {"die": 0xffffff, "cell": 0xc8d4ec, "tap": 0xc8d4ec, "register": 0xc8d4ec,
              "macro": 0xe4f2e8, "pin": 0x606060, "horizontal": 0x2050d0, "vertical": 0xd03020}
else:
    colors = {"die": 0xffffff, "cell": 0x8fa8d8, "tap": 0xc0c0c0, "register": 0xd07030,
              "macro": 0x40a060, "pin": 0xd02020}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(style)
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colors)}
with open(outline_path) as outline:
    for line in outline:
        kind, *box = line.split()
        x0, y0, x1, y1 = (int(value) for value in box)
        # A routing cell is 0.57 um, a few pixels here: markers and pins are drawn larger.
        if kind in ("horizontal", "vertical", "pin"):
            x0, y0, x1, y1 = x0 - 200, y0 - 200, x1 + 200, y1 + 200
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.show_layout(layout, False)
for kind, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.source_cellview = 0
    node.fill_color = colors[kind]
    node.frame_color = 0x000000 if kind in ("die", "macro") else colors[kind]
    node.dither_pattern = 0
    node.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 2400
view.save_image(png_path, width, max(200, int(width * box.height() / box.width())))
