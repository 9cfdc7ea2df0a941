#!/usr/bin/env python3
"""What a metal-only change did to the layout: cells, nets and layers.

    layer_diff.py --before 1.5.def --after 1.6.def --connections CONNECTIONS --tech TECH.lef
        --report REPORT.txt [--gds BEFORE.gds AFTER.gds --layer-names LAYERS.lyp]
        [--used SPARES.csv --picture DIE.png MARKED.png]
"""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIP_NEXT = {"SHAPE", "STYLE", "MASK", "TAPERRULE"}
SPARE = re.compile(r"^spare_(\d+)_")


class Failure(Exception):
    pass


def read_tech(path):
    """layer order and the layers of each fixed via"""
    with open(path) as handle:
        text = handle.read()
    layers = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE (ROUTING|CUT) ;", text, re.M):
        layers.append((match.group(1), match.group(2)))
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        vias[match.group(1)] = re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
    if not layers or not vias:
        raise Failure(f"no routing layers or vias in {path}")
    return layers, vias


def statements(handle, first_line):
    """the statements of one DEF section, each as one string"""
    lines = []
    for line in handle:
        if line.startswith("END "):
            if lines:
                raise Failure(f"unfinished statement before {line.strip()}: {' '.join(lines)[:80]}")
            return
        lines.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(lines)
            lines = []
    raise Failure(f"the section that starts with {first_line.strip()} has no end")


class Layout:
    """the parts of a DEF that a metal-only change may touch"""

    def __init__(self, path, tech_vias):
        self.path = path
        self.vias = dict(tech_vias)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.dbu = None
        self.die = None
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = numbers[:4]
                elif line.startswith("VIAS "):
                    for statement in statements(handle, line):
                        self.read_via(statement)
                elif line.startswith("COMPONENTS "):
                    for statement in statements(handle, line):
                        self.read_component(statement)
                elif line.startswith("PINS "):
                    for statement in statements(handle, line):
                        name = statement.split()[1]
                        self.pins[name] = " ".join(statement.split())
                elif line.startswith("SPECIALNETS "):
                    for statement in statements(handle, line):
                        name, connections, shapes = self.read_net(statement)
                        self.special[name] = (connections, shapes)
                elif line.startswith("NETS "):
                    for statement in statements(handle, line):
                        name, connections, shapes = self.read_net(statement)
                        self.nets[name] = (connections, shapes)
        if self.dbu is None or self.die is None or not self.components or not self.nets:
            raise Failure(f"{path} lacks its units, die, components or nets")

    def read_via(self, statement):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers:
            self.vias[name] = list(layers.groups())
        else:
            self.vias[name] = sorted(set(re.findall(r"\+ RECT (\S+)", statement)))

    def read_component(self, statement):
        match = re.match(r"- (\S+) (\S+) .*?\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            unplaced = re.match(r"- (\S+) (\S+)", statement)
            if not unplaced:
                raise Failure(f"unread component in {self.path}: {statement[:80]}")
            self.components[unplaced.group(1)] = (unplaced.group(2), "UNPLACED", 0, 0, "")
            return
        name, master, status, x, y, orient = match.groups()
        self.components[name] = (master, status, int(x), int(y), orient)

    def read_net(self, statement):
        head = statement.partition(" + ")[0]
        name = head.split()[1]
        connections = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?: \+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b.*)?;$",
                            statement)
        shapes = set()
        if routing:
            for piece in routing.group(1).split(" NEW "):
                shapes.update(self.read_wire(name, piece.split()))
        return name, connections, frozenset(shapes)

    def read_wire(self, net, tokens):
        """one ROUTED or NEW piece as wire, rectangle and via shapes"""
        layer = tokens[0]
        index = 1
        width = 0
        if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index])
            index += 1
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    start, stop = sorted([point, (x, y)])
                    yield ("wire", layer, start, stop, width)
                point = (x, y)
                index = end + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                yield ("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                index += 7
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                point = (int(tokens[index + 2]), int(tokens[index + 3]))
                index = end + 1
            elif token in SKIP_NEXT:
                index += 2
            elif token in ("+", "TAPER") or token in ORIENTATIONS:
                index += 1
            elif token in self.vias:
                if point is None:
                    raise Failure(f"net {net}: via {token} before any point")
                yield ("via", token, point[0], point[1])
                metals = [name for name in self.vias[token] if not name.startswith("V")]
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if layer == metals[0] else metals[0]
                index += 1
            else:
                raise Failure(f"net {net}: unread routing word {token}")


def shape_layers(shape, vias):
    if shape[0] == "via":
        return vias[shape[1]]
    return [shape[1]]


def cut_layer(via, vias):
    cuts = [name for name in vias[via] if name.startswith("V")]
    return cuts[0] if cuts else vias[via][0]


def bounds(shapes, dbu):
    xs, ys = [], []
    for shape in shapes:
        if shape[0] == "wire":
            xs += [shape[2][0], shape[3][0]]
            ys += [shape[2][1], shape[3][1]]
        elif shape[0] == "rect":
            xs += [shape[2], shape[4]]
            ys += [shape[3], shape[5]]
        else:
            xs.append(shape[2])
            ys.append(shape[3])
    return [min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu]


def read_connections(path):
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split()
                if len(words) != 4 or words[0] not in ("input", "output", "logic"):
                    raise Failure(f"{path} line {number} is not 'direction instance pin net'")
                rows.append(words)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise Failure(f"{path} lists no connection")
    return rows


def compare_gds(before_path, after_path, names_path):
    import klayout.db as db

    names = {}
    if names_path:
        with open(names_path) as handle:
            text = handle.read()
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)</name>", text):
            names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"

    def load(path):
        if not os.path.exists(path):
            raise Failure(f"cannot read {path}")
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path} has {len(tops)} top cells")
        top = tops[0]
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys = set()
            for shape in top.shapes(index).each():
                keys.add(str(shape.text) if shape.is_text() else str(shape.polygon))
            if keys:
                shapes[(info.layer, info.datatype)] = keys
        touches = {}
        for cell in layout.each_cell():
            touches[cell.name] = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                                  for index in layout.layer_indexes() if not cell.bbox(index).empty()}
        instances = collections.Counter()
        for instance in top.each_inst():
            instances[(instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb)] += 1
        placed = collections.Counter()
        for (cell, *_rest), count in instances.items():
            for layer in touches[cell]:
                placed[layer] += count
        return shapes, instances, touches, placed

    shapes_before, instances_before, touches_before, placed_before = load(before_path)
    shapes_after, instances_after, touches_after, placed_after = load(after_path)
    touches = {**touches_before, **touches_after}
    changed_instances = collections.Counter()
    added_instances = instances_after - instances_before
    removed_instances = instances_before - instances_after
    for sign, counter in ((1, added_instances), (-1, removed_instances)):
        for (cell, *_rest), count in counter.items():
            for layer in touches.get(cell, ()):
                changed_instances[(layer, sign)] += count
    rows = []
    routing = {layer for layer, name in names.items() if re.match(r"[MV]\d+ drawing", name)}
    for layer in sorted(set(shapes_before) | set(shapes_after) | {key for key, _ in changed_instances} | routing):
        before = shapes_before.get(layer, set())
        after = shapes_after.get(layer, set())
        rows.append((layer, names.get(layer, ""), len(before), len(after), len(after - before), len(before - after),
                     placed_before[layer], placed_after[layer],
                     changed_instances[(layer, 1)], changed_instances[(layer, -1)]))
    cells_added = sum(added_instances.values())
    cells_removed = sum(removed_instances.values())
    return rows, cells_added, cells_removed


