Run 09: closure against the complete limits
===========================================

The locked limits now hold the outline as a goal (die area at most 44,321
um2), and the flow has a post-route ECO stage between detailed routing and
the GDS. ``make signoff SIGNOFF_FLAGS=--record RUN=09`` was run in the work
tree at commit 6ccf281, where the lock check compares the locked limits, and
wrote ``runs/signoff.csv``. It took 22 minutes on eight threads.

.. code-block:: text

   PASS  handoff
   PASS  command
         SIGNOFF PASS nbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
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

The record check is not applicable in a recording run. The figures written
equal those of run 07 to the last digit, because the database is the same:
the ECO found nothing to repair.

ECO stage
---------

The ECO times both modes at SS and FF on its own extraction of the routed
database and repairs only what violates. On this database it changed
nothing (``reports/5_4_eco.rpt``), and the final database, DEF, netlist and
SPEF are byte-identical to those made without the stage.

.. code-block:: text

   mode   corner    WNS ps     TNS ps setup ends hold WNS ps hold ends   slew    cap fanout
   func   SS          20.1        0.0          0        23.5         0      0      0      0
   func   FF         297.4        0.0          0        10.0         0      0      0      0
   shift  SS        5700.1        0.0          0        23.5         0      0      0      0
   shift  FF        5826.9        0.0          0        10.0         0      0      0      0
   no violation: repair, placement and routing skipped
   eco: cells added 0, removed 0, resized 0, moved 0

Before and after are the same table. ``make eco-demo`` shows the repair on
a copy of the routed block in which 21 gates on the ten worst setup paths
were weakened and 9 hold buffers removed:

.. list-table::
   :header-rows: 1

   * - func
     - WNS SS (ps)
     - TNS SS (ps)
     - setup ends
     - hold WNS FF (ps)
     - hold ends
   * - spoilt copy
     - -33.8
     - -134.9
     - 7
     - -10.9
     - 5
   * - after the ECO
     - +1.6
     - 0
     - 0
     - +10.1
     - 0

It added 19 cells, resized 29 and moved 1, rerouted 151 nets and left 0
router violations, in about 30 seconds. A miss of several hundred
picoseconds is beyond it: repair then stops with endpoints still failing,
so the stage serves near misses only, and a larger miss goes back to
placement.

Worst paths
-----------

