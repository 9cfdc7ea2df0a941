#!/usr/bin/env python3
"""A picture of the global route's horizontal demand, from its route guides.

Each pixel is one gcell (0.57 um); its shade is the count of guide boxes on
M2, M4 and M6 that cover it, white at none and black at the image's highest
count, and the gcells that the congestion report lists are drawn red. The
macros' outlines from the DEF are drawn blue. Writes a PPM file for
ImageMagick to turn into a PNG. A file that cannot be read fails.

    python3 scripts/congestion_map.py ROUTE.guide BLOCK.def CONGESTION.rpt OUT.ppm
"""

import re
import sys

import numpy

GCELL = 0.57


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    guide, def_file, report, out = sys.argv[1:]
    try:
        text = open(def_file).read()
        die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        width = int(int(die.group(1)) / units / GCELL) + 1
        height = int(int(die.group(2)) / units / GCELL) + 1
        demand = numpy.zeros((height, width))
        for line in open(guide):
            words = line.split()
            if len(words) == 5 and words[4] in ("M2", "M4", "M6"):
                x0, y0, x1, y1 = (int(value) / units / GCELL for value in words[:4])
                demand[int(y0):max(int(y0) + 1, int(y1)), int(x0):max(int(x0) + 1, int(x1))] += 1
        shade = (255 - 255 * demand / max(demand.max(), 1)).astype(numpy.uint8)
        image = numpy.stack([shade, shade, shade], axis=2)
        sizes = {}
        for lef_macro in re.finditer(r"- (\S+) (fake\w+) \+ FIXED \( (\d+) (\d+) \) (\w+)", text):
            sizes.setdefault(lef_macro.group(2), None)
        for macro in re.finditer(r"- (\S+) (fake\w+) \+ FIXED \( (\d+) (\d+) \) (\w+)", text):
            name = macro.group(2)
            size = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0),
                    "fakeregfile_128x64": (8.36, 33.6)}[name]
            x0 = int(int(macro.group(3)) / units / GCELL)
            y0 = int(int(macro.group(4)) / units / GCELL)
            x1 = int((int(macro.group(3)) / units + size[0]) / GCELL)
            y1 = int((int(macro.group(4)) / units + size[1]) / GCELL)
            for x in (x0, x1):
                image[y0:y1, min(x, width - 1)] = (0, 0, 255)
            for y in (y0, y1):
                image[min(y, height - 1), x0:x1] = (0, 0, 255)
        for box in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\)", open(report).read()):
            x, y = int(float(box[0]) / GCELL), int(float(box[1]) / GCELL)
            image[max(0, y - 1):y + 2, max(0, x - 1):x + 2] = (255, 0, 0)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL congestion map: {error}")
        return 2
    image = image[::-1]
    with open(out, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(image.tobytes())
    print(f"congestion map: {width} x {height} gcells, highest {int(demand.max())} guide boxes, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
