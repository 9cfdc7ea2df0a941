Runs
====

Each row is a layout run that decided something. Slack is at SS with scan
flops, clock gates, 5% derates and 30 ps of setup uncertainty; before the
clock tree it uses ideal clocks and estimated wires. Figures that rest on the
SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01
     - 3666821
     - detailed placement
     - -92.5
     - -1,266.5
     - +20.3 (ideal)
     - not routed
     - not routed
     - 8,935
     - "Run 01: first placement of the full engine"
   * - 02
     - 341832c
     - detailed placement
     - +8.3
     - 0
     - +22.7 (ideal)
     - not routed
     - not routed
     - 9,079
     - "Run 01: first placement of the full engine"
   * - 03
     - work tree on ddf3c65
     - clock tree
     - +18.2
     - 0
     - +10.0, 9,467 hold buffers
     - not routed
     - not routed
     - not recorded
     - "Runs 03 to 05: clock tree and hold repair"
   * - 04
     - work tree on ddf3c65
     - clock tree
     - not recorded
     - not recorded
     - 4,767 hold buffers
     - not routed
     - not routed
     - not recorded
     - "Runs 03 to 05: clock tree and hold repair"
   * - 05
     - work tree on ddf3c65
     - clock tree
     - +18.9
     - 0
     - +10.0, 2,803 hold buffers
     - not routed
     - not routed
     - 9,173
     - "Runs 03 to 05: clock tree and hold repair"
   * - 06
     - work tree on ddf3c65
     - GDS and whole sign-off
     - +24.6
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 9,591
     - "Run 06: first routed block, GDS and whole sign-off"
   * - 07
     - work tree on b34b22e
     - GDS and whole sign-off
     - +24.1
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 9,635
     - "Run 07: supply grid for the pair FIFO"
   * - 08
     - 2151556
     - make signoff, clean checkout
     - +24.1
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 9,635
     - "Run 08: make signoff from a clean checkout"
   * - 09
     - 6ccf281
     - make signoff in the work tree, recorded
     - +24.1
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 9,635
     - "Run 09: closure against the complete limits"
   * - 10
     - b5299c7
     - make signoff, clean checkout, release 1.0
     - +24.1
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 9,635
     - "Run 10: release 1.0"
   * - 11
     - work tree on ef8808b
     - make signoff in the work tree, recorded: 1.0 and the 1.1 ECO
     - +24.1 (1.0), +19.3 (1.1)
     - 0
     - +9.9 (FF), both
     - 0
     - 0
     - 9,635 (1.0), 9,695 (1.1)
     - "Run 11: release 1.1 ECO"
   * - 12
     - d1f59b9
     - make signoff, clean checkout: 1.0 signed off, 1.1 not (no cases)
     - +24.1 (1.0), +19.3 (1.1)
     - 0
     - +9.9 (FF), both
     - 0
     - 0
     - 9,635 (1.0), 9,695 (1.1)
     - "Runs 12 and 13: release 1.1"
   * - 13
     - 2d01f8c
     - make signoff, clean checkout, both signed off: release 1.1
     - +24.1 (1.0), +19.3 (1.1)
     - 0
     - +9.9 (FF), both
     - 0
     - 0
     - 9,635 (1.0), 9,695 (1.1)
     - "Runs 12 and 13: release 1.1"
   * - 14
     - work tree before 18d2cfb
     - release 1.2, first layout with gated SRAM clocks, 61.60 mW
     - +32.3
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 9,823
     - "Runs 14 to 17: release 1.2, power recovery"
   * - 15
     - work tree on 7f78b15
     - release 1.2, tree buffers up to BUFx8, 60.95 mW (power and slack only)
     - +30.4
     - 0
     - +10.0 (FF)
     - 0
     - not checked
     - not recorded
     - "Runs 14 to 17: release 1.2, power recovery"
   * - 16
     - work tree on 5ad7e2a
     - make signoff-lp in the work tree, recorded: command passed, chain check failed
     - +30.4
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 9,826
     - "Runs 14 to 17: release 1.2, power recovery"
   * - 17
     - 0523af6
     - make signoff, clean checkout, all three signed off: release 1.2
     - +24.1 (1.0), +19.3 (1.1), +30.4 (1.2)
     - 0
     - +9.9, +9.9, +10.0 (FF)
     - 0
     - 0
     - 9,635, 9,695, 9,826
     - "Runs 14 to 17: release 1.2, power recovery"
   * - 18
     - work tree on a4dda7a
     - the 1.2 RTL synthesised for 833 ps, whole flow, sign-off in the work tree, recorded: release 1.3 signed off
     - +15.8 (+13.3 placed)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 9,925
     - "Runs 18 and 19: release 1.3, 1.2 GHz"
   * - 19
     - 7ba8438
     - make signoff, clean checkout, all four signed off: release 1.3
     - +24.1 (1.0), +19.3 (1.1), +30.4 (1.2), +15.8 (1.3)
     - 0
     - +9.9, +9.9, +10.0, +10.0 (FF)
     - 0
     - 0
     - 9,635, 9,695, 9,826, 9,925
     - "Runs 18 and 19: release 1.3, 1.2 GHz"
   * - 20
     - work tree on 0614ab5, with the trunk script of d934911
     - 1.4 floorplan as planned, global route
     - +7.3 (placed)
     - 0
     - +22.2 (ideal)
     - 104
     - not routed
     - 9,388
     - "Runs 20 to 23: release 1.4, 85% of the 1.0 die area"
   * - 21a
     - work tree on d934911, settings on the command line
     - soft blockages round the FIFO and at both channel ends, global route
     - +2.7 (placed)
     - 0
     - +22.3 (ideal)
     - 37
     - not routed
     - 9,409
     - "Runs 20 to 23: release 1.4, 85% of the 1.0 die area"
   * - 21b
     - work tree on d934911, settings on the command line
     - FIFO in the south-west corner, global route
     - +12.2 (placed)
     - 0
     - +19.7 (ideal)
     - 52
     - not routed
     - 9,443
     - "Runs 20 to 23: release 1.4, 85% of the 1.0 die area"
   * - 21c
     - work tree on d934911, settings on the command line
     - soft blockage round the FIFO, global route, then a detailed route as a probe
     - +9.4 (placed)
     - 0
     - not read
     - 25
     - 0 router violations
     - 9,399
     - "Runs 20 to 23: release 1.4, 85% of the 1.0 die area"
   * - 21d
     - work tree on d934911, settings on the command line
     - 21c with soft blockages over the channel bottoms, global route
     - +5.5 (placed)
     - 0
     - not read
     - 15
     - not routed
     - 9,383
     - "Runs 20 to 23: release 1.4, 85% of the 1.0 die area"
   * - 22
     - c8196f5
     - 21d in build/compact, whole flow, sign-off in the work tree, recorded
     - +27.4 (+5.5 placed)
     - 0
     - +8.7 (FF)
     - 15
     - 0
     - 9,990
     - "Runs 20 to 23: release 1.4, 85% of the 1.0 die area"
   * - 23
     - 4d80cc2
     - make signoff, clean checkout, all five signed off: release 1.4
     - +24.1 (1.0), +19.3 (1.1), +30.4 (1.2), +15.8 (1.3), +27.4 (1.4)
     - 0
     - +9.9, +9.9, +10.0, +10.0, +8.7 (FF)
     - 0 (1.0), 22 (1.2), 2 (1.3), 15 (1.4), over the derated capacity
     - 0
     - 9,635, 9,695, 9,826, 9,925, 9,990
     - "Runs 20 to 23: release 1.4, 85% of the 1.0 die area"
   * - 24a
     - work tree
     - global route, build/spare: spares fixed before the chains' placement
     - +9.5 (placed)
     - 0
     - +22.1 (ideal)
     - 37
     - not routed
     - 9,559 (placed)
     - "Runs 24 to 26: release 1.5, spare cells for metal-only ECOs"
   * - 24
     - 30a8b71
     - spares after global placement, whole flow, sign-off in the work tree, recorded
     - +4.8 (+11.8 placed)
     - 0
     - +8.8 (FF)
     - 25
     - 0
     - 10,260
     - "Runs 24 to 26: release 1.5, spare cells for metal-only ECOs"
   * - 24c
     - work tree
     - global route: 24 with the east channel's mouth kept clear of spares to y 100.5 um
     - not read
     - not read
     - not read
     - 26
     - not routed
     - not read
     - "Runs 24 to 26: release 1.5, spare cells for metal-only ECOs"
   * - 25
     - 37d7ab0
     - clean checkout: 1.4 rebuilt, 1.5 rebuilt and signed off alone (make signoff-spare)
     - +4.8
     - 0
     - +8.8 (FF)
     - 25
     - 0
     - 10,260
     - "Runs 24 to 26: release 1.5, spare cells for metal-only ECOs"
   * - 26
     - 141deb5
     - make signoff, clean checkout, all six signed off: release 1.5
     - +24.1 (1.0), +19.3 (1.1), +30.4 (1.2), +15.8 (1.3), +27.4 (1.4), +4.8 (1.5)
     - 0
     - +9.9, +9.9, +10.0, +10.0, +8.7, +8.8 (FF)
     - 0 (1.0), 22 (1.2), 2 (1.3), 15 (1.4), 25 (1.5), over the derated capacity
     - 0
     - 9,635, 9,695, 9,826, 9,925, 9,990, 10,260
     - "Runs 24 to 26: release 1.5, spare cells for metal-only ECOs"
   * - 27
     - 7256b0b
     - 1.6 metal-only ECO on run 26's 1.5 block, routed M2 to M7 anew: SRAM margin check fails (flow's timer -0.001 ps)
     - +4.8
     - 0
     - +8.8 (FF)
     - ECO route, 0 violations
     - 0 (partial sign-off: not run)
     - 10,260
     - "Runs 27 to 29: release 1.6, the discard report in metal only"
   * - 27b
     - 9d47369
     - ECO variant, M2 to M4, touched nets routed anew: -0.001 ps in the flow's timer
     - not signed off
     - not signed off
     - not signed off
     - ECO route, 0 violations
     - not run
     - 10,260
     - "Runs 27 to 29: release 1.6, the discard report in metal only"
   * - 27c
     - 9d47369
     - ECO variant, M2 to M7, tapped nets keep their wires: -0.001 ps in the flow's timer
     - not signed off
     - not signed off
     - not signed off
     - ECO route, 0 violations
     - not run
     - 10,260
     - "Runs 27 to 29: release 1.6, the discard report in metal only"
   * - 27d
     - 9d47369
     - ECO variant, M2 to M5, tapped nets keep their wires: +0.000 ps in the flow's timer
     - not signed off
     - not signed off
     - not signed off
     - ECO route, 0 violations
     - not run
     - 10,260
     - "Runs 27 to 29: release 1.6, the discard report in metal only"
   * - 28
     - 6662df7
     - 1.6 ECO, M2 to M4, tapped nets keep their wires, the port's tie on its own net; signed off with --record
     - +4.8
     - 0
     - +8.8 (FF)
     - ECO route, 0 violations
     - 0
     - 10,260
     - "Runs 27 to 29: release 1.6, the discard report in metal only"
   * - 29
     - 1da8101
     - make signoff, clean checkout, all seven signed off: release 1.6
     - +24.1 (1.0), +19.3 (1.1), +30.4 (1.2), +15.8 (1.3), +27.4 (1.4), +4.8 (1.5), +4.8 (1.6)
     - 0
     - +9.9, +9.9, +10.0, +10.0, +8.7, +8.8, +8.8 (FF)
     - as run 26; 1.6 an ECO route with 0 violations
     - 0
     - 9,635, 9,695, 9,826, 9,925, 9,990, 10,260, 10,260
     - "Runs 27 to 29: release 1.6, the discard report in metal only"
   * - 30
     - 23504cb
     - 1.7 base through GDS: tied spare flops, 20 ps repair margin, ECO on the 1.3 constraints (flow SS +26.3)
     - not signed off
     - not signed off
     - +6.2 (FF, flow)
     - 40 at first route, 31 at detailed route
     - not run
     - not read
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 30b
     - 23504cb
     - global route: as 30 with the drain-read muxes moved beside their banks
     - not signed off
     - not signed off
     - not read
     - 32, 19
     - not routed
     - not read
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 30c
     - f38dd2d
     - global route: as 30b, repair margin 10 ps
     - not signed off
     - not signed off
     - not read
     - 46, 36
     - not routed
     - not read
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 30d
     - f38dd2d
     - global route: as 30, repair margin 10 ps
     - not signed off
     - not signed off
     - not read
     - 55, 45
     - not routed
     - not read
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 31
     - 4cd2ced (work tree before it)
     - through GDS: as 30b with the banks placed by lane (no mux left to move; flow SS +25.1)
     - not signed off
     - not signed off
     - +9.6 (FF, flow)
     - 1, 1
     - not run
     - not read
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 31b
     - 4cd2ced (work tree before it)
     - global route: as 30 with the banks placed by lane
     - not signed off
     - not signed off
     - not read
     - 1, 1
     - not routed
     - not read
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 32
     - 4cd2ced
     - 1.7 work tree, signed off with --record: SIGNOFF PASS nbe_respin
     - +28.5
     - 0
     - +9.3 (FF)
     - 1, 1; 0 router violations
     - 0
     - 10,184
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 33
     - 3c81bee
     - make signoff, clean checkout: all eight final layouts rebuilt equal, 1.0 to 1.3 signed off, stopped with the machine during 1.4; no verdict
     - 1.0 to 1.3 as run 35; the rest not signed off
     - 1.0 to 1.3: 0
     - 1.0 to 1.3 as run 35
     - layouts equal to run 35's
     - 1.0 to 1.3: 0
     - as run 35 (same layouts)
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 34
     - 3c81bee (work tree, with a scratch region not committed)
     - through GDS: 1.7 with the reducer's cells held in a region over the band
     - +17.9 (flow)
     - not signed off
     - +7.2 (FF, flow)
     - 144, 126
     - not run
     - not read
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 35
     - d3d5f00
     - make signoff, clean checkout, all eight signed off: release 1.7
     - +24.1 (1.0), +19.3 (1.1), +30.4 (1.2), +15.8 (1.3), +27.4 (1.4), +4.8 (1.5), +4.8 (1.6), +28.5 (1.7)
     - 0
     - +9.9, +9.9, +10.0, +10.0, +8.7, +8.8, +8.8, +9.3 (FF)
     - as runs 26, 29 and 32; 1.7 1, 1 and 0 router violations
     - 0
     - 9,635, 9,695, 9,826, 9,925, 9,990, 10,260, 10,260, 10,184
     - "Runs 30 to 35: release 1.7, the next base layout"
   * - 36a
     - c41463a (work tree after it)
     - 1.7.1 ECO on the routed 1.7 block: a spare NOR2 fed from stage 4 of the reset copy's tree
     - -23.4 at ``force_valid`` (flow)
     - not signed off
     - not read
     - 0 router violations
     - not run
     - 10,184
     - "Runs 36 and 37: release 1.7.1, the force-port mask in metal only"
   * - 36b
     - a023e50
     - as 36a, a spare AND2 fed from the copy's own QN, driving the port; sign-off failed on the port's buffer
     - +28.5 (+183.4 at ``force_valid``)
     - 0
     - +9.3 (FF)
     - 0 router violations
     - 0
     - 10,184
     - "Runs 36 and 37: release 1.7.1, the force-port mask in metal only"
   * - 36
     - d7c2507
     - 1.7.1 work tree, the AND2 feeding the port's buffer, signed off with --record: SIGNOFF PASS nbe_fix
     - +28.5 (+149.6 at ``force_valid``)
     - 0
     - +9.3 (FF)
     - 0 router violations, 8 nets rerouted
     - 0
     - 10,184
     - "Runs 36 and 37: release 1.7.1, the force-port mask in metal only"
   * - 37
     - 9a5b763
     - make signoff, clean checkout, all nine signed off: release 1.7.1
     - as run 35 for 1.0 to 1.7; +28.5 (1.7.1)
     - 0
     - as run 35 for 1.0 to 1.7; +9.3 (FF, 1.7.1)
     - layouts equal to runs 35 and 36
     - 0
     - as runs 35 and 36 (same layouts)
     - "Runs 36 and 37: release 1.7.1, the force-port mask in metal only"

