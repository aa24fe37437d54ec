#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_coverage.py
# Die windows checked by the DRC deck over several draws
# ----------------------------------------------------------------------------
"""Counts the windows of a die that the sign-off command's DRC runs checked.

Each run leaves one clipped GDS a window in its drc folder. The die is cut
into the fewest windows of at most 10 um a side, and a window file is placed
by the middle of its clipped shapes, which cells that stick out of the window
pull only a little."""

import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(tops[0].begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path}: no shapes")
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("runs", nargs="+", help="sign-off output folders, one per draw")
    args = parser.parse_args()

    width, height = args.die
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    total = columns * rows
    covered = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc_coverage: no window files in {run}/drc")
        found = set()
        for path in files:
            x, y = window_centre(path)
            column = int(x / (width / columns))
            row = int(y / (height / rows))
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f"drc_coverage: {path} lies off the die at {x:.2f}, {y:.2f}")
            found.add((column, row))
        if len(found) != len(files):
            sys.exit(f"drc_coverage: {run}: {len(files)} window files fall on {len(found)} windows")
        covered |= found
        print(f"{run}: {len(found)} windows, {len(covered)} of {total} so far "
              f"({100.0 * len(covered) / total:.1f} %)")
    print(f"windows checked: {len(covered)} of {total} ({100.0 * len(covered) / total:.1f} %)")


if __name__ == "__main__":
    main()
