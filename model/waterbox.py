import math
import random
from dataclasses import dataclass, field

from model import nbe_model as nbe

# TIP4P water (Jorgensen et al., 1983)
OH_BOND = 0.09572
HOH_ANGLE = 104.52
OM_DISTANCE = 0.015
CHARGE_H = 0.52
CHARGE_M = -1.04
SIGMA_O = 0.315365
EPSILON_O = 0.64852

# liquid water at 298 K
DENSITY = 997.0
MOLAR_MASS = 18.015e-3
AVOGADRO = 6.02214076e23

COULOMB = 138.935458

MOLECULES = 256
CUTOFF = 0.9
LIST_BUFFER = 0.05
SHIFT = 22

# integer parameters of the sites
Q_H = 1000
Q_M = -2 * Q_H
S6_O = 300
S12_O = 1023

# scalar counts per kJ mol^-1 nm^-2
SCALAR_SCALE = 12

# placement limits between molecules, nm
MIN_OXYGEN = 0.26
MIN_CHARGED = 0.16
JITTER = 0.03

SEED = 1024


def box_edge():
    volume = MOLECULES * MOLAR_MASS / AVOGADRO / DENSITY
    return volume ** (1.0 / 3.0) * 1e9


def molecule_frame():
    half = math.radians(HOH_ANGLE / 2)
    along = OH_BOND * math.cos(half)
    across = OH_BOND * math.sin(half)
    return [(0.0, 0.0, 0.0),
            (across, along, 0.0),
            (-across, along, 0.0),
            (0.0, OM_DISTANCE, 0.0)]


def random_rotation(rng):
    # rejection in the unit 4-ball gives a uniform quaternion with basic arithmetic only
    while True:
        w, x, y, z = (rng.uniform(-1.0, 1.0) for _ in range(4))
        norm2 = w * w + x * x + y * y + z * z
        if 1e-6 < norm2 <= 1.0:
            break
    norm = math.sqrt(norm2)
    w, x, y, z = w / norm, x / norm, y / norm, z / norm
    return ((1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)),
            (2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)),
            (2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)))


def minimum_image(delta, edge):
    return delta - edge * round(delta / edge)


def distance2(p, q, edge):
    return sum(minimum_image(p[axis] - q[axis], edge) ** 2 for axis in range(3))


def to_fixed(position, edge):
    return tuple(round((position[axis] % edge) / edge * 2**32) & nbe.MASK32 for axis in range(3))


@dataclass
class Scales:
    edge: float
    c6: float
    c12: float
    charge: float
    k_coulomb: float
    k12: float
    k6: float
    k_rf: float
    force: float
    r2_unit: float
    rc2: int
    rlist2: int
    k_excl: int
    shift: int = SHIFT
    clamp_radius: dict = field(default_factory=dict)
    clamp_segments: dict = field(default_factory=dict)


def make_scales():
    edge = box_edge()
    c6 = 4 * EPSILON_O * SIGMA_O ** 6
    c12 = 4 * EPSILON_O * SIGMA_O ** 12
    charge = Q_H / CHARGE_H
    k_coulomb = SCALAR_SCALE * 2**20 * COULOMB / (charge * charge)
    k12 = SCALAR_SCALE * 2**20 * c12 / (S12_O * S12_O)
    k6 = SCALAR_SCALE * 2**20 * c6 / (S6_O * S6_O)
    # conducting boundary (epsilon_rf infinite)
    k_rf = 1 / (2 * CUTOFF ** 3)
    r2_unit = edge * edge / 2**32
    return Scales(edge=edge, c6=c6, c12=c12, charge=charge,
                  k_coulomb=k_coulomb, k12=k12, k6=k6, k_rf=k_rf,
                  force=SCALAR_SCALE * 2**16 / edge,
                  r2_unit=r2_unit,
                  rc2=round(CUTOFF * CUTOFF / r2_unit),
                  rlist2=round((CUTOFF + LIST_BUFFER) ** 2 / r2_unit),
                  k_excl=round(-2 * k_rf * k_coulomb))


# tables

def table_functions(scales):
    def repulsion(x):
        x7 = x * x * x * x * x * x * x
        return scales.k12 * 12 / x7

    def dispersion(x):
        x4 = x * x * x * x
        return scales.k6 * 6 / x4

    def coulomb(x):
        return scales.k_coulomb * (1 / (x * math.sqrt(x)) - 2 * scales.k_rf)

    return repulsion, dispersion, coulomb


def fit_segment(function, x0, x1):
    # the chord is moved down by half its sag to balance the error, and a
    # segment too steep for the 16-bit slope keeps its start value instead
    top = (1 << 23) - 1
    if x0 == 0:
        return top, 0, True
    f0 = function(x0)
    f1 = function(x1)
    sag = (f0 + f1) / 2 - function((x0 + x1) / 2)
    value = round(f0 - sag / 2)
    slope = round(f1 - f0)
    if abs(slope) < (1 << 15) and -(1 << 23) <= value <= top:
        return value, slope, False
    value = max(-(1 << 23), min(top, round(f0)))
    slope = max(-(1 << 15) + 1, min((1 << 15) - 1, slope))
    return value, slope, True


