#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py
# Hand-off views of one level and their manifest
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import shutil
import sys

NOTES = {
    "database": "routed and filled database",
    "gds": "layout",
    "lef": "abstract with pins, obstructions and supply pins",
    "liberty": "timing model",
    "netlist": "final netlist with the scan chains",
    "spef": "parasitics of the one extraction, which serves every corner",
    "sdc": "constraints with the port delays resolved on the final layout",
    "sdc-views": "functional constraints without driving cells, from which the timing models were written",
    "clock-tree": "insertion delay of each tree per corner, to which the top balances its branches",
}

GDS_NOTES = {
    "cmb_slice": "the slice's own cells; it holds no memory",
    "cmb_cache": "merged with the slice layout; the SRAM cells are empty, because the kit's SRAM abstracts have no layout",
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stage_hashes(path):
    """File digests recorded by a stage's input hash."""
    hashes = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 2 and len(words[0]) == 64:
                hashes[os.path.abspath(words[1])] = words[0]
    return hashes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--views", nargs="+", required=True,
                        help="level,kind,file,target,corner or mode")
    parser.add_argument("--stage-inputs", help="input hash of the stage that read --read-views")
    parser.add_argument("--read-views", nargs="*", default=[])
    args = parser.parse_args()

    # Views that the top's final stage read must be these very files
    if args.stage_inputs:
        recorded = stage_hashes(args.stage_inputs)
        for path in args.read_views:
            key = os.path.abspath(path)
            if key not in recorded:
                sys.exit(f"handoff: {path} is not an input of {args.stage_inputs}")
            if recorded[key] != digest(path):
                sys.exit(f"handoff: {path} differs from the copy that the top's stages read")

    rows = []
    for view in args.views:
        level, kind, path, target, scope = view.split(",")
        if not os.path.isfile(path):
            sys.exit(f"handoff: missing {path}")
        name = os.path.basename(path)
        if kind == "sdc-views":
            name = f"{level}.views.sdc"
        elif kind == "clock-tree":
            name = f"{level}.tree.rpt"
        shutil.copyfile(path, os.path.join(args.out, name))
        note = GDS_NOTES[level] if kind == "gds" else NOTES[kind]
        rows.append((name, kind, scope.replace("+", ","), f"make {target}", digest(path)[:16], note))

    columns = ("file", "view", "corner_or_mode", "target", "sha256", "contents")
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns) - 1)]
    with open(os.path.join(args.out, "manifest.txt"), "w") as out:
        out.write(f"level  {args.views[0].split(',')[0]}\n")
        out.write(f"commit {args.commit}\n")
        out.write(f"run    {args.run}\n")
        if args.stage_inputs:
            out.write("slice  views identical to those read by the top's final stage\n")
        out.write("\n")
        for row in [columns] + rows:
            out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1] + "\n")
    print(f"handoff: {len(rows)} views in {args.out}")


if __name__ == "__main__":
    main()
