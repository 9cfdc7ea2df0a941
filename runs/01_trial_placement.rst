Run 01: first placement of the full engine
==========================================

The full RTL at two lanes (commit 3666821) was synthesized at SS and placed
on the planned floorplan with scan flops, clock gates, 5% derates and 30 ps of
setup uncertainty, with ideal clocks and estimated wires. Synthesis gave
50,900 cells and 10,933 flops, and placement 56,640 cells.

Setup missed by 92.5 ps on 62 endpoints. Every failing path started at the
constant register ``k_excl`` in the inbound port, at the north edge, and
ended in stage 8 of a lane, beside the south edge:

.. code-block:: text

   Startpoint: u_inbound.k_excl[20]$_DFFE_PP_
   Endpoint: g_lane[1].u_lane.combination_sum_s8[40]$_DFF_P_
                            1013.9   data arrival time
                             -92.5   slack (VIOLATED)

The wire across the block, not the logic, took the time. The constants change
only behind a barrier, when every lane is empty, so each lane now takes a
local copy of ``rc2``, ``k_excl`` and ``shift`` one cycle later (commit
341832c). The copy is a plain register and needs no timing exception.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - WNS at SS (ps)
     - -92.5
     - +8.3
   * - TNS (ps)
     - -1,266.5
     - 0
   * - failing endpoints
     - 62
     - 0
   * - placed cells
     - 56,640
     - 56,912
   * - cell area (um2)
     - 8,935
     - 9,079
   * - utilisation
     - 55.1%
     - 55.0%

Run 02's five worst paths all lie inside the lanes, in stages 8, 10 and 2.
Clock tree, routing, extraction and the fast corner were not run. The slack
rests on the SRAMs' typical-only views, so it is an estimate.
