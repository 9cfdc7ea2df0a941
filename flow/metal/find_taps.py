#!/usr/bin/env python3
"""Nets and spares of the release 1.6 discard report on the routed 1.5 block."""

import argparse
import collections
import csv
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco_cones  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
OPCODE_LIST = 2
BARRIER_OPCODES = (1, 3, 4, 5)
STATE_HEADER = 0


def read_verilog(path):
    """Ports and cells of a flat netlist as the layout database writes it."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    inputs, outputs, cells = set(), set(), {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        match = re.match(r"(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            kind, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                bits = [name]
            else:
                bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            if kind == "input":
                inputs.update(bits)
            elif kind == "output":
                outputs.update(bits)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"find_taps: cannot read {statement[:100]!r}")
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [net.strip().lstrip("\\") for net in value.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    if net:
                        pins[f"{pin.group(1)}[{index}]"] = net
            elif value:
                pins[pin.group(1)] = value.lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return inputs, outputs, cells


def read_places(path):
    """Cell centres in um from a DEF's COMPONENTS, and port pin places."""
    places, pins = {}, {}
    units = 1000
    section = None
    pin_name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                                int(match.group(4)) / units)
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    pin_name = match.group(1).replace("\\", "")
                match = re.search(r"(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin_name:
                    pins[pin_name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, pins


class Block:
    def __init__(self, netlist, libs, seed):
        self.library = eco_cones.Library()
        for path in libs:
            self.library.read(path)
        self.inputs, self.outputs, self.cells = read_verilog(netlist)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in self.library.directions:
                raise SystemExit(f"find_taps: cell {master} of {name} is in no Liberty file given")
            for pin, net in pins.items():
                if self.library.is_output(master, pin.split("[")[0]):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.generator = random.Random(seed)
        self.functions = {}
        self.values = {}
        for name, (master, pins) in self.cells.items():
            if self.library.kind(master) != "logic":
                for pin, net in pins.items():
                    if self.library.is_output(master, pin.split("[")[0]):
                        self.values[net] = self.generator.getrandbits(WIDTH)
        for net in self.inputs:
            self.values[net] = self.generator.getrandbits(WIDTH)
        for net in list(self.driver):
            self.evaluate(net, self.values)

    def evaluate(self, net, values):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"find_taps: net {current} has no driver")
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            waiting = [net for input_pin, net in pins.items()
                       if not self.library.is_output(master, input_pin.split("[")[0]) and net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = eco_cones.compile_function(self.library.functions[master][pin])
            code, names = self.functions[key]
            values[current] = eval(code, {"MASK": MASK}, {"v": {name: values[pins[name]] for name in names}}) & MASK
            stack.pop()
        return values[net]

    def register(self, name):
        found = [cell for cell in self.cells if cell.split("$")[0] == name]
        if len(found) != 1:
            raise SystemExit(f"find_taps: register {name} matches {len(found)} cells")
        return found[0]

    def value(self, name):
        """A register's state: its flops keep the value and drive QN."""
        return MASK ^ self.values[self.cells[self.register(name)][1]["QN"]]

    def data_net(self, name):
        return self.cells[self.register(name)][1]["D"]

    def gate_enable(self, name):
        """Enable of the clock gate ahead of a register, through the tree's buffers."""
        net = self.cells[self.register(name)][1]["CLK"]
        while True:
            cell, _ = self.driver[net]
            master, pins = self.cells[cell]
            if self.library.kind(master) == "gate":
                return pins["ENA"]
            inputs = [pin for pin in pins if not self.library.is_output(master, pin)]
            if self.library.kind(master) != "logic" or len(inputs) != 1:
                raise SystemExit(f"find_taps: no clock gate ahead of {name}")
            net = pins[inputs[0]]

    def nets_equal(self, signature):
        return sorted(net for net in self.driver if self.values[net] == signature
                      and self.library.kind(self.cells[self.driver[net][0]][0]) == "logic")

    def cone(self, net):
        nets, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in nets or current not in self.driver:
                continue
            name, _ = self.driver[current]
            master, pins = self.cells[name]
            if self.library.kind(master) != "logic":
                continue
            nets.add(current)
            stack.extend(net for pin, net in pins.items() if not self.library.is_output(master, pin.split("[")[0]))
        return nets

    def with_cut(self, cut, target, outside):
        """target's signature with the net cut free: a fresh random value in its place."""
        values = collections.ChainMap({cut: self.generator.getrandbits(WIDTH)}, outside)
        return values[cut], self.evaluate(target, values)


def equal(bits, number):
    result = MASK
    for index, bit in enumerate(bits):
        result &= bit if (number >> index) & 1 else MASK ^ bit
    return result


def reset_copy(block, register):
    """The reset pipeline's copy whose value clears register's next state."""
    found = []
    for index in range(16):
        name = f"u_reset.rst[{index}]"
        if not any(cell.split("$")[0] == name for cell in block.cells):
            break
        if block.values[block.data_net(register)] & block.value(name) == 0:
            found.append(name)
    if len(found) != 1:
        raise SystemExit(f"find_taps: {len(found)} reset copies clear {register}")
    return found[0]


def find_taps(block):
    """Every net that the fix taps, by its function of the registers it derives from."""
    taps = {}

    def one_of(name, signature, what):
        nets = block.nets_equal(signature)
        if not nets:
            raise SystemExit(f"find_taps: no net carries {name} ({what})")
        taps[name] = (nets, what)

    state = [block.value(f"u_inbound.state[{bit}]") for bit in range(3)]
    opcode = [block.value(f"u_inbound.head_data[{bit}]") for bit in range(4)]
    head_valid = block.value("u_inbound.head_valid")
    header = equal(state, STATE_HEADER) & head_valid
    barrier = 0
    for number in BARRIER_OPCODES:
        barrier |= equal(opcode, number)
    is_list = equal(opcode, OPCODE_LIST)
    unknown_take = header & (MASK ^ barrier) & (MASK ^ is_list)

    one_of("header", header, "parser in state HEADER with a valid head beat")
    one_of("not_barrier", MASK ^ barrier, "head opcode not a barrier (1, 3, 4, 5)")

    # the pair-list decode, judged only where a header is taken; the three
    # nets together must give unknown_take exactly
    candidates = sorted(net for net in block.driver if net in block.values
                        and (block.values[net] ^ is_list) & header == 0
                        and block.library.kind(block.cells[block.driver[net][0]][0]) == "logic")
    lists = []
    for net in candidates:
        for header_net in taps["header"][0][:1]:
            for barrier_net in taps["not_barrier"][0][:1]:
                made = block.values[header_net] & block.values[barrier_net] & (MASK ^ block.values[net])
                if made == unknown_take:
                    lists.append(net)
    if not lists:
        raise SystemExit("find_taps: no pair-list decode completes unknown_take")
    taps["list_opcode"] = (lists, "head opcode 2 wherever a header is taken")

    parser_reset = reset_copy(block, "u_inbound.head_valid")
    taps["parser_reset_n"] = ([block.cells[block.register(parser_reset)][1]["QN"]],
                              f"inverse of {parser_reset}, the parser's reset")

    # drain_start happens too rarely for random values to show it, so it is
    # found as the cut in drain_busy's next state: busy' = !rst & (start | busy & !(zero_valid & zero_last))
    scatter_reset = reset_copy(block, "u_scatter.drain_busy")
    busy = block.value("u_scatter.drain_busy")
    zero_done = block.value("u_scatter.zero_valid") & block.value("u_scatter.zero_last")
    starts = []
    target = block.data_net("u_scatter.drain_busy")
    opcode_drain = equal(opcode, 5) & equal(state, 3)
    inside = block.cone(target)
    outside = {net: value for net, value in block.values.items() if net not in inside}
    for net in sorted(inside):
        if block.values[net] & ~opcode_drain & MASK:
            continue
        cut, next_busy = block.with_cut(net, target, outside)
        expected = (MASK ^ block.value(scatter_reset)) & (cut | busy & (MASK ^ zero_done))
        if next_busy == expected:
            starts.append(net)
    if len(starts) != 1:
        raise SystemExit(f"find_taps: {len(starts)} nets stand as drain_start in drain_busy's next state")
    taps["drain_start"] = (starts, "drain_start: the cut that drain_busy's next state takes as the start, "
                                   "zero outside state BARRIER with a drain opcode")

    credits = [block.value(f"u_scatter.drain_credits[{bit}]") for bit in range(3)]
    drain_read = block.value("u_scatter.drain_reading") & (credits[0] | credits[1] | credits[2])
    one_of("drain_read", drain_read, "drain reader issues a read: reading and credits left")
    word = [block.value(f"u_scatter.drain_word[{bit}]") for bit in range(10)]
    one_of("word_last", equal(word, 1023), "drain word counter at 1023")

    # The output register sits behind a clock gate, so its D net is the value
    # that a load takes and the gate's enable is the load.
    queue_count = [block.value(f"u_scatter.queue_count[{bit}]") for bit in range(2)]
    queue_head = [block.value(f"u_scatter.queue_head[{bit}]") for bit in range(2)]
    entry_last = [block.value(f"u_scatter.queue[{121 * entry + 120}]") for entry in range(3)]
    front_last = (equal(queue_head, 0) & entry_last[0] | equal(queue_head, 1) & entry_last[1]
                  | (MASK ^ (equal(queue_head, 0) | equal(queue_head, 1))) & entry_last[2])
    load_value = ((queue_count[0] | queue_count[1]) & front_last
                  | (MASK ^ (queue_count[0] | queue_count[1])) & block.value("u_scatter.fetch_last"))
    head_last = block.data_net("u_scatter.head_word[120]")
    if block.values[head_last] != load_value:
        raise SystemExit("find_taps: the D net of u_scatter.head_word[120] is not the word's last bit")
    taps["head_last_load"] = ([head_last], "last bit of the word that the output register loads: the D net of "
                                           "u_scatter.head_word[120]")

    head_load = block.values["force_ready"] | (MASK ^ block.value("u_scatter.force_valid"))
    enable = block.gate_enable("u_scatter.head_word[120]")
    if block.values[enable] != head_load:
        raise SystemExit(f"find_taps: the enable {enable} of u_scatter.head_word[120]'s clock gate is not the load")
    one_of("head_load", head_load, "output register load: force_ready or not force_valid, the enable of "
                                   "u_scatter.head_word[120]'s clock gate")
    return taps


def read_spares(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    return groups


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(block, places, nets, point):
    """The copy of a tapped net whose driver stands nearest to point."""
    return min(nets, key=lambda net: (distance(places[block.driver[net][0]], point), net))


# the fix, register by register: spare gates of the register's own group,
# each input a tapped net, a flop's QN (its scan net) or a gate of the fix
FIX = [
    ("seen", [
        ("nand2", "header_not_barrier", {"A": "tap:header", "B": "tap:not_barrier"}),
        ("nor2", "unknown_take", {"A": "net:header_not_barrier", "B": "tap:list_opcode"}),
        ("nor2", "seen_hold", {"A": "qn:seen", "B": "tap:drain_start"}),
        ("oa21", "seen_next", {"A1": "net:unknown_take", "A2": "net:seen_hold", "B": "tap:parser_reset_n"}),
    ]),
    ("pending", [
        ("inv", "seen", {"A": "qn:seen"}),
        ("nor2", "pending_hold", {"A": "tap:drain_start", "B": "qn:pending"}),
        ("ao21", "pending_next", {"A1": "tap:drain_start", "A2": "net:seen", "B": "net:pending_hold"}),
    ]),
    ("report", [
        ("and2", "report_capture", {"A": "tap:drain_read", "B": "tap:word_last"}),
        ("inv", "pending", {"A": "qn:pending"}),
        ("nor2", "report_hold", {"A": "net:report_capture", "B": "qn:report"}),
        ("ao21", "report_next", {"A1": "net:report_capture", "A2": "net:pending", "B": "net:report_hold"}),
        ("inv", "report", {"A": "qn:report"}),
    ]),
    ("head", [
        ("and2", "head_load_value", {"A": "net:report", "B": "tap:head_last_load"}),
        ("nor2", "head_hold", {"A": "tap:head_load", "B": "qn:head"}),
        ("ao21", "head_next", {"A1": "tap:head_load", "A2": "net:head_load_value", "B": "net:head_hold"}),
        ("inv", "force_data[125]", {"A": "qn:head"}),
    ]),
]
NEXT = {"seen": "seen_next", "pending": "pending_next", "report": "report_next", "head": "head_next"}
JOINS = {
    "seen": ["tap:header", "tap:not_barrier", "tap:list_opcode", "tap:drain_start", "tap:parser_reset_n"],
    "report": ["tap:drain_read", "tap:word_last"],
    "head": ["tap:head_last_load", "tap:head_load", "port:force_data[125]"],
    "pending": ["tap:drain_start", "flop:seen", "flop:report"],
}
ORDER = ["seen", "report", "head", "pending"]


def free(block, group):
    """Every input of the group's spares on one of its ties, and no output on a net but a flop's scan net."""
    ties = {row["instance"] for row in group if row["kind"] == "tie"}
    for row in group:
        if row["kind"] == "tie":
            continue
        master, pins = block.cells[row["instance"]]
        for pin, net in pins.items():
            if block.library.is_output(master, pin):
                if row["kind"] != "flop":
                    return False
            elif pin not in ("CLK", "SE", "SI") and block.driver.get(net, ("",))[0] not in ties:
                return False
    return True


def plan(block, taps, places, pins, groups):
    flops = {}
    used = set()

    def point(join):
        kind, name = join.split(":", 1)
        if kind == "tap":
            return [places[block.driver[net][0]] for net in taps[name][0]]
        if kind == "port":
            return [pins[name]]
        return [places[flops[name]]]

    for register in ORDER:
        best = None
        for group, rows in sorted(groups.items()):
            flop = [row for row in rows if row["kind"] == "flop"]
            if group in used or not flop or not free(block, rows):
                continue
            here = (float(flop[0]["x_um"]), float(flop[0]["y_um"]))
            cost = sum(min(distance(here, spot) for spot in point(join)) for join in JOINS[register])
            if best is None or cost < best[0]:
                best = (cost, group, flop[0]["instance"])
        if best is None:
            raise SystemExit(f"find_taps: no free spare flop for {register}")
        used.add(best[1])
        flops[register] = best[2]
    return flops, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the 1.5 block")
    parser.add_argument("--connections", required=True, help="connection list for the layout step")
    parser.add_argument("--list", required=True, help="spares used, with their connections")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    block = Block(args.netlist, args.libs, args.seed)
    places, pins = read_places(args.def_path)
    groups = read_spares(args.spares)
    taps = find_taps(block)
    for name, (nets, what) in taps.items():
        print(f"tap {name}: {' '.join(nets)}  ({what})")

    flops, used = plan(block, taps, places, pins, groups)
    by_group = {row["instance"]: rows for rows in groups.values() for row in rows}
    connections = []
    listing = []
    made = {}
    qn = {register: block.cells[flop][1]["QN"] for register, flop in flops.items()}
    for register, gates in FIX:
        flop = flops[register]
        rows = by_group[flop]
        here = places[flop]
        taken = collections.Counter()
        for kind, output, inputs in gates:
            spare = [row for row in rows if row["kind"] == kind]
            if taken[kind] >= len(spare):
                raise SystemExit(f"find_taps: group {rows[0]['group']} has no {kind} left for {output}")
            row = spare[taken[kind]]
            taken[kind] += 1
            output_net = output if output.startswith("force_data") else f"discard_{output}"
            made[output_net] = row["instance"]
            places[row["instance"]] = (float(row["x_um"]), float(row["y_um"]))
            connections.append(("output", row["instance"], "Y", output_net))
            for pin, source in inputs.items():
                kind_of, name = source.split(":", 1)
                if kind_of == "tap":
                    net = nearest(block, places, taps[name][0], here)
                    joined = block.driver[net][0]
                elif kind_of == "qn":
                    net = qn[name]
                    joined = flops[name]
                else:
                    net = f"discard_{name}"
                    joined = made[net]
                connections.append(("input", row["instance"], pin, net))
                gap = distance((float(row["x_um"]), float(row["y_um"])), places[joined])
                listing.append((register, row["instance"], row["cell"], row["x_um"], row["y_um"], pin, net,
                                joined, f"{gap:.2f}"))
            listing.append((register, row["instance"], row["cell"], row["x_um"], row["y_um"], "Y", output_net, "", ""))
        flop_row = [row for row in rows if row["instance"] == flop][0]
        connections.append(("input", flop, "D", f"discard_{NEXT[register]}"))
        joined = made[f"discard_{NEXT[register]}"]
        listing.append((register, flop, flop_row["cell"], flop_row["x_um"], flop_row["y_um"], "D",
                        f"discard_{NEXT[register]}", joined, f"{distance(here, places[joined]):.2f}"))
        listing.append((register, flop, flop_row["cell"], flop_row["x_um"], flop_row["y_um"], "QN", qn[register],
                        "", ""))

    with open(args.connections, "w") as handle:
        handle.write("# generated by flow/metal/find_taps.py: direction instance pin net\n")
        for row in connections:
            handle.write(" ".join(row) + "\n")
    with open(args.list, "w", newline="") as handle:
        handle.write("# generated by flow/metal/find_taps.py from the 1.5 final netlist, DEF and spare list\n")
        writer = csv.writer(handle)
        writer.writerow(["register", "instance", "cell", "x_um", "y_um", "pin", "net", "joins", "distance_um"])
        writer.writerows(listing)
    print(f"spares: {len(set(row[1] for row in listing))} cells in groups {' '.join(sorted(used))}; "
          f"flops {' '.join(f'{register}={flop}' for register, flop in flops.items())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
