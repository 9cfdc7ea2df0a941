Runs 12 and 13: release 1.1
===========================

Run 12
------

``make signoff RUN=12 THREADS=8`` on a fresh clone of commit d1f59b9 with an
empty build folder rebuilt 1.0 and the 1.1 ECO, and signed off 1.0, but not
1.1:

.. code-block:: text

   release 1.0: 13 passed, 0 failed
   release 1.0: signed off
   == release 1.1
   PASS  handoff
   FAIL  command
         SIGNOFF FAIL nbe_eco (not signed off): 21 passed; failed: design, bench, coverage, mutants,
         gatesim, power, ir, goals, faults, record; not applicable: antenna, rebuilt, levels
   ... 12 project checks PASS
   release 1.1: 13 passed, 1 failed
   signoff: not signed off

The 1.1 configuration's bench reads the cases of the patched model from
``build/eco/cases``, and ``make signoff`` generated them only for
``eco-bench``, after the command. Run 11 had not shown this, because its
build folder already held the cases. Commit 2d01f8c makes the cases a
prerequisite of the 1.1 sign-off. Both final DEFs of run 12 are
byte-identical to run 11's.

Run 13
------

``make signoff RUN=13 THREADS=8`` on a fresh clone of commit 2d01f8c with an
empty build folder, beside the locked limits, took 27 minutes:

.. code-block:: text

   == release 1.0
   PASS  command
         SIGNOFF PASS nbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 1.0: 13 passed, 0 failed
   release 1.0: signed off
   == release 1.1
   PASS  command
         SIGNOFF PASS nbe_eco: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.1: 14 passed, 0 failed
   release 1.1: signed off
   signoff: signed off

Every project check of both levels passed. The record checks found the 16
figures of each configuration within their bounds of ``runs/signoff.csv``
(runs 09 and 11), and both final DEFs are byte-identical to run 11's, so
every figure of "Run 11: release 1.1 ECO" holds for this run. The manifest
of the 1.1 views names commit 2d01f8c and run 13.

The release bars
----------------

``signoff run signoff/nbe_eco.toml --release --out build/so-release`` was
then run once in the same clone:

.. code-block:: text

   SIGNOFF PASS nbe_eco: 31 passed; not applicable: antenna, rebuilt, levels

At a release the extra bench with the rule checks does not count, and the
mutant check gives 29 of 30 over all modules and 17 of 20 in control logic
(85%, against a bar of 70%) by the design's own bench; survivors 16 (all),
91, 92 and 95 (control). Coverage stays at 100% of 461 lines and 220
branches. The command held nothing open. The ``stall_burst`` row of
``signoff/pending`` still stands: it records a run that the command cannot
build, not a check that failed, and it was not dropped.
