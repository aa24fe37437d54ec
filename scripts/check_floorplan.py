#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Holds a placed DEF of cmb_slice or cmb_cache to the floorplan targets.

usage: check_floorplan.py --def PLACED.def --lef FILE.. [--floorplan FLOORPLAN.def]
                          [--settings SETTINGS.json] [--arrangement spine|compact]
"""

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

SLICE_UTILIZATION = 0.58
SLICE_UTILIZATION_TOLERANCE = 0.015
SLICE_ASPECT = 2.0
SLICE_ASPECT_TOLERANCE = 0.05
SLICE_STRIP_MAX = 30.0
SLICE_STRIP_CENTRE_COMPACT = 29.65
SLICE_CHAINS = 2
TOP_CHAINS = 16
CHANNEL_MAX = 10.0
MACRO_KEEPOUT = 1.0
STRIP_MIN = 26.0
STRIP_MAX = SLICE_STRIP_MAX + 2 * MACRO_KEEPOUT
STRIP_GAP = 5.0
SPINE_UTILIZATION_MAX = 0.50
TOP_LAYER = {"cmb_slice": "M6", "cmb_cache": "M7"}
LEGAL_ORIENTS = {"N", "S", "FN", "FS"}
VERTICAL_PIN_LAYERS = {"M3", "M5"}
HORIZONTAL_PIN_LAYERS = {"M4", "M6"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Cells that pass a scan bit straight on, with their input and output pins
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_CELLS = re.compile(r"^(BUF|HB|INV|ICG)")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Macro name -> (width, height, class) in um."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [0.0, 0.0, "CORE"]
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif name and words[0] == "CLASS":
                    macros[name][2] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_pin_span(paths, macro, prefix):
    """x range in um of the pins of one macro whose names start with prefix."""
    xs = []
    inside = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    inside = words[1] == macro
                elif inside and words[0] == "PIN":
                    pin = words[1]
                elif inside and words[0] == "RECT" and pin and pin.startswith(prefix):
                    xs += [float(words[1]), float(words[3])]
                elif inside and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return (min(xs), max(xs)) if xs else None


def read_pin_rows(paths, macro):
    """y range in um of one macro's memory pins and of its other signal pins."""
    ys = {"memory": [], "spine": []}
    inside = pin = None
    signal = False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    inside = words[1] == macro
                elif inside and words[0] == "PIN":
                    pin = words[1]
                    signal = False
                elif inside and pin and words[0] == "USE":
                    signal = words[1].rstrip(";") == "SIGNAL"
                elif inside and words[0] == "RECT" and pin and signal:
                    ys["memory" if pin.startswith("mem") else "spine"] += [float(words[2]), float(words[4])]
                elif inside and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return {side: (min(values), max(values)) for side, values in ys.items() if values}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, blockages, regions and nets of a DEF."""
    design = {"components": {}, "pins": {}, "blockages": [], "partial": [], "regions": {}, "nets": {}, "rows": []}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, text):
    dbu = design["dbu"]
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name = unescape(match.group(1))
            entry = {"master": match.group(2)}
            if place:
                entry["x"] = int(place.group(2)) / dbu
                entry["y"] = int(place.group(3)) / dbu
                entry["orient"] = place.group(4)
            region = re.search(r"\+ REGION (\S+)", text)
            entry["region"] = region.group(1) if region else None
            design["components"][name] = entry
    elif section == "PINS":
        match = re.match(r"- (\S+)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        if match and "+ SPECIAL" not in text:
            design["pins"][unescape(match.group(1))] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / dbu if place else None,
                "y": int(place.group(3)) / dbu if place else None,
            }
    elif section == "BLOCKAGES":
        if "PLACEMENT" in text:
            numbers = [int(value) / dbu for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
            partial = re.search(r"\+ PARTIAL (\S+)", text)
            if partial:
                design["partial"].append((float(partial.group(1)), numbers[:4]))
            else:
                design["blockages"].append(numbers[:4])
    elif section == "REGIONS":
        match = re.match(r"- (\S+)", text)
        numbers = [int(value) / dbu for value in re.findall(r"-?\d+", text.split(" ", 2)[2])][:4]
        design["regions"][match.group(1)] = numbers
    elif section == "NETS":
        match = re.match(r"- (\S+)", text)
        if match:
            terms = re.findall(r"\( (\S+) (\S+) \)", text)
            design["nets"][unescape(match.group(1))] = [(unescape(a), unescape(b)) for a, b in terms]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.results = []

    def add(self, name, passed, figure):
        self.results.append((name, passed, figure))

    def report(self):
        width = max(len(name) for name, _, _ in self.results)
        for name, passed, figure in self.results:
            print(f"{name:<{width}}  {'PASS' if passed else 'FAIL'}  {figure}")
        failed = sum(1 for _, passed, _ in self.results if not passed)
        print(f"{len(self.results) - failed} passed, {failed} failed")
        return failed == 0


def core_box(design):
    dbu = design["dbu"]
    xs, ys = [], []
    for row in design["rows"]:
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        count = int(row[7])
        step = float(row[11]) / dbu
        xs += [x, x + count * step]
        ys += [y]
    height = 0.27
    return [min(xs), min(ys), max(xs), max(ys) + height] if xs else [value / dbu for value in design["die"]]


def cell_box(component, macros):
    width, height, _ = macros[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


# Boxes that only touch share an edge up to the rounding of sums of DEF
# units in um, such as a cell in the band's last row under a channel
EDGE_UM = 1e-6


def overlap(a, b):
    return (a[0] < b[2] - EDGE_UM and a[2] > b[0] + EDGE_UM and
            a[1] < b[3] - EDGE_UM and a[3] > b[1] + EDGE_UM)


def is_macro(component, macros):
    return macros.get(component["master"], (0, 0, "CORE"))[2] == "BLOCK"


def check_orientation(design, macros, checks):
    bad = [f"{name} {entry['orient']}" for name, entry in design["components"].items()
           if is_macro(entry, macros) and entry.get("orient") not in LEGAL_ORIENTS]
    count = sum(1 for entry in design["components"].values() if is_macro(entry, macros))
    checks.add("macro orientation", not bad,
               f"{count} macros, turned: {', '.join(bad[:4]) or 'none'}")


def cell_areas(design, macros):
    """Core area, and the area of cells and of taps in it."""
    core = core_box(design)
    area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    taps = 0.0
    for entry in design["components"].values():
        width, height, kind = macros.get(entry["master"], (0, 0, "CORE"))
        if kind == "BLOCK":
            continue
        if entry["master"].startswith("TAPCELL"):
            taps += width * height
        else:
            cells += width * height
    return area, cells, taps


def check_keepouts(design, macros, checks):
    blocks = [cell_box(entry, macros) for entry in design["components"].values()
              if is_macro(entry, macros) and "x" in entry]
    near = 0
    for name, entry in design["components"].items():
        if is_macro(entry, macros) or "x" not in entry or entry["master"] not in macros:
            continue
        box = cell_box(entry, macros)
        grown = [box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001]
        for block in blocks:
            halo = [block[0] - MACRO_KEEPOUT, block[1] - MACRO_KEEPOUT,
                    block[2] + MACRO_KEEPOUT, block[3] + MACRO_KEEPOUT]
            if overlap(grown, halo) and not entry["master"].startswith("TAPCELL"):
                near += 1
                break
    checks.add("macro keep-out", near == 0, f"{near} cells within {MACRO_KEEPOUT} um of a macro")


def pin_edge(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def check_pin_layers(design, checks):
    die = [value / design["dbu"] for value in design["die"]]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = pin_edge(pin, die)
        allowed = VERTICAL_PIN_LAYERS if edge in ("north", "south") else HORIZONTAL_PIN_LAYERS
        if pin["layer"] not in allowed:
            wrong.append(f"{name} {pin['layer']} on {edge}")
    checks.add("pin layers", not wrong, f"{len(design['pins'])} pins, wrong: {', '.join(wrong[:4]) or 'none'}")


def check_settings(settings, level, checks):
    if settings is None:
        checks.add("routing layers", False, "no settings file")
        return
    limit = LAYERS.index(TOP_LAYER[level])
    top = settings["signal_layers"].split("-")[1]
    clock = settings["clock_layers"].split("-")[1]
    checks.add("routing layers", LAYERS.index(top) <= limit and LAYERS.index(clock) <= limit,
               f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, limit {TOP_LAYER[level]}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design):
        self.design = design
        self.pin_net = {}
        for net, terms in design["nets"].items():
            for term in terms:
                self.pin_net[term] = net

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def clock_root(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            terms = self.design["nets"][net]
            ports = [pin for inst, pin in terms if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [(inst, pin) for inst, pin in terms
                       if inst != "PIN" and pin in ("Y", "GCLK") and CLOCK_CELLS.match(self.master(inst))]
            if not drivers:
                return None
            inst, pin = drivers[0]
            net = self.pin_net.get((inst, "CLK" if pin == "GCLK" else "A"))
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, []) if inst != "PIN"]

    def follow(self, start_net, stop):
        """Elements met from a net: scan flops, lock-up latches and, at the end, the stop term."""
        order = []
        net = start_net
        visited = set()
        while net is not None:
            # Through the buffers and inverters that repair put on the way,
            # which may drive functional loads too, to the one scan load
            found = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                for term in self.design["nets"].get(current, []):
                    inst, pin = term
                    if stop(term):
                        found.append(("end", term, None))
                    elif inst == "PIN":
                        continue
                    elif pin == "SI" and self.master(inst).startswith("SDFH"):
                        found.append(("flop", inst, (inst, "QN")))
                    elif pin == "D" and self.master(inst).startswith("DLL"):
                        found.append(("latch", inst, (inst, "Q")))
                    elif pin == "A" and PASS_CELLS.match(self.master(inst)):
                        frontier.append(self.pin_net.get((inst, "Y")))
            if len(found) != 1:
                order.append(("open", f"{net} ({len(found)} scan loads)"))
                return order
            kind, item, step = found[0]
            order.append((kind, item))
            if kind == "end":
                return order
            net = self.pin_net.get(step)
        order.append(("open", "an unconnected output"))
        return order


def check_segment(netlist, order, first_tree):
    """Tree changes without a lock-up latch, and the last flop's name."""
    changes = 0
    missing = 0
    previous = None
    latch_seen = False
    last_flop = None
    for kind, item in order:
        if kind == "latch":
            latch_seen = True
        elif kind == "flop":
            tree = netlist.clock_root(item)
            if previous is not None and tree != previous:
                changes += 1
                if not latch_seen:
                    missing += 1
            previous = tree
            latch_seen = False
            last_flop = item
    if first_tree is not None and previous is not None and previous != first_tree:
        changes += 1
        if not latch_seen:
            missing += 1
    return changes, missing, last_flop


