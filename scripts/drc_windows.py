#!/usr/bin/env python3
# ============================================================================
# drc_windows.py    Windows covered by several DRC draws
# ============================================================================

"""Counts the distinct windows that the sign-off command's DRC draws ran on.

Usage: drc_windows.py RUN_FOLDER...

Each RUN_FOLDER is the --out folder of a sign-off run that included drc. A
window is known by the bounding boxes of its clipped layers, which are the
same in every draw that picks it.
"""

import glob
import os
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append((str(layout.get_info(index)), str(region.bbox())))
    return tuple(sorted(boxes))


def main(folders):
    if not folders:
        sys.exit("usage: drc_windows.py RUN_FOLDER...")
    seen = set()
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows.py: no DRC windows under {folder}")
        keys = {window_key(path) for path in paths}
        new = len(keys - seen)
        seen |= keys
        print(f"{folder}: {len(keys)} windows, {new} not in an earlier draw")
    print(f"distinct windows: {len(seen)}")


if __name__ == "__main__":
    main(sys.argv[1:])
