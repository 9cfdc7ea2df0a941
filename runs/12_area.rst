Runs 20 to 23: release 1.4, 85% of the 1.0 die area
===================================================

Release 1.4 is the 1.3 netlist at 833 ps in a die of 229.446 x 164.160 um
(37,666 um2 against the goal of 37,672), with the SRAMs placed anew
(Rennesa-NBE specification, section Area of release 1.4). The synthesis is
the 1.3 synthesis byte for byte (``make compact-same-synthesis``), and the
constraints are those of ``constraints/fast``. Figures that rest on the
SRAMs' typical-only views (every slack that touches an SRAM, power and IR)
are estimates.

Area budget
-----------

``make compact-area-budget`` reads the routed 1.3 block (run 19) and
``make compact-area-budget-routed`` the routed 1.4 block (run 22). Cells
are counted without taps, fill, decap and SRAMs.

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - 1.3 routed
     - 1.4 routed
   * - flops, scan twins routed (cells, um2)
     - 10,938, 3,190
     - 10,938, 3,988
     - 10,938, 3,988
   * - clock gates
     - 408, 113
     - 408, 113
     - 408, 113
   * - other logic of synthesis
     - 42,300, 4,778
     - 41,272, 4,716
     - 40,924, 4,675
   * - clock tree buffers
     -
     - 730, 97
     - 798, 103
   * - hold buffers
     -
     - 5,211, 447
     - 5,379, 455
   * - repair buffers and remapped logic
     -
     - 6,859, 505
     - 7,443, 597
   * - port buffers
     -
     - 652, 49
     - 654, 49
   * - ties
     - 2, 0
     - 224, 10
     - 224, 10
   * - total
     - 53,648, 8,081
     - 66,294, 9,925
     - 66,768, 9,990
   * - taps
     -
     - 5,450, 159
     - 4,331, 126
   * - standard-cell region (core less SRAMs and halos), density
     -
     - 25,302 um2, 39.9%
     - 18,790 um2, 53.8%

The outline takes the area: the cells grew by 64 um2 (0.7%), most of it
repair (remapped logic 1,367 cells against 437), and the taps fell with the
rows. No area lever beyond the outline was used. Hold buffers rose by 168,
the tree by 68 buffers, and no report of 1.4 gives a cause to change
repair, hold, the tree or the grid, since every limit holds with them as
they are. The grid takes 8.8% of the tracks on M2 to M7 (``make
compact-route-budget``) while the global route uses 16% of the supply by
the guides, so a narrower grid would not have freed routes that were
needed.

Floorplans tried
----------------

Each candidate was judged at detailed placement (setup at SS with scan
flops, clock gates, OCV and uncertainty in, ideal clocks) and at global
route. The overflow is the count of gcell edges over the router's derated
capacity (0.25 on every layer); in each run the log adds that every such
edge still has free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - placed setup SS
     - overflow
     - where
   * - 1.3 (run 18)
     - 1.0 outline and places
     - +13.3
     - 2
     - M6 at the FIFO's edges
   * - 20
     - as planned: FIFO north in the middle, tables outwards, two bank
       channels
     - +7.3
     - 104 (M2 9, M4 16, M6 79)
     - 72 in the FIFO's column (x 110 to 120, y 110 to 162), the rest at
       the bottom of both bank channels beside the inner banks and at the
       top of the west channel
   * - 21a
     - 20 with soft blockages round the FIFO and at both ends of each bank
       channel
     - +2.7
     - 37
     - 36 along ``u_jacc1``'s pin edge (x 95, y 60 to 95), 1 at the FIFO
   * - 21b
     - FIFO in the south-west corner under ``u_coord0`` (MY), the inbound
       pins in one stretch, soft blockages at both channel ends
     - +12.2
     - 52
     - scattered over the north band (x 65 to 75 and 125 to 130, y 135 to
       155) and at the channel bottoms
   * - 21c
     - 20 with a soft blockage 10 um round the FIFO
     - +9.4
     - 25
     - 1 at the FIFO, the rest at the bottoms of both channels, over the
       top of ``u_jacc1`` and in the band just above the south row
   * - 21d, 22
     - 21c with a soft blockage over the bottom 12 um of each bank channel
     - +5.5
     - 15
     - 11 where M6 leaves the west channel over ``u_jacc1`` (y 66 to 79),
       4 in the north band

``runs/nbe_compact_floorplan.png`` shows run 20's floorplan before
placement.

Cause and fix
-------------

