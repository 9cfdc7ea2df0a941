#!/usr/bin/env python3
# Writes a copy of a unit in which one held register takes the free clock,
# so that it keeps loading while the stall holds the unit.

import re
import sys

HEADER = "always_ff @(posedge clk_held) begin"
KEYWORD = re.compile(r"\b(begin|end)\b")


def block_end(text, start):
    depth = 0
    for match in KEYWORD.finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    sys.exit("free_clock.py: unbalanced begin and end")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: free_clock.py SOURCE REGISTER COPY")
    source, register, copy = sys.argv[1:]
    text = open(source).read()

    assigned = re.compile(rf"^\s*{re.escape(register)}(\[[^]]*\])?\s*<=", re.M)
    blocks = []
    start = text.find(HEADER)
    while start >= 0:
        if assigned.search(text, start, block_end(text, start)):
            blocks.append(start)
        start = text.find(HEADER, start + 1)
    if len(blocks) != 1:
        sys.exit(f"free_clock.py: {len(blocks)} held blocks of {source} load {register}, expected 1")

    start = blocks[0]
    moved = text[:start] + HEADER.replace("clk_held", "clk") + text[start + len(HEADER):]
    open(copy, "w").write(moved)
    line = text.count("\n", 0, start) + 1
    print(f"{source}:{line}: the block that loads {register} now runs on clk")


if __name__ == "__main__":
    main()
