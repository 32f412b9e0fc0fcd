# ============================================================================
# stream.py
# GDS of a level from its final DEF
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The .lyt names its LEF relative to the DEF's folder, and a DEF read from
# elsewhere would lose its vias with only a warning. The LEF are given in
# full here, and the .lyt keeps its layer map.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# Cell views from LEF are emptied and marked as ghosts, so that the kit's
# GDS and the blocks' own GDS fill them
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True

for path in arguments.cells:
    layout.read(path)

# A block's GDS holds the kit's cells too: those already read are kept
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in arguments.blocks:
    layout.read(path, block_options)

# Only the top's own tree is written, without the kit's unused cells
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)

# Only the memories, which have no layout in the kit, may stay empty
faults = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        print(f"Cell {cell.name} has no layout")
        faults += 1
if faults:
    sys.exit(1)

result.write(arguments.out)
print(f"Wrote {arguments.out}: {result.cells()} cells")
