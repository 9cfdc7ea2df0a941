#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ENABLES = ("ce_in", "wen_in", "ren_in")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")
TREE_NAME = re.compile(r"^(clkbuf|clkload|clk_trunk_buffer|clk_sram_buffer)_")
LANE = re.compile(r"^g_lane\[\d+\]")
GENERATE = re.compile(r"^g_\w+\[\d+\]$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
TOLERANCE_MW = 0.05

PHYSICAL = "fill, decap, tap"
KINDS = ("SRAM access figures", "SRAM clock pins", "SRAM other", "lane registers", "other registers",
         "clock buffers", "clock gates", "combinational", PHYSICAL)


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# sign-off outputs

def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        heading = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in heading]
        if missing:
            raise Failure(f"{path} has no column {', '.join(missing)}")
        index = [heading.index(name) for name in COLUMNS]
        for count, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(heading) or not line.endswith("\n"):
                raise Failure(f"{path} line {count} is not a row of {len(heading)} fields")
            name, cell, *values = (fields[at] for at in index)
            internal, switching, leakage, total = (number(value, f"{path} line {count}") for value in values)
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path} line {count}: internal, switching and leakage do not add up to the total")
            if name in rows:
                raise Failure(f"{path} line {count}: {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_total(path):
    try:
        report = json.loads(need(path).read_text())
        return number(report["checks"]["power"]["figures"]["power_mw"]["value"], str(path))
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} holds no checks.power.figures.power_mw.value") from None


def read_access(path, seen=()):
    try:
        limits = tomllib.loads(need(path).read_text())
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        raise Failure(f"{path}: {error}") from None
    figures = {}
    included = limits.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        if Path(other).resolve() not in seen:
            figures |= read_access(Path(other), (*seen, path.resolve()))
    for cell, value in limits.get("power", {}).get("macro_mw", {}).items():
        figures[cell] = number(str(value), f"{path} power.macro_mw.{cell}")
    return figures


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for count, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{path} line {count} cannot be read")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            where = f"{path} line {count}"
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


# layout nets

def read_layout(path, macros):
    components, nets = {}, []
    section, net = None, None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                if section == "NETS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = {"text": [], "open": True, "clock": False}
                    nets.append(net)
                if net is None:
                    continue
                if net["open"]:
                    net["text"].append(line)
                    net["open"] = "+" not in words and not line.rstrip().endswith(";")
                if "+ USE CLOCK" in line:
                    net["clock"] = True
    if not components:
        raise Failure(f"{path} has no COMPONENTS section")
    if not nets:
        raise Failure(f"{path} has no NETS section")

    clock_nets, pins_of = [], {}
    for net in nets:
        text = "".join(net["text"]).split("+")[0]
        connections = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(text)]
        if net["clock"]:
            clock_nets.append(connections)
        for instance, pin in connections:
            if instance in macros:
                pins_of[(instance, pin)] = connections
    return components, clock_nets, pins_of


# macro liberty

