#!/usr/bin/env python3
"""Scan shift test of a stitched cssrx netlist, against the chains traced in the netlist."""

import re
import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from netlist_bench import (CORE_CLOCK, INVERT_CELLS, PASS_CELLS, Netlist, argument_parser,  # noqa: E402
                           find_core_clock, parse_arguments, simulate, write_file_list)

BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS = 8
MIN_COMPARED = 64
EXTRA_CYCLES = 256
LATCH_CELLS = re.compile(r"^sg13g2_dl[lh]\w*$")


# Netlist structure

Chain = namedtuple("Chain", "flops latches inverted repeaters broken")


class ScanNetlist(Netlist):
    def __init__(self, text):
        super().__init__(text)
        self.scan_flops = [name for name, pins in self.pins.items()
                           if "SCD" in pins and "CLK" in pins]
        self.registers = [name for name, pins in self.pins.items()
                          if "CLK" in pins and ("Q" in pins or "Q_N" in pins) and "D" in pins]

    # Next chain elements seen from a net, through buffers, delay cells and inverters. Each
    # comes with its polarity against the net and the number of repeaters passed.
    def successors(self, net, end):
        found = []
        reached_end = None
        frontier = [(net, False, 0)]
        seen = set()
        while frontier:
            current, inverted, repeaters = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                reached_end = (inverted, repeaters)
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if pin == "SCD":
                    found.append((name, inverted, repeaters))
                elif pin == "D" and LATCH_CELLS.match(cell):
                    found.append((name, inverted, repeaters))
                elif pin == "A" and PASS_CELLS.match(cell) and self.pins[name].get("X"):
                    frontier.append((self.pins[name]["X"], inverted, repeaters + 1))
                elif pin == "A" and INVERT_CELLS.match(cell) and self.pins[name].get("Y"):
                    frontier.append((self.pins[name]["Y"], not inverted, repeaters + 1))
        return found, reached_end

    def trace(self, chain):
        net = self.net(f"scan_in[{chain}]")
        end = self.net(f"scan_out[{chain}]")
        flops = []
        latches = 0
        inverted = False
        repeaters = 0
        visited = set()
        while True:
            found, reached_end = self.successors(net, end)
            if reached_end and not found:
                return Chain(flops, latches, inverted != reached_end[0], repeaters + reached_end[1], None)
            if len(found) != 1:
                names = ", ".join(name for name, _, _ in found[:3])
                where = "no scan cell" if not found else f"{len(found)} scan cells ({names})"
                return Chain(flops, latches, inverted, repeaters,
                             f"{where} after {len(flops)} flops, at net {net}")
            name, hop_inverted, hop_repeaters = found[0]
            inverted = inverted != hop_inverted
            repeaters += hop_repeaters
            if name in visited:
                return Chain(flops, latches, inverted, repeaters, f"a loop at {name}")
            visited.add(name)
            if LATCH_CELLS.match(self.cells[name]):
                latches += 1
            else:
                flops.append(name)
            net = self.pins[name].get("Q")
            if net is None:
                return Chain(flops, latches, inverted, repeaters, f"{name} has no Q connection")


# Measured chain length: the smallest shift at which scan_out repeats scan_in exactly, or its
# complement exactly

COMPLEMENT = str.maketrans("01", "10")


def measure(pattern, seen):
    cycles = len(pattern)
    for inverted, source in ((False, pattern), (True, pattern.translate(COMPLEMENT))):
        for shift in range(1, cycles - MIN_COMPARED + 1):
            if seen[shift:cycles] == source[:cycles - shift]:
                return shift, inverted
    return None, None


