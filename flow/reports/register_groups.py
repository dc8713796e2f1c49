#!/usr/bin/env python3
"""Registers of a sign-off power run by RTL name, with how often they are clocked and how often
they change."""

import argparse
import collections
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REGISTER = re.compile(r"^sg13g2_(s?df|dlh|dll)")


def fail(message):
    sys.exit(f"register-groups: error: {message}")


def read_activity(path):
    """Transitions per second of every register clock and Q pin, by instance name."""
    clock = {}
    output = {}
    clock_rate = {}
    if not path.is_file():
        fail(f"{path}: missing")
    with path.open() as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            name = match.group(1).replace("\\", "")
            rate = float(match.group(2))
            instance, _, pin = name.rpartition(".")
            if pin in ("CLK", "GATE", "GATE_N"):
                clock[instance] = rate
            elif name.endswith(".Q"):
                output[name[:-2]] = rate
            elif "." not in name:
                clock_rate[name] = rate
    return clock, output, clock_rate


def read_instances(path):
    rows = {}
    if not path.is_file():
        fail(f"{path}: missing")
    with path.open() as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                rows[fields[0]] = (fields[1], values[-1])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    return rows


def group_name(instance):
    name = re.sub(r"\$.*", "", instance)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a sign-off power run")
    parser.add_argument("--clock", default="clk_core_rng", help="port clock of the domain")
    parser.add_argument("--top", type=int, default=40, help="groups listed")
    arguments = parser.parse_args()

    instances = read_instances(arguments.run / "power" / "instances.tsv")
    clock, output, clock_rate = read_activity(arguments.run / "activity" / "activity.tcl")
    if arguments.clock not in clock_rate:
        fail(f"no activity of clock port {arguments.clock}")
    full_rate = clock_rate[arguments.clock]

    # Registers by name; those clocked at under 1% of the port clock's rate are left out
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (cell, power) in instances.items():
        if not REGISTER.match(cell):
            continue
        if instance not in clock or instance not in output:
            fail(f"register {instance} has no activity on CLK or Q")
        row = groups[group_name(instance)]
        row[0] += 1
        row[1] += power
        row[2] += clock[instance]
        row[3] += output[instance]

    domain = [(name, row) for name, row in groups.items() if row[2] / row[0] > 0.01 * full_rate]
    total = sum(row[1] for _, row in domain)
    print(f"registers of {arguments.run.name} clocked at 1% or more of {arguments.clock} "
          f"({full_rate / 2e6:.1f} MHz): {sum(row[0] for _, row in domain)} registers, {total * 1e3:.3f} mW")
    print("MHz: mean clock rate at the registers; changes: Q transitions per clock edge")
    print(f"{'register group':64s} {'count':>6s} {'mW':>8s} {'MHz':>7s} {'changes':>8s}")
    for name, row in sorted(domain, key=lambda item: -item[1][1])[:arguments.top]:
        count, power, edges, changes = row
        per_edge = changes / (edges / 2) if edges else 0.0
        print(f"{name:64s} {count:6d} {power * 1e3:8.3f} {edges / count / 2e6:7.1f} {per_edge:8.3f}")

    # Registers that hold: clocked, but their output changes on under 2% of the edges
    holding = [row for _, row in domain if row[3] < 0.02 * row[2] / 2]
    print(f"groups that change on under 2% of their clock edges: {len(holding)} groups, "
          f"{sum(row[0] for row in holding)} registers, {sum(row[1] for row in holding) * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
