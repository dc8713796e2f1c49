#!/usr/bin/env python3
"""Functional patch between two synthesised netlists of cssrx.

Registers keep their names from one synthesis to the next, but the logic between them is mapped
afresh each time. The ECO names the registers whose next state its RTL change alters, and the
new netlist's cone of each of their inputs is written out as a Tcl file of cells and connections,
which the ECO stage builds in the routed database. As a guard against a change that reaches
further, every other input of a register, clock gate or macro is compared by simulation of both
netlists on the same random words at the leaves (register, clock gate and macro outputs, input
ports and ties), and any that differs stops the script. That comparison cannot see a change under
a rare condition, which is why the registers are named; the sign-off's equivalence check then
proves the patched layout against the new netlist. A register or macro added or removed stops
the script too, since the ECO copies logic cones only.

usage: cone_patch.py OLD.v NEW.v LIBERTY LEF... --registers PATTERN... --out PATCH.tcl --report REPORT.txt
"""
import argparse
import fnmatch
import hashlib
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+);")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_lef_outputs(paths):
    """Output pins of every master, from the LEF views."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    for line in open(path):
        if current is None:
            match = PORT.match(line)
            if match and "(" not in line:
                kind, high, low, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    if high is None:
                        ports[name] = kind
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            ports[f"{name}[{bit}]"] = kind
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "assign"):
                current = (clean(match.group(2)), match.group(1), {})
            continue
        if line.strip() == ");":
            cells[current[0]] = (current[1], current[2])
            current = None
            continue
        match = PIN.match(line)
        if not match:
            raise SystemExit(f"cone_patch.py: {path}: unparsed line in {current[0]}: {line.rstrip()}")
        net = match.group(2).strip()
        if net.startswith("{"):
            bits = [clean(bit) for bit in net.strip("{} ").split(",")]
            for index, bit in enumerate(reversed(bits)):
                current[2][f"{match.group(1)}[{index}]"] = bit
        else:
            current[2][match.group(1)] = clean(net) if net else None
    if current is not None:
        raise SystemExit(f"cone_patch.py: {path}: instance {current[0]} is not closed")
    return cells, ports


def is_leaf(master):
    return bool(re.match(r"sg13g2_(dfrbp|sdf|dll|dlh|slgcp|lgcp|tie)|RM_", master))


def is_register(master):
    return bool(re.match(r"sg13g2_(dfrbp|sdf|dll|dlh)", master))


WIDTH = 512
MASK = (1 << WIDTH) - 1


def read_functions(path):
    """Output functions of every cell in the Liberty file, as Python expressions."""
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1)
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            text = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
            text = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", text)
            functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def leaf_word(*names):
    digest = hashlib.sha512("/".join(names).encode()).digest()
    return int.from_bytes(digest, "big") & MASK


class Netlist:
    def __init__(self, path, outputs, functions):
        self.cells, self.ports = read_netlist(path)
        self.functions = functions
        self.words = {}
        self.keys = {}
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                raise SystemExit(f"cone_patch.py: {path}: no LEF view of {master}")
            for pin, net in pins.items():
                if net is not None and (pin in outputs[master] or pin.split("[")[0] in outputs[master]):
                    self.driver[net] = (name, pin)
        self.outputs = outputs

    def is_output(self, master, pin):
        return pin in self.outputs[master] or pin.split("[")[0] in self.outputs[master]

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if not self.is_output(master, pin)]

    def word(self, net):
        """Simulated value of net on the random words at the leaves."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.words:
                stack.pop()
                continue
            if top not in self.driver:
                self.words[top] = leaf_word("port", top) if top in self.ports else leaf_word("undriven", top)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master = self.cells[name][0]
            if is_leaf(master) and not master.startswith("sg13g2_tie"):
                self.words[top] = leaf_word("leaf", name, pin)
                stack.pop()
                continue
            pending = [n for _, n in self.inputs(name) if n is not None and n not in self.words]
            if pending:
                stack.extend(pending)
                continue
            values = {p: self.words[n] if n is not None else 0 for p, n in self.inputs(name)}
            self.words[top] = eval(self.functions[master][pin], {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.words[net]

    def cone(self, net):
        """Combinational cells behind net, up to the leaves."""
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            if name in seen or is_leaf(self.cells[name][0]):
                continue
            seen.add(name)
            found.append(name)
            queue.extend(n for _, n in self.inputs(name) if n is not None)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, outputs, functions)
    new = Netlist(args.new, outputs, functions)

    def leaves(netlist):
        return {name: master for name, (master, _) in netlist.cells.items()
                if is_leaf(master) and not master.startswith("sg13g2_tie")}

    old_leaves, new_leaves = leaves(old), leaves(new)
    if set(old_leaves) != set(new_leaves):
        added = sorted(set(new_leaves) - set(old_leaves))
        removed = sorted(set(old_leaves) - set(new_leaves))
        raise SystemExit(f"cone_patch.py: registers, gates or macros differ: added {added[:10]}, removed {removed[:10]}")
    if old.ports != new.ports:
        raise SystemExit("cone_patch.py: the ports differ")

    # Named registers and every other input of a register, clock gate or macro
    named = sorted(name for name in new_leaves if any(fnmatch.fnmatchcase(name, p) for p in args.registers))
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in named):
            raise SystemExit(f"cone_patch.py: no register matches {pattern}")
    changed = []
    differing = []
    for name in sorted(new_leaves):
        old_pins = old.cells[name][1]
        for pin, net in new.inputs(name):
            if name in named and pin == "D":
                changed.append((name, pin, net))
                continue
            old_net = old_pins.get(pin)
            if net is None or old_net is None:
                if net != old_net:
                    differing.append((name, pin))
            elif old.word(old_net) != new.word(net):
                differing.append((name, pin))
    if differing:
        raise SystemExit(f"cone_patch.py: {len(differing)} inputs of registers that the ECO does not name differ, "
                         f"first {differing[:5]}")
    if not changed:
        raise SystemExit("cone_patch.py: the named registers have no D input")
    same = [name for name, pin, net in changed if old.word(old.cells[name][1][pin]) == new.word(net)]

    # Cells of the new cones, named afresh; nets inside a cone get new names too
    cells = []
    for name, pin, net in changed:
        for cell in new.cone(net):
            if cell not in cells:
                cells.append(cell)
        if len(cells) > 2000:
            raise SystemExit(f"cone_patch.py: over 2000 cells to copy after {name}/{pin}; the netlists differ too much for an ECO")
    local = {}
    for index, cell in enumerate(cells):
        for pin, net in new.cells[cell][1].items():
            if net is not None and new.is_output(new.cells[cell][0], pin):
                local[net] = f"eco_net_{len(local)}"

    def reference(net):
        if net in local:
            return ["new", local[net]]
        if net in new.driver:
            name, pin = new.driver[net]
            master = new.cells[name][0]
            if master.startswith("sg13g2_tie"):
                return ["tie", master]
            if is_leaf(master):
                return ["pin", name, pin]
        elif net in new.ports:
            return ["port", net]
        raise SystemExit(f"cone_patch.py: net {net} of a new cone has no driver")

    def tcl(words):
        return "{" + " ".join("{" + str(w) + "}" for w in words) + "}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/cone_patch.py from {args.old} and {args.new}; do not edit\n")
        out.write("set patch_cells {\n")
        for index, cell in enumerate(cells):
            master, pins = new.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                connections.append("{" + pin + " " + tcl(reference(net)) + "}")
            out.write(f"  {{eco_cell_{index} {master} {{{' '.join(connections)}}} {{{cell}}}}}\n")
        out.write("}\n")
        out.write("set patch_inputs {\n")
        for name, pin, net in changed:
            out.write(f"  {{{{{name}}} {pin} {tcl(reference(net))}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"old netlist {args.old}: {len(old.cells)} cells\n")
        report.write(f"new netlist {args.new}: {len(new.cells)} cells\n")
        report.write(f"other register, gate and macro inputs compared on {WIDTH} random words: "
                     f"{len(new_leaves) and sum(len(new.inputs(n)) for n in new_leaves) - len(changed)}, none differs\n")
        report.write(f"named register inputs: {len(changed)}\n")
        for name, pin, net in changed:
            note = " (equal on the random words)" if name in same else ""
            report.write(f"  {name}/{pin}: cone of {len(new.cone(net))} cells{note}\n")
        counts = Counter(new.cells[cell][0] for cell in cells)
        report.write(f"cells to add: {len(cells)} ({', '.join(f'{n} {m}' for m, n in sorted(counts.items()))})\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