Runs 03 to 05 are estimated after the tree, with propagated clocks at SS and
FF together. Runs 06 to 19 and 22 to 28 are sign-off's readings with extracted
parasitics; the placed figures of runs 18, 20, 21 and 22 use ideal clocks
and estimated wires. From run 20 the overflow counts gcell edges over the
global router's derated capacity; in runs 20 to 23 every such edge still
had free tracks. The rows before run 20 give 0 where no edge lacked a free
track: counted over the derated capacity, the 1.2 layout (runs 16 and 17)
had 22 such edges and the 1.3 layout (runs 18 and 19) 2.

``nbe_placed.png`` shows run 02: the coordinate SRAMs in the north corners,
the pair FIFO between the inbound pins, and the tables and accumulator banks
along the south edge.

``nbe_routed.png`` shows run 07, routed and filled. Runs 08 to 10 built the
same layout.

``nbe_eco_added.png`` shows run 11's 1.1 block with the 561 cells that the
ECO copied into the 1.0 layout in red.

``nbe_lp_routed.png`` shows run 16's 1.2 block, routed and filled, with the
SRAMs where 1.0 placed them.

``nbe_fast_routed.png`` shows run 18's 1.3 block, routed and filled, in the
same outline and with the SRAMs in the same places.

``nbe_compact_floorplan.png`` shows the 1.4 floorplan of run 20 before
placement: the coordinate SRAMs in the north corners, the pair FIFO in the
middle of the north edge, and the south row with the tables facing
outwards and the two bank channels.

``nbe_compact_routed.png`` shows run 22's 1.4 block, routed and filled.

``nbe_spare_routed.png`` shows run 24's 1.5 block, routed and filled, with
each of its 86 spare groups framed in red.

``nbe_metal_routed.png`` shows run 28's 1.6 block with the 20 spares of the
fix in red and the nets that it routed again in yellow.

``nbe_respin_routed.png`` shows run 32's 1.7 block, routed and filled, with
the banks placed by lane and each of its 86 spare groups framed in red.

``nbe_fix_routed.png`` shows run 36's 1.7.1 block with the used spare in
red and the nets of the fix in yellow.

``nbe_respin_congestion.png`` shows the horizontal demand of the global
route that detailed routing starts from, 1.5 (run 24) on the left and 1.7
(run 32) on the right, with the gcell edges over the derated capacity in
red.
