import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

from model import nbe_model as nbe
from model import waterbox

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "python3 -m model.cases"

WORKLOAD_ENTRIES = 1200

CHECK_PAIR_BOUND = 0.01
CHECK_ATOM_BOUND = 0.01


@dataclass
class Case:
    name: str
    segments: list
    notes: list = field(default_factory=list)
    distinct: bool = False


def entries_to_slots(entries):
    return [nbe.pack_entry(i, j, mask) for i, j, mask in entries]


def whole_list(entries):
    return nbe.pair_list(entries_to_slots(entries))


# distinct-force world

DISTINCT_SHIFT = 24


def distinct_atom(rng):
    return nbe.Atom(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
                    rng.randint(256, 1023), rng.randint(256, 1023), rng.randint(256, 1023))


def distinct_cluster(rng):
    return tuple(distinct_atom(rng) for _ in range(nbe.SLOTS))


def distinct_table(rng, count=nbe.SEGMENTS):
    def slope():
        return rng.randint(-(1 << 15), (1 << 15) - 1)
    return [nbe.TableWord(rng.randint(1 << 16, 1 << 18), slope(),
                          -rng.randint(1 << 16, 1 << 18), slope(),
                          rng.randint(1 << 16, 1 << 18), slope(),
                          rng.getrandbits(8))
            for _ in range(count)]


def distinct_constants(rng, payload=()):
    return nbe.constants(nbe.MASK32, rng.randint(1 << 16, 1 << 18), DISTINCT_SHIFT, payload)


def distinct_setup(rng):
    clusters = [distinct_cluster(rng) for _ in range(nbe.CLUSTERS)]
    beats = nbe.table_write(0, distinct_table(rng))
    beats += nbe.coordinate_load(0, clusters)
    beats += distinct_constants(rng)
    return beats


def other_cluster(rng, *excluded):
    while True:
        cluster = rng.randrange(nbe.CLUSTERS)
        if cluster not in excluded:
            return cluster


def full_or_random_mask(rng):
    return 0xFFFF if rng.random() < 0.7 else rng.getrandbits(16)


# water box

def waterbox_notes(box, entries, scope):
    scales = box.scales
    lists = len({i for i, _, _ in entries})
    width = 2**scales.shift * scales.r2_unit
    return [
        "water model = TIP4P, 256 molecules in 256 clusters (slots O, H1, H2, M)",
        f"seed = {waterbox.SEED}",
        f"box edge L = {scales.edge:.6f} nm",
        f"cutoff = {waterbox.CUTOFF} nm, pair-list radius = {waterbox.CUTOFF + waterbox.LIST_BUFFER:.2f} nm",
        f"pair list = {scope}",
        f"entries E = {len(entries)} in {lists} i lists, first entry {entries[0][:2]}, last entry {entries[-1][:2]}",
        f"full pair list = {len(box.entries)} entries",
        f"coordinate unit = L / 2^32",
        f"r2 unit = L^2 / 2^32 = {scales.r2_unit:.6e} nm^2",
        f"rc2 = {scales.rc2}",
        f"shift = {scales.shift}, segment width = {width:.6e} nm^2",
        f"k_excl = {scales.k_excl} (-2 k_rf in Coulomb table counts, k_rf = 1 / (2 rc^3), epsilon_rf infinite)",
        f"charge q = {scales.charge:.4f} counts per e (q_H = {waterbox.Q_H}, q_M = {waterbox.Q_M}, q_O = 0)",
        f"s6 = {waterbox.S6_O} and s12 = {waterbox.S12_O} on O, zero on H and M",
        f"C6 = {scales.c6:.6e} kJ mol^-1 nm^6, C12 = {scales.c12:.6e} kJ mol^-1 nm^12 (O-O)",
        f"repulsion table V12 = {scales.k12:.6e} * 12 / r^14 (r in nm)",
        f"dispersion table V6 = {scales.k6:.6e} * 6 / r^8",
        f"Coulomb table Vc = {scales.k_coulomb:.6f} * (1 / r^3 - 2 k_rf)",
        f"force scalar s = {waterbox.SCALAR_SCALE} counts per kJ mol^-1 nm^-2",
        f"force component = {scales.force:.3f} counts per kJ mol^-1 nm^-1",
        "slope clamped below r = " + ", ".join(
            f"{name} {radius:.4f} nm" for name, radius in scales.clamp_radius.items()),
    ]


def workload_case(box):
    entries = box.slice(WORKLOAD_ENTRIES)
    beats = box.setup_beats() + whole_list(entries) + nbe.drain()
    return Case("workload", [beats], waterbox_notes(box, entries, "slice of the sorted list, whole i lists"))


