#!/usr/bin/env python3
"""Marks the spare groups of a spare list on a picture of the die.

    python3 scripts/mark_spares.py LIST.csv DIE_WIDTH_UM IN.png OUT.png
"""

import csv
import subprocess
import sys


def main(list_path, die_width, picture, marked):
    groups = {}
    with open(list_path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        groups.setdefault(row["group"], []).append((float(row["x_um"]), float(row["y_um"])))
    if not groups:
        sys.exit("mark_spares.py: no spare in the list")
    size = subprocess.run(["magick", "identify", "-format", "%w %h", picture], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale = width / die_width
    draw = []
    for places in groups.values():
        x0 = min(x for x, _ in places) * scale
        x1 = (max(x for x, _ in places) + 1.35) * scale
        y0 = height - (max(y for _, y in places) + 0.27) * scale
        y1 = height - min(y for _, y in places) * scale
        draw.append(f"rectangle {x0 - 6:.0f},{y0 - 6:.0f} {x1 + 6:.0f},{y1 + 6:.0f}")
    subprocess.run(["magick", picture, "-fill", "none", "-stroke", "red", "-strokewidth", "6",
                    "-draw", " ".join(draw), "-resize", "800x", "-colors", "128", marked], check=True)
    print(f"{len(groups)} spare groups marked on {marked}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4])
