#!/usr/bin/env python3
"""Writes two broken copies of a block's DEF for the spare inventory.

untied.def:  one input of a spare gate taken off its tie's net
driving.def: one spare gate's output joined to a net of the logic

    python3 tests/faults/break_spares.py BLOCK.def OUT_DIR
"""

import os
import re
import sys


def main(def_path, out_dir):
    with open(def_path) as handle:
        text = handle.read()
    nets_at = text.index("\nNETS ")
    # untied: the first tie net's first spare gate input
    tie = re.compile(r"^(\s*- (spare_\d+_tie_\d+\S*) .*?)( \( (spare_\d+_(?!tie|flop)[a-z0-9]+_\d+) (\w+) \))", re.M)
    match = tie.search(text, nets_at)
    if not match:
        sys.exit("break_spares.py: no tie net with a spare gate input")
    untied = text[:match.start(3)] + text[match.end(3):]
    with open(os.path.join(out_dir, "untied.def"), "w") as handle:
        handle.write(untied)
    print(f"untied.def: {match.group(4)}/{match.group(5)} taken off {match.group(2)}")
    # driving: a spare NAND's output added to the first net of the logic
    logic = re.compile(r"^(\s*- (?!spare_)(\S+) )(\( (?!PIN)\S+ \S+ \))", re.M)
    match = logic.search(text, nets_at)
    gate = re.search(r"^\s*- (spare_\d+_nand2_0) ", text, re.M)
    if not match or not gate:
        sys.exit("break_spares.py: no net of the logic or no spare NAND")
    driving = text[:match.end(1)] + f"( {gate.group(1)} Y ) " + text[match.end(1):]
    with open(os.path.join(out_dir, "driving.def"), "w") as handle:
        handle.write(driving)
    print(f"driving.def: {gate.group(1)}/Y added to net {match.group(2)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
