Runs 30 to 35: release 1.7, the next base layout
=================================================

Release 1.7 is the 1.6 function laid out anew as the base for the next
metal-only fixes (Rennesa-NBE specification, section Base layout of release
1.7). Its synthesis is a new run on the 1.6 RTL with the 1.5 settings and
equals the 1.6 synthesis byte for byte (``make respin-same-synthesis``,
sha256 622c4ac5...; 53,620 cells, 10,942 flops). The outline, pins, pin
order and port layers are those of 1.4 to 1.6. Figures that rest on the
SRAMs' typical-only views (every slack that touches an SRAM, power and IR)
are estimates.

The plan and its review
-----------------------

The plan was written from the 1.5 tree, hold-chain and congestion reports
(commit 9256946) and reviewed before any 1.7 layout (design review, section
Release 1.7 base layout, B1 to B14). The review found that the planned
join of the spare flops to the ungated tree could not work: all but 333
flops stand behind a clock gate, so the 1.4 tree has only 38 ungated
leaves, with the nearest a median of 23 um and up to 187 um from a spare.
The plan was changed before the first layout (23504cb): every input of a
spare flop, the clock among them, is held by its group's tie, and the
flops stay off the chains. A copy of the routed 1.5 block with two spare
clocks on their ties passed the sign-off's ``structure`` and ``clocks``
checks and failed ``constrained`` only at the two chain inputs that those
flops still drove, which the 1.7 flops do not drive.

Two trial metal fixes were timed on run 30, the first routed 1.7 block, at
SS (setup) and FF (hold), one through a spare AO21 into the stall decision
(B15: +96.8 to +57.3 ps at ``stall_lane[0]``, hold +50.3 ps) and one a
sticky status bit on a spare flop with its clock joined to the output
register's gated leaf, 7.14 um away (B16: D +265.6 ps, port +315.3 ps,
hold +48.2 and +35.5 ps; the branch delays the leaf's other sinks by 2.0 to
2.4 ps at SS). The review's B17 made the tied flops dont_touch.

Runs
----

