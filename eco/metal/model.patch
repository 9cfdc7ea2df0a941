diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -5,6 +5,7 @@
 from dataclasses import dataclass, field
 from pathlib import Path
 
+from model import discard
 from model import nbe_model as nbe
 from model import saturation
 from model import waterbox
@@ -633,6 +634,12 @@
     return Case("fifo_full", [beats], notes, distinct=True)
 
 
+# discard report
+
+def discard_case():
+    return Case("discard", discard.discard_segments(), discard.NOTES)
+
+
 # checks and output
 
 def check_distinct(case):
@@ -664,11 +671,12 @@
     inside: int
     saturated: int
     reports: int
+    discards: int
 
 
 def evaluate(case):
     expected = []
-    entries = inside = saturated = reports = 0
+    entries = inside = saturated = reports = discards = 0
     for beats in case.segments:
         engine = nbe.Engine()
         words = engine.run(beats)
@@ -677,9 +685,10 @@
         inside += engine.pairs_inside
         saturated += engine.pairs_saturated
         reports += engine.drains_saturated
+        discards += engine.drains_discarded
     if case.distinct:
         check_distinct(case)
-    return CaseResult(case, expected, entries, inside, saturated, reports)
+    return CaseResult(case, expected, entries, inside, saturated, reports, discards)
 
 
 def write_case(result, directory):
@@ -698,7 +707,8 @@
              f"expected force words = {words}",
              f"entries evaluated = {result.entries}",
              f"atom pairs inside the cutoff = {result.inside}, scalar saturated = {result.saturated}",
-             f"drains = {words // nbe.ATOMS}, saturation reported = {result.reports}"]
+             f"drains = {words // nbe.ATOMS}, saturation reported = {result.reports}, "
+             f"discard reported = {result.discards}"]
     (folder / "notes.txt").write_text("\n".join(lines + case.notes) + "\n")
     return beats, words
 
@@ -709,7 +719,7 @@
     from model.cycles import cycles_case
     return [workload_case(box), waterbox_full_case(box), random_case(), stall_case(), drain_case(),
             steps_case(), edges_case(), reset_case(), fifo_full_case(), stall_burst_case(),
-            cycles_case()]
+            cycles_case(), discard_case()]
 
 
 # floating-point check of the water box
@@ -785,7 +795,7 @@
         result = evaluate(case)
         beats, words = write_case(result, arguments.out)
         print(f"{case.name:<14} beats {beats:6d}  words {words:6d}  entries {result.entries:6d}"
-              f"  saturated {result.saturated}")
+              f"  saturated {result.saturated}  discard reports {result.discards}")
     return 0
 
 