def draw(layout, used, plan_shapes, other_shapes, picture, marked):
    size = subprocess.run(["magick", "identify", "-format", "%w %h", picture], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale = width / (layout.die[2] - layout.die[0])

    def pixel(x, y):
        return f"{(x - layout.die[0]) * scale:.1f},{height - (y - layout.die[1]) * scale:.1f}"

    def lines(shapes):
        out = []
        for shape in shapes:
            if shape[0] == "wire":
                out.append(f"line {pixel(*shape[2])} {pixel(*shape[3])}")
        return " ".join(out)

    boxes = []
    for name in used:
        master, _status, x, y, _orient = layout.components[name]
        boxes.append(f"rectangle {pixel(x, y)} {pixel(x + 1400, y + 300)}")
    arguments = ["magick", picture, "-fill", "none"]
    if other_shapes:
        arguments += ["-stroke", "magenta", "-strokewidth", "5", "-draw", lines(other_shapes)]
    arguments += ["-stroke", "yellow", "-strokewidth", "4", "-draw", lines(plan_shapes),
                  "-stroke", "red", "-strokewidth", "8", "-draw", " ".join(boxes),
                  "-resize", "800x", "-colors", "96", marked]
    subprocess.run(arguments, check=True)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--gds", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--layer-names")
    parser.add_argument("--used")
    parser.add_argument("--picture", nargs=2, metavar=("DIE", "MARKED"))
    parser.add_argument("--no-port-tie", action="store_true",
                        help="the plan holds no port that a tie cell held (release 1.7.1 on)")
    args = parser.parse_args()
    out = []
    failures = []

    def say(text=""):
        out.append(text)

    try:
        layers, tech_vias = read_tech(args.tech)
        connections = read_connections(args.connections)
        before = Layout(args.before, tech_vias)
        after = Layout(args.after, tech_vias)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"FAIL layer diff: {error}")
        return 1
    vias = {**before.vias, **after.vias}
    dbu = before.dbu
    say("# generated by flow/metal/layer_diff.py")
    say(f"before {args.before}")
    say(f"after  {args.after}")

    # cells
    added = sorted(set(after.components) - set(before.components))
    removed = sorted(set(before.components) - set(after.components))
    moved, resized = [], []
    for name in sorted(set(before.components) & set(after.components)):
        master_before, *place_before = before.components[name]
        master_after, *place_after = after.components[name]
        if master_before != master_after:
            resized.append(f"{name} {master_before} to {master_after}")
        if place_before != place_after:
            moved.append(f"{name} from {' '.join(map(str, place_before))} to {' '.join(map(str, place_after))}")
    say()
    say(f"cells: {len(before.components)} before, {len(after.components)} after; "
        f"{len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:10]:
            say(f"  {label} {name}")
        if len(names) > 10:
            say(f"  and {len(names) - 10} more {label}")
        if names:
            failures.append(f"{len(names)} cells {label}")

    pins_changed = sorted(name for name in set(before.pins) | set(after.pins)
                          if before.pins.get(name) != after.pins.get(name))
    say(f"ports: {len(before.pins)} before, {len(after.pins)} after, {len(pins_changed)} changed "
        f"{' '.join(pins_changed[:10])}")
    if pins_changed:
        failures.append(f"{len(pins_changed)} ports changed")

    # nets the plan touched, and the others
    pin_nets = {}
    for name, (pins, _shapes) in before.nets.items():
        for pin in pins:
            pin_nets[pin] = name
    planned = {net for _direction, _instance, _pin, net in connections}
    if not args.no_port_tie:
        planned.add("force_data[125]")
        planned.add("force_data_125_tie")
    ties = set()
    left = set()
    for direction, instance, pin, _net in connections:
        if direction == "input" and (instance, pin) in pin_nets:
            ties.add(pin_nets[(instance, pin)])
        if direction == "logic" and (instance, pin) in pin_nets:
            left.add(pin_nets[(instance, pin)])
    planned |= ties | left
    changed = {}
    for name in set(before.nets) | set(after.nets):
        pins_before, shapes_before = before.nets.get(name, (frozenset(), frozenset()))
        pins_after, shapes_after = after.nets.get(name, (frozenset(), frozenset()))
        if pins_before != pins_after or shapes_before != shapes_after:
            changed[name] = (shapes_after - shapes_before, shapes_before - shapes_after,
                             len(pins_after - pins_before), len(pins_before - pins_after))
    groups = collections.defaultdict(list)
    used_groups = {SPARE.match(instance).group(1) for _d, instance, _p, _n in connections if SPARE.match(instance)}
    for name, (master, _status, x, y, _orient) in after.components.items():
        match = SPARE.match(name)
        if match and match.group(1) in used_groups:
            groups[match.group(1)].append((x / dbu, y / dbu))
    centres = {group: (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for group, places in groups.items()}

    def nearest_group(box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        group = min(centres, key=lambda key: abs(centres[key][0] - x) + abs(centres[key][1] - y))
        return group, abs(centres[group][0] - x) + abs(centres[group][1] - y)

    def net_line(name):
        shapes_added, shapes_removed, pins_added, pins_removed = changed[name]
        state = "new" if name not in before.nets else "gone" if name not in after.nets else "changed"
        line = (f"  {name:34s} {state:7s} +{len(shapes_added)}/-{len(shapes_removed)} shapes, "
                f"+{pins_added}/-{pins_removed} pins")
        if shapes_added or shapes_removed:
            box = bounds(shapes_added | shapes_removed, dbu)
            group, distance = nearest_group(box) if centres else ("none", 0.0)
            line += (f", box {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um, "
                     f"group {group} at {distance:.1f} um")
        return line

    plan_changed = sorted(name for name in changed if name in planned)
    plan_same = sorted(name for name in planned if name not in changed)
    others = sorted(name for name in changed if name not in planned)
    say()
    say(f"nets: {len(before.nets)} before, {len(after.nets)} after, {len(changed)} changed")
    if args.no_port_tie:
        say(f"nets of the plan: {len(planned)} ({len(ties)} spare tie nets, {len(left)} nets that a logic input left and "
            f"the nets of the connection list), {len(plan_changed)} changed, {len(plan_same)} unchanged")
    else:
        say(f"nets of the plan: {len(planned)} ({len(ties)} spare tie nets, the port net force_data[125], the net of its "
            f"old tie and the nets of the connection list), {len(plan_changed)} changed, {len(plan_same)} unchanged")
    for name in plan_changed:
        say(net_line(name))
    for name in plan_same:
        say(f"  {name:34s} unchanged")
    say(f"other nets that the router moved: {len(others)}")
    for name in others:
        say(net_line(name))
    special = sorted(name for name in set(before.special) | set(after.special)
                     if before.special.get(name) != after.special.get(name))
    say(f"special nets changed: {len(special)} {' '.join(special)}")

    # layers
    totals = collections.Counter()
    for layout, side in ((before, "before"), (after, "after")):
        for table in (layout.nets, layout.special):
            for _pins, shapes in table.values():
                for shape in shapes:
                    layer = cut_layer(shape[1], vias) if shape[0] == "via" else shape[1]
                    totals[(layer, side)] += 1
    changes = collections.Counter()
    touched = set()
    for table_before, table_after in ((before.nets, after.nets), (before.special, after.special)):
        for name in set(table_before) | set(table_after):
            shapes_before = table_before.get(name, (None, frozenset()))[1]
            shapes_after = table_after.get(name, (None, frozenset()))[1]
            if shapes_before == shapes_after:
                continue
            for sign, shapes in (("added", shapes_after - shapes_before), ("removed", shapes_before - shapes_after)):
                for shape in shapes:
                    layer = cut_layer(shape[1], vias) if shape[0] == "via" else shape[1]
                    changes[(layer, sign)] += 1
                    touched.update(shape_layers(shape, vias))
    say()
    say("layers of the DEF routing: wires and rectangles on a metal, vias on a cut; a via changes both metals too")
    say(f"{'layer':6s} {'before':>9s} {'after':>9s} {'added':>7s} {'removed':>7s}  mask")
    names = [name for name, _type in layers]
    names += sorted({layer for layer, _side in totals} - set(names))
    for name in names:
        if not totals[(name, "before")] and not totals[(name, "after")] and name not in touched:
            continue
        say(f"{name:6s} {totals[(name, 'before')]:9d} {totals[(name, 'after')]:9d} {changes[(name, 'added')]:7d} "
            f"{changes[(name, 'removed')]:7d}  {'new mask' if name in touched else 'same'}")
    say(f"masks to make again: {' '.join(name for name in names if name in touched) or 'none'}")

    if args.gds:
        try:
            rows, cells_added, cells_removed = compare_gds(args.gds[0], args.gds[1], args.layer_names)
        except (Failure, OSError, RuntimeError, ImportError) as error:
            failures.append(f"GDS: {error}")
            rows = None
        if rows is not None:
            say()
            say("layers of the GDS top cell: its own shapes, and the placed cells and vias that reach the layer")
            say(f"{'gds':7s} {'name':16s} {'shapes':>9s} {'after':>9s} {'added':>7s} {'removed':>7s} "
                f"{'placed':>9s} {'after':>9s} {'added':>7s} {'removed':>7s}  mask")
            masks = []
            for (layer, name, count_before, count_after, shapes_added, shapes_removed,
                 placed_before, placed_after, placed_added, placed_removed) in rows:
                new = shapes_added or shapes_removed or placed_added or placed_removed
                if new:
                    masks.append(name.split()[0] if name else f"{layer[0]}/{layer[1]}")
                say(f"{layer[0]:3d}/{layer[1]:<3d} {name:16s} {count_before:9d} {count_after:9d} {shapes_added:7d} "
                    f"{shapes_removed:7d} {placed_before:9d} {placed_after:9d} {placed_added:7d} {placed_removed:7d}  "
                    f"{'new mask' if new else 'same'}")
            say(f"placements in the top cell: {cells_added} added, {cells_removed} removed")
            say(f"GDS layers to make again: {' '.join(dict.fromkeys(masks)) or 'none'}")

    if args.picture:
        used = set()
        if args.used:
            with open(args.used) as handle:
                used = {row["instance"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
        plan_shapes = set()
        for name in plan_changed:
            plan_shapes |= after.nets.get(name, (None, frozenset()))[1]
        other_shapes = set()
        for name in others:
            other_shapes |= changed[name][0] | changed[name][1]
        try:
            draw(after, sorted(used & set(after.components)), plan_shapes, other_shapes, *args.picture)
            say(f"picture {args.picture[1]}: used spares in red, nets of the plan in yellow, other moved nets "
                f"in magenta")
        except (OSError, subprocess.CalledProcessError) as error:
            failures.append(f"picture: {error}")

    say()
    for failure in failures:
        say(f"FAIL layer diff: {failure}")
    if not failures:
        say(f"PASS layer diff: no cell or port changed; {len(plan_changed)} nets of the plan and {len(others)} "
            f"others changed; masks {' '.join(name for name in names if name in touched) or 'none'}")
    text = "\n".join(out) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
