#!/usr/bin/env python3
"""Gcell edges over the derated capacity at the end of global route, by window.

Reads the global-route log and the router's congestion reports (violation
blocks with a bbox) that its global routes wrote, and prints each report's
tracks over by window of the south row: the bank channels below the band, the pin
edges of the inner banks, the channels' mouths, the pair FIFO's column and
the rest. The last report is the route that detailed routing starts from. A
report that cannot be read, a route that the log does not hold, or a sum of
tracks that differs from the log's fails; there is no limit.

    python3 scripts/overflow_windows.py GLOBAL_ROUTE.log CONGESTION.rpt ...
"""

import re
import sys

# x0 y0 x1 y1 in um, first match wins
WINDOWS = [
    ("inner bank pin edge, west", 93.0, 0.0, 99.0, 86.2),
    ("inner bank pin edge, east", 130.5, 0.0, 136.5, 86.2),
    ("west channel", 78.0, 0.0, 93.0, 86.2),
    ("east channel", 136.5, 0.0, 152.0, 86.2),
    ("west channel mouth", 78.0, 86.2, 100.0, 100.0),
    ("east channel mouth", 128.0, 86.2, 152.0, 100.0),
    ("pair FIFO column", 96.0, 110.0, 133.0, 164.2),
]


def edges(log, path):
    """the edge count that the log gives for the global route that wrote path"""
    at = log.find(f"-congestion_report_file {path}")
    if at < 0:
        raise ValueError(f"the log has no global route that wrote {path}")
    rest = log[at:]
    following = rest.find("\nglobal_route", 1)
    part = rest if following < 0 else rest[:following]
    found = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", part)
    return (int(found.group(1)), int(found.group(2))) if found else (0, 0)


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    try:
        log = open(sys.argv[1]).read()
        for path in sys.argv[2:]:
            report = open(path).read()
            total, tracks = edges(log, path)
            blocks = re.findall(r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
            if report.count("bbox =") != len(blocks):
                raise ValueError(f"{path} holds a violation block that cannot be read")
            if sum(int(block[0]) for block in blocks) != tracks:
                raise ValueError(f"{sum(int(block[0]) for block in blocks)} tracks over in {path}, {tracks} in the log")
            counts = {}
            for block in blocks:
                x = (float(block[1]) + float(block[3])) / 2
                y = (float(block[2]) + float(block[4])) / 2
                name = next((w[0] for w in WINDOWS if w[1] <= x < w[3] and w[2] <= y < w[4]), "elsewhere")
                counts[name] = counts.get(name, 0) + int(block[0])
            print(f"overflow {path.rsplit('/', 1)[-1]}: {total} gcell edges over the derated capacity by {tracks} tracks")
            for name, count in sorted(counts.items(), key=lambda item: -item[1]):
                print(f"  {name}: {count} tracks")
    except (OSError, ValueError) as error:
        print(f"FAIL overflow: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
