# ============================================================================
# layout_picture.py
# PNG of instance outlines, for the documents
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("picture")
parser.add_argument("width", type=int, nargs="?", default=900)
parser.add_argument("--bank", help="outlines of the bank, drawn inside each bank instance")
parser.add_argument("--labels", action="store_true", help="macro names and a legend")
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Kinds, in drawing order
# ----------------------------------------------------------------------------

kinds = {
    "die":     ("#000000", False, None),
    "bank":    ("#e4ebf5", True,  None),
    "cell":    ("#b4b4b4", True,  "Other logic"),
    "flop":    ("#2040c0", True,  "Other registers"),
    "config":  ("#e377c2", True,  "Configuration port"),
    "cluster": ("#d4a017", True,  "Cluster port"),
    "gather":  ("#1a9e77", True,  "Gather crossbar"),
    "scatter": ("#7b5fc8", True,  "Scatter crossbar"),
    "value":   ("#e07020", True,  "Value macros"),
    "list":    ("#a04010", True,  "List macros"),
    "macro":   ("#e07020", True,  None),
    "gate":    ("#d01010", True,  "Clock gates"),
    "text":    ("#000000", True,  None),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}

# Clock gates are drawn 1 um larger each way, so that they show at this scale
grow = {"gate": 1000}


def macro_kind(name):
    if "g_value" in name:
        return "value"
    if re.search(r"u_(gather|scatter)_list", name):
        return "list"
    return "macro"


def macro_label(name):
    found = re.search(r"g_value\\?\[(\d+)", name)
    if found:
        return f"value {found.group(1)}"
    found = re.search(r"u_(gather|scatter)_list", name)
    if found:
        return f"{found.group(1)} list"
    return None


def read_boxes(path):
    boxes = []
    with open(path) as stream:
        for line in stream:
            kind, *fields = line.split()
            box = db.Box(*(int(value) for value in fields[:4]))
            boxes.append((kind, box, fields[4:]))
    return boxes


# Instance orientations as KLayout transformations about the origin
orientations = {"R0": db.Trans.R0, "R90": db.Trans.R90, "R180": db.Trans.R180, "R270": db.Trans.R270,
                "MY": db.Trans.M90, "MX": db.Trans.M0, "MXR90": db.Trans.M45, "MYR90": db.Trans.M135}

labels = []


def draw(kind, box, fields, trans=db.Trans()):
    if kind == "macro" and fields:
        kind = macro_kind(fields[1])
        labels.append((trans * box, macro_label(fields[1])))
    box = box.enlarged(grow.get(kind, 0), grow.get(kind, 0))
    top.shapes(layers[kind]).insert(trans * box)


bank_boxes = read_boxes(arguments.bank) if arguments.bank else []
bank_die = next((box for kind, box, _ in bank_boxes if kind == "die"), None)

for kind, box, fields in read_boxes(arguments.boxes):
    draw(kind, box, fields)
    if kind == "bank" and bank_die:
        # Bank outlines in the bank's own frame, turned and moved onto the instance
        turn = db.Trans(orientations[fields[0]])
        placed = turn * bank_die
        move = db.Trans(box.left - placed.left, box.bottom - placed.bottom)
        for inner_kind, inner_box, inner_fields in bank_boxes:
            if inner_kind != "die":
                draw(inner_kind, inner_box, inner_fields, move * turn)

# ----------------------------------------------------------------------------
# Labels and legend
# ----------------------------------------------------------------------------

die = next(box for kind, box, _ in read_boxes(arguments.boxes) if kind == "die")
font = db.TextGenerator.default_generator()


def text(string, height_um):
    return font.text(string, layout.dbu, height_um / font.dheight())


if arguments.labels:
    size = die.width() / 30 * layout.dbu
    for box, label in labels:
        if not label:
            continue
        region = text(label, size)
        # Narrow macros take their name upright
        if box.width() < region.bbox().width() + 2 * size / layout.dbu:
            region = region.transformed(db.Trans.R90)
        region.move(box.center().x - region.bbox().center().x, box.center().y - region.bbox().center().y)
        top.shapes(layers["text"]).insert(region)

    # Legend right of the die, one swatch a line from the top
    x = die.right + int(4 * size / layout.dbu)
    y = die.top - int(size / layout.dbu)
    step = int(2.2 * size / layout.dbu)
    for kind, (_, _, legend) in kinds.items():
        if not legend:
            continue
        swatch = db.Box(x, y - int(size / layout.dbu), x + int(1.6 * size / layout.dbu), y)
        top.shapes(layers[kind]).insert(swatch)
        region = text(legend, size)
        region.move(swatch.right + int(0.8 * size / layout.dbu) - region.bbox().left, swatch.bottom - region.bbox().bottom)
        top.shapes(layers["text"]).insert(region)
        y -= step

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for number, (kind, (colour, filled, _)) in enumerate(kinds.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
extent = layout.top_cell().dbbox()
height = int(arguments.width * extent.height() / max(extent.width(), 1)) + 10
view.save_image(arguments.picture, arguments.width, height)
