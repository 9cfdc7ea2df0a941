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
     - ``01_trial_placement.rst``
   * - 02
     - 341832c
     - detailed placement
     - +8.3
     - 0
     - +22.7 (ideal)
     - not routed
     - not routed
     - 9,079
     - ``01_trial_placement.rst``

``nbe_placed.png`` shows run 02: the coordinate SRAMs in the north corners,
the pair FIFO between the inbound pins, and the tables and accumulator banks
along the south edge.
