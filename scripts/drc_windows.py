#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_windows.py : windows of sign-off's drc draws
# -----------------------------------------------------------------------------
"""Usage: drc_windows.py RUN_FOLDER [RUN_FOLDER ...]

Lists the die windows that each drc run judged, from the clipped window GDS
files in its drc folder, and the windows that each run adds to those of the
runs before it. Exit status 1 when a folder holds no window.
"""

import collections
import glob
import os
import sys

import klayout.db as db


def windows(folder):
    found = set()
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()

        # The window is the extent that most layers share, to the micron,
        # since the clip keeps whole cells and the die boundary.
        extents = collections.Counter()
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty():
                extents[(round(box.left), round(box.bottom), round(box.right), round(box.top))] += 1
        if not extents:
            print(f"MISS {path}: no shapes")
            sys.exit(1)
        found.add(extents.most_common(1)[0][0])
    return found


def main():
    seen = set()
    for folder in sys.argv[1:]:
        drawn = windows(folder)
        if not drawn:
            print(f"MISS {folder}: no window GDS files")
            sys.exit(1)
        added = drawn - seen
        print(f"{os.path.basename(folder.rstrip('/'))}: {len(drawn)} windows, {len(added)} not in the runs before")
        seen |= drawn
    print(f"all: {len(seen)} windows")


if __name__ == "__main__":
    main()
