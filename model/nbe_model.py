from dataclasses import dataclass
from typing import NamedTuple

CLUSTERS = 256
SEGMENTS = 256
SLOTS = 4
ATOMS = CLUSTERS * SLOTS

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK512 = (1 << 512) - 1

OP_COORDINATES = 1
OP_PAIR_LIST = 2
OP_TABLE = 3
OP_CONSTANTS = 4
OP_DRAIN = 5

MODE_NONE = 0
MODE_EXCLUSION = 1
MODE_FULL = 2

KIND_BEAT = 0x0000
KIND_END_OF_SEGMENT = 0x0001
KIND_END_OF_FILE = 0x0002

HEADER_DECODED_BITS = 0xF | (0xFFFF << 16) | (((1 << 64) - 1) << 32)
HEADER_IGNORED_BITS = MASK512 & ~HEADER_DECODED_BITS


class UnknownState(Exception):
    pass


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside [{low}, {high}]")


def round_half_even(value, places):
    quotient = value >> places
    remainder = value - (quotient << places)
    half = 1 << (places - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# atom record and cluster

@dataclass(frozen=True)
class Atom:
    x: int
    y: int
    z: int
    q: int = 0
    s6: int = 0
    s12: int = 0

    def pack(self):
        for name in ("x", "y", "z"):
            check_range(name, getattr(self, name), 0, MASK32)
        check_range("q", self.q, -2048, 2047)
        check_range("s6", self.s6, 0, 1023)
        check_range("s12", self.s12, 0, 1023)
        return (self.x
                | self.y << 32
                | self.z << 64
                | unsigned(self.q, 12) << 96
                | self.s6 << 108
                | self.s12 << 118)

    @staticmethod
    def unpack(word):
        return Atom(field(word, 31, 0),
                    field(word, 63, 32),
                    field(word, 95, 64),
                    signed(field(word, 107, 96), 12),
                    field(word, 117, 108),
                    field(word, 127, 118))


def pack_cluster(atoms):
    if len(atoms) != SLOTS:
        raise ValueError("a cluster holds four atoms")
    word = 0
    for slot, atom in enumerate(atoms):
        word |= atom.pack() << (128 * slot)
    return word


def unpack_cluster(word):
    return tuple(Atom.unpack(field(word, 128 * slot + 127, 128 * slot)) for slot in range(SLOTS))


# pair-list entry

def pack_entry(i, j, mask):
    check_range("i", i, 0, CLUSTERS - 1)
    check_range("j", j, 0, CLUSTERS - 1)
    check_range("mask", mask, 0, 0xFFFF)
    return i | j << 8 | mask << 16


def unpack_entry(word):
    return field(word, 7, 0), field(word, 15, 8), field(word, 31, 16)


# table word

@dataclass(frozen=True)
class TableWord:
    v12: int
    s12: int
    v6: int
    s6: int
    vc: int
    sc: int
    spare: int = 0

    def pack(self):
        for name in ("v12", "v6", "vc"):
            check_range(name, getattr(self, name), -(1 << 23), (1 << 23) - 1)
        for name in ("s12", "s6", "sc"):
            check_range(name, getattr(self, name), -(1 << 15), (1 << 15) - 1)
        check_range("spare", self.spare, 0, 255)
        return (unsigned(self.v12, 24)
                | unsigned(self.s12, 16) << 24
                | unsigned(self.v6, 24) << 40
                | unsigned(self.s6, 16) << 64
                | unsigned(self.vc, 24) << 80
                | unsigned(self.sc, 16) << 104
                | self.spare << 120)

    @staticmethod
    def unpack(word):
        return TableWord(signed(field(word, 23, 0), 24),
                         signed(field(word, 39, 24), 16),
                         signed(field(word, 63, 40), 24),
                         signed(field(word, 79, 64), 16),
                         signed(field(word, 103, 80), 24),
                         signed(field(word, 119, 104), 16),
                         field(word, 127, 120))


# force word

def pack_force(fx, fy, fz, last=False):
    return unsigned(fx, 40) | unsigned(fy, 40) << 40 | unsigned(fz, 40) << 80 | int(last) << 127


def unpack_force(word):
    return (signed(field(word, 39, 0), 40),
            signed(field(word, 79, 40), 40),
            signed(field(word, 119, 80), 40),
            bool(field(word, 127, 127)))


# packets

def header(opcode, count, fields=0, ignored=0):
    check_range("opcode", opcode, 0, 15)
    check_range("payload beat count", count, 0, 0xFFFF)
    return opcode | count << 16 | fields << 32 | (ignored & HEADER_IGNORED_BITS)


def coordinate_load(start, clusters, ignored=0):
    payload = [pack_cluster(atoms) for atoms in clusters]
    return [header(OP_COORDINATES, len(payload), start & 0xFF, ignored)] + payload


def pair_list(slots, count=None, beats=None, filler=None, ignored=0):
    """slots are packed entries in payload order; count defaults to len(slots)
    and beats to the beats that slots fill. Slots not given are taken from
    filler() when it is set, else zero."""
    if count is None:
        count = len(slots)
    if beats is None:
        beats = (len(slots) + 15) // 16
    payload = []
    for beat in range(beats):
        word = 0
        for position in range(16):
            index = 16 * beat + position
            if index < len(slots):
                entry = slots[index]
            elif filler is not None:
                entry = filler()
            else:
                entry = 0
            word |= (entry & MASK32) << (32 * position)
        payload.append(word)
    return [header(OP_PAIR_LIST, beats, count, ignored)] + payload


def table_write(start, words, ignored=0):
    if len(words) % 4:
        raise ValueError("a table beat carries four segments")
    payload = []
    for beat in range(len(words) // 4):
        word = 0
        for position in range(4):
            word |= words[4 * beat + position].pack() << (128 * position)
        payload.append(word)
    return [header(OP_TABLE, len(payload), start & 0xFF, ignored)] + payload


def constants(rc2, k_excl, shift, payload=(), ignored=0):
    check_range("rc2", rc2, 0, MASK32)
    check_range("k_excl", k_excl, -(1 << 23), (1 << 23) - 1)
    check_range("shift", shift, 0, 31)
    fields = rc2 | unsigned(k_excl, 24) << 32 | shift << 56
    return [header(OP_CONSTANTS, len(payload), fields, ignored)] + list(payload)


def drain(payload=(), ignored=0):
    return [header(OP_DRAIN, len(payload), 0, ignored)] + list(payload)


def unknown(opcode, payload=(), ignored=0):
    if OP_COORDINATES <= opcode <= OP_DRAIN:
        raise ValueError(f"opcode {opcode} is defined")
    return [header(opcode, len(payload), 0, ignored)] + list(payload)


# force computation

class PairResult(NamedTuple):
    force: tuple
    inside: bool
    scalar: int
    saturated: bool
    segment: int


ZERO_FORCE = (0, 0, 0)


def pair_mode(i, j, a, b, mask):
    if i == j and a >= b:
        return MODE_NONE
    if not (mask >> (4 * a + b)) & 1:
        return MODE_EXCLUSION
    return MODE_FULL


def pair_force(atom_i, atom_j, mode, rc2, k_excl, shift, table):
    dx = signed(atom_i.x - atom_j.x, 32)
    dy = signed(atom_i.y - atom_j.y, 32)
    dz = signed(atom_i.z - atom_j.z, 32)

    hx = dx >> 16
    hy = dy >> 16
    hz = dz >> 16
    r2 = hx * hx + hy * hy + hz * hz

    segment = r2 >> shift
    inside = r2 < rc2 and segment < SEGMENTS
    if mode == MODE_NONE or not inside:
        return PairResult(ZERO_FORCE, inside, 0, False, segment)

    qq = atom_i.q * atom_j.q
    if mode == MODE_EXCLUSION:
        total = qq * k_excl
    else:
        word = table[segment & 0xFF]
        if word is None:
            raise UnknownState(f"table segment {segment} read before it was written")
        fraction = ((r2 << 16) >> shift) & 0xFFFF
        f12 = word.v12 + ((word.s12 * fraction) >> 16)
        f6 = word.v6 + ((word.s6 * fraction) >> 16)
        fc = word.vc + ((word.sc * fraction) >> 16)
        c6 = atom_i.s6 * atom_j.s6
        c12 = atom_i.s12 * atom_j.s12
        total = c12 * f12 - c6 * f6 + qq * fc
    assert -(1 << 47) <= total < (1 << 47)

    rounded = round_half_even(total, 20)
    scalar = saturate(rounded, 24)

    fx = round_half_even(scalar * (dx >> 8), 8)
    fy = round_half_even(scalar * (dy >> 8), 8)
    fz = round_half_even(scalar * (dz >> 8), 8)
    return PairResult((fx, fy, fz), inside, scalar, scalar != rounded, segment)


# engine

class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.clusters = [None] * CLUSTERS
        self.table = [None] * SEGMENTS
        self.rc2 = 0
        self.k_excl = 0
        self.shift = 0
        self.force = [[0, 0, 0] for _ in range(ATOMS)]
        self.entries = 0
        self.pairs_inside = 0
        self.pairs_saturated = 0
        self.pair_hook = None

    def run(self, beats):
        words = []
        position = 0
        while position < len(beats):
            head = beats[position]
            opcode = field(head, 3, 0)
            count = field(head, 31, 16)
            payload = beats[position + 1:position + 1 + count]
            if len(payload) != count:
                raise ValueError(f"stream ends inside a packet at beat {position}")
            position += 1 + count

            if opcode == OP_COORDINATES:
                start = field(head, 39, 32)
                for k, beat in enumerate(payload):
                    self.clusters[(start + k) % CLUSTERS] = unpack_cluster(beat)
            elif opcode == OP_PAIR_LIST:
                entry_count = field(head, 47, 32)
                for e in range(min(entry_count, 16 * count)):
                    self.evaluate(*unpack_entry(field(payload[e // 16], 32 * (e % 16) + 31, 32 * (e % 16))))
            elif opcode == OP_TABLE:
                start = field(head, 39, 32)
                for k, beat in enumerate(payload):
                    for m in range(4):
                        segment = (start + 4 * k + m) % SEGMENTS
                        self.table[segment] = TableWord.unpack(field(beat, 128 * m + 127, 128 * m))
            elif opcode == OP_CONSTANTS:
                self.rc2 = field(head, 63, 32)
                self.k_excl = signed(field(head, 87, 64), 24)
                self.shift = field(head, 92, 88)
            elif opcode == OP_DRAIN:
                words.extend(self.drain())
        return words

    def evaluate(self, i, j, mask):
        cluster_i = self.clusters[i]
        cluster_j = self.clusters[j]
        if cluster_i is None or cluster_j is None:
            raise UnknownState(f"entry ({i}, {j}) names a cluster that was never loaded")
        self.entries += 1
        for a in range(SLOTS):
            for b in range(SLOTS):
                mode = pair_mode(i, j, a, b, mask)
                result = pair_force(cluster_i[a], cluster_j[b], mode,
                                    self.rc2, self.k_excl, self.shift, self.table)
                if mode != MODE_NONE and result.inside:
                    self.pairs_inside += 1
                    self.pairs_saturated += result.saturated
                if self.pair_hook is not None:
                    self.pair_hook(i, a, j, b, mode, result)
                force_i = self.force[SLOTS * i + a]
                force_j = self.force[SLOTS * j + b]
                for axis in range(3):
                    force_i[axis] = (force_i[axis] + result.force[axis]) & MASK40
                    force_j[axis] = (force_j[axis] - result.force[axis]) & MASK40

    def drain(self):
        words = []
        for atom, force in enumerate(self.force):
            words.append(pack_force(*force, last=atom == ATOMS - 1))
        self.force = [[0, 0, 0] for _ in range(ATOMS)]
        return words


# vector files

def beat_line(kind, data=0):
    return f"{kind:04x}{data & MASK512:0128x}"


def force_line(kind, word=0):
    return f"{kind:04x}{word & ((1 << 128) - 1):032x}"


def vector_lines(segments, line):
    lines = []
    for index, items in enumerate(segments):
        if index:
            lines.append(line(KIND_END_OF_SEGMENT))
        lines.extend(line(KIND_BEAT, item) for item in items)
    lines.append(line(KIND_END_OF_FILE))
    return lines
