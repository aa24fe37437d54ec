#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py
# Copies one RTL file with one surviving mutation applied
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

# Each mutation replaces exactly one line
MUTATIONS = {
    "m27": {
        "file": "cmb_slice_pipe.sv",
        "line": 563,
        "old": "  assign idle = ~d_valid_q & (fill_state_q == FILL_IDLE) & ~done_valid & ~second_q;\n",
        "new": "  assign idle = 1'b1 & ~done_valid & ~second_q;\n",
    },
    # Top mutant 93: the splitter's ready held at 1. The copy is renamed so
    # that it can stand beside the splitter in one proof.
    "m93": {
        "file": "cmb_splitter.sv",
        "line": 289,
        "old": "  assign ready      = (holdoff_q == 3'(HOLDOFF));\n",
        "new": "  assign ready      = 1'b1;\n",
        "rename": ("module cmb_splitter\n", "module cmb_splitter_m93\n", "cmb_splitter_m93.sv"),
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTATIONS))
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    mutation = MUTATIONS[args.mutant]
    lines = (args.rtl / mutation["file"]).read_text().splitlines(keepends=True)
    index = mutation["line"] - 1
    if lines[index] != mutation["old"]:
        sys.exit(f"{mutation['file']}:{mutation['line']} no longer holds the mutated line")
    lines[index] = mutation["new"]
    name = mutation["file"]
    if "rename" in mutation:
        old, new, name = mutation["rename"]
        if lines.count(old) != 1:
            sys.exit(f"{mutation['file']} does not declare its module once as expected")
        lines[lines.index(old)] = new

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / name).write_text("".join(lines))
    print(args.out / name)


if __name__ == "__main__":
    main()
