#!/usr/bin/env python3
"""Mode changes on the clk_core path of a routed cssrx netlist, with the delays of each SDF given."""

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_bench import (CORE_CLOCK, OUTPUT_PINS, argument_parser, find_core_clock,  # noqa: E402
                           missing_files, parse_arguments, read_netlists, simulate, write_file_list)
from clock_points import clock_points, write_clock_points  # noqa: E402

BENCH = Path(__file__).resolve().parent / "clock_path_tb.sv"
PORTS = ("clk_core_rng", "clk_core_dat", "tck", "test_mode", "mode_data")
TREE_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate|s?lgcp)_\w+$")
MIN_CHANGES = 200


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# The part of the netlist that makes and carries clk_core: the cones of the mux output and of
# every clock tree cell below it, back to the ports, and the leaves picked for observation.
# The leaves keep only their clock pin, and the clock gates get a constant enable.
def clock_path(netlist, points):
    drivers = {}
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if OUTPUT_PINS.match(pin):
                drivers[net] = name

    leaves = {}
    for point, _ in points[1:]:
        name, pin = point.rsplit("/", 1)
        leaves.setdefault(name, set()).add(pin)
    tree = set()
    frontier = [CORE_CLOCK]
    while frontier:
        name = frontier.pop()
        if name in tree:
            continue
        tree.add(name)
        for pin, net in netlist.pins[name].items():
            if OUTPUT_PINS.match(pin):
                for load, load_pin in netlist.loads[net]:
                    if TREE_CELLS.match(netlist.cells[load]) and load_pin in ("A", "CLK"):
                        frontier.append(load)

    kept = set()
    ports = set()
    constants = {}
    frontier = list(tree | set(leaves))
    while frontier:
        name = frontier.pop()
        if name in kept:
            continue
        kept.add(name)
        for pin, net in netlist.pins[name].items():
            if OUTPUT_PINS.match(pin):
                continue
            if name in leaves and name not in tree and pin not in leaves[name]:
                constants[(name, pin)] = "1'b1" if pin == "RESET_B" else "1'b0"
            elif name in tree and pin == "GATE":
                constants[(name, pin)] = "1'b1"
            elif name in tree and pin == "SCE":
                constants[(name, pin)] = "1'b0"
            elif net in drivers:
                frontier.append(drivers[net])
            else:
                ports.add(net)
    return kept, ports, constants


