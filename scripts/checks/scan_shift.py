#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chains of the whole design, traced and shifted
# ----------------------------------------------------------------------------
"""Each scan output must repeat the bits shifted in, delayed by the length
of its chain as traced in the netlists."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
from checklib import CheckError

TOP = "cmb_cache"
SLICE = "cmb_slice"
CHAINS = 16
SLICE_CHAINS = 2
MARGIN = 256

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Connectivity:
    """Loads of every net of one module, and the nets on every pin."""

    def __init__(self, module):
        self.module = module
        self.loads = {}
        self.pin_net = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    self.pin_net[(name, pin, index)] = bit
                    self.loads.setdefault(bit, []).append((cell, name, pin, index))
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                self.loads.setdefault(source, []).append(("assign", target, "A", 0))
        self.outputs = set(module.port_bits("output"))


def step(connectivity, net, instance_width):
    """From a net, through buffers, inverters and assigns, to the one scan
    element that it feeds: (kind, instance or port, inversions on the way)."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in connectivity.outputs and re.match(r"scan_out\[\d+\]$", current):
            found.append(("port", current, inversions, None))
        for cell, name, pin, index in connectivity.loads.get(current, []):
            if cell == "assign":
                frontier.append((name, inversions))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions, (name, "QN", 0)))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("latch", name, inversions, (name, "Q", 0)))
            elif cell == SLICE and pin == "scan_in":
                found.append(("slice", name, inversions, index))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = connectivity.pin_net.get((name, "Y", 0))
                if output is not None:
                    frontier.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    if len(found) != 1:
        names = ", ".join(item[1] for item in found[:3])
        raise CheckError(f"net {net} reaches {len(found)} scan elements{': ' + names if names else ''}")
    return found[0]


