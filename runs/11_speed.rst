Runs 18 and 19: release 1.3, 1.2 GHz
====================================

Release 1.3 runs the function of 1.2 at 833 ps in the 1.0 outline, with the
same pins in the same order (Rennesa-NBE specification, section Speed grade
of release 1.3). Its constraints are ``constraints/fast``: the 1.3 period
and port budgets that keep 1.0's split of each period. Figures that rest on
the SRAMs' typical-only views (every slack that touches an SRAM, power and
IR) are estimates.

Baseline
--------

Before any change the routed 1.2 block (final DEF ``08c437c4...``, the
layout of runs 16 and 17) was timed against the 1.3 clock and budgets with
no new layout (``make fast-baseline``, reports in ``build/fast/baseline``).
Every figure below is the worst slack over the endpoints of the group, in
ps.

.. list-table::
   :header-rows: 1

   * - path group
     - 1.2 block at 833 ps
     - run 18
   * - input to register, setup SS
     - -7.4 (``force_ready``)
     - +60.7
   * - register to register, setup SS
     - -148.2 (lane 0 stage 8)
     - +7.5 (lane 0 stage 7)
   * - register to SRAM input, setup SS
     - -23.9 (table writes)
     - +64.9
   * - SRAM output to register, setup SS
     - +134.9
     - +218.0
   * - clock-gate enables, setup SS
     - -14.1 (bank gates from the flush grants)
     - +66.0
   * - register to output, setup SS
     - +75.8
     - +105.7
   * - hold SS, all groups
     - +27.8
     - +30.8
   * - hold FF, all groups
     - +10.1
     - +9.7

By stage the misses were even. Every lane stage but 4 and 5 missed by 96 to
148 ps (stage 8 -148.2, stage 2 -133.9, stage 7 -131.8, stage 1 -131.2,
stage 11 -129.3, stage 10 -122.6, stage 9 -116.6, stage 3 -100.4, stage 6
-99.4), the scatter by 128.9 ps, the reducer by 120.4 ps and the parser by
37.5 ps. Both halves of the stall path passed at SS: the decision +46.5 ps,
the distribution +99.6 ps, with the SRAM gate enables +206.9 ps.

The worst path, lane 0's combination products into the stage 8 register:

.. code-block:: text

     29.5 1115.6 v g_lane[0].u_lane._33958_/CON (FAx1_ASAP7_75t_R)
     28.1 1143.7 ^ g_lane[0].u_lane._33958_/SN (FAx1_ASAP7_75t_R)
          1143.7   data arrival time
    -38.2  995.6   library setup time
          -148.2   slack (VIOLATED)

Cause and fix
-------------

An even miss of about 150 ps in every stage is the period itself, not one
stage: each path had been built to meet 1.0 ns. Synthesis for 1.0 ns counted
51,280 cells with 10.2% SLVT, and the placer's repair found nothing to
repair, so the routed 1.2 block kept 10.3% SLVT and the slower cells where
they met 1.0 ns. The first idea was therefore judged before any RTL change:
the 1.2 RTL synthesised for 833 ps and placed and repaired against the 1.3
constraints (run 18, ``make fast-place``).

Synthesis for 833 ps counted 53,648 cells with 15.9% SLVT, and detailed
placement met 833 ps at SS with scan flops, clock gates, OCV and
uncertainty in, and ideal clocks:

.. code-block:: text

   setup WNS 13.3 ps, TNS 0.0 ps, failing endpoints 0
   hold worst 22.7 ps (ideal clock, before the tree)
       13.3  u_scatter.add_old[160]$_DFFE_PP_ -> u_scatter.write_sum[199]$_DFFE_PP_  30
   cells 60221 (taps and macros aside), scan flops 10938, clock gates 408, SLVT 12342 (20.5%)
   utilisation 55.7% of the core (cells and macros), 56.1% with taps

