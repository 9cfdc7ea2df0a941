Run 06: first routed block, GDS and whole sign-off
==================================================

Run 05's tree was taken through global routing, detailed routing, fill and
the GDS merge by KLayout, with signals on M2 to M7 and clock nets on M5 to M7.
From a clean build the flow reaches GDS in about three minutes on eight
threads. Global routing was judged before the detailed route started. Its
overflow cleared in four extra rounds, and setup and hold were met after the
repair on global-route wires:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 13964 tracks on 7160 gcell edges, 3866 edges short of tracks.
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   M4              777742        219615           28.24%             0 /  0 /  0
   Total          5004676        925011           18.48%             0 /  0 /  0
   globalroute__timing__setup__ws 13.3941
   globalroute__timing__hold__ws 10.1466

The repair on global-route wires added 2,108 hold buffers to the 2,803 of the
tree step, about 4,900 in all, most of them at SRAM data inputs. The detailed
route converged in five rounds (3,477, 975, 456, 268, 1, then 0 markers) in
12 seconds.

The whole sign-off run (``signoff run signoff/nbe.toml --out
build/signoff-full``, both modes, SS, TT and FF) took 11.5 minutes and failed
on three checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output": force_data[120], ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.4083 % (at most 1), 9.86 mV at u_pairfifo.u_macro (123.628, 160.464)
           fail drop/VSS: 1.2223 % (at most 1), 8.56 mV at u_pairfifo.u_macro (123.628, 160.08)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for nbe: run once with --record, and commit it
   SIGNOFF FAIL nbe (not signed off): 26 passed; failed: structure, ir, record

Bits 126 to 120 of the force word are zero by its format, so they are now
listed under ``[[allow]]`` in ``signoff/nbe.toml`` with that reason. A run of
the structure check alone passed with the entry. The record check needs a run
with ``--record``, which was not made.

Static IR is fed at 184 points a net, where the top level's M8 straps (each
supply every 21.6 um, VSS half a pitch above VDD) cross the block's M7 straps.
At the workload's 81.5 mW at TT the drop exceeds the block's 1% share only
around the pair FIFO, whose power enters through its M4 rails and the SRAM
grid's M5 straps at a 2.7 um pitch. Away from it the largest drop is 6.3 mV
(0.9%), on VSS beside ``u_table0``. A denser M5 strap set over the FIFO, or M6
straps across it, is the next change to try. The drop rests on the SRAMs'
typical-only power, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (run 05)
     - global route
     - routed and extracted
   * - setup WNS at SS (ps)
     - +18.9
     - +13.4
     - +24.6
   * - setup WNS at FF (ps)
     - met
     - met
     - +301.3
   * - hold WNS at SS / FF (ps)
     - +10.0 (both)
     - +10.1 (both)
     - +28.3 / +9.3
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - hold buffers added
     - 2,803
     - 2,108
     - none
   * - overflow
     - not routed
     - 0
     - 0
   * - router markers
     - not routed
     - not routed
     - 0
   * - cells, fill and taps aside
     - 57,533
     - 62,338
     - 62,338
   * - cell area (um2)
     - 9,173
     - 9,591
     - 9,591

Sign-off read 20.2 ps of clock skew and 209.7 ps of clock arrival at SS, and
the project's own checks gave these figures on the final block, each also
seen to fail on a planted fault (``make clock-report-fault``,
``stall-slack-fault``, ``slvt-share-fault`` and ``check-routed-fault``):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
     - limit
   * - insertion delay, min / mean / max (ps)
     - 199.2 / 211.8 / 222.4
     - 154.6 / 164.3 / 172.5
     - 128.9 / 138.8 / 148.0
     - 350
   * - skew (ps)
     - 23.1
     - 17.9
     - 19.1
     - 80
   * - stall path setup slack (ps)
     - +112.2
     - not run
     - +546.2
     - 0
   * - stall path hold slack (ps)
     - +71.5
     - not run
     - +33.6
     - 0
   * - stall to SRAM address and enable, setup / hold (ps)
     - +229.1 / +133.6
     - not run
     - +572.4 / +38.5
     - 0

The worst stall path runs from ``u_scatter.stall_core`` to
``u_scatter.stall_lane[1]`` and reaches 204 endpoints, 80 of them SRAM address
and enable pins. SLVT cells are 6,478 of 62,338 (10.4%, limit 35%). The
floorplan check on the final DEF passed every item, with signal and clock
wires on M2 to M7 only and every row filled. DRC passed with no marker beyond
the stock blocks' and LVS passed with the SRAMs as black boxes. Slack, power
and IR rest on the SRAMs' typical-only views and are estimates.