def check_chains(design, checks, level):
    netlist = Netlist(design)
    flops = {name for name, entry in design["components"].items() if entry["master"].startswith("SDFH")}
    chained = set()
    problems = []
    count = SLICE_CHAINS if level == "cmb_slice" else TOP_CHAINS
    total_latches = 0
    for chain in range(count):
        start = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            problems.append(f"scan_in[{chain}] open")
            continue
        if level == "cmb_slice":
            order = netlist.follow(start, lambda term, c=chain: term == ("PIN", f"scan_out[{c}]"))
            first_tree = None
        else:
            order = netlist.follow(start, lambda term: term[0] != "PIN" and term[1].startswith("scan_in")
                                   and netlist.master(term[0]) == "cmb_slice")
            first_tree = "core_clk"
        kind, end = order[-1]
        if kind != "end":
            problems.append(f"chain {chain} ends open at {end}")
        members = [item for kind, item in order if kind == "flop"]
        chained.update(members)
        total_latches += sum(1 for kind, _ in order if kind == "latch")
        changes, missing, last = check_segment(netlist, order, first_tree)
        if missing:
            problems.append(f"chain {chain}: {missing} of {changes} tree changes without a lock-up latch")
        if last and re.search(r"sync_stage\[0\]", last) and level == "cmb_slice":
            problems.append(f"chain {chain} ends on {last}")
    unchained = len(flops - chained)
    if unchained:
        problems.append(f"{unchained} scan flops on no chain")
    checks.add("scan chains", not problems,
               f"{count} chains, {len(chained)} flops, {total_latches} lock-up latches; "
               + ("; ".join(problems[:4]) if problems else "all stitched"))


