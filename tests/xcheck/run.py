#!/usr/bin/env python3
"""Four-state reset check of a cssrx netlist: no unknown output after any domain's reset."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from netlist_bench import argument_parser, parse_arguments, simulate, write_file_list  # noqa: E402

BENCH = Path(__file__).resolve().parent / "xcheck_tb.sv"


def main():
    parser = argument_parser(__doc__, "xcheck")
    args = parse_arguments(parser)
    args.out.mkdir(parents=True, exist_ok=True)
    file_list = write_file_list(args.out, args.netlist, BENCH)
    log = args.out / "xcheck.log"
    code, text, seconds = simulate(file_list, "xcheck_tb", args.seed, log)

    print(f"netlist {' '.join(str(path) for path in args.netlist)}")
    print(f"four-state run from X, seed {args.seed}: {seconds:.0f} s, log {log}")
    for line in text.splitlines():
        if line.startswith("XCHECK") or "ERROR" in line:
            print(f"  {line}")
    passed = code == 0 and "XCHECK PASS" in text
    print(f"xcheck: {'PASS' if passed else 'FAIL'} (simulator exit {code})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
