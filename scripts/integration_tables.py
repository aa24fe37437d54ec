#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_tables.py
# Clock, scan and hand-off tables of the integration notes
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

CORNERS = ["SS", "TT", "FF"]
TREES = ["host_clk", "core_clk", "fab_clk"]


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


def read_session(path):
    clocks = {}
    chains = {}
    if not os.path.isfile(path):
        sys.exit(f"integration_tables: missing {path}")
    with open(path) as source:
        for line in source:
            if line.startswith("clock "):
                _, clock, corner, kind, low, mean, high, count = line.split()
                clocks[(clock, kind)] = (float(low), float(mean), float(high), int(count))
            elif line.startswith("chain "):
                match = re.match(r"chain (\S+) (\S+) (\d+) \{([^}]*)\} \{([^}]*)\}", line)
                if not match:
                    sys.exit(f"integration_tables: {path}: cannot read {line.strip()}")
                start, end, latches, trees, passed = match.groups()
                words = trees.split()
                counts = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
                chains[start] = (end, int(latches), counts, passed.split())
    return clocks, chains


def read_slice_tree(path):
    """The slice's own tree report: (group, corner) -> sinks, min, mean, max."""
    tree = {}
    with open(path) as source:
        next(source)
        for line in source:
            scene, group, sinks, low, mean, high, _ = line.split()
            mode, corner = scene.split("_")
            if mode == "func":
                tree[(group, corner)] = (int(sinks), float(low), float(mean), float(high))
    return tree


def index_of(port):
    match = re.search(r"\[(\d+)\]", port)
    return int(match.group(1)) if match else 0


def header(args, what):
    return [f".. Written by 'make integration-tables' from {what} on commit {args.commit}.",
            "   Edits are lost when the target runs again.", ""]


def clock_table(args, sessions):
    text = header(args, f"the final databases of runs {args.slice_run} and {args.top_run}")
    text.append(f"The top (run {args.top_run}) has this insertion delay from each clock port, over the clock pins "
                "of its registers and of the slices' registers through their own trees, and, for ``core_clk``, "
                "over the memories' clock pins.")
    text.append("")
    rows = []
    for clock in TREES:
        for corner in CORNERS:
            clocks, _ = sessions[("cmb_cache", corner)]
            low, mean, high, count = clocks[(clock, "registers")]
            memory = clocks.get((clock, "memories"))
            rows.append([f"``{clock}``" if corner == CORNERS[0] else "", corner, f"{count:,}", f"{low:.1f}",
                         f"{mean:.1f}", f"{high:.1f}", f"{high - low:.1f}",
                         f"{memory[0]:.1f} to {memory[2]:.1f}" if memory else "--"])
    text += table(["Port", "Corner", "Sinks", "Min (ps)", "Mean (ps)", "Max (ps)", "Spread (ps)",
                   "Memories (ps)"], rows)
    text.append("")
    text.append(f"The slice (run {args.slice_run}) has this insertion delay from its clock ports to its registers, "
                "as its own tree report gives it. The top balances its branch to each slice against the mean.")
    text.append("")
    rows = []
    tree = read_slice_tree(args.slice_tree)
    for clock in ["core_clk", "fab_clk"]:
        for corner in CORNERS:
            count, low, mean, high = tree[(clock, corner)]
            rows.append([f"``{clock}``" if corner == CORNERS[0] else "", corner, f"{count:,}", f"{low:.1f}",
                         f"{mean:.1f}", f"{high:.1f}", f"{high - low:.1f}"])
    text += table(["Port", "Corner", "Sinks", "Min (ps)", "Mean (ps)", "Max (ps)", "Spread (ps)"], rows)
    text.append("")
    return text