Each run was judged at global route by the count of gcell edges over the
derated capacity at the start of detailed routing (the last incremental
route, after the repair) and by window (``make respin-overflow``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges at first route, at detailed route
     - where, at detailed route (tracks)
   * - 1.5 (run 24)
     - reference
     - 25, 17
     - 7 at ``u_jacc1``'s pin edge, 2 at each mouth, 2 at the FIFO, 4 elsewhere
   * - 30
     - the 1.7 base: tied spare flops, kit of 18, 20 ps repair margin, ECO
       on the 1.3 constraints
     - 40, 31
     - 21 at the west channel's mouth, 7 above ``u_jacc1``
   * - 30b
     - as 30, the drain read's first-level muxes moved beside their banks
       after global placement (37 of 240 moved)
     - 32, 19
     - 9 at the west mouth, 7 at ``u_jacc1``'s pin edge
   * - 30c
     - as 30b, repair margin 10 ps
     - 46, 36
     - 21 at ``u_jacc2``'s pin edge, 6 at the east mouth
   * - 30d
     - as 30, repair margin 10 ps
     - 55, 45
     - 20 at ``u_jacc2``'s pin edge, 9 at the east mouth
   * - 31
     - as 30b, the banks placed by lane
     - 1, 1
     - 1 at the west mouth
   * - 31b
     - as 30, the banks placed by lane
     - 1, 1
     - 1 at the west mouth
   * - 32
     - 31b in ``build/respin`` on the committed flow (4cd2ced)
     - 1, 1
     - 1 at the west mouth, one track over a capacity of 15

Runs 30b to 31b are builds outside ``build/respin`` with the candidate's
settings on make's command line. The margin of 10 ps (30c, 30d) moved the
edges from one inner bank to the other and raised the count, so the count
was read as the route's own spread, not as a cause.

Cause and fix
-------------

Run 30 left 31 edges, most at the west channel's mouth over the band above
``u_jacc1``, where 879 nets cross a window of 8.6 by 12.5 um and 300 of them
pass through without a pin there. The route guides were traced to their
ends. A tag group ``g`` writes banks ``2g`` and ``2g + 1``, so lane 0's
partial sums feed ``u_jacc0`` and ``u_jacc2`` and lane 1's feed ``u_jacc1``
and ``u_jacc3``. With the 1.4 bank order each channel holds one bank of each
lane, so every one of the 240 partial-sum bits has a load in both channels,
and the partial-sum and ``add_delta`` registers stand in the band over the
inner banks (``add_delta`` x medians 112.6 to 138.7 um in 1.5), from where
each bank's adder inputs come down through both mouths.

Run 31 places the banks by lane: ``u_jacc0`` and ``u_jacc2`` round the west
channel, ``u_jacc1`` and ``u_jacc3`` round the east, in the same four places
and orientations (``NBE_BANK_ORDER``). The count fell from 31 to 1, and from
the 1.5 block's 17. With the banks by lane no first-level drain-read cell
joins two banks of one channel, so the mux move of run 30b finds nothing to
move and was dropped. The one edge left is one track over a capacity of 15
at the west mouth; the detailed route ended with 0 violations.

The 20 ps repair margin costs cells: run 30's repair after the tree inserted
880 buffers and the repair after global route 506 (1.5: 118 and 3 with no
margin). With the banks by lane the block still has 548 fewer logic cells
than 1.4 and 213 fewer hold buffers.

.. code-block:: text

   overflow congestion.rpt: 1 gcell edges over the derated capacity by 1 tracks
     inner bank pin edge, east: 1 tracks
   overflow congestion_post_recover_power.rpt: 1 gcell edges over the derated capacity by 1 tracks
     west channel mouth: 1 tracks

``runs/nbe_respin_congestion.png`` shows the horizontal demand of the route
that detailed routing starts from, 1.5 (run 24) on the left and 1.7 (run 32)
on the right, with the edges over capacity in red (``make
respin-congestion-map``).

Sign-off of run 32
------------------

Work tree on the flow of commit 4cd2ced, ``--record`` (14 figures in
``runs/signoff.csv``):

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS nbe_respin: 30 passed; not applicable: antenna, rebuilt, levels, record

Before and after
----------------

1.4 is run 22, 1.5 run 24 and 1.6 run 28, from their records. "Flow" is the
flow's own timer on its extraction (``make respin-flow-timing``, the path
report of the earlier releases).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
     - 1.6
     - 1.7 (run 32)
   * - setup SS, TT, FF, sign-off (ps)
     - +27.4, +147.9, +198.1
     - +4.8, +153.4, +204.1
     - +4.8, +151.1, +203.2
     - +28.5, +181.0, +226.2
   * - setup SS, flow (ps)
     - +21.3
     - +0.0
     - +0.0
     - +25.1 (TT +179.4, FF +224.9)
   * - hold SS, TT, FF, sign-off (ps)
     - +26.8, +15.9, +8.7
     - +26.6, +16.3, +8.8
     - +26.6, +16.3, +8.8
     - +30.7, +19.4, +9.3
   * - shift setup SS (ns)
     - +5.72
     - +5.73
     - +5.725
     - +5.733
   * - insertion SS, late (ps)
     - 223.2 to 252.9
     - 230.6 to 278.6
     - 230.6 to 278.6
     - 233.3 to 259.2
   * - skew SS, TT, FF (ps)
     - 62.4, 44.5, 36.5
     - 78.0, 56.7, 46.3
     - 78.0, 56.7, 46.3
     - 58.9, 43.6, 38.9
   * - tree depth, flops at 6 / 7 / 8 / 9
     - 4,974 / 3,836 / 2,128 / 0
     - 2,202 / 2,922 / 5,843 / 57
     - as 1.5
     - 263 / 8,418 / 1,706 / 555
   * - hold buffers: all, ``u_inbound``, lanes, scatter, reducer
     - 5,379, 1,098, 732, 376, 442
     - 6,905, 2,293, 708, 584, 470
     - as 1.5
     - 5,166, 1,040, 588, 427, 214
   * - edges over capacity, first route / detailed route
     - 15 / not read
     - 25 / 17
     - no new route
     - 1 / 1
   * - stall decision setup SS, TT, FF (ps)
     - +93.6, +310.2, +430.3
     - +67.5, +293.7, +415.3
     - +67.5, +293.7, +415.3
     - +118.0, +334.0, +452.9
   * - stall decision hold SS, TT, FF (ps)
     - +176.3, +117.4, +81.1
     - +177.3, +121.5, +86.1
     - as 1.5
     - +112.8, +71.7, +45.9
   * - stall distribution setup, hold SS (ps)
     - not in the record
     - +99.7, +103.4
     - +99.7, +103.4
     - +108.1, +105.6 (hold TT +70.4, FF +37.8)
   * - SRAM margin SS setup, FF hold
     - x1.665, x0.743
     - x1.638, x0.761
     - x1.638, x0.761
     - x2.071, x0.751
   * - IR VDD, VSS
     - 0.41%, 0.32%
     - 0.33%, 0.30%
     - 0.33%, 0.30%
     - 0.32%, 0.36%
   * - power, leakage (mW)
     - 73.47, 1.36
     - 73.95, 1.33
     - 73.95, 1.33
     - 73.31, 1.35
   * - SLVT share
     - 23.5%
     - 17.9%
     - 17.9%
     - 20.2%
   * - cells (taps, fill, decap aside), cell area
     - 66,768, 9,990 um2
     - 69,482, 10,260 um2
     - 69,482, 10,260 um2
     - 68,026, 10,184 um2
   * - spares (of them flops), area
     - none
     - 1,462 (86), 158.0 um2
     - 1,442 free (82)
     - 1,806 (172 tied), 208.1 um2
   * - farthest logic cell from a free spare of each kind
     - none
     - 17.95 to 19.22 um
     - up to 23.6 um (flop)
     - 17.77 to 19.12 um
   * - wire length
     - 538,508 um
     - 545,735 um
     - 545,993 um
     - 517,394 um
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0 (56,790 stock markers), clean, 0
   * - scan
     - 8 chains of 1,367 to 1,368
     - 8 chains of 1,378
     - 8 chains of 1,378
     - 8 chains of 1,367 to 1,368, spare flops off them