That is within 2% of the period before the tree, where 1.2 placed at +26.6
ps for 1.0 ns and routed at +30.4 ps. The same build was then taken through
the tree, routing, the post-route ECO stage, fill and the GDS with no other
change (``make fast-layout``, 8 threads). The project's
path report on the flow's own parasitics gives +7.5 ps at SS (lane 0 stage
7), and the sign-off, which extracts the layout itself, gives +15.8 ps at
the scatter's add:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   setup/func/SS  0.015844 ns, u_scatter.add_delta[201]$_DFFE_PP_/QN to u_scatter.write_sum[238]$_DFFE_PP_/D
   hold/func/FF   0.009973 ns, u_cluster.i_cluster[237]$_DFFE_PP_/QN to u_cluster.i_next[238]$_DFFE_PP_/SI
   SIGNOFF PASS nbe_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

Since the 1.2 RTL meets the period, release 1.3 changes no RTL and adds no
stage, and ``fast/`` holds no RTL patch. The SLVT share of 22.4% is what
synthesis and the repair of failing paths chose; no flavour was forced.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (run 16, 1.0 GHz)
     - 1.3 (run 18, 1.2 GHz)
   * - setup SS / TT / FF, sign-off (ps)
     - +30.4 / +202.0 / +267.8
     - +15.8 / +161.0 / +210.6
   * - hold SS / TT / FF, sign-off (ps)
     - +27.4 / not recorded / +10.0
     - +31.3 / +18.7 / +10.0
   * - insertion with the late derate, SS / TT / FF (ps)
     - 229.5-259.2 / 173.7-198.2 / 143.5-165.4
     - 231.9-260.3 / 176.8-198.1 / 146.1-165.1
   * - SRAM clock pins at SS (ps)
     - 235.5-248.6
     - 243.0-256.2
   * - derated skew SS / TT / FF (ps)
     - 62.7 / 48.7 / 41.3
     - 62.5 / 45.8 / 38.4
   * - stall decision, setup SS / TT / FF (ps)
     - +119.2 / +396.8 / +550.4
     - +93.1 / +320.7 / +442.6
   * - stall decision, hold SS / TT / FF (ps)
     - +138.7 / +87.9 / +59.4
     - +155.2 / +100.8 / +70.1
   * - stall distribution, setup SS / TT / FF (ps)
     - +122.0 / +396.8 / +547.7
     - +123.6 / +325.5 / +432.0
   * - stall distribution, hold SS / TT / FF (ps)
     - +96.0 / +59.1 / +38.3
     - +105.7 / +66.4 / +34.4
   * - SRAM gate enables, setup SS / TT / FF (ps)
     - +205.7 / +437.6 / +566.4
     - +123.6 / +336.9 / +456.4
   * - SRAM gate enables, hold SS / TT / FF (ps)
     - +375.3 / +248.5 / +176.4
     - +247.5 / +171.4 / +125.1
   * - SRAM margin, setup SS, times the typical view
     - 2.485
     - 2.100
   * - SRAM margin, hold FF, clock-to-output down to
     - 0.693, hold time up to 1.30 times
     - 0.771 of the derated figure, hold time up to 1.296 times
   * - cells after synthesis, after routing
     - 51,280, 64,850
     - 53,648, 66,294
   * - SLVT share
     - 10.3%
     - 22.4%
   * - cell area, utilisation routed
     - 9,826 um2, 57.1%
     - 9,925 um2, 57.4%
   * - static IR drop VDD / VSS
     - 0.28% / 0.31%
     - 0.29% / 0.33%
   * - DRC, routing
     - 0 judged markers, 0 router violations
     - 0 judged markers (65,785 in the rules that stock blocks break), 0 router violations
   * - sustained rate, workload
     - 99.69%
     - 99.69%, the same 10,071 cycles

The stall and SRAM margin figures are from ``make fast-stall-slack`` and
``make fast-sram-margin``, the clock figures from ``make
fast-clock-report``, the SLVT share from ``make fast-slvt-share``.

Power
-----

