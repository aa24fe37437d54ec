#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sources.py
# Bump feed points on the top straps for IR analysis
# ----------------------------------------------------------------------------

"""Writes the [power] sources of a level from its routed DEF.

Each rail is fed from square bump pads on a regular array. A pad feeds every
strap of its rail on the given layer that lies wholly under it, at points
spaced along the strap's centre line within the pad. A pad over no strap of
its rail is an error, because the grid then misses the bump plan. The points
replace the lines between the markers in the sign-off configuration.
"""

import argparse
import re
import sys

BEGIN = "# ir-sources begin: written by scripts/ir_sources.py, do not edit"
END = "# ir-sources end"

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")

# Feed points along a strap under a pad, as fractions of the pad's width
ALONG = (-0.4, -0.2, 0.0, 0.2, 0.4)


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
                width = float(match.group(2)) / units
                x1, y1 = float(match.group(3)), float(match.group(4))
                x2 = x1 if match.group(5) == "*" else float(match.group(5))
                y2 = y1 if match.group(6) == "*" else float(match.group(6))
                ends = tuple(value / units for value in (x1, y1, x2, y2))
                straps.setdefault(net, []).append(ends + (width,))
    if die is None:
        raise SystemExit(f"ir_sources: no DIEAREA in {path}")
    return die, {net: merge(pieces) for net, pieces in straps.items()}


def merge(pieces):
    """Joins the pieces of each strap that touch along its length."""
    lines = {}
    for x1, y1, x2, y2, width in pieces:
        vertical = abs(x1 - x2) < 1e-6
        position = x1 if vertical else y1
        low, high = sorted((y1, y2) if vertical else (x1, x2))
        lines.setdefault((vertical, position, width), []).append([low, high])
    straps = []
    for (vertical, position, width), spans in lines.items():
        spans.sort()
        joined = [spans[0]]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        for low, high in joined:
            ends = (position, low, position, high) if vertical else (low, position, high, position)
            straps.append(ends + (width,))
    return straps


def bump_sites(die, pitch, pad, x_offset, y_offset):
    """Pad centres of one rail whose pads lie wholly on the die."""
    x_low, y_low, x_high, y_high = die
    sites = []
    y = y_low + y_offset
    while y + pad / 2 <= y_high:
        x = x_low + x_offset
        while x + pad / 2 <= x_high:
            if x - pad / 2 >= x_low and y - pad / 2 >= y_low:
                sites.append((x, y))
            x += pitch
        y += pitch
    return sites


def feed_points(site, straps, pad):
    """Points on the straps of one rail that lie wholly under one pad."""
    x, y = site
    points = []
    for x1, y1, x2, y2, width in straps:
        vertical = abs(x1 - x2) < 1e-6
        across, along = (x, y) if vertical else (y, x)
        position = x1 if vertical else y1
        low, high = sorted((y1, y2) if vertical else (x1, x2))
        if abs(position - across) + width / 2 > pad / 2:
            continue
        if low > along - pad / 2 or high < along + pad / 2:
            continue
        for fraction in ALONG:
            step = along + fraction * pad
            point = (position, step) if vertical else (step, position)
            if point not in points:
                points.append(point)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of one rail in um")
    parser.add_argument("--pad", type=float, required=True, help="side of a square bump pad in um")
    parser.add_argument("--nets", nargs="+", required=True,
                        help="rail names, each with its first pad centre from the die corner: VDD:35,25")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    args = parser.parse_args()

    die, straps = read_def(args.def_file, args.layer)
    lines = [BEGIN]
    for item in args.nets:
        net, offsets = item.split(":")
        x_offset, y_offset = (float(value) for value in offsets.split(","))
        if net not in straps:
            raise SystemExit(f"ir_sources: net {net} has no strap on {args.layer}")
        sites = bump_sites(die, args.pitch, args.pad, x_offset, y_offset)
        points = []
        for site in sites:
            under = feed_points(site, straps[net], args.pad)
            if not under:
                raise SystemExit(f"ir_sources: the {net} pad at ({site[0]:.3f}, {site[1]:.3f}) "
                                 f"covers no {net} strap on {args.layer}")
            points.extend(under)
        text = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{text}]")
        print(f"ir_sources: {net} {len(sites)} pads, {len(points)} points on {len(straps[net])} {args.layer} straps")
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
