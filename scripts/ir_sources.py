#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sources.py
# Bump feed points on the top straps for IR analysis
# ----------------------------------------------------------------------------

"""Writes the [power] sources of a level from its routed DEF.

Each rail is fed from bumps at a fixed pitch. A bump lands on the nearest
strap of its rail on the given layer, and the feed point is that strap's
centre line at the bump's position along it. The points replace the lines
between the markers in the sign-off configuration.
"""

import argparse
import re
import sys

BEGIN = "# ir-sources begin: written by scripts/ir_sources.py, do not edit"
END = "# ir-sources end"

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, layer):
    """Die box and straps of each special net on one layer, in um."""
    units = 1000.0
    die = None
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = [value / units for value in numbers[:4]]
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special and text.startswith("- "):
                net = text.split()[1]
            elif in_special and net is not None:
                match = STRIPE.search(text)
                if match is None or match.group(1) != layer:
                    continue
                x1, y1 = float(match.group(3)), float(match.group(4))
                x2 = x1 if match.group(5) == "*" else float(match.group(5))
                y2 = y1 if match.group(6) == "*" else float(match.group(6))
                straps.setdefault(net, []).append(tuple(value / units for value in (x1, y1, x2, y2)))
    if die is None:
        raise SystemExit(f"ir_sources: no DIEAREA in {path}")
    return die, straps


def feed_points(die, straps, pitch, offset):
    """One point per bump site of the rail, on its nearest strap."""
    x_low, y_low, x_high, y_high = die
    vertical = all(abs(x1 - x2) < 1e-6 for x1, _, x2, _ in straps)
    points = []
    along = y_low + offset if vertical else x_low + offset
    end = y_high if vertical else x_high
    sites_across = []
    across = x_low + offset if vertical else y_low + offset
    across_end = x_high if vertical else y_high
    while across < across_end:
        sites_across.append(across)
        across += pitch
    while along < end:
        for site in sites_across:
            best = None
            for x1, y1, x2, y2 in straps:
                position = x1 if vertical else y1
                low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
                if not low <= along <= high:
                    continue
                distance = abs(position - site)
                if best is None or distance < best[0]:
                    best = (distance, position)
            if best is not None and best[0] <= pitch / 2:
                point = (best[1], along) if vertical else (along, best[1])
                if point not in points:
                    points.append(point)
        along += pitch
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of one rail in um")
    parser.add_argument("--nets", nargs="+", required=True, help="rail names, each with its offset: VDD:25 VSS:50")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    args = parser.parse_args()

    die, straps = read_def(args.def_file, args.layer)
    lines = [BEGIN]
    for item in args.nets:
        net, offset = item.split(":")
        if net not in straps:
            raise SystemExit(f"ir_sources: net {net} has no strap on {args.layer}")
        points = feed_points(die, straps[net], args.pitch, float(offset))
        if not points:
            raise SystemExit(f"ir_sources: no bump of {net} lands on a strap")
        text = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{text}]")
        print(f"ir_sources: {net} {len(points)} points on {len(straps[net])} {args.layer} straps")
    lines.append(END)

    with open(args.config) as handle:
        config = handle.read()
    if BEGIN not in config or END not in config:
        raise SystemExit(f"ir_sources: {args.config} has no marker lines")
    head = config[:config.index(BEGIN)]
    tail = config[config.index(END) + len(END):]
    with open(args.config, "w") as handle:
        handle.write(head + "\n".join(lines) + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
