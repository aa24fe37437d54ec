#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# Share of SLVT cells in one level
# ----------------------------------------------------------------------------
"""Taps, fillers, decaps, memories and slices are no part of the count."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
from checklib import CheckError

LIMIT_PCT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main(args, report):
    design = checklib.read_def(args.final)
    counts = {"R": 0, "L": 0, "SL": 0}
    others = set()
    for entry in design["components"].values():
        master = entry["master"]
        if checklib.PHYSICAL_ONLY.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += 1
        else:
            others.add(master)
    unknown = others - {"cmb_slice", "fakeram_256x128", "fakeram7_256x256", "fakeram_256x64"}
    if unknown:
        raise CheckError(f"cells of no flavour: {' '.join(sorted(unknown)[:4])}")
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{args.final}: no standard cells")

    level = args.level
    share = 100.0 * counts["SL"] / total
    report.figure(f"slvt_{level}_cells", total)
    for flavour, count in counts.items():
        report.figure(f"slvt_{level}_{flavour}_cells", count)
    report.figure(f"slvt_{level}_share_pct", share)
    report.check(f"slvt_{level}_share", share <= LIMIT_PCT,
                 f"{counts['SL']} of {total} cells, {share:.2f} %, limit {LIMIT_PCT:g} %")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="final", required=True)
    arguments = parser.parse_args()
    checklib.run(lambda report: main(arguments, report), f"slvt_{arguments.level}")