def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                start = position + 1
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    position += 1
                body["attributes"][name] = " ".join(word.strip('"') for word in tokens[start:position])
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == "(":
                start = position + 1
                while tokens[position] != ")":
                    position += 1
                arguments = [word.strip('"') for word in tokens[start:position] if word != ","]
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    position += 1
                    body["groups"].append((name, arguments, child))
                else:
                    body["attributes"][name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
        return body

    try:
        return group_body()
    except IndexError:
        raise ValueError("the file ends inside a group") from None


def unit(text, units):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ValueError(f"unit '{text}' is not known")
    return float(match.group(1)) * units[match.group(2).lower()]


def mean(values):
    numbers = [float(word) for value in values for word in value.split(",") if word.strip()]
    return sum(numbers) / len(numbers)


def read_macro_liberty(paths):
    macros = {}
    for path in paths:
        try:
            top = parse_liberty(path.read_text())
            (_, _, library), = [group for group in top["groups"] if group[0] == "library"]
            capacitance = library["attributes"]["capacitive_load_unit"]
            farad = float(capacitance[0]) * unit("1" + capacitance[1], {"ff": 1e-15, "pf": 1e-12})
            volt = unit(library["attributes"]["voltage_unit"], {"v": 1.0, "mv": 1e-3})
            energy = farad * volt ** 2
            for kind, (cell,), body in library["groups"]:
                if kind != "cell":
                    continue
                pins = {arguments[0]: pin for group, arguments, pin in body["groups"] if group == "pin"}
                clocks = {}
                for name, pin in pins.items():
                    if pin["attributes"].get("clock") != "true":
                        continue
                    powers = [power for group, _, power in pin["groups"]
                              if group == "internal_power" and "when" not in power["attributes"]]
                    if not powers:
                        raise ValueError(f"clock pin {cell}/{name} has no internal power without a condition")
                    rise = sum(mean(table["attributes"]["values"]) for power in powers
                               for group, _, table in power["groups"] if group == "rise_power")
                    fall = sum(mean(table["attributes"]["values"]) for power in powers
                               for group, _, table in power["groups"] if group == "fall_power")
                    enables = [enable for enable in ENABLES if enable in pins and any(
                        timing["attributes"].get("related_pin") == name
                        for group, _, timing in pins[enable]["groups"] if group == "timing")]
                    if len(enables) != 1:
                        raise ValueError(f"clock pin {cell}/{name} has {len(enables)} enables "
                                         f"among {', '.join(ENABLES)} timed to it")
                    clocks[name] = (rise * energy, fall * energy, enables[0])
                if not clocks:
                    raise ValueError(f"cell {cell} has no clock pin")
                macros[cell] = clocks
        except (OSError, ValueError, KeyError, IndexError) as error:
            raise Failure(f"{path}: {error}") from None
    return macros


# kinds and units

def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if GENERATE.match(parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def lookup(activity, pins_of, instance, pin):
    # every pin of a net carries the net's activity, so the driver serves when the macro pin is not listed
    names = [f"{instance}.{pin}"]
    for other, other_pin in pins_of.get((instance, pin), []):
        names.append(other_pin if other == "PIN" else f"{other}.{other_pin}")
    for name in names:
        if name in activity:
            return name, activity[name]
    raise Failure(f"no activity for {instance}/{pin} or its net")


def classify(rows, components, clock_nets, macro_cells):
    missing = sorted(set(components) - set(rows))
    if missing:
        raise Failure(f"instances.tsv lacks {len(missing)} of the layout's {len(components)} instances, "
                      f"{', '.join(missing[:3])} among them")
    extra = sorted(set(rows) - set(components))
    if extra:
        raise Failure(f"instances.tsv lists {len(extra)} instances that the layout does not hold, "
                      f"{', '.join(extra[:3])} among them")

    tree = set()
    for connections in clock_nets:
        for instance, _ in connections:
            if instance == "PIN":
                continue
            cell = rows[instance][0]
            if cell in macro_cells or REGISTER.match(cell) or CLOCK_GATE.match(cell):
                continue
            if not BUFFER.match(cell):
                raise Failure(f"{instance} ({cell}) is on a clock net but is no register, clock gate or buffer")
            tree.add(instance)
    unmarked = sorted(name for name in rows if TREE_NAME.match(name) and name not in tree)
    if unmarked:
        raise Failure(f"{len(unmarked)} clock tree cells by name are on no clock net of the layout, "
                      f"{', '.join(unmarked[:3])} among them")

    kinds = {}
    for name, (cell, *_) in rows.items():
        if cell in macro_cells:
            kinds[name] = "SRAM"
        elif PHYSICAL_ONLY.match(cell):
            kinds[name] = PHYSICAL
        elif CLOCK_GATE.match(cell):
            kinds[name] = "clock gates"
        elif REGISTER.match(cell):
            kinds[name] = "lane registers" if LANE.match(name) else "other registers"
        elif name in tree:
            kinds[name] = "clock buffers"
        else:
            kinds[name] = "combinational"
    return kinds


def clock_pins(rows, srams, macros, activity, pins_of, frequency):
    pins, notes = [], []
    for name in srams:
        for pin, (rise, fall, enable) in sorted(macros[rows[name][0]].items()):
            clock_name, (rate, _) = lookup(activity, pins_of, name, pin)
            enable_name, (_, duty) = lookup(activity, pins_of, name, enable)
            for asked, found in ((pin, clock_name), (enable, enable_name)):
                if found != f"{name}.{asked}":
                    notes.append(f"activity of {name}/{asked} read at {found}")
            power = (rise + fall) / 2 * rate

            # a gated clock still makes both edges in each enabled cycle
            gated = (rise + fall) * frequency * duty
            pins.append({"sram": name, "pin": pin, "enable": enable, "duty": duty, "edges": rate / frequency,
                         "power": power, "saving": max(0.0, power - gated)})

    power_of = {name: sum(pin["power"] for pin in pins if pin["sram"] == name) for name in srams}
    for name in srams:
        if power_of[name] > rows[name][1] * (1 + 1e-6) + 1e-12:
            raise Failure(f"the clock pins of {name} draw {mw(power_of[name])} mW by its Liberty, "
                          f"more than its internal power of {mw(rows[name][1])} mW")
    return pins, power_of, notes


def empty():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "access": 0.0, "total": 0.0}


def add(entry, cells, internal, switching, leakage, access=0.0):
    entry["cells"] += cells
    entry["internal"] += internal
    entry["switching"] += switching
    entry["leakage"] += leakage
    entry["access"] += access
    entry["total"] += internal + switching + leakage + access


def by_kind(rows, kinds, power_of, access):
    sums = {kind: empty() for kind in KINDS}
    for name, (cell, internal, switching, leakage, _) in rows.items():
        if kinds[name] == "SRAM":
            add(sums["SRAM clock pins"], 1, power_of[name], 0.0, 0.0)
            add(sums["SRAM other"], 0, internal - power_of[name], switching, leakage)
            add(sums["SRAM access figures"], 1, 0.0, 0.0, 0.0, access.get(cell, 0.0) / 1e3)
        else:
            add(sums[kinds[name]], kinds[name] != PHYSICAL, internal, switching, leakage)
    return sums


def by_unit(rows, kinds, access):
    units = {}
    for name, (cell, internal, switching, leakage, _) in rows.items():
        unit_name = unit_of(name)
        if unit_name is None:
            unit_name = "top level: clock tree" if kinds[name] == "clock buffers" else "top level: glue"
        entry = units.setdefault(unit_name, empty() | {"sram": False})
        add(entry, kinds[name] != PHYSICAL, internal, switching, leakage, access.get(cell, 0.0) / 1e3)
        entry["sram"] |= kinds[name] == "SRAM"

    top = [name for name in ("top level: clock tree", "top level: glue") if name in units]
    lanes = sorted(name for name in units if LANE.match(name))
    others = sorted((name for name in units if name not in top + lanes and not units[name]["sram"]),
                    key=lambda name: -units[name]["total"])
    return {name: units[name] for name in lanes + others + sorted(name for name in units if units[name]["sram"]) + top}


def table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading, *rows]) for column in range(len(heading))]
    lines = []
    for row in [heading, *rows]:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if row is heading:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def mw(value):
    return f"{value * 1e3:.2f}"


