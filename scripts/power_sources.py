#!/usr/bin/env python3

import argparse
import re
import sys


def read_straps(path, layer):
    """Centre lines of the vertical straps of each supply net on one layer, in DEF units."""
    straps = {}
    dbu = None
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                dbu = int(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[:1] == ["-"]:
                net = words[1]
            elif in_special and net in ("VDD", "VSS"):
                match = re.search(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+).*STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                  rf"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
                if match:
                    width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 == x1:
                        straps.setdefault(net, []).append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
    if dbu is None:
        raise ValueError(f"{path} has no UNITS line")
    for name in ("VDD", "VSS"):
        if not straps.get(name):
            raise ValueError(f"{path} has no vertical {layer} strap on {name}")
    return dbu, straps


def crossings(straps, pitch, offset, dbu):
    points = []
    for x, bottom, top in sorted(straps):
        y = offset
        while y <= top:
            if y >= bottom:
                points.append((x / dbu, y / dbu))
            y += pitch
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=21.6, help="pitch of each net's M8 straps, um")
    parser.add_argument("--vdd-offset", type=float, default=5.4, help="first VDD M8 strap, um from the die's bottom")
    parser.add_argument("--toml", help="configuration whose [power] sources are replaced")
    arguments = parser.parse_args()

    try:
        dbu, straps = read_straps(arguments.def_file, arguments.layer)
    except (OSError, ValueError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1
    pitch = round(arguments.pitch * dbu)
    offsets = {"VDD": round(arguments.vdd_offset * dbu), "VSS": round((arguments.vdd_offset + arguments.pitch / 2) * dbu)}
    lines = []
    for net in ("VDD", "VSS"):
        points = crossings(straps[net], pitch, offsets[net], dbu)
        text = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{text}]")
        print(f"power_sources: {net} {len(straps[net])} straps, {len(points)} points", file=sys.stderr)

    if not arguments.toml:
        print("\n".join(lines))
        return 0
    with open(arguments.toml) as handle:
        old = handle.read().splitlines()
    new = []
    section = None
    placed = False
    for line in old:
        header = re.match(r"^\[(.+)\]\s*$", line)
        if header:
            section = header.group(1)
        if section == "power" and line.startswith("sources."):
            continue
        new.append(line)
        if header and section == "power" and not placed:
            new.extend(lines)
            placed = True
    if not placed:
        print(f"power_sources: {arguments.toml} has no [power] table", file=sys.stderr)
        return 1
    with open(arguments.toml, "w") as handle:
        handle.write("\n".join(new) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
