#!/usr/bin/env python3
"""Nets and spare of the release 1.7.1 force-port mask on the routed 1.7 block."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "metal"))
from find_taps import MASK, Block, distance, read_places, read_spares, reset_copy  # noqa: E402

VALID = "u_scatter.force_valid"
PORT = "force_valid"
NEW_NET = "force_port_valid"

# force_valid = valid and not rst, as a NOR of the inverted flop and the
# reset copy or an AND of the flop and the inverted copy
GATES = {"nor2": (False, True), "and2": (True, False)}


def carriers(block, signature):
    """Nets of the logic or of a flop's output that carry the signature."""
    return sorted(net for net in block.driver if block.values[net] == signature and net not in block.outputs)


def depth(block, net, flop):
    """Cells from the flop's output to the net through single-input cells, or None."""
    count = 0
    while True:
        name, _ = block.driver[net]
        if name == flop:
            return count
        master, pins = block.cells[name]
        inputs = [pin for pin in pins if not block.library.is_output(master, pin)]
        if len(inputs) != 1 or block.library.kind(master) != "logic":
            return None
        net = pins[inputs[0]]
        count += 1


def net_points(block, places, net):
    points = [places[name] for name, _ in [block.driver[net]] + block.loads[net] if name in places]
    if not points:
        raise SystemExit(f"fix plan: net {net} has no placed pin")
    return points


def reach(block, places, nets, here):
    """The net with the pin nearest to here, and that distance."""
    return min(((min(distance(here, point) for point in net_points(block, places, net)), net) for net in nets))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the 1.7 block")
    parser.add_argument("--connections", required=True, help="connection list for the layout step")
    parser.add_argument("--list", required=True, help="spare used, with its connections")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    block = Block(args.netlist, args.libs, args.seed)
    places, _ = read_places(args.def_path)
    groups = read_spares(args.spares)

    # the port's buffer, fed by the flop's value
    valid = block.value(VALID)
    copy = reset_copy(block, VALID)
    reset = block.value(copy)
    buffer, buffer_pin = block.driver[PORT]
    master, buffer_pins = block.cells[buffer]
    inputs = [pin for pin in buffer_pins if not block.library.is_output(master, pin)]
    if len(inputs) != 1 or block.values[buffer_pins[inputs[0]]] != valid:
        raise SystemExit(f"fix plan: the port {PORT} is not a buffer of {VALID} ({buffer}, {master})")
    buffer_input = inputs[0]
    old_net = buffer_pins[buffer_input]
    print(f"port {PORT}: {buffer} ({master}) {buffer_input} on {old_net}, which carries {VALID}")
    print(f"reset copy of {VALID}: {copy}")

    nets = {}
    for kind, (valid_true, reset_true) in GATES.items():
        valid_nets = carriers(block, valid if valid_true else MASK ^ valid)
        reset_nets = carriers(block, reset if reset_true else MASK ^ reset)
        if not valid_nets or not reset_nets:
            raise SystemExit(f"fix plan: no net for the {kind} form")
        nets[kind] = (valid_nets, reset_nets)
        print(f"{kind}: {len(valid_nets)} nets carry the valid input ({' '.join(valid_nets)}), "
              f"{len(reset_nets)} the reset input ({' '.join(reset_nets)})")

    # The reset input comes from the earliest net of the copy's tree: each
    # stage of that tree costs 50 to 60 ps at SS, more than the wire from
    # the copy to the port, which leaves it only from its fourth stage on.
    reset_depth = {net: depth(block, net, block.register(copy)) for kind in nets for net in nets[kind][1]}
    earliest = min(value for value in reset_depth.values() if value is not None)
    for kind in nets:
        valid_nets, reset_nets = nets[kind]
        nets[kind] = (valid_nets, [net for net in reset_nets if reset_depth[net] == earliest])
    print(f"reset input from depth {earliest}: {' '.join(net for kind in nets for net in nets[kind][1])}")

    # every free spare of a form with a reset net left, by the wire its
    # three joins add; the spare feeds the port's buffer, since every port
    # is driven by a buffer
    best = None
    for rows in groups.values():
        for row in rows:
            if row["kind"] not in GATES:
                continue
            master, spare_pins = block.cells[row["instance"]]
            if any(spare_pins.get(pin) for pin in spare_pins if block.library.is_output(master, pin)):
                continue
            valid_nets, reset_nets = nets[row["kind"]]
            if not reset_nets:
                continue
            here = (float(row["x_um"]), float(row["y_um"]))
            valid_gap, valid_net = reach(block, places, valid_nets, here)
            reset_gap, reset_net = reach(block, places, reset_nets, here)
            buffer_gap = distance(here, places[buffer])
            cost = valid_gap + reset_gap + buffer_gap
            key = (round(cost, 3), row["instance"])
            if best is None or key < best[0]:
                best = (key, row, valid_net, reset_net, valid_gap, reset_gap, buffer_gap)
    if best is None:
        raise SystemExit("fix plan: no free nor2 or and2 spare")
    (cost, _), row, valid_net, reset_net, valid_gap, reset_gap, buffer_gap = best
    spare = row["instance"]
    print(f"spare {spare} ({row['cell']}) at {row['x_um']} {row['y_um']}: valid {valid_net} at {valid_gap:.2f} um, "
          f"reset {reset_net} at {reset_gap:.2f} um, buffer {buffer} at {buffer_gap:.2f} um, {cost:.2f} um in all")

    pin_a, pin_b = "A", "B"
    connections = [("input", spare, pin_a, valid_net), ("input", spare, pin_b, reset_net),
                   ("output", spare, "Y", NEW_NET), ("logic", buffer, buffer_input, NEW_NET)]
    with open(args.connections, "w") as handle:
        handle.write("# generated by flow/fix/plan.py: direction instance pin net\n")
        for line in connections:
            handle.write(" ".join(line) + "\n")
    with open(args.list, "w", newline="") as handle:
        handle.write("# generated by flow/fix/plan.py from the 1.7 final netlist, DEF and spare list\n")
        writer = csv.writer(handle)
        writer.writerow(["register", "instance", "cell", "x_um", "y_um", "pin", "net", "joins", "distance_um"])
        for pin, net, joins, gap in ((pin_a, valid_net, block.driver[valid_net][0], valid_gap),
                                     (pin_b, reset_net, block.driver[reset_net][0], reset_gap),
                                     ("Y", NEW_NET, buffer, buffer_gap)):
            writer.writerow([VALID, spare, row["cell"], row["x_um"], row["y_um"], pin, net, joins, f"{gap:.2f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
