Runs 36 and 37: release 1.7.1, the force-port mask in metal only
=================================================================

In releases 1.0 to 1.7, ``force_valid`` is the output register's valid
flop, which the scatter's reset clears at the end of cycle 4 of a reset.
With ``force_ready`` high a word was therefore transferred in cycle 4 while
the scatter's reset copy was asserted, against the rule that no port
accepts a transfer while the logic behind it is in reset. Release 1.7.1
masks the port with the scatter's reset copy (Rennesa-NBE specification,
section Force-port mask of release 1.7.1). It is made on the routed 1.7
block (run 35, final DEF sha256 637dfe23...) with one of its spare gates
and no other cell: ``make fix-plan`` finds the nets and the spare, ``make
fix-layout`` joins them and routes the changed nets (``flow/fix/eco.tcl``),
and the flow's last steps write the final report, DEF, parasitics and GDS.
Figures that rest on the SRAMs' typical-only views are estimates.

The test
--------

The 1.7.1 bench judges ``in_ready`` and ``force_valid`` from cycle 4 of
every reset (was 5). The new ``reset_drain`` runs cut four drains with
resets of 8 cycles at word offsets of 100 to 1,020 with ``force_ready``
high, and start from three random states, so that cycle 4 of the first
reset is judged too. On the ``unmasked`` fault, which puts 1.7's port back
into the 1.7.1 RTL, seven two-state runs and the three four-state
``reset_drain`` runs fail, and the same seven two-state runs fail on the
1.7 RTL:

.. code-block:: text

   CAUGHT      unmasked  7 runs fail: +test=reset +seed=7,+test=discard +seed=13,...
               +test=reset_drain +seed=15 +verilator+seed+1: BENCH FAIL: cycle 1162, segment 0: force_valid = 1 in cycle 4 of reset
               +test=reset_drain +seed=16 +verilator+seed+2: BENCH FAIL: cycle 4, segment -1: force_valid = 1 in cycle 4 of reset
               four-state: 3 of 3 reset_drain runs fail, first: BENCH FAIL: cycle 4, segment -1: force_valid = x in cycle 4 of reset

Segment -1 is the first reset, from the start state. The word that 1.7
gives in cycle 4 equals the expected word, so only the reset check sees
the fault.

Runs
----

Each run is the ECO stage on the same 1.7 database; it routes in about
1 s with 0 router violations, and the flow's final steps take about 30 s
more. ``make fix-port-paths`` times ``force_valid`` with the final
parasitics (1.7: +223.8 ps setup at SS, +68.0 ps hold at FF).

.. list-table::
   :header-rows: 1

   * - run
     - fix
     - force_valid, setup SS / hold FF (ps)
     - result
   * - 36a
     - spare NOR2 of group 002, B on ``net12040``, stage 4 of the reset
       copy's tree, output to the port buffer's input
     - -23.4 / not read
     - dropped
   * - 36b
     - spare AND2 of group 076, B on ``_0091_``, the copy's own QN, driving
       the port; the port's ``BUFx2`` left on a net with no load
     - +183.4 / +65.4
     - sign-off FAIL: ``port_buffers: 1 ports meet logic with no buffer or
       pad between: force_valid``
   * - 36
     - as 36b, the AND2 driving the port buffer's input
     - +149.6 / +75.9
     - SIGNOFF PASS nbe_fix, 30 passed

In run 36a the path ran from the copy (clock-to-output 130.3 ps at SS)
through four stages of its tree (66.5, 49.6, 53.1 and 59.6 ps), since the
tree reaches the port's corner of the block only from its fourth stage.
The plan now takes the reset input from the earliest net of the tree, the
copy's own QN, with a 108 um branch south through the west bank channel.
Run 36b drove the port from the spare so that ``net1302``, which feeds the
old buffer, kept its wires; the sign-off wants a buffer at every port. Run
36 joins the spare to the buffer's input, so ``net1302`` is routed again,
the router moves four neighbouring nets, and the goal on rerouted nets was
raised from 7 to 10 before run 36's sign-off. The first trials of 36 left
the wires of ``net1302`` in place while its pin left; ``flow/fix/eco.tcl``
now removes the wires of every net that loses a pin.

.. code-block:: text

   reset copy of u_scatter.force_valid: u_reset.rst[4]
   reset input from depth 0: _0091_
   spare spare_076_and2_0 (AND2x2_ASAP7_75t_L) at 90.126 14.580: valid net1302 at 9.02 um,
     reset _0091_ at 108.00 um, buffer output1302 at 15.66 um, 132.68 um in all
   nets touched: 4 (_0091_ force_port_valid net1302 spare_076_tie_0_low)
   router left 0 violations
   cells: 146500 before and after, none moved, resized or removed

The layer comparison against 1.7 finds no cell or port changed, the four
nets of the plan and four others changed, and masks M1 to M7 and V1 to V6
to make again: the branch runs on M2 to M4, the port's pin is on M5, and
``net1302`` came off its M7 trunk. The base layers are 1.7's.

Run 36
------

``make signoff-fix SIGNOFF_FLAGS=--record RUN=36`` in the work tree on
commit d7c2507 (final DEF sha256 8822773d...):

