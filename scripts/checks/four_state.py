#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py
# Control outputs of cmb_cache known after reset
# ----------------------------------------------------------------------------
"""The simulator's errors arrive as 'SIMERROR <ns> <text>' lines."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
from checklib import CheckError

# Outputs that a partner acts on in any cycle: the handshakes and the AHB
# response. The fields that travel with a valid (completion data, tag, status,
# poison, attributes, traffic class, lower address, byte count, sop, eop,
# last, AR address and ID), AHB read data and the scan outputs are payload.
CONTROL_OUTPUTS = [
    "host_req_ready", "host_wn_ready", "host_cpl_valid",
    "axi_arvalid", "axi_rready", "ahb_hreadyout", "ahb_hresp",
]

# The bench checks from 30 ns into the reset; errors before that come from
# logic that runs from X until the reset reaches it
CHECK_START_NS = 30.0


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    files = []
    for path in args.sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
        files.append(os.path.abspath(path))
    if args.netlists:
        for path in args.netlists + args.models:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        joined = os.path.join(args.out, "netlist.v")
        used = checklib.write_sim_netlist(args.netlists, joined, args.models + args.sources)
        files = [os.path.abspath(path) for path in args.models] + files + [os.path.abspath(joined)]
        print(f"prepare: {len(used)} cell types in {' '.join(args.netlists)}")
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")


def check(args, report):
    label = args.label
    outputs = {}
    opens = {}
    firsts = []
    ended = False
    with open(args.log) as log:
        for line in log:
            if not line.startswith("FOURSTATE"):
                continue
            words = line.split()
            if len(words) == 5 and words[1] == "OUTPUT":
                outputs[words[2]] = (int(words[3]), int(words[4]))
            elif len(words) == 4 and words[1] == "OPEN":
                opens[words[2]] = float(words[3])
            elif len(words) == 5 and words[1] == "FIRST":
                firsts.append(f"{words[2]}={words[3]} at {words[4]} ns")
            elif len(words) == 2 and words[1] == "END":
                ended = True
            else:
                raise CheckError(f"{args.log}: unread line '{line.strip()}'")
    if not ended:
        raise CheckError(f"{args.log}: the bench did not finish")
    missing = [name for name in CONTROL_OUTPUTS if name not in outputs]
    extra = [name for name in outputs if name not in CONTROL_OUTPUTS]
    if missing or extra:
        raise CheckError(f"bench outputs differ from the list: missing {missing}, extra {extra}")

    early = 0
    late = []
    with open(args.errors) as errors:
        for line in errors:
            match = re.match(r"SIMERROR (\S+) (.*)", line.strip())
            if not match:
                raise CheckError(f"{args.errors}: unread line '{line.strip()}'")
            if match.group(1) != "unknown" and float(match.group(1)) < CHECK_START_NS:
                early += 1
            else:
                late.append(f"{match.group(2)} at {match.group(1)} ns")
    code = checklib.read_status(args.status)

    unknown = 0
    for name in CONTROL_OUTPUTS:
        count, samples = outputs[name]
        if samples == 0:
            raise CheckError(f"{name} was never sampled")
        report.figure(f"{label}_{name}_unknown_samples", count)
        unknown += count
    for name, value in opens.items():
        report.figure(f"{label}_{name}_open_ns", value)
    report.figure(f"{label}_errors_before_check", early)
    report.figure(f"{label}_errors_in_check", len(late))

    report.check(f"{label}_control_known", unknown == 0,
                 f"{len(CONTROL_OUTPUTS)} control outputs, {unknown} unknown samples"
                 + (f"; first: {', '.join(firsts[:4])}" if firsts else ""))
    report.check(f"{label}_errors", not late,
                 f"{len(late)} errors from {CHECK_START_NS:g} ns on" + (f": {late[0]}" if late else ""))
    report.check(f"{label}_opened", all(value >= 0 for value in opens.values()) and len(opens) == 2,
                 ", ".join(f"{name} {value:g} ns after release" for name, value in opens.items()))
    allowed = 0 if early == 0 else 1
    report.check(f"{label}_exit", code in (0, allowed),
                 f"simulator exit {code}" + (f" with {early} errors before the check window" if early else ""))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("prepare")
    first.add_argument("--out", required=True)
    first.add_argument("--sources", nargs="+", required=True)
    first.add_argument("--netlists", nargs="*", default=[])
    first.add_argument("--models", nargs="*", default=[])
    second = sub.add_parser("check")
    second.add_argument("--log", required=True)
    second.add_argument("--errors", required=True)
    second.add_argument("--status", required=True)
    second.add_argument("--label", default="four_state")
    args = parser.parse_args()
    if args.command == "prepare":
        checklib.prepare_only(lambda: prepare(args), "four_state_prepare")
    else:
        checklib.run(lambda report: check(args, report), args.label)


if __name__ == "__main__":
    main()