Sign-off's worst paths per corner, with the stage of the design at each end
from ``make path-report`` (the flow's extraction, which reads setup at SS
4 ps worse than sign-off's own).

.. list-table::
   :header-rows: 1

   * - check
     - sign-off (ps)
     - path
   * - setup SS
     - +24.1
     - ``u_scatter.add_old[0]`` to ``u_scatter.write_sum[31]`` (scatter, the
       read-add-write's 40-bit add)
   * - hold SS
     - +23.2
     - ``u_scatter.add_delta[321]`` to ``u_scatter.partial_sum[15]/SI``
       (scan neighbours)
   * - hold FF
     - +9.9
     - ``u_cluster.i_cluster[127]`` to ``u_cluster.i_cluster[402]/SI``
       (scan neighbours)
   * - setup TT, FF
     - +229.4, +300.1
     - ``in_valid`` and ``force_ready`` to the parser and the force queue

.. code-block:: text

   Five worst setup paths at SS
   1  +20.1  u_scatter.add_old[0]                          scatter          u_scatter.write_sum[31]                      scatter
   2  +20.3  g_lane[0].u_lane.component[0].carry_s10[0]    lane 0 stage 10  g_lane[0].u_lane.component[0].force_s11[39]  lane 0 stage 11
   3  +20.7  g_lane[1].u_lane.exclusion_copy[9]            lane 1 constants g_lane[1].u_lane.combination_sum_s8[18]      lane 1 stage 8
   4  +21.5  g_lane[1].u_lane.displacement_pipe[1][17]     lane 1 stage 1   g_lane[1].u_lane.r2_sum_s2[20]               lane 1 stage 2
   5  +21.9  g_lane[0].u_lane.component[0].carry_s10[0]    lane 0 stage 10  g_lane[0].u_lane.component[0].force_s11[38]  lane 0 stage 11

   Five worst hold paths at FF
   1  +10.0  g_lane[0].u_lane.charges_s1[6]     lane 0 stage 1   u_cluster.j_cluster[468]/SI  cluster buffer
   2  +10.5  u_cluster.i_cluster[127]           cluster buffer   u_cluster.i_cluster[402]/SI  cluster buffer
   3  +10.7  u_scatter.add_delta[0]             scatter          u_scatter.write_sum[5]/SI    scatter
   4  +10.9  u_scatter.add_delta[440]           scatter          u_scatter.add_delta[435]/SI  scatter
   5  +10.9  u_scatter.fetch_addr[0]            scatter          u_scatter.drain_word[2]/SI   scatter

   Five worst hold paths at SS
   1  +23.5  u_scatter.add_delta[321]           scatter          u_scatter.partial_sum[15]/SI scatter
   2  +27.9  g_lane[0].u_lane.component[0].carry_s10[0]  lane 0 stage 10  g_lane[0].u_lane.interpolate[2].result_s7[8]/SI  lane 0 stage 7
   3  +28.9  u_scatter.add_delta[440]           scatter          u_scatter.add_delta[435]/SI  scatter
   4  +29.2  u_scatter.add_old[320]             scatter          u_scatter.add_old[323]/SI    scatter
   5  +29.9  u_scatter.add_delta[121]           scatter          u_scatter.write_sum[169]/SI  scatter

   setup path 1 (SS)
     38.7 1100.8 ^ u_scatter._10098_/CON (FAx1_ASAP7_75t_R)
     33.1 1133.9 ^ u_scatter._10099_/Y (XOR2x2_ASAP7_75t_L)
          1134.0   data arrival time
    189.3 1189.3   clock network delay (propagated)
    -30.0 1159.3   clock uncertainty
     23.6 1182.9   clock reconvergence pessimism
    -28.8 1154.1   library setup time
            20.1   slack (MET)

Every one of the ten worst hold paths ends on a scan input. The chains are
stitched by location, so these are neighbours on a chain, and their slack is
the hold repair's margin of 10 ps at FF.

WNS by path group (ps, endpoints in parentheses):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - hold FF
   * - input to register
     - +75.8 (1,044)
     - +75.9
     - +21.8
   * - register to output
     - +204.2 (131)
     - +91.4
     - +44.3
   * - register to register
     - +20.1 (19,477)
     - +23.5
     - +10.0
   * - SRAM output to register
     - +259.0 (2,290)
     - +149.2
     - +162.0
   * - register to SRAM input
     - +127.8 (1,377)
     - +104.3
     - +17.0
   * - clock-gate enables
     - +143.6 (401)
     - +117.1
     - +51.6

Clock, stall path and SRAM margin
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion with the late derate, min / mean / max (ps)
     - 208.1 / 220.8 / 233.9
     - 161.1 / 171.0 / 184.1
     - 134.9 / 144.2 / 157.6
   * - insertion without derates (ps)
     - 198.2 / 210.3 / 222.8
     - 153.5 / 162.8 / 175.3
     - 128.4 / 137.4 / 150.1
   * - skew, derated early to late / without derates (ps)
     - 57.0 / 24.6
     - 46.3 / 21.8
     - 41.5 / 21.6
   * - stall decision half, setup / hold (ps)
     - +114.3 / +135.4
     - +395.1 / +84.6
     - +549.3 / +55.7
   * - stall distribution half, setup / hold (ps)
     - +114.3 / +84.9
     - +395.1 / +54.6
     - +549.3 / +35.8

The stall's distribution half reaches 201 endpoints: 6 clock-gate enables
(+483.1 / +132.9 ps at SS setup and FF hold), 80 SRAM address and enable
pins (+224.4 / +41.7 ps) and 115 other registers (+114.3 / +35.8 ps). The
hold figures of run 08 (+68.0 ps at SS) came from a scan input behind a
stall register, which is now left to mode ``shift``.

SS setup closes up to 2.08 times the SRAMs' derated clock-to-output and
setup times (2.29 times the typical view), bound at ``u_jacc0`` to
``u_scatter.head_word[58]``. FF hold closes down to 0.175 times the derated
clock-to-output.

Other figures: static IR 0.60% on VDD and 0.46% on VSS at 81.6 mW (TT),
SLVT 10.3% of cells, die 44,320 um2 against the goal of 44,321, coverage
100% of lines and branches, mutants 96.7% of all and 100% of control with
the rule-check bench (85% by the design's own bench).

Not checked
-----------

The SRAM figures and every slack that involves them rest on typical-only
views. The stall-burst run is not one of the sign-off command's runs
(``signoff/pending``); it passed in ``make bench`` and ``make
bench-four-state`` in this run. Mutant 15 still survives.
