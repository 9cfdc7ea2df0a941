#!/usr/bin/env python3
"""How far a spare cell may stand from the logic that a late fix changes.

A metal-only fix cuts a net of the logic, takes it to a group of spare
cells and brings the result back.  It pays the extra load on the driver
that it taps, one or two spare gates, and a wire of twice the distance to
the group.  This script prices that detour at the slow corner from the
kit's Liberty tables and the platform's wire figures, with the sign-off's
5% late derate on cells and nets, and prints the largest distance that
each budget affords.  It reads the tables itself and fails on any cell,
pin or table that it does not find.

    python3 scripts/spare_reach.py [--budget PS ...] [--lib-dir DIR]
"""

import argparse
import glob
import gzip
import os
import re
import sys

# the platform's mean signal wire (setRC.tcl: set_wire_rc -signal), in
# kilo-ohm and femtofarad per micron, so that their product is in ps
WIRE_R_KOHM_UM = 3.23151e-2
WIRE_C_FF_UM = 1.73323e-1
DERATE = 1.05
# the slew at a spare's input; the tables start at 5 ps
INPUT_SLEW_PS = 20.0

SS_LIBS = {
    "NAND2x1_ASAP7_75t_L": "asap7sc7p5t_SIMPLE_LVT_SS_nldm_*",
    "AO22x1_ASAP7_75t_L": "asap7sc7p5t_AO_LVT_SS_nldm_*",
    "INVx2_ASAP7_75t_L": "asap7sc7p5t_INVBUF_LVT_SS_nldm_*",
    "BUFx4_ASAP7_75t_L": "asap7sc7p5t_INVBUF_LVT_SS_nldm_*",
}


class Failure(Exception):
    pass


def read_lib(lib_dir, pattern):
    files = sorted(glob.glob(os.path.join(lib_dir, pattern)))
    if not files:
        raise Failure(f"no Liberty file {pattern} in {lib_dir}")
    opener = gzip.open if files[0].endswith(".gz") else open
    with opener(files[0], "rt") as handle:
        return handle.read()


def block(text, head):
    start = text.find(head)
    if start < 0:
        raise Failure(f"'{head}' not found")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Failure(f"'{head}' is not closed")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table(text, name):
    body = block(text, f"{name} (")
    index_1 = numbers(re.search(r'index_1 \("([^"]*)"\)', body).group(1))
    index_2 = numbers(re.search(r'index_2 \("([^"]*)"\)', body).group(1))
    values = numbers(re.search(r"values \((.*?)\);", body, re.S).group(1).replace("\\", ""))
    if len(values) != len(index_1) * len(index_2):
        raise Failure(f"{name}: {len(values)} values for a {len(index_1)} x {len(index_2)} table")
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def interpolate(axis, value):
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return index, (value - low) / (high - low)
    raise Failure("empty axis")


def lookup(tab, slew, load):
    index_1, index_2, rows = tab
    i, u = interpolate(index_1, slew)
    j, v = interpolate(index_2, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


class Cell:
    def __init__(self, lib_dir, name):
        text = block(read_lib(lib_dir, SS_LIBS[name]), f"cell ({name})")
        self.name = name
        input_pin = block(text, "pin (A")
        self.input_ff = float(re.search(r"\bcapacitance : ([\d.]+)", input_pin).group(1))
        output = block(text, "pin (Y)")
        arc = output[output.index("timing ()"):]
        self.rise = table(arc, "cell_rise")
        self.fall = table(arc, "cell_fall")

    def delay(self, load_ff):
        return max(lookup(self.rise, INPUT_SLEW_PS, load_ff), lookup(self.fall, INPUT_SLEW_PS, load_ff))

    def drive_kohm(self, load_ff):
        """the slope of the delay over the load near load_ff"""
        return (self.delay(load_ff + 2.0) - self.delay(load_ff)) / 2.0


def wire_ps(length_um, end_load_ff):
    """Elmore delay of a wire of that length into a pin load"""
    resistance = WIRE_R_KOHM_UM * length_um
    return resistance * (WIRE_C_FF_UM * length_um / 2 + end_load_ff)


def detour_ps(cells, distance_um, gates):
    """extra delay at SS of a fix that takes a net to spares distance_um away"""
    nand = cells["NAND2x1_ASAP7_75t_L"]
    sink_ff = nand.input_ff
    wire_ff = WIRE_C_FF_UM * distance_um
    # the tapped driver, an x1 gate, sees the branch to the spare group
    tapped = nand.drive_kohm(4.0) * (wire_ff + sink_ff) + wire_ps(distance_um, sink_ff)
    # gates in series inside the group, the last one driving back to the sink
    inside = (gates - 1) * nand.delay(sink_ff + 0.5)
    last = nand.delay(wire_ff + sink_ff) + wire_ps(distance_um, sink_ff)
    return DERATE * (tapped + inside + last)


def reach(cells, budget_ps, gates):
    best = 0.0
    distance = 0.0
    while distance <= 400.0:
        if detour_ps(cells, distance, gates) <= budget_ps:
            best = distance
        distance += 0.5
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--budget", type=float, action="append", help="ps that a fix may add")
    args = parser.parse_args()
    budgets = args.budget or [30.0, 45.0, 60.0]
    try:
        cells = {name: Cell(args.lib_dir, name) for name in SS_LIBS}
    except (Failure, AttributeError, ValueError) as error:
        print(f"FAIL spare-reach: {error}")
        return 1
    nand = cells["NAND2x1_ASAP7_75t_L"]
    print(f"spare reach at SS, LVT, input slew {INPUT_SLEW_PS:.0f} ps, derate {DERATE:.2f}, wire "
          f"{WIRE_R_KOHM_UM * 1000:.1f} ohm/um and {WIRE_C_FF_UM:.3f} fF/um")
    print(f"NAND2x1 input {nand.input_ff:.3f} fF, delay into one input {nand.delay(nand.input_ff):.1f} ps, "
          f"drive near 4 fF {nand.drive_kohm(4.0):.2f} kohm")
    for name, cell in sorted(cells.items()):
        print(f"  {name:22s} input {cell.input_ff:.3f} fF, delay into 2 fF {cell.delay(2.0):5.1f} ps, "
              f"into 10 fF {cell.delay(10.0):5.1f} ps")
    print("distance um   one gate ps   two gates ps")
    for distance in (5, 10, 15, 20, 25, 30, 40, 50, 60, 80):
        print(f"{distance:11d}   {detour_ps(cells, distance, 1):11.1f}   {detour_ps(cells, distance, 2):12.1f}")
    for budget in budgets:
        print(f"budget {budget:5.1f} ps: one gate reaches {reach(cells, budget, 1):5.1f} um, "
              f"two gates {reach(cells, budget, 2):5.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
