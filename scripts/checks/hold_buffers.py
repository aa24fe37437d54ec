#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py
# Hold-buffer area per level and corner
# ----------------------------------------------------------------------------
"""Hold buffers are known by the name that hold repair gives them (hold<N>).
A buffer belongs to the first repair stage whose layout holds it, and
counts at every corner that stage repaired: those after '@' in --stage, or
those of the stage's corners report."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
from checklib import CheckError

BUDGET_PCT = {"slice": 8.0, "top": 10.0}
HOLD_NAME = r"hold\d+"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def instance_names(path):
    """Instance names of a DEF or a Verilog netlist."""
    if path.endswith(".def") or path.endswith(".def.gz"):
        return set(checklib.read_def(path)["components"])
    with checklib.open_text(path) as source:
        text = source.read()
    names = {name.lstrip("\\") for cell, name in INSTANCE.findall(text) if cell != "module"}
    if not names:
        raise CheckError(f"{path}: no instance")
    return names


def stage_corners(path, given):
    if given:
        return given.split("+")
    stem = re.sub(r"\.(def|v)(\.gz)?$", "", path)
    report = stem + ".corners.rpt"
    if not os.path.isfile(report):
        raise CheckError(f"no corners given for {path} and no {os.path.basename(report)} beside it")
    corners = []
    with open(report) as source:
        for line in source:
            words = line.split()
            if not words or words[0] == "corner":
                continue
            if words[0] not in corners:
                corners.append(words[0])
    if not corners:
        raise CheckError(f"{report}: no corner")
    return corners


def main(args, report):
    level = args.level
    macros = checklib.read_lef_sizes(args.lef)
    design = checklib.read_def(args.final)
    pattern = re.compile(args.pattern + r"$")

    cell_area = 0.0
    buffers = {}
    for name, entry in design["components"].items():
        master = entry["master"]
        if master not in macros:
            raise CheckError(f"{master} of {name} is in no LEF")
        width, height, kind = macros[master]
        if kind == "BLOCK" or checklib.PHYSICAL_ONLY.match(master):
            continue
        cell_area += width * height
        if pattern.match(name):
            buffers[name] = width * height
    if cell_area <= 0.0:
        raise CheckError(f"{args.final}: no standard cells")

    area = sum(buffers.values())
    share = 100.0 * area / cell_area
    budget = BUDGET_PCT[level]
    report.figure(f"hold_{level}_cell_area_um2", cell_area)
    report.figure(f"hold_{level}_buffers", len(buffers))
    report.figure(f"hold_{level}_buffer_area_um2", area)
    report.figure(f"hold_{level}_share_pct", share)

    # Repair steps in flow order, and the corners each one repaired
    if not args.stage:
        report.check(f"hold_{level}_stages", False, "no stage that repaired hold is given")
    remaining = dict(buffers)
    per_corner = {}
    for spec in args.stage:
        path, _, given = spec.partition("@")
        if not os.path.isfile(path):
            raise CheckError(f"missing stage {path}")
        corners = stage_corners(path, given)
        names = instance_names(path)
        found = {name: remaining.pop(name) for name in list(remaining) if name in names}
        stage = os.path.basename(os.path.dirname(os.path.abspath(path)))
        report.figure(f"hold_{level}_{stage}_buffers", len(found))
        report.figure(f"hold_{level}_{stage}_corners", "+".join(corners))
        for corner in corners:
            count, total = per_corner.get(corner, (0, 0.0))
            per_corner[corner] = (count + len(found), total + sum(found.values()))
    if args.stage and remaining:
        report.check(f"hold_{level}_stages", False,
                     f"{len(remaining)} hold buffers in no stage given, first {sorted(remaining)[0]}")

    for corner, (count, total) in per_corner.items():
        corner_share = 100.0 * total / cell_area
        report.figure(f"hold_{level}_{corner}_buffers", count)
        report.figure(f"hold_{level}_{corner}_share_pct", corner_share)
        report.check(f"hold_{level}_{corner}_budget", corner_share <= budget,
                     f"{count} buffers, {total:.1f} um2, {corner_share:.2f} % of {cell_area:.0f} um2, limit {budget:g} %")
    report.check(f"hold_{level}_budget", share <= budget,
                 f"{len(buffers)} buffers, {area:.1f} um2, {share:.2f} % of {cell_area:.0f} um2, limit {budget:g} %")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(BUDGET_PCT), required=True)
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs="*", default=[])
    parser.add_argument("--pattern", default=HOLD_NAME)
    arguments = parser.parse_args()
    checklib.run(lambda report: main(arguments, report), f"hold_{arguments.level}")