diff -ruN a/model/discard.py b/model/discard.py
--- a/model/discard.py
+++ b/model/discard.py
@@ -0,0 +1,118 @@
+import random
+
+from model import nbe_model as nbe
+
+UNKNOWN_OPCODES = [0] + list(range(6, 16))
+
+# The testbench times segments 5, 6, 9, 11, 13, 15, 17, 19, 21, 23 and 24
+# by their index, so a segment added or moved here must be matched there.
+TAKE_CYCLES = (0, 1, 2, 3)
+
+# The testbench cuts at most nine beats into the payload, and the port can
+# take six more before the reset reaches the parser, so the parser is still
+# skipping the packet then.
+CUT_PAYLOAD = 16
+
+
+def junk(rng, count):
+    return [rng.getrandbits(512) for _ in range(count)]
+
+
+def header_like(rng):
+    """Payload beats whose low bits read as headers of every kind."""
+    return [nbe.header(6, 0, ignored=rng.getrandbits(512)),
+            nbe.drain()[0],
+            nbe.header(nbe.OP_PAIR_LIST, 1, 1),
+            nbe.header(nbe.OP_COORDINATES, 0),
+            nbe.header(13, 2),
+            nbe.header(0, 0)]
+
+
+def header_cluster(rng):
+    # atom 0's x sets bits [3:0] of the beat, here an unknown opcode
+    atoms = [nbe.Atom(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)) for _ in range(nbe.SLOTS)]
+    first = atoms[0]
+    atoms[0] = nbe.Atom(first.x & ~0xF | 6, first.y, first.z)
+    return tuple(atoms)
+
+
+def discard_segments():
+    rng = random.Random(13001)
+    drain = nbe.drain
+    unknown = nbe.unknown
+    segments = []
+
+    # 0, 1: ahead of a drain, bare and behind three payload beats
+    segments.append(unknown(6) + drain())
+    segments.append(unknown(9, junk(rng, 3)) + drain())
+
+    # 2: behind a drain, parsed while it runs
+    segments.append(drain() + unknown(10) + nbe.constants(1 << 20, 0, 24) + drain())
+
+    # 3, 4: drains back to back, with and without a packet between
+    segments.append(unknown(11) + drain() + unknown(0) + drain() + drain())
+    segments.append(drain() + drain() + unknown(13, junk(rng, 1)) + drain())
+
+    # 5, 6: word 1,023 held at the port while later packets arrive
+    segments.append(drain() + unknown(14) + unknown(0, junk(rng, 2)) + drain() + drain())
+    segments.append(unknown(8) + drain() + drain())
+
+    # 7: every unknown opcode, then a drain alone
+    beats = []
+    for index, opcode in enumerate(UNKNOWN_OPCODES):
+        beats += unknown(opcode, junk(rng, index % 2)) + drain()
+    segments.append(beats + drain())
+
+    # 8: payload beats that read as headers
+    beats = unknown(11, header_like(rng)) + drain()
+    beats += nbe.coordinate_load(0, [header_cluster(rng) for _ in range(8)])
+    beats += nbe.constants(0, 0, 24, [nbe.header(7, 0)])
+    beats += nbe.pair_list([nbe.pack_entry(6, 7, 0xFFFF)])
+    beats += drain([nbe.header(9, 0)]) + drain()
+    segments.append(beats)
+
+    # 9: in_valid bubbles inside the payload
+    segments.append(unknown(12, junk(rng, 5)) + drain() + drain())
+
+    # 10: drains with payload beats
+    segments.append(drain([nbe.header(6, 0), rng.getrandbits(512)]) + unknown(13)
+                    + drain([nbe.header(9, 0)]) + drain())
+
+    # 11 to 14: resets in mid-packet, each followed by a segment of its own
+    segments.append(unknown(6) + unknown(7, junk(rng, CUT_PAYLOAD)) + drain())
+    segments.append(drain())
+    segments.append(drain() + unknown(14, junk(rng, CUT_PAYLOAD)) + drain())
+    segments.append(unknown(15) + drain() + drain())
+
+    # 15 to 22: an unknown header taken in cycle 0 to 3 of a reset, then a drain alone
+    for cycle in TAKE_CYCLES:
+        before = unknown(9) if cycle == 3 else []
+        segments.append(before + unknown(6 + cycle))
+        segments.append(drain())
+
+    # 23, 24: as 5 and 6, with word 1,023 held in the queue behind word 1,020
+    segments.append(drain() + unknown(0) + unknown(15, junk(rng, 1)) + drain() + drain())
+    segments.append(unknown(7) + drain() + drain())
+    return segments
+
+
+NOTES = [
+    "segments 0 and 1 put an unknown packet just ahead of a drain (set), bare and with three payload beats",
+    "segment 2 has an unknown packet just behind a drain, parsed while it runs (clear, set)",
+    "segment 3 has drains back to back with an unknown packet between and with none (set, set, clear)",
+    "segment 4 has drains back to back with nothing between, then an unknown packet (clear, clear, set)",
+    "segment 5 holds word 1,023 of its first drain (clear) at the port while two unknown packets and the "
+    "next drain (set) arrive, then a drain alone (clear)",
+    "segment 6 holds word 1,023 of its first drain (set) at the port while the next drain (clear) arrives",
+    "segment 7 has each unknown opcode ahead of a drain (set), then a drain alone (clear)",
+    "segment 8 has payload beats that read as headers in an unknown packet (set), then in a coordinate load, "
+    "a constants packet, a pair list and a drain (clear, clear)",
+    "segment 9 has in_valid bubbles inside an unknown packet's payload (set, clear)",
+    "segment 10 has drains with payload beats around an unknown packet (clear, set, clear)",
+    "segments 11 and 13 are cut by a reset inside an unknown packet's payload",
+    "segment 12 is a drain alone (clear), and segment 14 starts with an unknown header (set, clear)",
+    "segments 15, 17, 19 and 21 end with an unknown header taken in cycle 0, 1, 2 and 3 of a reset, "
+    "and each is followed by a drain alone (clear)",
+    "segments 23 and 24 repeat 5 and 6 with word 1,023 held in the output queue behind word 1,020 "
+    "(clear, set, clear and set, clear)",
+]
diff -ruN a/model/nbe_model.py b/model/nbe_model.py
--- a/model/nbe_model.py
+++ b/model/nbe_model.py
@@ -165,9 +165,9 @@
 
 # force word
 
-def pack_force(fx, fy, fz, last=False, saturated=False):
+def pack_force(fx, fy, fz, last=False, saturated=False, discarded=False):
     return (unsigned(fx, 40) | unsigned(fy, 40) << 40 | unsigned(fz, 40) << 80
-            | int(saturated) << 126 | int(last) << 127)
+            | int(discarded) << 125 | int(saturated) << 126 | int(last) << 127)
 
 
 def unpack_force(word):
@@ -324,6 +324,9 @@
         self.pairs_saturated = 0
         self.saturation_seen = False
         self.drains_saturated = 0
+        self.discard_seen = False
+        self.packets_discarded = 0
+        self.drains_discarded = 0
         self.pair_hook = None
 
     def run(self, beats):
@@ -358,6 +361,9 @@
                 self.shift = field(head, 92, 88)
             elif opcode == OP_DRAIN:
                 words.extend(self.drain())
+            else:
+                self.discard_seen = True
+                self.packets_discarded += 1
         return words
 
     def evaluate(self, i, j, mask):
