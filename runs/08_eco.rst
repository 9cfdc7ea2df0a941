Run 11: release 1.1 ECO
=======================

``make signoff SIGNOFF_FLAGS=--record RUN=11 THREADS=8`` was run in the work
tree on commit ef8808b, with the spec and integration edits of the next
commit uncommitted. The build folder had been emptied by a new machine, so
the run rebuilt the 1.0 block from the RTL to GDS, then the 1.1 ECO on it,
and signed off both levels. The ECO's figures went into ``runs/signoff.csv``
under ``nbe_eco``; the 1.0 figures written beside them equalled run 09's.

.. code-block:: text

   == release 1.0
   PASS  handoff
   PASS  command
         SIGNOFF PASS nbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ... 11 project checks PASS
   release 1.0: 13 passed, 0 failed
   release 1.0: signed off
   == release 1.1
   PASS  handoff
   PASS  command
         SIGNOFF PASS nbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  eco-lef-check
   PASS  eco-clock-report
   PASS  eco-path-report
   PASS  eco-stall-slack
   PASS  eco-sram-margin
   PASS  eco-slvt-share
   PASS  eco-check-routed
   PASS  eco-equiv
   PASS  eco-scan-shift
   PASS  eco-reset-x
   PASS  eco-bench
   PASS  eco-bench-four-state
   release 1.1: 14 passed, 0 failed
   release 1.1: signed off
   signoff: signed off

The base
--------

The base is the 1.0 final database as ``make final`` rebuilds it from the
frozen RTL and scripts. Its sign-off figures equal those of runs 09 and 10
in every digit (setup +24.1 ps, hold +9.9 ps at FF, 9,634.87 um2 of cells,
530,707 um of wire), and ``runs/signoff.csv`` was left unchanged by the 1.0
record.

The patch
---------

``eco/rtl.patch`` adds five flops and moves one port from a tie cell to a
flop: the stage 9 flag of each lane (``scalar_saturated_s9``),
``saturation_seen`` and ``saturation_report`` in the scatter, and
``head_saturated`` in the output register, which drives
``force_data[126]``. Synthesis of the patched RTL counts 51,199 cells and
10,938 flops (1.0: 50,868 and 10,933). The ECO does not take the new
netlist: it finds the registers and ports whose logic changed against the
1.0 netlist, by name, and copies their fan-in cones.

.. code-block:: text

   eco cones: 5 new registers, 1 changed end points, 556 logic cells to copy, 561 cells in all

The goals of ``signoff/nbe_eco.toml`` were set from that estimate before the
first ECO run: 561 cells and about 815 nets (the cones' nets and the scan
and clock connections of five flops), with some room for the post-route
repair.

.. list-table::
   :header-rows: 1

   * - goal
     - target
     - figure
     - verdict
   * - ``cells_added``
     - at most 600
     - 562
     - met
   * - ``cells_moved``
     - at most 0
     - 0
     - met
   * - ``nets_rerouted``
     - at most 900
     - 863
     - met

The frozen check compared the 1.1 final DEF with the 1.0 final DEF: cells
added 562, removed 1 (``_8083__15``, the tie cell that held
``force_data[126]``, named under ``except`` with its reason), resized 15,
moved 0, nets rerouted 863.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 154 s
           note: placement: frozen.except allows 1 changes
   pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes;
   listed 0 frozen.except names that match no change

The stages
----------

.. code-block:: text

   placement: 561 new cells legalized, largest move from the centre of their neighbours 13.06 um
   eco_change: cells added 561 (5 flops, 556 logic), removed 1, fill removed 682
   eco_change: 824 nets changed, 1 s
   824 changed nets routed, router left 0 violations
   fill: 516 fill and decap cells placed in the gaps

The 1.0 post-route repair stage then ran on the changed block. It works on
new and old cells alike, and its counts include the 561 new cells: it
resized 44 cells and moved 9, which the frozen check counts as 15 resized
1.0 cells and no moved 1.0 cell.

.. code-block:: text

   before the ECO
   mode   corner    WNS ps     TNS ps setup ends hold WNS ps hold ends   slew    cap fanout
   func   SS         -61.8     -119.8          2        23.6         0      3      0      0
   func   FF         297.4        0.0          0        10.0         0      0      0      0
   after the ECO
   func   SS           6.9        0.0          0        23.6         0      0      0      0
   func   FF         297.4        0.0          0        10.0         0      0      0      0
   eco: cells added 1, removed 0, resized 44, moved 9
   132 changed nets routed, router left 0 violations

