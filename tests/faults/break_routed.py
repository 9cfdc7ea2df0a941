#!/usr/bin/env python3
# Writes a copy of a routed DEF with one signal wire moved up to M8 and one
# fill cell taken out of its row.

import re
import sys


def main(def_path, out_path):
    with open(def_path) as handle:
        lines = handle.readlines()

    planted = []
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and "filler" not in planted and re.search(r"\sFILLER\S*\s", line):
            lines[index] = ""
            planted.append("filler")
        elif section == "NETS" and "wire" not in planted and re.search(r"(ROUTED|NEW) M7 ", line):
            lines[index] = re.sub(r"(ROUTED|NEW) M7 ", r"\1 M8 ", line, count=1)
            planted.append("wire")

    with open(out_path, "w") as handle:
        handle.writelines(lines)
    for fault in planted:
        print(f"planted: {fault}")
    return 0 if len(planted) == 2 else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
