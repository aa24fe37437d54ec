#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline.py
# Slice outline and utilization, channels between slices
# ----------------------------------------------------------------------------
"""The slice's utilization is judged at its floorplan, where the netlist
with scan flops fills the core; the final layout's is a figure only."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
from checklib import CheckError

UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE = 1.5
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX_UM = 10.0
# A cell that only shares an edge with a channel, such as one in the last
# row below it, is not in it, whatever the rounding of DEF units in um
EDGE_UM = 1e-6
SLICES = 8


def utilization(design, macros):
    core = checklib.core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for name, entry in design["components"].items():
        if entry["master"] not in macros:
            raise CheckError(f"{entry['master']} of {name} is in no LEF")
        width, height, kind = macros[entry["master"]]
        if kind != "BLOCK" and not checklib.PHYSICAL_ONLY.match(entry["master"]):
            cells += width * height
    return 100.0 * cells / core_area, core_area


def check_slice(args, macros, report):
    final = checklib.read_def(args.final)
    die = final["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.figure("outline_slice_width_um", width)
    report.figure("outline_slice_height_um", height)
    report.figure("outline_slice_aspect", aspect)
    report.check("outline_slice_aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1, target {ASPECT:g}:1 within {100 * ASPECT_TOLERANCE:g} %")

    floorplan = checklib.read_def(args.floorplan)
    if floorplan["die"] != die:
        report.check("outline_slice_unchanged", False, f"floorplan die {floorplan['die']} differs from {die}")
    planned, core_area = utilization(floorplan, macros)
    placed, _ = utilization(final, macros)
    report.figure("outline_slice_core_area_um2", core_area)
    report.figure("outline_slice_utilization_pct", planned)
    report.figure("outline_slice_final_utilization_pct", placed)
    report.check("outline_slice_utilization", abs(planned - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                 f"{planned:.1f} % of {core_area:.0f} um2 at the floorplan, {placed:.1f} % final, "
                 f"target {UTILIZATION_PCT:g} % within {UTILIZATION_TOLERANCE:g} points")


def check_top(args, macros, report):
    design = checklib.read_def(args.final)
    components = design["components"]
    slices = [(name, checklib.placed_box(entry, macros)) for name, entry in components.items()
              if entry["master"] == "cmb_slice" and entry["x"] is not None]
    if len(slices) != SLICES:
        raise CheckError(f"{len(slices)} placed slices in {args.final}")

    # Rows are slices that overlap in y; neighbours in a row face each
    # other across a channel
    rows = []
    for name, box in sorted(slices, key=lambda item: item[1][1]):
        for row in rows:
            if box[1] < row[0][1][3] and box[3] > row[0][1][1]:
                row.append((name, box))
                break
        else:
            rows.append([(name, box)])
    channels = []
    for row in rows:
        row.sort(key=lambda item: item[1][0])
        for (left_name, left), (right_name, right) in zip(row, row[1:]):
            gap = right[0] - left[2]
            channels.append((gap, left_name, right_name,
                             [left[2], max(left[1], right[1]), right[0], min(left[3], right[3])]))
    if not channels:
        raise CheckError("no two slices share a row")
    widest = max(channels)
    narrowest = min(channels)
    report.figure("outline_top_rows", len(rows))
    report.figure("outline_top_channels", len(channels))
    report.figure("outline_top_channel_max_um", widest[0])
    report.figure("outline_top_channel_min_um", narrowest[0])
    report.check("outline_top_channels", widest[0] <= CHANNEL_MAX_UM and narrowest[0] >= 0.0,
                 f"{len(channels)} channels in {len(rows)} rows, widest {widest[0]:.2f} um "
                 f"({widest[1]} to {widest[2]}), narrowest {narrowest[0]:.2f} um, limit {CHANNEL_MAX_UM:g} um")

    crowded = []
    for name, entry in components.items():
        if entry["x"] is None or entry["master"] not in macros or macros[entry["master"]][2] == "BLOCK":
            continue
        box = checklib.placed_box(entry, macros)
        for gap, _, _, channel in channels:
            if (box[0] < channel[2] - EDGE_UM and box[2] > channel[0] + EDGE_UM and
                    box[1] < channel[3] - EDGE_UM and box[3] > channel[1] + EDGE_UM):
                crowded.append(name)
                break
    report.figure("outline_top_channel_cells", len(crowded))
    report.check("outline_top_channel_cells", not crowded,
                 f"{len(crowded)} top cells in the channels" + (f", first {crowded[0]}" if crowded else ""))


def main(args, report):
    macros = checklib.read_lef_sizes(args.lef)
    if args.level == "slice":
        if not args.floorplan:
            raise CheckError("the slice needs --floorplan")
        check_slice(args, macros, report)
    else:
        check_top(args, macros, report)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    checklib.run(lambda report: main(arguments, report), f"outline_{arguments.level}")