These are the flow's own extraction. The two setup misses were the new
stage 9 flags, whose cones were copied with the cells that synthesis chose
for a fresh placement.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 11, as runs 09 and 10)
     - 1.1 (run 11)
   * - setup WNS, func SS (sign-off)
     - +24.1 ps
     - +19.3 ps, lane 0 stage 8 to ``scalar_saturated_s9``
   * - setup WNS, func TT / FF
     - +229.4 / +300.1 ps
     - +230.4 / +300.6 ps
   * - hold WNS, SS / TT / FF
     - +23.2 / +16.7 / +9.9 ps
     - +23.2 / +16.7 / +9.9 ps
   * - output setup, SS
     - +225.6 ps
     - +225.5 ps
   * - clock insertion, SS late derate
     - 208.1 to 233.9 ps
     - 208.2 to 233.9 ps
   * - clock skew, SS / TT / FF
     - 57.0 / 46.3 / 41.5 ps
     - 57.0 / 46.3 / 41.5 ps
   * - stall path, worst of both halves
     - PASS at SS, TT, FF
     - PASS at SS, TT, FF; FF hold +35.7 ps
   * - SRAM margin
     - x2.29 setup, x0.157 hold (typical view)
     - x2.287 setup, x0.157 hold (typical view)
   * - cells after routing, SLVT
     - 62,629, 10.3%
     - 63,190, 10.5%
   * - cell area, wire
     - 9,634.9 um2, 530,707 um
     - 9,695.4 um2, 533,322 um
   * - power (TT, workload), IR drop
     - 81.65 mW, 0.60% / 0.46%
     - 81.76 mW, 0.60% / 0.46%
   * - timed end points
     - 47,368
     - 47,390
   * - scan
     - 10,933 flops, chains of 1,366 or 1,367
     - 10,938 flops, chains of 1,367 or 1,368; 8 of 8 shift
   * - coverage, mutants
     - 100% / 100%, 29 of 30 and 20 of 20
     - 100% / 100% (461 lines, 220 branches), 29 of 30 and 20 of 20

Function
--------

The 1.1 configuration ran bench (12 runs of the patched bench with the
1.1 cases), coverage, mutants and gatesim on the patched RTL, the ECO's
synthesis and its final netlist, and the fault ``port_capture``, which
``--release`` does not count.

.. code-block:: text

   faults port_capture | caught by bench:run/test=steps,seed=5,cases=cases: BENCH FAIL: cycle 13566,
     segment 1: force word 1023 of drain 0 (cluster 255, slot 3) differs

``make eco-bench`` passed 14 of 14 runs in the two-state simulator and
``make eco-bench-four-state`` 14 of 14, the stall-burst run among them
(146 bursts, 637 held cycles, 16 lane bank-conflict cycles, 41 flush-busy
cycles, one reset with a saturating pair held at tag E-2 past the
scatter's first reset edge). ``make eco-cases-check`` passed: against the
1.0 cases only bit 126 of word 1,023 changes, apart from the appended
segments.

What failed or went unchecked
-----------------------------

* ``make eco-bench-fault`` exits 1: ``port_capture`` is caught (by
  ``+test=steps +seed=5``), and ``unqualified``, the scatter's set without
  ``tag_e2.valid``, is caught by no run. It changes no output: a bubble or
  an invalid slot reaches stage 9 with T zero, because the Booth enables
  clear its operands, so its stage 9 flag is clear whether or not the set
  is qualified; the pairs in flight at a reset reach stage 9 while the
  scatter is still held in reset. No port test can tell the two designs
  apart. The fault stays in as a listed miss.
* The stall-burst run is outside the sign-off command's runs
  (``signoff/pending``, row ``stall_burst``); retried in this session with
  the same result.
* Mutant 15 survives in both configurations, as in 1.0.
* The sign-off's rtl check rests 87 of 34,458 compare points of 1.1 on
  random cycles rather than a proof.
* The post-route repair moved 9 and resized 44 cells that include new ones;
  the record gives the frozen check's counts for 1.0 cells.

``nbe_eco_added.png`` shows the 1.1 placement with the 561 cells that the
ECO copied in red: the lanes' flag cones beside the lanes' stage 8 and 9
registers at the west and east edges, and the scatter's flags and the
output flop near the force pins in the south. ``make eco-picture`` wrote it
from this run's database; it is byte-identical to the committed picture.
