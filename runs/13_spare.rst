Runs 24 to 26: release 1.5, spare cells for metal-only ECOs
============================================================

Release 1.5 is the 1.4 block with 86 groups of spare cells made by the
layout after synthesis (Rennesa-NBE specification, section Spare cells).
The synthesis is the 1.4 synthesis byte for byte (``make
spare-same-synthesis``, sha256 6a12cf5a...), and the floorplan, grid,
constraints and clock trunk are those of 1.4. Figures that rest on the
SRAMs' typical-only views (every slack that touches an SRAM, power and IR)
are estimates.

The plan
--------

``make spare-reach`` prices a fix's detour at SS from the kit's tables: one
spare gate at 20 um costs 65.0 ps and two gates 86.6 ps. The plan keeps a
spare of each kind within 20 um of every logic cell, with groups on an
18 um lattice and groups added at the worst-served row points.

.. code-block:: text

   Spare: keep-out boxes halo 9, soft 5, keepout 5, sram_pins 9, port_pins 663
   Spare: 86 groups (74 on the lattice of 18.0 um, 12 added), 1462 cells, 157.99 um2;
     every one of 8675 row points within 17.68 um of a group
   Spare: 86 flops joined the chains, each beside a chain flop at most 25.70 um away

Placement and global route
--------------------------

