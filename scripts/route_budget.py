#!/usr/bin/env python3

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
GRID_LAYERS = ("M1",) + SIGNAL_LAYERS
WINDOW_UM = 5.0
WINDOWS = 5
PIN_NEAR_UM = 5.0
CONGESTION_ROW = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%")
RESOURCE_ROW = re.compile(r"^(M\d+)\s+\w+\s+(\d+)\s+(\d+)\s+[\d.]+%")
FULL_GCELL_SHARE = 0.25
TOKEN = re.compile(r"[()]|[^\s()]+")
BUS_BIT = re.compile(r"\[\d+\]$")


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def merged(intervals):
    result = []
    for start, end in sorted(intervals):
        if result and start <= result[-1][1]:
            result[-1][1] = max(result[-1][1], end)
        else:
            result.append([start, end])
    return result


# tech and macro views
class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}


def read_lef(path, library):
    statements = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                statements.append(line)
    index = 0
    while index < len(statements):
        words = statements[index].rstrip(";").split()
        index += 1
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layer = {}
            while index < len(statements) and statements[index].split()[:2] != ["END", name]:
                inner = statements[index].rstrip(";").split()
                index += 1
                if inner[:1] == ["TYPE"]:
                    layer["type"] = inner[1]
                elif inner[:1] == ["DIRECTION"]:
                    layer["direction"] = inner[1]
                elif inner[:1] == ["WIDTH"] and len(inner) == 2 and "width" not in layer:
                    layer["width"] = float(inner[1])
            index += 1
            library.layers[name] = layer
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            shapes = collections.defaultdict(list)
            current = None
            while index < len(statements) and statements[index].split()[:2] != ["END", name]:
                inner = statements[index].rstrip(";").split()
                index += 1
                if inner[:1] == ["LAYER"]:
                    current = inner[1]
                elif inner[:1] == ["RECT"] and current:
                    shapes[current].append(tuple(float(value) for value in inner[1:5]))
            index += 1
            library.vias[name] = dict(shapes)
        elif words[0] == "SITE" and len(words) == 2:
            name = words[1]
            while index < len(statements) and statements[index].split()[:2] != ["END", name]:
                inner = statements[index].rstrip(";").split()
                index += 1
                if inner[:1] == ["SIZE"]:
                    library.sites[name] = (float(inner[1]), float(inner[3]))
            index += 1
        elif words[0] == "MACRO" and len(words) == 2:
            name = words[1]
            macro = {"class": "", "size": None, "origin": (0.0, 0.0), "obs": collections.defaultdict(list),
                     "pins": collections.defaultdict(list), "supplies": set()}
            pin = None
            in_obs = False
            current = None
            while index < len(statements) and statements[index].split()[:2] != ["END", name]:
                inner = statements[index].rstrip(";").split()
                index += 1
                if not inner:
                    continue
                if inner[0] == "CLASS" and pin is None and not in_obs:
                    macro["class"] = inner[1]
                elif inner[0] == "SIZE":
                    macro["size"] = (float(inner[1]), float(inner[3]))
                elif inner[0] == "ORIGIN":
                    macro["origin"] = (float(inner[1]), float(inner[2]))
                elif inner[0] == "PIN":
                    pin = inner[1]
                elif inner[0] == "USE" and pin is not None and inner[1] in ("POWER", "GROUND"):
                    macro["supplies"].add(pin)
                elif inner[0] == "END" and pin is not None and inner[1:2] == [pin]:
                    pin = None
                elif inner[0] == "OBS":
                    in_obs = True
                elif inner[0] == "END" and in_obs and len(inner) == 1:
                    in_obs = False
                elif inner[0] == "LAYER":
                    current = inner[1]
                elif inner[0] == "RECT" and current:
                    values = [value for value in inner[1:] if value != "MASK"]
                    if inner[1:2] == ["MASK"]:
                        values = inner[3:7]
                    rect = tuple(float(value) for value in values[:4])
                    if in_obs:
                        macro["obs"][current].append(rect)
                    elif pin is not None:
                        macro["pins"][pin].append((current, rect))
            index += 1
            library.macros[name] = macro


# routed DEF
class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = collections.defaultdict(set)
        self.gcell_grid = {}
        self.vias = {}
        self.components = []
        self.ports = []
        self.special = []
        self.halos = []
        self.sections = set()


def transform(point, orient, width, height):
    x, y = point
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orient]


def place_rect(rect, orient, size, location, scale):
    width, height = size
    x0, y0 = transform((rect[0], rect[1]), orient, width, height)
    x1, y1 = transform((rect[2], rect[3]), orient, width, height)
    return (location[0] + round(min(x0, x1) * scale), location[1] + round(min(y0, y1) * scale),
            location[0] + round(max(x0, x1) * scale), location[1] + round(max(y0, y1) * scale))


