#!/usr/bin/env python3
"""Writes broken copies of a block's DEF for the spare inventory.

untied.def:  one input of a spare gate taken off its tie's net
driving.def: one spare gate's output joined to a net of the logic

With --used (the spares of a metal-only fix), both faults take free spares,
and two more copies are written:

tied.def:    the first input that the fix connects put back on its tie
moved.def:   the first spare that the fix uses moved by one site

    python3 tests/faults/break_spares.py BLOCK.def OUT_DIR [--used CSV]
"""

import argparse
import csv
import os
import re
import sys

SITE = 54


def read_used(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        sys.exit(f"break_spares.py: no spare in {path}")
    return rows


def write(out_dir, name, text, note):
    with open(os.path.join(out_dir, name), "w") as handle:
        handle.write(text)
    print(f"{name}: {note}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--used")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()
    nets_at = text.index("\nNETS ")
    used = read_used(args.used) if args.used else []
    used_names = {row["instance"] for row in used}

    # untied: the first tie net's first free spare gate input
    tie = re.compile(r"^(\s*- (spare_\d+_tie_\d+\S*) .*?)( \( (spare_\d+_(?!tie|flop)[a-z0-9]+_\d+) (\w+) \))", re.M)
    match = next((found for found in tie.finditer(text, nets_at) if found.group(4) not in used_names), None)
    if not match:
        sys.exit("break_spares.py: no tie net with a spare gate input")
    write(args.out_dir, "untied.def", text[:match.start(3)] + text[match.end(3):],
          f"{match.group(4)}/{match.group(5)} taken off {match.group(2)}")

    # driving: a free spare NAND's output added to the first net of the logic
    logic = re.compile(r"^(\s*- (?!spare_)(\S+) )(\( (?!PIN)\S+ \S+ \))", re.M)
    match = logic.search(text, nets_at)
    gate = next((found for found in re.finditer(r"^\s*- (spare_\d+_nand2_0) ", text, re.M)
                 if found.group(1) not in used_names), None)
    if not match or not gate:
        sys.exit("break_spares.py: no net of the logic or no spare NAND")
    write(args.out_dir, "driving.def", text[:match.end(1)] + f"( {gate.group(1)} Y ) " + text[match.end(1):],
          f"{gate.group(1)}/Y added to net {match.group(2)}")
    if not used:
        return

    # tied: the first connected input back on its group's first tie
    row = next((row for row in used if row["pin"] not in ("Y", "QN")), None)
    if row is None:
        sys.exit(f"break_spares.py: no input in {args.used}")
    pin = f" ( {row['instance']} {row['pin']} )"
    net = re.compile(rf"^\s*- {re.escape(row['net'])}(?=\s)[^;]*?{re.escape(pin)}", re.M).search(text, nets_at)
    group = row["instance"].split("_")[1]
    tie_net = re.compile(rf"^\s*- spare_{group}_tie_0_low \( spare_{group}_tie_0 L \)", re.M).search(text, nets_at)
    if not net or not tie_net:
        sys.exit(f"break_spares.py: {row['instance']}/{row['pin']} is not on {row['net']}, "
                 f"or group {group} has no tie net")
    cut = net.end() - len(pin)
    if tie_net.end() < cut:
        tied = text[:tie_net.end()] + pin + text[tie_net.end():cut] + text[net.end():]
    else:
        tied = text[:cut] + text[net.end():tie_net.end()] + pin + text[tie_net.end():]
    write(args.out_dir, "tied.def", tied,
          f"{row['instance']}/{row['pin']} taken off {row['net']} and put back on spare_{group}_tie_0_low")

    # moved: the first used spare one site to the right
    name = used[0]["instance"]
    place = re.compile(rf"^(\s*- {re.escape(name)} \S+ .*?\+ FIXED \( )(-?\d+)", re.M).search(text)
    if not place:
        sys.exit(f"break_spares.py: {name} is not a fixed component")
    moved = text[:place.start(2)] + str(int(place.group(2)) + SITE) + text[place.end(2):]
    write(args.out_dir, "moved.def", moved, f"{name} moved {SITE} units to the right")


if __name__ == "__main__":
    main()
