import random
from typing import NamedTuple

from model import nbe_model as nbe
from model.cases import Case, distinct_setup, full_or_random_mask, whole_list

LANES = 2
BANKS = 4
ENTRIES = 64

# i clusters and j clusters never meet, so no lane request shares an
# address with a flush
I_CLUSTERS = range(0, 128)
J_CLUSTERS = range(128, 256)

# the lane schedule has no step for an i change
I_CHANGE_CYCLES = 0


class Tag(NamedTuple):
    i: int
    j: int
    a: int
    g: int
    group_end: bool
    last_of_i: bool


def tag_at(entries, lanes, cycle):
    """Tag at E in a cycle counted from the list's first step, with no held cycle."""
    steps = 16 // lanes
    index, step = divmod(cycle, steps)
    if cycle < 0 or index >= len(entries):
        return None
    i, j, _ = entries[index]
    a, g = step % 4, step // 4
    last = step == steps - 1 and (index + 1 == len(entries) or entries[index + 1][0] != i)
    return Tag(i, j, a, g, a == 3, last)


def lane_requests(tag, lanes):
    if tag is None or not tag.group_end:
        return {}
    return {lane + lanes * tag.g: tag.j for lane in range(lanes)}


def list_cycles(entries, lanes=LANES):
    """Cycles from the list's first issued step to its last, by the lane schedule.

    Lane requests, flush grants and the stall rules of the specification are
    followed cycle by cycle. A list that would be held raises ValueError,
    since a conflict costs a cycle that this count leaves out."""
    steps = 16 // lanes
    body = len(entries) * steps
    issued = {}
    waiting = {}
    cycle = 0
    while cycle < body or waiting:
        if cycle > body + 64:
            raise ValueError("the last flush never issues")
        tag = tag_at(entries, lanes, cycle)
        requests = lane_requests(tag, lanes)
        issued[cycle] = dict(requests)

        # flush grants, lane requests first
        ahead = [lane_requests(tag_at(entries, lanes, cycle + k), lanes) for k in (1, 2, 3)]
        for bank, address in sorted(waiting.items()):
            free = (bank not in issued.get(cycle - 3, {})
                    and all(issued.get(cycle - k, {}).get(bank) != address for k in (1, 2, 3))
                    and bank not in requests
                    and all(later.get(bank) != address for later in ahead)
                    and bank not in ahead[2])
            if free:
                issued[cycle][bank] = address
                del waiting[bank]

        # bank-address check on the tag that is E in the next cycle
        following = tag_at(entries, lanes, cycle + 1)
        if following is not None:
            for bank, address in lane_requests(following, lanes).items():
                if (bank in issued.get(cycle - 2, {}) or issued.get(cycle - 1, {}).get(bank) == address
                        or issued[cycle].get(bank) == address):
                    raise ValueError(f"lane request to bank {bank} at {address} held in cycle {cycle + 1}")
            if following.last_of_i and waiting:
                cluster = next(iter(waiting.values()))
                raise ValueError(f"flush of cluster {cluster} still waiting in cycle {cycle + 1}")

        if tag is not None and tag.last_of_i:
            waiting = {bank: tag.i for bank in range(BANKS)}
        cycle += 1

    changes = sum(1 for before, after in zip(entries, entries[1:]) if before[0] != after[0])
    return body + I_CHANGE_CYCLES * changes, changes


def i_values(rng, lengths, pool):
    values = []
    previous = None
    for length in lengths:
        i = rng.choice([cluster for cluster in pool if cluster != previous])
        values += [i] * length
        previous = i
    return values


def random_lengths(rng, total):
    lengths = []
    while sum(lengths) < total:
        lengths.append(min(rng.randint(1, 6), total - sum(lengths)))
    return lengths


def cycles_case():
    rng = random.Random(13001)
    setup = distinct_setup(rng)
    tails = [(rng.choice(J_CLUSTERS), full_or_random_mask(rng)) for _ in range(ENTRIES)]
    pair = rng.sample(I_CLUSTERS, 2)
    patterns = [
        ("one i list", [ENTRIES], I_CLUSTERS),
        ("one-entry lists", [1] * ENTRIES, I_CLUSTERS),
        ("two-entry lists", [2] * (ENTRIES // 2), I_CLUSTERS),
        ("lists of 1 to 6 entries", random_lengths(rng, ENTRIES), I_CLUSTERS),
        ("one-entry lists alternating between two clusters", [1] * ENTRIES, pair),
        ("changes after the first entry and before the last", [1, ENTRIES - 2, 1], I_CLUSTERS),
    ]

    segments = []
    notes = [f"every segment loads the same setup, then one pair list of {ENTRIES} entries and a drain",
             f"the lists differ only in their i clusters, drawn from {I_CLUSTERS.start} to {I_CLUSTERS.stop - 1}, "
             f"while every j lies in {J_CLUSTERS.start} to {J_CLUSTERS.stop - 1}"]
    counts = set()
    for index, (name, lengths, pool) in enumerate(patterns):
        entries = [(i, j, mask) for i, (j, mask) in zip(i_values(rng, lengths, pool), tails)]
        count, changes = list_cycles(entries)
        counts.add(count)
        segments.append(setup + whole_list(entries) + nbe.drain())
        notes.append(f"segment {index}: {name}, {changes} i changes, {count} cycles from the first issued "
                     f"step to the last at N = {LANES}")
    if len(counts) != 1:
        raise AssertionError(f"cycles: the lists should issue in equal counts, got {sorted(counts)}")
    return Case("cycles", segments, notes)
