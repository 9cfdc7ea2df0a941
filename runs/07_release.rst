Run 10: release 1.0
===================

``make signoff RUN=10`` was run on a fresh clone of commit b5299c7 with an
empty build folder. It rebuilt the block from the RTL to GDS through the ECO
stage, wrote the hand-off views with their manifest, ran the whole sign-off
and then the project's own checks. It took 16 minutes on eight threads.

.. code-block:: text

   PASS  handoff
   PASS  command
         SIGNOFF PASS nbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  clock-report
   PASS  path-report
   PASS  stall-slack
   PASS  sram-margin
   PASS  slvt-share
   PASS  check-routed
   PASS  equiv
   PASS  scan-shift
   PASS  reset-x
   PASS  bench
   PASS  bench-four-state
   signoff: 13 passed, 0 failed
   signoff: signed off

The clone stood beside the locked limits, so the lock check compared them,
and the record check found all 16 figures within 2% of ``runs/signoff.csv``
from run 09. The ECO stage found no violation and changed nothing, and the
final DEF is byte-identical to run 09's, so every figure of run 09's record
holds for this run.

.. code-block:: text

   figures: bench_sustained_pct=99.69 bench_cycles=11920 synth_cells=50868 die_area_um2=44320
     core_area_um2=42496 cell_area_um2=9634.9 wire_length_um=5.3071e+05 power_mw=81.646 period_ns=1
     setup_slack_ns=0.024148 hold_slack_ns=0.009854 timed_endpoints=47368 exceptions=2 excepted_endpoints=0

The manifest of the views names commit b5299c7 and run 10. The GDS carries
the time of its writing, so its checksum differs from one run to the next.

Commit b5299c7 carries the annotated tag ``v1.0``. What stays open is listed
in the README: the stall-burst run outside the sign-off command's runs
(``signoff/pending``), mutant 15, and the figures that rest on the SRAMs'
typical-only views.
