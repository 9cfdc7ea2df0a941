diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -65,7 +65,8 @@
        random i lists with random masks and self entries split over
        packets, coordinate and table rewrites, unknown opcodes, payload on
        constants and drains, junk in ignored header bits, two drains a
-       segment, saturated scalars in one segment
+       segment, saturated scalars in one segment. Two drains follow unknown
+       packets and report them in bit 125.
      - D5
    * - ``stall``
      - one- and two-entry i lists with j equal to the previous i, self
@@ -98,7 +99,8 @@
        drains with payload, constants changed between lists, the largest
        displacement, saturation of both signs, sums wrapping modulo 2^40,
        ties of both roundings, shifts 0, 5, 16, 21, 25 and 31, ``rc2`` of 0
-       and 1. A third segment covers the saturation report with eight
+       and 1. The first drain follows the unknown packets and reports them
+       in bit 125. A third segment covers the saturation report with eight
        drains, listed below.
      - D8
    * - ``reset``
@@ -115,7 +117,8 @@
        follow FIFO reads, then a drain and 200 one-entry lists of the same
        kind, each in its own packet behind an unknown packet of 4 to 11
        payload beats, so the pair FIFO runs dry and flush stalls also follow
-       coordinate reads
+       coordinate reads. The second drain reports the unknown packets in
+       bit 125.
      - D1, D5
    * - ``stall_burst``
      - a 240-entry list of the ``stall`` patterns, twelve short lists each
@@ -135,6 +138,11 @@
        changes, and the generator checks each against the stall rules of
        the specification.
      -
+   * - ``discard``
+     - 25 short segments for the discard report of release 1.6, listed
+       below, with no pair evaluated. The testbench gives some of them
+       timing of their own.
+     -
 
 In ``stall``, ``fifo_full`` and the first segments of ``drain`` and
 ``stall_burst`` every evaluated pair lies inside the cutoff with a nonzero,
@@ -273,6 +281,92 @@
      - 1,974
      - 6,144
      - 384
+   * - ``discard``
+     - 25
+     - 158
+     - 51,200
+     - 1
+
+Discard report
+--------------
+
+From release 1.6, bit 125 of word 1,023 is set when a packet with an unknown
+opcode came since the previous drain or reset (specification, section
+Discard report). In the model a packet counts toward the first drain that
+follows it in the stream, and each segment starts from a reset. The 1.5
+cases keep their beats, and only the drains of ``random``, ``edges`` and
+``fifo_full`` that follow unknown packets change, in that bit alone. The
+``discard`` case holds the cases of that section, one segment or a few
+each. The bit of each drain is listed in stream order.
+
+.. list-table::
+   :header-rows: 1
+
+   * - segment
+     - packets
+     - bit 125
+   * - 0, 1
+     - an unknown packet of opcode 6 with no payload, and of opcode 9 with
+       three payload beats, each just ahead of a drain
+     - 1
+   * - 2
+     - a drain, an unknown packet just behind it, a constants packet and a
+       drain
+     - 0, 1
+   * - 3
+     - an unknown packet, a drain, an unknown packet, two drains back to
+       back
+     - 1, 1, 0
+   * - 4
+     - two drains back to back, an unknown packet, a drain
+     - 0, 0, 1
+   * - 5
+     - a drain, then two unknown packets and two drains, presented while
+       word 1,023 of the first drain waits at the port
+     - 0, 1, 0
+   * - 6
+     - an unknown packet and a drain, then a drain presented while word
+       1,023 of the first waits at the port
+     - 1, 0
+   * - 7
+     - opcodes 0 and 6 to 15, each ahead of a drain, with no payload and
+       one payload beat in turn, then a drain alone
+     - eleven 1, then 0
+   * - 8
+     - an unknown packet whose payload beats read as an unknown header, a
+       drain header, a pair-list header, a coordinate-load header and
+       further unknown headers, and a drain. Then a coordinate load, a
+       constants packet, a pair list and a drain, whose payload beats carry
+       an unknown opcode in bits ``[3:0]``, and a drain alone.
+     - 1, 0, 0
+   * - 9
+     - an unknown packet of five payload beats, which the testbench
+       presents with ``in_valid`` bubbles, a drain, and a drain alone
+     - 1, 0
+   * - 10
+     - a drain with two payload beats, the first an unknown header, an
+       unknown packet, a drain with an unknown header as its payload, a
+       drain
+     - 0, 1, 0
+   * - 11, 13
+     - unknown packets of 16 payload beats, which the testbench cuts with
+       a reset, and a drain. Segment 13 has a drain ahead of the packet.
+     - as far as the cut allows
+   * - 12, 14
+     - a drain alone, and an unknown packet as the first beat after the
+       reset, a drain and a drain alone
+     - 0, and 1, 0
+   * - 15, 17, 19, 21
+     - an unknown header, taken by the testbench's timing in a reset.
+       Segment 21 has a second unknown packet ahead of it.
+     - no drain
+   * - 16, 18, 20, 22
+     - a drain alone
+     - 0
+   * - 23, 24
+     - as 5 and 6, with word 1,023 held in the output queue behind word
+       1,020 while the later packets arrive
+     - 0, 1, 0 and 1, 0
 
 Water box
 ---------