def make_table(scales):
    width = 2**scales.shift * scales.r2_unit
    words = []
    clamped = {"repulsion": 0, "dispersion": 0, "coulomb": 0}
    for segment in range(nbe.SEGMENTS):
        x0 = segment * width
        x1 = x0 + width
        fits = [fit_segment(function, x0, x1) for function in table_functions(scales)]
        for name, (_, _, clamp) in zip(clamped, fits):
            if clamp:
                clamped[name] = max(clamped[name], segment + 1)
        (v12, s12, _), (v6, s6, _), (vc, sc, _) = fits
        words.append(nbe.TableWord(v12, s12, v6, s6, vc, sc))
    scales.clamp_radius = {name: math.sqrt(count * width) for name, count in clamped.items()}
    scales.clamp_segments = clamped
    return words


# box

@dataclass
class WaterBox:
    scales: Scales
    positions: list
    clusters: list
    table: list
    entries: list

    def setup_beats(self):
        beats = nbe.table_write(0, self.table)
        beats += nbe.coordinate_load(0, self.clusters)
        beats += nbe.constants(self.scales.rc2, self.scales.k_excl, self.scales.shift)
        return beats

    def list_starts(self):
        return [index for index, entry in enumerate(self.entries)
                if index == 0 or entry[0] != self.entries[index - 1][0]]

    def slice(self, minimum):
        starts = self.list_starts() + [len(self.entries)]
        first = next(start for start in starts if start >= len(self.entries) // 2)
        last = next(start for start in starts if start - first >= minimum)
        return self.entries[first:last]


def place_molecules(scales, rng):
    edge = scales.edge
    frame = molecule_frame()
    cells = 4
    spacing = edge / cells
    basis = [(0.0, 0.0, 0.0), (0.5, 0.5, 0.0), (0.5, 0.0, 0.5), (0.0, 0.5, 0.5)]
    sites = [((cx + bx) * spacing, (cy + by) * spacing, (cz + bz) * spacing)
             for cx in range(cells) for cy in range(cells) for cz in range(cells)
             for bx, by, bz in basis]

    molecules = []
    for site in sites:
        for attempt in range(10000):
            centre = [site[axis] + rng.uniform(-JITTER, JITTER) for axis in range(3)]
            rotation = random_rotation(rng)
            atoms = [tuple(centre[row] + sum(rotation[row][k] * local[k] for k in range(3))
                           for row in range(3))
                     for local in frame]
            if all(fits_beside(atoms, other, edge) for other in molecules):
                molecules.append(atoms)
                break
        else:
            raise RuntimeError("no clash-free orientation found")
    return molecules


def fits_beside(atoms, other, edge):
    if distance2(atoms[0], other[0], edge) < MIN_OXYGEN ** 2:
        return False
    for p in atoms[1:]:
        for q in other[1:]:
            if distance2(p, q, edge) < MIN_CHARGED ** 2:
                return False
    return True


def fixed_r2(atom_i, atom_j):
    total = 0
    for axis in ("x", "y", "z"):
        h = nbe.signed(getattr(atom_i, axis) - getattr(atom_j, axis), 32) >> 16
        total += h * h
    return total


def make_pair_list(clusters, rlist2):
    entries = []
    for i in range(nbe.CLUSTERS):
        entries.append((i, i, 0x0000))
        for j in range(i + 1, nbe.CLUSTERS):
            closest = min(fixed_r2(p, q) for p in clusters[i] for q in clusters[j])
            if closest < rlist2:
                entries.append((i, j, 0xFFFF))
    return entries


def make_waterbox(seed=SEED):
    rng = random.Random(seed)
    scales = make_scales()
    molecules = place_molecules(scales, rng)
    parameters = [(0, S6_O, S12_O), (Q_H, 0, 0), (Q_H, 0, 0), (Q_M, 0, 0)]
    clusters = []
    for atoms in molecules:
        records = []
        for position, (q, s6, s12) in zip(atoms, parameters):
            x, y, z = to_fixed(position, scales.edge)
            records.append(nbe.Atom(x, y, z, q, s6, s12))
        clusters.append(tuple(records))
    table = make_table(scales)
    entries = make_pair_list(clusters, scales.rlist2)
    return WaterBox(scales, molecules, clusters, table, entries)


# floating-point reference

PHYSICAL_SITES = [(0.0, math.sqrt(4 * EPSILON_O * SIGMA_O ** 6), math.sqrt(4 * EPSILON_O * SIGMA_O ** 12)),
                  (CHARGE_H, 0.0, 0.0),
                  (CHARGE_H, 0.0, 0.0),
                  (CHARGE_M, 0.0, 0.0)]


def float_pair_force(box, i, a, j, b, mode):
    scales = box.scales
    atom_i = box.clusters[i][a]
    atom_j = box.clusters[j][b]
    delta = [nbe.signed(getattr(atom_i, axis) - getattr(atom_j, axis), 32) * scales.edge / 2**32
             for axis in ("x", "y", "z")]
    r2 = sum(d * d for d in delta)
    qi, s6i, s12i = PHYSICAL_SITES[a]
    qj, s6j, s12j = PHYSICAL_SITES[b]
    qq = COULOMB * qi * qj
    if mode == nbe.MODE_EXCLUSION:
        terms = [qq * (-2 * scales.k_rf)]
    else:
        inverse2 = 1 / r2
        inverse4 = inverse2 * inverse2
        inverse8 = inverse4 * inverse4
        inverse14 = inverse8 * inverse4 * inverse2
        terms = [12 * s12i * s12j * inverse14,
                 -6 * s6i * s6j * inverse8,
                 qq * (inverse2 / math.sqrt(r2) - 2 * scales.k_rf)]
    distance = math.sqrt(r2)
    scale = sum(abs(term) for term in terms) * distance
    return [sum(terms) * d for d in delta], distance, scale


def fixed_to_physical(force, scales):
    return [component / scales.force for component in force]