def def_via(words):
    shapes = collections.defaultdict(list)
    if "RECT" in words:
        index = 0
        while index < len(words):
            if words[index] == "RECT":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
                shapes[layer].append(tuple(numbers[:4]))
                index += 2
            else:
                index += 1
        return dict(shapes)
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key, 0)
            values[key] = words[index + 2:index + 2 + count]
            index += 2 + count
        else:
            index += 1
    if "CUTSIZE" not in values or "LAYERS" not in values:
        return None
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values.get("CUTSPACING", ["0", "0"]))
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values.get("ENCLOSURE", ["0"] * 4))
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in values.get("OFFSET", ["0"] * 4)]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, cut, top = values["LAYERS"]
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        centre_x = origin_x + offset_x
        centre_y = origin_y + offset_y
        shapes[layer].append((round(centre_x - half_x - enclosure_x), round(centre_y - half_y - enclosure_y),
                              round(centre_x + half_x + enclosure_x), round(centre_y + half_y + enclosure_y)))
    return dict(shapes)


def read_special(words, layout, library):
    net = None
    last_via = None
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word == "-":
            net = words[index + 1]
            index += 2
            continue
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            index += 1
            if word == "SHIELD":
                index += 1
            layer = words[index]
            width = int(words[index + 1])
            index += 2
            points = []
            while index < count:
                word = words[index]
                if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif word == "(":
                    close = words.index(")", index)
                    inner = words[index + 1:close]
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if inner[0] == "*" else int(inner[0])
                    y = previous[1] if inner[1] == "*" else int(inner[1])
                    points.append((x, y))
                    index = close + 1
                elif word in ("NEW", ";", "-") or word == "+":
                    break
                elif word == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    origin = points[-1]
                    via = last_via
                    for column in range(columns):
                        for row in range(rows):
                            if column or row:
                                place_via(layout, library, via, (origin[0] + column * step_x,
                                                                 origin[1] + row * step_y), net)
                    index += 7
                else:
                    last_via = word
                    place_via(layout, library, word, points[-1], net)
                    index += 1
            # Special wires end flush with their last point; only signal wires
            # extend by half their width.
            if width > 0:
                half = width // 2
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if y0 == y1:
                        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    elif x0 == x1:
                        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        raise Failure(f"diagonal special wire on {layer} of {net}")
                    layout.special.append((layer, rect, net, width))
            continue
        if word == "+" and index + 1 < count and words[index + 1] == "RECT":
            layer = words[index + 2]
            numbers = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
            layout.special.append((layer, tuple(numbers[:4]), net, 0))
            index += 11
            continue
        if word == "+" and index + 1 < count and words[index + 1] == "POLYGON":
            raise Failure(f"special net {net} has a polygon, which this budget does not read")
        index += 1


def place_via(layout, library, name, point, net):
    shapes = layout.vias.get(name)
    if shapes is None and name in library.vias:
        scale = layout.units
        shapes = {layer: [tuple(round(value * scale) for value in rect) for rect in rects]
                  for layer, rects in library.vias[name].items()}
        layout.vias[name] = shapes
    if shapes is None:
        raise Failure(f"via {name} of {net} is defined neither in the DEF nor in the LEFs")
    for layer, rects in shapes.items():
        for rect in rects:
            layout.special.append((layer, (point[0] + rect[0], point[1] + rect[1],
                                           point[0] + rect[2], point[1] + rect[3]), net, -1))


def read_def(path, library):
    layout = Layout()
    section = None
    statement = []
    special_words = []
    with open(path) as handle:
        for line in handle:
            words = TOKEN.findall(line)
            if not words:
                continue
            if section is None:
                head = words[0]
                if head == "UNITS":
                    layout.units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(value) for value in words if value.lstrip("-").isdigit()]
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head == "ROW":
                    layout.rows.append(words)
                elif head == "TRACKS":
                    layout.tracks[(words[-2], words[1])].add((int(words[2]), int(words[4]), int(words[6])))
                elif head == "GCELLGRID":
                    layout.gcell_grid.setdefault(words[1], []).append((int(words[2]), int(words[4]), int(words[6])))
                elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                    section = head
                continue
            if words[:2] == ["END", section]:
                layout.sections.add(section)
                if section == "SPECIALNETS":
                    read_special(special_words, layout, library)
                section = None
                continue
            if section == "SPECIALNETS":
                special_words.extend(words)
                continue
            if section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
                numbers = [int(value) for value in words if value.lstrip("-").isdigit()]
                layout.halos.append(tuple(numbers[:4]))
                continue
            if section not in ("VIAS", "COMPONENTS", "PINS"):
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "VIAS":
                    layout.vias[statement[1]] = def_via(statement)
                elif section == "COMPONENTS" and ("FIXED" in statement or "PLACED" in statement):
                    at = statement.index("FIXED") if "FIXED" in statement else statement.index("PLACED")
                    layout.components.append((statement[1], statement[2], (int(statement[at + 2]),
                                              int(statement[at + 3])), statement[at + 5]))
                elif section == "PINS" and "USE" in statement and statement[statement.index("USE") + 1] == "SIGNAL":
                    for key in ("FIXED", "PLACED"):
                        if key in statement:
                            at = statement.index(key)
                            layout.ports.append((statement[1], (int(statement[at + 2]), int(statement[at + 3]))))
                            break
            statement = []
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in layout.sections:
            raise Failure(f"{path} has no complete {name} section")
    if layout.units is None or layout.die is None:
        raise Failure(f"{path} has no UNITS or DIEAREA")
    if set(layout.gcell_grid) != {"X", "Y"}:
        raise Failure(f"{path} has no GCELLGRID for X and Y")
    if None in layout.vias.values():
        raise Failure(f"{path} has a via in its VIAS section that this budget cannot read")
    if not layout.special:
        raise Failure(f"{path} has no power shapes in SPECIALNETS")
    return layout


