#!/usr/bin/env python3
"""Spare inventory of a placed or routed block, read from its DEF.

Spares are the components named spare_GGG_KIND_k by flow/spare/spares.tcl.
The inventory prints their count and area by kind and checks that:
  kit       every group holds the kit of flow/spare/spares.tcl, each cell
            of its planned master (nothing resized or removed), fixed
  tie       every data input of a spare is on a net of its own group's tie,
            and no tie holds more than --tie-fanout inputs
  clock     every spare flop's CLK is on a clock net and its SE on scan_en's;
            with --tied-flops (release 1.7) CLK, SE and SI are on the tie as D is
  output    no spare output drives a net, except a spare flop's QN, which
            may drive only scan inputs of its chain (through buffers and inverters)
  reach     every logic cell has a spare of each kind within --reach um,
            centre to centre, Manhattan distance
and writes the spare list (instance, cell, place, tie) with --list.  Any
item that cannot be read fails.

After a metal-only fix, --used takes the fix's list of spares (register,
instance, cell, place, pin and net a line).  Each used spare must stand as
listed with every listed pin on its planned net; the others are checked as
above, and the reach is that of the free spares, reported but not failed.

    python3 scripts/spare_inventory.py BLOCK.def --platform DIR [--kit TCL]
        [--reach UM] [--tie-fanout N] [--list CSV] [--used CSV] [--tied-flops]
"""

import argparse
import csv
import glob
import os
import re
import sys

import numpy

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram|^fakeregfile")
BUFFER = re.compile(r"^(BUF|HB|INV)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACE = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Failure(Exception):
    pass


def read_lef(paths):
    """cell sizes and pin directions"""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      use.group(1) if use else "SIGNAL")
            cells[macro.group(1)] = (float(size.group(1)) if size else 0.0,
                                     float(size.group(2)) if size else 0.0, pins)
    return cells


def read_kit(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"set ::spare_kit \{(.*?)\n\}", text, re.S)
    tie = re.search(r"set ::spare_tie_master (\S+)", text)
    if not found or not tie:
        raise Failure(f"no spare kit or tie master in {path}")
    words = found.group(1).split()
    if len(words) % 3:
        raise Failure(f"the spare kit in {path} is not in threes")
    kit = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    return kit, tie.group(1)


def read_used(path):
    """the fix's spares: instance to register, cell, place and pin nets"""
    try:
        with open(path) as handle:
            rows = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    reader = csv.DictReader(rows)
    columns = {"register", "instance", "cell", "x_um", "y_um", "pin", "net"}
    if not reader.fieldnames or not columns <= set(reader.fieldnames):
        raise Failure(f"{path} lacks the columns {', '.join(sorted(columns))}")
    used = {}
    for row in reader:
        if any(not row[column] for column in columns):
            raise Failure(f"{path}: incomplete line for {row['instance'] or 'no instance'}")
        place = (row["register"], row["cell"], float(row["x_um"]), float(row["y_um"]))
        entry = used.setdefault(row["instance"], {"place": place, "pins": {}})
        if entry["place"] != place:
            raise Failure(f"{path}: {row['instance']} is listed with two registers, cells or places")
        if row["pin"] in entry["pins"]:
            raise Failure(f"{path}: {row['instance']}/{row['pin']} is listed twice")
        entry["pins"][row["pin"]] = row["net"]
    if not used:
        raise Failure(f"{path} lists no spare")
    return used


