#!/usr/bin/env python3
"""Four-state reset check of a cssrx netlist: no unknown output after any domain's reset."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "xcheck_tb.sv"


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", type=Path, required=True, help="netlist or sources of cssrx")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "cssrx" / "netlist_tests" / "xcheck")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out = args.out.resolve()

    missing = [str(path) for path in args.netlist if not path.exists()]
    if missing:
        print(f"FAIL: netlist not found: {', '.join(missing)}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    sources = kit_models() + [path.resolve() for path in args.netlist] + [BENCH]
    (args.out / "files.f").write_text("\n".join(["+define+FUNCTIONAL"] + [str(p) for p in sources]) + "\n")
    command = [simulator(),
               str(args.out / "files.f"), "xcheck_tb", str(args.seed), f"+seed={args.seed}"]
    log = args.out / "xcheck.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=args.out, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")

    print(f"netlist {' '.join(str(path) for path in args.netlist)}")
    print(f"four-state run from X, seed {args.seed}: {seconds:.0f} s, log {log}")
    for line in text.splitlines():
        if line.startswith("XCHECK") or "ERROR" in line:
            print(f"  {line}")
    passed = result.returncode == 0 and "XCHECK PASS" in text
    print(f"xcheck: {'PASS' if passed else 'FAIL'} (simulator exit {result.returncode})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