def breakdown(signoff, limits_path):
    rows = read_instances(signoff / "power" / "instances.tsv")
    total_mw = read_total(signoff / "report.json")
    access = read_access(limits_path)
    activity = read_activity(signoff / "activity" / "activity.tcl")
    libraries = sorted((signoff / "power").glob("macro*.lib"))
    if not libraries:
        raise Failure(f"{signoff / 'power'} holds no macro*.lib")
    macros = read_macro_liberty(libraries)

    # srams and their access figures
    for cell in access:
        if cell not in macros:
            raise Failure(f"{limits_path} gives an access figure for {cell}, which no macro Liberty defines")
    srams = sorted(name for name, row in rows.items() if row[0] in macros)
    for cell in access:
        if not any(rows[name][0] == cell for name in srams):
            raise Failure(f"no SRAM of cell {cell} in instances.tsv")

    # clock port
    components, clock_nets, pins_of = read_layout(signoff / "layout" / "final.def", set(srams))
    clock_ports = sorted({pin for connections in clock_nets for instance, pin in connections if instance == "PIN"})
    if len(clock_ports) != 1:
        raise Failure(f"the layout has {len(clock_ports)} clock ports, {' '.join(clock_ports)}; one is needed")
    clock = clock_ports[0]
    if clock not in activity or activity[clock][0] <= 0:
        raise Failure(f"no activity for the clock port {clock}")
    frequency = activity[clock][0] / 2

    kinds = classify(rows, components, clock_nets, set(macros))
    pins, power_of, notes = clock_pins(rows, srams, macros, activity, pins_of, frequency)
    kind_sums = by_kind(rows, kinds, power_of, access)
    unit_sums = by_unit(rows, kinds, access)
    instances = empty()
    for kind, entry in kind_sums.items():
        if kind != "SRAM access figures":
            add(instances, entry["cells"], entry["internal"], entry["switching"], entry["leakage"])
    access_w = kind_sums["SRAM access figures"]["total"]
    block_mw = (instances["total"] + access_w) * 1e3

    # report tables
    lines = [f"power-breakdown: {signoff}, clock {clock} at {frequency / 1e9:.3f} GHz, mW", ""]
    shown = {"SRAM access figures": ("cells", "total"), "SRAM clock pins": ("cells", "internal", "total"),
             "SRAM other": ("internal", "switching", "leakage", "total")}
    columns = ("cells", "internal", "switching", "leakage", "total")
    kind_rows = []
    for kind, entry in kind_sums.items():
        if kind == PHYSICAL and not entry["total"]:
            continue
        kind_rows.append((kind, *(("" if column not in shown.get(kind, columns) else entry["cells"]
                                   if column == "cells" else mw(entry[column])) for column in columns)))
    kind_rows += [("instances", instances["cells"], *(mw(instances[column]) for column in columns[1:])),
                  ("block", "", "", "", "", f"{block_mw:.2f}"),
                  ("report.json", "", "", "", "", f"{total_mw:.2f}")]
    lines += table(("kind", *columns), kind_rows)
    lines.append("")
    lines += table(("unit", "cells", "internal", "switching", "leakage", "access", "total"),
                   [(name, entry["cells"], mw(entry["internal"]), mw(entry["switching"]), mw(entry["leakage"]),
                     mw(entry["access"]) if entry["sram"] else "", mw(entry["total"]))
                    for name, entry in unit_sums.items()])
    lines.append("")
    lines += table(("SRAM", "cell", "clock pins", "rest", "switching", "leakage", "access"),
                   [(name, rows[name][0], mw(power_of[name]), mw(rows[name][1] - power_of[name]),
                     mw(rows[name][2]), mw(rows[name][3]), mw(access.get(rows[name][0], 0.0) / 1e3))
                    for name in srams])
    lines.append("")
    lines += table(("SRAM", "clock", "enable", "duty %", "edges/cycle", "clock pin", "gating saves"),
                   [(pin["sram"], pin["pin"], pin["enable"], f"{pin['duty'] * 100:.1f}", f"{pin['edges']:.2f}",
                     mw(pin["power"]), mw(pin["saving"])) for pin in pins]
                   + [("all", "", "", "", "", mw(sum(pin["power"] for pin in pins)),
                       mw(sum(pin["saving"] for pin in pins)))])
    lines += ["", "fill, decap and tap cells are not counted", *notes]

    # reconcile with report.json
    if abs(block_mw - total_mw) > TOLERANCE_MW:
        raise Failure(f"instances {mw(instances['total'])} mW and access figures {mw(access_w)} mW make "
                      f"{block_mw:.2f} mW, which does not reconcile with report.json's {total_mw:.2f} mW", lines)
    lines.append(f"reconciled: {mw(instances['total'])} + {mw(access_w)} = {block_mw:.2f} mW, "
                 f"report.json {total_mw:.2f} mW")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off output folder")
    parser.add_argument("--limits", type=Path, default=Path("signoff/nbe.limits.toml"))
    parser.add_argument("--out", type=Path, help="also write the tables to this file")
    arguments = parser.parse_args()

    try:
        lines = breakdown(arguments.signoff, arguments.limits)
    except Failure as failure:
        if len(failure.args) > 1:
            print("\n".join(failure.args[1]))
        print(f"FAIL power-breakdown: {failure.args[0]}")
        return 1
    except OSError as error:
        print(f"FAIL power-breakdown: {error}")
        return 1
    print("\n".join(lines))
    if arguments.out:
        arguments.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
