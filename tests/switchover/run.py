#!/usr/bin/env python3
"""Switchover test of a cssrx netlist: a wrong-order run, then the full run."""

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_bench import (CORE_CLOCK, ROOT, argument_parser, find_core_clock, missing_files,  # noqa: E402
                           parse_arguments, read_netlists, simulate, write_file_list)
from clock_points import clock_points, write_clock_points  # noqa: E402

BENCH = Path(__file__).resolve().parent / "switchover_tb.sv"
CASE = ROOT / "tests" / "cases" / "switchover"
MIN_CHANGES = 200

ZERO_DELAY_NOTE = """\
Note: this is a zero-delay simulation, so the phase figures show only logic
glitches of the glitch-free mux. Cell and wire delays come in with --sdf, or on
the clock path alone with make switchover-clock-path."""

DELAY_NOTE = """\
Note: cell and wire delays come from {sdf} ({select} values). Timing checks
only report, so a violation does not turn a flop's output unknown."""


# Lanes of the netlist, by the generate names of the bank, against those of the case
def lane_counts(netlists, case):
    text = "\n".join(path.read_text(errors="replace") for path in netlists)
    lanes = {int(index) for index in re.findall(r"g_lane\[(\d+)\][./]u_lane", text)}
    counts = (case / "counts.hex").read_text().split()
    return (max(lanes) + 1 if lanes else None), (int(counts[5], 16) if len(counts) > 5 else None)


def report_lines(text):
    keep = ("FIGURE", "ERROR", "PASS", "FAIL", "watchdog", "frame ", "DELAYS", "TIMING CHECKS")
    return [line for line in text.splitlines() if any(word in line for word in keep)]


def main():
    parser = argument_parser(__doc__, "switchover")
    parser.add_argument("--case", type=Path, default=CASE, help="case folder")
    parser.add_argument("--only", choices=("wrong_order", "full"), help="run one of the two")
    parser.add_argument("--sdf", type=Path, help="delays of the netlist; without it the run has none")
    parser.add_argument("--delays", choices=("min", "typ", "max"), default="max",
                        help="which of the SDF's values the run takes")
    args = parse_arguments(parser)

    if args.sdf and missing_files([args.sdf]):
        print(f"FAIL: SDF not found: {args.sdf}")
        return 1
    if not (args.case / "samples.hex").exists():
        print("FAIL: the switchover case is missing; generate it with model/gen_cases.py --switchover")
        return 1
    cell, probe = find_core_clock(args.netlist, args.out)
    if probe is None:
        print(f"FAIL: no cell {CORE_CLOCK} in the netlist, so the clk_core phase check cannot run")
        return 1
    if not cell.startswith("sg13g2_nand2"):
        print(f"FAIL: {CORE_CLOCK} is a {cell}, not the NAND2 of the mux output stage")
        return 1

    points, leaves = clock_points(read_netlists(args.netlist), probe)
    write_clock_points(args.out, points)
    file_list = write_file_list(args.out, args.netlist, BENCH, [args.out, BENCH.parent])
    print(f"netlist {' '.join(str(path) for path in args.netlist)}")
    print(f"clk_core observed at {probe} ({cell}) and at {len(points) - 1} of its {leaves} leaves")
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

    # Delays are handed to the simulator command through its environment
    if args.sdf:
        os.environ["NETLIST_SIM_SDF"] = str(args.sdf.resolve())
        os.environ["NETLIST_SIM_SDF_VALUES"] = args.delays
        os.environ["NETLIST_SIM_SDF_SCOPE"] = "switchover_tb.dut"
    else:
        os.environ.pop("NETLIST_SIM_SDF", None)

    failed = False
    runs = [("wrong_order", ["+wrong_order"], "WRONG ORDER PASS"), ("full", [], "SWITCHOVER PASS")]
    for name, plusargs, marker in runs:
        if args.only and args.only != name:
            continue
        log = args.out / f"{name}.log"
        code, text, seconds = simulate(file_list, "switchover_tb", args.seed, log,
                                       [f"+case={args.case.resolve()}"] + plusargs)
        passed = code == 0 and marker in text
        if name == "full":
            changes = re.search(r"FIGURE mode_changes (\d+)", text)
            if not changes or int(changes.group(1)) < MIN_CHANGES:
                passed = False
        if args.sdf and not re.search(r"^DELAYS \w+ values of ", text, re.MULTILINE):
            print("  the simulator command did not report the delays as annotated")
            passed = False
        print(f"\n{name} run, seed {args.seed}: {seconds:.0f} s, log {log}")
        for line in report_lines(text)[-40:]:
            print(f"  {line}")
        print(f"  {name}: {'PASS' if passed else 'FAIL'} (simulator exit {code})")
        failed |= not passed

    print()
    print(DELAY_NOTE.format(sdf=args.sdf, select=args.delays) if args.sdf else ZERO_DELAY_NOTE)
    print(f"\nswitchover: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
