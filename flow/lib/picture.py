"""Layout picture from the box list that a report step writes: python3 picture.py BOXES PNG"""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# kind: (GDS layer, frame colour, fill colour, dither pattern)
STYLES = {
    "macro": (1, 0x303030, 0x9090a0, 0),
    "macro_pin": (2, 0xd02020, 0xd02020, 0),
    "block": (3, 0x303030, 0xa0b0c0, 0),
    "blockage": (4, 0xe0a000, 0xe0a000, 9),
    "logic": (5, 0x60a060, 0x80c080, 0),
    "buffer": (6, 0x4080c0, 0x60a0e0, 0),
    "flop": (7, 0xc06000, 0xf08020, 0),
    "clock_gate": (8, 0xa000a0, 0xe000e0, 0),
    "tap": (9, 0xb0b0b0, 0xd0d0d0, 0),
    "pin": (10, 0x000000, 0x000000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(style[0], 0) for kind, style in STYLES.items()}
outline = None
with open(boxes_file) as lines:
    for line in lines:
        kind, *numbers = line.split()
        box = db.DBox(*map(float, numbers))
        if kind == "die":
            outline = box
            continue
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for kind, (number, frame, fill, pattern) in STYLES.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color, node.fill_color, node.dither_pattern = frame, fill, pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
if outline:
    margin = 0.02 * max(outline.width(), outline.height())
    view.zoom_box(outline.enlarged(margin, margin))
else:
    view.zoom_fit()
width = 600
height = int(width * (outline.height() / outline.width())) if outline else width
view.save_image(png_file, width, min(height, 2400))
print(f"picture: {png_file}")