Each candidate was judged at detailed placement (setup at SS with scan
flops, clock gates, OCV and uncertainty in, ideal clocks) and at global
route, counting gcell edges over the router's derated capacity. Every such
edge still had free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - spares made
     - placed setup SS
     - overflow
     - where
   * - 1.4 (run 22)
     - none
     - +5.5
     - 15
     - 11 where M6 leaves the west channel over ``u_jacc1``, 4 in the band
   * - 24a
     - after the floorplan, fixed before the placement that orders the
       chains (``POST_GLOBAL_PLACE_SKIP_IO_TCL``)
     - +9.5
     - 37
     - 21 along ``u_jacc2``'s pin edge (x 132.8, y 15 to 86), 11 at
       ``u_jacc1``'s (x 95 to 97.5), 5 in the band
   * - 24
     - after global placement, flops spliced into the chains
       (``POST_GLOBAL_PLACE_TCL``)
     - +11.8
     - 25
     - 17 at ``u_jacc1``'s pin edge (x 95 to 97.5, y 54 to 83), 8 in the
       band (5 at the east channel's mouth, x 128 to 140, y 89 to 96, 1 at
       the west channel's mouth, 2 round the pair FIFO)
   * - 24c
     - as 24, the keep-out window at the east channel's mouth grown from
       y 96.2 to 100.5 um
     - not read
     - 26
     - 14 at ``u_jacc1``'s pin edge, 7 at the east channel's mouth, 1 at
       the west channel's mouth, 1 at the pair FIFO, 1 at the east
       channel's bottom, 1 in the band

Cause and fix
-------------

In run 24a the spares stood fixed from the first placement, so the whole
placement of the logic changed. Its channel densities were those of 1.4
(the east channel 50.7% against 50.3%), but the nets between the two bank
channels, which cross the inner banks on M6 since the banks block M2 to M4,
now left the east channel over ``u_jacc2`` as well: the 21 new edges carry
2-pin nets from x 92 to x 136 (``u_scatter._03604_`` and its kin) and long
nets from ``u_coord0``. The plan's own advice for spares is to make them
after global placement, so run 24 makes them there: the global placement is
then that of 1.4, and legalisation only moves cells away from the spares.
The edges along ``u_jacc2`` disappeared and the count fell from 37 to 25,
in the windows where 1.4 had its 15.

The 25 edges of run 24 are each one track over the derated capacity of 6
(8 tracks of M6 less the 0.25 adjustment) at a bank's pin edge or at a
channel's mouth, and the detailed route of run 24 ended with no violation,
as those of 1.4 did with 15 and 25 such edges. The remaining cause is the
channel-to-channel traffic over the banks, which spares do not create and
which the fixed 1.4 floorplan (no new soft blockage) leaves in place. Run
24c asked whether spares beside the east channel's mouth caused the band
edges there, and grew that keep-out window from y 96.2 to 100.5 um (run
24's nearest group there, ``spare_045``, stands at 136.9, 101.1 um): it gave
26 edges in the same windows (14 at ``u_jacc1``'s pin edge, 7 at the east
channel's mouth), so the spares were not their cause, and the change was dropped.

Before and after
----------------

Run 24 is the work tree on the 1.5 flow (commit 026f810 with the changes of
30a8b71), signed off with ``--record``: ``SIGNOFF PASS nbe_spare: 30 passed;
not applicable: antenna, rebuilt, levels, record``.

.. list-table::
   :header-rows: 1

   * - quantity
     - 1.4 (run 22)
     - 1.5 (run 24)
   * - cells, cell area (taps, fill, decap aside)
     - 66,768, 9,990 um2
     - 69,482, 10,260 um2
   * - spares (gates, flops, ties), area
     - none
     - 1,462 (1,204, 86, 172), 158.0 um2
   * - hold buffers (cells, um2)
     - 5,379, 454.8
     - 6,905, 576.2
   * - standard-cell region density
     - 53.8%
     - 55.3%
   * - wire length
     - 538,508 um
     - 545,735 um
   * - overflow at global route
     - 15
     - 25
   * - setup SS, TT, FF
     - +27.4, +147.9, +198.1 ps
     - +4.8, +153.4, +204.1 ps
   * - hold SS, TT, FF
     - +26.8, +15.9, +8.7 ps
     - +26.6, +16.3, +8.8 ps
   * - shift setup SS
     - +5.72 ns
     - +5.73 ns
   * - insertion SS, TT, FF (late derate)
     - 223.2-252.9, 170.7-191.1, 141.9-158.7 ps
     - 230.6-278.6, 177.4-211.8, 148.2-175.2 ps
   * - skew SS, TT, FF
     - 62.4, 44.5, 36.5 ps
     - 78.0, 56.7, 46.3 ps
   * - stall decision setup SS, TT, FF
     - +93.6, +310.2, +430.3 ps
     - +67.5, +293.7, +415.3 ps
   * - stall decision hold SS, TT, FF
     - +176.3, +117.4, +81.1 ps
     - +177.3, +121.5, +86.1 ps
   * - SRAM gate enables setup SS
     - +214.1 ps
     - +247.6 ps
   * - SRAM margin SS setup, FF hold
     - x1.665, x0.743
     - x1.638, x0.761
   * - static drop VDD, VSS
     - 0.41%, 0.32%
     - 0.33%, 0.30%
   * - power, of which leakage
     - 73.47 mW, 1.36 mW
     - 73.95 mW, 1.33 mW
   * - clock buffers, other registers
     - 5.24, 2.43 mW
     - 5.65, 2.56 mW
   * - SLVT share
     - 23.5%
     - 17.9%

The spares draw 0.131 mW on the workload at TT: 0.129 mW in the 86 flops'
clock pins and 1.5 uW of leakage in the gates. The tree, with 86 more
sinks spread over the whole region, takes 0.41 mW more, so the block draws
0.48 mW more. The skew at SS is 78.0 ps, 2 ps inside the 80 ps limit.
The earliest clock arrival at SS and TT is a spare flop's
(``spare_005_flop_0``), at FF a lane flop's; by the design review (N11) the
spare flops account for 1.6 ps of the rise. The cause of the rest is traced
in the next section.

Clock tree
----------

``make spare-tree-compare`` reads the final layouts of 1.4 and 1.5 at SS
with their extracted parasitics (those of runs 22 and 24, byte-identical to
runs 23 and 25's) and gives each flop clock pin's depth in clock cells and
its arrivals, grouped by the clock cell three levels below the ``clk`` port:
the clock gates of the two lanes and of the cluster buffer, which the trunk
feeds directly, and the branches of the ungated tree under the trunk's last
net ``clk_trunk_1``. The skew here is over flop pins only.

.. code-block:: text

   1.4     flops  late min   mean    max  early min   skew   depth:flops
   all     10938     223.2  239.7  252.9      190.5   62.3   6:4974 7:3836 8:2128
   branch                         flops spare  late mean    max  early min   depth:flops
   clkbuf_1_0__f_clk_trunk_1        953     0      238.4  249.9      192.0   6:24 7:884 8:45
   clkbuf_1_1__f_clk_trunk_1       1179     0      242.6  252.9      194.8   6:36 7:1143
   clkbuf_leaf_0_clk_trunk_1       2385     0      241.5  252.2      190.5   6:510 7:1809 8:66
   clkbuf_leaf_1_clk_trunk_1        481     0      241.5  247.2      197.1   8:481
   g_lane[0] clock gate            2202     0      236.5  243.8      199.2   6:2202
   g_lane[1] clock gate            2202     0      236.9  241.7      198.1   6:2202
   u_cluster clock gate            1536     0      243.2  250.7      198.7   8:1536

   1.5     flops  late min   mean    max  early min   skew   depth:flops
   all     11024     230.6  253.7  278.6      200.6   78.0   6:2202 7:2922 8:5843 9:57
   logic   10938     233.0  253.8  278.6      202.2   76.4   6:2202 7:2836 8:5843 9:57
   spare      86     230.6  240.7  250.0      200.6   49.4   7:86
   branch                         flops spare  late mean    max  early min   depth:flops
   clkbuf_2_0_0_clk_trunk_1         601    19      253.9  262.5      202.2   7:43 8:558
   clkbuf_2_1_0_clk_trunk_1         456    19      251.9  261.5      200.6   7:52 8:404
   clkbuf_2_2__f_clk_trunk_1       1720    26      255.2  267.7      202.2   7:346 8:1319 9:55
   clkbuf_2_3__f_clk_trunk_1       1826    22      259.3  278.6      204.1   7:279 8:1545 9:2
   clkbuf_leaf_0_clk_trunk_1        481     0      259.7  264.6      211.4   8:481
   g_lane[0] clock gate            2202     0      249.2  254.0      208.7   7:2202
   g_lane[1] clock gate            2202     0      248.9  257.4      210.2   6:2202
   u_cluster clock gate            1536     0      257.3  264.9      211.4   8:1536

The 86 spare flops all joined the ungated tree under ``clk_trunk_1``, whose
sinks rose from 4,998 to 5,084. The tree builder split that net into four
branches (``clkbuf_2_*``) where 1.4 had two (``clkbuf_1_*``) and a leaf
buffer, so most of the ungated flops sit one clock cell deeper (5,843 at
depth 8 against 2,128), and it then balanced the gated subtrees up to them
(the ``g_lane[0]`` gate's flops also one cell deeper). Every branch's mean
arrival rose by 11 to 18 ps, the whole tree's by 14.0 ps; the spread of the
late arrivals grew from 29.7 to 48.0 ps, with the latest in branch
``clkbuf_2_3`` (``u_inbound.head_data[330]``, 278.6 ps). The spare flops,
at depth 7 on short branches, are the earliest (200.6 ps early), but
without them the skew over the flops is still 76.4 ps. So the rise of the
insertion and skew comes from the extra level that the spare flops' count
brought to the ungated tree, not from their own arrivals.

The same report follows the hold buffers down to the flop their chain ends
at. Of the 1,526 new hold buffers, 1,195 end at ``u_inbound`` flops
(1,098 to 2,293): ``tail_data`` 682 to 1,337 and ``head_data`` 401 to 941,
both in the latest branches. Their chains start at the input ports' buffers
(456 to 507 chains) and at ``u_inbound``'s own cells (327 to 596): a later
capture clock against a fixed input delay or an earlier launch needs more
hold delay (the tree is the same at every corner; the arrivals here are
SS's). 80 chains start at a spare flop's output, which feeds the
scan input of the next chain flop, and 20 end at a spare flop; the spare
flops' early clock makes those shift paths hold-critical.

A fix from this cause would keep the spare flops out of the tree builder's
sink count: connect each to the nearest leaf net of the tree after it is
built, or leave them off the tree with their clock tied and off the chains,
so that a fix that uses one connects its clock to the nearest leaf net in
metal. Either changes the base layers, so it is left to a later base
layout; release 1.6 keeps the base layers of 1.5, and a fix there that uses
a spare flop meets the tree as it stands above.

The spare inventory
-------------------

.. code-block:: text

   86 groups, 1462 spares, 68020 logic cells
   kind   master                   count  area um2 farthest um
   and2   AND2x2_ASAP7_75t_L          86      7.52       18.44
   ao21   AO21x1_ASAP7_75t_L          86      7.52       18.66
   ao22   AO22x1_ASAP7_75t_L          86     11.28       18.79
   buf    BUFx4_ASAP7_75t_L           86      8.78       18.79
   flop   SDFHx1_ASAP7_75t_L          86     31.35       18.68
   inv    INVx2_ASAP7_75t_L          172     10.03       18.22
   nand2  NAND2x1_ASAP7_75t_L        172     15.05       18.39
   nor2   NOR2x1_ASAP7_75t_L         172     15.05       17.95
   oa21   OA21x2_ASAP7_75t_L          86      8.78       18.52
   or2    OR2x2_ASAP7_75t_L           86      7.52       18.44
   xnor2  XNOR2x2_ASAP7_75t_L         86     13.79       18.63
   xor2   XOR2x2_ASAP7_75t_L          86     13.79       19.22
   tie    TIELOx1_ASAP7_75t_L        172      7.52
   ties: 172, largest fanout 16 (limit 16); spare flops 86
   PASS spare: kit, ties, clock, outputs and reach

``make spare-inventory-fault`` takes one gate input off its tie and joins a
NAND output to a net of the logic; each fails the inventory. ``make
spare-clock-trunk-fault`` removes the rows across the middle of the core
below the band from the placed block, and the 1.4 trunk script stops with
``Clock: trunk buffer clk_trunk_buffer_1 at 114.696 88.29 um is off the
rows``.

Project checks on run 24: insertion and skew pass at every corner with the
spare flops' clock pins among the 11,034 sinks; the stall halves pass at
SS, TT and FF; the SRAM margin passes; scan shifts on 8 of 8 chains of
1,378 flops; the routed netlist is equivalent to the RTL (scan_en held at
0, registers free); the routed floorplan check, reset check and the
abstract check against 1.4 (``make spare-lef-check``: 665 pins, outline
and obstructions equal) pass.

``nbe_spare_routed.png`` shows run 24's routed block with each spare group
framed in red.

What failed or went unchecked
-----------------------------

- CI's placement check found the spares' 2,924 supply pins loose in the
  placed block (``CI FAIL supply_pins``), since the spares came after the
  floorplan's supply connection and were joined to VDD and VSS only by the
  clock tree stage. ``flow/spare/spares.tcl`` now ends with the supply
  connection; the rebuilt final DEF is byte-identical to run 24's (sha256
  119666fb87851009...).
- Setup at SS fell from +27.4 to +4.8 ps (``u_scatter.add_old[160]`` to
  ``u_scatter.write_sum[199]``). It passes, but the scatter's read-add-write
  lost most of its margin, and the stall decision lost 26 ps, from +93.6 to
  +67.5 ps at SS. The reach budget of 65 ps was set from 1.4's +93.6 ps: on
  run 24 a one-gate fix at 20 um still fits the decision path, a two-gate
  fix at 20 um (86.6 ps) does not.
- The global route started the detailed route with 25 edges over the
  derated capacity, each explained above; the detailed route ended with no
  violation. The rule of none was not met.
- Hold buffers grew by 1,526 cells (121 um2) with the wider skew; their
  cause, traced in section Clock tree on run 24's layout, is the extra
  level of the ungated tree. Neither fix from that cause was tried.
- The design review of the plan (section Release 1.5 spare cells, N1 to
  N17) was written after runs 24a and 24, not before the first layout. It
  worked three fixes through the plan in the timer on run 24, each possible
  in metal only, and found the reach budget resting on 1.4's stall slack
  (N3), the worst-path wording (N4), the SRAM gate enables' budget (N8) and
  the tie figures (N15) wrong; the specification was corrected after it.
- Runs 24 and 25 did not build 1.0 to 1.3; run 26 did (below).

Run 25: a clean checkout
------------------------

A clean checkout of commit 37d7ab0 in a build folder of its own ran ``make
compact-layout``, ``make compact-handoff-views`` and ``make signoff-spare``
on eight threads in 22.5 minutes for the last step. It rebuilt the 1.4 final
DEF byte-identical to run 23's (sha256 8c2d6d5d...) and the 1.5 final DEF
byte-identical to run 24's (119666fb...), and signed off 1.5 alone:

.. code-block:: text

   == release 1.5
   PASS  handoff
   PASS  command
         SIGNOFF PASS nbe_spare: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  spare-lef-check ... spare-power-breakdown (16 project checks)
   release 1.5: 17 passed, 0 failed
   release 1.5: signed off

The rebuild of 1.0 to 1.3 and their sign-off, which ``make signoff`` adds,
were not part of run 25. ``signoff run signoff/nbe_spare.toml --release``,
once on run 25's build, printed "SIGNOFF PASS nbe_spare: 31 passed; not
applicable: antenna, rebuilt, levels" (mutants 28 of 30 with survivors 4 and
16, control mutants 17 of 20 at the release bars with survivors 91, 92 and
95, as in 1.4). CI passed 36 of 36 steps in 996 s on a clean clone
of commit 5764603 with an empty home folder, on eight threads.

Run 26: make signoff of the six releases
----------------------------------------

A clean checkout of commit 141deb5 in a build folder of its own ran ``make
signoff THREADS=8`` in 111 minutes (wall clock; 924 CPU minutes). It built
all six releases and their final DEFs are byte-identical to those of run 23
and run 25:

.. code-block:: text

   1.0  d7563705ace81fd8...    1.3  1601b1c7b65bce33...
   1.1  78ae89147d2f5d37...    1.4  8c2d6d5d4381ffee...
   1.2  08c437c4132abd53...    1.5  119666fb87851009...

   SIGNOFF PASS nbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 1.0: 13 passed, 0 failed
   SIGNOFF PASS nbe_eco: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.1: 14 passed, 0 failed
   SIGNOFF PASS nbe_lp: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.2: 18 passed, 0 failed
   SIGNOFF PASS nbe_fast: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.3: 18 passed, 0 failed
   SIGNOFF PASS nbe_compact: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.4: 14 passed, 0 failed
   SIGNOFF PASS nbe_spare: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.5: 17 passed, 0 failed
   signoff: signed off

Each release's count takes in its hand-off views and the command; 1.5's
project checks are spare-lef-check, the clock, path, stall, SRAM margin and
SLVT reports, check-routed, reset-x, equiv, scan-shift,
spare-same-synthesis, the inventory and its fault run, the trunk's fault
run and the power breakdown. The 91 figures of the 1.5 sign-off report
equal run 25's but for the simulator's run time, so every 1.5 figure above
stands. ``make spare-handoff-views RUN=26`` on run 26's build wrote the
1.5 views with a manifest naming commit 141deb5 and run 26 (LEF sha256
82dade80..., GDS a0294a04...), and ``make spare-lef-check`` passed on them.
Release 1.5 is commit 141deb5, run 26. The verdict at the release bars is
run 25's (one ``--release`` run, on the same final layout).
