import random

from model import nbe_model as nbe
from model.cases import (Case, distinct_cluster, distinct_constants, distinct_setup, split_packets,
                         stall_entries, whole_list)

LONG_LIST = 240
SHORT_LISTS = 12
SPLIT_ENTRIES = 120


def stall_burst_case():
    rng = random.Random(9001)
    beats = distinct_setup(rng)

    # one long list keeps the pair FIFO full
    first = stall_entries(rng, LONG_LIST)
    beats += whole_list(first)

    # short lists, each behind a barrier
    short = 0
    for _ in range(SHORT_LISTS):
        if rng.random() < 0.5:
            beats += distinct_constants(rng)
        else:
            beats += nbe.coordinate_load(rng.randrange(nbe.CLUSTERS), [distinct_cluster(rng)])
        entries = stall_entries(rng, rng.randint(1, 10))
        beats += whole_list(entries)
        short += len(entries)
    beats += nbe.drain()

    second = stall_entries(rng, SPLIT_ENTRIES)
    beats += split_packets(rng, second) + nbe.drain()

    notes = [f"{len(first)} entries in one packet",
             f"{SHORT_LISTS} short packets of {short} entries, each behind a constants packet or a "
             "one-cluster coordinate load, then a drain",
             f"{len(second)} entries split over packets, drain"]
    return Case("stall_burst", [beats], notes, distinct=True)