def write_netlist(netlist, kept, constants, path):
    lines = ["// Written by tests/switchover/clock_path.py: the clk_core path of the routed netlist",
             f"module cssrx ({', '.join(PORTS)});"]
    lines += [f"    input {port};" for port in PORTS]
    nets = set()
    cells = []
    for name in sorted(kept):
        connections = []
        for pin, net in netlist.pins[name].items():
            if (name, pin) in constants:
                connections.append(f".{pin}({constants[(name, pin)]})")
            elif OUTPUT_PINS.match(pin) and not any(load != name for load, _ in netlist.loads[net]
                                                     if load in kept):
                continue
            else:
                connections.append(f".{pin}({escaped(net)})")
                nets.add(net)
        cells.append(f"    {netlist.cells[name]} {escaped(name)} ({', '.join(connections)});")
    lines += [f"    wire {escaped(net)};" for net in sorted(nets - set(PORTS))]
    lines += cells + ["endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return nets


# The SDF entries of the kept cells, and the wire delays between kept pins
def write_sdf(source, kept, nets_by_pin, path):
    def unescape(text):
        return re.sub(r"\\(.)", r"\1", text)

    def pin_kept(text):
        parts = re.split(r"(?<!\\)/", text)
        if len(parts) == 1:
            return unescape(text) in PORTS
        return unescape(parts[0]) in kept and (unescape(parts[0]), parts[1]) in nets_by_pin

    out = []
    block = []
    depth = 0
    keep_block = True
    with open(source) as handle:
        for line in handle:
            stripped = line.strip()
            if depth == 1 and stripped.startswith("(CELL"):
                block = [line]
                keep_block = True
                depth += line.count("(") - line.count(")")
                continue
            if block:
                depth += line.count("(") - line.count(")")
                instance = re.match(r"\(INSTANCE\s*(.*?)\)$", stripped)
                if instance and instance.group(1):
                    keep_block = unescape(instance.group(1)) in kept
                wire = re.match(r"\(INTERCONNECT\s+(\S+)\s+(\S+)", stripped)
                if not wire or (pin_kept(wire.group(1)) and pin_kept(wire.group(2))):
                    block.append(line)
                if depth == 1:
                    if keep_block:
                        out += block
                    block = []
                continue
            depth += line.count("(") - line.count(")")
            out.append(line)
    path.write_text("".join(out))


def main():
    parser = argument_parser(__doc__, "switchover_clock_path")
    parser.add_argument("--sdf", nargs="+", type=Path, required=True, help="SDF of the netlist, one a corner")
    parser.add_argument("--delays", nargs="+", choices=("min", "typ", "max"), default=["max"],
                        help="which values of each SDF, in the same order")
    parser.add_argument("--changes", type=int, default=1000, help="mode changes a run")
    args = parse_arguments(parser)
    missing = missing_files(args.sdf)
    if missing:
        print(f"FAIL: SDF not found: {', '.join(missing)}")
        return 1
    delays = args.delays + args.delays[-1:] * (len(args.sdf) - len(args.delays))
    if args.changes < MIN_CHANGES:
        print(f"FAIL: at least {MIN_CHANGES} mode changes")
        return 1

    netlist = read_netlists(args.netlist)
    args.out.mkdir(parents=True, exist_ok=True)
    cell, probe = find_core_clock(args.netlist, args.out)
    if probe is None:
        print(f"FAIL: no cell {CORE_CLOCK} in the netlist")
        return 1
    points, leaves = clock_points(netlist, probe)
    write_clock_points(args.out, points)
    kept, ports, constants = clock_path(netlist, points)
    if set(ports) != set(PORTS):
        print(f"FAIL: the clock path reaches the ports {sorted(ports)}, the bench drives {list(PORTS)}")
        return 1
    reduced = args.out / "clock_path.v"
    write_netlist(netlist, kept, constants, reduced)
    nets_by_pin = {(name, pin) for name in kept for pin in netlist.pins[name] if (name, pin) not in constants}
    tree = sum(1 for name in kept if TREE_CELLS.match(netlist.cells[name]))
    print(f"netlist {' '.join(str(path) for path in args.netlist)}: clk_core path of {len(kept)} cells "
          f"({tree} buffers, inverters and clock gates), {len(points) - 1} of its {leaves} leaves observed, "
          f"{len(constants)} pins held constant")
    print(f"clock path netlist {reduced}")

    file_list = write_file_list(args.out, [reduced], BENCH, [args.out, BENCH.parent])
    failed = False
    for sdf, values in zip(args.sdf, delays):
        name = sdf.stem
        reduced_sdf = args.out / f"{name}.sdf"
        write_sdf(sdf, kept, nets_by_pin, reduced_sdf)
        os.environ["NETLIST_SIM_SDF"] = str(reduced_sdf)
        os.environ["NETLIST_SIM_SDF_VALUES"] = values
        os.environ["NETLIST_SIM_SDF_SCOPE"] = "clock_path_tb.dut"
        log = args.out / name / f"{name}.log"
        log.parent.mkdir(exist_ok=True)
        code, text, seconds = simulate(file_list, "clock_path_tb", args.seed, log,
                                       [f"+changes={args.changes}"])
        passed = code == 0 and "CLOCK PATH PASS" in text
        changes = re.search(r"^FIGURE mode_changes (\d+)", text, re.MULTILINE)
        if not changes or int(changes.group(1)) < args.changes:
            passed = False
        if not re.search(r"^DELAYS \w+ values of ", text, re.MULTILINE):
            print("  the simulator command did not report the delays as annotated")
            passed = False
        print(f"\n{name} ({values} values), seed {args.seed}: {seconds:.0f} s, log {log}")
        for line in text.splitlines():
            if line.startswith(("FIGURE", "DELAYS", "TIMING CHECKS")) or "ERROR" in line:
                print(f"  {line}")
        print(f"  {name}: {'PASS' if passed else 'FAIL'} (simulator exit {code})")
        failed |= not passed

    print(f"\nswitchover clock path: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
