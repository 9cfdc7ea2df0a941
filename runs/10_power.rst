Runs 14 to 17: release 1.2, power recovery
==========================================

Release 1.2 keeps the 1.1 function and puts a clock gate in front of each
SRAM clock pin (Rennesa-NBE specification, section SRAM clock gating). It is
a new implementation through the whole flow in ``build/lp``, with the 1.0
outline, pins, pin order and SRAM places. Power figures come from the
sign-off's own power report at TT on the workload run, split by ``make
power-breakdown``. They rest on the SRAMs' typical-only views, which charge
1.345 pJ for every clock transition at a macro's pin whatever its enable, and
on the limits' access figures, so every power figure here is an estimate.

Where the power went
--------------------

The breakdown of 1.0 and 1.1 was read from the sign-off power reports in the
build folder (run 11, whose figures run 13 repeated) before any change. Both
reconcile with the report's total to 1e-13 mW.

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - 1.0
     - 1.1
     - 1.2, run 14
     - 1.2, run 16
   * - SRAM access figures (limits, fixed)
     - 29.50
     - 29.50
     - 29.50
     - 29.50
   * - SRAM clock pins
     - 26.90
     - 26.90
     - 7.11
     - 7.11
   * - SRAM other (data pins, leakage)
     - 1.81
     - 1.81
     - 1.40
     - 1.40
   * - lane registers
     - 7.37
     - 7.39
     - 7.26
     - 7.25
   * - other registers
     - 2.16
     - 2.16
     - 2.04
     - 2.04
   * - clock buffers
     - 4.52
     - 4.52
     - 4.75
     - 4.58
   * - clock gates
     - 0.26
     - 0.26
     - 0.28
     - 0.27
   * - combinational
     - 9.13
     - 9.22
     - 9.26
     - 8.81
   * - total
     - 81.65
     - 81.76
     - 61.60
     - 60.95

By unit in run 16 the lanes draw 6.08 and 6.46 mW, the scatter 1.67, the
reducer 0.65, the sequencer 0.45, the cluster buffer 0.19 and the parser 0.11
mW. The clock tree draws 4.58 mW and the top-level glue 2.62 mW. Each SRAM
row below includes its wrapper and its access figure.

.. list-table::
   :header-rows: 1

   * - SRAM
     - enable duty
     - clock pin, 1.1 (mW)
     - clock pin, 1.2 (mW)
   * - ``u_coord0``, ``u_coord1``
     - 12.8%
     - 2.69 each
     - 0.34 each
   * - ``u_jacc0`` to ``u_jacc3``
     - 27.8%
     - 2.69 each
     - 0.75 each
   * - ``u_table0``, ``u_table1``
     - 53.2%
     - 2.69 each
     - 1.43 each
   * - ``u_pairfifo`` write and read
     - 10.6% each
     - 2.69 each
     - 0.28 each

Causes and fixes
----------------

SRAM clock pins (run 14). The ten pins drew 26.90 mW at every edge. Each is
now driven by a clock gate in its wrapper, opened by the macro's own enable.
The first 1.2 layout (run 14, the work tree before commit 18d2cfb, with the 1.2 patch and
sign-off configuration not yet committed) drew 61.60 mW. The pins fell to
7.11 mW, exactly the enable duties times 2.69 mW, and the data pins' switching
fell by 0.41 mW because a closed macro's output no longer moves. The command
passed 30 checks and failed only ``record``, which had no row yet.

Clock tree buffers (run 15). In run 14 the tree's leaves were 146
``BUFx12f`` and 229 ``BUFx8`` cells, which drew 4.3 of the tree's 4.75 mW,
for about 30 flops a leaf. Run 15 built the same netlist with the tree's
buffers limited to ``BUFx4``, ``BUFx6f`` and ``BUFx8`` (``flow/lp/config.mk``).
The tree then drew 4.58 mW with 911 cells against 753, and the block 60.95
mW. About 0.17 mW of the 0.65 mW gained is the tree's. The rest comes from a
different placement and repair, mainly 0.45 mW of combinational power, and is
not claimed as a fix. FF hold rose from +2.4 to +10.0 ps and SS setup fell
from +32.3 to +30.4 ps. The setting was kept.

