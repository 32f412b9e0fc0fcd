#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Die windows that sign-off's DRC clips cover
# ============================================================================

# Sign-off writes each checked window as a GDS clip of its own and reports
# only how many it checked. A clip's place is read from its shapes: the
# median centre of the layers' extents that are no wider than one and a half
# windows (wires that cross the clip run far beyond it), as a column and row
# of the die's grid of windows.

import argparse
import sys
from pathlib import Path

import klayout.db as db


def place(path, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        if box.width() <= 1.5 * width:
            xs.append(box.center().x)
        if box.height() <= 1.5 * height:
            ys.append(box.center().y)
    if not xs or not ys:
        return None
    xs.sort()
    ys.sort()
    return int(xs[len(xs) // 2] // width), int(ys[len(ys) // 2] // height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, in order")
    args = parser.parse_args()
    width = args.die[0] / args.grid[0]
    height = args.die[1] / args.grid[1]

    covered = set()
    status = 0
    print(f"{'run':60s} {'clips':>5s} {'places':>6s} {'new':>4s}")
    for run in args.runs:
        clips = sorted(Path(run).glob("window*.gds"))
        if not clips:
            print(f"{run}: no window clips", file=sys.stderr)
            status = 1
            continue
        places = set()
        for clip in clips:
            found = place(clip, width, height)
            if found is None:
                print(f"{clip}: no shape gives a place", file=sys.stderr)
                status = 1
                continue
            places.add(found)
        new = places - covered
        covered |= places
        print(f"{run:60s} {len(clips):5d} {len(places):6d} {len(new):4d}")
    print(f"distinct windows: {len(covered)} of {args.grid[0] * args.grid[1]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