def grid_lines(entries, limit):
    lines = set()
    for start, count, step in entries:
        lines.update(start + index * step for index in range(count))
    lines = sorted(line for line in lines if 0 <= line < limit)
    if not lines or lines[0] != 0:
        lines.insert(0, 0)
    return lines + [limit]


# global route guides
def read_guides(path, grid, library):
    xs, ys = grid
    demand = {layer: [[0.0] * (len(xs) - 1) for _ in range(len(ys) - 1)] for layer in SIGNAL_LAYERS}
    counts = collections.Counter()
    nets = 0
    boxes = 0
    with open(path) as handle:
        name = None
        inside = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if name is None or inside:
                    raise Failure(f"{path} line {number}: '(' out of place")
                inside = True
            elif words == [")"]:
                if not inside:
                    raise Failure(f"{path} line {number}: ')' out of place")
                inside = False
                name = None
                nets += 1
            elif not inside:
                name = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                layer = words[4]
                boxes += 1
                if layer not in SIGNAL_LAYERS:
                    counts[f"{layer} boxes"] += 1
                    continue
                horizontal = library.layers[layer]["direction"] == "HORIZONTAL"
                along, across = (xs, ys) if horizontal else (ys, xs)
                start, end = (x0, x1) if horizontal else (y0, y1)
                low, high = (y0, y1) if horizontal else (x0, x1)
                first = bisect.bisect_right(along, start) - 1
                last = bisect.bisect_left(along, end) - 1
                row_first = bisect.bisect_right(across, low) - 1
                row_last = bisect.bisect_left(across, high) - 1
                counts[f"{layer} long side"] += max(x1 - x0, y1 - y0)
                if row_last > row_first:
                    counts["against"] += 1
                    counts["against length"] += high - low
                    continue
                # A box covers whole gcells, so its wire runs from the centre of the
                # first gcell to the centre of the last; a one-gcell box holds a pin or a via.
                if last == first:
                    counts["single"] += 1
                    continue
                centres = [(along[index] + along[index + 1]) / 2 for index in (first, last)]
                cells = demand[layer][row_first] if horizontal else None
                for index in range(first, last + 1):
                    lower = max(along[index], centres[0])
                    upper = min(along[index + 1], centres[1])
                    if upper <= lower:
                        continue
                    if horizontal:
                        cells[index] += upper - lower
                    else:
                        demand[layer][index][row_first] += upper - lower
            else:
                raise Failure(f"{path} line {number}: '{line.strip()}' is no guide box")
    if inside:
        raise Failure(f"{path} ends inside the guides of {name}")
    if not boxes:
        raise Failure(f"{path} holds no guides")
    return demand, counts, nets, boxes


# track supply
def layer_tracks(layout, library, layer):
    horizontal = library.layers[layer]["direction"] == "HORIZONTAL"
    key = (layer, "Y" if horizontal else "X")
    if key not in layout.tracks:
        raise Failure(f"no TRACKS {key[1]} for {layer} in the DEF")
    coordinates = set()
    for start, count, step in layout.tracks[key]:
        coordinates.update(start + index * step for index in range(count))
    return horizontal, sorted(coordinates)


