#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_coverage.py
# Die windows checked by the DRC deck over several draws
# ----------------------------------------------------------------------------
"""Counts the windows of a die that the sign-off command's DRC runs checked.

Each run leaves one GDS a window in its drc folder, with every shape that
touches the window, so long wires and the edges of cells reach beyond it.
The die is cut into the fewest windows of at most 10 um a side, and a window
file is placed on the grid cell that holds the most of its small shapes
(cuts and short pieces, at most 50 nm a side). Where two files of one draw
fall on one cell the count is a lower bound, and the script says so.

--save writes the cells of each draw to a file, one line a window, and
--recorded reads such a file back, so that draws whose folders are gone
still count."""

import argparse
import collections
import concurrent.futures
import functools
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 0.05


def window_cell(path, cell_width, cell_height):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    limit = SMALL_UM / layout.dbu
    votes = collections.Counter()
    for index in layout.layer_indexes():
        for shape in tops[0].begin_shapes_rec(index).each():
            box = shape.shape().bbox().transformed(shape.trans())
            if box.width() <= limit and box.height() <= limit:
                centre = box.center()
                votes[(int(centre.x * layout.dbu / cell_width), int(centre.y * layout.dbu / cell_height))] += 1
    if not votes:
        raise ValueError(f"{path}: no small shapes")
    return votes.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--jobs", type=int, default=1, help="window files read side by side")
    parser.add_argument("--recorded", action="append", default=[], metavar="FILE",
                        help="window cells of earlier draws, as --save writes them")
    parser.add_argument("--save", metavar="FILE", help="write the window cells of every draw read")
    parser.add_argument("runs", nargs="*", help="sign-off output folders, one per draw")
    args = parser.parse_args()
    if not args.runs and not args.recorded:
        sys.exit("drc_coverage: no draws given")

    width, height = args.die
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    total = columns * rows
    covered = set()
    shared = 0
    draws = {}
    for path in args.recorded:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if line.startswith("# lower bound"):
                    shared += 1
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                    sys.exit(f"drc_coverage: {path}:{number}: not 'DRAW COLUMN ROW'")
                column, row = int(fields[1]), int(fields[2])
                if not (0 <= column < columns and 0 <= row < rows):
                    sys.exit(f"drc_coverage: {path}:{number}: cell {column}, {row} lies off the die")
                draws.setdefault(fields[0], set()).add((column, row))
    for label, found in draws.items():
        covered |= found
        print(f"{label} (recorded): {len(found)} windows, {len(covered)} of {total} so far "
              f"({100.0 * len(covered) / total:.1f} %)")
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc_coverage: no window files in {run}/drc")
        found = set()
        place = functools.partial(window_cell, cell_width=width / columns, cell_height=height / rows)
        with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
            cells = list(pool.map(place, files))
        for path, (column, row) in zip(files, cells):
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f"drc_coverage: {path} lies off the die in cell {column}, {row}")
            found.add((column, row))
        if len(found) != len(files):
            shared += len(files) - len(found)
            print(f"{run}: {len(files)} window files fall on {len(found)} cells")
        label = os.path.basename(os.path.normpath(run))
        if label in draws:
            sys.exit(f"drc_coverage: two draws named {label}")
        draws[label] = found
        covered |= found
        print(f"{run}: {len(found)} windows, {len(covered)} of {total} so far "
              f"({100.0 * len(covered) / total:.1f} %)")
    if args.save:
        with open(args.save, "w") as file:
            file.write("# Generated by scripts/drc_coverage.py: die windows of 10 um that each DRC draw\n"
                       f"# checked, counted from the window files; die {width} x {height} um, "
                       f"{columns} x {rows} windows.\n")
            if shared:
                file.write("# lower bound: in some draws two window files fell on one cell\n")
            file.write("# DRAW COLUMN ROW\n")
            for label, found in draws.items():
                for column, row in sorted(found):
                    file.write(f"{label} {column} {row}\n")
    bound = "at least " if shared else ""
    print(f"windows checked: {bound}{len(covered)} of {total} ({100.0 * len(covered) / total:.1f} %)")


if __name__ == "__main__":
    main()