Considered and not tried: clock gating or holding the lane pipeline
registers on bubbles, and isolating the lanes' operands on bubbles. The lane
registers draw 7.25 mW, but they load in every cycle that is not held, and
on a bubble they load values that no output uses. An earlier version of
this record gave as the reason that the equivalence of 1.2 to 1.1 at the
registers forbids holding them. That does not hold: the equivalence ran
with registers free (below), so it compares the outputs and the SRAM pins
and would accept registers that hold on bubbles. The reason that holds is
that the SRAM clock gates alone met the goal of 66 mW with 5 mW to spare,
while gating the lane stages would add a clock gate for each stage and
lane, opened by that stage's valid bit and the stall copy, and with it new
loads on the distribution half of the stall path and new rules for what a
held register may show on a bubble. No run was made.

Equivalence with 1.1
--------------------

``make lp-equiv-release`` compares the 1.2 synthesis with the 1.1 RTL, with
``scan_en`` at 0 and a library clock gate allowed to stand for the enable of
what it clocks. As written, the two differ, and the tool names ten points:
the ten SRAM clock pins, which 1.2 gates by design. A copy of the netlist
with those ten pins joined to ``clk`` (``scripts/ungate_macro_clocks.py``) is
equivalent, so nothing else differs. The tool proved it with registers free,
not paired one to one, because the reference's register names do not pair
all of 1.2's. The same copy differs from the 1.0 RTL at ``force_data[126]``
only (``make lp-equiv-release-fault``). ``make lp-equiv`` proves the 1.2
final netlist equal to the 1.2 RTL. What the tool could not prove is the
clock pins themselves: that a macro clocked only when its enable is high
behaves as the ungated one. That rests on the macro's view, in which a cycle
with the enable low changes nothing but the output, and on the gate and
read rules below.

Verification
------------

The 1.1 bench, model and cases run unchanged on the 1.2 RTL, but the rule
checks' bank rules sample on the accumulator macro's clock pin, which 1.2
gates. On the locked file every run fails (``make lp-bench-locked-rules``,
a listed miss). The 1.2 copy of the rules takes the testbench's clock
instead (``lp/tb.patch``), and the locked file stands in
``signoff/pending``.

The design review (section Release 1.2 change) found that a held output
hides a missing re-read from the 1.1 bench. The gate and read rules (``make
lp-gate-rules``) and the held-read rules (``make lp-held-reads``) bind into
the units and wrappers. They fail on the faults ``read_gate`` and
``held_read`` and on a mutant that inverts the coordinates' held enable.
That mutant survives the sign-off's mutant check, 28 of 30 caught against 29
of 30 in 1.1, since its only effect at the ports is gone. These rules reach
into the design, so, like the stall-burst run, they cannot join the
sign-off's benches and run in make and CI.

Run 16
------

``make signoff-lp SIGNOFF_FLAGS=--record RUN=16 THREADS=8`` in the work tree
on commit 5ad7e2a:

.. code-block:: text

   == release 1.2
   PASS  handoff
   PASS  command
         SIGNOFF PASS nbe_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  lp-lef-check ... lp-slvt-share
   FAIL  lp-check-routed
         FAIL chain_wiring: chain 1 breaks at g_lane[1].u_lane.table_s5[11]$_DFF_P_; chain 3
         breaks at g_lane[1].u_lane.component[2].carry_s10[13]$_DFF_P_
   PASS  lp-reset-x ... lp-power-breakdown
   release 1.2: 17 passed, 1 failed

The chains were whole, and the shift simulation of the final netlist passed.
The repair had put a ``CKINVDCx16`` inverter pair on two scan links that
also feed logic, and the floorplan check followed only ``BUF``, ``HB`` and
``INV`` cells. Commit 295de04 lets it follow ``CKINV`` cells too, and the
check then passed on the same layout. The recorded figures went into
``runs/signoff.csv`` under ``nbe_lp``.