def scan_table(args, sessions):
    _, slice_chains = sessions[("cmb_slice", "SS")]
    _, top_chains = sessions[("cmb_cache", "SS")]
    text = header(args, f"the final databases of runs {args.slice_run} and {args.top_run}")
    text.append("Each chain runs from ``scan_in[i]`` through a top segment and one slice chain to ``scan_out[i]``. "
                "The flops of each tree and the lock-up latches are counted along the traced chain.")
    text.append("")
    rows = []
    lengths = []
    for start in sorted(top_chains, key=index_of):
        end, latches, counts, passed = top_chains[start]
        if len(passed) != 2:
            sys.exit(f"integration_tables: {start} passes {len(passed) // 2} slice chains")
        inner = slice_chains.get(f"scan_in[{passed[1]}]")
        if inner is None:
            sys.exit(f"integration_tables: no slice chain {passed[1]}")
        _, inner_latches, inner_counts, _ = inner
        total = {tree: counts.get(tree, 0) + inner_counts.get(tree, 0) for tree in TREES}
        length = sum(total.values())
        lengths.append(length)
        rows.append([f"{start} to {end}", f"{passed[0]} chain {passed[1]}",
                     *[str(total[tree]) for tree in TREES], str(length), str(latches + inner_latches)])
    text += table(["Ports", "Slice chain", "host_clk", "core_clk", "fab_clk", "Flops", "Lock-up latches"], rows)
    text.append("")
    spread = f"{min(lengths):,}" if min(lengths) == max(lengths) else f"{min(lengths):,} to {max(lengths):,}"
    text.append(f"The {len(lengths)} chains hold {sum(lengths):,} flops, {spread} each, so one load takes "
                f"{max(lengths):,} shift cycles, {max(lengths) / 100.0:.1f} us at 100 MHz.")
    text.append("")
    return text


def views_table(args):
    text = header(args, "the hand-off manifests")
    rows = []
    for level in ["cmb_slice", "cmb_cache"]:
        path = os.path.join(args.handoff, level, "manifest.txt")
        if not os.path.isfile(path):
            sys.exit(f"integration_tables: missing {path}")
        with open(path) as source:
            lines = source.read().splitlines()
        info = dict(line.split(None, 1) for line in lines[:3])
        table_start = next(index for index, line in enumerate(lines) if line.startswith("file "))
        for line in lines[table_start + 1:]:
            words = line.split()
            if len(words) < 6:
                continue
            name, view, scope, _, target = words[:5]
            rows.append([f"``{name}``", view, scope, f"``{target}``", info["run"], info["commit"]])
    text.append("The views lie in ``build/handoff/<level>/`` with a manifest that also gives a digest of each "
                "file.")
    text.append("")
    text += table(["File", "View", "Corner or mode", "Target", "Run", "Commit"], rows)
    text.append("")
    return text


def power_config(path):
    # The [power] table of the configuration and of the files it includes,
    # with the configuration's own variables put into the included names
    with open(path, "rb") as source:
        config = tomllib.load(source)
    power = dict(config.get("power", {}))
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        for name, value in config.get("vars", {}).items():
            include = include.replace(f"${name}", value)
        with open(include, "rb") as source:
            power.update(tomllib.load(source).get("power", {}))
    return power


def power_table(args):
    power = power_config(args.signoff)
    text = header(args, "the top's sign-off configuration")
    text.append("Static IR analysis takes a supply source at each of these points, one set per "
                "rail, and adds the memory power below to the cell power of the workload run.")
    text.append("")
    rows = []
    for rail, points in sorted(power["sources"].items()):
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        pitch_x = min(b - a for a, b in zip(xs, xs[1:])) if len(xs) > 1 else 0.0
        pitch_y = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.0
        layers = ", ".join(sorted({point[0] for point in points}))
        rows.append([rail, layers, str(len(points)), f"{pitch_x:g} x {pitch_y:g}",
                     f"({xs[0]:g}, {ys[0]:g})", f"({xs[-1]:g}, {ys[-1]:g})"])
    text += table(["Rail", "Layer", "Sources", "Pitch (um)", "First (um)", "Last (um)"], rows)
    text.append("")
    text.append("The memory power taken for the analysis is this.")
    text.append("")
    rows = [[f"``{name}``", f"{value:g} mW"] for name, value in sorted(power["macro_mw"].items())]
    text += table(["Memory", "Power each"], rows)
    text.append("")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--slice-tree", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off configuration of the top")
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sessions = {}
    sessions[("cmb_slice", "SS")] = read_session(os.path.join(args.sessions, "cmb_slice_SS.txt"))
    for corner in CORNERS:
        sessions[("cmb_cache", corner)] = read_session(os.path.join(args.sessions, f"cmb_cache_{corner}.txt"))

    os.makedirs(args.out, exist_ok=True)
    for name, text in [("clock_ports", clock_table(args, sessions)), ("scan_chains", scan_table(args, sessions)),
                       ("handoff_views", views_table(args)), ("power_sources", power_table(args))]:
        path = os.path.join(args.out, f"{name}.inc")
        with open(path, "w") as out:
            out.write("\n".join(text))
        print(f"integration_tables: wrote {path}")


if __name__ == "__main__":
    main()
