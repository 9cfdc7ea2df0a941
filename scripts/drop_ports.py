#!/usr/bin/env python3
# Writes a copy of a flat netlist in which the named outputs of the top are
# internal wires, for a comparison against a reference that lacks them.

import re
import sys


def main(netlist, out_path, ports):
    with open(netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        sys.exit(f"drop_ports.py: no module header in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports.py: {port} is not a port of the top")
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports.py: {port} is not declared as an output")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    with open(out_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUT PORT...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
