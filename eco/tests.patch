diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -76,14 +76,20 @@
    * - ``drain``
      - one step in which every atom receives a distinct force, ending with a
        one-entry list (3, 7), then a drain and a second drain of zero words,
-       run under random ``force_ready``
+       run under random ``force_ready``. A second segment ends with
+       saturating entries and two drains back to back, whose saturation
+       bits are set and clear.
      - D2, D3
    * - ``steps``
      - coordinate loads between lists that start on the same i, a
        256-beat coordinate load right behind a drain, a pair list right
        behind a drain whose first entry (251, 255) adds to the drain's last
        word, three drains in one segment, run with ``force_ready`` low early
-       in every drain and again around its last words
+       in every drain and again around its last words. A second segment
+       has five drains whose saturation bits are clear, set, set, clear
+       and clear. The lists behind the first two drains start with
+       saturating entries, which run while word 1,023 of the drain ahead
+       waits at the port.
      - D2, D4, D7
    * - ``edges``
      - odd and zero entry counts, beat counts below and above
@@ -92,12 +98,16 @@
        drains with payload, constants changed between lists, the largest
        displacement, saturation of both signs, sums wrapping modulo 2^40,
        ties of both roundings, shifts 0, 5, 16, 21, 25 and 31, ``rc2`` of 0
-       and 1
+       and 1. A third segment covers the saturation report with eight
+       drains, listed below.
      - D8
    * - ``reset``
-     - five independent segments: partial coordinate loads, a segment without
-       constants (every word zero), a drain alone, a load wrapping past 255
-       and a 150-entry step
+     - seven independent segments: partial coordinate loads, a segment
+       without constants (every word zero), a drain alone, a load wrapping
+       past 255, a 150-entry step, a list of 64 saturating entries with no
+       drain, which the testbench always cuts in mid-step, and a segment
+       that starts with a drain and then runs a step without saturation
+       and one with it
      - D4
    * - ``fifo_full``
      - 641 entries in one packet, one or two entries an i list, the first
@@ -111,7 +121,12 @@
      - a 240-entry list of the ``stall`` patterns, twelve short lists each
        behind a constants packet or a one-cluster coordinate load, a drain,
        then 121 entries split over packets and a second drain, for the
-       testbench's injected stall bursts
+       testbench's injected stall bursts. A second segment has eight
+       drains, five of them behind a run of saturating entries among
+       lists with bank conflicts. A third segment is a list of 64
+       exclusion entries in which every pair saturates and has no drain, so
+       the testbench cuts it with a reset, and a fourth is a drain alone
+       whose saturation bit is clear.
      -
    * - ``cycles``
      - six segments with the same setup and one 64-entry list each, whose
@@ -121,11 +136,79 @@
        the specification.
      -
 
