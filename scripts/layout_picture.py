# ============================================================================
# layout_picture.py
# PNG of instance outlines, for the README
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

# Drawing order and colours, outline first
kinds = {
    "die":   (0, "#000000", False),
    "bank":  (1, "#c8d8f0", True),
    "macro": (2, "#e07020", True),
    "cell":  (3, "#4a8a4a", True),
    "flop":  (4, "#2040c0", True),
    "gate":  (5, "#d01010", True),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}

with open(boxes) as stream:
    for line in stream:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers)
        scale = 1000 / 1000
        top.shapes(layers[kind]).insert(db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for kind, (number, colour, filled) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(width * layout.top_cell().dbbox().height() / max(layout.top_cell().dbbox().width(), 1)) + 10
view.save_image(picture, width, height)
