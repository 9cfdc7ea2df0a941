#!/usr/bin/env python3
# Placement picture of a block with the cells of an ECO in red: macros dark,
# other cells light, fill left out. PNG written with zlib alone.

import argparse
import fnmatch
import glob
import re
import struct
import sys
import zlib


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_cells(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [float(value) / units for value in box.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for statement in section.split(";"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if words[:1] == ["-"] and place:
            cells.append((words[1], words[2], float(place.group(1)) / units, float(place.group(2)) / units,
                          place.group(3)))
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, glob patterns allowed")
    parser.add_argument("--added", action="append", required=True, help="name patterns of the ECO's cells")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    sizes = lef_sizes(sorted(path for pattern in args.lef for path in glob.glob(pattern)))
    die, cells = def_cells(args.def_file)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255, 255, 255] * args.width * height)

    def paint(x, y, w, h, colour, grow=0):
        left = int((x - die[0]) * scale) - grow
        right = max(int((x + w - die[0]) * scale) + grow, left + 1)
        top = height - int((y + h - die[1]) * scale) - grow
        bottom = max(height - int((y - die[1]) * scale) + grow, top + 1)
        for row in range(max(top, 0), min(bottom, height)):
            start = (row * args.width + max(left, 0)) * 3
            end = (row * args.width + min(right, args.width)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)

    added = 0
    missing = set()
    for layer in ("macros", "cells", "added"):
        for name, master, x, y, orient in cells:
            if master not in sizes:
                missing.add(master)
                continue
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            is_macro = w > 5 and h > 5
            is_added = any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in args.added)
            if layer == "macros" and is_macro:
                paint(x, y, w, h, (90, 90, 110))
            elif layer == "cells" and not is_macro and not is_added:
                paint(x, y, w, h, (200, 205, 215))
            elif layer == "added" and is_added:
                paint(x, y, w, h, (220, 20, 20), grow=1)
                added += 1
    if missing:
        print(f"FAIL picture: no LEF size for {', '.join(sorted(missing)[:5])}")
        return 1
    if added == 0:
        print("FAIL picture: no cell matches " + " ".join(args.added))
        return 1
    write_png(args.png, args.width, height, pixels)
    print(f"picture: {args.png}, {args.width} x {height} pixels, {added} added cells in red")
    return 0


if __name__ == "__main__":
    sys.exit(main())