def main():
    parser = argument_parser(__doc__, "scan")
    parser.add_argument("--mode-data", choices=("toggled", "held"), default="toggled",
                        help="mode_data toggled at random during shift, or held")
    args = parse_arguments(parser)
    netlist = ScanNetlist("\n".join(path.read_text(errors="replace") for path in args.netlist))
    print(f"netlist {' '.join(str(path) for path in args.netlist)}: {len(netlist.cells)} cells, "
          f"{len(netlist.registers)} flops, {len(netlist.scan_flops)} of them scan flops")

    problems = []
    traced = [netlist.trace(chain) for chain in range(CHAINS)]
    if not netlist.scan_flops:
        problems.append("no chain stitched: the netlist has no scan flops (cells with an SCD pin)")
    elif all(chain.broken for chain in traced):
        problems.append("no chain stitched: no scan_in reaches its scan_out through scan cells")

    # Long enough to flush the longest chain the netlist could hold
    longest = max([len(chain.flops) for chain in traced if not chain.broken] or [0])
    bound = longest if longest else max(len(netlist.scan_flops), len(netlist.registers)) // CHAINS + 1
    cycles = bound + EXTRA_CYCLES

    args.out.mkdir(parents=True, exist_ok=True)
    cell, probe = find_core_clock(args.netlist, args.out)
    if probe is None:
        print(f"FAIL: no cell {CORE_CLOCK} in the netlist, so the clk_core edges cannot be counted")
        return 1
    file_list = write_file_list(args.out, args.netlist, BENCH, [args.out])
    plusargs = [f"+cycles={cycles}"] + (["+hold_mode_data"] if args.mode_data == "held" else [])
    log = args.out / "scan.log"
    code, text, seconds = simulate(file_list, "scan_shift_tb", args.seed, log, plusargs)
    print(f"shift run: {cycles} tck cycles at 25 MHz, {seconds:.0f} s, log {log}")
    if code != 0 or "SCAN done" not in text:
        problems.append(f"the shift simulation did not finish (exit {code})")
    for line in re.findall(r"^SCAN (?:test_mode|mode_data|clk_core) .*$", text, re.MULTILINE):
        print(f"  {line}")
    toggles = re.search(r"^SCAN mode_data toggled, \d+ toggles, (\d+) of them during shift$", text,
                        re.MULTILINE)
    if args.mode_data == "toggled" and not (toggles and int(toggles.group(1)) > 0):
        problems.append("mode_data did not toggle during shift, so the run does not test it")
    edges = re.search(r"^SCAN clk_core rose (\d+) times in (\d+) tck cycles of shift$", text, re.MULTILINE)
    if not edges or int(edges.group(2)) == 0:
        problems.append("the clk_core edges during shift were not counted")
    elif edges.group(1) != edges.group(2):
        problems.append(f"clk_core rose {edges.group(1)} times in {edges.group(2)} tck cycles of shift")

    pattern = {}
    seen = {}
    for kind, chain, bits in re.findall(r"^SCAN_(IN|OUT) (\d) ([01xz]+)$", text, re.MULTILINE):
        (pattern if kind == "IN" else seen)[int(chain)] = bits

    print()
    print("chain  traced flops  lockup latches  repeaters  inverted  measured length  compared bits  result")
    lengths = []
    for chain in range(CHAINS):
        flops, latches, inverted, repeaters, broken = traced[chain]
        expected = None if broken else len(flops)
        if chain not in pattern or chain not in seen:
            measured, measured_inverted = None, None
            result_text = "not recorded"
        else:
            measured, measured_inverted = measure(pattern[chain], seen[chain])
            if measured is None:
                unknown = seen[chain].count("x") + seen[chain].count("z")
                ones = seen[chain].count("1")
                result_text = f"no shift of scan_in at scan_out ({ones} ones, {unknown} unknown)"
            elif expected is None:
                result_text = "a chain shifts, but the netlist trace broke: " + broken
            elif measured != expected:
                result_text = f"length {measured} differs from the {expected} flops traced"
            elif measured_inverted != inverted:
                result_text = (f"scan_out shows scan_in {'inverted' if measured_inverted else 'uninverted'}, "
                               f"but the trace passes an {'odd' if inverted else 'even'} number of inverters")
            else:
                result_text = "ok"
        if broken and measured is None and netlist.scan_flops:
            result_text += f"; trace: {broken}"
        compared = len(pattern.get(chain, "")) - measured if measured else 0
        print(f"{chain:5}  {'-' if expected is None else expected:>12}  {latches:>14}  "
              f"{'-' if broken else repeaters:>9}  {'-' if broken else ('yes' if inverted else 'no'):>8}  "
              f"{'-' if measured is None else measured:>15}  {compared:>13}  {result_text}")
        if result_text != "ok" and netlist.scan_flops:
            problems.append(f"chain {chain}: {result_text}")
        elif measured is not None:
            lengths.append(measured)

    if netlist.scan_flops:
        on_chains = sum(len(chain.flops) for chain in traced if not chain.broken)
        if on_chains != len(netlist.scan_flops):
            problems.append(f"{len(netlist.scan_flops) - on_chains} scan flops are on no traced chain")
    if len(lengths) == CHAINS and max(lengths) - min(lengths) > 1:
        problems.append(f"chains are not balanced: {min(lengths)} to {max(lengths)} flops")

    print()
    for problem in dict.fromkeys(problems):
        print(f"FAIL: {problem}")
    print(f"scan shift: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
