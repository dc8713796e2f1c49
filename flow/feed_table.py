#!/usr/bin/env python3
"""Drop per rail at each strap offset, from the reports of the sign-off runs."""

import json
import os
import re
import sys

NETS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.eE+-]+) % .*?, ([0-9.eE+-]+) mV at (.+)$")


def fragment_points(path):
    counts = {}
    net = None
    with open(path) as stream:
        for line in stream:
            start = re.match(r"sources\.(\w+) = \[", line)
            if start:
                net = start.group(1)
                counts[net] = 0
            elif line.strip() == "]":
                net = None
            elif net and line.strip().startswith("["):
                counts[net] += 1
    return counts


def read_run(folder, offset):
    path = os.path.join(folder, f"offset_{offset}", "report.json")
    with open(path) as stream:
        report = json.load(stream)
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise ValueError(f"{path}: no ir check")

    row = {"offset": offset, "status": ir.get("status")}
    items = {item["name"]: item for item in ir.get("items", [])}
    for net in NETS:
        item = items.get(f"drop/{net}")
        match = DROP.match(item["text"]) if item else None
        if not match:
            raise ValueError(f"{path}: no drop figure for {net}")
        row[net] = (float(match.group(1)), float(match.group(2)), match.group(3))

    # Feed points as the sign-off counted them, against the fragment that gave them
    notes = " ".join(ir.get("notes", []))
    given = fragment_points(os.path.join(folder, f"feeds_{offset}.toml"))
    for net in NETS:
        counted = re.search(rf"{net} (?:at the|over its) (\d+) ", notes)
        if not counted:
            raise ValueError(f"{path}: no count of feed points for {net} in the notes")
        row[f"{net}_points"] = int(counted.group(1))
        row[f"{net}_given"] = given.get(net, 0)
    row["notes"] = notes
    return row


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: feed_table.py FOLDER OFFSET...")
    folder, offsets = sys.argv[1], sys.argv[2:]

    rows = []
    failed = False
    for offset in offsets:
        try:
            rows.append(read_run(folder, offset))
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"feed_table: offset {offset}: {error}")
            failed = True

    print(f"{'offset um':>9}  {'VDD %':>8}  {'VDD mV':>7}  {'VSS %':>8}  {'VSS mV':>7}"
          f"  {'VDD points':>10}  {'VSS points':>10}  ir")
    for row in rows:
        print(f"{row['offset']:>9}  {row['VDD'][0]:8.4f}  {row['VDD'][1]:7.3f}"
              f"  {row['VSS'][0]:8.4f}  {row['VSS'][1]:7.3f}"
              f"  {row['VDD_points']:>10}  {row['VSS_points']:>10}  {row['status']}")
        for net in NETS:
            if row[f"{net}_points"] != row[f"{net}_given"]:
                print(f"feed_table: offset {row['offset']}: {net} has {row[f'{net}_given']} points"
                      f" in its fragment but the sign-off counted {row[f'{net}_points']}")
                failed = True

    if rows:
        for net in NETS:
            worst = max(rows, key=lambda row: row[net][0])
            print(f"worst {net}: offset {worst['offset']} um, {worst[net][0]:.4f} %,"
                  f" {worst[net][1]:.3f} mV at {worst[net][2]}")
    sys.exit(1 if failed or len(rows) != len(offsets) else 0)


if __name__ == "__main__":
    main()
