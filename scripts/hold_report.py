#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_report.py
# Hold-closure tables from the per-corner timing sessions
# ----------------------------------------------------------------------------

import argparse
import os
import sys

LEVELS = [("cmb_slice", "slice", 8.0), ("cmb_cache", "top", 10.0)]
CORNERS = ["SS", "TT", "FF"]

# Rows in the order of the specification, with the mode that times them
CLASSES = [
    ("host_inputs", "func", "Host inputs, 60 ps minimum"),
    ("host_outputs", "func", "Host outputs, -40 ps minimum"),
    ("macro_rdata", "func", "Macro read data"),
    ("scan", "shift", "Scan chains"),
    ("tree", "func", "Flops within one tree"),
    ("noc_ports", "func", "AXI4 and AHB-Lite ports"),
    ("spine", "func", "Spine"),
    ("macro_inputs", "func", "Macro inputs"),
    ("other", "func", "Other functional ends"),
    ("functional", "shift", "Functional ends in shift"),
]


class Session:
    def __init__(self, path):
        self.classes = {}
        self.scenes = {}
        self.failing = set()
        self.buffers = {}
        self.cell_area = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "scene":
                    self.scenes[words[1]] = (int(words[2]), float(words[3]), int(words[4]))
                elif words[0] == "class":
                    mode, name, ends, worst, failed, memory = words[1:7]
                    self.classes[(mode, name)] = (int(ends), float(worst), int(failed), memory == "1")
                elif words[0] == "fail":
                    self.failing.add(words[3])
                elif words[0] == "buffer":
                    name, master, area, group, ends, needed = words[1:7]
                    self.buffers[name] = (float(area), group, needed == "1")
                elif words[0] == "cells":
                    self.cell_area = float(words[2])
        if self.cell_area is None:
            sys.exit(f"hold_report: {path} is incomplete")


def load(folder, level, state, corner):
    path = os.path.join(folder, f"{level}_{state}_{corner}.txt")
    if not os.path.isfile(path):
        sys.exit(f"hold_report: missing {path}")
    return Session(path)


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        # An empty first cell would join the row to the one above
        row = [".." if index == 0 and value == "" else value for index, value in enumerate(row)]
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def slack(entry):
    if entry is None:
        return "--"
    text = f"{entry[1]:+.1f}"
    return text + " (est.)" if entry[3] else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    runs = {"cmb_slice": args.slice_run, "cmb_cache": args.top_run}

    text = [
        f".. Written by 'make hold-report' from the databases of runs {args.slice_run} and {args.top_run}",
        f"   on commit {args.commit}. Edits are lost when the target runs again.",
        "",
    ]
    budget_rows = []
    for level, label, budget in LEVELS:
        before = {corner: load(args.sessions, level, "before", corner) for corner in CORNERS}
        after = {corner: load(args.sessions, level, "after", corner) for corner in CORNERS}
        final = after[CORNERS[0]]

        rows = []
        for name, mode, title in CLASSES:
            present = any((mode, name) in session.classes for session in list(before.values()) + list(after.values()))
            if not present:
                rows.append([title, mode, "all", "0", "--", "--", "--", "--"])
                continue
            for corner in CORNERS:
                old = before[corner].classes.get((mode, name))
                new = after[corner].classes.get((mode, name))
                needed = [entry for entry in after[corner].buffers.values() if entry[1] == name and entry[2]]
                spent = "--" if name == "functional" else f"{len(needed)}, {sum(entry[0] for entry in needed):.1f}"
                rows.append([
                    title if corner == CORNERS[0] else "",
                    mode if corner == CORNERS[0] else "",
                    corner,
                    str(new[0] if new else old[0]),
                    slack(old),
                    slack(new),
                    f"{old[2] if old else 0} / {new[2] if new else 0}",
                    spent,
                ])
        text.append(f"The {label} ({level}, run {runs[level]}) has these hold figures by endpoint class.")
        text.append("")
        text += table(["Class", "Mode", "Corner", "Ends", "Before (ps)", "After (ps)", "Missed before / after",
                       "Buffers needed, um2"], rows)
        text.append("")

        spent = {}
        for area, group, _ in final.buffers.values():
            count, total = spent.get(group, (0, 0.0))
            spent[group] = (count + 1, total + area)
        rows = []
        for name, _, title in CLASSES:
            if name in spent:
                count, total = spent[name]
                rows.append([title, str(count), f"{total:.1f}", f"{100.0 * total / final.cell_area:.2f} %"])
        count = len(final.buffers)
        total = sum(entry[0] for entry in final.buffers.values())
        rows.append(["All", str(count), f"{total:.1f}", f"{100.0 * total / final.cell_area:.2f} %"])
        text.append(f"The hold buffers of the {label} by the class of the endpoints that they drive are these, "
                    f"as shares of its {final.cell_area:,.1f} um2 of standard cells.")
        text.append("")
        text += table(["Class", "Buffers", "Area (um2)", "Share"], rows)
        text.append("")

        share = 100.0 * total / final.cell_area
        for corner in CORNERS:
            needed = [entry for entry in after[corner].buffers.values() if entry[2]]
            needed_area = sum(entry[0] for entry in needed)
            needed_share = 100.0 * needed_area / final.cell_area
            budget_rows.append([
                label if corner == CORNERS[0] else "",
                corner,
                f"{len(needed)}, {needed_area:.1f}",
                f"{needed_share:.2f} %",
                f"{count}, {total:.1f}",
                f"{share:.2f} %",
                f"{budget:g} %",
                "met" if max(share, needed_share) < budget else "missed",
            ])

    text.append("Against the budgets the hold buffers stand as follows.")
    text.append("")
    text += table(["Level", "Corner", "Needed, um2", "Share", "All, um2", "Share", "Budget", "Result"], budget_rows)
    text.append("")

    with open(args.output, "w") as out:
        out.write("\n".join(text))
    print(f"hold_report: wrote {args.output}")


if __name__ == "__main__":
    main()