def track_bands(rects, coordinates, horizontal, half_width):
    # Neighbouring tracks under the same shapes share one merged band, since
    # rails and straps would otherwise give millions of intervals on M1.
    starts = collections.defaultdict(list)
    ends = collections.defaultdict(list)
    for x0, y0, x1, y1 in rects:
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first = bisect.bisect_right(coordinates, low - half_width)
        last = bisect.bisect_left(coordinates, high + half_width)
        if first < last and start < end:
            starts[first].append((start, end))
            ends[last].append((start, end))
    indices = sorted(set(starts) | set(ends))
    active = collections.Counter()
    bands = []
    for position, index in enumerate(indices):
        for interval in ends.get(index, ()):
            active[interval] -= 1
            if not active[interval]:
                del active[interval]
        for interval in starts.get(index, ()):
            active[interval] += 1
        following = indices[position + 1] if position + 1 < len(indices) else len(coordinates)
        if active and following > index:
            bands.append((index, following, merged(active)))
    return bands


def clipped_length(intervals, low, high):
    return sum(max(0, min(end, high) - max(start, low)) for start, end in intervals)


def band_length(bands, coordinates, across_low, across_high, along_low, along_high):
    total = 0
    for first, last, intervals in bands:
        tracks = sum(1 for index in range(first, last) if across_low <= coordinates[index] <= across_high)
        if tracks:
            total += tracks * clipped_length(intervals, along_low, along_high)
    return total


def supply_grid(coordinates, horizontal, bands, grid):
    xs, ys = grid
    along, across = (xs, ys) if horizontal else (ys, xs)
    widths = [along[index + 1] - along[index] for index in range(len(along) - 1)]
    rows_of = [bisect.bisect_right(across, value) - 1 for value in coordinates]
    per_row = collections.Counter(row for row in rows_of if 0 <= row < len(across) - 1)
    lines = [[count * width for width in widths] for count in (per_row[row] for row in range(len(across) - 1))]
    for first, last, intervals in bands:
        lost = collections.Counter()
        for start, end in intervals:
            start = max(start, along[0])
            end = min(end, along[-1])
            if end <= start:
                continue
            for cell in range(bisect.bisect_right(along, start) - 1, bisect.bisect_left(along, end)):
                lost[cell] += max(0, min(end, along[cell + 1]) - max(start, along[cell]))
        tracks = collections.Counter(rows_of[index] for index in range(first, last))
        for row, count in tracks.items():
            if 0 <= row < len(across) - 1:
                line = lines[row]
                for cell, length in lost.items():
                    line[cell] -= count * length
    if horizontal:
        return lines
    return [list(column) for column in zip(*lines)]


def prefix_sums(table):
    rows = len(table)
    columns = len(table[0])
    sums = [[0.0] * (columns + 1) for _ in range(rows + 1)]
    for row in range(rows):
        running = 0.0
        source = table[row]
        above = sums[row]
        target = sums[row + 1]
        for column in range(columns):
            running += source[column]
            target[column + 1] = above[column + 1] + running
    return sums


def box_sum(sums, row0, column0, row1, column1):
    return sums[row1][column1] - sums[row0][column1] - sums[row1][column0] + sums[row0][column0]


def read_resources(lines):
    starts = [index for index, line in enumerate(lines) if "Routing resources analysis" in line]
    table = {}
    if starts:
        for line in lines[starts[-1] + 1:starts[-1] + 20]:
            match = RESOURCE_ROW.match(line)
            if match:
                table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return table


