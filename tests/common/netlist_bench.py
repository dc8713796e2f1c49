"""Shared parts of the netlist test runners: simulator, kit models, file lists and netlist reading."""

import argparse
import os
import re
import subprocess
import time
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMMON = Path(__file__).resolve().parent

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERT_CELLS = re.compile(r"^sg13g2_inv_\w+$")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_\w+$")
OUTPUT_PINS = re.compile(r"^(X|Y|Z|Q|Q_N|GCLK|L_HI|L_LO|[AB]_DOUT.*)$")


def plain(name):
    return name.strip().lstrip("\\").strip()


# The simulator command from the make include, or the project's wrapper
def simulator():
    command = os.environ.get("NETLIST_SIM", str(ROOT / "tools" / "netlist_sim.sh"))
    return str(Path(command).resolve()) if os.sep in command else command


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("FAIL: PDK_ROOT is not set, so the kit's cell models cannot be found")
    cells = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    srams = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    files = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v",
             srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
             srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             srams / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
             srams / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
             srams / "RM_IHPSG13_1P_256x48_c2_bm_bist.v"]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise SystemExit("FAIL: kit models missing: " + ", ".join(missing))
    return files


# Options that every runner takes: the netlist, the output folder and the seed
def argument_parser(description, test):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--netlist", nargs="+", type=Path, required=True, help="netlist or sources of cssrx")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "cssrx" / "netlist_tests" / test)
    parser.add_argument("--seed", type=int, default=1)
    return parser


def parse_arguments(parser):
    args = parser.parse_args()
    args.out = args.out.resolve()
    missing = missing_files(args.netlist)
    if missing:
        raise SystemExit(f"FAIL: netlist not found: {', '.join(missing)}")
    return args


def missing_files(paths):
    return [str(path) for path in paths if not path.exists()]


# File list of one run: kit models, netlist, bench, with the shared includes and any of the run's own
def write_file_list(out, netlists, bench, include_dirs=()):
    sources = kit_models() + [path.resolve() for path in netlists] + [bench]
    lines = ["+define+FUNCTIONAL", f"+incdir+{COMMON}"]
    lines += [f"+incdir+{Path(folder).resolve()}" for folder in include_dirs]
    lines += [str(path) for path in sources]
    file_list = out / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


# The glitch-free mux output NAND, by its name in a flat netlist (escaped) or a hierarchical one.
# It also writes the bench's include that names it.
CORE_CLOCK = "u_clocks.u_core_mux.u_nand_out"


def find_core_clock(netlists, out):
    text = "\n".join(path.read_text(errors="replace") for path in netlists)
    cell = probe = None
    flat = re.search(r"\b(sg13g2_\w+)\s+\\" + re.escape(CORE_CLOCK) + r"\s", text)
    nested = re.search(r"\b(sg13g2_\w+)\s+u_nand_out\b", text)
    if flat:
        cell, probe = flat.group(1), f"dut.\\{CORE_CLOCK} .Y"
    elif (nested and re.search(r"\bclock_ctrl\s+u_clocks\b", text)
          and re.search(r"\bclk_gf_mux\s+u_core_mux\b", text)):
        cell, probe = nested.group(1), f"dut.{CORE_CLOCK}.Y"
    if probe:
        out.mkdir(parents=True, exist_ok=True)
        (out / "core_clock_probe.svh").write_text(f"`define CORE_CLOCK_PROBE {probe}\n")
    return cell, probe


def simulate(file_list, top, seed, log, plusargs=()):
    command = [simulator(), str(file_list), top, str(seed), f"+seed={seed}"] + list(plusargs)
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=log.parent, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    return result.returncode, log.read_text(errors="replace"), seconds


# Cells, pins and nets of a flat netlist, with assign aliases joined
class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for match in ASSIGN.finditer(text):
            self._join(plain(match.group(1)), plain(match.group(2)))
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            pins = {pin: self.net(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads[net].append((name, pin))

    def _root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def _join(self, a, b):
        a, b = self._root(a), self._root(b)
        if a != b:
            self.alias[a] = b

    def net(self, name):
        return self._root(plain(name))

    # Leaf pins of a clock tree from a driving pin, through buffers, inverters and clock gates.
    # Each leaf comes with the number of cells passed, its polarity and whether a gate is on the way.
    def clock_leaves(self, instance, pin):
        leaves = []
        start = self.pins.get(instance, {}).get(pin)
        if start is None:
            return leaves
        frontier = deque([(start, 0, False, False)])
        seen = set()
        while frontier:
            net, depth, inverted, gated = frontier.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, load_pin in self.loads.get(net, []):
                cell = self.cells[name]
                if OUTPUT_PINS.match(load_pin):
                    continue
                if load_pin == "A" and PASS_CELLS.match(cell) and "X" in self.pins[name]:
                    frontier.append((self.pins[name]["X"], depth + 1, inverted, gated))
                elif load_pin == "A" and INVERT_CELLS.match(cell) and "Y" in self.pins[name]:
                    frontier.append((self.pins[name]["Y"], depth + 1, not inverted, gated))
                elif load_pin == "CLK" and CLOCK_GATES.match(cell) and "GCLK" in self.pins[name]:
                    leaves.append((name, load_pin, depth, inverted, gated))
                    frontier.append((self.pins[name]["GCLK"], depth + 1, inverted, True))
                elif (name, load_pin) != (instance, pin):
                    leaves.append((name, load_pin, depth, inverted, gated))
        return leaves


def read_netlists(paths):
    return Netlist("\n".join(path.read_text(errors="replace") for path in paths))