The aims of the plan against run 32:

.. list-table::
   :header-rows: 1

   * - aim
     - figure
     - verdict
   * - skew at SS at most 1.4's 62.4 ps
     - 58.9 ps
     - met
   * - insertion no later than 1.4's 252.9 ps
     - 259.2 ps (``u_reducer.acc[28]``)
     - missed by 6.3 ps
   * - hold buffers at most 1.4's 5,379
     - 5,166
     - met
   * - setup SS at least +20 ps at sign-off, +10 ps by the flow
     - +28.5, +25.1 ps
     - met
   * - no gcell edge over the derated capacity at detailed route
     - 1 edge, one track
     - missed by one edge
   * - 0 router violations
     - 0
     - met
   * - the FIFO's registers arrive no later than in 1.4 (the plan's own aim)
     - mean 246.9 ps at SS (1.4: 242.0, 1.5: 260.4); 997 hold buffers at
       them (1.4: 1,083)
     - missed by 4.9 ps
   * - no flop below depth 8 (the plan's own aim)
     - 555 at depth 9: the reducer's 481, the cluster buffer's 74
     - missed

Clock tree and hold buffers
---------------------------

``make respin-tree-compare`` (the 1.4, 1.5 and 1.7 trees at SS):

.. code-block:: text

   == 1.7
     set      flops  late min   mean    max  early min   skew   depth:flops
     all      10942     233.3  244.8  259.2      200.3   58.9   6:263 7:8418 8:1706 9:555
     hold buffers 5166; chain ends: logic 2595, SI 1520, D 1001, branching 50
     at flops by register: u_inbound.tail_data[]$_DFFE_PP_ 600, u_inbound.head_data[]$_DFFE_PP_ 397,
       g_lane[].u_lane.displacement_pipe[][]$_DFF_P_ 219, u_reducer.flush_data[]$_DFFE_PP_ 152

With the spare flops off the tree builder's count the FIFO's registers are
back at 1.4's hold cost (``tail_data`` 600 and ``head_data`` 397 against 682
and 401), and no spare flop needs a hold buffer. The latest sink is in the
reducer: its 481 gated flops sit at depth 9 (1.4: depth 8), since its
``acc`` and ``flush`` registers now spread from y 46 to 115 um (1.4: 80 to
110 um) towards the adders of both banks of the west channel. That one
level puts the latest arrival 6.3 ps after 1.4's; the skew stays 3.5 ps
inside 1.4's.

Spares
------

``make respin-inventory``: 86 groups of 18 cells and three ties (1,806
cells, 208.1 um2), 258 ties of at most 16 inputs, 172 flops with D, SI, SE
and CLK on their ties and no output on a net, every kind within 17.77 to
19.12 um of every logic cell. The spare list goes with the hand-off views.

Run 34: the reducer held in the band
------------------------------------

Run 34 asked whether the reducer's late branch comes from its registers'
spread. A build outside ``build/respin`` put all 2,425 ``u_reducer`` cells
in a placement region over the band (x 78 to 152 um, y 86.2 to 128 um,
a group that global placement keeps inside its box; the script and config
stayed in the scratch folder and are not committed). The reducer's
registers then stood at y 88.6 to 124.5 um (5% to 95%), but the cells it
displaced filled the west channel:

