#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

UTILISATION_BAND = 1.0
ASPECT_TOLERANCE = 0.02
HALO_UM = 2.0
ORIENTATIONS = {"N": "R0", "FN": "MY"}
M4_PITCH_UM = 0.048
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

EDGES = [
    ("in_", "north", [("u_coord0", "u_coord1")]),
    ("force_", "south", [("u_jacc1", "u_jacc2")]),
    ("clk", "west", None),
    ("rst_n", "west", None),
    ("scan_", "west", None),
]


class Unreadable(Exception):
    pass


def collect_settings(path, settings):
    with open(path) as handle:
        for line in handle:
            included = re.match(r"^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if included:
                collect_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
                continue
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)


def read_settings(path):
    settings = {}
    collect_settings(path, settings)
    needed = ["CORE_UTILIZATION_TARGET", "CORE_ASPECT", "CORE_MARGIN", "MACRO_ROWS_HALO_X",
              "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Unreadable(f"{path} does not set {' '.join(missing)}")
    return settings


def read_lef_sizes(platform):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not files:
        raise Unreadable(f"no LEF files in {platform}/lef")
    for path in files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"class": None, "size": None}
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"] and sizes[name]["class"] is None:
                    sizes[name]["class"] = words[1]
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def statements(lines):
    """Joins the lines of a DEF section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "special_pins": [],
              "net_layers": set(), "rows": []}
    section = None
    body = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[:2] == ["END", section]:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    for key in ("dbu", "die"):
        if key not in design:
            raise Unreadable(f"{path} has no {key}")
    if not design["components"] or not design["pins"] or not design["nets"]:
        raise Unreadable(f"{path} lacks components, pins or nets")
    return design


def parse_section(design, section, lines):
    for statement in statements(lines):
        statement = statement.replace("\\", "")
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", statement)
            if not match:
                raise Unreadable(f"unparsed component: {statement[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            design["components"][name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not match:
                raise Unreadable(f"unparsed pin: {statement[:80]}")
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            special = "+ SPECIAL" in statement or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement)
            entry = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
            }
            if special:
                design["special_pins"].append(entry)
            else:
                design["pins"][match.group(1)] = entry
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)(.*);", statement)
            if not match:
                raise Unreadable(f"unparsed net: {statement[:80]}")
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
            design["nets"][match.group(1)] = pairs
            design["net_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", match.group(2)))
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d|Pad)\b", statement):
                design["special_layers"].add(layer)


def read_chains(path):
    chains = {}
    order = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 4:
                chains[int(words[1])] = {"length": int(words[2]), "inverted": words[3]}
            elif len(words) == 3:
                order.setdefault(int(words[0]), []).append((int(words[1]), words[2].replace("\\", "")))
            else:
                raise Unreadable(f"unparsed chain line: {line.strip()}")
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return chains, {chain: [name for _, name in sorted(flops)] for chain, flops in order.items()}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, figure):
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")


def um(value, dbu):
    return value / dbu


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        cell = sizes.get(component["master"])
        if cell is None:
            raise Unreadable(f"no LEF size for {component['master']}")
        if cell["class"] != "BLOCK":
            continue
        width, height = cell["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        dbu = design["dbu"]
        x, y = component["x"], component["y"]
        if x is None:
            boxes[name] = None
            continue
        boxes[name] = (x, y, x + round(width * dbu), y + round(height * dbu))
    return boxes


def wrapper_of(name):
    return re.split(r"[./]", name)[0]


def check_outline(report, design, sizes, settings, core):
    dbu = design["dbu"]
    core_area = um(core[2] - core[0], dbu) * um(core[3] - core[1], dbu)
    used = 0.0
    for component in design["components"].values():
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        width, height = sizes[component["master"]]["size"]
        used += width * height
    target = 100 * float(settings["CORE_UTILIZATION_TARGET"])
    utilisation = 100 * used / core_area
    report.item("utilisation", abs(utilisation - target) <= UTILISATION_BAND,
                f"{utilisation:.2f}% of the {core_area:.0f} um2 core at the floorplan, "
                f"cells and macros without taps (band {target - UTILISATION_BAND:.1f} to "
                f"{target + UTILISATION_BAND:.1f}%)")
    width = um(core[2] - core[0], dbu)
    height = um(core[3] - core[1], dbu)
    aspect = float(settings["CORE_ASPECT"])
    report.item("aspect", width > height and abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
                f"core {width:.3f} x {height:.3f} um, {width / height:.3f}:1, long edge east-west "
                f"(target {aspect}:1 within {100 * ASPECT_TOLERANCE:.0f}%)")


def check_macros(report, design, sizes, settings, core):
    dbu = design["dbu"]
    boxes = macro_boxes(design, sizes)
    wrappers = sorted(wrapper_of(name) for name in boxes)
    report.item("macros", len(boxes) == 9 and None not in boxes.values(),
                f"{len(boxes)} placed of 9: {' '.join(wrappers)}")

    halo_settings = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    report.item("halo_setting", all(abs(value - HALO_UM) < 1e-6 for value in halo_settings),
                f"rows cut {halo_settings[0]} x {halo_settings[1]} um round each macro (target {HALO_UM} um)")

    wrong = [f"{wrapper_of(name)} {design['components'][name]['orient']}"
             for name in boxes if design["components"][name]["orient"] not in ORIENTATIONS]
    report.item("orientation", not wrong,
                "every macro R0 or MY" if not wrong else "not R0 or MY: " + ", ".join(wrong))

    unfixed = [wrapper_of(name) for name in boxes if design["components"][name]["status"] != "FIXED"]
    outside = [wrapper_of(name) for name, box in boxes.items()
               if box and not (box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3])]
    report.item("core", not outside and not unfixed,
                "every macro fixed inside the core" if not (outside or unfixed)
                else f"outside the core: {' '.join(outside) or '-'}, not fixed: {' '.join(unfixed) or '-'}")

    pitch = round(M4_PITCH_UM * dbu)
    off_grid = [wrapper_of(name) for name, box in boxes.items() if box and (box[1] - core[1]) % pitch]
    report.item("grid", not off_grid,
                f"every macro on the manufacturing grid with its M4 pins on the {M4_PITCH_UM} um tracks"
                if not off_grid else "M4 pins off track: " + " ".join(off_grid))

    loose = [wrapper_of(name) for name, box in boxes.items()
             if box and box[0] != core[0] and box[1] != core[1] and box[2] != core[2] and box[3] != core[3]]
    report.item("flush", not loose,
                "every macro flush with a core edge" if not loose else "away from every core edge: " + " ".join(loose))

    halo = round(HALO_UM * dbu)
    crossing = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] - halo < b[2] and b[0] - halo < a[2] and a[1] - halo < b[3] and b[1] - halo < a[3]:
                crossing.append(f"{wrapper_of(first)}/{wrapper_of(second)}")
    report.item("overlap", not crossing,
                "no macro reaches into another's halo" if not crossing else "too close: " + " ".join(crossing))
    return boxes


def check_halos(report, design, sizes, boxes):
    dbu = design["dbu"]
    halo = round(HALO_UM * dbu)
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo, name) for name, box in boxes.items()]
    inside = []
    for name, component in design["components"].items():
        if name in boxes or component["x"] is None:
            continue
        width, height = sizes[component["master"]]["size"]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + round(width * dbu), y0 + round(height * dbu)
        for zone in zones:
            if x0 < zone[2] and zone[0] < x1 and y0 < zone[3] and zone[1] < y1:
                inside.append(f"{name} ({wrapper_of(zone[4])})")
                break
    report.item("halo", not inside,
                f"no cell within {HALO_UM} um of a macro" if not inside
                else f"{len(inside)} cells in halos, such as {', '.join(inside[:3])}")


def check_pins(report, design, boxes, edges):
    dbu = design["dbu"]
    die = design["die"]
    extents = {wrapper_of(name): box for name, box in boxes.items()}
    wrong = []
    counted = 0
    for name, pin in sorted(design["pins"].items()):
        rule = next((rule for rule in edges if name.startswith(rule[0])), None)
        if rule is None:
            wrong.append(f"{name} has no edge rule")
            continue
        counted += 1
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        if edge != rule[1] or distances[edge] > dbu:
            wrong.append(f"{name} on the {edge} edge")
        elif rule[2]:
            if not any(extents[west][2] < pin["x"] < extents[east][0] for west, east in rule[2]):
                wrong.append(f"{name} outside {' and '.join(f'{west}..{east}' for west, east in rule[2])}")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    force = " or ".join(f"{west[2:]} and {east[2:]}" for west, east in edges[1][2])
    report.item("pins", not wrong and counted == len(design["pins"]),
                f"{counted} signal pins on their edges: inbound north between the coordinate SRAMs, "
                f"force south between {force}, clock, reset and scan west"
                if not wrong else f"{len(wrong)} misplaced, such as {', '.join(wrong[:4])}")


def check_layers(report, design, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    in_range = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1] and \
        SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report.item("routing_layers", in_range, f"signals routed on {low} to {high} (allowed M1 to M7)")
    above = sorted(layer for layer in design["special_layers"] if layer not in SIGNAL_LAYERS)
    supply_layers = sorted({pin["layer"] for pin in design["special_pins"]})
    report.item("grid_layers", not above and supply_layers == ["M7"],
                f"supply wires on {' '.join(sorted(design['special_layers']))}, supply pins on "
                f"{' '.join(supply_layers) or 'none'} (nothing on M8 or M9, pins on M7)")


def check_routed(report, design, sizes, core):
    layers = sorted(design["net_layers"])
    above = [layer for layer in layers if layer not in SIGNAL_LAYERS]
    report.item("signal_layers", layers and not above,
                f"signal and clock wires on {' '.join(layers) or 'no layer'} (allowed M1 to M7)"
                if layers else "no routed signal wire in the DEF")

    dbu = design["dbu"]
    row_area = sum(count * step for _, _, count, step in design["rows"]) * round(0.27 * dbu)
    cell_area = 0
    fill_area = 0
    macro_area = 0
    for component in design["components"].values():
        cell = sizes[component["master"]]
        if cell["class"] == "BLOCK":
            macro_area += round(cell["size"][0] * dbu) * round(cell["size"][1] * dbu)
            continue
        area = round(cell["size"][0] * dbu) * round(cell["size"][1] * dbu)
        cell_area += area
        if PHYSICAL_ONLY.match(component["master"]) and not component["master"].startswith("TAPCELL"):
            fill_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.item("fill", design["rows"] and cell_area == row_area,
                f"{len(design['rows'])} rows of {row_area / dbu / dbu:.1f} um2 hold {cell_area / dbu / dbu:.1f} um2 "
                f"of cells, {fill_area / dbu / dbu:.1f} um2 of it fill and decap; logic, taps and macros take "
                f"{100 * (cell_area - fill_area + macro_area) / core_area:.1f}% of the core"
                if design["rows"] else "no rows in the DEF")


def check_chains(report, design, settings, chains, order):
    wanted = int(settings["SCAN_CHAINS"])
    flops = {name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])}
    net_of = {}
    for net, pairs in design["nets"].items():
        for component, pin in pairs:
            net_of[(component, pin)] = net
    # release 1.7 spare flops hold every input on their group's tie and stay off the chains
    tied = {name for name in flops if name.startswith("spare_") and all(
        re.match(r"spare_\d+_tie_\d+_low$", net_of.get((name, pin), "")) for pin in ("D", "SI", "SE", "CLK"))}
    flops -= tied
    lengths = [chains[chain]["length"] for chain in sorted(chains)]
    listed = [name for chain in sorted(order) for name in order[chain]]
    balanced = len(chains) == wanted and max(lengths) - min(lengths) <= 1
    report.item("chain_balance", balanced and sum(lengths) == len(listed),
                f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops (target {wanted}, within one flop)")
    report.item("chain_cover", set(listed) == flops and len(listed) == len(flops),
                f"{len(set(listed) & flops)} of {len(flops)} scan flops on a chain, "
                f"{len(listed) - len(set(listed))} twice, {len(set(listed) - flops)} unknown"
                + (f"; {len(tied)} spare flops tied, off the chains" if tied else ""))
    drivers = {}
    for (component, pin), net in net_of.items():
        master = design["components"].get(component, {}).get("master", "")
        if pin == "Y" and re.match(r"(BUF|HB|INV|CKINV)", master):
            drivers[net] = (net_of.get((component, "A")), master.startswith(("INV", "CKINV")))

    def source(net):
        """The net behind the buffers and inverter pairs that placement and repair put in."""
        inverted = False
        for _ in range(16):
            if net not in drivers:
                break
            net, flips = drivers[net]
            inverted ^= flips
        return None if inverted else net

    broken = []
    for chain in sorted(chains):
        names = order.get(chain, [])
        if len(names) != chains[chain]["length"]:
            broken.append(f"chain {chain} lists {len(names)} flops")
            continue
        previous = net_of.get(("PIN", f"scan_in[{chain}]"))
        for name in names:
            if previous is None or source(net_of.get((name, "SI"))) != previous:
                broken.append(f"chain {chain} breaks at {name}")
                break
            previous = net_of.get((name, "QN"))
        else:
            if previous is None or source(net_of.get(("PIN", f"scan_out[{chain}]"))) != previous:
                broken.append(f"chain {chain} does not reach scan_out[{chain}]")
            inverted = "yes" if len(names) % 2 else "no"
            if chains[chain]["inverted"] != inverted:
                broken.append(f"chain {chain} parity recorded as {chains[chain]['inverted']}")
    report.item("chain_wiring", not broken,
                "every chain runs scan_in[k], SI to QN through its flops, to scan_out[k]; parity as recorded"
                if not broken else "; ".join(broken[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after global or detailed placement")
    parser.add_argument("--chains", required=True, help="chain file written at stitching")
    parser.add_argument("--routed", action="store_true", help="the placed DEF is routed and filled")
    parser.add_argument("--force-channels", help="macro pairs round the force pins, such as u_jacc0:u_jacc1,u_jacc2:u_jacc3")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.config)
        sizes = read_lef_sizes(arguments.platform)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        chains, order = read_chains(arguments.chains)

        margin = round(float(settings["CORE_MARGIN"]) * floorplan["dbu"])
        die = floorplan["die"]
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        missing = sorted({c["master"] for c in placed["components"].values()} - set(sizes))
        if missing:
            raise Unreadable(f"no LEF for {' '.join(missing[:5])}")

        check_outline(report, floorplan, sizes, settings, core)
        boxes = check_macros(report, placed, sizes, settings, core)
        check_halos(report, placed, sizes, boxes)
        edges = EDGES
        if arguments.force_channels:
            channels = [tuple(pair.split(":")) for pair in arguments.force_channels.split(",")]
            edges = [(prefix, edge, channels if prefix == "force_" else stretch) for prefix, edge, stretch in EDGES]
        check_pins(report, placed, boxes, edges)
        check_layers(report, placed, settings)
        check_chains(report, placed, settings, chains, order)
        if arguments.routed:
            check_routed(report, placed, sizes, core)
    except (Unreadable, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL unreadable: {error}")
        return 2
    print(f"{report.failed} of the items failed" if report.failed else "every item passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
