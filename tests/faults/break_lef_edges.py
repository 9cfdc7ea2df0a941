#!/usr/bin/env python3
# Writes two copies of a block abstract: one with in_valid turned from the
# north edge onto the west edge, and one with an outline 2% wider.

import os
import re
import sys

PIN = "in_valid"


def main(lef_path, out_dir):
    with open(lef_path) as handle:
        text = handle.read()

    size = re.search(r"^(\s*SIZE\s+)([\d.]+)(\s+BY\s+)([\d.]+)(\s*;)", text, re.M)
    if not size:
        sys.exit(f"break_lef_edges.py: no SIZE in {lef_path}")
    width, height = float(size.group(2)), float(size.group(4))

    pin = re.search(rf"^\s*PIN {re.escape(PIN)}\n.*?^\s*END {re.escape(PIN)}\n", text, re.M | re.S)
    if not pin:
        sys.exit(f"break_lef_edges.py: no pin {PIN} in {lef_path}")
    rect = re.search(r"(RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)(\s*;)", pin.group(0))
    if not rect:
        sys.exit(f"break_lef_edges.py: pin {PIN} has no RECT")
    left, bottom, right, top = (float(value) for value in rect.groups()[1:5])
    pin_width, pin_depth = right - left, top - bottom
    turned = f"{rect.group(1)}0 {height / 2:.3f} {pin_width:.3f} {height / 2 + pin_depth:.3f}{rect.group(6)}"
    moved = pin.group(0)[:rect.start()] + turned + pin.group(0)[rect.end():]
    with open(os.path.join(out_dir, "pin_edge.lef"), "w") as handle:
        handle.write(text[:pin.start()] + moved + text[pin.end():])
    print(f"pin_edge.lef: {PIN} turned onto the west edge")

    wider = f"{width * 1.02:.3f}"
    with open(os.path.join(out_dir, "size_over.lef"), "w") as handle:
        handle.write(text[:size.start(2)] + wider + text[size.end(2):])
    print(f"size_over.lef: SIZE width {size.group(2)} made {wider} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: break_lef_edges.py LEF OUT_DIR")
    main(*sys.argv[1:])