Run 20 overflowed in the FIFO's column of the north band. Over the FIFO the
macro blocks M2 to M4, so every route from west to east in its 34 um of
height has M6 alone, and the 1.4 band leaves 38 um of full stack under it
where 1.3 left 53 um. Counted on run 20's guides, 312 nets crossed the
FIFO's column on M6 at y 126 to 162, against 500 to 800 at other points of
that height, and 991 squeezed under it at y 88 to 126. Of the 514 nets
that cross the column, 180 are the FIFO's own or the parser's, so moving
the pins would not have removed the crossing.

A soft blockage keeps global placement out of a region and leaves it to
legalisation and repair (in this placer a soft blockage with a density
limit empties the region to about 9%, so no density figure is set). Run
21c cleared the FIFO's column with a 10 um blockage on both sides and
below the FIFO: 72 edges fell to 1, and placed setup stayed at +9.4 ps.

The bank channels overflowed where the scatter's two halves meet. Routes
from one channel to the other cross the joint of ``u_jacc1`` and
``u_jacc2`` on M6, or run under the banks in the 2.16 um margin at the die
edge, where the force pins also come in. The blockage over each channel's
bottom 12 um (run 21d) took the channel-bottom edges to 0. The same
blockage at the channels' tops (run 21a) pushed the top cells into the
mouth of the west channel and gave 36 edges along ``u_jacc1``'s pin edge,
so it was dropped.

Run 21b moved the FIFO out of the band. It gave the best placed setup, but
52 edges in the band, since the parser's writes and the sequencer's reads
then cross half the block, and the FIFO took 466 um2 from the rows that
lane 0's table stages use. It was dropped.

Run 22 is run 21d built in ``build/compact`` through the whole flow at
eight threads. Its 15 edges, each one track over the derated capacity with
free tracks, did not stop the detailed route: it ended with no violation,
and the post-route ECO stage found nothing to repair. Run 21c had been
routed first as a probe of the same question, with 25 such edges, and also
ended with no violation. A sixth candidate to clear the last 15 edges was
not tried, since no remedy with a cause in the reports was left that did
not move the scatter's halves apart.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - 1.3 (runs 18, 19)
     - 1.4 (run 22)
   * - die
     - 247.212 x 179.280 um, 44,320 um2
     - 229.446 x 164.160 um, 37,666 um2
   * - logic, taps and macros over the core, routed
     - 57.4%
     - 67.8%
   * - standard-cell region density
     - 39.9%
     - 53.8%
   * - cells, cell area
     - 66,294, 9,925 um2
     - 66,768, 9,990 um2
   * - wire length, global route and detailed route
     - 664,562 and 541,518 um
     - 660,742 and 538,507 um
   * - global-route overflow, detailed-route violations
     - 2, 0
     - 15, 0
   * - setup SS, TT, FF (sign-off)
     - +15.8, +161.0, +210.6 ps
     - +27.4, +147.9, +198.1 ps
   * - hold SS, TT, FF (sign-off)
     - +31.3, +18.7, +10.0 ps
     - +26.8, +15.9, +8.7 ps
   * - shift setup
     - +5.72 ns
     - +5.72 ns
   * - insertion SS, TT, FF with the late derate
     - 231.9-260.3, 176.8-198.1, 146.1-165.1 ps
     - 223.2-252.9, 170.7-191.1, 141.9-158.7 ps
   * - SRAM clock pins at SS
     - 243.0-256.2 ps
     - 236.0-249.5 ps
   * - skew SS, TT, FF
     - 62.5, 45.8, 38.4 ps
     - 62.4, 44.5, 36.5 ps
   * - stall decision setup, hold (SS / TT / FF)
     - +93.1 / +320.7 / +442.6, +155.2 / +100.8 / +70.1 ps
     - +93.6 / +310.2 / +430.3, +176.3 / +117.4 / +81.1 ps
   * - stall distribution setup, hold
     - +123.6 / +325.5 / +432.0, +105.7 / +66.4 / +34.4 ps
     - +152.4 / +347.5 / +452.2, +93.6 / +58.2 / +36.6 ps
   * - SRAM gate enables setup, hold
     - +123.6 / +336.9 / +456.4, +247.5 / +171.4 / +125.1 ps
     - +214.1 / +405.6 / +510.2, +302.1 / +209.9 / +152.1 ps
   * - SRAM margin, SS setup
     - x2.100 of the typical view
     - x1.665, at ``u_jacc1`` read data into the drain's head word
   * - SRAM margin, FF hold
     - x0.771 of the derated clock-to-output, hold x1.296
     - x0.743, hold x1.346, at a write of ``u_jacc2``
   * - IR VDD, VSS
     - 0.29%, 0.33%
     - 0.41%, 0.32%
   * - power, workload at TT
     - 72.97 mW
     - 73.47 mW (35.40 access, 38.07 instances)
   * - SLVT share
     - 22.4%
     - 23.5%

