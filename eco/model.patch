diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -6,6 +6,7 @@
 from pathlib import Path
 
 from model import nbe_model as nbe
+from model import saturation
 from model import waterbox
 
 CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -23,6 +24,7 @@
     segments: list
     notes: list = field(default_factory=list)
     distinct: bool = False
+    saturating: tuple = ()
 
 
 def entries_to_slots(entries):
@@ -352,8 +354,9 @@
     entries.append((3, 7, 0xFFFF))
     beats += whole_list(entries) + nbe.drain() + nbe.drain()
     notes = [f"{len(entries)} one-entry i lists (c, c + 1) and (3, 7), so every force word is nonzero",
-             "a second drain follows at once and returns zero words"]
-    return Case("drain", [beats], notes, distinct=True)
+             "a second drain follows at once and returns zero words",
+             "segment 1 ends with saturating entries and two drains back to back, reporting set and clear"]
+    return Case("drain", [beats, saturation.drain_saturation()], notes, distinct=True, saturating=(1,))
 
 
 # steps
@@ -385,8 +388,10 @@
     beats += nbe.drain()
     notes = ["step 1 reloads clusters 40 and 60 between lists that start on them",
              "step 2 starts with a 256-beat coordinate load behind the first drain",
-             "step 3 is a pair list directly behind the second drain, led by (251, 255), which adds to the drain's last word"]
-    return Case("steps", [beats], notes)
+             "step 3 is a pair list directly behind the second drain, led by (251, 255), which adds to the drain's last word",
+             "segment 1 has five drains, reporting clear, set, set, clear, clear; the lists behind the first two drains "
+             "start with saturating entries, which run while word 1,023 waits at the port"]
+    return Case("steps", [beats, saturation.steps_saturation()], notes)
 
 
 # edge cases of the packet rules and the arithmetic
@@ -543,8 +548,11 @@
 
 def edges_case():
     rng = random.Random(6001)
-    notes = ["segment 0 covers the packet rules, segment 1 the arithmetic limits"]
-    return Case("edges", [edges_packets(rng), edges_arithmetic(rng)], notes)
+    notes = ["segment 0 covers the packet rules, segment 1 the arithmetic limits",
+             "segment 2 covers the saturation report: pairs with T = 0 (clear), RNE(T, 20) = 2^23 in full mode "
+             "(set), a drain alone (clear), the tie 2^23 - 1/2 in exclusion mode (set), 2^23 - 1, -2^23 and the "
+             "tie -2^23 - 1/2 (clear), -2^23 - 1 (set), pair (3, 3) alone (set) and a drain alone (clear)"]
+    return Case("edges", [edges_packets(rng), edges_arithmetic(rng), saturation.edges_saturation(rng)], notes)
 
 
 # reset between segments
@@ -577,12 +585,16 @@
     entries = [(rng.randrange(nbe.CLUSTERS), rng.randrange(nbe.CLUSTERS), full_or_random_mask(rng))
                for _ in range(150)]
     segments.append(beats + split_packets(rng, entries) + nbe.drain())
+    segments += saturation.reset_saturation()
 
     notes = ["segment 0 loads clusters 0 to 7 only",
              "segment 1 sends no constants, so rc2 is zero and every word is zero",
              "segment 2 is a drain alone",
              "segment 3 loads clusters 252 to 3, wrapping",
-             "segment 4 is a full step of 150 entries"]
+             "segment 4 is a full step of 150 entries",
+             f"segment 5 is a list of {saturation.MID_STEP_ENTRIES} saturating entries without a drain, "
+             "always cut in mid-step",
+             "segment 6 starts with a drain (clear), then a step without saturation (clear) and one with (set)"]
     return Case("reset", segments, notes)
 
 
@@ -625,6 +637,8 @@
 
 def check_distinct(case):
     for index, beats in enumerate(case.segments):
+        if index in case.saturating:
+            continue
         engine = nbe.Engine()
         forces = {}
 
@@ -649,11 +663,12 @@
     entries: int
     inside: int
     saturated: int
+    reports: int
 
 
 def evaluate(case):
     expected = []
-    entries = inside = saturated = 0
+    entries = inside = saturated = reports = 0
     for beats in case.segments:
         engine = nbe.Engine()
         words = engine.run(beats)
@@ -661,9 +676,10 @@
         entries += engine.entries
         inside += engine.pairs_inside
         saturated += engine.pairs_saturated
