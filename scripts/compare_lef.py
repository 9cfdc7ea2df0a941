#!/usr/bin/env python3
# Compares the abstract of a block with a reference abstract: outline, pins and
# obstructions must be equal for the new abstract to drop into the top's
# floorplan in place of the old one.

import argparse
import re
import sys

SHAPES = ("RECT", "POLYGON", "VIA")
SHOWN = 5


class LefError(Exception):
    pass


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", " ", text)
    return re.sub(r";", " ; ", text).split()


def statement(words, at):
    end = words.index(";", at)
    return words[at:end], end + 1


# Coordinates are kept in database units, so that 179.28 and 179.280 agree.
def units(values, scale):
    return tuple(round(float(value) * scale) for value in values)


def shape(words, scale):
    kind = words[0]
    rest = words[1:]
    if rest[:1] == ["MASK"]:
        kind += " MASK " + rest[1]
        rest = rest[2:]
    if kind.startswith("VIA"):
        return (kind, units(rest[:2], scale), tuple(rest[2:]))
    return (kind, units(rest, scale))


def geometry(words, at, scale):
    layers = []
    while words[at] != "END":
        words_here, at = statement(words, at)
        if words_here[0] == "LAYER":
            layers.append([words_here[1], []])
        elif words_here[0] in SHAPES:
            if not layers and words_here[0] != "VIA":
                raise LefError(f"{words_here[0]} before any LAYER")
            if not layers:
                layers.append(["", []])
            layers[-1][1].append(shape(words_here, scale))
    return [(layer, tuple(items)) for layer, items in layers], at + 1


def parse(path, macro_name):
    words = tokens(path)
    scale = 1000
    macro = None
    at = 0
    try:
        while at < len(words):
            word = words[at]
            if word == "DATABASE":
                scale = int(float(words[at + 2]))
                at += 3
            elif word == "MACRO" and words[at + 1] == macro_name:
                macro, at = parse_macro(words, at + 2, macro_name, scale)
            else:
                at += 1
    except (IndexError, ValueError):
        raise LefError(f"cannot parse {path}: it ends or breaks off inside a statement")
    if macro is None:
        raise LefError(f"no MACRO {macro_name} in {path}")
    if "SIZE" not in macro:
        raise LefError(f"MACRO {macro_name} in {path} has no SIZE")
    return macro


def parse_macro(words, at, name, scale):
    macro = {"ORIGIN": (0, 0), "pins": [], "OBS": [], "scale": scale}
    while not (words[at] == "END" and words[at + 1] == name):
        word = words[at]
        if word == "PIN":
            pin, at = parse_pin(words, at + 1, scale)
            macro["pins"].append(pin)
        elif word == "OBS":
            macro["OBS"], at = geometry(words, at + 1, scale)
        else:
            words_here, at = statement(words, at)
            if word in ("ORIGIN", "SIZE"):
                macro[word] = units([value for value in words_here[1:] if value != "BY"], scale)
            else:
                macro[word] = " ".join(words_here[1:])
    return macro, at + 2


def parse_pin(words, at, scale):
    pin = {"name": words[at], "DIRECTION": "", "USE": "", "ports": []}
    at += 1
    while not (words[at] == "END" and words[at + 1] == pin["name"]):
        if words[at] == "PORT":
            port, at = geometry(words, at + 1, scale)
            pin["ports"].append(port)
        else:
            words_here, at = statement(words, at)
            pin[words_here[0]] = " ".join(words_here[1:])
    return pin, at + 2


def microns(values, scale, joint=" "):
    return joint.join(f"{value / scale:g}" for value in values)


def outline(layers, scale):
    boxes = [item[1] for _, items in layers for item in items if item[0].startswith("RECT")]
    if not boxes:
        return "none"
    return microns((min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes)), scale)


def flat(ports, scale):
    return [f"{layer} {item[0]} {microns(item[1], scale)}" for port in ports for layer, items in port
            for item in items]


def first_change(old, new, scale):
    old_shapes = flat(old, scale)
    new_shapes = flat(new, scale)
    for old_shape, new_shape in zip(old_shapes, new_shapes):
        if old_shape != new_shape:
            return f"{new_shape} where the reference has {old_shape}"
    return f"{len(new_shapes)} shapes where the reference has {len(old_shapes)}"