.. code-block:: text

   SIGNOFF PASS nbe_fix: 30 passed; not applicable: antenna, rebuilt, levels, record
   frozen: pins, pin_order, outline, base_layers, clock_tree 0 changes
   goals: cells_added, removed, resized, moved 0; nets_rerouted 8 (at most 10)
   equiv 6 of 6; rtl 7 of 7 (88 of 34480 compare points rest on 20000 random cycles)
   mutants: all 93.3%, survivors 4 and 16; control 85.0% by the design's own bench
   release 1.7.1: 22 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - 1.7 (run 32)
     - 1.7.1 (run 36)
   * - setup SS / TT / FF
     - +28.5 / +181.0 / +226.2 ps
     - +28.5 / +181.0 / +226.1 ps
   * - hold SS / TT / FF
     - +30.7 / +19.4 / +9.3 ps
     - +30.7 / +19.4 / +9.3 ps
   * - ``force_valid`` setup SS / hold FF
     - +223.8 / +68.0 ps
     - +149.6 / +75.9 ps
   * - stall decision setup / hold at SS
     - +118.0 / +112.8 ps
     - +117.8 / +112.9 ps
   * - insertion SS, skew SS / TT / FF
     - 233.3 to 259.2 ps, 58.9 / 43.6 / 38.9 ps
     - the same
   * - SRAM margin, SS setup / FF hold
     - x2.071 / x0.751
     - x2.071 / x0.751
   * - static drop VDD / VSS
     - 0.32% / 0.36%
     - 0.32% / 0.36%
   * - power on the workload at TT
     - 73.31 mW
     - 73.31 mW
   * - cells, wire
     - 68,026, 517,394 um
     - 68,026, 517,519 um
   * - spares used
     - none
     - 1 of 1,806

The project's checks passed: the abstract equals 1.7's, the clock, path,
stall and SRAM margin reports, SLVT share (20.2%), the routed checks, scan
shift (8 of 8 chains), reset-X, the port's paths, the read-back and its
fault, the spare inventory with the used spare and its four faults, the
layer comparison and its fault, the cases against 1.7, the bench in both
simulators, the fault run and the power breakdown. ``make waterbox`` on the
1.0 bench gave 99.98% of peak on the full 19,654-entry list (159,115
cycles).

``nbe_fix_routed.png`` shows run 36 with the used spare in red and the
plan's nets in yellow (``make fix-picture``).

Run 37
------

``make signoff`` from a clean checkout of commit 9a5b763, beside the locked
limits, on eight threads, took 148 minutes. The clone was made at commit
d7c2507, whose layout inputs are those of 9a5b763 (the commit between them
adds the recorded figures), and make built the final layouts of 1.0 to 1.7
there first, in 19 minutes; ``make signoff`` at 9a5b763 then found them up
to date and built 1.7.1. The final DEFs equal run 35's for 1.0 to 1.7
(d7563705..., 78ae8914..., 08c437c4..., 1601b1c7..., 8c2d6d5d...,
119666fb..., c6fe4f10..., 637dfe23...) and run 36's for 1.7.1
(8822773d...), and every level signed off:

.. code-block:: text

   SIGNOFF PASS nbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbe_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_compact: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_respin: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nbe_fix: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.7.1: 22 passed, 0 failed
   signoff: signed off

The levels passed 13, 14, 18, 18, 14, 17, 20, 19 and 22 items. The 1.7.1
record check found run 36's recorded figures again (16 of 16 items).
The views of 1.7.1 were written again on run 37's build with its run number
(``make fix-handoff-views RUN=37``; GDS sha256 a79d22c4..., LEF 82dade80...,
the LEF equal to 1.7's byte for byte), and ``make fix-lef-check`` passes on
them.

``signoff run signoff/nbe_fix.toml --release``, once on run 37's build:
"SIGNOFF PASS nbe_fix: 31 passed; not applicable: antenna, rebuilt,
levels". At the release bars the mutants are 28 of 30 (survivors 4 and
16) and the control mutants 17 of 20 (survivors 91, 92 and 95, which only
the rule checks' extra bench catches), as in 1.4 to 1.7.

What failed or went unchecked
-----------------------------

* Cycle 4 of the first reset is judged from three start states. In the
  1.7.1 build seeds 2 and 5 start with the valid flop set; a change to the
  design or the bench moves which seeds do, and the sign-off's own bench
  may start from another state.
* Five random start states (seeds 6, 7, 16, 24 and 34 of 1 to 40) stop on
  the scatter's ``bank_port_single`` assertion in cycle 3 of the first
  reset, when the scatter's reset copy starts high and arms it while the
  lanes still hold random state. The bench does not use them.
* ``tb/reset_x_tb.sv``, a locked file, judges the outputs from cycle 5 of a
  reset, so the reset-X check does not see cycle 4.
* No ``reset_drain`` cut falls at word 1,023 or with ``force_ready`` low.
* A check run with four threads started to rebuild 1.7 in the work tree,
  since the layout stages carry the thread count; it was stopped and 1.7
  rebuilt on eight threads to the same DEF before any figure was taken.
* Carried over: the ``stall_burst`` row, the locked ``tb/nbe_rules.sv``,
  control mutants at 85% by the design's own bench, the SRAMs'
  typical-only views, and the 1.7 review's trial fixes B15 and B16, timed on
  run 30 only.