+        reports += engine.drains_saturated
     if case.distinct:
         check_distinct(case)
-    return CaseResult(case, expected, entries, inside, saturated)
+    return CaseResult(case, expected, entries, inside, saturated, reports)
 
 
 def write_case(result, directory):
@@ -681,7 +697,8 @@
              f"beats = {beats}",
              f"expected force words = {words}",
              f"entries evaluated = {result.entries}",
-             f"atom pairs inside the cutoff = {result.inside}, scalar saturated = {result.saturated}"]
+             f"atom pairs inside the cutoff = {result.inside}, scalar saturated = {result.saturated}",
+             f"drains = {words // nbe.ATOMS}, saturation reported = {result.reports}"]
     (folder / "notes.txt").write_text("\n".join(lines + case.notes) + "\n")
     return beats, words
 
@@ -720,7 +737,7 @@
     engine.pair_hook = hook
     words = engine.run(box.setup_beats() + whole_list(box.entries) + nbe.drain())
     for atom, word in enumerate(words):
-        fx, fy, fz, _ = nbe.unpack_force(word)
+        fx, fy, fz, _, _ = nbe.unpack_force(word)
         fixed_atoms[atom] = waterbox.fixed_to_physical((fx, fy, fz), scales)
 
     # the error is taken against the sum of the terms' magnitudes, so a pair
diff -ruN a/model/nbe_model.py b/model/nbe_model.py
--- a/model/nbe_model.py
+++ b/model/nbe_model.py
@@ -165,15 +165,17 @@
 
 # force word
 
-def pack_force(fx, fy, fz, last=False):
-    return unsigned(fx, 40) | unsigned(fy, 40) << 40 | unsigned(fz, 40) << 80 | int(last) << 127
+def pack_force(fx, fy, fz, last=False, saturated=False):
+    return (unsigned(fx, 40) | unsigned(fy, 40) << 40 | unsigned(fz, 40) << 80
+            | int(saturated) << 126 | int(last) << 127)
 
 
 def unpack_force(word):
     return (signed(field(word, 39, 0), 40),
             signed(field(word, 79, 40), 40),
             signed(field(word, 119, 80), 40),
-            bool(field(word, 127, 127)))
+            bool(field(word, 127, 127)),
+            bool(field(word, 126, 126)))
 
 
 # packets
@@ -320,6 +322,8 @@
         self.entries = 0
         self.pairs_inside = 0
         self.pairs_saturated = 0
+        self.saturation_seen = False
+        self.drains_saturated = 0
         self.pair_hook = None
 
     def run(self, beats):
@@ -370,6 +374,7 @@
                 if mode != MODE_NONE and result.inside:
                     self.pairs_inside += 1
                     self.pairs_saturated += result.saturated
+                    self.saturation_seen |= result.saturated
                 if self.pair_hook is not None:
                     self.pair_hook(i, a, j, b, mode, result)
                 force_i = self.force[SLOTS * i + a]
@@ -378,11 +383,15 @@
                     force_i[axis] = (force_i[axis] + result.force[axis]) & MASK40
                     force_j[axis] = (force_j[axis] - result.force[axis]) & MASK40
 
+    # the report covers the entries since the previous drain or reset
     def drain(self):
         words = []
         for atom, force in enumerate(self.force):
-            words.append(pack_force(*force, last=atom == ATOMS - 1))
+            last = atom == ATOMS - 1
+            words.append(pack_force(*force, last=last, saturated=last and self.saturation_seen))
+        self.drains_saturated += self.saturation_seen
         self.force = [[0, 0, 0] for _ in range(ATOMS)]
+        self.saturation_seen = False
         return words
 
 