.. code-block:: text

   overflow congestion_post_recover_power.rpt: 126 gcell edges over the derated capacity by 126 tracks
     west channel: 61 tracks
   clock SS: insertion min 276.7 mean 295.9 max 352.8 ps with the late derate, limit 350 ps: FAIL
   clock SS: skew 117.1 ps from the earliest early to the latest late arrival, limit 80 ps: FAIL

Setup at SS by the flow fell to +17.9 ps. The latest sink was again a
reducer flop, so the branch's depth does not come from the spread alone,
and the region was dropped. Run 32 keeps the best figure, 259.2 ps.

Runs 33 and 35: the clean checkout
----------------------------------

Run 33, ``make signoff`` from a clean checkout of commit 3c81bee, rebuilt
all eight final layouts equal to those named below and signed off 1.0 to
1.3; its machine was shut down while 1.4 was being signed off, so it has
no verdict and run 35 took its place.

Run 35 is ``make signoff`` from a clean checkout of commit d3d5f00, beside
the locked limits, on eight threads: 161 minutes. It rebuilt all
eight releases with final DEFs byte-identical to run 29's for 1.0 to 1.6
(d7563705..., 78ae8914..., 08c437c4..., 1601b1c7..., 8c2d6d5d...,
119666fb..., c6fe4f10...) and to run 32's for 1.7 (637dfe23...), and
signed off every level:

.. code-block:: text

   SIGNOFF PASS nbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbe_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_compact: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_respin: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.7: 19 passed, 0 failed
   signoff: signed off

The project's checks passed 13, 14, 18, 18, 14, 17, 20 and 19 of as many.
The 1.7 record check found each of run 32's 14 recorded figures again, and
the sign-off's figures of 1.7 equal run 32's (setup at SS +28.5 ps, hold
at FF +9.3 ps, 68,026 cells, 10,184 um2, 73.31 mW). The post-route ECO of
1.7 found no end to repair (flow: setup at SS +25.1 ps, hold at FF +9.6
ps) and changed nothing. At the mutant check the survivors are 4 (the
cluster buffer's held read enable inverted) and 16 (a constant bit in the
sequencer's tag stage), as in 1.4 to 1.6; neither is in the saturation or
discard logic.

The views of 1.7 were written again on run 35's build with its run number
(``make respin-handoff-views RUN=35``): the manifest names commit d3d5f00
and run 35, every file that it lists has the sha256 of the views that
``make signoff`` wrote on the same build (LEF 82dade80..., GDS
932a5f3b...), the
stand-alone constraints read back with 11.4 to 30.0 ps more slack than the
block's own, as on run 32, and ``make respin-lef-check`` passes against
1.6's abstract.

``signoff run signoff/nbe_respin.toml --release``, once on run 35's build:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nbe_respin: 31 passed; not applicable: antenna, rebuilt, levels

At the release bars the mutants are 28 of 30 (survivors 4 and 16) and the
control mutants 17 of 20 (survivors 91, 92 and 95, which only the rule
checks' extra bench catches), as in 1.4 to 1.6; the ``rtl`` check again
rests 87 of 34,480 compare points on 20,000 random cycles.

CI passed 40 of 40 steps in 1,088 s on a clean clone of commit d3d5f00
with an empty home folder on six threads, beside run 35.

What failed or went unchecked
-----------------------------

- Insertion at SS is 259.2 ps, 6.3 ps later than 1.4's, for the cause
  above. Runs 30 (261.3 ps, spare flops off the tree) and 32 (259.2 ps,
  banks by lane) came closer; run 34 aimed at the reducer's branch and made
  it worse (next section).
- One gcell edge stays one track over the derated capacity at the start of
  detailed routing (aim: none). Three fixes were tried (runs 30, 30b, 31).
- The post-route ECO now reads the 1.3 constraints with a 10 ps setup
  margin, but run 32 had no end under it (+25.1 ps), so the ECO's repair
  with a margin did not run on this block.
- The trial fixes B15 and B16 were timed on run 30, before the banks were
  placed by lane, and not again on run 32. Neither was simulated or routed.
- The sign-off's ``rtl`` check passed with 87 of 34,480 compare points
  resting on 20,000 random cycles rather than a proof.
- Carried over: the ``stall_burst`` row (tried again on ``nbe_respin``,
  same message, 55 s), the locked ``tb/nbe_rules.sv`` (1.2 to 1.7),
  control mutants at 85% by the design's own bench (survivors as in 1.6),
  and the SRAMs' typical-only views.
