#!/usr/bin/env python3
# ============================================================================
# gds_compare.py
# Two GDS files hold the same cells and shapes
# ============================================================================

# A GDS file carries the date it was written, so two streams of one layout
# differ in their bytes. This compares their contents with KLayout's
# LayoutDiff (cells, instances, shapes and layers) and exits 1 when they
# differ, 2 when a file can't be read.

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py A.gds B.gds", file=sys.stderr)
        return 2
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"{path}: {error}", file=sys.stderr)
            return 2
        if layout.cells() == 0:
            print(f"{path}: no cells", file=sys.stderr)
            return 2
        layouts.append(layout)
    same = db.LayoutDiff().compare(layouts[0], layouts[1], 0)
    verdict = "same cells and shapes" if same else "DIFFERENT"
    print(f"gds_compare: {verdict}: {sys.argv[1]} and {sys.argv[2]}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
