#!/usr/bin/env python3
"""Two clock trees side by side, from scripts/clock_tree_dump.tcl.

For each layout (LABEL=SINKS,HOLD) the report gives the flop clock pins'
depth in clock cells, their late and early arrivals and the skew from the
earliest early to the latest late arrival, all flops and without the spare
flops (instances named spare_*); then the same by branch, the clock cell
--level cells below the clk port, with the spare flops each holds; then the
hold buffers by the pin, unit and register of the flop at the end of their
chain, and by that flop's branch.  The skew here is over flop pins only (the
project's clock report adds the SRAM clock pins).  A missing file or a line
that cannot be read fails the report; it has no limit of its own.

    python3 scripts/clock_tree_compare.py [--level K] LABEL=SINKS,HOLD ...
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INDEX = re.compile(r"\\?\[\d+\\?\]")


class Failure(Exception):
    pass


def read_sinks(path, level):
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            name, master, late, early, depth, chain = fields
            try:
                late, early, depth = float(late), float(early), int(depth)
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            drivers = chain.split(",")
            if len(drivers) != depth:
                raise Failure(f"{path}:{number}: depth {depth} but {len(drivers)} drivers")
            branch = drivers[-level] if depth >= level else drivers[0]
            sinks.append(dict(name=name, late=late, early=early, depth=depth, branch=branch))
    if not sinks:
        raise Failure(f"{path}: no sinks")
    return sinks


def read_hold(path):
    buffers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            buffers.append(dict(name=fields[0], source=fields[1], endpoint=fields[2]))
    return buffers


def unit(name):
    if name.startswith("spare_"):
        return "spare"
    return INDEX.sub("", name).split(".")[0]


def source_kind(source):
    if source.startswith("port:"):
        return "port"
    if re.match(r"^input\d+$", source):
        return "input buffer"
    if source.startswith("spare_"):
        return "spare"
    return "cell"


def family(name):
    return INDEX.sub("[]", name)


def spread(sinks):
    late = [s["late"] for s in sinks]
    early = [s["early"] for s in sinks]
    return (len(sinks), min(late), sum(late) / len(late), max(late), min(early),
            max(late) - min(early))


def depths(sinks):
    return " ".join(f"{depth}:{count}" for depth, count in sorted(Counter(s["depth"] for s in sinks).items()))


def report(label, sinks, buffers):
    print(f"== {label}")
    logic = [s for s in sinks if not s["name"].startswith("spare_")]
    spares = [s for s in sinks if s["name"].startswith("spare_")]
    print("  set      flops  late min   mean    max  early min   skew   depth:flops")
    for title, group in (("all", sinks), ("logic", logic), ("spare", spares)):
        if group:
            print("  %-6s %7d  %8.1f %6.1f %6.1f  %9.1f %6.1f   %s" % ((title,) + spread(group) + (depths(group),)))
    earliest = min(sinks, key=lambda s: s["early"])
    latest = max(sinks, key=lambda s: s["late"])
    print(f"  earliest early {earliest['name']} {earliest['early']:.1f}, latest late {latest['name']} {latest['late']:.1f}")

    branch_of = {s["name"]: s["branch"] for s in sinks}
    branches = defaultdict(list)
    for s in sinks:
        branches[s["branch"]].append(s)
    print("  branch                                     flops spare  late mean    max  early min   depth:flops")
    for name, group in sorted(branches.items()):
        count, _, mean, top, first, _ = spread(group)
        spare = sum(1 for s in group if s["name"].startswith("spare_"))
        print("  %-42s %5d %5d  %9.1f %6.1f  %9.1f   %s" % (name[:42], count, spare, mean, top, first, depths(group)))

    pins, units, families, caught = Counter(), Counter(), Counter(), Counter()
    heads = defaultdict(Counter)
    for b in buffers:
        end = b["endpoint"]
        if "=" not in end:
            pins[end if end == "none" else "branching"] += 1
            continue
        path, master = end.rsplit("=", 1)
        inst, pin = path.rsplit("/", 1)
        if re.match(r"^(SDF|DFF)", master):
            pins[pin] += 1
            units[unit(inst)] += 1
            families[family(inst)] += 1
            caught[branch_of.get(inst, "?")] += 1
            if not b["source"].lower().startswith("hold"):
                heads[unit(inst)][source_kind(b["source"])] += 1
        else:
            pins["logic"] += 1
    print(f"  hold buffers {len(buffers)}; chain ends: " +
          ", ".join(f"{k} {v}" for k, v in pins.most_common()))
    print("  at flops by unit: " + ", ".join(f"{k} {v}" for k, v in units.most_common()))
    print("  at flops by register: " + ", ".join(f"{k} {v}" for k, v in families.most_common(6)))
    print("  at flops by branch: " + ", ".join(f"{k} {v}" for k, v in caught.most_common()))
    print("  chains at flops by unit and source: " + "; ".join(
        f"{name} " + ", ".join(f"{k} {v}" for k, v in kinds.most_common())
        for name, kinds in sorted(heads.items(), key=lambda item: -sum(item[1].values()))))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", type=int, default=3, help="branch: the clock cell this many levels below clk")
    parser.add_argument("layouts", nargs="+", help="LABEL=SINKS,HOLD")
    args = parser.parse_args()
    try:
        for item in args.layouts:
            if "=" not in item or "," not in item:
                raise Failure(f"cannot read the layout '{item}' (LABEL=SINKS,HOLD)")
            label, files = item.split("=", 1)
            sinks_path, hold_path = files.split(",", 1)
            report(label, read_sinks(sinks_path, args.level), read_hold(hold_path))
    except (Failure, OSError) as error:
        print(f"FAIL clock tree compare: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
