diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -640,6 +640,26 @@
     return Case("discard", discard.discard_segments(), discard.NOTES)
 
 
+# resets during a drain
+
+RESET_DRAIN_SEGMENTS = 5
+RESET_DRAIN_ENTRIES = 10
+
+
+def reset_drain_case():
+    rng = random.Random(14001)
+    segments = []
+    for _ in range(RESET_DRAIN_SEGMENTS):
+        clusters = rng.sample(range(nbe.CLUSTERS), 2 * RESET_DRAIN_ENTRIES)
+        entries = [(clusters[2 * k], clusters[2 * k + 1], 0xFFFF) for k in range(RESET_DRAIN_ENTRIES)]
+        segments.append(distinct_setup(rng) + whole_list(entries) + nbe.drain())
+    notes = [f"{RESET_DRAIN_SEGMENTS} segments, each a full setup ({nbe.CLUSTERS} clusters, {nbe.SEGMENTS} table "
+             f"segments, rc2 = 0x{nbe.MASK32:x}, shift = {DISTINCT_SHIFT}), a list of {RESET_DRAIN_ENTRIES} entries "
+             f"on {2 * RESET_DRAIN_ENTRIES} distinct clusters and a drain",
+             "the testbench cuts every segment but the last with a reset while the drain runs"]
+    return Case("reset_drain", segments, notes, distinct=True)
+
+
 # checks and output
 
 def check_distinct(case):
@@ -719,7 +739,7 @@
     from model.cycles import cycles_case
     return [workload_case(box), waterbox_full_case(box), random_case(), stall_case(), drain_case(),
             steps_case(), edges_case(), reset_case(), fifo_full_case(), stall_burst_case(),
-            cycles_case(), discard_case()]
+            cycles_case(), discard_case(), reset_drain_case()]
 
 
 # floating-point check of the water box
