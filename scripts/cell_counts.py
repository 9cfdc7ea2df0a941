#!/usr/bin/env python3

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main(path):
    units = collections.Counter()
    kinds = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            name = name.lstrip("\\")
            if cell.startswith(("fakeram", "fakeregfile")):
                kinds["macros"] += 1
                continue
            unit = name.split(".")[0] if "." in name else "top"
            units[unit] += 1
            kinds["cells"] += 1
            if re.match(r"(DFF|SDF)", cell):
                kinds["flops"] += 1
            if cell.startswith("ICG"):
                kinds["clock gates"] += 1
            if cell.endswith("_SL"):
                kinds["SLVT"] += 1
    if not kinds["cells"]:
        print(f"no cells found in {path}", file=sys.stderr)
        return 1
    print(f"cells {kinds['cells']}, flops {kinds['flops']}, clock gates {kinds['clock gates']}, "
          f"macros {kinds['macros']}, SLVT {kinds['SLVT']} ({100 * kinds['SLVT'] / kinds['cells']:.1f}%)")
    for unit, count in sorted(units.items()):
        print(f"  {unit:<16} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