-In ``stall``, ``drain``, ``fifo_full`` and ``stall_burst`` every evaluated
-pair lies inside the cutoff with a nonzero, unsaturated force that no other
-pair shares, so a lost, repeated or exchanged pair changes the result. The
-generator checks this before it writes the files. In the other directed cases
-the forces are nonzero but not checked for uniqueness.
+In ``stall``, ``fifo_full`` and the first segments of ``drain`` and
+``stall_burst`` every evaluated pair lies inside the cutoff with a nonzero,
+unsaturated force that no other pair shares, so a lost, repeated or exchanged
+pair changes the result. The generator checks this before it writes the
+files. In the other directed cases the forces are nonzero but not checked for
+uniqueness.
+
+Saturation report
+-----------------
+
+Bit 126 of word 1,023 is set when a pair of an entry since the previous
+drain or reset saturated (specification, section Saturation report). The
+saturating segments are built so that each drain has a planned value of
+that bit, and the generator stops when the model gives another.
+
+Saturation needs ``|RNE(T, 20)| >= 2^23``, so ``|T|`` near 2^43. The
+Coulomb term reaches it alone: ``|qq|`` can be 2^22 and ``Fc`` 2^23. In the
+saturating segments of ``drain``, ``steps`` and ``reset``, and in the second
+segment of ``stall_burst``, every fourth cluster is hot, with ``|q|`` of
+1,800 to 2,047 on all four atoms. The tables
+have ``Vc`` of 2^22 to 2^22 + 2^20 with slopes of at most 2^14, and
+``k_excl`` lies in the same range, so a pair of hot atoms has ``|T|`` of at
+least 3.24e6 x 4.18e6 = 1.36e13 in full and in exclusion mode and always
+saturates. The other atoms have ``|q|`` up to 300 and ``s6`` and ``s12`` up
+to 255, so a pair with at most one hot atom stays below 2^23 x 300 x 2,047
+= 5.2e12 and never does. A list whose entries never pair two hot clusters
+therefore leaves the bit clear.
+
+The third segment of ``edges`` places single pairs on the limit. A pair with
+``qq = 2^20`` and ``Fc = 2^23 - 1`` gives ``s = 2^23 - 1`` exactly. At shift 1
+an odd ``r2`` has ``frac = 2^15``, so a slope of 2 or 4 adds 1 or 2 to
+``Fc``. In exclusion mode ``qq * k_excl = (2^24 - 1) * 2^19`` (1,365, 1,536
+and 4,097 x 2^10) and ``-(2^24 + 1) * 2^19`` (1,552, -1,028 and 673 x 2^13)
+are ties that round to 2^23 and to -2^23.
+
+The third segment of ``stall_burst`` uses the first of these ties with
+``q_i = 1,536`` on every atom of clusters 128 to 135, ``q_j = 1,024`` on
+every atom of clusters 136 to 143 and ``k_excl = 5,592,405``. Its entries
+have a zero mask, so every pair is in exclusion mode and saturates wherever
+its atoms lie. The generator checks that all 1,024 pairs saturate.
+
+.. list-table::
+   :header-rows: 1
+
+   * - drain
+     - pairs since the previous drain
+     - bit 126
+   * - 1
+     - self pairs ``a >= b``, pairs at or beyond ``rc2`` and pairs past
+       segment 255, all with operands that would saturate
+     - 0
+   * - 2
+     - ``RNE(T, 20) = 2^23``, full mode
+     - 1
+   * - 3
+     - none
+     - 0
+   * - 4
+     - ``T / 2^20 = 2^23 - 1/2``, exclusion mode
+     - 1
+   * - 5
+     - ``2^23 - 1`` and ``-2^23`` in full mode, ``-2^23 - 1/2`` in exclusion
+       mode
+     - 0
+   * - 6
+     - ``-2^23 - 1``, full mode
+     - 1
+   * - 7
+     - one entry in which only pair (3, 3), its last step, saturates
+     - 1
+   * - 8
+     - none
+     - 0
 
 .. list-table::
    :header-rows: 1
@@ -156,35 +239,35 @@
      - 2,048
      - 441
    * - ``drain``
-     - 1
-     - 342
-     - 2,048
-     - 256
+     - 2
+     - 431
+     - 4,096
+     - 294
    * - ``steps``
-     - 1
-     - 612
-     - 3,072
-     - 205
-   * - ``edges``
      - 2
-     - 816
-     - 3,072
-     - 151
+     - 730
+     - 8,192
+     - 341
+   * - ``edges``
+     - 3
+     - 1,017
+     - 11,264
+     - 165
    * - ``reset``
-     - 5
-     - 590
-     - 5,120
-     - 270
+     - 7
+     - 754
+     - 8,192
+     - 388
    * - ``fifo_full``
      - 1
      - 2,442
      - 2,048
      - 841
    * - ``stall_burst``
-     - 1
-     - 398
-     - 2,048
-     - 426
+     - 4
+     - 646
+     - 11,264
+     - 734
    * - ``cycles``
      - 6
      - 1,974