The setup, hold, shift, IR and power rows of 1.4 are the sign-off's
readings of run 22: ``signoff run signoff/nbe_compact.toml --record`` in
the work tree on commit c8196f5 printed "SIGNOFF PASS nbe_compact: 30
passed; not applicable: antenna, rebuilt, levels, record" and wrote the
figures into ``runs/signoff.csv``. The worst drop is 2.85 mV on VDD at a
leaf clock buffer at (189.5, 58.1) um, beside ``u_table1``'s pin edge, and
2.27 mV on
VSS at (93.3, 74.0) um, in the west bank channel. The clock, stall and SRAM margin rows are from ``make
compact-clock-report``, ``make compact-stall-slack`` and ``make
compact-sram-margin`` on the same database, and the worst register to
register path at SS (+21.3 ps in the project's path report) is the
sequencer's step register into lane 0's stage 1, the i-cluster broadcast.

What failed or went unchecked
-----------------------------

- The global route of the final layout ends with 15 gcell edges over the
  derated capacity (above), so the rule to start the detailed route only
  without overflow was not met. Both routed layouts ended with no
  violation.
- The scatter's halves in the two bank channels exchange their signals
  over M6 across two banks. No floorplan tried removes that crossing.
- The SRAM margin at SS setup fell from x2.100 to x1.665, set by the drain
  path from ``u_jacc1``'s read data to the head word.
- Hold at FF is +8.7 ps, 1.3 ps under 1.3's, at a scan path from lane 0's
  stage 1 into the sequencer's tag pipeline. It is positive, and thin.
- The sign-off's DRC deck ran on 79 of the die's 391 windows, as it draws
  them, and judged no marker there. 58,648 markers lie in 13 rules that
  stock blocks also break and are not judged (65,785 in 1.3).
- The stall-burst row of the pending list was tried again on a copy of the
  1.4 configuration in the build folder with the burst run as an extra
  bench, ``--only mutants``, with signoff 1.6d. The mutant check stopped in
  86 s with the same message (``Can't find definition of 'stall_core' in
  dotted variable/method: 'dut.stall_core'``). The row stays open.
- The project's new checks were each seen to fail on a bad input: the
  abstract check on a pin turned onto another edge and on an outline over
  the goal (``make compact-lef-check-fault``), the floorplan check under the
  1.4 rules on the 1.3 layout (130 force pins outside the bank channels)
  and on the planted faults of ``make compact-check-floorplan-fault``, the
  synthesis comparison on the 1.2 synthesis (``make
  compact-same-synthesis-fault``), and the macro script's channel floor
  with an edge gap of 12 um (``FLW-0902``, channels of 11.12 um with 7.12
  um of rows). The clock trunk script's stop for a buffer off the rows was
  not seen to fail: no run put a trunk buffer off the rows after the fix.
- The figures of runs 21a to 21d are from builds outside ``build/compact``
  with the candidates' settings on make's command line. Only run 22's
  settings are committed, as the defaults of ``flow/compact/config.mk``.

Run 23: clean checkout
----------------------

``make signoff`` from a clean checkout of commit 4d80cc2, with ``build/``
on an empty folder, took 6,402 s on eight threads. It rebuilt all five
releases from the RTL, the patches and the scripts, and printed:

.. code-block:: text

   release 1.0: 13 passed, 0 failed
         SIGNOFF PASS nbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 1.1: 14 passed, 0 failed
         SIGNOFF PASS nbe_eco: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.2: 18 passed, 0 failed
         SIGNOFF PASS nbe_lp: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.3: 18 passed, 0 failed
         SIGNOFF PASS nbe_fast: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.4: 14 passed, 0 failed
         SIGNOFF PASS nbe_compact: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: signed off

The final DEFs of 1.0 (``d7563705...``), 1.1 (``78ae8914...``), 1.2
(``08c437c4...``) and 1.3 (``1601b1c7...``) equal run 19's, and that of
1.4 (``8c2d6d5d...``) equals run 22's, so every figure above holds for the
clean build. The record check of ``nbe_compact`` compared the figures with
``runs/signoff.csv`` and passed.

``signoff run signoff/nbe_compact.toml --release`` on run 23's build, once,
printed "SIGNOFF PASS nbe_compact: 31 passed; not applicable: antenna,
rebuilt, levels". At the release bars the design's own bench caught 28 of
30 mutants (survivors 4 and 16) and 17 of 20 control mutants (survivors 91,
92 and 95), as in 1.2 and 1.3. Release 1.4 is commit 4d80cc2.

``make compact-handoff-views RUN=23`` on the same build wrote the views of
1.4 with a manifest that names commit 4d80cc2 and run 23 (the GDS
``a091a0de...``, the LEF ``82dade80...``), and ``make compact-lef-check``
passed on them.

