#!/usr/bin/env python3
# Writes a copy of a flat netlist with one planted fault.

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("Y", "QN", "GCLK", "CON", "SN")
SWAP = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}


# the two-input AND or OR gate nearest to in_ready takes the other function
def break_gate(text):
    drivers = {}
    for match in INSTANCE.finditer(text):
        for pin, net in PIN.findall(match.group(3)):
            if pin in OUTPUT_PINS:
                drivers[net] = match

    net = "in_ready"
    for _ in range(16):
        match = drivers.get(net)
        if match is None:
            break
        master = match.group(1)
        function = re.match(r"[A-Z]+\d*", master).group(0)
        if function in SWAP:
            new_master = SWAP[function] + master[len(function):]
            print(f"{match.group(2)}: {master} replaced by {new_master}")
            return text[:match.start(1)] + new_master + text[match.end(1):]
        pins = dict(PIN.findall(match.group(3)))
        if not function.startswith("BUF") or "A" not in pins:
            break
        net = pins["A"]
    sys.exit("break_netlist.py: no two-input AND or OR gate found behind in_ready")


# scan_in[0] and scan_in[1] trade places
def break_scan(text):
    header_end = text.index(";", text.index("module"))
    body = text[header_end:]
    count = len(re.findall(r"\(scan_in\[[01]\]\)", body))
    if count < 2:
        sys.exit("break_netlist.py: scan_in[0] and scan_in[1] are not both connected")
    body = re.sub(r"\(scan_in\[([01])\]\)", lambda match: f"(scan_in[{1 - int(match.group(1))}])", body)
    print(f"scan_in[0] and scan_in[1] swapped at {count} pins")
    return text[:header_end] + body


def main(kind, netlist, out_path):
    with open(netlist) as handle:
        text = handle.read()
    if kind == "gate":
        text = break_gate(text)
    elif kind == "scan":
        text = break_scan(text)
    else:
        sys.exit(f"break_netlist.py: unknown fault {kind}")
    with open(out_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: break_netlist.py gate|scan NETLIST OUT")
    main(*sys.argv[1:])