# ----------------------------------------------------------------------------
# Level checks
# ----------------------------------------------------------------------------

def check_slice(design, macros, checks, floorplan, arrangement="spine"):
    die = [value / design["dbu"] for value in design["die"]]
    core = core_box(design)
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    checks.add("outline aspect", abs(aspect - SLICE_ASPECT) <= SLICE_ASPECT_TOLERANCE * SLICE_ASPECT,
               f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, {aspect:.2f}:1")

    if floorplan is not None:
        area, cells, _ = cell_areas(floorplan, macros)
        share = cells / area
        checks.add("outline utilization", abs(share - SLICE_UTILIZATION) <= SLICE_UTILIZATION_TOLERANCE,
                   f"{100 * share:.1f} % of {area:.0f} um2 (netlist with scan flops, no taps)")
    area, cells, taps = cell_areas(design, macros)
    checks.add("placed utilization", cells + taps <= 0.75 * area,
               f"{100 * (cells + taps) / area:.1f} % with taps and repair cells")

    pins = design["pins"]
    memory = {name: pin for name, pin in pins.items() if name.startswith("mem")}
    spine = {name: pin for name, pin in pins.items() if not name.startswith("mem")}
    wrong = [name for name, pin in memory.items() if pin_edge(pin, die) != "north"]
    wrong += [name for name, pin in spine.items() if pin_edge(pin, die) != "south"]
    xs = [pin["x"] for pin in memory.values()]
    span = max(xs) - min(xs) if xs else 0.0
    centre = (min(xs) + max(xs)) / 2 if xs else 0.0
    middle = (die[0] + die[2]) / 2

    # The compact arrangement moves the span into the west half
    if arrangement == "compact":
        middle = die[0] + SLICE_STRIP_CENTRE_COMPACT
    checks.add("pin sides", not wrong and memory and spine,
               f"{len(memory)} macro pins north, {len(spine)} spine pins south, wrong: {', '.join(wrong[:4]) or 'none'}")
    checks.add("macro pin strip", span <= SLICE_STRIP_MAX and abs(centre - middle) <= 1.0,
               f"{span:.1f} um wide, centre {centre - middle:+.2f} um off its place")


def check_top(design, macros, checks, slice_pins):
    components = design["components"]
    slices = sorted((entry["x"], entry["y"], name, entry) for name, entry in components.items()
                    if entry["master"] == "cmb_slice")
    widest = 0.0
    rows = {}
    for x, y, name, entry in slices:
        rows.setdefault(round(y, 2), []).append(cell_box(entry, macros))
    channels = []
    for boxes in rows.values():
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            gap = right[0] - left[2]
            widest = max(widest, gap)
            channels.append([left[2], max(left[1], right[1]), right[0], min(left[3], right[3])])
    checks.add("slice channels", len(slices) == 8 and widest <= CHANNEL_MAX,
               f"{len(slices)} slices, widest channel {widest:.1f} um")

    crowded = 0
    for name, entry in components.items():
        if is_macro(entry, macros) or "x" not in entry or entry["master"] not in macros:
            continue
        box = cell_box(entry, macros)
        if any(overlap(box, channel) for channel in channels):
            crowded += 1
    checks.add("channels hold no cells", crowded == 0, f"{crowded} top cells in channels")

    # Memory pairs face each other across their strip: west one MY (north row)
    # or R180 (south row), east one R0 or MX
    facing = []
    strips = []
    data = [(entry["x"], name, entry) for name, entry in components.items() if entry["master"] == "fakeram_256x128"]
    for x, name, entry in data:
        partner = min((other for other in data if other[1] != name and abs(other[2]["y"] - entry["y"]) < 1.0),
                      key=lambda other: abs(other[0] - x), default=None)
        if partner is None:
            facing.append(f"{name} alone")
            continue
        west = x < partner[0]
        if (west and entry["orient"] not in ("FN", "S")) or (not west and entry["orient"] not in ("N", "FS")):
            facing.append(f"{name} {entry['orient']}")
        if west:
            box = cell_box(entry, macros)
            strips.append([box[2], box[1], partner[0], box[3]])
    checks.add("memory pins face the strip", len(data) == 16 and not facing,
               f"{len(data)} data memories, wrong: {', '.join(facing[:4]) or 'none'}")

    # Each strip spans its slice's macro-edge pins and the memories' halos
    covered = []
    widths = [strip[2] - strip[0] for strip in strips]
    for x, y, name, entry in slices:
        box = cell_box(entry, macros)
        above = [strip for strip in strips if strip[0] > box[0] and strip[2] < box[2]
                 and (abs(strip[1] - box[3]) < STRIP_GAP or abs(strip[3] - box[1]) < STRIP_GAP)]
        if slice_pins is None or len(above) != 1:
            covered.append(f"{name} has {len(above)} strips")
            continue
        low, high = box[0] + slice_pins[0], box[0] + slice_pins[1]
        if low < above[0][0] or high > above[0][2]:
            covered.append(f"{name} pins {low:.1f}-{high:.1f}")
    checks.add("strips over macro pins", len(strips) == 8 and not covered
               and all(STRIP_MIN <= width <= STRIP_MAX for width in widths),
               f"{len(strips)} strips of {min(widths, default=0):.1f} to {max(widths, default=0):.1f} um, "
               f"wrong: {', '.join(covered[:4]) or 'none'}")

    # Beyond the slice rows, top cells stand only in the strips
    rows_low = min((entry["y"] for _, _, _, entry in slices), default=0.0)
    rows_high = max((cell_box(entry, macros)[3] for _, _, _, entry in slices), default=0.0)
    columns_low = min((entry["x"] for _, _, _, entry in slices), default=0.0)
    columns_high = max((cell_box(entry, macros)[2] for _, _, _, entry in slices), default=0.0)
    stray = 0
    outside = 0
    for name, entry in components.items():
        if is_macro(entry, macros) or "x" not in entry or entry["master"] not in macros:
            continue
        box = cell_box(entry, macros)
        if any(overlap(box, blockage) for blockage in design["blockages"]):
            stray += 1
        beyond = box[1] >= rows_high or box[3] <= rows_low
        if beyond and box[0] >= columns_low and box[2] <= columns_high and \
                not any(box[0] >= strip[0] and box[2] <= strip[2] for strip in strips):
            outside += 1
    checks.add("keep-outs hold no cells", stray == 0 and outside == 0,
               f"{stray} cells under blockages, {outside} in the macro rows outside the strips")

    # The spine band between the slice rows keeps room for its through wires
    north = [cell_box(entry, macros) for _, _, _, entry in slices if entry["orient"] == "N"]
    south = [cell_box(entry, macros) for _, _, _, entry in slices if entry["orient"] == "FS"]
    band = [columns_low, max((box[3] for box in south), default=0), columns_high, min((box[1] for box in north), default=0)]
    cells = 0.0
    for name, entry in components.items():
        if is_macro(entry, macros) or "x" not in entry or entry["master"] not in macros:
            continue
        box = cell_box(entry, macros)
        if overlap(box, band):
            cells += (box[2] - box[0]) * (box[3] - box[1])
    band_area = max(band[2] - band[0], 0) * max(band[3] - band[1], 0)
    share = cells / band_area if band_area else 1.0
    checks.add("spine band utilization", len(north) == 4 and len(south) == 4 and share <= SPINE_UTILIZATION_MAX,
               f"{100 * share:.1f} % of {band[2] - band[0]:.1f} x {band[3] - band[1]:.1f} um, "
               f"limit {100 * SPINE_UTILIZATION_MAX:.0f} %")

    # Reorder and per-tag memories west of the slices with their pins east
    west_memories = [(name, entry) for name, entry in components.items()
                     if entry["master"] in ("fakeram7_256x256", "fakeram_256x64")]
    turned = [f"{name} {entry['orient']}" for name, entry in west_memories
              if entry["orient"] not in ("FN", "S") or cell_box(entry, macros)[2] > columns_low]
    checks.add("west memories face east", len(west_memories) == 3 and not turned,
               f"{len(west_memories)} memories, wrong: {', '.join(turned[:4]) or 'none'}")
    check_top_pin_sides(design, checks)


def check_top_pin_sides(design, checks):
    die = [value / design["dbu"] for value in design["die"]]
    pins = design["pins"]
    wrong = []
    for name, pin in pins.items():
        edge = pin_edge(pin, die) if pin["x"] is not None else None
        if name.startswith("host_") and edge != "west":
            wrong.append(name)
        if (name.startswith("axi_") or name.startswith("ahb_")) and edge != "east":
            wrong.append(name)
    checks.add("pin sides", not wrong, f"{len(pins)} pins, wrong: {', '.join(wrong[:4]) or 'none'}")


# ----------------------------------------------------------------------------
# Compact top
# ----------------------------------------------------------------------------

def slice_rows(design, macros):
    """Slices by row, south row first, each row west to east."""
    rows = {}
    for name, entry in design["components"].items():
        if entry["master"] == "cmb_slice" and "x" in entry:
            rows.setdefault(round(entry["y"], 2), []).append((entry["x"], name, entry, cell_box(entry, macros)))
    return [sorted(row, key=lambda item: item[0]) for _, row in sorted(rows.items())]


def placed_rows(box, orient, span):
    """y range of a pin span of the slice's frame as placed."""
    if orient in ("N", "FN"):
        return box[1] + span[0], box[1] + span[1]
    return box[3] - span[1], box[3] - span[0]


def check_top_compact(design, macros, checks, slice_pins, pin_rows):
    die = [value / design["dbu"] for value in design["die"]]
    components = design["components"]
    rows = slice_rows(design, macros)
    slices = [item for row in rows for item in row]
    south = rows[0] if rows else []
    north = rows[-1] if len(rows) > 1 else []
    cells = [cell_box(entry, macros) for entry in components.values()
             if not is_macro(entry, macros) and "x" in entry and entry["master"] in macros]

    # Slice channels
    channels = []
    for row in rows:
        for (_, _, _, left), (_, _, _, right) in zip(row, row[1:]):
            channels.append([left[2], max(left[1], right[1]), right[0], min(left[3], right[3])])
    widths = [channel[2] - channel[0] for channel in channels]
    crowded = sum(1 for box in cells if any(overlap(box, channel) for channel in channels))
    checks.add("slice channels", [len(row) for row in rows] == [4, 4] and crowded == 0
               and all(0 <= width <= CHANNEL_MAX for width in widths),
               f"{len(slices)} slices in rows of {' and '.join(str(len(row)) for row in rows) or 'none'}, "
               f"widest channel {max(widths, default=0):.1f} um, {crowded} top cells in channels")

    # Only the row's own slices between its ends
    intruders = []
    for row in rows:
        own = {name for _, name, _, _ in row}
        span = [row[0][3][0], min(box[1] for *_, box in row), row[-1][3][2], max(box[3] for *_, box in row)]
        for name, entry in components.items():
            if name not in own and "x" in entry and is_macro(entry, macros) and overlap(cell_box(entry, macros), span):
                intruders.append(name)
    checks.add("no memory between slices", len(rows) == 2 and not intruders,
               f"{len(rows)} slice rows, macros inside: {', '.join(intruders[:4]) or 'none'}")

    # Spine edges face the bands, memory edges the memory row
    turned = []
    if "memory" not in pin_rows or "spine" not in pin_rows:
        turned.append("slice view without pins")
    for row, orient, toward in ((south, "N", "north"), (north, "S", "south")):
        for _, name, entry, box in row:
            if entry["orient"] != orient:
                turned.append(f"{name} {entry['orient']}")
            if "memory" not in pin_rows or "spine" not in pin_rows:
                continue
            middle = (box[1] + box[3]) / 2
            memory = placed_rows(box, entry["orient"], pin_rows["memory"])
            spine = placed_rows(box, entry["orient"], pin_rows["spine"])
            if toward == "north" and (memory[0] < middle or spine[1] > middle) or \
                    toward == "south" and (memory[1] > middle or spine[0] < middle):
                turned.append(f"{name} memory pins away from the memory row")
    checks.add("slice orientation", len(south) == 4 and len(north) == 4 and not turned,
               f"{len(south)} south slices N, {len(north)} north slices S, wrong: {', '.join(turned[:4]) or 'none'}")

    # Memory pairs by the slice port that reads them, west one FN or S,
    # east one N or FS
    pin_net = Netlist(design).pin_net
    names = {name for _, name, _, _ in slices}
    data = {name: entry for name, entry in components.items() if entry["master"] == "fakeram_256x128" and "x" in entry}
    pairs = {}
    facing = []
    for name in sorted(data):
        readers = [inst for inst, pin in design["nets"].get(pin_net.get((name, "rd_out[0]")), [])
                   if inst in names and pin in ("mem0_rdata[0]", "mem1_rdata[0]")]
        if len(readers) != 1:
            facing.append(f"{name} read by {len(readers)} slices")
            continue
        pairs.setdefault(readers[0], []).append((data[name]["x"], name, data[name]))
    strips = {}
    for _, slice_name, _, _ in slices:
        pair = sorted(pairs.get(slice_name, []), key=lambda item: item[0])
        if len(pair) != 2:
            facing.append(f"{slice_name} reads {len(pair)} memories")
            continue
        (_, west_name, west), (_, east_name, east) = pair
        if west["orient"] not in ("FN", "S"):
            facing.append(f"{west_name} {west['orient']}")
        if east["orient"] not in ("N", "FS"):
            facing.append(f"{east_name} {east['orient']}")
        west_box, east_box = cell_box(west, macros), cell_box(east, macros)
        strips[slice_name] = [west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3])]

    # All in one row between the slice rows
    row_low = max((box[3] for *_, box in south), default=0.0)
    row_high = min((box[1] for *_, box in north), default=0.0)
    boxes = {name: cell_box(entry, macros) for name, entry in data.items()}
    facing += [f"{name} outside the memory row" for name, box in boxes.items()
               if box[1] < row_low or box[3] > row_high]
    if boxes and max(box[1] for box in boxes.values()) >= min(box[3] for box in boxes.values()):
        facing.append("memories in more than one row")
    checks.add("memory pins face the strip", len(data) == 16 and not facing,
               f"{len(data)} data memories between rows at {row_low:.2f} and {row_high:.2f} um, "
               f"wrong: {', '.join(facing[:4]) or 'none'}")

    # Each strip spans its slice's macro-edge pins as placed
    covered = []
    for _, name, entry, box in slices:
        strip = strips.get(name)
        if slice_pins is None or strip is None:
            covered.append(f"{name} has no strip" if strip is None else f"{name} has no macro pins")
            continue
        if entry["orient"] in ("S", "FN"):
            low, high = box[2] - slice_pins[1], box[2] - slice_pins[0]
        else:
            low, high = box[0] + slice_pins[0], box[0] + slice_pins[1]
        if low < strip[0] or high > strip[2]:
            covered.append(f"{name} pins {low:.1f}-{high:.1f}")
    widths = [strip[2] - strip[0] for strip in strips.values()]
    checks.add("strips over macro pins", len(strips) == 8 and not covered
               and all(STRIP_MIN <= width <= STRIP_MAX for width in widths),
               f"{len(strips)} strips of {min(widths, default=0):.1f} to {max(widths, default=0):.1f} um, "
               f"wrong: {', '.join(covered[:4]) or 'none'}")

    # In the memory row top cells stand only in the strips
    columns_low = min((box[0] for *_, box in slices), default=0.0)
    columns_high = max((box[2] for *_, box in slices), default=0.0)
    memory_row = [columns_low, row_low, columns_high, row_high]
    stray = sum(1 for box in cells if any(overlap(box, blockage) for blockage in design["blockages"]))
    outside = sum(1 for box in cells if overlap(box, memory_row)
                  and not any(box[0] >= strip[0] and box[2] <= strip[2] for strip in strips.values()))
    checks.add("keep-outs hold no cells", stray == 0 and outside == 0,
               f"{stray} cells under blockages, {outside} in the memory row outside the strips")

    # Bands from the die edge to their slice row
    bands = {"south": [columns_low, die[1], columns_high, min((box[1] for *_, box in south), default=die[1])],
             "north": [columns_low, max((box[3] for *_, box in north), default=die[3]), columns_high, die[3]]}
    shares = []
    for side, band in bands.items():
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells if overlap(box, band))
        band_area = max(band[2] - band[0], 0) * max(band[3] - band[1], 0)
        share = area / band_area if band_area else 1.0
        shares.append((side, share, band))
    checks.add("band utilization", len(south) == 4 and len(north) == 4
               and all(share <= SPINE_UTILIZATION_MAX for _, share, _ in shares),
               ", ".join(f"{side} {100 * share:.1f} % of {band[2] - band[0]:.1f} x {band[3] - band[1]:.1f} um"
                         for side, share, band in shares) + f", limit {100 * SPINE_UTILIZATION_MAX:.0f} %")

    # Reorder and per-tag memories west of the slices with their pins east,
    # clear of the host pins' rows
    host = [pin["y"] for name, pin in design["pins"].items() if name.startswith("host_") and pin["y"] is not None]
    west_memories = [(name, entry) for name, entry in components.items()
                     if entry["master"] in ("fakeram7_256x256", "fakeram_256x64") and "x" in entry]
    turned = []
    for name, entry in west_memories:
        box = cell_box(entry, macros)
        if entry["orient"] not in ("FN", "S") or box[2] > columns_low:
            turned.append(f"{name} {entry['orient']}")
        beside = sum(1 for y in host if box[1] <= y <= box[3])
        if beside:
            turned.append(f"{name} beside {beside} host pins")
    window = f"host pins at {min(host):.1f} to {max(host):.1f} um" if host else "no host pins"
    checks.add("west memories face east", len(west_memories) == 3 and not turned,
               f"{len(west_memories)} memories, {window}, wrong: {', '.join(turned[:4]) or 'none'}")
    check_top_pin_sides(design, checks)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--settings")
    parser.add_argument("--arrangement", choices=["spine", "compact"], default="spine")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    level = design.get("name")
    if level not in TOP_LAYER:
        sys.exit(f"check_floorplan: unknown design {level}")
    unknown = sorted({entry["master"] for entry in design["components"].values()} - set(macros))
    floorplan = read_def(args.floorplan) if args.floorplan else None
    settings = None
    if args.settings:
        with open(args.settings) as source:
            settings = json.load(source)

    checks = Checks()
    checks.add("cell views", not unknown, f"masters without LEF: {', '.join(unknown[:4]) or 'none'}")
    check_orientation(design, macros, checks)
    check_keepouts(design, macros, checks)
    check_pin_layers(design, checks)
    check_settings(settings, level, checks)
    if level == "cmb_slice":
        check_slice(design, macros, checks, floorplan, args.arrangement)
    elif args.arrangement == "compact":
        check_top_compact(design, macros, checks, read_pin_span(args.lef, "cmb_slice", "mem"),
                          read_pin_rows(args.lef, "cmb_slice"))
    else:
        check_top(design, macros, checks, read_pin_span(args.lef, "cmb_slice", "mem"))
    check_chains(design, checks, level)
    print(f"check_floorplan: {level} from {args.def_file}")
    sys.exit(0 if checks.report() else 1)


if __name__ == "__main__":
    main()