The sign-off's power report on the workload at TT, split by ``make
power-breakdown`` (reconciled to the report's total):

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - 1.2, run 16, 1.0 GHz
     - 1.3, run 18, 1.2 GHz
   * - SRAM access figures (limits)
     - 29.50
     - 35.40
   * - SRAM clock pins
     - 7.11
     - 8.52
   * - SRAM other
     - 1.40
     - 1.42
   * - lane registers
     - 7.25
     - 8.71
   * - other registers
     - 2.04
     - 2.42
   * - clock buffers
     - 4.58
     - 5.03
   * - clock gates
     - 0.27
     - 0.34
   * - combinational
     - 8.81
     - 11.13
   * - block
     - 60.95
     - 72.97

72.97 mW is 1.197 times 1.2's figure at 1.2 times the clock, so the energy a
cycle is within 0.3% of 1.2's, and the goal of 79 mW holds with 6 mW to
spare. The larger SLVT share costs little at TT, where the instances'
leakage is 1.35 mW in all.

Ideas not taken
---------------

No run was made for these, because run 18 met every limit without them:

- A deeper lane pipeline, such as a stage between the combination products
  and their add. It would cost a cycle of latency for every pair, move the
  tags E to E-3 and change the cycle counts that the model and rule checks
  fix.
- The scatter's 40-bit add split across ``t+1`` and ``t+2`` of the
  read-add-write. The scatter meets 833 ps by +10.5 ps in the flow's report
  and is the sign-off's worst path at +15.8 ps.
- A setup margin in the flow's repair, which would buy slack with area,
  SLVT and power.

What failed or went unchecked
-----------------------------

- The equivalence of the 1.3 synthesis with the 1.2 RTL (``make
  fast-equiv-release``) and of the final netlist with the 1.3 RTL (``make
  fast-equiv``) ran with registers free, not paired one to one, as in 1.2.
- The time from a FIFO write to a read of the same slot is not timed by any
  report, because the macro's view has no arc from ``wclk`` to ``rclk``; the
  ten SRAM clock pins arrive within 13.2 ps of each other at SS.
- Mutants 4 and 16 survive the sign-off's mutant check, as in 1.2, and the
  held-read rules catch mutant 4 in make and CI (``make
  fast-held-reads-mutants``).
- The locked rule file still fails on the gated macros, as in 1.2, and
  stays on the pending list (``make fast-bench-locked-rules``).
- The stall-burst row of the pending list was tried again, on a copy of the
  1.3 configuration in the build folder with the burst run as an extra
  bench, ``--only mutants``, with signoff 1.6d. The mutant check stopped in
  51 s with the same message as before (``Can't find definition of
  'stall_core' in dotted variable/method: 'dut.stall_core'``, at
  ``build/fast/src/tb/nbe_stall_burst.svh:166``). The row stays open, and
  the stall-burst run stands in, in ``make fast-bench``, its four-state run
  and CI.

Run 19: clean checkout
----------------------

``make signoff`` ran from a clean checkout of commit 7ba8438 beside the
locked limits, in its own build folder, on 8 threads, in 78 minutes. It
rebuilt 1.0, the 1.1 ECO, 1.2 and 1.3 from the RTL and the patches:

.. code-block:: text

   release 1.0: 13 passed, 0 failed      SIGNOFF PASS nbe: 29 passed
   release 1.1: 14 passed, 0 failed      SIGNOFF PASS nbe_eco: 31 passed
   release 1.2: 18 passed, 0 failed      SIGNOFF PASS nbe_lp: 31 passed
   release 1.3: 18 passed, 0 failed      SIGNOFF PASS nbe_fast: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: signed off

The final DEFs of 1.0 (``d7563705...``), 1.1 (``78ae8914...``) and 1.2
(``08c437c4...``) are byte-identical to run 17's, and that of 1.3
(``1601b1c7...``) to run 18's, so every 1.3 figure above holds for run 19,
and the record check compared them with ``runs/signoff.csv``. The 1.3 views
were written again in the same build with the run named in the manifest
(``make fast-handoff-views RUN=19``), and ``make fast-lef-check`` passed:
665 pins in the same order, direction, layers and shapes, and the same
outline and obstructions as 1.0.

``signoff run signoff/nbe_fast.toml --release``, run once on the same build
after ``make signoff``, printed:

.. code-block:: text

   SIGNOFF PASS nbe_fast: 31 passed; not applicable: antenna, rebuilt, levels

At the release bars the design's own bench caught 28 of 30 mutants
(survivors 4 and 16) and 17 of 20 control mutants (survivors 91, 92 and 95),
as in 1.2.
