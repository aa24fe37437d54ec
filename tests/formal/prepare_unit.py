#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare_unit.py
# Ungates clocks and exposes the state of one unit
# ----------------------------------------------------------------------------

# Reads the flattened RTLIL of one copy of the unit and writes it back with
#  - every flop on a clock gate output moved to the gate's input clock, with
#    the gate's enable (ENA or SE) as its clock enable,
#  - one output port, formal_state, that holds every flop output,
#  - the module renamed.
#  - one output port, formal_probe, that holds the named internal nets.
# The maps of both ports are written as SystemVerilog localparams, one offset
# and one width per flop (S_, W_) or net (P_, PW_), named after it.

import argparse
import pathlib
import re
import sys


def parse_cells(lines):
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell (\S+) (\S+)$", lines[index])
        if match:
            start = index
            while lines[index].strip() != "end":
                index += 1
            cells.append((start, index, match.group(1), match.group(2)))
        index += 1
    return cells


def connections(lines, start, end):
    ports = {}
    for line in lines[start + 1:end]:
        match = re.match(r"\s*connect \\(\S+) (.+)$", line)
        if match:
            ports[match.group(1)] = match.group(2).strip()
    return ports


def local_name(cell_name):
    name = cell_name
    for prefix in ("$driver$", "\\"):
        if name.startswith(prefix):
            name = name[len(prefix):]
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtlil_in", type=pathlib.Path)
    parser.add_argument("rtlil_out", type=pathlib.Path)
    parser.add_argument("module")
    parser.add_argument("state_map", type=pathlib.Path)
    parser.add_argument("--probe", action="append", default=[])
    args = parser.parse_args()

    # The unit comes first, the clock gate box after it
    lines = args.rtlil_in.read_text().splitlines()
    first_end = lines.index("end")
    lines = lines[:first_end + 1]
    cells = parse_cells(lines)

    # Clock gates
    gates = {}
    for start, end, cell_type, name in cells:
        if cell_type == "\\ICGx1_ASAP7_75t_R":
            ports = connections(lines, start, end)
            gates[ports["GCLK"]] = (ports["CLK"], ports["ENA"], ports["SE"])

    # Flops
    wires = []
    extra = []
    edits = {}
    flops = []
    serial = 0
    for start, end, cell_type, name in cells:
        if cell_type not in ("$dff", "$dffe"):
            if cell_type.startswith("$") and ("dff" in cell_type or "latch" in cell_type):
                sys.exit(f"unexpected storage cell {cell_type} {name}")
            continue
        ports = connections(lines, start, end)
        width = int(re.search(r"parameter \\WIDTH (\d+)", "\n".join(lines[start:end])).group(1))
        flops.append((name, ports["Q"], width))
        if ports["CLK"] not in gates:
            continue
        if cell_type != "$dff":
            sys.exit(f"gated flop with its own enable: {name}")
        clock, enable, scan = gates[ports["CLK"]]
        serial += 1
        enable_wire = f"$formal$gate_enable${serial}"
        wires.append(f"  wire {enable_wire}")
        extra += [
            f"  cell $or $formal$gate_or${serial}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {enable}",
            f"    connect \\B {scan}",
            f"    connect \\Y {enable_wire}",
            "  end",
        ]
        block = [f"  cell $dffe {name}"]
        for line in lines[start + 1:end]:
            if re.match(r"\s*connect \\CLK ", line):
                block.append(f"    connect \\CLK {clock}")
                block.append(f"    connect \\EN {enable_wire}")
            else:
                block.append(line)
        block.insert(1, "    parameter \\EN_POLARITY 1")
        block.append("  end")
        edits[start] = (end, block)

    # Remove the gate cells, whose outputs now drive nothing
    for start, end, cell_type, name in cells:
        if cell_type == "\\ICGx1_ASAP7_75t_R":
            while lines[start - 1].lstrip().startswith("attribute "):
                start -= 1
            edits[start] = (end, [])

    # State port, first flop in the lowest bits
    flops.sort(key=lambda flop: flop[0])
    offset = 0
    state_map = []
    seen = set()
    for name, q, width in flops:
        label = local_name(name)
        if label in seen:
            sys.exit(f"two flops map to {label}")
        seen.add(label)
        state_map.append(f"localparam int S_{label} = {offset};")
        state_map.append(f"localparam int W_{label} = {width};")
        offset += width
    state_map.append(f"localparam int STATE_BITS = {offset};")

    # Probes, first net in the lowest bits
    widths = {}
    for line in lines:
        match = re.match(r"\s*wire (?:width (\d+) )?(?:(?:input|output|inout) \d+ )?(\S+)$", line)
        if match:
            widths[match.group(2)] = int(match.group(1) or 1)
    probe_offset = 0
    for net in args.probe:
        width = widths.get("\\" + net)
        if width is None:
            sys.exit(f"no net {net} in the unit")
        label = local_name(net)
        state_map.append(f"localparam int P_{label} = {probe_offset};")
        state_map.append(f"localparam int PW_{label} = {width};")
        probe_offset += width
    state_map.append(f"localparam int PROBE_BITS = {max(probe_offset, 1)};")

    port_numbers = [int(m.group(1)) for m in
                    (re.search(r" (?:input|output|inout) (\d+) ", line) for line in lines) if m]
    concat = " ".join(q for name, q, width in reversed(flops))
    wires.append(f"  wire width {offset} output {max(port_numbers) + 1} \\formal_state")
    extra += [
        f"  connect \\formal_state {{ {concat} }}",
    ]
    if args.probe:
        probes = " ".join("\\" + net for net in reversed(args.probe))
        wires.append(f"  wire width {probe_offset} output {max(port_numbers) + 2} \\formal_probe")
        extra.append(f"  connect \\formal_probe {{ {probes} }}")

    out = []
    index = 0
    module_seen = False
    while index < len(lines):
        if index in edits:
            end, block = edits[index]
            out += block
            index = end + 1
            continue
        line = lines[index]
        if line.startswith("module "):
            module_seen = True
            out.append(f"module \\{args.module}")
            out += wires
            index += 1
            continue
        if line == "end" and module_seen:
            out += extra
            out.append(line)
            break
        out.append(line)
        index += 1

    args.rtlil_out.write_text("\n".join(out) + "\n")
    args.state_map.write_text("\n".join(state_map) + "\n")
    print(f"{args.module}: {len(flops)} flops, {serial} ungated, {offset} state bits")


if __name__ == "__main__":
    main()
