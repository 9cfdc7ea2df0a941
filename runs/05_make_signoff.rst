Run 08: make signoff from a clean checkout
==========================================

``make signoff`` was run on a fresh clone of commit 2151556 with an empty
build folder. It rebuilt the block from the RTL to GDS, wrote the hand-off
views, ran the whole sign-off and then the project's own checks. It took 14.5
minutes on eight threads, and every item passed:

.. code-block:: text

   PASS  handoff
   PASS  command
         SIGNOFF PASS nbe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  clock-report
   PASS  stall-slack
   PASS  slvt-share
   PASS  check-routed
   PASS  equiv
   PASS  scan-shift
   PASS  reset-x
   PASS  bench
   PASS  bench-four-state
   signoff: 11 passed, 0 failed

The figures equal those of run 07, which made ``runs/signoff.csv``, so the
flow repeats exactly at a fixed thread count. The lock check printed N/A
because the clone had no locked limits beside it; the work tree's runs, and CI,
compare the lock.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS (ps)
     - +24.1
     - +229.4
     - +300.1
   * - hold WNS (ps)
     - +23.2
     - +16.7
     - +9.9
   * - clock insertion min / mean / max (ps)
     - 198.2 / 210.3 / 222.8
     - 153.5 / 162.8 / 175.3
     - 128.4 / 137.4 / 150.1
   * - clock skew (ps)
     - 24.6
     - 21.8
     - 21.6
   * - stall path setup / hold (ps)
     - +114.3 / +68.0
     - not run
     - +549.3 / +35.0
   * - stall path at SRAM address and enable pins, setup / hold (ps)
     - +224.4 / +141.4
     - not run
     - +562.5 / +41.7

Other figures of the run: 62,629 placed cells (fill and taps aside), 9,635
um2 of cells, 56.7% utilisation, 10.3% SLVT cells, 0 router violations, 0
judged DRC markers (64,462 in rules that stock blocks also break), static IR
drop 0.60% on VDD and 0.46% on VSS at 81.6 mW (TT), clock skew at sign-off
23.6 ps. Clock insertion is measured without the OCV derates, so at SS it
would read about 5% higher with the late derate. Timing, power and IR rest on
the SRAMs' typical-only views and are estimates. The stall path was not timed
at TT.
