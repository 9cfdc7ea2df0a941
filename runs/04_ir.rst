Run 07: supply grid for the pair FIFO
=====================================

Run 06 failed sign-off's static IR check on both supplies, worst at the pair
FIFO's supply pin. Run 07 is the same netlist and floorplan with a denser
grid. It passed the whole sign-off, with the largest drop at 0.60% of the
supply against the block's 1% share.

Cause
-----

The FIFO (``fakeregfile_128x64``, 8.36 by 33.6 um) draws 5.5 mW at TT, about
7.9 mA at 0.7 V. That is 20 uW/um2, against 2.0 for a ``fakeram_256x128`` and
1.05 for a ``fakeram7_256x256``, on a macro grid that was sized for the RAMs.
Its M4 rails reached the core's M6 through three M5 straps a net at a 2.7 um
pitch, joined to M6 by 18 two-cut vias a net. One M7 strap a net crossed it,
with six M6-M7 vias. The current maps of run 06 show the load gathering on
that strap. It carried 1.9 mA each way from its source point at (124.05,
156.6), its M6-M7 via at y = 159.66 carried 1.19 mA, and the M5-M6 via under
that 0.88 mA. About half of the FIFO's current came in along M6 from the M7
straps 10.8 um to either side.

Away from the FIFO the worst points were cells at the ends of rows beside an
SRAM halo, such as ``clkbuf_leaf_7_g_lane_0__u_lane__02134_`` beside
``u_table0`` (6.3 mV on VSS). The core's M5 strap on the halo side lies over
no row, so the row end drew its current along 3.6 um of M1 and M2 rail
(70 and 46 ohm/um at 18 nm) from the next strap.

Fix
---

The core's pitches on M5, M6 and M7 were halved, and so was the FIFO's M5
pitch. Widths stayed on the vias that had already passed sign-off's DRC in
run 06, which are the two-cut M4-M5 via under a 0.12 um M5 strap, the bar
cuts between M5 and a 0.288 um M6 strap, and the six-cut V6 array with a cut
pitch of 0.34 by 0.08 um under a 0.544 um M7 strap. A 0.216 um M5 strap would
have moved both of its vias to other rules of the kit, which had not been
through sign-off's DRC.

.. list-table::
   :header-rows: 1

   * - straps
     - width (um)
     - pitch before (um)
     - pitch after (um)
   * - core M5
     - 0.12
     - 5.4
     - 2.7
   * - core M6
     - 0.288
     - 5.4
     - 2.7
   * - core M7 (block pins)
     - 0.544
     - 10.8
     - 5.4
   * - M5 over the RAMs
     - 0.12
     - 2.7
     - 2.7
   * - M5 over the FIFO
     - 0.12
     - 2.7
     - 1.35

Over the FIFO each net now has 6 M5 straps, 264 M4-M5 vias, 72 M5-M6 vias,
12 M6 straps and 12 M6-M7 vias, against 3, 132, 18, 6 and 6. It still lies
under one M7 strap a net, but the next ones stand 5.4 um away. With M7 at
5.4 um the top level's M8 straps cross 45 straps a net, so
``power.sources`` holds 360 points a net instead of 184. It was rewritten by
``make power-sources``. No row end lies more than 2.7 um from an M5 strap.

M6 straps in the SRAMs' own grid were tried on the floorplan database and
dropped. A macro grid's M6 replaces the core's M6 over the macro, so the
FIFO would have been fed by its single M7 strap a net alone.

The straps cost the router 7% of its capacity (5,004,676 to 4,645,664
tracks). Global routing started with 19,543 tracks of overflow, against
13,964, and ended at one track on one edge, with no edge short of tracks.
The detailed route reached 186 markers after five
rounds (3,690, 1,027, 507, 282, 186), and its repair passes left none, in
12 seconds.

Results
-------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 648 s
   PASS  routing      6 of 6 items passed, 464 s
   SIGNOFF PASS nbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ir drop/VDD pass 0.60186 % (at most 1), 4.21 mV at u_pairfifo.u_macro (123.628, 160.464)
   ir drop/VSS pass 0.45843 % (at most 1), 3.21 mV at u_pairfifo.u_macro (123.628, 160.08)

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - IR drop, VDD
     - 9.86 mV (1.41%)
     - 4.21 mV (0.60%)
   * - IR drop, VSS
     - 8.56 mV (1.22%)
     - 3.21 mV (0.46%)
   * - worst away from the FIFO
     - 6.33 mV, VSS beside ``u_table0``
     - 3.00 mV, VDD at (173.4, 86.1)
   * - source points a net
     - 184
     - 360
   * - setup WNS at SS / FF (ps)
     - +24.6 / +301.3
     - +24.1 / +300.1
   * - hold WNS at SS / FF (ps)
     - +28.3 / +9.3
     - +23.2 / +9.9
   * - clock skew at SS (ps)
     - 20.2
     - 23.6
   * - hold buffers, tree and global route
     - 2,803 and 2,108
     - 2,846 and 2,310
   * - cells, fill and taps aside
     - 62,338
     - 62,629
   * - cell area (um2)
     - 9,591
     - 9,635
   * - signal wire (um) and vias
     - 526,638 and 577,464
     - 530,707 and 584,785
   * - power at TT (mW)
     - 81.45
     - 81.65
   * - router markers
     - 0
     - 0

The whole run took 11 minutes and wrote its figures to ``signoff.csv``. The
project's own checks on the final block also passed. Insertion delay ran from
198.2 to 222.8 ps at SS with 24.6 ps of skew, the stall path kept +114.3 ps
of setup and +68.0 ps of hold at SS (+549.3 and +35.0 ps at FF), SLVT cells
were 10.3%, and the floorplan check on the routed DEF passed every item.

Not checked
-----------

The three pitch changes were judged together, so the share of each in the
gain is not known. Power and IR rest on the SRAMs' typical-only power and are
estimates, and current density was not judged, since the kit gives no limit.
DRC reads 90 of the die's 450 windows, drawn afresh each run. It found no
judged marker. The markers in rules that the stock blocks break too, and
that are not judged, rose from 40,111 to 64,462, most of them the auxiliary
rules of V4, V5 and V6 that the added supply vias also meet. Because the
windows differ between runs, the two counts are not an exact comparison.
