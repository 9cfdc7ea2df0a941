#!/usr/bin/env python3

import argparse
import collections
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
WIDTH = 4096


class Library:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = set()
        self.clock_gates = set()

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = match.group(1)
                    cell_depth = depth
                    self.directions.setdefault(cell, {})
                    self.functions.setdefault(cell, {})
                elif cell and pin is None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                    if match and depth == cell_depth + 1:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                        self.sequential.add(cell)
                    elif text.startswith("clock_gating_integrated_cell"):
                        self.clock_gates.add(cell)
                elif cell and pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        self.directions[cell][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        self.functions[cell][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def is_output(self, cell, pin):
        return self.directions.get(cell, {}).get(pin) == "output"

    def kind(self, cell):
        if cell in self.clock_gates:
            return "gate"
        if cell in self.sequential or re.match(r"(DFF|SDF|DHL|DLL)", cell):
            return "flop"
        if cell not in self.functions:
            raise SystemExit(f"eco_cones: cell {cell} is in no Liberty file given")
        outputs = [pin for pin in self.directions[cell] if self.is_output(cell, pin)]
        if outputs and all(pin in self.functions[cell] for pin in outputs):
            return "logic"
        return "macro"


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^']|\S", text)
    python = []
    names = []
    for token in tokens:
        if token == "!":
            python.append("~")
        elif token == "*":
            python.append(" & ")
        elif token == "+":
            python.append(" | ")
        elif token == "^":
            python.append(" ^ ")
        elif token == "'":
            raise SystemExit(f"eco_cones: postfix negation in {text!r} is not supported")
        elif token in "()":
            python.append(token)
        elif token == "0":
            python.append("0")
        elif token == "1":
            python.append("MASK")
        else:
            python.append(f"v[{token!r}]")
            names.append(token)
    code = compile("".join(python), text, "eval")
    return code, names


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            statement = []
            inside = None
            for line in handle:
                port = PORT.match(line)
                if port and inside is None:
                    direction, high, low, name = port.groups()
                    bits = [name] if high is None else \
                        [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                    continue
                match = INSTANCE.match(line)
                if match and inside is None and match.group(1) not in ("module",):
                    inside = (match.group(1), match.group(2).lstrip("\\"))
                    statement = []
                    continue
                if inside is None:
                    continue
                if line.strip() == ");":
                    self.add(*inside, statement)
                    inside = None
                else:
                    statement.append(line)

    def add(self, master, name, lines):
        pins = {}
        for line in lines:
            match = CONNECTION.match(line.strip())
            if not match:
                raise SystemExit(f"eco_cones: cannot read {line.strip()!r} of {name}")
            pin, value = match.groups()
            value = value.strip()
            if value.startswith("{"):
                bits = [net.strip() for net in value.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    if net:
                        pins[f"{pin}[{index}]"] = net.lstrip("\\").strip()
            elif value:
                pins[pin] = value.lstrip("\\").strip()
        kind = self.library.kind(master)
        self.cells[name] = (master, kind, pins)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if self.library.is_output(master, base):
                if net in self.driver:
                    raise SystemExit(f"eco_cones: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def leaf(self, net):
        """Name of the start point that drives net, or None for logic."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = self.driver[net]
        master, kind, _ = self.cells[name]
        if kind == "logic":
            return None
        if kind == "flop":
            return ("register", name)
        if kind == "gate":
            return ("gate", name)
        return ("macro", f"{name}/{pin}")

    def signatures(self, seeds, tag):
        """Simulated value of every net, start points drawn from seeds by name."""
        mask = (1 << WIDTH) - 1
        values = {}
        functions = {}
        state = {}
        for name, (master, kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if net in self.driver and self.driver[net] == (name, pin) and kind != "logic":
                    kind_name = self.leaf(net)
                    if kind_name[0] == "gate":
                        kind_name = ("gate", tag + kind_name[1])
                    values[net] = seeds(kind_name)
        for net in self.inputs:
            values[net] = seeds(("port", net))

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    raise SystemExit(f"eco_cones: net {current} has no driver")
                name, pin = self.driver[current]
                master, kind, pins = self.cells[name]
                waiting = [pins[input_pin] for input_pin in self.input_pins(name) if pins[input_pin] not in values]
                if waiting:
                    if state.get(current) == "open":
                        raise SystemExit(f"eco_cones: combinational loop through {name}")
                    state[current] = "open"
                    stack.extend(waiting)
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(self.library.functions[master][pin])
                code, names = functions[key]
                inputs = {input_pin: values[pins[input_pin]] for input_pin in names}
                values[current] = eval(code, {"MASK": mask}, {"v": inputs}) & mask
                stack.pop()

        for net in list(self.driver):
            evaluate(net)
        return values

    def input_pins(self, name):
        master, kind, pins = self.cells[name]
        return [pin for pin in pins if not self.library.is_output(master, pin.split("[")[0])]

    def cone(self, net):
        """Logic cells between net and its start points, and the start points."""
        cells = set()
        starts = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            start = self.leaf(current)
            if start is not None:
                starts.add(start)
                continue
            name, _ = self.driver[current]
            cells.add(name)
            stack.extend(self.cells[name][2][pin] for pin in self.input_pins(name))
        return cells, starts


def read_registers(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 4 and fields[1] == "kept":
                registers[fields[2]] = fields[0]
    if not registers:
        raise SystemExit(f"eco_cones: no kept register in {path}")
    return registers


def endpoints(netlist):
    """Data end points by name: register inputs, clock-gate enables, macro inputs and output ports."""
    found = {}
    gated = collections.defaultdict(set)
    for name, (master, kind, pins) in netlist.cells.items():
        if kind == "flop":
            found[("register", name, "D")] = pins["D"]
            clock = pins.get("CLK")
            if clock in netlist.driver and netlist.cells[netlist.driver[clock][0]][1] == "gate":
                gated[netlist.driver[clock][0]].add(name)
        elif kind == "macro":
            for pin, net in pins.items():
                if not netlist.library.is_output(master, pin.split("[")[0]):
                    found[("macro", name, pin)] = net
    for port in netlist.outputs:
        found[("port", port, "")] = port
    return found, gated


def gate_domains(old, new, old_values, new_values, old_gated):
    """For each clock gate of the new netlist, the 1.0 registers behind gates with the same clock and enable."""
    old_by_enable = collections.defaultdict(set)
    for name, registers in old_gated.items():
        pins = old.cells[name][2]
        old_by_enable[(pins["CLK"], old_values[pins["ENA"]])] |= registers
    domains = {}
    for name, (master, kind, pins) in new.cells.items():
        if kind != "gate":
            continue
        key = (pins["CLK"], new_values[pins["ENA"]])
        if key not in old_by_enable:
            raise SystemExit(f"eco_cones: clock gate {name} of the new netlist has an enable that no 1.0 clock gate "
                             "has; a new or changed clock gate is not supported")
        domains[name] = old_by_enable[key]
    return domains


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of the registers and ports that a netlist change touches")
    parser.add_argument("--old", required=True, help="1.0 netlist")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--patch", required=True, help="cone list written for the layout")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("libs", nargs="+", help="Liberty files")
    args = parser.parse_args()

    library = Library()
    for path in args.libs:
        library.read(path)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    old_registers = read_registers(args.old_registers)
    new_registers = read_registers(args.new_registers)
    for registers, netlist, path in ((old_registers, old, args.old), (new_registers, new, args.new)):
        missing = [name for name in registers if name not in netlist.cells]
        if missing:
            raise SystemExit(f"eco_cones: {len(missing)} recorded registers are not in {path}, such as {missing[0]}")
    added = set(new_registers) - set(old_registers)
    dropped = set(old_registers) - set(new_registers)
    if dropped:
        raise SystemExit(f"eco_cones: {len(dropped)} registers of 1.0 are gone, such as {sorted(dropped)[0]}; "
                         "removing registers is not supported")

    # both netlists from the same start values, drawn by the start point's name
    old_ends, old_gated = endpoints(old)
    new_ends, new_gated = endpoints(new)
    generator = random.Random(args.seed)
    drawn = {}

    def seeds(start):
        kind, name = start
        if (kind, name) not in drawn:
            drawn[(kind, name)] = generator.getrandbits(WIDTH)
        return drawn[(kind, name)]

    old_values = old.signatures(seeds, "1.0 ")
    new_values = new.signatures(seeds, "new ")
    domains = gate_domains(old, new, old_values, new_values, old_gated)
    constant = {0, (1 << WIDTH) - 1}

    changed = []
    for key, net in sorted(new_ends.items()):
        kind, name, pin = key
        if kind == "register" and name in added:
            changed.append((key, "new register"))
            continue
        if kind == "register" and name not in old_registers:
            continue
        old_key = key
        if kind == "macro" and key not in old_ends:
            raise SystemExit(f"eco_cones: macro pin {name}/{pin} is not in the 1.0 netlist")
        if key not in old_ends:
            raise SystemExit(f"eco_cones: end point {kind} {name} {pin} is not in the 1.0 netlist")
        # a register behind a clock gate takes D only while the gate is open
        care = (1 << WIDTH) - 1
        if kind == "register":
            gate = new.driver.get(new.cells[name][2].get("CLK"), (None,))[0]
            if gate in domains:
                care = new_values[new.cells[gate][2]["ENA"]]
        if (old_values[old_ends[old_key]] ^ new_values[net]) & care:
            reason = "driven by a constant in 1.0" if old_values[old_ends[old_key]] in constant else "function changed"
            changed.append((key, reason))

    # cones to copy, each cell once
    copied = set()
    report = []
    starts_all = set()
    for (kind, name, pin), reason in changed:
        cells, starts = new.cone(new_ends[(kind, name, pin)])
        flops = {start for start in starts if start[0] == "register"}
        report.append((kind, name, reason, len(cells), len(flops), len(cells - copied)))
        copied |= cells
        starts_all |= starts

    print("eco cones: end point, reason, logic cells, start flops, cells not shared with an earlier cone")
    for kind, name, reason, cells, flops, own in report:
        print(f"  {kind:<8} {name:<50} {reason:<26} {cells:4d} {flops:4d} {own:4d}")
    print(f"eco cones: {len(added)} new registers, {len(changed) - len(added)} changed end points, "
          f"{len(copied)} logic cells to copy, {len(added) + len(copied)} cells in all")

    write_patch(args.patch, new, new_registers, added, changed, copied, new_ends, domains)
    return 0


def write_patch(path, new, new_registers, added, changed, copied, new_ends, domains):
    """One line a record, fields tab-separated, read by the layout's change step."""

    def reference(net):
        start = new.leaf(net)
        if start is None:
            return f"net\t{net}"
        kind, name = start
        if kind == "register" and name in added:
            return f"net\t{net}"
        if kind == "gate":
            raise SystemExit(f"eco_cones: clock gate {name} drives logic in a cone")
        return f"{kind}\t{name}"

    with open(path, "w") as out:
        out.write("# generated-by: scripts/eco_cones.py\n")
        for name in sorted(added):
            master, _, pins = new.cells[name]
            clock = pins["CLK"]
            gate = new.driver.get(clock, (None,))[0]
            if gate in domains:
                siblings = sorted(domains[gate])
            else:
                siblings = sorted(load for load, pin in new.loads[clock]
                                  if pin == "CLK" and load not in added and new.cells[load][1] == "flop")
            if not siblings:
                raise SystemExit(f"eco_cones: no 1.0 register shares the clock of {name}")
            out.write(f"register\t{name}\t{master}\t{new_registers[name]}\n")
            out.write(f"clock\t{name}\t" + "\t".join(siblings) + "\n")
            out.write(f"pin\t{name}\tD\t{reference(pins['D'])}\n")
            out.write(f"pin\t{name}\tQN\tnet\t{pins['QN']}\n")
        for name in sorted(copied):
            master, _, pins = new.cells[name]
            out.write(f"cell\t{name}\t{master}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"pin\t{name}\t{pin}\t{reference(net)}\n")
        for (kind, name, pin), reason in changed:
            if kind == "register" and name in added:
                continue
            out.write(f"drive\t{kind}\t{name}\t{pin}\t{reference(new_ends[(kind, name, pin)])}\n")


if __name__ == "__main__":
    sys.exit(main())