def compare(reference, candidate):
    faults = []
    scale = reference["scale"]
    if candidate["scale"] != scale:
        return [f"database units {candidate['scale']} where the reference has {scale}"]

    for key in ("CLASS", "FOREIGN", "SITE", "SYMMETRY"):
        if reference.get(key) != candidate.get(key):
            faults.append(f"{key}: {candidate.get(key)} where the reference has {reference.get(key)}")
    for key in ("SIZE", "ORIGIN"):
        if reference.get(key) != candidate.get(key):
            faults.append(f"{key}: {microns(candidate.get(key, ()), scale, ' x ')} where the reference has "
                          f"{microns(reference.get(key, ()), scale, ' x ')}")

    old_pins = {pin["name"]: pin for pin in reference["pins"]}
    new_pins = {pin["name"]: pin for pin in candidate["pins"]}
    missing = [name for name in old_pins if name not in new_pins]
    added = [name for name in new_pins if name not in old_pins]
    if missing:
        faults.append(f"pins missing: {' '.join(missing[:SHOWN])}" + (" ..." if len(missing) > SHOWN else ""))
    if added:
        faults.append(f"pins added: {' '.join(added[:SHOWN])}" + (" ..." if len(added) > SHOWN else ""))
    shared_old = [name for name in old_pins if name in new_pins]
    shared_new = [name for name in new_pins if name in old_pins]
    if shared_old != shared_new:
        first = next(index for index, (old, new) in enumerate(zip(shared_old, shared_new)) if old != new)
        faults.append(f"pin order: {shared_new[first]} stands where the reference has {shared_old[first]}")

    for name in shared_old:
        old = old_pins[name]
        new = new_pins[name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if old.get(key, "") != new.get(key, ""):
                faults.append(f"pin {name}: {key} {new.get(key, '') or 'none'} where the reference has "
                              f"{old.get(key, '') or 'none'}")
        if old["ports"] != new["ports"]:
            faults.append(f"pin {name}: {first_change(old['ports'], new['ports'], scale)}")

    old_layers = [layer for layer, _ in reference["OBS"]]
    new_layers = [layer for layer, _ in candidate["OBS"]]
    if old_layers != new_layers:
        faults.append(f"obstructions on {' '.join(new_layers) or 'no layer'} where the reference has "
                      f"{' '.join(old_layers) or 'no layer'}")
    elif reference["OBS"] != candidate["OBS"]:
        faults.append(f"obstructions: {first_change([reference['OBS']], [candidate['OBS']], scale)}")
    return faults


def edge_of(box, size):
    """The edge of the outline that a pin shape touches."""
    width, height = size
    touching = [name for name, hit in (("west", box[0] == 0), ("east", box[2] == width),
                                       ("south", box[1] == 0), ("north", box[3] == height)) if hit]
    return touching[0] if len(touching) == 1 else None


def shape_sizes(ports):
    return [(layer, item[0], item[1][2] - item[1][0], item[1][3] - item[1][1]) for port in ports
            for layer, items in port for item in items if item[0].startswith("RECT")]


def compare_placed_anew(reference, candidate, area_goal):
    """Pins keep name, order, direction, use, layers, shape sizes and edge; the outline may change."""
    faults = []
    scale = reference["scale"]
    if candidate["scale"] != scale:
        return [f"database units {candidate['scale']} where the reference has {scale}"]
    for key in ("CLASS", "FOREIGN", "SITE", "SYMMETRY"):
        if reference.get(key) != candidate.get(key):
            faults.append(f"{key}: {candidate.get(key)} where the reference has {reference.get(key)}")
    if reference.get("ORIGIN") != candidate.get("ORIGIN"):
        faults.append(f"ORIGIN: {microns(candidate.get('ORIGIN', ()), scale)} where the reference has "
                      f"{microns(reference.get('ORIGIN', ()), scale)}")
    width, height = candidate["SIZE"]
    area = width * height / scale / scale
    if area_goal is not None and area > area_goal:
        faults.append(f"SIZE: {microns(candidate['SIZE'], scale, ' x ')} um is {area:.1f} um2, over the goal of "
                      f"{area_goal:g} um2")
    if width <= height:
        faults.append(f"SIZE: {microns(candidate['SIZE'], scale, ' x ')} um has its long edge north-south")

    old_pins = [pin["name"] for pin in reference["pins"]]
    new_pins = [pin["name"] for pin in candidate["pins"]]
    if old_pins != new_pins:
        missing = [name for name in old_pins if name not in new_pins]
        added = [name for name in new_pins if name not in old_pins]
        faults.append(f"pins: {len(missing)} missing, {len(added)} added or the order differs "
                      f"({' '.join((missing + added)[:SHOWN])})")
        return faults
    old_by_name = {pin["name"]: pin for pin in reference["pins"]}
    for pin in candidate["pins"]:
        old = old_by_name[pin["name"]]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if old.get(key, "") != pin.get(key, ""):
                faults.append(f"pin {pin['name']}: {key} {pin.get(key, '') or 'none'} where the reference has "
                              f"{old.get(key, '') or 'none'}")
        # supply straps span the outline, so only their layers must match
        if pin.get("USE", "SIGNAL") in ("POWER", "GROUND"):
            if {size[0] for size in shape_sizes(old["ports"])} != {size[0] for size in shape_sizes(pin["ports"])}:
                faults.append(f"pin {pin['name']}: straps on other layers than the reference's")
            continue
        if shape_sizes(old["ports"]) != shape_sizes(pin["ports"]):
            faults.append(f"pin {pin['name']}: shapes of another layer or size than the reference's")
            continue
        old_edges = {edge_of(item[1], reference["SIZE"]) for port in old["ports"] for _, items in port
                     for item in items if item[0].startswith("RECT")}
        new_edges = {edge_of(item[1], candidate["SIZE"]) for port in pin["ports"] for _, items in port
                     for item in items if item[0].startswith("RECT")}
        if None in new_edges or old_edges != new_edges:
            faults.append(f"pin {pin['name']}: on the {' '.join(sorted(str(edge) for edge in new_edges))} edge "
                          f"where the reference has {' '.join(sorted(str(edge) for edge in old_edges))}")

    old_layers = [layer for layer, _ in reference["OBS"]]
    new_layers = [layer for layer, _ in candidate["OBS"]]
    if old_layers != new_layers:
        faults.append(f"obstructions on {' '.join(new_layers) or 'no layer'} where the reference has "
                      f"{' '.join(old_layers) or 'no layer'}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract with a reference abstract.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="nbe")
    parser.add_argument("--placed-anew", action="store_true",
                        help="the outline and the pins' places may change; edges, order, layers and shapes may not")
    parser.add_argument("--area-goal", type=float, help="largest outline area in um2, with --placed-anew")
    args = parser.parse_args()

    try:
        reference = parse(args.reference, args.macro)
        candidate = parse(args.candidate, args.macro)
    except LefError as error:
        print(f"FAIL lef: {error}")
        return 1

    if args.placed_anew:
        faults = compare_placed_anew(reference, candidate, args.area_goal)
    else:
        faults = compare(reference, candidate)
    for fault in faults:
        print(f"FAIL lef: {fault}")
    if faults:
        print(f"FAIL lef: {args.candidate} differs from {args.reference} in {len(faults)} items")
        return 1

    signals = sum(1 for pin in candidate["pins"] if pin.get("USE", "SIGNAL") not in ("POWER", "GROUND"))
    scale = candidate["scale"]
    if args.placed_anew:
        width, height = candidate["SIZE"]
        print(f"PASS lef: {args.macro} {microns(candidate['SIZE'], scale, ' x ')} um "
              f"({width * height / scale / scale:.1f} um2"
              + (f", goal {args.area_goal:g}" if args.area_goal is not None else "")
              + f"), {len(candidate['pins'])} pins ({signals} signal) in the reference's order, direction, use, "
              f"layers and shape sizes, each signal pin on its reference edge, obstructions on "
              f"{len(candidate['OBS'])} layers as in {args.reference}")
        return 0
    print(f"PASS lef: {args.macro} {microns(candidate['SIZE'], scale, ' x ')} um at origin "
          f"{microns(candidate['ORIGIN'], scale)}, "
          f"{len(candidate['pins'])} pins ({signals} signal) in the same order, direction, use, layers and shapes, "
          f"obstructions on {len(candidate['OBS'])} layers with outline {outline(candidate['OBS'], scale)}, "
          f"as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
