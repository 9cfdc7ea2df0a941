diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -143,13 +143,19 @@
        below, with no pair evaluated. The testbench gives some of them
        timing of their own.
      -
+   * - ``reset_drain``
+     - five segments, each with a full setup (256 clusters, 256 table
+       segments, ``rc2`` of 0xffffffff and shift 24), a list of 10 entries
+       on 20 distinct clusters and a drain. The testbench cuts every
+       segment but the last with a reset while the drain runs at full rate.
+     -
 
-In ``stall``, ``fifo_full`` and the first segments of ``drain`` and
-``stall_burst`` every evaluated pair lies inside the cutoff with a nonzero,
-unsaturated force that no other pair shares, so a lost, repeated or exchanged
-pair changes the result. The generator checks this before it writes the
-files. In the other directed cases the forces are nonzero but not checked for
-uniqueness.
+In ``stall``, ``fifo_full``, ``reset_drain`` and the first segments of
+``drain`` and ``stall_burst`` every evaluated pair lies inside the cutoff
+with a nonzero, unsaturated force that no other pair shares, so a lost,
+repeated or exchanged pair changes the result. The generator checks this
+before it writes the files. In the other directed cases the forces are
+nonzero but not checked for uniqueness.
 
 Saturation report
 -----------------
@@ -286,6 +292,11 @@
      - 158
      - 51,200
      - 1
+   * - ``reset_drain``
+     - 5
+     - 1,630
+     - 5,120
+     - 50
 
 Discard report
 --------------