diff -ruN a/model/release_diff.py b/model/release_diff.py
--- a/model/release_diff.py
+++ b/model/release_diff.py
@@ -0,0 +1,68 @@
+import sys
+from pathlib import Path
+
+from model import nbe_model as nbe
+
+SATURATED = 1 << 126
+
+
+def segments(path):
+    lines = path.read_text().split()
+    result = [[]]
+    for line in lines:
+        kind = int(line[:4], 16)
+        if kind == nbe.KIND_END_OF_FILE:
+            break
+        if kind == nbe.KIND_END_OF_SEGMENT:
+            result.append([])
+        else:
+            result[-1].append(int(line[4:], 16))
+    return result
+
+
+def compare(old_folder, new_folder):
+    """Problems found in one case, where the new case keeps the old segments."""
+    problems = []
+    old_beats = segments(old_folder / "beats.hex")
+    new_beats = segments(new_folder / "beats.hex")
+    old_words = segments(old_folder / "expect.hex")
+    new_words = segments(new_folder / "expect.hex")
+    if new_beats[:len(old_beats)] != old_beats:
+        problems.append("the 1.0 segments' beats changed")
+    if len(new_words) < len(old_words):
+        return problems + ["segments were removed"]
+    for index, (old, new) in enumerate(zip(old_words, new_words)):
+        if len(old) != len(new):
+            problems.append(f"segment {index} has {len(new)} words, 1.0 had {len(old)}")
+            continue
+        for position, (before, after) in enumerate(zip(old, new)):
+            change = before ^ after
+            last = position % nbe.ATOMS == nbe.ATOMS - 1
+            if change and (change != SATURATED or not last):
+                problems.append(f"segment {index} word {position} changed by {change:032x}")
+    return problems
+
+
+def main():
+    old_root, new_root = Path(sys.argv[1]), Path(sys.argv[2])
+    failed = False
+    for old_folder in sorted(path for path in old_root.iterdir() if path.is_dir()):
+        new_folder = new_root / old_folder.name
+        if not new_folder.is_dir():
+            print(f"{old_folder.name}: missing in {new_root}")
+            failed = True
+            continue
+        problems = compare(old_folder, new_folder)
+        reports = sum(word >> 126 & 1 for segment in segments(new_folder / "expect.hex") for word in segment)
+        added = len(segments(new_folder / "expect.hex")) - len(segments(old_folder / "expect.hex"))
+        print(f"{old_folder.name:<14} {'differs' if problems else 'same apart from bit 126'}, "
+              f"{added} segments added, {reports} drains report saturation")
+        for problem in problems[:8]:
+            print(f"  {problem}")
+        failed |= bool(problems)
+    print("RELEASE DIFF FAIL" if failed else "RELEASE DIFF PASS")
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/model/saturation.py b/model/saturation.py
--- a/model/saturation.py
+++ b/model/saturation.py
@@ -0,0 +1,291 @@
+import random
+
+from model import nbe_model as nbe
+
+# A pair saturates when |RNE(T, 20)| reaches 2^23, that is when |T| is
+# about 2^43. The Coulomb term reaches it alone: |qq| up to 2^22 and Fc up
+# to 2^23. Hot atoms carry |q| of 1,800 or more, so two of them give
+# |qq| >= 3.24e6, and with Fc and k_excl above 2^22 every hot-hot pair
+# saturates in full and in exclusion mode. Cold atoms carry |q| <= 300 and
+# s6, s12 <= 255, so a cold pair stays below 2^23 * 300 * 2,047 = 5.2e12.
+HOT_CHARGE = (1800, 2047)
+COLD_CHARGE = 300
+COLD_PARAMETER = 255
+VALUE_FLOOR = 1 << 22
+VALUE_SPAN = 1 << 20
+SATURATION_SHIFT = 24
+
+LIMIT = 1 << 23
+
+
+def slots_of(entries):
+    return [nbe.pack_entry(i, j, mask) for i, j, mask in entries]
+
+
+def whole_list(entries):
+    return nbe.pair_list(slots_of(entries))
+
+
+def place(x, y, z, q=0, s6=0, s12=0):
+    return nbe.Atom(x & nbe.MASK32, y & nbe.MASK32, z & nbe.MASK32, q, s6, s12)
+
+
+# hot and cold world
+
+def hot_atom(rng):
+    sign = rng.choice([-1, 1])
+    return nbe.Atom(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
+                    sign * rng.randint(*HOT_CHARGE), rng.randint(0, COLD_PARAMETER), rng.randint(0, COLD_PARAMETER))
+
+
+def cold_atom(rng):
+    return nbe.Atom(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
+                    rng.randint(-COLD_CHARGE, COLD_CHARGE), rng.randint(0, COLD_PARAMETER),
+                    rng.randint(0, COLD_PARAMETER))
+
+
+def world_cluster(rng, hot_slots):
+    return tuple(hot_atom(rng) if slot in hot_slots else cold_atom(rng) for slot in range(nbe.SLOTS))
+
+
+def world_table(rng):
+    def small():
+        return rng.randint(-(1 << 16), 1 << 16)
+
+    def slope():
+        return rng.randint(-(1 << 14), 1 << 14)
+    return [nbe.TableWord(small(), slope(), small(), slope(),
+                          VALUE_FLOOR + rng.randrange(VALUE_SPAN), slope(), rng.getrandbits(8))
+            for _ in range(nbe.SEGMENTS)]
+
+
+def world_constants(rng):
+    return nbe.constants(nbe.MASK32, VALUE_FLOOR + rng.randrange(VALUE_SPAN), SATURATION_SHIFT)
+
+
+class World:
+    """Clusters 0 to count - 1, every fourth of them hot in all slots."""
+
+    def __init__(self, rng, first, count):
+        self.rng = rng
+        self.ids = [(first + k) % nbe.CLUSTERS for k in range(count)]
+        self.hot = [c for index, c in enumerate(self.ids) if index % 4 == 0]
+        self.cold = [c for c in self.ids if c not in self.hot]
+        self.clusters = [world_cluster(rng, range(nbe.SLOTS) if c in self.hot else ()) for c in self.ids]
+
+    def setup(self):
+        beats = nbe.table_write(0, world_table(self.rng))
+        beats += nbe.coordinate_load(self.ids[0], self.clusters)
+        beats += world_constants(self.rng)
+        return beats
+
+    def mask(self):
+        return self.rng.choice([0xFFFF, 0xFFFF, 0x0000, self.rng.getrandbits(16)])
+
+    def cold_entries(self, count):
+        # at most one side hot, so no pair saturates
+        entries = []
+        while len(entries) < count:
+            i = self.rng.choice(self.ids)
+            pool = self.cold if i in self.hot else self.ids
+            for _ in range(self.rng.randint(1, 4)):
+                entries.append((i, self.rng.choice(pool), self.mask()))
+        return entries[:count]
+
+    def hot_entries(self, count):
+        # both sides hot, self entries included: every pair but mode none saturates
+        entries = []
+        while len(entries) < count:
+            i = self.rng.choice(self.hot)
+            for _ in range(self.rng.randint(1, 3)):
+                entries.append((i, self.rng.choice(self.hot), self.mask()))
+        return entries[:count]
+
+
+def reports(beats):
+    """Bit 126 of every word 1,023 that the stream returns, in order."""
+    engine = nbe.Engine()
+    words = engine.run(beats)
+    return [bool(words[k] >> 126 & 1) for k in range(nbe.ATOMS - 1, len(words), nbe.ATOMS)]
+
+
+def expect_reports(beats, wanted, what):
+    got = reports(beats)
+    if got != wanted:
+        raise AssertionError(f"{what}: drains report {got}, the case is built for {wanted}")
+
+
+# edges: saturation limits and pairs with T = 0
+
+def tie_charges():
+    # (2^24 - 1) * 2^19 and (2^24 + 1) * 2^19 as q_i * q_j * k_excl, so that
+    # T / 2^20 is 2^23 - 1/2 and -(2^23 + 1/2), both ties
+    return [(1365, 1536, 4097 << 10), (1552, -1028, 673 << 13)]
+
+
+def edges_saturation(rng):
+    beats = []
+    flat = nbe.TableWord(0, 0, 0, 0, LIMIT - 1, 0)
+
+    # pairs with T = 0 although their operands would saturate: self pairs
+    # a >= b, pairs at or beyond rc2, and pairs past segment 255
+    apart = [place(k << 18, 0, 0, 2047) for k in range(nbe.SLOTS)]
+    far = [place(k << 18, 3 << 20, 0, -2047, 1023, 1023) for k in range(nbe.SLOTS)]
+    beats += nbe.table_write(0, [flat] * nbe.SEGMENTS)
+    beats += nbe.coordinate_load(0, [tuple(apart), tuple(far)])
+    beats += nbe.constants(1, LIMIT - 1, SATURATION_SHIFT)
+    beats += whole_list([(0, 0, 0x0000), (0, 0, 0xFFFF), (0, 1, 0x0000), (1, 0, 0xFFFF), (1, 1, 0x5A5A)])
+    beats += nbe.constants(nbe.MASK32, LIMIT - 1, 0)
+    beats += whole_list([(0, 1, 0x0000), (1, 0, 0xFFFF)])
+    beats += nbe.drain()
+    wanted = [False]
+
+    # qq = 2^20 and Fc = 2^23 at r2 = 1 and shift 1, where frac = 1/2
+    # and a slope of 2 adds one: RNE(T, 20) = 2^23
+    def one_pair(index, q_i, q_j, table_word, k_excl=0, mask=0xFFFF, shift=1):
+        cluster_i = [place(0, 0, 0)] * 3 + [place(1 << 16, 0, 0, q_i)]
+        cluster_j = [place(0, 0, 0)] * 3 + [place(0, 0, 0, q_j)]
+        packet = nbe.table_write(0, [table_word] * 4)
+        packet += nbe.coordinate_load(index, [tuple(cluster_i), tuple(cluster_j)])
+        packet += nbe.constants(nbe.MASK32, k_excl, shift)
+        packet += whole_list([(index, index + 1, mask)])
+        return packet
+
+    beats += one_pair(4, 1024, 1024, nbe.TableWord(0, 0, 0, 0, LIMIT - 1, 2))
+    beats += nbe.drain()
+    beats += nbe.drain()
+    wanted += [True, False]
+
+    (q_i, q_j, k_excl), (q_n, q_m, k_negative) = tie_charges()
+    beats += one_pair(6, q_i, q_j, flat, k_excl, 0x0000)
+    beats += nbe.drain()
+    wanted += [True]
+
+    # just inside: 2^23 - 1, -2^23 and the negative tie, which rounds to -2^23
+    beats += one_pair(8, 1024, 1024, flat)
+    beats += one_pair(10, 1024, -1024, nbe.TableWord(0, 0, 0, 0, LIMIT - 1, 2))
+    beats += one_pair(12, q_n, q_m, flat, k_negative, 0x0000)
+    beats += nbe.drain()
+    wanted += [False]
+
+    beats += one_pair(14, 1024, -1024, nbe.TableWord(0, 0, 0, 0, LIMIT - 1, 4))
+    beats += nbe.drain()
+    wanted += [True]
+
+    # one pair of sixteen, (3, 3) in the last step of the entry, then a drain
+    # behind it with nothing new
+    hot_last = [tuple(cold_atom(rng) for _ in range(3)) + (hot_atom(rng),) for _ in range(2)]
+    beats += nbe.table_write(0, world_table(rng))
+    beats += nbe.coordinate_load(16, hot_last)
+    beats += world_constants(rng)
+    beats += whole_list([(16, 17, 0xFFFF)])
+    beats += nbe.drain()
+    beats += nbe.drain()
+    wanted += [True, False]
+
+    expect_reports(beats, wanted, "edges saturation segment")
+    return beats
+
+
+# steps: word 1,023 held at the port while the next list runs
+
+def steps_saturation():
+    rng = random.Random(5101)
+    world = World(rng, 100, 32)
+    beats = world.setup()
+    leading = 12
+    beats += whole_list(world.cold_entries(40)) + nbe.drain()
+    beats += whole_list(world.hot_entries(leading) + world.cold_entries(30)) + nbe.drain()
+    beats += whole_list(world.hot_entries(leading // 3) + world.cold_entries(10)) + nbe.drain()
+    beats += whole_list(world.cold_entries(40)) + nbe.drain()
+    beats += nbe.drain()
+    expect_reports(beats, [False, True, True, False, False], "steps saturation segment")
+    return beats
+
+
+# reset: a step cut while saturating pairs run, then a drain at once
+
+MID_STEP_ENTRIES = 64
+
+
+def reset_saturation():
+    rng = random.Random(7101)
+    world = World(rng, 200, 8)
+    cut = world.setup() + whole_list(world.hot_entries(MID_STEP_ENTRIES))
+
+    after = nbe.drain()
+    world = World(rng, 40, 8)
+    after += world.setup()
+    after += whole_list(world.cold_entries(30)) + nbe.drain()
+    after += whole_list(world.cold_entries(10) + world.hot_entries(4) + world.cold_entries(10)) + nbe.drain()
+    expect_reports(after, [False, False, True], "reset saturation segment")
+    return [cut, after]
+
+
+# stall bursts: saturating runs inside lists with bank conflicts
+
+BURST_PATTERN = [True, False, True, False, True, True, False, True]
+
+
+def stall_burst_saturation():
+    rng = random.Random(9101)
+    world = World(rng, 64, 32)
+    beats = world.setup()
+    for hot in BURST_PATTERN:
+        entries = world.cold_entries(rng.randint(10, 30))
+        if hot:
+            entries += world.hot_entries(rng.randint(4, 8)) + world.cold_entries(rng.randint(0, 10))
+        position = 0
+        while position < len(entries):
+            size = rng.randint(1, 24)
+            beats += whole_list(entries[position:position + size])
+            position += size
+        beats += nbe.drain()
+    expect_reports(beats, BURST_PATTERN, "stall-burst saturation segment")
+    return beats
+
+
+# stall burst: a list in which every pair saturates, cut by a reset with the
+# front end held, then a drain alone
+
+HELD_CHARGES = (1536, 1024)
+HELD_K_EXCL = 5592405
+HELD_FIRST = 128
+HELD_CLUSTERS = 8
+
+
+def held_reset_saturation():
+    # qq * k_excl = (2^24 - 1) * 2^19, the tie that rounds up to 2^23, so
+    # every exclusion pair saturates wherever its atoms lie
+    rng = random.Random(9201)
+    i_ids = [HELD_FIRST + k for k in range(HELD_CLUSTERS)]
+    j_ids = [HELD_FIRST + HELD_CLUSTERS + k for k in range(HELD_CLUSTERS)]
+    clusters = [tuple(place(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), charge)
+                      for _ in range(nbe.SLOTS))
+                for charge in [HELD_CHARGES[0]] * HELD_CLUSTERS + [HELD_CHARGES[1]] * HELD_CLUSTERS]
+    entries = [(i, j, 0x0000) for i in i_ids for j in j_ids]
+
+    cut = nbe.table_write(0, world_table(rng))
+    cut += nbe.coordinate_load(HELD_FIRST, clusters)
+    cut += nbe.constants(nbe.MASK32, HELD_K_EXCL, SATURATION_SHIFT)
+    cut += whole_list(entries)
+    engine = nbe.Engine()
+    engine.run(cut)
+    if engine.pairs_saturated != nbe.SLOTS * nbe.SLOTS * len(entries):
+        raise AssertionError(f"held reset segment: {engine.pairs_saturated} of "
+                             f"{nbe.SLOTS * nbe.SLOTS * len(entries)} pairs saturate")
+
+    after = nbe.drain()
+    expect_reports(after, [False], "held reset drain")
+    return [cut, after]
+
+
+# drain: two drains back to back behind saturating entries
+
+def drain_saturation():
+    rng = random.Random(4101)
+    world = World(rng, 0, 16)
+    beats = world.setup()
+    beats += whole_list(world.cold_entries(30) + world.hot_entries(8)) + nbe.drain() + nbe.drain()
+    expect_reports(beats, [True, False], "drain saturation segment")
+    return beats
diff -ruN a/model/stall_burst.py b/model/stall_burst.py
--- a/model/stall_burst.py
+++ b/model/stall_burst.py
@@ -3,6 +3,8 @@
 from model import nbe_model as nbe
 from model.cases import (Case, distinct_cluster, distinct_constants, distinct_setup, split_packets,
                          stall_entries, whole_list)
+from model.saturation import (BURST_PATTERN, HELD_CLUSTERS, HELD_FIRST, held_reset_saturation,
+                              stall_burst_saturation)
 
 LONG_LIST = 240
 SHORT_LISTS = 12
@@ -35,5 +37,13 @@
     notes = [f"{len(first)} entries in one packet",
              f"{SHORT_LISTS} short packets of {short} entries, each behind a constants packet or a "
              "one-cluster coordinate load, then a drain",
-             f"{len(second)} entries split over packets, drain"]
-    return Case("stall_burst", [beats], notes, distinct=True)
+             f"{len(second)} entries split over packets, drain",
+             f"segment 1 has saturating runs of entries ahead of drains {[k for k, hot in enumerate(BURST_PATTERN) if hot]}"
+             f" of {len(BURST_PATTERN)}",
+             f"segment 2 is a list of {HELD_CLUSTERS * HELD_CLUSTERS} exclusion entries, i from clusters "
+             f"{HELD_FIRST} to {HELD_FIRST + HELD_CLUSTERS - 1} and j from {HELD_FIRST + HELD_CLUSTERS} to "
+             f"{HELD_FIRST + 2 * HELD_CLUSTERS - 1}, in which every pair saturates, with no drain, so it is "
+             "always cut in mid-step",
+             "segment 3 is a drain alone (clear)"]
+    segments = [beats, stall_burst_saturation()] + held_reset_saturation()
+    return Case("stall_burst", segments, notes, distinct=True, saturating=(1, 2))
