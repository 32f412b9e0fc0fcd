#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Distinct die windows among sign-off's DRC clips
# ============================================================================

# Sign-off writes each checked window of a layout as a GDS clip of its own
# and reports only how many it checked. A window's clip holds the same
# shapes in every run on the same layout, so two clips are taken as one
# window when every layer has the same number of shapes with the same
# extent. Runs given together must be of one layout.

import argparse
import sys
from pathlib import Path

import klayout.db as db


def signature(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    layers = []
    for layer in layout.layer_indexes():
        shapes = 0
        iterator = top.begin_shapes_rec(layer)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes == 0:
            continue
        info = layout.get_info(layer)
        box = top.bbox_per_layer(layer)
        layers.append((info.layer, info.datatype, shapes, box.left, box.bottom, box.right, box.top))
    return tuple(sorted(layers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs on one layout, in order")
    args = parser.parse_args()

    covered = set()
    status = 0
    print(f"{'run':60s} {'clips':>5s} {'windows':>7s} {'new':>4s}")
    for run in args.runs:
        clips = sorted(Path(run).glob("window*.gds"))
        if not clips:
            print(f"{run}: no window clips", file=sys.stderr)
            status = 1
            continue
        windows = set()
        for clip in clips:
            found = signature(clip)
            if not found:
                print(f"{clip}: no shapes", file=sys.stderr)
                status = 1
                continue
            windows.add(found)
        if len(windows) != len(clips):
            print(f"{run}: {len(clips)} clips hold only {len(windows)} different contents", file=sys.stderr)
            status = 1
        new = windows - covered
        covered |= windows
        print(f"{run:60s} {len(clips):5d} {len(windows):7d} {len(new):4d}")
    print(f"distinct windows: {len(covered)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
