#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module turned into internal wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py TOP NETLIST COPY PORT...")
    top, source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {top} in {source}")
    end = text.find("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(missing)}")

    # The nets stay, so every connection to them is kept
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", body)
        if count != 1:
            sys.exit(f"drop_ports.py: {port} is not declared once as an output of {top}")

    kept = ",\n    ".join(name for name in names if name not in ports)
    with open(copy, "w") as netlist:
        netlist.write(text[:header.start()] + f"module {top} ({kept});" + body + text[end:])


if __name__ == "__main__":
    main()