A first attempt of run 16 was stopped: a make call with another thread count
rebuilt the 1.2 layout while the command read it. The run was started again
after a rebuild at eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run 13)
     - 1.2 (run 16)
   * - setup, func, SS / TT / FF (ps)
     - +19.3 / +230.4 / +300.6
     - +30.4 / +202.0 / +267.8
   * - hold, func, SS / TT / FF (ps)
     - +23.2 / +16.7 / +9.9
     - +27.4 / +17.5 / +10.0
   * - insertion, late derate, SS (ps)
     - 208.2 to 233.9
     - 229.5 to 259.2
   * - skew, derated, SS / TT / FF (ps)
     - 57.0 / 46.3 / 41.5
     - 62.7 / 48.7 / 41.3
   * - SRAM clock pins, SS, late derate (ps)
     - 215.7 to 232.1 (1.0)
     - 235.5 to 248.6
   * - stall decision setup / hold, SS (ps)
     - +114.3 / +135.4 (1.0)
     - +119.2 / +138.7
   * - stall distribution setup, SS: SRAM gate enables / SRAM pins / all (ps)
     - none / +224.4 / +114.3 (1.0)
     - +205.7 / +194.5 / +122.0
   * - SRAM margin, SS setup / FF hold (times the SDC's values)
     - x2.079 / x1.339 (1.0, hold time scaled)
     - x2.259 / x1.299 (hold time scaled)
   * - placed cells, cell area
     - 63,190, 9,695 um2
     - 64,850, 9,826 um2
   * - SLVT share
     - 10.5%
     - 10.3%
   * - static IR, VDD / VSS
     - 0.60% / 0.46%
     - 0.28% / 0.31%
   * - power on the workload, TT
     - 81.76 mW
     - 60.95 mW

The stall report at TT and FF, and the hold halves: decision hold +87.9 and
+59.4 ps, SRAM gate enables setup +437.6 and +566.4 ps and hold +248.5 and
+176.4 ps, total distribution hold +59.1 and +38.3 ps. The SRAM margin now
multiplies the macros' hold time by the factor that divides their
clock-to-output delay. At FF, hold binds on the coordinate write data at 1.30
times the 50 ps hold time. On 1.0 the same search gives 1.34.

Not checked: glitch power (the activity comes from a run without delays),
the gates' behaviour in a real macro's clock pin, and the 1.2 block in a top.
The sign-off's DRC deck reports 66,481 markers of the kit's stock rules that
it does not judge (1.1: 64,735). 
Run 17
------

``make signoff RUN=17 THREADS=8`` on a fresh clone of commit 0523af6 with an
empty build folder, beside the locked limits, took 58 minutes. It rebuilt
1.0, the 1.1 ECO and the 1.2 implementation, whose final DEFs are
byte-identical to those of run 13 (1.0 d7563705..., 1.1 78ae8914...) and run
16 (1.2 08c437c4...), and signed off all three:

.. code-block:: text

   == release 1.0
   PASS  command
         SIGNOFF PASS nbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 1.0: 13 passed, 0 failed
   == release 1.1
   PASS  command
         SIGNOFF PASS nbe_eco: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.1: 14 passed, 0 failed
   == release 1.2
   PASS  handoff
   PASS  command
         SIGNOFF PASS nbe_lp: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  lp-lef-check ... lp-check-routed, lp-reset-x, lp-equiv, lp-scan-shift
   PASS  lp-equiv-release, lp-bench, lp-bench-four-state, lp-gate-rules
   PASS  lp-held-reads, lp-power-breakdown
   release 1.2: 18 passed, 0 failed
   signoff: signed off

Its 1.2 figures equal run 16's (60.95 mW, setup +30.4 ps, hold +10.0 ps,
64,850 cells), and the 1.2 views' manifest names commit 0523af6 and run 17.
``signoff run signoff/nbe_lp.toml --release`` on the same build printed
"SIGNOFF PASS nbe_lp: 31 passed; not applicable: antenna, rebuilt, levels".
At the release bars, where the extra bench does not count, the design's own
bench caught 28 of 30 mutants (survivors 4 and 16) and 17 of 20 control
mutants (survivors 91, 92 and 95, as in 1.1). CI passed 29 of 29 steps on a
fresh clone of commit 053ca53 with an empty home folder.

Stall-burst row
---------------

The row's history, which the pending list no longer carries: the sign-off
bench takes at most twelve runs, none of which may reach inside the design,
and the mutant check flattens the design for every extra bench. A bench
that forces ``u_scatter.stall_next`` therefore cannot be built there. With
signoff 1.6d it was tried as an extra bench with the define
``NBE_STALL_BURST`` on the 1.1 configuration: bench and coverage took it,
and mutants stopped with "Can't find definition of 'stall_core' in dotted
variable/method: 'dut.stall_core'". It was tried once more on the 1.0
configuration, with the same message. In 1.0 the stall-burst run (``+test=stall_burst
+seed=9``) gave 114 bursts, 500 held cycles, 16 lane bank-conflict cycles
and every one of 6,816 pairs summed once, and in 1.1 146 bursts and 637
held cycles with the reset at a saturating pair held at the scatter's first
reset edge.

In this release it was tried again, on a copy of the 1.2 configuration in the
build folder with the burst run as an extra bench, ``--only mutants``, with
signoff 1.6d: the mutant check stopped in 54 s with the same message
(``build/lp/src/tb/nbe_stall_burst.svh:166``). The row stays open, and the
stall-burst run stands in, in ``make bench``, ``make eco-bench``, ``make
lp-bench``, their four-state runs and CI, with ``make stall-burst-fault``.
