# ----------------------------------------------------------------------------
# picture.py
# Routed top layout picture with regions and units
# ----------------------------------------------------------------------------

"""Draws the routed top from its DEF with regions, macros and units.

KLayout draws the shapes. The names and the legend go into an MVG drawing of
the same size, which the image tool lays over them.
"""

import argparse
import collections

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

UNITS = [
    ("host interface", ("u_host",), 0x2CA02C),
    ("command FIFO", ("u_cmd_fifo",), 0x98DF8A),
    ("splitter", ("u_splitter",), 0x1F77B4),
    ("tag state", ("u_tag_state",), 0x17BECF),
    ("reorder buffer", ("u_rob",), 0xEDC948),
    ("completion FIFO", ("u_cpl_fifo",), 0x9467BD),
    ("return net", ("u_return",), 0xFF7F0E),
    ("AXI4 read master", ("u_axi",), 0xD62728),
    ("registers", ("u_regs", "u_counters"), 0x8C564B),
    ("resets", ("u_reset", "u_enable_sync"), 0xE377C2),
]
CLOCK = ("clock tree buffers", 0x202020)
MACRO_NETS = ("slice and SRAM net buffers", 0x6B7FA3)
OTHER = ("other cells", 0xB8B8B8)

BACKGROUND = 0xFFFFFF
LINE = 0x8A8A8A
KEEPOUT = 0xE6E6E6
SLICE = (0xD3DAE4, 0x2B2B2B)
MEMORY = (0xF2DDB4, 0x6E5224)
OPAQUE = 0xFF000000

UNIT_OF_MODULE = {module: name for name, modules, _ in UNITS for module in modules}

MEMORY_ROLES = {"u_rob_ram": "reorder buffer"}

# Scan and clock pins join flops of every unit, and wide nets such as resets
# and enables reach most of the design, so neither carries a unit.
SKIPPED_PINS = {"SI", "SE", "CLK"}
WIDEST_NET = 48

# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "blockages": [], "nets": []}
    section = None
    pending = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        design["components"][words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]),
                                                          words[at + 5])
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                at = words.index("RECT")
                design["blockages"].append(db.Box(*[int(words[at + offset]) for offset in (2, 3, 6, 7)]))
            elif section == "NETS":
                # Connections come before the first "+" and may take more than
                # one line. The routing after them is not needed.
                if words[0] == "-":
                    pending = []
                    design["nets"].append(pending)
                    words = words[2:]
                if pending is None:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        pending = None
                        break
                    if word == "(" and words[index + 1] != "PIN":
                        pending.append((words[index + 1], words[index + 2]))
    return design


def placed_box(x, y, orient, size, dbu):
    width = round(size[0] * dbu)
    height = round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------


def spread(unit, frontier, nets_of, members):
    # Breadth first: each step, every cell next to the cells reached so far
    # takes the unit that most of its reached neighbours hold
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for net in nets_of[name]:
                for other in members[net]:
                    if other not in unit:
                        votes[other][unit[name]] += 1
        frontier = []
        for name, count in votes.items():
            unit[name] = count.most_common(1)[0][0]
            frontier.append(name)


def assign_units(cells, macros, nets):
    # Only registers keep their module path in the netlist. Every other cell
    # takes the unit of the registers that its signal nets reach first.
    unit = {}
    for name in cells:
        module = name.split(".", 1)[0]
        if name.startswith("clk"):
            unit[name] = CLOCK[0]
        elif "." in name and module in UNIT_OF_MODULE:
            unit[name] = UNIT_OF_MODULE[module]

    nets_of = collections.defaultdict(list)
    members = []
    for net in nets:
        reached = [inst for inst, pin in net if (inst in cells or inst in macros) and pin not in SKIPPED_PINS]
        if 1 < len(reached) <= WIDEST_NET:
            for inst in reached:
                nets_of[inst].append(len(members))
            members.append(reached)

    # Slices and memories take no unit, and what no register reaches is
    # spread from their pins afterwards
    for name in macros:
        unit[name] = MACRO_NETS[0]
    spread(unit, [name for name, found in unit.items() if found not in (CLOCK[0], MACRO_NETS[0])], nets_of,
           members)
    spread(unit, list(macros), nets_of, members)
    return {name: unit.get(name, OTHER[0]) for name in cells}


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------


class Shapes:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame if frame is not None else fill, width))
        return self.layout.layer(number, 0)

    def add(self, layer, box):
        self.top.shapes(layer).insert(box)

    def save(self, path, target, width, height):
        # Layers later in the list are drawn over earlier ones
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = OPAQUE | (BACKGROUND if fill is None else fill)
            node.frame_color = OPAQUE | frame
            node.dither_pattern = 1 if fill is None else 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        scale = self.layout.dbu
        box = db.DBox(target.left * scale, target.bottom * scale, target.right * scale, target.top * scale)
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)


# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------


class Labels:
    def __init__(self, target, width, height):
        self.target = target
        self.scale = width / target.width()
        self.lines = [f"viewbox 0 0 {width} {height}", "stroke-antialias true", "text-antialias true"]

    def point(self, at):
        return ((at.x - self.target.left) * self.scale, (self.target.top - at.y) * self.scale)

    def text(self, string, at, size, anchor="middle", rotate=False, bold=False, halo=False, pixels=None):
        x, y = pixels if pixels else self.point(at)
        font = "DejaVu-Sans-Bold" if bold else "DejaVu-Sans"
        self.lines += ["push graphic-context", f"font '{font}'", f"font-size {size}", "fill '#000000'",
                       f"text-anchor {anchor}", f"translate {x:.1f},{y:.1f}"]
        if rotate:
            self.lines.append("rotate -90")
        if halo:
            self.lines.append("text-undercolor '#ffffffd8'")
        self.lines += [f"text 0,{0.36 * size:.1f} '{string}'", "pop graphic-context"]

    def rectangle(self, left, top, right, bottom, fill, frame):
        self.lines += ["push graphic-context", f"fill '#{fill:06x}'", f"stroke '#{frame:06x}'", "stroke-width 1",
                       f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}", "pop graphic-context"]

    def line(self, start, end):
        self.lines += ["push graphic-context", "stroke '#303030'", "stroke-width 1", "fill none",
                       f"line {start[0]:.1f},{start[1]:.1f} {end[0]:.1f},{end[1]:.1f}", "pop graphic-context"]

    def bracket(self, low, high, at):
        # A bar over a region's extent with ticks down to the die
        left, y = self.point(db.Point(low, at))
        right, _ = self.point(db.Point(high, at))
        self.line((left + 0.5, y), (right - 0.5, y))
        self.line((left + 0.5, y), (left + 0.5, y + 4))
        self.line((right - 0.5, y), (right - 0.5, y + 4))
        return y

    def save(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def quietest_spot(cells, band, length, step):
    # The stretch of the band's middle that holds the least cell area
    middle = band.center().y
    bins = collections.Counter()
    for box in cells:
        if abs(box.center().y - middle) < band.height() / 4:
            bins[box.center().x // step] += box.area()
    span = length // step + 1
    first = band.left // step + 5
    last = band.right // step - span - 5
    best = min(range(first, last + 1), key=lambda start: sum(bins[x] for x in range(start, start + span)))
    return db.Point(best * step + length // 2, middle)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slice", default="cmb_slice")
    parser.add_argument("--image", required=True)
    parser.add_argument("--labels", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--arrangement", choices=["spine", "compact"], default="spine")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = design["die"]
    um = dbu

    slices = {}
    memories = {}
    cells = {}
    for name, (master, x, y, orient) in design["components"].items():
        box = placed_box(x, y, orient, sizes[master], dbu)
        if master == args.slice:
            slices[name] = (box, orient)
        elif classes.get(master) == "BLOCK":
            memories[name] = box
        elif classes.get(master) == "CORE":
            cells[name] = box

    # Cells on signal nets only: fillers, decaps and taps have none
    connected = set(inst for net in design["nets"] for inst, _ in net)
    cells = {name: box for name, box in cells.items() if name in connected}
    unit = assign_units(cells, set(slices) | set(memories), design["nets"])
    counts = collections.Counter(unit.values())
    for name, count in counts.most_common():
        print(f"picture: {count:7d} cells  {name}")

    # ------------------------------------------------------------------------
    # Regions, from the slices as placed
    # ------------------------------------------------------------------------

    slice_boxes = [box for box, _ in slices.values()]
    north = [box for box, orient in slices.values() if orient == "N"]
    south = [box for box, orient in slices.values() if orient != "N"]
    west_edge = min(box.left for box in slice_boxes)
    east_edge = max(box.right for box in slice_boxes)
    spine = db.Box(west_edge, max(box.top for box in south), east_edge, min(box.bottom for box in north))
    west_region = db.Box(die.left, die.bottom, west_edge, die.top)
    east_region = db.Box(east_edge, die.bottom, die.right, die.top)
    rows = [db.Box(west_edge, die.bottom, east_edge, min(box.bottom for box in south)),
            db.Box(west_edge, max(box.top for box in north), east_edge, die.top)]

    # Each slice's strip lies between the two memories beyond its macro edge
    strips = []
    for box in slice_boxes:
        for row in rows:
            pair = sorted((memory for memory in memories.values()
                           if row.contains(memory.center()) and box.left <= memory.center().x <= box.right),
                          key=lambda memory: memory.left)
            if len(pair) == 2:
                strips.append(db.Box(pair[0].right, row.bottom, pair[1].left, row.top))

    # ------------------------------------------------------------------------
    # Frame of the image
    # ------------------------------------------------------------------------

    width = args.width
    side = 4 * um
    scale = width / (die.width() + 2 * side)
    title_height = round(26 / scale)
    legend_rows = 5
    legend_height = round((14 + 19 * legend_rows) / scale)
    target = db.Box(die.left - side, die.bottom - legend_height, die.right + side, die.top + title_height)
    height = round(target.height() * scale)

    # ------------------------------------------------------------------------
    # Shapes
    # ------------------------------------------------------------------------

    shapes = Shapes(dbu)
    keepout_layer = shapes.layer(KEEPOUT)
    unit_colours = {name: colour for name, _, colour in UNITS}
    unit_colours.update(dict([CLOCK, MACRO_NETS, OTHER]))
    unit_layers = {name: shapes.layer(colour) for name, colour in unit_colours.items()}
    region_layer = shapes.layer(None, LINE)
    memory_layer = shapes.layer(*MEMORY, 1)
    slice_layer = shapes.layer(*SLICE, 1)
    die_layer = shapes.layer(None, 0x303030, 2)

    for blockage in design["blockages"]:
        shapes.add(keepout_layer, blockage)
    for name, box in cells.items():
        shapes.add(unit_layers[unit[name]], box)
    for region in [west_region, east_region, spine] + strips:
        shapes.add(region_layer, region)
    for box in memories.values():
        shapes.add(memory_layer, box)
    for box in slice_boxes:
        shapes.add(slice_layer, box)
    shapes.add(die_layer, die)
    shapes.save(args.image, target, width, height)

    # ------------------------------------------------------------------------
    # Names
    # ------------------------------------------------------------------------

    labels = Labels(target, width, height)
    for name, (box, _) in slices.items():
        labels.text(name, box.center(), 14, bold=True)
    for name, box in memories.items():
        instance = name.split(".")[0]
        roles = [role for prefix, role in MEMORY_ROLES.items() if instance.startswith(prefix)]
        if roles and box.width() > 25 * um:
            labels.text(instance, box.center() - db.Vector(round(6 * um), 0), 11, rotate=True)
            labels.text(roles[0], box.center() + db.Vector(round(6 * um), 0), 11, rotate=True)
        else:
            labels.text(instance, box.center(), 11 if box.height() > 60 * um else 10, rotate=True)
    for strip in strips:
        labels.text("cell strip", strip.center(), 10, rotate=True, halo=True)

    spine_label = "spine band" if args.arrangement == "spine" else "memory row"
    spot = quietest_spot(cells.values(), spine, round(len(spine_label) * 7.5 / scale), um)
    labels.text(spine_label, spot, 12, halo=True)

    # The compact arrangement's bands lie beyond the slice rows
    if args.arrangement == "compact":
        rows_low = min(box.bottom for box, _ in slices.values())
        rows_high = max(box.top for box, _ in slices.values())
        middle = (die.left + die.right) // 2
        labels.text("south band", db.Point(middle, (die.bottom + rows_low) // 2), 12, halo=True)
        labels.text("north band", db.Point(middle, (rows_high + die.top) // 2), 12, halo=True)

    bar = die.top + round(7 / scale)
    y = labels.bracket(west_region.left, west_region.right, bar)
    labels.text("west region (host)", None, 12, anchor="start", pixels=(labels.point(die.p1)[0], y - 9))
    y = labels.bracket(east_region.left, east_region.right, bar)
    labels.text("east region (NoC)", None, 12, anchor="end", pixels=(labels.point(die.p2)[0], y - 9))

    # ------------------------------------------------------------------------
    # Legend
    # ------------------------------------------------------------------------

    entries = [(f"{name} ({', '.join(modules)})", colour, colour) for name, modules, colour in UNITS]
    entries += [(name, colour, colour) for name, colour in (CLOCK, MACRO_NETS, OTHER)]
    entries += [(f"hardened slice ({args.slice})", *SLICE), ("SRAM macro", *MEMORY),
                ("placement keep-out", KEEPOUT, KEEPOUT)]
    left = labels.point(die.p1)[0]
    top = labels.point(die.p1)[1] + 12
    column = (width - 2 * left) / 4
    for index, (text, fill, frame) in enumerate(entries):
        x = left + (index % 4) * column
        y = top + (index // 4) * 19
        labels.rectangle(x, y, x + 12, y + 12, fill, frame)
        labels.text(text, None, 11, anchor="start", pixels=(x + 17, y + 6))
    y = top + (len(entries) + 3) // 4 * 19
    labels.text("u_sdataN_0 and u_sdataN_1 hold the line data of slice N, u_rob_ram0 and u_rob_ram1 the "
                "reorder buffer, u_tag_ram the per-tag state", None, 11, anchor="start", pixels=(left, y + 6))
    labels.save(args.labels)


if __name__ == "__main__":
    main()
