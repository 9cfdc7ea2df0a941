#!/usr/bin/env python3
"""Copy of a netlist with the fix's spare flops named as the RTL's registers."""

import argparse
import csv
import re
import sys

REGISTERS = {
    "seen": "u_inbound.discard_seen",
    "pending": "u_inbound.discard_pending",
    "report": "u_scatter.discard_report",
    "head": "u_scatter.head_discarded",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spares", help="spares used, as the plan lists them")
    parser.add_argument("synthesis", help="netlist of the RTL, for the registers' full names")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.synthesis) as handle:
        synthesis = handle.read()
    with open(args.spares) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    flops = {row["register"]: row["instance"] for row in rows if row["pin"] == "QN"}
    if set(flops) != set(REGISTERS):
        raise SystemExit(f"name_registers: the plan's flops are {sorted(flops)}, not {sorted(REGISTERS)}")

    with open(args.netlist) as handle:
        text = handle.read()
    for register, flop in sorted(flops.items()):
        found = set(re.findall(r"\\(" + re.escape(REGISTERS[register]) + r"\$\S+)", synthesis))
        if len(found) != 1:
            raise SystemExit(f"name_registers: {REGISTERS[register]} is {len(found)} cells of the synthesis")
        name = found.pop()
        text, count = re.subn(r"(?<=\s)" + re.escape(flop) + r"(?=\s+\()", "\\\\" + name + " ", text)
        if count != 1:
            raise SystemExit(f"name_registers: {flop} is {count} cells of {args.netlist}")
        print(f"{flop} -> {name}")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