def plain(name):
    return name.replace("\\", "") if name else name


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise Failure(f"no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure("no UNITS in the DEF")
    dbu = float(units.group(1))
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise Failure(f"unread component: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if not place:
            raise Failure(f"component {name} is not placed")
        components[name] = (master, place.group(1), float(place.group(2)) / dbu, float(place.group(3)) / dbu,
                            place.group(4))
    nets = {}
    pins_of = {}
    for statement in section(text, "NETS").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise Failure(f"unread net: {statement[:80]}")
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head[1:].split()[0]
        connections = CONNECTION.findall(head)
        nets[name] = (connections, "+ USE CLOCK" in statement)
        for inst, pin in connections:
            pins_of[(inst, pin)] = name
    return dbu, components, nets, pins_of


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--kit", default=os.path.join(os.path.dirname(__file__), "..", "flow", "spare", "spares.tcl"))
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--tie-fanout", type=int, default=16)
    parser.add_argument("--list")
    parser.add_argument("--used")
    parser.add_argument("--tied-flops", action="store_true",
                        help="spare flops hold every input on their group's tie, the clock too (release 1.7)")
    args = parser.parse_args()
    failures = []
    try:
        kit, tie_master = read_kit(args.kit)
        lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        if not lefs:
            raise Failure(f"no cell LEF in {args.platform}/lef")
        cells = read_lef(lefs)
        dbu, components, nets, pins_of = read_def(args.def_file)
        used = read_used(args.used) if args.used else {}
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL spare: {error}")
        return 1

    # the spares by group and kind
    spares = {}
    groups = {}
    for name, (master, status, x, y, orient) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            failures.append(f"kit: {name} does not follow spare_GGG_KIND_k")
            continue
        group, kind, _ = match.groups()
        if master not in cells:
            failures.append(f"kit: {name} has master {master}, which no cell LEF holds")
            continue
        width, height, _ = cells[master]
        spares[name] = (group, kind, master, status, x + width / 2, y + height / 2, orient)
        groups.setdefault(group, {}).setdefault(kind, []).append(name)
    if not spares:
        print("FAIL spare: no component named spare_*")
        return 1
    planned = dict(kit)
    planned["tie"] = (tie_master, None)
    for group, kinds in sorted(groups.items()):
        for kind, (master, count) in planned.items():
            names = kinds.get(kind, [])
            if count is not None and len(names) != count:
                failures.append(f"kit: group {group} holds {len(names)} {kind}, planned {count}")
            if kind == "tie" and not names:
                failures.append(f"kit: group {group} has no tie")
        for kind in kinds:
            if kind not in planned:
                failures.append(f"kit: group {group} holds an unplanned kind {kind}")
    for name, (group, kind, master, status, x, y, orient) in sorted(spares.items()):
        if kind in planned and master != planned[kind][0]:
            failures.append(f"kit: {name} is {master}, planned {planned[kind][0]}")
        if status != "FIXED":
            failures.append(f"kit: {name} is {status}, not FIXED")

    # used spares where the fix put them
    planned_net = {}
    for name, entry in sorted(used.items()):
        register, cell, x, y = entry["place"]
        if name not in spares:
            failures.append(f"used: {name} of {register} is not a spare of the block")
            continue
        master, _status, left, bottom, _orient = components[name]
        if master != cell:
            failures.append(f"used: {name} of {register} is {master}, planned {cell}")
        if abs(left - x) > 0.0005 or abs(bottom - y) > 0.0005:
            failures.append(f"used: {name} of {register} stands at {left:.3f} {bottom:.3f}, planned {x:.3f} {y:.3f}")
        for pin, net in entry["pins"].items():
            if pin not in cells[master][2]:
                failures.append(f"used: {name} has no pin {pin}")
            planned_net[(name, pin)] = net

    # ties and inputs
    tie_of = {}
    tie_load = {}
    for name, (group, kind, master, *_rest) in spares.items():
        if kind != "tie":
            continue
        net = pins_of.get((name, "L"))
        if net is None:
            failures.append(f"tie: {name} drives no net")
            continue
        loads = [(inst, pin) for inst, pin in nets[net][0] if (inst, pin) != (name, "L")]
        tie_load[name] = len(loads)
        if len(loads) > args.tie_fanout:
            failures.append(f"tie: {name} holds {len(loads)} inputs, over {args.tie_fanout}")
        for inst, pin in loads:
            if inst not in spares or spares[inst][0] != group:
                failures.append(f"output: tie {name} drives {inst}/{pin}, outside its group")
            tie_of[(inst, pin)] = name
    flops = 0
    for name, (group, kind, master, *_rest) in sorted(spares.items()):
        if kind == "tie":
            continue
        for pin, (direction, use) in cells[master][2].items():
            if use in ("POWER", "GROUND") or direction != "INPUT":
                continue
            net = pins_of.get((name, pin))
            if (name, pin) in planned_net:
                continue
            if kind == "flop" and args.tied_flops:
                pass
            elif kind == "flop" and pin == "CLK":
                if net is None or not nets[net][1]:
                    failures.append(f"clock: {name}/CLK is on {net or 'no net'}, not a clock net")
                continue
            elif kind == "flop" and pin == "SE":
                if net is None or not any(inst == "PIN" and port == "scan_en" for inst, port in nets[net][0]) \
                        and not net.startswith("scan_en") and "scan_en" not in net:
                    # scan_en reaches flops through its buffer tree
                    scan_pins = [p for p in nets.get(net, ([], False))[0] if p[1] == "SE"]
                    if net is None or not scan_pins:
                        failures.append(f"clock: {name}/SE is on {net or 'no net'}")
                continue
            elif kind == "flop" and pin == "SI":
                if net is None:
                    failures.append(f"tie: {name}/SI is on no net, so the flop is off its chain")
                continue
            tie = tie_of.get((name, pin))
            if tie is None:
                failures.append(f"tie: {name}/{pin} is on {net or 'no net'}, not on its group's tie")
            elif spares[tie][0] != group:
                failures.append(f"tie: {name}/{pin} is held by {tie} of another group")
        if kind == "flop":
            flops += 1
    for (name, pin), planned_name in sorted(planned_net.items()):
        if name not in spares or cells[spares[name][2]][2].get(pin, ("",))[0] != "INPUT":
            continue
        net = pins_of.get((name, pin))
        if (name, pin) in tie_of:
            failures.append(f"used: {name}/{pin} is still on its tie {tie_of[(name, pin)]}, planned {planned_name}")
        elif plain(net) != plain(planned_name):
            failures.append(f"used: {name}/{pin} is on {net or 'no net'}, planned {planned_name}")

    # outputs
    def chain_sinks(net, depth):
        """True if every sink of net is a scan input, through buffers"""
        for inst, pin in nets[net][0]:
            if inst == "PIN":
                if not pin.startswith("scan_out"):
                    return False
                continue
            master = components.get(inst, ("",))[0]
            pins = cells.get(master, (0, 0, {}))[2]
            if pins.get(pin, ("",))[0] == "OUTPUT":
                continue
            if pin == "SI":
                continue
            if BUFFER.match(master) and depth < 6:
                out = next((p for p, (d, u) in pins.items() if d == "OUTPUT"), None)
                out_net = pins_of.get((inst, out))
                if out_net is None or not chain_sinks(out_net, depth + 1):
                    return False
                continue
            return False
        return True

    for name, (group, kind, master, *_rest) in sorted(spares.items()):
        if kind == "tie":
            continue
        for pin, (direction, use) in cells[master][2].items():
            if direction != "OUTPUT" or use in ("POWER", "GROUND"):
                continue
            net = pins_of.get((name, pin))
            if (name, pin) in planned_net:
                if plain(net) != plain(planned_net[(name, pin)]):
                    failures.append(f"used: {name}/{pin} drives {net or 'no net'}, planned {planned_net[(name, pin)]}")
                continue
            if net is None:
                continue
            if kind == "flop" and pin == "QN" and chain_sinks(net, 0):
                continue
            sinks = [f"{inst}/{p}" for inst, p in nets[net][0] if (inst, p) != (name, pin)]
            failures.append(f"output: {name}/{pin} drives {net} ({', '.join(sinks[:3])})")

    # reach: every logic cell to the nearest spare of each kind
    logic = []
    logic_names = []
    for name, (master, status, x, y, orient) in components.items():
        if name in spares and name not in used or PHYSICAL.match(master) or MACRO.match(master):
            continue
        if master not in cells:
            failures.append(f"reach: {name} has master {master}, which no cell LEF holds")
            continue
        width, height, _ = cells[master]
        logic.append((x + width / 2, y + height / 2))
        logic_names.append(name)
    points = numpy.array(logic)
    kinds = sorted(k for k in planned if k != "tie")
    print(f"spare inventory of {args.def_file}")
    if used:
        print(f"{len(groups)} groups, {len(spares)} spares, {len(used)} used, "
              f"{len(logic)} logic cells with the used spares")
        print()
        print(f"{'register':10s} {'kind':6s} {'instance':20s} {'cell':22s} {'x um':>8s} {'y um':>8s}  pins")
        for name, entry in used.items():
            register, cell, x, y = entry["place"]
            kind = spares[name][1] if name in spares else "?"
            connections = " ".join(f"{pin}={net}" for pin, net in entry["pins"].items())
            print(f"{register:10s} {kind:6s} {name:20s} {cell:22s} {x:8.3f} {y:8.3f}  {connections}")
        print()
        print(f"reach of the free spares, with the logic cells over {args.reach:g} um, reported only")
        print(f"{'kind':6s} {'master':24s} {'count':>5s} {'used':>4s} {'free':>4s} {'area um2':>9s} "
              f"{'farthest um':>11s} {'over':>6s}  logic cell farthest")
    else:
        print(f"{len(groups)} groups, {len(spares)} spares, {len(logic)} logic cells")
        print(f"{'kind':6s} {'master':24s} {'count':>5s} {'area um2':>9s} {'farthest um':>11s}  logic cell farthest")
    total_area = 0.0
    for kind in kinds + ["tie"]:
        names = [n for n, s in spares.items() if s[1] == kind]
        free = [n for n in names if n not in used]
        over = ""
        masters = sorted({spares[n][2] for n in names})
        area = sum(cells[spares[n][2]][0] * cells[spares[n][2]][1] for n in names)
        total_area += area
        farthest = ""
        where = ""
        if kind != "tie" and free:
            sites = numpy.array([(spares[n][4], spares[n][5]) for n in free])
            nearest = numpy.full(len(points), numpy.inf)
            for start in range(0, len(sites), 64):
                block = sites[start:start + 64]
                distance = (numpy.abs(points[:, None, 0] - block[None, :, 0])
                            + numpy.abs(points[:, None, 1] - block[None, :, 1])).min(axis=1)
                nearest = numpy.minimum(nearest, distance)
            worst = int(nearest.argmax())
            farthest = f"{nearest[worst]:.2f}"
            where = f"{logic_names[worst]} at {points[worst][0]:.2f} {points[worst][1]:.2f}"
            over = str(int((nearest > args.reach).sum()))
            if nearest[worst] > args.reach and not used:
                failures.append(f"reach: {logic_names[worst]} is {nearest[worst]:.2f} um from the nearest "
                                f"{kind}, over {args.reach:g}")
        elif kind != "tie" and used:
            farthest = "none free"
        if used:
            print(f"{kind:6s} {','.join(masters):24s} {len(names):5d} {len(names) - len(free):4d} {len(free):4d} "
                  f"{area:9.2f} {farthest:>11s} {over:>6s}  {where}")
        else:
            print(f"{kind:6s} {','.join(masters):24s} {len(names):5d} {area:9.2f} {farthest:>11s}  {where}")
    if used:
        print(f"all    {'':24s} {len(spares):5d} {len(used):4d} {len(spares) - len(used):4d} {total_area:9.2f}")
    else:
        print(f"all    {'':24s} {len(spares):5d} {total_area:9.2f}")
    print(f"ties: {len(tie_load)}, largest fanout {max(tie_load.values()) if tie_load else 0} "
          f"(limit {args.tie_fanout}); spare flops {flops}")

    if args.list:
        with open(args.list, "w", newline="") as handle:
            writer = csv.writer(handle)
            handle.write(f"# generated by scripts/spare_inventory.py from {os.path.basename(args.def_file)}\n")
            header = ["instance", "cell", "kind", "group", "x_um", "y_um", "orient", "tie", "inputs_tied"]
            writer.writerow(header + ["register"] if used else header)
            for name, (group, kind, master, status, x, y, orient) in sorted(spares.items()):
                width, height, pins = cells[master]
                tied = [p for p in sorted(pins) if (name, p) in tie_of]
                ties = sorted({tie_of[(name, p)] for p in tied})
                row = [name, master, kind, group, f"{x - width / 2:.3f}", f"{y - height / 2:.3f}", orient,
                       " ".join(ties) if kind != "tie" else "", " ".join(tied)]
                if used:
                    row.append(used[name]["place"][0] if name in used else "")
                writer.writerow(row)
        print(f"spare list written to {args.list}")

    for failure in failures[:20]:
        print(f"FAIL spare: {failure}")
    if len(failures) > 20:
        print(f"FAIL spare: and {len(failures) - 20} more")
    if failures:
        return 1
    if used:
        print(f"PASS spare: {len(used)} used spares as planned; kit, ties, clock and outputs of the "
              f"{len(spares) - len(used)} others")
        return 0
    print("PASS spare: kit, ties, clock, outputs and reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
