Runs 27 to 29: release 1.6, the discard report in metal only
============================================================

Release 1.6 adds bit 125 of word 1,023 of a drain, set when a packet with
an unknown opcode was discarded since the previous drain or reset
(Rennesa-NBE specification, section Discard report). It is made on the
routed 1.5 block (run 26, final DEF sha256 119666fb...) with its spare
cells and no other cell: ``make metal-plan`` finds the nets and spares,
``make metal-layout`` joins them and routes the changed nets
(``flow/metal/eco.tcl``), and the flow's last steps write the final
report, DEF, parasitics and GDS. Figures that rest on the SRAMs'
typical-only views (every slack that touches an SRAM, power and IR) are
estimates.

The plan and its review
-----------------------

``flow/metal/find_taps.py`` finds nine tapped nets on the 1.5 netlist by
their function of the registers (``drain_start`` as the cut of
``drain_busy``'s next state, ``head_load`` as the enable of the output
register's clock gate) and takes four free groups by the least sum of
distances to the cells that each register joins:

.. code-block:: text

   tap header: u_inbound._1199_  (parser in state HEADER with a valid head beat)
   tap drain_start: u_scatter._05070_  (drain_start: the cut that drain_busy's next state takes ...)
   tap head_load: net12996 u_scatter._02513_  (output register load: force_ready or not force_valid, ...)
   spares: 20 cells in groups 010 043 061 080; flops seen=spare_080_flop_0
     report=spare_043_flop_0 head=spare_010_flop_0 pending=spare_061_flop_0

The first plan took the output register's D net for the next state of its
last bit. The review (design review, section Release 1.6 discard report,
M1) found that the register sits behind a clock gate, so on a free-clocked
spare flop bit 125 would have dropped while ``force_ready`` held word
1,023 at the port. The plan was changed before any layout: the register
loads with the output register (``head_load``) and holds through its own
AO21 and NOR2, in group 010 instead of 077, and the finder now checks the
load value against the queue's registers. The review's timer trials on the
1.5 database, with the changed nets estimated from the placement, against
the routed 1.6 block (run 28, ``make metal-new-paths``, final parasitics):

.. list-table::
   :header-rows: 1

   * - path
     - trial, setup SS / hold FF (ps)
     - run 28, setup SS / hold FF (ps)
   * - ``discard_seen`` D
     - +172.7 / +50.8
     - +186.9 / +48.1
   * - ``discard_pending`` D
     - +151.8 / +37.0
     - +165.7 / +34.7
   * - ``discard_report`` D
     - +222.9 / +38.8
     - +223.9 / +38.8
   * - ``head_discarded`` D (group 010)
     - +154.5 / +31.5
     - +155.4 / +32.7
   * - ``force_data[125]``, 333 ps budget
     - +317.8 / +32.1
     - +324.2 / +29.6
   * - ``force_data[126]``, for comparison
     - +248.0 / +55.0
     - +248.0 / +55.0

Runs
----

Each run is the ECO stage on the same 1.5 database and connection list; it
routes in about 2 s with 0 router violations, and the flow's final steps
take about 20 s more. The SRAM margin check times the block with the flow's
own extraction, in which the flow's repair left 1.5's worst path (the
scatter's read-add-write add, ``add_old[160]`` to ``write_sum[199]``) at
exactly +0.000 ps; the sign-off's extraction gives it +4.8 ps.

.. list-table::
   :header-rows: 1

   * - run
     - wiring of the fix
     - worst path, flow's timer
     - masks changed
     - other nets moved
   * - 27
     - M2 to M7; every touched net routed anew
     - -0.001 ps: ``make metal-sram-margin`` fails
     - M1 to M7, V1 to V6
     - 0
   * - 27b
     - M2 to M4; every touched net routed anew
     - -0.001 ps
     - M1 to M7, V1 to V6
     - 2
   * - 27c
     - M2 to M7; nets that only gain a load keep their wires
     - -0.001 ps
     - M1 to M6, V1 to V5
     - 0
   * - 27d
     - M2 to M5; nets that only gain a load keep their wires
     - +0.000 ps
     - M1 to M6, V1 to V5
     - 4
   * - 28
     - M2 to M4; nets that only gain a load keep their wires
     - +0.000 ps
     - M1 to M5, V1 to V4
     - 1

Run 27 met every sign-off limit (setup SS +4.8 ps, hold FF +8.8 ps in a
partial run of the logic, timing and layout groups) but failed the SRAM
margin check by 0.001 ps. The path itself was not touched: its launch and
capture clocks came 0.004 to 0.005 ps later, because the new and the
rerouted wires changed the coupling of about a hundred clock nets, the trunk
``clk_trunk_1`` by +0.005 fF. Rerouting the tapped nets from scratch also
removed their old segments on M5 to M7 beside the trunk (run 27b, trunk
-0.005 fF). Keeping the wires of a net that only gains a load (13 of the
37) and routing the fix's wires below the clock layers M5 to M7 (run 28)
leaves the tree's loads closest to 1.5's, restores +0.000 ps, and changes
the fewest masks. Runs 27b to 27d are the steps to that: each changed one
setting for the cause that the one before showed. The margin rests on a
path that the flow's timer puts at +0.000 ps in 1.5 and 1.6 alike, so any
later change to the wiring near the tree can tip it.

Run 28's first frozen check counted one removed cell: the TIELOx1 that
held ``force_data[125]`` low stayed in its place with its output on no net.
It now keeps a net of its own with no load (``force_data_125_tie``), and
the sign-off counts no removed cell; the final DEF is sha256 c6fe4f10...,
the same on a second ECO run.

Sign-off of run 28 (work tree on commit 6662df7, ``--record``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   goals nets_rerouted pass 38 (at most 40)
   SIGNOFF PASS nbe_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

What changed
------------

``make metal-layer-diff`` compares the 1.5 and 1.6 DEFs and GDSs: no cell
or port changed, 38 nets of the plan and 1 other net changed
(``u_scatter._02682_``, about 41 um from group 043, moved by the router).
The plan's nets are the 16 new outputs of the spare gates (the port net
among them), 9 tapped nets that keep their wires and gain a branch, the 4
spare flops' scan nets, 8 spare tie nets and the net of the port's old tie.
The masks to make again are M1 to M5 and V1 to V4; M6, M7, V5, V6, the
base layers and the grid are 1.5's. M5 and V4 change only at the
``force_data[125]`` pin, which is on M5.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (run 24)
     - 1.6 (run 28)
   * - setup at SS, TT, FF (ps)
     - +4.8, +153.4, +204.1
     - +4.8, +151.1, +203.2
   * - hold at SS, TT, FF (ps)
     - +26.6, +16.3, +8.8
     - +26.6, +16.3, +8.8
   * - shift setup at SS (ns)
     - +5.726
     - +5.725
   * - new paths, worst setup SS / hold FF (ps)
     - none
     - +155.4 / +32.7 (``head_discarded``)
   * - ``force_data[125]`` port, setup SS / hold FF (ps)
     - a tie
     - +324.2 / +29.6
   * - insertion SS (ps)
     - 230.6 to 278.6
     - 230.6 to 278.6
   * - skew SS, TT, FF (ps)
     - 78.0, 56.7, 46.3
     - 78.0, 56.7, 46.3
   * - stall decision setup SS, TT, FF (ps)
     - +67.5, +293.7, +415.3
     - +67.5, +293.7, +415.3
   * - stall distribution hold SS, TT, FF (ps)
     - +103.4, +64.2, +42.7
     - +103.4, +64.2, +42.7
   * - SRAM margin SS setup, FF hold
     - x1.638, x0.761
     - x1.638, x0.761
   * - IR VDD, VSS
     - 0.33%, 0.30%
     - 0.33%, 0.30%
   * - power, leakage (mW)
     - 73.95, 1.33
     - 73.95, 1.33
   * - DRC, LVS, router violations
     - 0 (58,068 stock markers), clean, 0
     - 0 (58,052 stock markers), clean, 0
   * - antenna
     - no rules in the kit
     - no rules in the kit
   * - wire length (um), vias
     - 545,735, 632,602
     - 545,993, 632,774
   * - spares used, free
     - 0, 1,462
     - 20, 1,442
   * - SLVT share, scan
     - 17.9%, 8 chains of 1,378
     - 17.9%, 8 chains of 1,378

``make metal-inventory`` finds the 20 used spares as planned and the 1,442
others tied, within their ties' fanout and with no output on a net. The
reach left for the next fix, from any logic cell to the nearest free spare
of a kind, is at most 18.2 to 19.7 um for nine kinds, 21.5 um for AND2
(15 cells over 20 um), 21.1 um for AO21 (12 cells) and 23.6 um for the flop
(46 cells), round groups 010 and 080.

Checks
------

On run 28: the sign-off as above; ``make metal-equiv`` (the final netlist
equal to the 1.6 RTL, with the fix's flops named as the RTL's registers from
the plan's list, 20 s) and its gate fault; clock, path, stall and SRAM
margin reports; SLVT share; the routed floorplan check; scan shift (8 of 8
chains); reset-X; the inventory and its four faults; the layer comparison
and its fault; the 1.6 cases against 1.5 (only bit 125 of four drains
changes); the bench's four faults (``divide_at_read``, ``never_set``,
``pending_at_port``, ``port_capture``), each failing some run. The abstract
equals 1.5's (``make metal-lef-check``), and the timing views carry a
clock-to-output arc on ``force_data[125]``.

What failed or went unchecked
-----------------------------

* Without the names from the plan, the equivalence search of the final
  netlist against the 1.6 RTL ran out of its 600 s; with the spare
  synthesis's hints instead of the 1.6 synthesis's it did too.
* The 30 drawn mutants took none in the new logic; the new logic is covered
  by the bench's four faults and by line and branch coverage (100%).
  Survivors 4 and 16 are those of 1.4 and 1.5.
* The ``stall_burst`` bench still stops the mutant check with the same
  message on ``nbe_metal`` (signoff 1.6d), as listed.
* The fix was not timed in mode ``shift`` apart from the sign-off's run,
  which passes.
* Runs 27 to 27d were judged by the flow's timer and the layer comparison
  only; run 27 also had the partial sign-off named above.

``nbe_metal_routed.png`` shows run 28 with the used spares in red and the
plan's nets in yellow (``make metal-picture``).

Run 29
------

``make signoff`` from a clean checkout of commit 1da8101, beside the locked
limits, on eight threads, took 135 minutes. It rebuilt all seven releases
with final DEFs byte-identical to run 26's for 1.0 to 1.5 (d7563705...,
78ae8914..., 08c437c4..., 1601b1c7..., 8c2d6d5d..., 119666fb...) and to
run 28's for 1.6 (c6fe4f10...), and signed off every level:

.. code-block:: text

   SIGNOFF PASS nbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbe_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_compact: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_metal: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.6: 20 passed, 0 failed
   signoff: signed off

The project's checks passed 13, 14, 18, 18, 14, 17 and 20 of as many. The
1.6 record check found each of run 28's 14 recorded figures again. The
views of 1.6 were written again on run 29's build with its run number
(``make metal-handoff-views RUN=29``), and ``make metal-lef-check`` passes
on them.

``signoff run signoff/nbe_metal.toml --release``, once on run 29's build:
"SIGNOFF PASS nbe_metal: 31 passed; not applicable: antenna, rebuilt,
levels". At the release bars the control mutants are 17 of 20 (survivors
91, 92 and 95, which only the rule checks' extra bench catches) and the
mutants 28 of 30 (survivors 4 and 16), as in 1.4 and 1.5.
