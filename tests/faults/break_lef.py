#!/usr/bin/env python3
# Writes two copies of a block abstract, one with a signal pin moved along its
# edge and one with a wider SIZE.

import os
import re
import sys

PIN = "in_valid"
STEP = 0.096


def shift(match):
    left, bottom, right, top = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{left + STEP:.3f} {bottom:g} {right + STEP:.3f} {top:g} ;"


def main(lef_path, out_dir):
    with open(lef_path) as handle:
        text = handle.read()

    pin = re.search(rf"^\s*PIN {re.escape(PIN)}\n.*?^\s*END {re.escape(PIN)}\n", text, re.M | re.S)
    if not pin:
        sys.exit(f"break_lef.py: no pin {PIN} in {lef_path}")
    moved, count = re.subn(r"(RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)\s*;", shift, pin.group(0), count=1)
    if not count:
        sys.exit(f"break_lef.py: pin {PIN} has no RECT")
    with open(os.path.join(out_dir, "pin_moved.lef"), "w") as handle:
        handle.write(text[:pin.start()] + moved + text[pin.end():])
    print(f"pin_moved.lef: {PIN} moved by {STEP} um in x")

    size = re.search(r"^(\s*SIZE\s+)([\d.]+)(\s+BY\s+[\d.]+\s*;)", text, re.M)
    if not size:
        sys.exit(f"break_lef.py: no SIZE in {lef_path}")
    wider = f"{float(size.group(2)) + STEP:.3f}"
    with open(os.path.join(out_dir, "size_changed.lef"), "w") as handle:
        handle.write(text[:size.start(2)] + wider + text[size.end(2):])
    print(f"size_changed.lef: SIZE width {size.group(2)} made {wider} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: break_lef.py LEF OUT_DIR")
    main(*sys.argv[1:])
