#!/usr/bin/env python3
# Writes a copy of a placed DEF and its chain file with one planted fault for
# each of: a cell in a halo, a macro in MX, a macro off its track grid, an
# inbound pin on the south edge and chains two flops apart.

import re
import sys


def main(def_path, chains_path, out_dir):
    with open(def_path) as handle:
        lines = handle.readlines()

    macros = {}
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["PINS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and re.search(r"\s(fakeram\S*|fakeregfile\S*)\s", line):
            name = words[1].replace("\\", "").split(".")[0]
            macros[name] = index

    planted = []

    # u_table0 flipped about the x axis
    lines[macros["u_table0"]] = re.sub(r"\)\s+\S+\s*;", ") FS ;", lines[macros["u_table0"]])
    planted.append("u_table0 in MX")

    # u_jacc3 raised by 10 nm, off the M4 track grid
    def raise_macro(match):
        return f"( {match.group(1)} {int(match.group(2)) + 10} )"
    lines[macros["u_jacc3"]] = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", raise_macro, lines[macros["u_jacc3"]], count=1)
    planted.append("u_jacc3 raised by 10 nm")

    # the first placed flop moved next to u_coord0, inside its halo
    coord = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[macros["u_coord0"]])
    for index, line in enumerate(lines):
        if re.search(r"\sSDFHx\d_ASAP7_75t_\S+\s+\+\s+PLACED", line):
            x = int(coord.group(1)) + 33250 + 500
            y = int(coord.group(2)) + 2700
            lines[index] = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {x} {y} )", line, count=1)
            planted.append(f"{line.split()[1]} in the halo of u_coord0")
            break

    # in_valid on the south edge
    for index, line in enumerate(lines):
        if line.lstrip().startswith("- in_valid "):
            for follow in range(index, index + 12):
                if re.search(r"\+\s+(PLACED|FIXED)", lines[follow]):
                    lines[follow] = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lambda m: f"( {m.group(1)} 0 )",
                                           lines[follow], count=1)
                    planted.append("in_valid on the south edge")
                    break
            break

    with open(f"{out_dir}/broken.def", "w") as handle:
        handle.writelines(lines)

    # the last flop of the shortest chain moved to the end of the longest
    with open(chains_path) as handle:
        chain_lines = handle.read().splitlines()
    lengths = {int(line.split()[1]): int(line.split()[2]) for line in chain_lines if line.startswith("chain ")}
    shortest = min(lengths, key=lambda chain: (lengths[chain], chain))
    longest = max(lengths, key=lambda chain: (lengths[chain], -chain))
    flops = [line for line in chain_lines if re.match(r"^\d+ \d+ ", line)]
    last = next(line for line in flops if line.split()[:2] == [str(shortest), str(lengths[shortest] - 1)])
    result = []
    for line in chain_lines:
        words = line.split()
        if words[:1] == ["chain"] and int(words[1]) in (shortest, longest):
            length = lengths[int(words[1])] + (1 if int(words[1]) == longest else -1)
            line = f"chain {words[1]} {length} {'yes' if length % 2 else 'no'}"
        if line != last:
            result.append(line)
    result.append(f"{longest} {lengths[longest]} {last.split()[2]}")
    planted.append(f"chain {shortest} one flop shorter, chain {longest} one longer")
    with open(f"{out_dir}/broken_chains.txt", "w") as handle:
        handle.write("\n".join(result) + "\n")

    for fault in planted:
        print(f"planted: {fault}")
    return 0 if len(planted) == 5 else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