@@ -383,15 +389,18 @@
                     force_i[axis] = (force_i[axis] + result.force[axis]) & MASK40
                     force_j[axis] = (force_j[axis] - result.force[axis]) & MASK40
 
-    # the report covers the entries since the previous drain or reset
+    # both reports cover the packets since the previous drain or reset
     def drain(self):
         words = []
         for atom, force in enumerate(self.force):
             last = atom == ATOMS - 1
-            words.append(pack_force(*force, last=last, saturated=last and self.saturation_seen))
+            words.append(pack_force(*force, last=last, saturated=last and self.saturation_seen,
+                                    discarded=last and self.discard_seen))
         self.drains_saturated += self.saturation_seen
+        self.drains_discarded += self.discard_seen
         self.force = [[0, 0, 0] for _ in range(ATOMS)]
         self.saturation_seen = False
+        self.discard_seen = False
         return words
 
 
diff -ruN a/model/release_diff.py b/model/release_diff.py
--- a/model/release_diff.py
+++ b/model/release_diff.py
@@ -1,10 +1,9 @@
+import argparse
 import sys
 from pathlib import Path
 
 from model import nbe_model as nbe
 
-SATURATED = 1 << 126
-
 
 def segments(path):
     lines = path.read_text().split()
@@ -20,46 +19,60 @@
     return result
 
 
-def compare(old_folder, new_folder):
-    """Problems found in one case, where the new case keeps the old segments."""
+def compare(old_folder, new_folder, bit=126):
+    """Problems found in one case, where the new case keeps the old segments,
+    and the count of words in which the bit changed."""
     problems = []
+    changed = 0
     old_beats = segments(old_folder / "beats.hex")
     new_beats = segments(new_folder / "beats.hex")
     old_words = segments(old_folder / "expect.hex")
     new_words = segments(new_folder / "expect.hex")
     if new_beats[:len(old_beats)] != old_beats:
-        problems.append("the 1.0 segments' beats changed")
+        problems.append("the earlier release's beats changed")
     if len(new_words) < len(old_words):
-        return problems + ["segments were removed"]
+        return problems + ["segments were removed"], changed
     for index, (old, new) in enumerate(zip(old_words, new_words)):
         if len(old) != len(new):
-            problems.append(f"segment {index} has {len(new)} words, 1.0 had {len(old)}")
+            problems.append(f"segment {index} has {len(new)} words, the earlier release had {len(old)}")
             continue
         for position, (before, after) in enumerate(zip(old, new)):
             change = before ^ after
             last = position % nbe.ATOMS == nbe.ATOMS - 1
-            if change and (change != SATURATED or not last):
+            if change and (change != 1 << bit or not last):
                 problems.append(f"segment {index} word {position} changed by {change:032x}")
-    return problems
+            elif change:
+                changed += 1
+    return problems, changed
 
 
 def main():
-    old_root, new_root = Path(sys.argv[1]), Path(sys.argv[2])
+    parser = argparse.ArgumentParser(prog="python3 -m model.release_diff")
+    parser.add_argument("old", type=Path)
+    parser.add_argument("new", type=Path)
+    parser.add_argument("--bit", type=int, default=126, help="the one bit of word 1,023 that may change")
+    arguments = parser.parse_args()
+    old_root, new_root, bit = arguments.old, arguments.new, arguments.bit
+
     failed = False
+    old_names = {path.name for path in old_root.iterdir() if path.is_dir()}
     for old_folder in sorted(path for path in old_root.iterdir() if path.is_dir()):
         new_folder = new_root / old_folder.name
         if not new_folder.is_dir():
             print(f"{old_folder.name}: missing in {new_root}")
             failed = True
             continue
-        problems = compare(old_folder, new_folder)
-        reports = sum(word >> 126 & 1 for segment in segments(new_folder / "expect.hex") for word in segment)
+        problems, changed = compare(old_folder, new_folder, bit)
+        reports = sum(word >> bit & 1 for segment in segments(new_folder / "expect.hex") for word in segment)
         added = len(segments(new_folder / "expect.hex")) - len(segments(old_folder / "expect.hex"))
-        print(f"{old_folder.name:<14} {'differs' if problems else 'same apart from bit 126'}, "
-              f"{added} segments added, {reports} drains report saturation")
+        print(f"{old_folder.name:<14} {'differs' if problems else f'same apart from bit {bit}'}, "
+              f"{added} segments added, {changed} words changed, {reports} drains report bit {bit}")
         for problem in problems[:8]:
             print(f"  {problem}")
         failed |= bool(problems)
+    for new_folder in sorted(path for path in new_root.iterdir() if path.is_dir() and path.name not in old_names):
+        reports = sum(word >> bit & 1 for segment in segments(new_folder / "expect.hex") for word in segment)
+        print(f"{new_folder.name:<14} new case, {reports} drains report bit {bit}")
     print("RELEASE DIFF FAIL" if failed else "RELEASE DIFF PASS")
     return 1 if failed else 0
 
