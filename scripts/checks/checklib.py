# ----------------------------------------------------------------------------
# checklib.py
# Readers and result lines shared by the checks
# ----------------------------------------------------------------------------

import re
import sys


# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------

class CheckError(Exception):
    """A check that cannot run: a missing file or a line it cannot read."""


class Report:
    def __init__(self):
        self.failed = 0
        self.checks = 0

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.3f}".rstrip("0").rstrip(".") if abs(value) < 1e6 else f"{value:.0f}"
        print(f"FIGURE {name} {value}", flush=True)

    def check(self, name, passed, detail):
        self.checks += 1
        if not passed:
            self.failed += 1
        print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {detail}", flush=True)

    def finish(self):
        if self.checks == 0:
            self.check("checks_run", False, "no check was made")
        return 1 if self.failed else 0


def run(main, name):
    """Runs main(report); a CheckError or a missing file fails the check."""
    report = Report()
    try:
        main(report)
    except (CheckError, OSError, ValueError) as error:
        report.check(name, False, f"cannot run: {error}")
    sys.exit(report.finish())


def prepare_only(step, name):
    """Runs a step that writes inputs for a tool; a failure prints its CHECK."""
    try:
        step()
    except (CheckError, OSError, ValueError) as error:
        print(f"CHECK {name} FAIL cannot run: {error}", flush=True)
        sys.exit(1)


def read_status(path):
    """Exit status that a make recipe wrote; lines starting with # are notes."""
    with open(path) as source:
        lines = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or not lines[0].lstrip("-").isdigit():
        raise CheckError(f"{path}: no exit status")
    return int(lines[0])


def open_text(path):
    if path.endswith(".gz"):
        import gzip
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# LEF: cell sizes
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    """Macro name -> (width, height, class) in um."""
    macros = {}
    for path in paths:
        name = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = [0.0, 0.0, "CORE"]
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif name and words[0] == "CLASS":
                    macros[name][2] = words[1].rstrip(";")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not macros:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return macros


# Cells with no logic function: taps, fillers and decaps
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ----------------------------------------------------------------------------
# DEF: outline, rows and components
# ----------------------------------------------------------------------------

def read_def(path, nets=False):
    """Die, rows and components (name -> master, x, y, orient) of a DEF."""
    design = {"components": {}, "rows": [], "die": None, "dbu": None, "name": None}
    section = None
    statement = ""
    with open_text(path) as source:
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
                    design["die"] = [float(value) for value in re.findall(r"-?\d+", stripped)][:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "NETS", "SPECIALNETS",
                                  "VIAS", "GROUPS", "NONDEFAULTRULES"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section != "COMPONENTS":
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"- (\S+) (\S+)", statement.strip())
            if not match:
                raise CheckError(f"{path}: unread component '{statement.strip()[:60]}'")
            entry = {"master": match.group(2), "x": None, "y": None, "orient": None}
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                entry["x"] = int(place.group(2)) / design["dbu"]
                entry["y"] = int(place.group(3)) / design["dbu"]
                entry["orient"] = place.group(4)
            design["components"][match.group(1).replace("\\", "")] = entry
            statement = ""
    if design["dbu"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    design["die"] = [value / design["dbu"] for value in design["die"]]
    return design


def core_box(design):
    """Bounding box of the rows in um; the die where there are none."""
    dbu = design["dbu"]
    boxes = []
    for row in design["rows"]:
        # ROW name site x y orient DO nx BY ny STEP sx sy
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = float(row[11]) / dbu, float(row[12]) / dbu
        boxes.append((x, y, x + count_x * max(step_x, 0.0), y + count_y * max(step_y, 0.0)))
    if not boxes:
        return list(design["die"])
    height = design.get("row_height", 0.27)
    return [min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[1] for b in boxes) + height]


def placed_box(entry, macros):
    width, height, _ = macros[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise CheckError(f"{path}: unread character '{match.group()}'")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """'4'b0101' -> ['1'b0', '1'b1', '1'b0', '1'b1']"""
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if any(c in "xz?" for c in digits):
        per = {2: 1, 8: 3, 16: 4}.get(base, 1)
        bits = "".join(c * per if c in "xz?" else format(int(c, base), f"0{per}b") for c in digits)
    else:
        bits = format(int(digits, base), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # (name, direction, msb, lsb)
        self.widths = {}          # net or port -> (msb, lsb)
        self.instances = []       # (cell, name, {pin: [bits]})
        self.assigns = []         # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        bits = []
        for name, kind, msb, lsb in self.ports:
            if direction is None or kind == direction:
                bits += self.bits(name) if msb is not None else [name]
        return bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise CheckError(f"{self.path}: expected '{value}' and read '{token[1]}' near token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.peek()[1] != ";":
            if self.peek()[0] == "end":
                raise CheckError(f"{self.path}: file ends inside a statement")
            self.position += 1
        self.position += 1

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    last = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= last else 1
                    return [f"{value}[{i}]" for i in range(first, last + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            return module.bits(value)
        if value == ")":
            return []
        raise CheckError(f"{self.path}: unread expression at '{value}'")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        header = []
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind in ("name", "escaped") and value not in ("input", "output", "inout", "wire", "logic"):
                    header.append(value)
            self.take(")")
        self.take(";")
        declared = {}
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise CheckError(f"{self.path}: no endmodule for {module.name}")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "reg", "tri"):
                self.take()
                msb = lsb = None
                if self.peek()[1] == "wire":
                    self.take()
                if self.peek()[1] == "[":
                    msb, lsb = self.range()
                while True:
                    name = self.take()[1]
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if value in ("input", "output", "inout"):
                        declared[name] = (value, msb, lsb)
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
                continue
            if value == "assign":
                self.take()
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    raise CheckError(f"{self.path}: assign of {len(rhs)} bits to {len(lhs)}")
                module.assigns.append((lhs, rhs))
                continue
            if kind in ("name", "escaped"):
                self.instance(module)
                continue
            raise CheckError(f"{self.path}: unread statement at '{value}' in {module.name}")
        for name in header or declared:
            if name not in declared:
                raise CheckError(f"{self.path}: port {name} of {module.name} has no direction")
            direction, msb, lsb = declared[name]
            module.ports.append((name, direction, msb, lsb))
        return module

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_verilog(path):
    """Module name -> Module of a structural netlist."""
    with open_text(path) as source:
        tokens = tokenize(source.read(), path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            raise CheckError(f"{path}: unread text '{parser.peek()[1]}' outside a module")
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Netlists for simulation
# ----------------------------------------------------------------------------

FLAVOUR = re.compile(r"^(\s*\\?[A-Za-z0-9_]+)_ASAP7_75t_(?:L|SL)(?=\s)", re.M)
CELL_USE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


def write_sim_netlist(netlists, out_path, model_files):
    """Joins netlists into one file for simulation. The kit models only the
    RVT flavour, and the three flavours share a function, so LVT and SLVT
    cells are renamed to their RVT twin. Fails on a cell without a model."""
    defined = set()
    for path in model_files:
        with open_text(path) as source:
            defined.update(MODULE.findall(source.read()))
    used = set()
    with open(out_path, "w") as out:
        for path in netlists:
            with open_text(path) as source:
                text = FLAVOUR.sub(r"\1_ASAP7_75t_R", source.read())
            defined.update(MODULE.findall(text))
            used.update(CELL_USE.findall(text))
            out.write(text)
            out.write("\n")
    used.discard("module")
    missing = sorted(used - defined)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {' '.join(missing[:6])}")
    return used
