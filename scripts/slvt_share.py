#!/usr/bin/env python3

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def count_flavours(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return counts
            elif in_components and words[:1] == ["-"]:
                master = words[2]
                if PHYSICAL_ONLY.match(master) or MACRO.match(master):
                    continue
                suffix = re.search(r"_ASAP7_75t(_[A-Z]+)$", master)
                if not suffix or suffix.group(1) not in FLAVOURS:
                    raise ValueError(f"no threshold flavour in {master}")
                counts[FLAVOURS[suffix.group(1)]] += 1
    raise ValueError(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent of cells")
    arguments = parser.parse_args()
    try:
        counts = count_flavours(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL slvt_share: {error}")
        return 2
    cells = sum(counts.values())
    if not cells:
        print(f"FAIL slvt_share: no cells in {arguments.def_file}")
        return 2
    share = 100.0 * counts["SLVT"] / cells
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} slvt_share: {counts['SLVT']} of {cells} cells SLVT, {share:.1f}% "
          f"(limit {arguments.limit:.0f}%); LVT {counts['LVT']}, RVT {counts['RVT']}; "
          f"fill, decap, taps and SRAMs not counted")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
