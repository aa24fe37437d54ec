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

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / mutation["file"]).write_text("".join(lines))
    print(args.out / mutation["file"])


if __name__ == "__main__":
    main()