def trace(connectivity, start, slices):
    """Walks one chain from a net; returns flops, latches, inversions, the
    end port and the slices passed as (instance, chain)."""
    flops = latches = inversions = 0
    passed = []
    net = start
    for _ in range(200000):
        kind, item, inverted, onward = step(connectivity, net, None)
        inversions += inverted
        if kind == "port":
            return flops, latches, inversions, item, passed
        if kind == "flop":
            flops += 1
            inversions += 1
        elif kind == "latch":
            latches += 1
        elif kind == "slice":
            inner = slices.get(onward)
            if inner is None:
                raise CheckError(f"{item}.scan_in[{onward}] has no slice chain")
            flops += inner[0]
            latches += inner[1]
            inversions += inner[2]
            passed.append((item, onward))
            net = connectivity.pin_net.get((item, "scan_out", onward))
            if net is None:
                raise CheckError(f"{item}.scan_out[{onward}] is open")
            continue
        net = connectivity.pin_net.get(onward)
        if net is None:
            raise CheckError(f"{item} has no output net")
    raise CheckError(f"chain from {start} does not end")


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for path in [args.top, args.slice] + args.models + args.sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    # Slice chains, port to port
    slice_module = checklib.read_verilog(args.slice).get(SLICE)
    if slice_module is None:
        raise CheckError(f"{args.slice} holds no {SLICE}")
    inner = Connectivity(slice_module)
    slices = {}
    for chain in range(SLICE_CHAINS):
        flops, latches, inversions, end, _ = trace(inner, f"scan_in[{chain}]", {})
        if end != f"scan_out[{chain}]":
            raise CheckError(f"slice chain {chain} ends on {end}")
        slices[chain] = (flops, latches, inversions % 2)
    slice_flops = sum(1 for cell, _, _ in slice_module.instances if SCAN_FLOP.match(cell))

    # Top chains through one slice each
    top_module = checklib.read_verilog(args.top).get(TOP)
    if top_module is None:
        raise CheckError(f"{args.top} holds no {TOP}")
    outer = Connectivity(top_module)
    top_flops = sum(1 for cell, _, _ in top_module.instances if SCAN_FLOP.match(cell))
    slice_count = sum(1 for cell, _, _ in top_module.instances if cell == SLICE)
    lines = []
    longest = 0
    for chain in range(CHAINS):
        flops, latches, inversions, end, passed = trace(outer, f"scan_in[{chain}]", slices)
        via = "+".join(f"{name}.{index}" for name, index in passed) or "none"
        lines.append(f"chain {chain} {flops} {latches} {inversions % 2} {end} {via}")
        longest = max(longest, flops)
    lines.append(f"flops {top_flops + slice_count * slice_flops} {top_flops} {slice_count} {slice_flops}")
    with open(os.path.join(args.out, "chains.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")

    joined = os.path.join(args.out, "netlist.v")
    checklib.write_sim_netlist([args.top, args.slice], joined, args.models + args.sources)
    files = [os.path.abspath(path) for path in args.models + args.sources] + [os.path.abspath(joined)]
    files.append(f"+cycles={longest + MARGIN}")
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")
    print(f"prepare: longest chain {longest} flops, {longest + MARGIN} shift cycles")


def read_chains(path):
    chains = {}
    total = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 7 and words[0] == "chain":
                chains[int(words[1])] = {"flops": int(words[2]), "latches": int(words[3]),
                                         "invert": int(words[4]), "end": words[5], "via": words[6]}
            elif len(words) == 5 and words[0] == "flops":
                total = [int(word) for word in words[1:]]
            else:
                raise CheckError(f"{path}: unread line '{line.strip()}'")
    if len(chains) != CHAINS or total is None:
        raise CheckError(f"{path}: {len(chains)} chains of {CHAINS}")
    return chains, total


def measured_delay(inputs, outputs, window):
    """Shift by which the last bits of an output follow the input, either
    way up."""
    count = len(outputs)
    for delay in range(1, count - window + 1):
        for invert in (0, 1):
            if all(outputs[k] in "01" and int(outputs[k]) == int(inputs[k - delay]) ^ invert
                   for k in range(count - window, count)):
                return delay
    return None


def check(args, report):
    chains, total = read_chains(args.chains)
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    started = ended = False
    expected_cycles = None
    lags = None
    with open(args.log) as log:
        for line in log:
            if not line.startswith("SCAN"):
                continue
            words = line.split()
            if words[1] == "START" and len(words) == 4:
                started = True
                expected_cycles = int(words[3])
            elif words[1] == "END" and len(words) == 2:
                ended = True
            elif words[1] == "LAGS" and len(words) == 9 and words[2::2] == ["core", "host", "fab", "ps"]:
                lags = {name: int(value) for name, value in zip(("core", "host", "fab"), words[3:9:2])}
            elif len(words) == 4 and words[1].isdigit() and len(words[2]) == CHAINS and len(words[3]) == CHAINS:
                for chain in range(CHAINS):
                    inputs[chain].append(words[2][CHAINS - 1 - chain])
                    outputs[chain].append(words[3][CHAINS - 1 - chain].lower())
            else:
                raise CheckError(f"{args.log}: unread line '{line.strip()}'")
    if not started or not ended or len(inputs[0]) != expected_cycles:
        raise CheckError(f"{args.log}: the bench did not finish ({len(inputs[0])} cycles)")
    if lags is None:
        raise CheckError(f"{args.log}: the bench did not give its clock lags")
    for name, value in lags.items():
        report.figure(f"scan_{name}_clock_lag_ps", value)
    code = checklib.read_status(args.status)
    if code != 0:
        raise CheckError(f"simulator exit {code}")

    cycles = len(inputs[0])
    chained = 0
    for chain in range(CHAINS):
        entry = chains[chain]
        length = entry["flops"]
        chained += length
        report.figure(f"scan_chain_{chain}_flops", length)
        report.figure(f"scan_chain_{chain}_lockup_latches", entry["latches"])
        bad = []
        unknown = 0
        for k in range(length, cycles):
            bit = outputs[chain][k]
            if bit not in "01":
                unknown += 1
            elif int(bit) != int(inputs[chain][k - length]) ^ entry["invert"]:
                bad.append(k)
        shifted = cycles - length
        detail = f"{length} flops via {entry['via']} to {entry['end']}, {shifted} bits"
        if bad or unknown or shifted <= 0:
            delay = measured_delay(inputs[chain], outputs[chain], min(64, cycles // 2))
            detail += (f", {len(bad)} wrong and {unknown} unknown"
                       + (f", output follows the input {delay} cycles late" if delay else ""))
        passed = not bad and not unknown and shifted > 0 and entry["end"] == f"scan_out[{chain}]"
        report.check(f"scan_chain_{chain}", passed, detail)

    design_flops, top_flops, slice_count, slice_flops = total
    report.figure("scan_flops_chained", chained)
    report.figure("scan_flops_design", design_flops)
    report.figure("scan_shift_cycles", cycles)
    report.check("scan_all_flops_chained", chained == design_flops and slice_count == 8,
                 f"{chained} of {design_flops} scan flops ({top_flops} top, {slice_count} x {slice_flops} slice)")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("prepare")
    first.add_argument("--out", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--slice", required=True)
    first.add_argument("--models", nargs="+", required=True)
    first.add_argument("--sources", nargs="+", required=True)
    second = sub.add_parser("check")
    second.add_argument("--log", required=True)
    second.add_argument("--chains", required=True)
    second.add_argument("--status", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        checklib.prepare_only(lambda: prepare(args), "scan_shift_prepare")
    else:
        checklib.run(lambda report: check(args, report), "scan_shift")


if __name__ == "__main__":
    main()