def waterbox_full_case(box):
    beats = box.setup_beats() + whole_list(box.entries) + nbe.drain()
    return Case("waterbox_full", [beats], waterbox_notes(box, box.entries, "full sorted list"))


# random traffic

def random_signed(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


class RandomSegment:
    def __init__(self, rng, spread_bits, large):
        self.rng = rng
        self.spread_bits = spread_bits
        if rng.random() < 0.5:
            self.centre = [rng.randint(-(1 << 20), 1 << 20) & nbe.MASK32 for _ in range(3)]
        else:
            self.centre = [rng.getrandbits(32) for _ in range(3)]
        if large:
            self.charge_bits, self.parameter_bits, self.value_bits, self.slope_bits = 12, 10, 24, 16
        else:
            self.charge_bits = rng.randint(4, 12)
            self.parameter_bits = rng.randint(3, 10)
            self.value_bits = rng.randint(8, 22)
            self.slope_bits = rng.randint(4, 16)
        self.loaded = set()
        self.ignored_rate = rng.choice([0.0, 0.3])

    def ignored(self):
        return self.rng.getrandbits(512) if self.rng.random() < self.ignored_rate else 0

    def atom(self):
        rng = self.rng
        spread = 1 << (15 + self.spread_bits)
        x, y, z = ((self.centre[axis] + rng.randint(-spread, spread)) & nbe.MASK32 for axis in range(3))
        return nbe.Atom(x, y, z,
                        random_signed(rng, self.charge_bits),
                        rng.getrandbits(self.parameter_bits),
                        rng.getrandbits(self.parameter_bits))

    def cluster(self):
        return tuple(self.atom() for _ in range(nbe.SLOTS))

    def table_words(self, count):
        rng = self.rng
        return [nbe.TableWord(random_signed(rng, self.value_bits), random_signed(rng, self.slope_bits),
                              random_signed(rng, self.value_bits), random_signed(rng, self.slope_bits),
                              random_signed(rng, self.value_bits), random_signed(rng, self.slope_bits),
                              rng.getrandbits(8))
                for _ in range(count)]

    def constants(self):
        rng = self.rng
        reach = 2 * self.spread_bits
        shift = max(0, min(31, reach - 8 + rng.choice([0, 1, 1, 2, 3])))
        rc2 = rng.choice([nbe.MASK32, rng.randint(0, 3 << reach), 1 << reach])
        rc2 = min(rc2, nbe.MASK32)
        k_excl = random_signed(rng, rng.randint(4, 24))
        payload = [rng.getrandbits(512) for _ in range(rng.choice([0, 0, 1, 2]))]
        return nbe.constants(rc2, k_excl, shift, payload, self.ignored())

    def coordinates(self, count):
        start = self.rng.randrange(nbe.CLUSTERS)
        self.loaded.update((start + k) % nbe.CLUSTERS for k in range(count))
        return nbe.coordinate_load(start, [self.cluster() for _ in range(count)], self.ignored())

    def reload(self):
        rng = self.rng
        start = rng.choice(sorted(self.loaded))
        count = rng.randint(1, 6)
        self.loaded.update((start + k) % nbe.CLUSTERS for k in range(count))
        return nbe.coordinate_load(start, [self.cluster() for _ in range(count)], self.ignored())

    def entries(self, count):
        rng = self.rng
        loaded = sorted(self.loaded)
        entries = []
        previous = None
        while len(entries) < count:
            i = rng.choice(loaded)
            for _ in range(rng.choice([1, 1, 2, 3, 4, 6, 9])):
                draw = rng.random()
                if draw < 0.15:
                    j = i
                elif draw < 0.3 and previous is not None:
                    j = previous
                else:
                    j = rng.choice(loaded)
                mask = rng.choice([0xFFFF, 0xFFFF, rng.getrandbits(16), 0x0000])
                entries.append((i, j, mask))
            previous = i
        return entries

    def pair_lists(self, count):
        rng = self.rng
        entries = self.entries(count)
        beats = []
        position = 0
        while position < len(entries):
            size = rng.randint(1, 40)
            slots = entries_to_slots(entries[position:position + size])
            beat_count = (len(slots) + 15) // 16 + (1 if rng.random() < 0.1 else 0)
            beats += nbe.pair_list(slots, beats=beat_count, filler=lambda: rng.getrandbits(32),
                                   ignored=self.ignored())
            position += size
        return beats, len(entries)

    def unknown(self):
        rng = self.rng
        opcode = rng.choice([0] + list(range(6, 16)))
        payload = [rng.getrandbits(512) for _ in range(rng.randint(0, 3))]
        return nbe.unknown(opcode, payload, self.ignored())

    def build(self, drains, entries_per_drain):
        rng = self.rng
        beats = self.table_words_packet(0, nbe.SEGMENTS)
        beats += self.coordinates(rng.randint(16, 40))
        beats += self.coordinates(rng.randint(8, 24))
        beats += self.constants()
        total = 0
        for _ in range(drains):
            remaining = entries_per_drain
            while remaining > 0:
                choice = rng.random()
                if choice < 0.12:
                    beats += self.constants()
                elif choice < 0.2:
                    beats += self.table_words_packet(rng.randrange(nbe.SEGMENTS), 4 * rng.randint(0, 3))
                elif choice < 0.28:
                    beats += self.reload()
                elif choice < 0.34:
                    beats += self.unknown()
                else:
                    packet, count = self.pair_lists(min(remaining, rng.randint(10, 60)))
                    beats += packet
                    remaining -= count
                    total += count
            payload = [rng.getrandbits(512) for _ in range(rng.choice([0, 0, 0, 1]))]
            beats += nbe.drain(payload, self.ignored())
        return beats, total

    def table_words_packet(self, start, count):
        return nbe.table_write(start, self.table_words(count), self.ignored())


def random_case():
    rng = random.Random(2001)
    segments = []
    notes = []
    for index, (spread_bits, large) in enumerate([(15, False), (4, False), (10, True), (13, False)]):
        segment = RandomSegment(rng, spread_bits, large)
        beats, total = segment.build(drains=2, entries_per_drain=90)
        segments.append(beats)
        notes.append(f"segment {index} spread 2^{spread_bits + 16} per axis, "
                     f"{'full-scale' if large else 'random-scale'} values, {total} entries")
    return Case("random", segments, notes)


# stall bursts

def stall_entries(rng, count):
    entries = []
    previous = rng.randrange(nbe.CLUSTERS)
    while len(entries) < count:
        pattern = rng.randrange(6)
        if pattern == 0:
            # (A, X), (B, A), (C, A)
            a = previous
            x = other_cluster(rng, a)
            b = other_cluster(rng, a, x)
            c = other_cluster(rng, a, x, b)
            entries += [(a, x, full_or_random_mask(rng)), (b, a, full_or_random_mask(rng)),
                        (c, a, full_or_random_mask(rng))]
            previous = c
        elif pattern == 1:
            i = other_cluster(rng, previous)
            entries.append((i, previous, full_or_random_mask(rng)))
            previous = i
        elif pattern == 2:
            i = other_cluster(rng, previous)
            entries += [(i, previous, full_or_random_mask(rng)),
                        (i, other_cluster(rng, i), full_or_random_mask(rng))]
            previous = i
        elif pattern == 3:
            i = other_cluster(rng, previous)
            entries += [(i, previous, full_or_random_mask(rng)), (i, i, 0x0000)]
            previous = i
        elif pattern == 4:
            i = other_cluster(rng, previous)
            entries.append((i, i, rng.choice([0x0000, 0xFFFF, rng.getrandbits(16)])))
            previous = i
        else:
            # (5, 9), (6, 12): a flush meeting the next entry's first lane requests
            i = other_cluster(rng, previous)
            j = other_cluster(rng, i)
            k = other_cluster(rng, i, j)
            m = other_cluster(rng, i, j, k)
            entries += [(i, j, full_or_random_mask(rng)), (k, m, full_or_random_mask(rng))]
            previous = k
    return entries


def split_packets(rng, entries):
    beats = []
    position = 0
    while position < len(entries):
        size = rng.randint(1, 48)
        beats += whole_list(entries[position:position + size])
        position += size
    return beats


def stall_case():
    rng = random.Random(3001)
    beats = distinct_setup(rng)
    first = stall_entries(rng, 220)
    beats += whole_list(first) + nbe.drain()
    second = stall_entries(rng, 220)
    beats += split_packets(rng, second) + nbe.drain()
    notes = [f"{len(first)} entries in one packet, drain",
             f"{len(second)} entries split over packets, drain"]
    return Case("stall", [beats], notes, distinct=True)


# drain

def drain_case():
    rng = random.Random(4001)
    beats = distinct_setup(rng)
    entries = [(c, (c + 1) % nbe.CLUSTERS, 0xFFFF) for c in range(nbe.CLUSTERS - 1)]
    entries.append((3, 7, 0xFFFF))
    beats += whole_list(entries) + nbe.drain() + nbe.drain()
    notes = [f"{len(entries)} one-entry i lists (c, c + 1) and (3, 7), so every force word is nonzero",
             "a second drain follows at once and returns zero words"]
    return Case("drain", [beats], notes, distinct=True)


# steps

def steps_case():
    rng = random.Random(5001)
    beats = distinct_setup(rng)

    # step 1, i list split by a coordinate load
    beats += whole_list([(40, 41, 0xFFFF), (40, 42, 0xFFFF)])
    beats += nbe.coordinate_load(40, [distinct_cluster(rng)])
    beats += whole_list([(40, 41, 0xFFFF), (40, 43, 0xFFFF), (44, 40, 0xFFFF)])
    beats += whole_list([(50, 51, 0xFFFF), (60, 61, 0xFFFF), (60, 60, 0x0000)])
    beats += nbe.coordinate_load(60, [distinct_cluster(rng)])
    beats += whole_list([(60, 62, 0xFFFF), (60, 60, 0x0000), (63, 60, 0xFFFF)])
    beats += whole_list([(c, other_cluster(rng, c), 0xFFFF) for c in range(100, 140)])
    beats += nbe.drain()

    # step 2, coordinate load right behind the drain
    beats += nbe.coordinate_load(0, [distinct_cluster(rng) for _ in range(nbe.CLUSTERS)])
    entries = [(0, 100, 0xFFFF), (0, 1, 0xFFFF), (1, 1, 0x0000)]
    entries += [(c, other_cluster(rng, c), 0xFFFF) for c in range(2, 250, 3)]
    entries += [(254, 255, 0xFFFF), (255, 255, 0x0000), (3, 7, 0xFFFF)]
    beats += whole_list(entries)
    beats += nbe.drain()

    # step 3, a pair list right behind the drain, led by an entry on the drain's last word
    beats += whole_list([(251, 255, 0xFFFF)] + [(c, (c + 5) % nbe.CLUSTERS, 0xFFFF) for c in range(0, 256, 4)])
    beats += nbe.drain()
    notes = ["step 1 reloads clusters 40 and 60 between lists that start on them",
             "step 2 starts with a 256-beat coordinate load behind the first drain",
             "step 3 is a pair list directly behind the second drain, led by (251, 255), which adds to the drain's last word"]
    return Case("steps", [beats], notes)


# edge cases of the packet rules and the arithmetic

def compact_cluster(rng, centre, spread):
    return tuple(nbe.Atom(*((centre[axis] + rng.randint(-spread, spread)) & nbe.MASK32 for axis in range(3)),
                          rng.randint(256, 1023), rng.randint(256, 1023), rng.randint(256, 1023))
                 for _ in range(nbe.SLOTS))


def edges_packets(rng):
    beats = nbe.unknown(0, [nbe.drain()[0], nbe.header(nbe.OP_COORDINATES, 0, 0)])
    beats += nbe.table_write(0, distinct_table(rng))
    beats += nbe.table_write(0, [])
    clusters = [distinct_cluster(rng) for _ in range(nbe.CLUSTERS)]
    beats += nbe.coordinate_load(0, clusters)
    beats += nbe.coordinate_load(17, [])

    # load and table write wrapping past 255
    centre = [rng.getrandbits(32) for _ in range(3)]
    wrapped = [compact_cluster(rng, centre, 1 << 28) for _ in range(10)]
    beats += nbe.coordinate_load(250, wrapped, ignored=rng.getrandbits(512))
    beats += nbe.table_write(254, distinct_table(rng, 8))

    # far pair landing in segments 254 and 255 at shift 21
    near = compact_cluster(rng, centre, 1 << 21)
    offset = 13340 << 16
    far = tuple(nbe.Atom((atom.x + offset) & nbe.MASK32, (atom.y + offset) & nbe.MASK32,
                         (atom.z + offset) & nbe.MASK32, atom.q, atom.s6, atom.s12) for atom in near)
    beats += nbe.coordinate_load(20, [near, far])

    payload = [rng.getrandbits(512), nbe.drain()[0]]
    beats += nbe.constants(nbe.MASK32, rng.randint(1 << 16, 1 << 18), DISTINCT_SHIFT, payload,
                           ignored=rng.getrandbits(512))

    wrapped_ids = [(250 + k) % nbe.CLUSTERS for k in range(10)]

    def entries(count):
        result = []
        for _ in range(count):
            i = rng.choice(wrapped_ids)
            j = rng.choice(wrapped_ids + [rng.randrange(nbe.CLUSTERS)])
            result.append((i, j, rng.choice([0xFFFF, 0x0000, rng.getrandbits(16)])))
        return result

    def junk():
        return rng.getrandbits(32)

    beats += nbe.pair_list(entries_to_slots(entries(1)), filler=junk)
    beats += nbe.pair_list(entries_to_slots(entries(3)), filler=junk)
    beats += nbe.unknown(7, [rng.getrandbits(512), nbe.pair_list(entries_to_slots(entries(2)))[0],
                             rng.getrandbits(512)])
    beats += nbe.pair_list(entries_to_slots(entries(17)), filler=junk)
    beats += nbe.pair_list([], count=0, beats=0)
    beats += nbe.pair_list([], count=0, beats=2, filler=junk)
    beats += nbe.pair_list(entries_to_slots(entries(33)), beats=2)
    beats += nbe.pair_list(entries_to_slots(entries(16)), count=0xFFFF, beats=1)
    beats += nbe.pair_list(entries_to_slots(entries(5)), beats=3, filler=junk)
    beats += nbe.pair_list(entries_to_slots(entries(9)), beats=0)
    beats += nbe.unknown(15)
    beats += nbe.drain([rng.getrandbits(512), rng.getrandbits(512)], ignored=rng.getrandbits(512))

    # one list under changing constants
    repeated = entries(11) + [(20, 21, 0xFFFF), (21, 20, 0x0000)]
    settings = [(nbe.MASK32, rng.randint(1 << 16, 1 << 18), DISTINCT_SHIFT),
                (1 << 26, -rng.randint(1 << 16, 1 << 18), 25),
                (0, rng.randint(1 << 16, 1 << 18), DISTINCT_SHIFT),
                (nbe.MASK32, rng.randint(1 << 16, 1 << 18), 21)]
    for rc2, k_excl, shift in settings:
        beats += nbe.constants(rc2, k_excl, shift)
        beats += nbe.pair_list(entries_to_slots(repeated), filler=junk)
    beats += nbe.drain()
    return beats


def place(x, y, z, q=0, s6=0, s12=0):
    return nbe.Atom(x & nbe.MASK32, y & nbe.MASK32, z & nbe.MASK32, q, s6, s12)


def edges_arithmetic(rng):
    table = distinct_table(rng)
    extreme = nbe.TableWord((1 << 23) - 1, (1 << 15) - 1, -(1 << 23), -(1 << 15),
                            (1 << 23) - 1, (1 << 15) - 1, 0xFF)
    table[1] = extreme
    beats = nbe.table_write(0, table)
    beats += nbe.coordinate_load(0, [distinct_cluster(rng) for _ in range(nbe.CLUSTERS)])

    def load(index, atoms):
        return nbe.coordinate_load(index, [tuple(atoms)])

    # largest displacement, scalar saturated both ways, sums wrapping modulo 2^40
    half = 1 << 31
    beats += load(0, [place(0, 0, 0, -2048, 1023, 1023), place(0, 0, 0, -2048),
                      place(0, 0, 0, 2047), place(5 << 16, 0, 0, -2048, 1023, 1023)])
    beats += load(1, [place(half, half, half, -2048, 1023, 1023), place(half, half, half, 2047),
                      place(half, half, half, -2048), place(half, 0, 0, 2047, 1023, 1023)])
    beats += nbe.constants(nbe.MASK32, -(1 << 23), 31)
    beats += whole_list([(0, 1, 0xFFFF)] * 5 + [(1, 0, 0x0000)] * 3 + [(0, 0, 0x0000)])

    # round half to even on the scalar and on the components
    tie_x = [128 << 8, -(128 << 8), 384 << 8, -(384 << 8)]
    tie_charge = [32, -32, 32, -32]
    for index, k_excl in enumerate([1 << 9, 3 << 9, 5 << 9, 1 << 10, -(3 << 9)]):
        cluster_i = 10 + 2 * index
        cluster_j = cluster_i + 1
        beats += load(cluster_i, [place(tie_x[a], 1 << 16, -(1 << 16), tie_charge[a]) for a in range(4)])
        beats += load(cluster_j, [place(0, 0, 0, 32)] + [place(1 << 30, 1 << 30, 0, 32)] * 3)
        beats += nbe.constants(1 << 20, k_excl, DISTINCT_SHIFT)
        beats += whole_list([(cluster_i, cluster_j, 0x0000)])

    # full-mode ties through a flat table segment
    for index, value in enumerate([7 << 19, 5 << 19, -(5 << 19), 1 << 19]):
        beats += nbe.table_write(0, [nbe.TableWord(value, 0, 0, 0, 0, 0)] * 4)
        cluster_i = 30 + 2 * index
        cluster_j = cluster_i + 1
        beats += load(cluster_i, [place(tie_x[a], 1 << 16, -(1 << 16), 0, 0, 1) for a in range(4)])
        beats += load(cluster_j, [place(0, 0, 0, 0, 0, 1)] + [place(1 << 30, 1 << 30, 0, 0, 0, 1)] * 3)
        beats += nbe.constants(1 << 20, 0, DISTINCT_SHIFT)
        beats += whole_list([(cluster_i, cluster_j, 0xFFFF)])
    beats += nbe.table_write(0, table[:4])

    # shift 0, every segment a single r2 value
    beats += load(50, [place(rng.randint(-9, 9) << 16, rng.randint(-9, 9) << 16, rng.randint(-9, 9) << 16,
                             rng.randint(256, 1023), rng.randint(256, 1023), rng.randint(256, 1023))
                       for _ in range(4)])
    beats += load(51, [place(rng.randint(-9, 9) << 16, rng.randint(-9, 9) << 16, rng.randint(-9, 9) << 16,
                             rng.randint(256, 1023), rng.randint(256, 1023), rng.randint(256, 1023))
                       for _ in range(4)])
    beats += nbe.constants(256, rng.randint(1 << 16, 1 << 18), 0)
    beats += whole_list([(50, 51, 0xFFFF), (50, 50, 0xFFFF), (51, 51, 0x0000)])

    # fraction at shifts 5 and 16
    beats += load(52, [place(rng.randint(-30, 30) << 16, rng.randint(-30, 30) << 16, 0,
                             rng.randint(256, 1023), rng.randint(256, 1023), rng.randint(256, 1023))
                       for _ in range(4)])
    beats += load(53, [place(rng.randint(-1400, 1400) << 16, rng.randint(-1400, 1400) << 16, 0,
                             rng.randint(256, 1023), rng.randint(256, 1023), rng.randint(256, 1023))
                       for _ in range(4)])
    beats += nbe.constants(nbe.MASK32, 0, 5)
    beats += whole_list([(52, 52, 0xFFFF)])
    beats += nbe.constants(nbe.MASK32, 0, 16)
    beats += whole_list([(53, 53, 0xFFFF)])

    # r2 of zero with rc2 of one, and an excluded pair beyond the cutoff
    beats += load(54, [place(rng.randint(1, 0xFFFF), rng.randint(1, 0xFFFF), rng.randint(1, 0xFFFF),
                             1000, 800, 900) for _ in range(2)]
                  + [place(-rng.randint(1, 0xFFFF), 7, 7, 1000, 800, 900) for _ in range(2)])
    beats += load(55, [place(0, 0, 0, -900, 700, 600)] * 2 + [place(1 << 24, 0, 0, -900, 700, 600)] * 2)
    beats += nbe.constants(1, rng.randint(1 << 16, 1 << 18), DISTINCT_SHIFT)
    beats += whole_list([(54, 55, 0xFFFF), (54, 55, 0x0000)])
    beats += nbe.drain()
    return beats


def edges_case():
    rng = random.Random(6001)
    notes = ["segment 0 covers the packet rules, segment 1 the arithmetic limits"]
    return Case("edges", [edges_packets(rng), edges_arithmetic(rng)], notes)


# reset between segments

def reset_case():
    rng = random.Random(7001)
    segments = []

    def partial(start, count):
        return nbe.coordinate_load(start, [distinct_cluster(rng) for _ in range(count)])

    def local_entries(ids, count):
        return [(rng.choice(ids), rng.choice(ids), full_or_random_mask(rng)) for _ in range(count)]

    ids = list(range(8))
    beats = partial(0, 8) + nbe.table_write(0, distinct_table(rng)) + distinct_constants(rng)
    segments.append(beats + whole_list(local_entries(ids, 30)) + nbe.drain())

    ids = list(range(100, 108))
    beats = partial(100, 8) + nbe.table_write(0, distinct_table(rng))
    segments.append(beats + whole_list(local_entries(ids, 30)) + nbe.drain())

    segments.append(nbe.drain())

    ids = [(252 + k) % nbe.CLUSTERS for k in range(8)]
    beats = partial(252, 8) + nbe.table_write(0, distinct_table(rng)) + distinct_constants(rng)
    segments.append(beats + whole_list(local_entries(ids, 60)) + nbe.drain())

    beats = distinct_setup(rng)
    entries = [(rng.randrange(nbe.CLUSTERS), rng.randrange(nbe.CLUSTERS), full_or_random_mask(rng))
               for _ in range(150)]
    segments.append(beats + split_packets(rng, entries) + nbe.drain())

    notes = ["segment 0 loads clusters 0 to 7 only",
             "segment 1 sends no constants, so rc2 is zero and every word is zero",
             "segment 2 is a drain alone",
             "segment 3 loads clusters 252 to 3, wrapping",
             "segment 4 is a full step of 150 entries"]
    return Case("reset", segments, notes)


# pair FIFO filled, then run dry

SPARSE_ENTRIES = 200
UNKNOWN_OPCODES = [0] + list(range(6, 16))

def fifo_full_case():
    rng = random.Random(8001)
    beats = distinct_setup(rng)
    entries = []
    previous = rng.randrange(nbe.CLUSTERS)
    while len(entries) < 640:
        i = other_cluster(rng, previous)
        entries.append((i, previous, full_or_random_mask(rng)))
        if rng.random() < 0.5:
            entries.append((i, other_cluster(rng, i), full_or_random_mask(rng)))
        previous = i
    beats += whole_list(entries) + nbe.drain()

    # pad every list with an unknown packet to starve the sequencer. The
    # bubbles move the flush stalls onto every phase of the coordinate reads.
    sparse = []
    while len(sparse) < SPARSE_ENTRIES:
        i = other_cluster(rng, previous)
        sparse.append((i, previous, full_or_random_mask(rng)))
        previous = i
    for entry in sparse:
        beats += whole_list([entry])
        padding = [rng.getrandbits(512) for _ in range(rng.randint(4, 11))]
        beats += nbe.unknown(rng.choice(UNKNOWN_OPCODES), padding)
    beats += nbe.drain()
    notes = [f"{len(entries)} entries in one packet, one or two entries an i list, j of the first entry the previous i",
             f"{len(sparse)} one-entry i lists, one a packet, each behind an unknown packet of 4 to 11 payload beats"]
    return Case("fifo_full", [beats], notes, distinct=True)


# checks and output

def check_distinct(case):
    for index, beats in enumerate(case.segments):
        engine = nbe.Engine()
        forces = {}

        def hook(i, a, j, b, mode, result):
            if mode == nbe.MODE_NONE:
                return
            if not result.inside or result.force == nbe.ZERO_FORCE or result.saturated:
                raise AssertionError(f"{case.name}: pair ({i}.{a}, {j}.{b}) has no distinct force")
            key = (i, a, j, b, mode)
            previous = forces.setdefault(result.force, key)
            if previous != key:
                raise AssertionError(f"{case.name}: pairs {previous} and {key} share a force")

        engine.pair_hook = hook
        engine.run(beats)


@dataclass
class CaseResult:
    case: Case
    expected: list
    entries: int
    inside: int
    saturated: int


def evaluate(case):
    expected = []
    entries = inside = saturated = 0
    for beats in case.segments:
        engine = nbe.Engine()
        words = engine.run(beats)
        expected.append(words)
        entries += engine.entries
        inside += engine.pairs_inside
        saturated += engine.pairs_saturated
    if case.distinct:
        check_distinct(case)
    return CaseResult(case, expected, entries, inside, saturated)


def write_case(result, directory):
    case = result.case
    folder = directory / case.name
    folder.mkdir(parents=True, exist_ok=True)
    beat_lines = nbe.vector_lines(case.segments, nbe.beat_line)
    force_lines = nbe.vector_lines(result.expected, nbe.force_line)
    (folder / "beats.hex").write_text("\n".join(beat_lines) + "\n")
    (folder / "expect.hex").write_text("\n".join(force_lines) + "\n")
    beats = sum(len(segment) for segment in case.segments)
    words = sum(len(segment) for segment in result.expected)
    lines = [f"Generated by {GENERATOR}.",
             f"segments = {len(case.segments)}",
             f"beats = {beats}",
             f"expected force words = {words}",
             f"entries evaluated = {result.entries}",
             f"atom pairs inside the cutoff = {result.inside}, scalar saturated = {result.saturated}"]
    (folder / "notes.txt").write_text("\n".join(lines + case.notes) + "\n")
    return beats, words


def build_cases(box):
    # deferred, since model.stall_burst imports this module
    from model.stall_burst import stall_burst_case
    from model.cycles import cycles_case
    return [workload_case(box), waterbox_full_case(box), random_case(), stall_case(), drain_case(),
            steps_case(), edges_case(), reset_case(), fifo_full_case(), stall_burst_case(),
            cycles_case()]


# floating-point check of the water box

def check_waterbox(box):
    scales = box.scales
    fixed_atoms = [[0.0, 0.0, 0.0] for _ in range(nbe.ATOMS)]
    float_atoms = [[0.0, 0.0, 0.0] for _ in range(nbe.ATOMS)]
    closest = {}

    def hook(i, a, j, b, mode, result):
        if mode == nbe.MODE_NONE or not result.inside:
            return
        exact, distance, scale = waterbox.float_pair_force(box, i, a, j, b, mode)
        for axis in range(3):
            float_atoms[4 * i + a][axis] += exact[axis]
            float_atoms[4 * j + b][axis] -= exact[axis]
        kind = ("excluded" if mode == nbe.MODE_EXCLUSION else "") + "OHHM"[a] + "OHHM"[b]
        for target in (0.0, 0.3, 0.35, 0.5, 0.7):
            key = (kind, target)
            if key not in closest or abs(distance - target) < closest[key][0]:
                closest[key] = (abs(distance - target), distance, result, exact, scale)

    engine = nbe.Engine()
    engine.pair_hook = hook
    words = engine.run(box.setup_beats() + whole_list(box.entries) + nbe.drain())
    for atom, word in enumerate(words):
        fx, fy, fz, _ = nbe.unpack_force(word)
        fixed_atoms[atom] = waterbox.fixed_to_physical((fx, fy, fz), scales)

    # the error is taken against the sum of the terms' magnitudes, so a pair
    # near the Lennard-Jones minimum does not divide by a vanishing force, and
    # an error within one count of the force scalar passes as rounding
    print("pair                  r (nm)   |F| (kJ/mol/nm)   terms (kJ/mol/nm)   relative error   scalar counts")
    failed = 0
    chosen = [("OO", 0.0), ("HM", 0.0), ("HH", 0.0), ("MM", 0.0), ("OO", 0.3), ("HM", 0.35),
              ("OO", 0.5), ("MH", 0.5), ("HH", 0.7), ("MM", 0.7), ("excludedHM", 0.0), ("excludedHH", 0.0)]
    for kind, target in chosen:
        _, distance, result, exact, scale = closest[(kind, target)]
        fixed = waterbox.fixed_to_physical(result.force, scales)
        size = math.sqrt(sum(value * value for value in exact))
        difference = math.sqrt(sum((fixed[axis] - exact[axis]) ** 2 for axis in range(3)))
        error = difference / scale
        counts = difference / distance * waterbox.SCALAR_SCALE
        failed += error > CHECK_PAIR_BOUND and counts > 1.0
        print(f"{kind:<12} {'closest' if target == 0 else f'near {target}':<9} {distance:7.4f}"
              f"   {size:14.3f}   {scale:16.3f}   {error:12.2e}   {counts:12.2f}")

    difference = sum((fixed_atoms[atom][axis] - float_atoms[atom][axis]) ** 2
                     for atom in range(nbe.ATOMS) for axis in range(3))
    magnitude = sum(float_atoms[atom][axis] ** 2 for atom in range(nbe.ATOMS) for axis in range(3))
    atom_error = math.sqrt(difference / magnitude)
    print(f"pairs inside the cutoff {engine.pairs_inside}, scalar saturated {engine.pairs_saturated}")
    print(f"pairs beyond {CHECK_PAIR_BOUND:.0e} and one scalar count {failed}")
    print(f"per-atom force error, rms over rms {atom_error:.2e} (bound {CHECK_ATOM_BOUND:.0e})")
    passed = failed == 0 and atom_error <= CHECK_ATOM_BOUND and engine.pairs_saturated == 0
    print("CHECK PASS" if passed else "CHECK FAIL")
    return passed


def main():
    parser = argparse.ArgumentParser(prog=GENERATOR)
    parser.add_argument("--out", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("--check", action="store_true",
                        help="compare fixed-point water-box forces with floating point and stop")
    arguments = parser.parse_args()

    box = waterbox.make_waterbox()
    if arguments.check:
        return 0 if check_waterbox(box) else 1

    for case in build_cases(box):
        result = evaluate(case)
        beats, words = write_case(result, arguments.out)
        print(f"{case.name:<14} beats {beats:6d}  words {words:6d}  entries {result.entries:6d}"
              f"  saturated {result.saturated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