def read_congestion(path):
    lines = need(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise Failure(f"{path} has no section 'Final congestion report'")
    table = {}
    for line in lines[starts[-1] + 1:starts[-1] + 20]:
        match = CONGESTION_ROW.match(line)
        if match:
            table[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif line.startswith("Total"):
            break
    missing = [layer for layer in SIGNAL_LAYERS if layer not in table]
    if missing:
        raise Failure(f"{path}: the final congestion report has no row for {' '.join(missing)}")
    return table, read_resources(lines)


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--guide", required=True, type=Path)
    parser.add_argument("--lef-dir", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path, help="global route log with its final congestion report")
    parser.add_argument("--spot", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the tightest area that the global route reported, um")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    try:
        lines = budget(arguments)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL route budget: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    except OSError as error:
        print(f"FAIL route budget: cannot write {arguments.out}: {error}")
        return 1
    return 0


def budget(arguments):
    library = Library()
    lefs = sorted(arguments.lef_dir.glob("*.lef")) if arguments.lef_dir.is_dir() else []
    if not lefs:
        raise Failure(f"no LEF files in {arguments.lef_dir}")
    for path in lefs:
        read_lef(path, library)
    for layer in GRID_LAYERS:
        if "direction" not in library.layers.get(layer, {}) or "width" not in library.layers[layer]:
            raise Failure(f"the LEFs give no direction or width for {layer}")

    layout = read_def(need(arguments.def_file), library)
    scale = layout.units
    die = layout.die
    grid = (grid_lines(layout.gcell_grid["X"], die[2]), grid_lines(layout.gcell_grid["Y"], die[3]))
    xs, ys = grid
    gcell = xs[1] - xs[0]
    congestion, resources = read_congestion(arguments.log)
    demand, counts, nets, boxes = read_guides(need(arguments.guide), grid, library)

    # outline and SRAMs
    core = [None, None, None, None]
    for words in layout.rows:
        x, y, count = int(words[3]), int(words[4]), int(words[7])
        step = int(words[11])
        site = library.sites.get(words[2])
        if site is None:
            raise Failure(f"site {words[2]} of row {words[1]} is in no LEF")
        x1 = x + (count - 1) * step + round(site[0] * scale)
        y1 = y + round(site[1] * scale)
        core = [x if core[0] is None else min(core[0], x), y if core[1] is None else min(core[1], y),
                x1 if core[2] is None else max(core[2], x1), y1 if core[3] is None else max(core[3], y1)]
    if None in core:
        raise Failure(f"{arguments.def_file} has no rows")
    macros = []
    obstructions = collections.defaultdict(list)
    pins = []
    for name, master, location, orient in layout.components:
        view = library.macros.get(master)
        if not view or view["class"] != "BLOCK":
            continue
        if view["size"] is None:
            raise Failure(f"the LEF of {master} gives no SIZE")
        outline = place_rect((0, 0) + view["size"], orient, view["size"], location, scale)
        macros.append((name, master, outline))
        for layer, rects in view["obs"].items():
            obstructions[layer].extend(place_rect(rect, orient, view["size"], location, scale) for rect in rects)
        for pin, shapes in view["pins"].items():
            if pin in view["supplies"]:
                continue
            for layer, rect in shapes:
                placed = place_rect(rect, orient, view["size"], location, scale)
                pins.append((f"{name.split('.')[0]} {BUS_BIT.sub('', pin)}",
                             ((placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2)))
    if not macros:
        raise Failure(f"{arguments.def_file} places no macros of class BLOCK")
    for name, point in layout.ports:
        pins.append((f"port {BUS_BIT.sub('', name)}", point))
    power = collections.defaultdict(list)
    for layer, rect, *_ in layout.special:
        power[layer].append(rect)

    # supply, demand and power share by layer
    supply = {}
    rows = []
    share_rows = []
    for layer in GRID_LAYERS:
        horizontal, coordinates = layer_tracks(layout, library, layer)
        half_width = library.layers[layer]["width"] * scale / 2
        all_bands = track_bands(obstructions.get(layer, []) + power.get(layer, []), coordinates, horizontal,
                                half_width)
        power_bands = track_bands(power.get(layer, []), coordinates, horizontal, half_width)
        across_low, across_high = (core[1], core[3]) if horizontal else (core[0], core[2])
        along_low, along_high = (core[0], core[2]) if horizontal else (core[1], core[3])
        inside = sum(1 for value in coordinates if across_low <= value <= across_high)
        power_length = band_length(power_bands, coordinates, across_low, across_high, along_low, along_high)
        share_rows.append((layer, horizontal, inside, inside * (along_high - along_low), power_length))
        if layer not in SIGNAL_LAYERS:
            continue
        supply[layer] = supply_grid(coordinates, horizontal, all_bands, grid)
        if sum(map(sum, supply[layer])) <= 0:
            raise Failure(f"{layer} has no free track length in {arguments.def_file}")
        die_low, die_high = (die[0], die[2]) if horizontal else (die[1], die[3])
        die_across = (die[1], die[3]) if horizontal else (die[0], die[2])
        all_length = band_length(all_bands, coordinates, *die_across, die_low, die_high)
        strap_length = band_length(power_bands, coordinates, *die_across, die_low, die_high)
        tracks = sum(1 for value in coordinates if die_across[0] <= value <= die_across[1])
        rows.append((layer, horizontal, tracks, tracks * (die_high - die_low), all_length - strap_length,
                     strap_length, sum(map(sum, supply[layer])), sum(map(sum, demand[layer]))))

    lines = []
    say = lines.append
    um = 1.0 / scale
    say(f"route budget of block nbe, {arguments.def_file.name} and {arguments.guide.name}")
    say(f"die {(die[2] - die[0]) * um:.3f} x {(die[3] - die[1]) * um:.3f} um, gcells {gcell * um:.3f} um "
        f"({len(xs) - 1} x {len(ys) - 1}), {grouped(nets)} nets and {grouped(boxes)} boxes in the guides")
    say("supply: track length over the die less what SRAM obstructions and power shapes cover (a track is lost")
    say("  where a minimum-width wire on it would touch the shape); demand: guide length along the layer")
    say("  direction, centre to centre of its end gcells; the flow counts gcell-edge tracks of its own")
    say("")
    say(f"{'layer':<6}{'tracks':>7}{'track um':>11}{'SRAM um':>10}{'power um':>10}{'supply um':>11}"
        f"{'demand um':>11}{'ratio':>7} | {'flow res':>9}{'demand':>8}{'usage':>7}{'res um':>10}{'dem um':>9}")
    totals = [0.0] * 6
    for layer, horizontal, tracks, track_length, macro_length, strap_length, layer_supply, layer_demand in rows:
        resource, used, usage = congestion[layer]
        values = (track_length * um, macro_length * um, strap_length * um, layer_supply * um, layer_demand * um)
        totals = [total + value for total, value in zip(totals, values + (0,))]
        say(f"{layer + (' H' if horizontal else ' V'):<6}{grouped(tracks):>7}{grouped(values[0]):>11}"
            f"{grouped(values[1]):>10}{grouped(values[2]):>10}{grouped(values[3]):>11}{grouped(values[4]):>11}"
            f"{100 * layer_demand / layer_supply:>6.1f}% | {grouped(resource):>9}{grouped(used):>8}{usage:>6.1f}%"
            f"{grouped(resource * gcell * um):>10}{grouped(used * gcell * um):>9}")
    flow_resource = sum(congestion[layer][0] for layer in SIGNAL_LAYERS)
    flow_demand = sum(congestion[layer][1] for layer in SIGNAL_LAYERS)
    say(f"{'M2-M7':<6}{'':>7}{grouped(totals[0]):>11}{grouped(totals[1]):>10}{grouped(totals[2]):>10}"
        f"{grouped(totals[3]):>11}{grouped(totals[4]):>11}{100 * totals[4] / totals[3]:>6.1f}% | "
        f"{grouped(flow_resource):>9}{grouped(flow_demand):>8}{100 * flow_demand / flow_resource:>6.1f}%"
        f"{grouped(flow_resource * gcell * um):>10}{grouped(flow_demand * gcell * um):>9}")
    long_side = sum(counts[f"{layer} long side"] for layer in SIGNAL_LAYERS) * um
    agreement = max(abs(congestion[layer][1] * gcell / sum(map(sum, demand[layer])) - 1) for layer in SIGNAL_LAYERS)
    shares = [congestion[layer][0] * gcell / sum(map(sum, supply[layer])) for layer in SIGNAL_LAYERS]
    say(f"note: the flow's columns come from its final congestion report, in gcell-edge tracks (one unit is one")
    say(f"  track across one {gcell * um:.3f} um gcell) after its derating of each layer; res um and dem um convert")
    say(f"  them. Its demand is within {100 * agreement:.0f}% of the guides' on every layer, its resources are "
        f"{100 * min(shares):.0f}-{100 * max(shares):.0f}% of this supply.")
    say(f"  Whole long sides would give {grouped(long_side)} um, since {grouped(counts['single'])} one-gcell boxes at"
        f" pins and vias")
    say(f"  would count {gcell * um:.3f} um each; the {grouped(counts['M1 boxes'])} M1 boxes are left out.")
    if counts["against"]:
        say(f"  {grouped(counts['against'])} boxes run against their layer's direction"
            f" ({grouped(counts['against length'] * um)} um), left out of demand.")

    # regions of the floorplan
    south = sorted((macro for macro in macros if macro[2][1] <= core[1]), key=lambda macro: macro[2][0])
    north = [macro for macro in macros if macro not in south]
    west = [macro for macro in north if macro[2][0] <= core[0]]
    east = [macro for macro in north if macro[2][2] >= core[2]]
    inner = [macro for macro in north if macro not in west and macro not in east]
    south_top = core[1]
    for macro in south:
        tops = [halo[3] for halo in layout.halos if halo[0] < macro[2][2] and macro[2][0] < halo[2]
                and halo[1] < macro[2][3] and macro[2][1] < halo[3]]
        south_top = max([south_top, macro[2][3]] + tops)
    regions = []
    if west and east:
        regions.append(("north band", (max(m[2][2] for m in west), south_top, min(m[2][0] for m in east), core[3])))
    margin = round(WINDOW_UM * scale)
    for name, master, (x0, y0, x1, y1) in inner:
        regions.append((f"{name.split('.')[0]} +{WINDOW_UM:.0f} um",
                        (x0 - margin, max(core[1], y0 - margin), x1 + margin, min(core[3], y1 + margin))))
    if south:
        for macro in west:
            regions.append((f"under {macro[0].split('.')[0]}", (core[0], core[1], south[0][2][0], macro[2][1])))
        for left, right in zip(south, south[1:]):
            regions.append((f"{left[0].split('.')[0]}-{right[0].split('.')[0]}",
                            (left[2][2], core[1], right[2][0], south_top)))
        for macro in east:
            regions.append((f"under {macro[0].split('.')[0]}", (south[-1][2][2], core[1], core[2], macro[2][1])))
    regions.append(("over the SRAMs", None))
    regions.append(("whole die", die))

    x_centres = [(xs[index] + xs[index + 1]) / 2 for index in range(len(xs) - 1)]
    y_centres = [(ys[index] + ys[index + 1]) / 2 for index in range(len(ys) - 1)]

    def gcells_in(box):
        return (bisect.bisect_left(y_centres, box[1]), bisect.bisect_left(x_centres, box[0]),
                bisect.bisect_right(y_centres, box[3]), bisect.bisect_right(x_centres, box[2]))

    supply_sums = {layer: prefix_sums(supply[layer]) for layer in SIGNAL_LAYERS}
    demand_sums = {layer: prefix_sums(demand[layer]) for layer in SIGNAL_LAYERS}

    def figures(boxes_in):
        used = {layer: sum(box_sum(demand_sums[layer], *box) for box in boxes_in) for layer in SIGNAL_LAYERS}
        free = {layer: sum(box_sum(supply_sums[layer], *box) for box in boxes_in) for layer in SIGNAL_LAYERS}
        return used, free

    def ratios(used, free):
        return "".join(f"{100 * used[layer] / free[layer]:>5.0f}" if free[layer] > 0 else "    -"
                       for layer in SIGNAL_LAYERS)

    say("")
    say(f"{'demand/supply %':<50}{''.join(f'{layer:>5}' for layer in SIGNAL_LAYERS)}{'all':>6}"
        f"{'demand um':>11}{'supply um':>11}")
    for name, box in regions:
        if box is None:
            boxes_in = [gcells_in(macro[2]) for macro in macros]
            where = f"{len(macros)} SRAM outlines"
        else:
            boxes_in = [gcells_in(box)]
            where = f"{box[0] * um:.1f}-{box[2] * um:.1f} x {box[1] * um:.1f}-{box[3] * um:.1f}"
        used, free = figures(boxes_in)
        total_used = sum(used.values())
        total_free = sum(free.values())
        share = f"{100 * total_used / total_free:>3.0f}%" if total_free > 0 else "   -"
        say(f"  {name:<18}{where:>30}{ratios(used, free)}  {share}"
            f"{grouped(total_used * um):>11}{grouped(total_free * um):>11}")

    # tightest windows
    size = max(1, round(WINDOW_UM * scale / gcell))
    all_supply = prefix_sums([[sum(supply[layer][row][column] for layer in SIGNAL_LAYERS)
                               for column in range(len(xs) - 1)] for row in range(len(ys) - 1)])
    all_demand = prefix_sums([[sum(demand[layer][row][column] for layer in SIGNAL_LAYERS)
                               for column in range(len(xs) - 1)] for row in range(len(ys) - 1)])
    candidates = []
    for row in range(len(ys) - size):
        for column in range(len(xs) - size):
            free = box_sum(all_supply, row, column, row + size, column + size)
            if free > 0:
                used = box_sum(all_demand, row, column, row + size, column + size)
                candidates.append((used / free, row, column))
    candidates.sort(reverse=True)
    chosen = []
    for ratio, row, column in candidates:
        if all(abs(row - other[1]) >= size or abs(column - other[2]) >= size for other in chosen):
            chosen.append((ratio, row, column))
        if len(chosen) == WINDOWS:
            break

    def nearby(box):
        x0, y0, x1, y1 = box
        notes = []
        nearest = None
        for name, master, (mx0, my0, mx1, my1) in macros:
            short = name.split(".")[0]
            if mx0 < x1 and x0 < mx1 and my0 < y1 and y0 < my1:
                covered = (min(x1, mx1) - max(x0, mx0)) * (min(y1, my1) - max(y0, my0)) / ((x1 - x0) * (y1 - y0))
                notes.append(f"{100 * covered:.0f}% over {short}")
                continue
            gaps = [(x0 - mx1, "east"), (mx0 - x1, "west"), (y0 - my1, "north"), (my0 - y1, "south")]
            gap, edge = max(gaps)
            if nearest is None or gap < nearest[0]:
                nearest = (gap, f"{short} {edge} edge {gap * um:.1f} um away")
        if not notes and nearest:
            notes.append(nearest[1])
        margin = PIN_NEAR_UM * scale
        groups = collections.Counter(group for group, (px, py) in pins
                                     if x0 - margin <= px <= x1 + margin and y0 - margin <= py <= y1 + margin)
        if groups:
            notes.append(", ".join(f"{number} pin{'s' if number > 1 else ''} of {group}"
                                   for group, number in groups.most_common(2)))
        else:
            notes.append(f"no macro or port pins within {PIN_NEAR_UM:.0f} um")
        return "; ".join(notes)

    say("")
    say(f"tightest windows of {size} x {size} gcells ({size * gcell * um:.2f} um), demand/supply over M2-M7")
    for rank, (ratio, row, column) in enumerate(chosen, 1):
        box = (xs[column], ys[row], xs[column + size], ys[row + size])
        used, free = figures([(row, column, row + size, column + size)])
        say(f"  {rank} ({box[0] * um:.1f}, {box[1] * um:.1f}) ({box[2] * um:.1f}, {box[3] * um:.1f}) "
            f"{100 * ratio:.0f}%, by layer{ratios(used, free)}")
        say(f"      {nearby(box)}")
    single = []
    for layer in SIGNAL_LAYERS:
        full = max(max(line) for line in supply[layer])
        for row, line in enumerate(supply[layer]):
            for column, free in enumerate(line):
                if free > FULL_GCELL_SHARE * full:
                    single.append((demand[layer][row][column] / free, layer, row, column))
    single.sort(reverse=True)
    if single:
        peak = single[0][0]
        at_peak = [item for item in single if item[0] > peak - 0.005]
        by_layer = collections.Counter(item[1] for item in at_peak)
        ratio, layer, row, column = single[0]
        say(f"  busiest single gcells: {100 * peak:.0f}% of supply in {grouped(len(at_peak))} layer-gcells "
            f"({', '.join(f'{name} {number}' for name, number in sorted(by_layer.items()))}),")
        say(f"      first on {layer} at ({xs[column] * um:.1f}, {ys[row] * um:.1f}); "
            f"{grouped(sum(1 for item in single if item[0] >= 0.5))} layer-gcells at 50% or more")
        say(f"      {nearby((xs[column], ys[row], xs[column + 1], ys[row + 1]))}")
    if arguments.spot:
        spot = tuple(round(value * scale) for value in arguments.spot)
        cells = gcells_in(spot)
        used, free = figures([cells])
        total_free = sum(free.values())
        here = f"{100 * sum(used.values()) / total_free:.0f}%" if total_free > 0 else "no supply"
        busiest = max(((demand[layer][row][column] / supply[layer][row][column], layer)
                       for layer in SIGNAL_LAYERS for row in range(cells[0], cells[2])
                       for column in range(cells[1], cells[3]) if supply[layer][row][column] > 0), default=None)
        centre_row = max(0, min(len(ys) - 1 - size, (cells[0] + cells[2] - size) // 2))
        centre_column = max(0, min(len(xs) - 1 - size, (cells[1] + cells[3] - size) // 2))
        window = next((ratio for ratio, row, column in candidates if (row, column) == (centre_row, centre_column)),
                      None)
        say(f"  flow's tightest area ({arguments.spot[0]:.1f}, {arguments.spot[1]:.1f}) ({arguments.spot[2]:.1f}, "
            f"{arguments.spot[3]:.1f}), {cells[3] - cells[1]} x {cells[2] - cells[0]} gcells: {here}")
        say(f"      by layer{ratios(used, free)}")
        if busiest:
            scaled = ""
            if busiest[1] in resources and resources[busiest[1]][0]:
                original, derated = resources[busiest[1]]
                scaled = (f" ({100 * busiest[0] * original / derated:.0f}% after the flow's {busiest[1]} derating"
                          f" to {100 * derated / original:.1f}%)")
            say(f"      busiest gcell there {100 * busiest[0]:.0f}% on {busiest[1]}{scaled}")
            say(f"      {nearby(spot)}")
        if window is not None:
            rank = 1 + sum(1 for other in candidates if other[0] > window)
            say(f"      the {size} x {size} window round it: {100 * window:.0f}%, rank {grouped(rank)} of "
                f"{grouped(len(candidates))} window positions")

    # power grid share of the tracks
    say("")
    say("power grid share of the tracks over the core (track length under rails, straps, fill and via pads)")
    total_core = 0.0
    total_power = 0.0
    signal_core = 0.0
    signal_power = 0.0
    for layer, horizontal, tracks, core_length, power_length in share_rows:
        shapes = collections.Counter(width for name, rect, net, width in layout.special if name == layer and width > 0)
        widths = ", ".join(f"{grouped(number)} x {width * um:.3f} um" for width, number in sorted(shapes.items()))
        say(f"  {layer} {'H' if horizontal else 'V'} {grouped(tracks):>6} tracks {100 * power_length / core_length:5.1f}%"
            f"  ({widths or 'via pads only'})")
        total_core += core_length
        total_power += power_length
        if layer in SIGNAL_LAYERS:
            signal_core += core_length
            signal_power += power_length
    say(f"  M2-M7 {100 * signal_power / signal_core:.1f}% of the track length, M1-M7 {100 * total_power / total_core:.1f}%")
    return lines


if __name__ == "__main__":
    sys.exit(main())
