#!/usr/bin/env python3
"""Switchover test of a cssrx netlist: a wrong-order run, then the full run."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "switchover_tb.sv"
CASE = ROOT / "tests" / "cases" / "switchover"
PROBE = "u_clocks.u_core_mux.u_nand_out"
MIN_CHANGES = 200

ZERO_DELAY_NOTE = """\
Note: this is a zero-delay simulation, so the phase figures show only logic
glitches of the glitch-free mux. The duty-cycle error from cell and wire delays
at the mux is covered by static timing, not here."""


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


# The mux output NAND, by its name in a flat netlist (escaped) or a hierarchical one
def find_probe(netlists):
    text = "\n".join(path.read_text(errors="replace") for path in netlists)
    flat = re.search(r"\b(sg13g2_\w+)\s+\\" + re.escape(PROBE) + r"\s", text)
    if flat:
        return flat.group(1), f"dut.\\{PROBE} .Y"
    nested = re.search(r"\b(sg13g2_\w+)\s+u_nand_out\b", text)
    if nested and re.search(r"\bclock_ctrl\s+u_clocks\b", text) and re.search(r"\bclk_gf_mux\s+u_core_mux\b", text):
        return nested.group(1), f"dut.{PROBE}.Y"
    return None, None


# Lanes of the netlist, by the generate names of the bank, against those of the case
def lane_counts(netlists, case):
    text = "\n".join(path.read_text(errors="replace") for path in netlists)
    lanes = {int(index) for index in re.findall(r"g_lane\[(\d+)\][./]u_lane", text)}
    counts = (case / "counts.hex").read_text().split()
    return (max(lanes) + 1 if lanes else None), (int(counts[5], 16) if len(counts) > 5 else None)


def simulate(name, out, seed, case, plusargs):
    log = out / f"{name}.log"
    command = [simulator(),
               str(out / "files.f"), "switchover_tb", str(seed), f"+seed={seed}",
               f"+case={case}"] + plusargs
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    return result.returncode, log.read_text(errors="replace"), seconds


def report_lines(text):
    keep = ("FIGURE", "ERROR", "PASS", "FAIL", "watchdog", "frame ")
    return [line for line in text.splitlines() if any(word in line for word in keep)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", type=Path, required=True, help="netlist or sources of cssrx")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "cssrx" / "netlist_tests" / "switchover")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", type=Path, default=CASE, help="case folder")
    parser.add_argument("--only", choices=("wrong_order", "full"), help="run one of the two")
    args = parser.parse_args()
    args.out = args.out.resolve()

    missing = [str(path) for path in args.netlist if not path.exists()]
    if missing:
        print(f"FAIL: netlist not found: {', '.join(missing)}")
        return 1
    if not (args.case / "samples.hex").exists():
        print(f"FAIL: the switchover case is missing; generate it with model/gen_cases.py --switchover")
        return 1
    cell, probe = find_probe(args.netlist)
    if probe is None:
        print(f"FAIL: no cell {PROBE} in the netlist, so the clk_core phase check cannot run")
        return 1
    if not cell.startswith("sg13g2_nand2"):
        print(f"FAIL: {PROBE} is a {cell}, not the NAND2 of the mux output stage")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "core_clock_probe.svh").write_text(f"`define CORE_CLOCK_PROBE {probe}\n")
    sources = kit_models() + [path.resolve() for path in args.netlist] + [BENCH]
    lines = ["+define+FUNCTIONAL", f"+incdir+{args.out.resolve()}"] + [str(path) for path in sources]
    (args.out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"netlist {' '.join(str(path) for path in args.netlist)}")
    print(f"clk_core observed at {probe} ({cell})")
    netlist_lanes, case_lanes = lane_counts(args.netlist, args.case)
    if case_lanes is None:
        print("FAIL: the case does not give its lane count; regenerate it")
        return 1
    if netlist_lanes is None:
        print(f"lanes: none found by name in the netlist, the case assumes {case_lanes}")
    elif netlist_lanes != case_lanes:
        print(f"FAIL: the netlist has {netlist_lanes} lanes and the case was made for {case_lanes}; "
              f"regenerate it with model/gen_cases.py --switchover")
        return 1
    else:
        print(f"lanes: {netlist_lanes}, as in the case")

    failed = False
    runs = [("wrong_order", ["+wrong_order"], "WRONG ORDER PASS"), ("full", [], "SWITCHOVER PASS")]
    for name, plusargs, marker in runs:
        if args.only and args.only != name:
            continue
        code, text, seconds = simulate(name, args.out, args.seed, args.case.resolve(), plusargs)
        passed = code == 0 and marker in text
        if name == "full":
            changes = re.search(r"FIGURE mode_changes (\d+)", text)
            if not changes or int(changes.group(1)) < MIN_CHANGES:
                passed = False
        print(f"\n{name} run, seed {args.seed}: {seconds:.0f} s, log {args.out / (name + '.log')}")
        for line in report_lines(text)[-40:]:
            print(f"  {line}")
        print(f"  {name}: {'PASS' if passed else 'FAIL'} (simulator exit {code})")
        failed |= not passed

    print()
    print(ZERO_DELAY_NOTE)
    print(f"\nswitchover: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
