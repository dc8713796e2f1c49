#!/usr/bin/env python3
"""Power of sign-off runs by unit, clock domain and kind, with an SRAM access estimate."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.005
KINDS = ["clock network", "registers", "combinational", "SRAM", "leakage"]
RUN_FIGURES = ["power_mw", "workload_ns", "workload_energy_nj"]


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def need_file(path):
    if not path.is_file():
        fail(f"{path}: missing")
    return path


# Run figures

def read_figures(run):
    path = need_file(run / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    values = {}
    for name in RUN_FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{path}: figure {name} missing")
        values[name] = float(value)
    if values["workload_ns"] <= 0:
        fail(f"{path}: workload_ns is {values['workload_ns']}")
    mode = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"\bmode (\S+?),", item.get("text", ""))
        if item.get("name") == "total" and match:
            mode = match.group(1)
    return values, mode


# Per-instance power

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(run):
    path = need_file(run / "power" / "instances.tsv")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            fail(f"{path}:1: header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Pin activity

ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = need_file(run / "activity" / "activity.tcl")
    activity = {}
    depth = 0
    with path.open() as script:
        for number, line in enumerate(script, start=1):
            text = line.strip()
            # Skip the loop at the end of the script that applies the table
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                continue
            if not text or text.startswith("#"):
                continue
            match = ACTIVITY_LINE.match(text)
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot parse {text[:120]!r}")
            if density < 0 or not 0 <= duty <= 1:
                fail(f"{path}:{number}: activity out of range {text[:120]!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if depth:
        fail(f"{path}: unbalanced braces at the end")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Mode constraints: port clocks, input clocks and held ports

def read_mode(run):
    path = need_file(run / "power" / "mode.sdc")
    clock_ports = {}
    input_clocks = defaultdict(set)
    held = {}
    text = path.read_text()
    for match in re.finditer(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]\s*$", text, re.M):
        clock_ports[match.group(1)] = match.group(2)
    for match in re.finditer(r"^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*"
                             r"\[get_ports \{(\S+)\}\]\s*$", text, re.M):
        input_clocks[match.group(2)].add(match.group(1))
    for match in re.finditer(r"^set_case_analysis ([01]) \[get_ports \{(\S+)\}\]\s*$", text, re.M):
        held[match.group(2)] = int(match.group(1))
    if not clock_ports:
        fail(f"{path}: no create_clock on a port")
    if not input_clocks:
        fail(f"{path}: no set_input_delay with a clock")
    return clock_ports, input_clocks, held


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}: cannot read Liberty near offset {position}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("s", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("p", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("s", match.group(3)))
    if position != len(text):
        fail(f"{path}: cannot read Liberty near offset {position}")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path.read_text(errors="replace"), path)
    count = len(tokens)

    def group_body(index, kind, args):
        group = {"type": kind, "args": args, "attrs": {}, "groups": []}
        while index < count:
            token = tokens[index]
            if token == ("p", "}"):
                return group, index + 1
            if token[0] != "s":
                index += 1
                continue
            name = token[1]
            index += 1
            if index < count and tokens[index] == ("p", ":"):
                value = tokens[index + 1][1] if index + 1 < count else ""
                group["attrs"][name] = value
                index += 2
            elif index < count and tokens[index] == ("p", "("):
                index += 1
                values = []
                part = None
                while index < count and tokens[index] != ("p", ")"):
                    if tokens[index] == ("p", ","):
                        values.append(part or "")
                        part = None
                    else:
                        part = (part or "") + tokens[index][1]
                    index += 1
                if part is not None:
                    values.append(part)
                index += 1
                if index < count and tokens[index] == ("p", "{"):
                    child, index = group_body(index + 1, name, values)
                    group["groups"].append(child)
                else:
                    group["attrs"].setdefault(name, values)
            if index < count and tokens[index] == ("p", ";"):
                index += 1
        return group, index

    top, _ = group_body(0, "file", [])
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "comb"
        self.clock_power = {}
        self.related = {}


def liberty_cells(library, macro):
    cells = {}
    for group in library["groups"]:
        if group["type"] != "cell":
            continue
        cell = Cell(group["args"][0])
        kinds = {child["type"] for child in group["groups"]}
        pins = []
        for child in group["groups"]:
            if child["type"] == "pin":
                pins.append((child["args"][0], child))
            elif child["type"] == "bus":
                pins.append((child["args"][0], child))
        for name, pin in pins:
            direction = pin["attrs"].get("direction", "")
            if direction in ("input", "output", "inout"):
                cell.direction[name] = direction
            if direction == "output" and "function" in pin["attrs"]:
                cell.functions[name] = pin["attrs"]["function"]
            for timing in pin["groups"]:
                if direction == "output" and timing["type"] == "timing" and "related_pin" in timing["attrs"]:
                    cell.related.setdefault(name, timing["attrs"]["related_pin"])
            if pin["attrs"].get("clock") == "true":
                cell.clock_pins.add(name)
                cell.clock_power[name] = [
                    (power["attrs"].get("when", ""), scalar_energy(power))
                    for power in pin["groups"] if power["type"] == "internal_power"]
        if macro:
            cell.kind = "macro"
            cell.group = group
        elif "clock_gating_integrated_cell" in group["attrs"]:
            cell.kind = "icg"
        elif kinds & {"ff", "ff_bank"}:
            cell.kind = "ff"
        elif kinds & {"latch", "latch_bank"}:
            cell.kind = "latch"
        elif not cell.direction:
            cell.kind = "fill"
        elif not any(direction == "output" for direction in cell.direction.values()):
            cell.kind = "antenna"
        elif all(cell.functions.get(pin) in ("0", "1") for pin, direction in cell.direction.items()
                 if direction == "output") and len(cell.direction) == len(cell.functions):
            cell.kind = "tie"
        cells[cell.name] = cell
    return cells


def scalar_energy(power, kind="rise_power"):
    tables = [group for group in power["groups"] if group["type"] == kind]
    if not tables:
        return 0.0
    numbers = [float(value) for text in tables[0]["attrs"].get("values", [])
               for value in text.replace(",", " ").split()]
    if len(numbers) != 1:
        return None
    return numbers[0]


def energy_unit(library, path):
    load = library["attrs"].get("capacitive_load_unit")
    voltage = library["attrs"].get("voltage_unit", "")
    scale = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}
    match = re.fullmatch(r"(\d+(?:\.\d*)?)V", voltage.strip())
    if not load or len(load) != 2 or load[1].lower() not in scale or not match:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    return float(load[0]) * scale[load[1].lower()] * float(match.group(1)) ** 2


def read_libraries(run):
    path = need_file(run / "power" / "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.M)
    if not match:
        fail(f"{path}: no library list")
    paths = [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]
    cells = {}
    macro_units = {}
    for library_path in paths:
        # The SRAM models are read from the run's own copies.
        is_macro = re.fullmatch(r"macro\d+\.lib", library_path.name) is not None
        if is_macro:
            library_path = run / "power" / library_path.name
        library = parse_liberty(need_file(library_path))
        found = liberty_cells(library, is_macro)
        if is_macro:
            unit = energy_unit(library, library_path)
            for name in found:
                macro_units[name] = unit
        cells.update(found)
    if not macro_units:
        fail(f"{path}: no power/macro*.lib in the library list")
    return cells, macro_units


# Liberty functions

def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"function {text!r} cannot be read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                fail(f"function {text!r} cannot be read")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token in inputs:
            node = ("pin", inputs.index(token))
        else:
            fail(f"function {text!r} names {token}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        fail(f"function {text!r} cannot be read")

    def value(node, row):
        kind = node[0]
        if kind == "pin":
            return (row >> node[1]) & 1
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - value(node[1], row)
        left, right = value(node[1], row), value(node[2], row)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return [value(tree, row) for row in range(1 << len(inputs))]


class Logic:
    """Truth tables of the combinational outputs of each cell."""

    def __init__(self, cells):
        self.cells = cells
        self.tables = {}

    def table(self, cell_name, output):
        key = (cell_name, output)
        if key not in self.tables:
            cell = self.cells[cell_name]
            inputs = sorted(pin for pin, direction in cell.direction.items() if direction == "input")
            self.tables[key] = (inputs, compile_function(cell.functions[output], inputs))
        return self.tables[key]

    def evaluate(self, cell_name, output, known):
        """The constant output under the known inputs, or None."""
        inputs, table = self.table(cell_name, output)
        values = set()
        for row, result in enumerate(table):
            if all((row >> index) & 1 == known[pin] for index, pin in enumerate(inputs) if pin in known):
                values.add(result)
                if len(values) > 1:
                    return None
        return values.pop() if values else None

    def sensitive(self, cell_name, output, pin, known):
        inputs, table = self.table(cell_name, output)
        bit = 1 << inputs.index(pin)
        for row, result in enumerate(table):
            if row & bit:
                continue
            if all((row >> index) & 1 == known[name] for index, name in enumerate(inputs)
                   if name in known and name != pin):
                if table[row | bit] != result:
                    return True
        return False


# Netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)"
                           r"|//[^\n]*|/\*.*?\*/|(\S)", re.S)


class Netlist:
    def __init__(self):
        self.net_ids = {}
        self.net_names = []
        self.driver = []
        self.loads = []
        self.ports = {}
        self.names = []
        self.cells = []
        self.pins = []
        self.index = {}

    def net(self, name):
        number = self.net_ids.get(name)
        if number is None:
            number = len(self.net_names)
            self.net_ids[name] = number
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
        return number


def read_netlist(run, top):
    path = need_file(run / "layout" / "final.v")
    text = path.read_text()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("id", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("id", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("const", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("num", match.group(4)))
        elif match.group(5) is not None:
            tokens.append(("p", match.group(5)))
    del text
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if position >= count or tokens[position][1] != value:
            near = tokens[position][1] if position < count else "end of file"
            fail(f"{path}: expected {value!r} near {near!r}")
        position += 1

    def reference():
        """One net: a name, a bit of a bus, or a constant."""
        nonlocal position
        kind, value = tokens[position]
        position += 1
        if kind == "const":
            if value not in ("1'b0", "1'b1"):
                fail(f"{path}: constant {value} in a connection")
            return [value]
        if kind != "id":
            fail(f"{path}: unexpected {value!r} in a connection")
        if position < count and tokens[position][1] == "[":
            high = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                low = int(tokens[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{value}[{high}]"]
        return [value]

    def expression():
        nonlocal position
        if tokens[position][1] == ")":
            return []
        if tokens[position][1] == "{":
            position += 1
            nets = []
            while tokens[position][1] != "}":
                nets.extend(reference())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return nets
        return reference()

    found_top = False
    while position < count:
        kind, word = tokens[position]
        if word == "module":
            if found_top or tokens[position + 1][1] != top:
                fail(f"{path}: module {tokens[position + 1][1]} besides the flat {top}")
            found_top = True
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif word in ("input", "output", "inout"):
            position += 1
            high = low = None
            if tokens[position][1] == "[":
                high, low = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                position += 5
            while True:
                name = tokens[position][1]
                position += 1
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                    range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    netlist.ports[bit] = word
                    number = netlist.net(bit)
                    if word == "input":
                        netlist.driver[number] = ("port", bit)
                    else:
                        netlist.loads[number].append(("port", bit))
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif word in ("wire", "supply0", "supply1", "tri"):
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif word == "assign":
            position += 1
            left = reference()
            expect("=")
            right = reference()
            expect(";")
            for target, source in zip(left, right):
                if netlist.ports.get(target) != "output":
                    fail(f"{path}: assign to {target}, which is not an output port")
                netlist.loads[netlist.net(target)].remove(("port", target))
                netlist.net_ids[target] = netlist.net(source)
                netlist.loads[netlist.net(source)].append(("port", target))
        elif word == "endmodule":
            position += 1
        elif kind == "id":
            cell = word
            name = tokens[position + 1][1]
            position += 2
            expect("(")
            pins = []
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                nets = expression()
                expect(")")
                pins.append((pin, [netlist.net(net) for net in nets]))
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            expect(";")
            if name in netlist.index:
                fail(f"{path}: instance {name} declared twice")
            netlist.index[name] = len(netlist.names)
            netlist.names.append(name)
            netlist.cells.append(cell)
            netlist.pins.append(pins)
        else:
            fail(f"{path}: unexpected {word!r}")
    if not found_top:
        fail(f"{path}: no module {top}")
    return netlist


def connect(netlist, cells):
    """Drivers and loads of every net, from the Liberty pin directions."""
    for number, name in enumerate(netlist.names):
        cell = cells.get(netlist.cells[number])
        if cell is None:
            fail(f"instance {name}: cell {netlist.cells[number]} is in no Liberty file the run read")
        for pin, nets in netlist.pins[number]:
            direction = cell.direction.get(pin)
            if direction is None:
                fail(f"instance {name}: cell {cell.name} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    if netlist.driver[net] is not None:
                        fail(f"net {netlist.net_names[net]} has two drivers")
                    netlist.driver[net] = (number, pin)
                else:
                    netlist.loads[net].append((number, pin))
    for name in ("1'b0", "1'b1"):
        if name in netlist.net_ids:
            netlist.driver[netlist.net_ids[name]] = ("const", name)


def pin_nets(netlist, instance, pin):
    for name, nets in netlist.pins[instance]:
        if name == pin:
            return nets
    return []


# Constants and clocks

def propagate_constants(netlist, cells, logic, held):
    constant = {}
    queue = []
    for port, value in held.items():
        if port not in netlist.net_ids:
            fail(f"mode constraints hold port {port}, which the netlist lacks")
        constant[netlist.net_ids[port]] = value
        queue.append(netlist.net_ids[port])
    for name, value in (("1'b0", 0), ("1'b1", 1)):
        if name in netlist.net_ids:
            constant[netlist.net_ids[name]] = value
            queue.append(netlist.net_ids[name])
    for number, cell_name in enumerate(netlist.cells):
        if cells[cell_name].kind == "tie":
            for pin, nets in netlist.pins[number]:
                for net in nets:
                    constant[net] = int(cells[cell_name].functions[pin])
                    queue.append(net)
    while queue:
        net = queue.pop()
        for load, _ in netlist.loads[net]:
            if load == "port":
                continue
            cell = cells[netlist.cells[load]]
            if cell.kind != "comb":
                continue
            known = {}
            for pin, nets in netlist.pins[load]:
                if cell.direction[pin] == "input" and nets and nets[0] in constant:
                    known[pin] = constant[nets[0]]
            for pin, nets in netlist.pins[load]:
                if cell.direction[pin] != "output" or not nets or nets[0] in constant:
                    continue
                value = logic.evaluate(cell.name, pin, known)
                if value is not None:
                    constant[nets[0]] = value
                    queue.append(nets[0])
    return constant


def trace_clocks(netlist, cells, logic, constant, clock_ports):
    """Clock ports carried by each net, and the cells on clock nets."""
    carried = defaultdict(set)
    on_clock = defaultdict(set)
    clock_pin = defaultdict(dict)
    queue = []
    for port in clock_ports:
        if port not in netlist.net_ids:
            fail(f"clock port {port} is not in the netlist")
        net = netlist.net_ids[port]
        carried[net].add(port)
        queue.append(net)
    while queue:
        net = queue.pop()
        clocks = carried[net]
        for load, pin in netlist.loads[net]:
            if load == "port":
                continue
            cell = cells[netlist.cells[load]]
            if cell.kind in ("ff", "latch", "macro"):
                if pin in cell.clock_pins:
                    clock_pin[load].setdefault(pin, set()).update(clocks)
                continue
            if cell.kind == "antenna":
                continue
            on_clock[load].update(clocks)
            known = {}
            for name, nets in netlist.pins[load]:
                if cell.direction[name] == "input" and nets and nets[0] in constant:
                    known[name] = constant[nets[0]]
            for output, nets in netlist.pins[load]:
                if cell.direction[output] != "output" or not nets or nets[0] in constant:
                    continue
                if cell.kind == "icg":
                    passes = pin in cell.clock_pins
                else:
                    passes = logic.sensitive(cell.name, output, pin, known)
                if passes and not clocks <= carried[nets[0]]:
                    carried[nets[0]].update(clocks)
                    queue.append(nets[0])
    return carried, on_clock, clock_pin


# Units

def rtl_units(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need_file(path).read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path}: no module {top}")
    units = re.findall(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(\s*\.",
                       match.group(1))
    names = [name for module, name in units if module not in ("module", "assign")]
    if not names:
        fail(f"{path}: no instances in {top}")
    return names


ANONYMOUS = re.compile(r"_\d+_")


def vote(counter):
    if not counter:
        return None
    best = max(counter.values())
    return min(unit for unit, count in counter.items() if count == best)


def attribute_units(netlist, cells, units, kind, domain_of):
    unit_names = set(units)
    unit = [None] * len(netlist.names)
    rule = [None] * len(netlist.names)
    for number, name in enumerate(netlist.names):
        if "." in name:
            first = name.split(".", 1)[0]
            if first not in unit_names:
                fail(f"instance {name}: {first} is not an instance of the top RTL")
            unit[number], rule[number] = first, "hierarchy"
        elif kind[number] == "clock network":
            unit[number], rule[number] = f"clock tree ({domain_of[number]})", "clock tree"
        elif cells[netlist.cells[number]].kind == "fill":
            unit[number], rule[number] = "fill", "fill"

    def output_nets(number):
        cell = cells[netlist.cells[number]]
        return [net for pin, nets in netlist.pins[number] if cell.direction[pin] == "output" for net in nets]

    def input_nets(number):
        cell = cells[netlist.cells[number]]
        return [net for pin, nets in netlist.pins[number] if cell.direction[pin] != "output" for net in nets]

    def usable(other):
        return unit[other] is not None and rule[other] != "clock tree"

    # Loads first, sinks before their drivers
    # Antenna diodes take no unit here, so a driver never waits for one.
    open_cells = [number for number in range(len(unit)) if unit[number] is None
                  and cells[netlist.cells[number]].kind != "antenna"]
    open_set = set(open_cells)
    waiting = {}
    drivers_of = defaultdict(set)
    for number in open_cells:
        loads = {load for net in output_nets(number) for load, _ in netlist.loads[net]
                 if load != "port" and load in open_set}
        loads.discard(number)
        waiting[number] = len(loads)
        for load in loads:
            drivers_of[load].add(number)
    ready = [number for number in open_cells if waiting[number] == 0]
    done = set()
    while ready:
        number = ready.pop()
        done.add(number)
        votes = Counter(unit[load] for net in output_nets(number) for load, _ in netlist.loads[net]
                        if load != "port" and load != number and usable(load))
        if votes:
            unit[number], rule[number] = vote(votes), "loads"
        for driver in drivers_of[number]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    looped = [number for number in open_cells if number not in done]
    if looped:
        fail(f"{len(looped)} cells sit in combinational loops, for example {netlist.names[looped[0]]}")

    # Then drivers, sources before their loads
    queue = [number for number in open_cells if unit[number] is None]
    while queue:
        number = queue.pop()
        if unit[number] is not None:
            continue
        votes = Counter()
        for net in input_nets(number):
            source = netlist.driver[net]
            if source and source[0] not in ("port", "const") and usable(source[0]):
                votes[unit[source[0]]] += 1
        if not votes:
            continue
        unit[number], rule[number] = vote(votes), "drivers"
        for net in output_nets(number):
            queue.extend(load for load, _ in netlist.loads[net] if load != "port" and unit[load] is None)

    # Antenna diodes join the driver of their net, or on an input, most of its loads
    for number, cell_name in enumerate(netlist.cells):
        if unit[number] is not None or cells[cell_name].kind != "antenna":
            continue
        votes = Counter()
        for net in input_nets(number):
            source = netlist.driver[net]
            if source and source[0] not in ("port", "const") and unit[source[0]] is not None:
                votes[unit[source[0]]] += 1
            elif not votes:
                votes.update(unit[load] for load, _ in netlist.loads[net]
                             if load != "port" and unit[load] is not None)
        if votes:
            unit[number], rule[number] = vote(votes), "net"
    # Spare cells for metal-only ECOs drive nothing and form a unit of their own
    for number in range(len(unit)):
        if unit[number] is None and netlist.names[number].startswith("spare_"):
            unit[number], rule[number] = "spare cells", "name"
    left = [netlist.names[number] for number in range(len(unit)) if unit[number] is None]
    if left:
        fail(f"{len(left)} cells could not be given a unit, for example {left[0]}")
    return unit, rule


# Kinds and clock domains

def cell_kinds(netlist, cells, on_clock):
    kinds = []
    for number, cell_name in enumerate(netlist.cells):
        kind = cells[cell_name].kind
        if kind == "macro":
            kinds.append("SRAM")
        elif kind in ("ff", "latch"):
            kinds.append("registers")
        elif kind == "icg" or number in on_clock:
            kinds.append("clock network")
        else:
            kinds.append("combinational")
    return kinds


class Domains:
    def __init__(self, order, group_of, clock_ports):
        self.order = order
        self.group_of = group_of
        self.clock_ports = clock_ports

    def of_ports(self, ports):
        return sorted({self.group_of.get(port, port) for port in ports}, key=self.order.index)

    def of_clock(self, clock):
        if clock in self.clock_ports:
            return self.group_of.get(self.clock_ports[clock], self.clock_ports[clock])
        if clock in self.order:
            return clock
        fail(f"clock {clock} of the mode constraints is on no clock port")


def assign_domains(netlist, cells, kinds, domains, carried, on_clock, clock_pin, constant, input_clocks):
    size = len(netlist.names)
    domain = [None] * size
    multi_clock = []

    def from_clocks(number, ports):
        found = domains.of_ports(ports)
        if len(found) > 1:
            multi_clock.append(number)
        return found[0] if found else "none"

    # Registers, clock gates and cells on clock nets
    for number in range(size):
        cell = cells[netlist.cells[number]]
        if kinds[number] == "registers":
            ports = set()
            for clocks in clock_pin.get(number, {}).values():
                ports |= clocks
            domain[number] = from_clocks(number, ports)
        elif kinds[number] == "clock network":
            domain[number] = from_clocks(number, on_clock.get(number, set()))
        elif cell.kind in ("tie", "fill"):
            domain[number] = "none"

    # Launchers: register and SRAM outputs, and inputs with a clock in the constraints
    launch = {}
    masks = defaultdict(int)
    bit = 0
    for number in range(size):
        cell = cells[netlist.cells[number]]
        if cell.kind not in ("ff", "latch", "macro"):
            continue
        outputs = [(pin, nets) for pin, nets in netlist.pins[number] if cell.direction[pin] == "output"]
        if cell.kind != "macro":
            for pin, nets in outputs:
                for net in nets:
                    launch[net] = 1 << bit
            masks[domain[number]] |= 1 << bit
            bit += 1
            continue
        # Each SRAM output bit launches on the clock of its own port
        for pin, nets in outputs:
            ports = clock_pin.get(number, {}).get(cell.related.get(pin), set())
            owner = domains.of_ports(ports)[0] if ports else "none"
            for net in nets:
                launch[net] = 1 << bit
                masks[owner] |= 1 << bit
                bit += 1
    for port, direction in netlist.ports.items():
        if direction != "input":
            continue
        net = netlist.net_ids[port]
        if net in carried or net in constant:
            continue
        clocks = input_clocks.get(port, set())
        owner = domains.of_clock(sorted(clocks)[0]) if clocks else "none"
        launch[net] = 1 << bit
        masks[owner] |= 1 << bit
        bit += 1
    masks.pop("none", None)

    # Fan-in cones in topological order
    data_cells = [number for number in range(size) if domain[number] is None
                  and cells[netlist.cells[number]].kind == "comb"]
    cone = dict(launch)
    for net in constant:
        cone[net] = 0
    for net, source in enumerate(netlist.driver):
        if source is None:
            cone[net] = 0
    waiting = {}
    for number in data_cells:
        cell = cells[netlist.cells[number]]
        inputs = {net for pin, nets in netlist.pins[number] if cell.direction[pin] != "output" for net in nets}
        waiting[number] = sum(1 for net in inputs if net not in cone)
    ready = [number for number in data_cells if waiting[number] == 0]
    mixed = []
    while ready:
        number = ready.pop()
        cell = cells[netlist.cells[number]]
        bits = 0
        for pin, nets in netlist.pins[number]:
            if cell.direction[pin] != "output":
                for net in nets:
                    bits |= cone[net]
        counts = {name: (bits & mask).bit_count() for name, mask in masks.items()}
        counts = {name: count for name, count in counts.items() if count}
        if counts:
            best = max(counts.values())
            domain[number] = min((name for name, count in counts.items() if count == best),
                                 key=domains.order.index)
            if len(counts) > 1:
                mixed.append(number)
        else:
            domain[number] = "none"
        for pin, nets in netlist.pins[number]:
            if cell.direction[pin] != "output":
                continue
            for net in nets:
                if net in cone:
                    continue
                cone[net] = bits
                for load in {load for load, _ in netlist.loads[net]}:
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
    looped = [number for number in data_cells if domain[number] is None]
    if looped:
        fail(f"{len(looped)} cells sit in combinational loops, for example {netlist.names[looped[0]]}")

    # Antenna diodes take the domain of their net
    for number in range(size):
        if cells[netlist.cells[number]].kind != "antenna":
            continue
        nets = [net for _, found in netlist.pins[number] for net in found]
        ports = set().union(*(carried.get(net, set()) for net in nets)) if nets else set()
        if ports:
            domain[number] = domains.of_ports(ports)[0]
            continue
        bits = 0
        for net in nets:
            bits |= cone.get(net, 0)
        counts = {name: (bits & mask).bit_count() for name, mask in masks.items()}
        best = max(counts.values()) if counts else 0
        domain[number] = min((name for name, count in counts.items() if count == best),
                             key=domains.order.index) if best else "none"
    return domain, mixed, multi_clock


# SRAM access

def literal(netlist, cells, constant, net):
    """The net as a constant, or as a source net and its polarity through buffers and inverters."""
    polarity = 1
    for _ in range(64):
        if net in constant:
            return ("const", constant[net] if polarity else 1 - constant[net])
        source = netlist.driver[net]
        if not source or source[0] in ("port", "const"):
            return (net, polarity)
        number, pin = source
        cell = cells[netlist.cells[number]]
        inputs = [(name, nets) for name, nets in netlist.pins[number] if cell.direction[name] == "input"]
        if cell.kind != "comb" or len(inputs) != 1 or pin not in cell.functions:
            return (net, polarity)
        table = compile_function(cell.functions[pin], [inputs[0][0]])
        if table == [0, 1]:
            net = inputs[0][1][0]
        elif table == [1, 0]:
            net, polarity = inputs[0][1][0], 1 - polarity
        else:
            return (net, polarity)
    return (net, polarity)


def when_table(text, pins):
    return compile_function(text, pins) if text else [1] * (1 << len(pins))


def independent(when, instance, activity):
    if not when:
        return 1.0
    pins = sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", when)))
    for pin in pins:
        if f"{instance}.{pin}" not in activity:
            fail(f"activity of {instance}.{pin} missing")
    probability = 0.0
    for row, value in enumerate(compile_function(when, pins)):
        if value:
            term = 1.0
            for index, pin in enumerate(pins):
                duty = activity[f"{instance}.{pin}"][1]
                term *= duty if (row >> index) & 1 else 1 - duty
            probability += term
    return probability


def bus_bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def rebuilt_internal(cell, instance, activity, energy_scale):
    """Internal power of a macro as the timer prices it: each when condition by independent duties."""
    members = []
    for group in cell.group["groups"]:
        if group["type"] == "pin":
            members.append((group["args"][0], group["groups"]))
        elif group["type"] == "bus":
            shared = [child for child in group["groups"] if child["type"] == "internal_power"]
            for child in group["groups"]:
                if child["type"] == "pin":
                    members.extend((bit, child["groups"] + shared) for bit in bus_bits(child["args"][0]))
    total = 0.0
    for pin, groups in members:
        key = f"{instance}.{pin}"
        if key not in activity:
            continue
        density = activity[key][0]
        for power in groups:
            if power["type"] != "internal_power":
                continue
            rise, fall = scalar_energy(power, "rise_power"), scalar_energy(power, "fall_power")
            if rise is None or fall is None:
                fail(f"macro {cell.name}: internal power of {pin} is not a scalar")
            total += independent(power["attrs"].get("when", ""), instance, activity) \
                * (rise + fall) / 2 * energy_scale * density
    return total


ENABLE_PINS = ("MEN", "WEN", "REN")
READ_ROW = 0b101
WRITE_ROW = 0b011


def sram_ports(netlist, cells, constant, activity, energy_units, number, clocked):
    name = netlist.names[number]
    cell = cells[netlist.cells[number]]
    ports = []
    for clock in sorted(clocked):
        prefix = clock[:-3] if clock.endswith("CLK") else None
        pins = [f"{prefix}{enable}" for enable in ENABLE_PINS] if prefix is not None else []
        if not pins or any(pin not in cell.direction for pin in pins):
            fail(f"macro {name}: clock pin {clock} has no MEN, WEN and REN beside it")
        for pin in [clock] + pins:
            if f"{name}.{pin}" not in activity:
                fail(f"activity of {name}.{pin} missing")
        frequency = activity[f"{name}.{clock}"][0] / 2
        duty = [activity[f"{name}.{pin}"][1] for pin in pins]
        nets = [pin_nets(netlist, number, pin)[0] for pin in pins]
        literals = [literal(netlist, cells, constant, net) for net in nets]

        # Independent duties, as the timer takes them
        independent = [0.0] * 8
        for row in range(8):
            probability = 1.0
            for index in range(3):
                probability *= duty[index] if (row >> index) & 1 else 1 - duty[index]
            independent[row] = probability

        # Joint probabilities from the nets behind the enables
        sources = []
        for item in literals:
            if item[0] != "const" and item[0] not in sources:
                sources.append(item[0])
        source_duty = {}
        for item, value in zip(literals, duty):
            if item[0] != "const":
                source_duty[item[0]] = value if item[1] else 1 - value
        assumption = None
        joint = {}
        if len(sources) <= 1:
            for values in range(1 << len(sources)):
                probability = 1.0
                for index, source in enumerate(sources):
                    probability *= source_duty[source] if (values >> index) & 1 else 1 - source_duty[source]
                joint[values] = probability
        elif len(sources) == 2 and literals[0][0] == sources[0]:
            # With two enable nets the write enable is taken to rise only while the port is enabled.
            enable, other = source_duty[sources[0]], source_duty[sources[1]]
            if other > enable:
                fail(f"macro {name}: {pins[1]} is high more often than {pins[0]}")
            joint = {0b00: 1 - enable, 0b01: enable - other, 0b10: 0.0, 0b11: other}
            assumption = f"{pins[1]} taken to be high only with {pins[0]} high"
        else:
            fail(f"macro {name}: the enables of {clock} come from more than two nets")
        correlated = [0.0] * 8
        for values, probability in joint.items():
            row = 0
            for index, item in enumerate(literals):
                if item[0] == "const":
                    level = item[1]
                else:
                    level = ((values >> sources.index(item[0])) & 1) ^ (1 - item[1])
                row |= level << index
            correlated[row] += probability

        # Rise energy of the clock pin in each state
        energy_scale = energy_units[cell.name]
        energy = [None] * 8
        for when, value in cell.clock_power.get(clock, []):
            if value is None:
                fail(f"macro {cell.name}: internal power of {clock} is not a scalar")
            table = when_table(when, pins)
            for row in range(8):
                if table[row]:
                    if energy[row] is not None:
                        fail(f"macro {cell.name}: two when conditions of {clock} overlap")
                    energy[row] = value * energy_scale
        energy = [value or 0.0 for value in energy]

        access = (READ_ROW, WRITE_ROW)
        used = [row for row in access if correlated[row] > 0]
        ports.append({
            "clock": clock, "pins": pins, "frequency": frequency, "duty": duty,
            "nets": nets, "literals": literals, "assumption": assumption,
            "read_energy": energy[READ_ROW], "write_energy": energy[WRITE_ROW],
            "used": used,
            "timer": frequency * sum(independent[row] * energy[row] for row in access),
            "estimate": frequency * sum(correlated[row] * energy[row] for row in access),
            "timer_other": frequency * sum(independent[row] * energy[row] for row in range(8)
                                           if row not in access),
            "estimate_other": frequency * sum(correlated[row] * energy[row] for row in range(8)
                                              if row not in access),
        })
    return ports



# One run

class Run:
    pass


def analyse(run_path, options):
    run = Run()
    run.path = run_path
    run.name = run_path.name
    run.figures, run.mode = read_figures(run_path)
    rows = read_instances(run_path)
    activity = read_activity(run_path)
    clock_ports, input_clocks, held = read_mode(run_path)
    cells, energy_units = read_libraries(run_path)
    netlist = read_netlist(run_path, options.top)
    connect(netlist, cells)

    # The netlist leaves out fill and must hold every other instance of the table
    fill = []
    for name, (cell_name, *power) in rows.items():
        if name in netlist.index:
            if netlist.cells[netlist.index[name]] != cell_name:
                fail(f"instance {name} is {cell_name} in instances.tsv but "
                     f"{netlist.cells[netlist.index[name]]} in the netlist")
            continue
        cell = cells.get(cell_name)
        if cell is None or cell.kind != "fill" or power[-1] != 0:
            fail(f"instance {name} of instances.tsv is not in the netlist")
        fill.append(name)
    missing = [name for name in netlist.names if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances have no power in instances.tsv, for example {missing[0]}")

    logic = Logic(cells)
    domains = Domains(options.domain_order, options.group_of, clock_ports)
    constant = propagate_constants(netlist, cells, logic, held)
    carried, on_clock, clock_pin = trace_clocks(netlist, cells, logic, constant, options.clock_ports)
    kinds = cell_kinds(netlist, cells, on_clock)
    domain, mixed, multi_clock = assign_domains(netlist, cells, kinds, domains, carried, on_clock,
                                                clock_pin, constant, input_clocks)

    # SRAMs count in the domain of the port that the check charges most
    run.srams = []
    for number, cell_name in enumerate(netlist.cells):
        if cells[cell_name].kind != "macro":
            continue
        clocked = [pin for pin, clocks in clock_pin.get(number, {}).items() if clocks]
        if not clocked:
            fail(f"macro {netlist.names[number]}: no clock reaches it")
        ports = sram_ports(netlist, cells, constant, activity, energy_units, number, clocked)
        for port in ports:
            clocks = clock_pin.get(number, {}).get(port["clock"], set())
            port["domain"] = domains.of_ports(clocks)[0] if clocks else "none"
        charged = max(ports, key=lambda port: port["timer"] + port["timer_other"])
        domain[number] = charged["domain"]
        name = netlist.names[number]
        rebuilt = rebuilt_internal(cells[cell_name], name, activity, energy_units[cell_name])
        internal = rows[name][1]
        if abs(rebuilt - internal) > TOLERANCE * abs(internal) + 1e-9:
            fail(f"macro {name}: internal power rebuilt from Liberty and activity is "
                 f"{rebuilt * 1e3:.4f} mW, the check has {internal * 1e3:.4f} mW")
        run.srams.append({"instance": name, "unit": name.split(".")[0], "cell": cell_name,
                          "ports": ports, "domain": domain[number], "check": rows[name][4] * 1e3,
                          "internal": internal * 1e3, "rebuilt": rebuilt * 1e3})
    run.srams.sort(key=lambda sram: sram["instance"])

    units = rtl_units(options.rtl, options.top)
    unit, rule = attribute_units(netlist, cells, units, kinds, domain)

    run.items = []
    for number, name in enumerate(netlist.names):
        _, internal, switching, leakage, total = rows[name]
        run.items.append((name, unit[number], domain[number], kinds[number], rule[number],
                          (internal + switching) * 1e3, leakage * 1e3, total * 1e3))
    for name in fill:
        _, internal, switching, leakage, total = rows[name]
        run.items.append((name, "fill", "none", "combinational", "fill",
                          (internal + switching) * 1e3, leakage * 1e3, total * 1e3))
    run.mixed = [netlist.names[number] for number in mixed]
    run.multi_clock = [netlist.names[number] for number in multi_clock]
    run.units = units
    run.domain_order = options.domain_order
    return run


# Sums

def sums(run):
    by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    by_domain = defaultdict(lambda: defaultdict(float))
    domain_cells = Counter()
    domain_registers = Counter()
    by_kind = defaultdict(float)
    kind_cells = Counter()
    pairs = defaultdict(float)
    rules = defaultdict(lambda: [0, 0.0, 0])
    mixed = set(run.mixed)
    mixed_power = defaultdict(lambda: [0, 0.0])
    for name, unit, domain, kind, rule, dynamic, leakage, total in run.items:
        row = by_unit[unit]
        row[0] += 1
        row[1] += kind == "registers"
        row[2] += dynamic
        row[3] += leakage
        row[4] += total
        by_domain[domain][kind] += dynamic
        by_domain[domain]["leakage"] += leakage
        domain_cells[domain] += 1
        domain_registers[domain] += kind == "registers"
        by_kind[kind] += dynamic
        by_kind["leakage"] += leakage
        kind_cells[kind] += 1
        pairs[(unit, kind)] += dynamic
        pairs[(unit, "leakage")] += leakage
        rules[rule][0] += 1
        rules[rule][1] += total
        rules[rule][2] += ANONYMOUS.fullmatch(name) is not None
        if name in mixed:
            mixed_power[domain][0] += 1
            mixed_power[domain][1] += total
    kind_cells["leakage"] = len(run.items)
    return {"unit": by_unit, "domain": by_domain, "domain_cells": domain_cells,
            "domain_registers": domain_registers, "kind": by_kind, "kind_cells": kind_cells,
            "pairs": pairs, "rules": rules, "mixed": mixed_power}


def sram_totals(run):
    timer = sum(port["timer"] for sram in run.srams for port in sram["ports"]) * 1e3
    estimate = sum(port["estimate"] for sram in run.srams for port in sram["ports"]) * 1e3
    return timer, estimate


def sram_correction_by_domain(run):
    correction = defaultdict(float)
    for sram in run.srams:
        correction[sram["domain"]] += sum(port["estimate"] - port["timer"] for port in sram["ports"]) * 1e3
    return correction


# Text

def table(header, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header[index])), *(len(row[index]) for row in rows)) if rows
              else len(str(header[index])) for index in range(len(header))]
    align = align or ("l" + "r" * (len(header) - 1))

    def line(cells):
        parts = [cell.ljust(width) if side == "l" else cell.rjust(width)
                 for cell, width, side in zip(cells, widths, align)]
        return "  ".join(parts).rstrip()

    out = [line([str(cell) for cell in header]), line(["-" * width for width in widths])]
    out.extend(line(row) for row in rows)
    return out


def mw(value):
    return f"{value:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def check_totals(run, totals):
    power = run.figures["power_mw"]
    groups = [("units", sum(row[4] for row in totals["unit"].values())),
              ("clock domains", sum(sum(kinds.values()) for kinds in totals["domain"].values())),
              ("kinds", sum(totals["kind"].values()))]
    lines = table(["grouping", "sum mW", "power_mw", "difference %"],
                  [(name, mw(value), mw(power), f"{100 * (value - power) / power:+.4f}")
                   for name, value in groups])
    bad = [name for name, value in groups if abs(value - power) > TOLERANCE * abs(power)]
    return lines, bad


def render(run):
    totals = sums(run)
    power = run.figures["power_mw"]
    window = run.figures["workload_ns"]
    out = []
    title = f"Power of run {run.name}" + (f", mode {run.mode}" if run.mode else "")
    out += [title, "=" * len(title), ""]
    out += table(["figure", "value"], [
        ("average power (power_mw)", f"{power:.3f} mW"),
        ("window (workload_ns)", f"{window:.3f} ns"),
        ("energy (workload_energy_nj)", f"{run.figures['workload_energy_nj']:.1f} nJ"),
        ("instances in instances.tsv", str(len(run.items))),
    ])
    out.append("")

    # Units
    out += ["Power by unit", "-------------", ""]
    out += wrap("A unit is an instance of the top RTL. A cell with a hierarchical name belongs to the "
                "unit its name starts with. Cells without hierarchy (synthesized logic, repair and hold "
                "buffers, ties and antenna diodes) are attributed by connectivity, and cells on clock "
                "nets without hierarchy go to the clock tree row of their domain.")
    out.append("")
    rows = sorted(totals["unit"].items(), key=lambda item: -item[1][4])
    out += table(["unit", "cells", "registers", "dynamic mW", "leakage mW", "total mW", "share %"],
                 [(unit, row[0], row[1], mw(row[2]), f"{row[3]:.4f}", mw(row[4]), percent(row[4], power))
                  for unit, row in rows])
    out.append("")
    rule_text = {
        "hierarchy": "first component of the hierarchical name",
        "clock tree": "on a clock net, no hierarchy",
        "loads": "unit of most of the cells it drives",
        "drivers": "drives only ports or clock trees: unit of most of its drivers",
        "net": "antenna diode: unit of its net's driver, or of most loads of an input",
        "fill": "fill cell, absent from the netlist, no power",
    }
    rules = totals["rules"]
    out += table(["rule", "cells", "synthesis names", "other names", "total mW", "attributes to"],
                 [(name, rules[name][0], rules[name][2], rules[name][0] - rules[name][2],
                   mw(rules[name][1]), rule_text[name]) for name in rule_text if name in rules], "lrrrrl")
    out.append("")

    # Domains
    out += ["Power by clock domain", "---------------------", ""]
    out += wrap("Registers, clock gates and SRAM ports count in the domain of the clock at their clock "
                "pin, traced from the clock ports through buffers, inverters, clock gates and mux cells "
                "with the ports that the mode holds at a constant (test_mode, scan_en, scan_in) at that "
                "value. Cells on clock nets count in the domain of the clock they carry. Other cells count "
                "in the domain of the registers, SRAM outputs and clocked inputs that launch their inputs, "
                "and cells launched only by constants or unclocked inputs (resets, mode_data) in none.")
    out.append("")
    order = run.domain_order + ["none"]
    present = [name for name in order if name in totals["domain"]]
    rows = []
    for name in present:
        kinds = totals["domain"][name]
        total = sum(kinds.values())
        rows.append([name, totals["domain_cells"][name], totals["domain_registers"][name]]
                    + [mw(kinds.get(kind, 0.0)) for kind in KINDS] + [mw(total), percent(total, power)])
    out += table(["domain", "cells", "registers", "clock mW", "registers mW", "comb. mW", "SRAM mW",
                  "leakage mW", "total mW", "share %"], rows)
    out.append("")
    idle = [name for name in run.domain_order if name in totals["domain"]
            and not totals["domain_registers"][name]]
    for name in idle:
        out += wrap(f"{name} clocks no register in this mode. Its row holds only the cells on its clock "
                    f"net up to where a constant stops it.")
    mixed_cells = sum(count for count, _ in totals["mixed"].values())
    mixed_power = sum(value for _, value in totals["mixed"].values())
    out += wrap(f"{mixed_cells} cells have launchers in more than one domain and hold "
                f"{mixed_power:.3f} mW. Each counts in the domain with the most launchers in its fan-in "
                f"cone:")
    out.append("")
    out += table(["domain", "mixed cells", "mixed mW"],
                 [(name, totals["mixed"][name][0], mw(totals["mixed"][name][1]))
                  for name in present if name in totals["mixed"]])
    out.append("")
    if run.multi_clock:
        out += wrap(f"{len(run.multi_clock)} cells carry clocks of more than one domain, for example "
                    f"{run.multi_clock[0]}. Each counts in the first of them in the table above.")
        out.append("")
    out += wrap("Each SRAM is one row of instances.tsv. A two-port SRAM whose ports are in different "
                "domains counts in the domain of the port that the check charges more.")
    out.append("")
    out += table(["SRAM", "port clocks", "counts in", "check mW"],
                 [(sram["unit"], ", ".join(f"{port['clock']} {port['domain']}" for port in sram["ports"]),
                   sram["domain"], mw(sram["check"])) for sram in run.srams])
    out.append("")

    # Kinds
    out += ["Power by kind", "-------------", ""]
    out += wrap("Leakage holds the leakage of every instance, so the other kinds hold internal and "
                "switching power only. Clock network is the cells on clock nets and the clock gates.")
    out.append("")
    fill = rules.get("fill", [0])[0]
    out += table(["kind", "cells", "mW", "share %"],
                 [(kind, totals["kind_cells"][kind], mw(totals["kind"].get(kind, 0.0)),
                   percent(totals["kind"].get(kind, 0.0), power)) for kind in KINDS])
    out.append("")
    if fill:
        out += wrap(f"Combinational includes {fill} fill cells without power.")
        out.append("")
    out.append("Largest unit and kind pairs:")
    out.append("")
    largest = sorted(totals["pairs"].items(), key=lambda item: -item[1])[:10]
    out += table(["unit", "kind", "mW", "share %"],
                 [(unit, kind, mw(value), percent(value, power)) for (unit, kind), value in largest], "llrr")
    out.append("")

    # SRAM access
    out += render_srams(run)

    # Totals
    out += ["Totals", "------", ""]
    lines, bad = check_totals(run, totals)
    out += lines
    out.append("")
    out += wrap(f"Each grouping must sum to power_mw within {TOLERANCE:.1%}.")
    out.append("")
    return out, bad


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def render_srams(run):
    out = ["SRAM access estimate", "--------------------", ""]
    out += wrap("The check prices an access from the when states of the clock pin and takes the duty of "
                "each enable as independent. Column (a) is that price of the read state (MEN & !WEN & REN) "
                "and the write state (MEN & WEN & !REN), f times the sum of P x E with P the product of "
                "the enables' duties. Column (b) prices the same states with the joint probability that "
                "the enables' nets give, which for a port whose MEN shares a net with WEN or REN is "
                "f x d x E of the state it is used in. Here f is half the transition rate of the clock "
                "pin and d the duty of MEN.")
    out.append("")
    rows = []
    notes = []
    shared = total = 0
    for sram in run.srams:
        for port in sram["ports"]:
            used = " and ".join({0b101: "read", 0b011: "write"}[row] for row in port["used"]) or "none"
            rows.append((sram["unit"], port["clock"], port["domain"], f"{port['frequency'] / 1e6:.1f}",
                         " ".join(f"{value:.4f}" for value in port["duty"]),
                         describe(port), f"{port['read_energy'] * 1e12:.2f}",
                         f"{port['write_energy'] * 1e12:.2f}", used,
                         f"{port['timer'] * 1e3:.4f}", f"{port['estimate'] * 1e3:.4f}"))
            total += 1
            shared += any(port["nets"][0] == port["nets"][index] for index in (1, 2))
            if port["assumption"]:
                notes.append(f"{sram['unit']} {port['clock']}: {port['assumption']}, "
                             f"since the duties alone cannot give their joint states.")
    out += table(["SRAM", "clock", "domain", "f MHz", "duty MEN WEN REN", "enables (netlist)",
                  "read pJ", "write pJ", "used for", "(a) mW", "(b) mW"], rows, "lllrllrrlrr")
    out.append("")
    out += wrap(f"In {shared} of {total} ports MEN is the same netlist net as WEN or REN.")
    for note in notes:
        out += wrap(note)
    out.append("")
    rows = []
    check_sum = timer_sum = estimate_sum = 0.0
    for sram in run.srams:
        timer = sum(port["timer"] for port in sram["ports"]) * 1e3
        estimate = sum(port["estimate"] for port in sram["ports"]) * 1e3
        check_sum += sram["check"]
        timer_sum += timer
        estimate_sum += estimate
        rows.append((sram["unit"], sram["cell"], f"{sram['internal']:.4f}", f"{sram['rebuilt']:.4f}",
                     mw(sram["check"]), mw(timer), mw(estimate), mw(sram["check"] - timer + estimate)))
    rows.append(("total", "", "", "", mw(check_sum), mw(timer_sum), mw(estimate_sum),
                 mw(check_sum - timer_sum + estimate_sum)))
    out += table(["SRAM", "macro", "internal mW", "rebuilt mW", "check mW", "(a) mW", "(b) mW",
                  "estimate mW"], rows, "llrrrrrr")
    out.append("")
    power = run.figures["power_mw"]
    corrected = power - timer_sum + estimate_sum
    other_timer = sum(port["timer_other"] for sram in run.srams for port in sram["ports"]) * 1e3
    other_estimate = sum(port["estimate_other"] for sram in run.srams for port in sram["ports"]) * 1e3
    out += wrap("Internal is the check's internal power of the macro and rebuilt the same figure "
                "computed here from its Liberty and the activity with independent duties, which "
                f"confirms how (a) is priced. The estimate is check - (a) + (b), an estimate and not "
                f"a sign-off figure. It adds {estimate_sum - timer_sum:+.3f} mW and takes the block "
                f"from {power:.3f} mW to {corrected:.3f} mW, "
                f"{run.figures['workload_energy_nj'] * corrected / power:.1f} nJ over the window.")
    out += wrap(f"The check also charges {other_timer:.4f} mW to clock edges in the other states (MEN "
                f"low with WEN or REN high), where the nets give {other_estimate:.4f} mW. That "
                f"difference is left in.")
    out.append("")
    return out


def describe(port):
    names = [pin.split("_")[-1] for pin in port["pins"]]
    groups = defaultdict(list)
    constants = []
    for name, net, item in zip(names, port["nets"], port["literals"]):
        if item[0] == "const":
            constants.append(f"{name}={item[1]}")
        else:
            groups[item[0]].append((name, net, item[1]))
    parts = []
    for members in groups.values():
        first, first_net, first_polarity = members[0]
        if len(members) == 1:
            parts.append(f"{first} alone")
        for name, net, polarity in members[1:]:
            if net == first_net:
                parts.append(f"{first} = {name} one net")
            elif polarity == first_polarity:
                parts.append(f"{first} = {name} buffered")
            else:
                parts.append(f"{first} = !{name}")
    return ", ".join(parts + constants)


def render_comparison(reference, runs):
    out = []
    for run in runs:
        title = f"{run.name} against {reference.name}"
        out += [title, "=" * len(title), ""]
        first_window = reference.figures["workload_ns"]
        second_window = run.figures["workload_ns"]
        out += wrap(f"Windows of {second_window:.3f} ns and {first_window:.3f} ns. Energy is average "
                    f"power times the window, and each ratio is {run.name} over {reference.name}.")
        out.append("")
        rows = comparison_rows(reference, run)
        for index, heading in enumerate(("With the check's figures:", "With the SRAM estimate:")):
            out.append(heading)
            out.append("")
            out += table(["group", f"{reference.name} mW", f"{run.name} mW", "power ratio",
                          f"{reference.name} nJ", f"{run.name} nJ", "energy ratio"],
                         [(name, mw(first[index]), mw(second[index]), ratio(second[index], first[index]),
                           f"{first[index] * first_window / 1e3:.1f}",
                           f"{second[index] * second_window / 1e3:.1f}",
                           ratio(second[index] * second_window, first[index] * first_window))
                          for name, first, second in rows])
            out.append("")
    return out


def ratio(value, base):
    return f"{value / base:.3f}" if base else "-"


def comparison_rows(reference, run):
    result = []
    first_totals, second_totals = sums(reference), sums(run)
    first_fix, second_fix = sram_correction_by_domain(reference), sram_correction_by_domain(run)
    order = reference.domain_order + ["none"]
    for name in order:
        if name not in first_totals["domain"] and name not in second_totals["domain"]:
            continue
        first = sum(first_totals["domain"].get(name, {}).values())
        second = sum(second_totals["domain"].get(name, {}).values())
        result.append((f"domain {name}", (first, first + first_fix.get(name, 0.0)),
                       (second, second + second_fix.get(name, 0.0))))
    first_sram = sram_totals(reference)
    second_sram = sram_totals(run)
    for kind in KINDS:
        first = first_totals["kind"].get(kind, 0.0)
        second = second_totals["kind"].get(kind, 0.0)
        first_fixed, second_fixed = first, second
        if kind == "SRAM":
            first_fixed += first_sram[1] - first_sram[0]
            second_fixed += second_sram[1] - second_sram[0]
        result.append((f"kind {kind}", (first, first_fixed), (second, second_fixed)))
    first, second = reference.figures["power_mw"], run.figures["power_mw"]
    result.append(("block", (first, first - first_sram[0] + first_sram[1]),
                   (second, second - second_sram[0] + second_sram[1])))
    return result


# Command line

def main():
    parser = argparse.ArgumentParser(description="Power report of sign-off power runs")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders, the reference first")
    parser.add_argument("--report-dir", type=Path, default=Path("build/reports"))
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--rtl", type=Path, default=None, help="RTL of the top (default rtl/TOP.v)")
    parser.add_argument("--clock-group", action="append", default=[], metavar="DOMAIN=PORT,PORT",
                        help="clock ports that form one domain")
    options = parser.parse_args()
    try:
        design = json.loads(need_file(options.design).read_text())
        options.top = design.get("top")
        options.clock_ports = [clock["port"] for clock in design.get("clocks") or []]
        if not options.top or not options.clock_ports:
            fail(f"{options.design}: no top or no clocks")
        options.rtl = options.rtl or Path("rtl") / f"{options.top}.v"
        options.group_of = {}
        for text in options.clock_group:
            name, _, ports = text.partition("=")
            for port in filter(None, ports.split(",")):
                if port not in options.clock_ports:
                    fail(f"--clock-group {text}: {port} is not a clock of {options.design}")
                options.group_of[port] = name
        options.domain_order = []
        for port in options.clock_ports:
            name = options.group_of.get(port, port)
            if name not in options.domain_order:
                options.domain_order.append(name)

        options.report_dir.mkdir(parents=True, exist_ok=True)
        (options.report_dir / "power_comparison.rpt").unlink(missing_ok=True)
        runs = []
        for path in options.runs:
            target = options.report_dir / f"power_{path.name}.rpt"
            target.unlink(missing_ok=True)
            if not path.is_dir():
                fail(f"{path}: no such run folder")
            run = analyse(path, options)
            lines, bad = render(run)
            if bad:
                lines.append(f"FAILED: the sum by {', '.join(bad)} is more than {TOLERANCE:.1%} "
                             f"from power_mw.")
            target.write_text("\n".join(lines) + "\n")
            print("\n".join(lines))
            if bad:
                fail(f"{run.name}: the sum by {', '.join(bad)} is more than {TOLERANCE:.1%} "
                     f"from power_mw {run.figures['power_mw']:.3f}")
            runs.append(run)
        if len(runs) > 1:
            target = options.report_dir / "power_comparison.rpt"
            lines = render_comparison(runs[0], runs[1:])
            target.write_text("\n".join(lines) + "\n")
            print("\n".join(lines))
    except ReportError as error:
        print(f"power-report: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
