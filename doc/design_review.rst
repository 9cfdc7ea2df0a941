Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the statement of work and the plan. They worked concrete
cases through it and reported faults with a failing case. A second reading of
the plan added R1 to R3. Each fault is fixed in the Rennesa-NBE specification
and covered by the testbench run or flow run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Entries (5, 9) then (6, 12) at two lanes. The flush of cluster 5
       writes all banks in the cycle when the slot 0 and 1 sums of cluster 12
       are due, and a stall registered in that cycle comes too late, so two
       atoms of cluster 12 lose a pair's force.
     - serious
     - Lane requests are known four cycles ahead and judged one cycle early,
       so the registered stall holds the front end in the cycle the request
       would issue. Lanes have priority, a flush takes only free slots and
       addresses, and the partial sums hold with the lanes.
     - bench run ``test=stall`` (one-entry i lists, j equal to the previous
       i, forces compared bit for bit)
   * - D2
     - A list (3, 7) then a drain leaves cluster 3's sums in the reducer, so
       words 12 to 15 come out zero and the next step inherits them. A
       coordinate load between two lists that start on one i leaves the old
       record in the i registers.
     - serious
     - The entry ahead of any barrier ends its i list, so the reducer flushes
       and the barrier waits for those writes. The cluster buffer reads the i
       cluster again after a barrier.
     - bench runs ``test=edges`` (one-entry list then drain) and
       ``test=steps`` (coordinate load between lists on one i)
   * - D3
     - force_ready was registered before use, so a word could be sent twice
       or skipped when ready toggled.
     - serious
     - force_ready drives the output register's load enable and the select
       directly. The drain reader counts credits from a registered flag.
     - bench run ``test=drain`` (random force_ready, every word once and in
       order, last flag on word 1,023)
   * - D4
     - The platform's RAM models OR each write into the stored word and give
       X after a read with the enable low, so a drain's zero write leaves
       the old sum and the post-reset clear leaves X.
     - serious
     - The project's own models of the three macro types overwrite, and no
       logic uses an SRAM output after a cycle with the enable low.
     - every bench run, from random start states in sign-off; ``test=steps``
       reuses the accumulators after a drain
   * - D5
     - A stall holds the stage 5 register while the table SRAM has already
       taken the next pair's address, so a pair gets the wrong table word.
       Coordinate and FIFO reads fail the same way.
     - serious
     - A held unit's SRAM read presents its previous address and enable
       again in the held cycle. These pins belong to the stall path.
     - bench runs ``test=stall`` and ``test=fifo_full``; the stall-path slack
       report includes the SRAM address and enable pins
   * - D6
     - One stage summed three 22 by 24 bit products and rounded, about
       1,040 ps at SS against 840 ps available.
     - serious
     - Eleven register stages, each with at most about six carry-save levels
       or one carry-propagate add; the products are Booth coded and reduced
       to carry-save form before the add stage.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty
       (runs table)
   * - D7
     - A second step's coordinate load passes a running drain, and its first
       entries add to an address before the drain has read it.
     - moderate
     - Entries behind a drain wait for its last zero write. Configuration
       packets may proceed during a drain.
     - bench run ``test=steps`` (back-to-back steps with force_ready low
       during the drain)
   * - D8
     - A FIFO word held two entries, so an odd entry count left a half word
       that read as entry (0, 0, mask 0).
     - moderate
     - One entry a FIFO word; the upper half carries only the end marker.
       The FIFO holds 128 entries.
     - bench run ``test=edges`` (odd and zero entry counts)
   * - D9
     - At two lanes an entry's last result completes the atom-3 sum and the
       slot 2 and 3 partial sums, and a flush requested at once meets those
       sums in banks 2 and 3 in the same cycle. On a self entry both target
       one address and one write is lost.
     - moderate
     - Same-cycle requests are part of the check: lane sums first, lane 0
       before lane 1, then the flush.
     - bench run ``test=stall`` (self entries that end an i list)
   * - D10
     - The block took the whole 3% IR budget from its M7 pins, leaving
       nothing for the top-level grid.
     - moderate
     - The block keeps 1% from its M7 pins, fed where the top's M8 straps
       meet them; 2% is left to the top.
     - sign-off ir check with the M8 crossing points as sources
   * - D11
     - Lane flops and hold buffers were under-counted, so the outline started
       near 56% utilisation.
     - moderate
     - Flops recounted, an allowance of about 4,000 hold buffers added, and
       the outline derived from the first synthesis count.
     - first synthesis count and the floorplan check
   * - R1
     - A full FIFO, a pop in cycle k and a stall in k+1. The inbound side
       sees the slot freed in k and writes a new entry into it in k+1, on
       the edge of the repeated read, so a held read returns the newer entry.
       One entry is lost and another evaluated twice.
     - serious
     - A FIFO slot is freed for writing only when its word has been captured
       in a cycle that is not held.
     - bench run ``test=fifo_full`` (a full FIFO and stalls right after
       pops)
   * - R2
     - Entries (A, X), (B, A), (C, A). A's flush is refused while the lane
       request of (B, A) holds address A, then the i change from B to C
       stalls because the flush copy is busy. The frozen request of (C, A)
       holds address A for ever and the engine hangs.
     - serious
     - Flushes issue in held cycles. The flush copy is outside the stall,
       and a held lane request reserves neither a port slot nor an address.
       A busy port or an address in flight is a lane conflict instead.
     - bench run ``test=stall`` (the pattern repeated, with a watchdog)
   * - R3
     - Port delays had no stated clock latency. With input delays on the
       propagated clock an outside register launches at 0 ps and the inside
       one captures at 1,300 ps, so a force_ready path of 650 ps signs off
       and fails beside balanced neighbours.
     - moderate
     - Port delays are set relative to the clock's mean arrival at the
       block's registers at each corner, which stands for the neighbours'
       equal insertion delay. The integration notes state the figures.
     - sign-off timing (port budgets), constraints of both modes

Changes since the review
------------------------

The design departs from the reviewed plan in the points below. They have not
been through a review of their own.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - covered by
   * - The force port has a four-entry output queue whose head is the output
       register, where the plan had a two-entry skid.
     - The drain reader learns of taken words one cycle late, so the credit
       loop spans four cycles, and two entries would halve the drain rate.
     - bench run ``test=drain`` and the drain timing of ``test=workload``
   * - The lane has eleven register stages, and the parameter products are
       finished in stage 2.
     - Stage 2 had the time, and 64 flops were saved.
     - placed and signed-off timing at SS (runs table)
   * - Each lane keeps a copy of the constants, one cycle behind the
       parser's registers.
     - The first placement missed by 92 ps on the wire from the parser to
       stage 8. The constants change only behind a barrier.
     - bench run ``test=edges`` (constants changed between lists); run 02
   * - The held units gate their clocks with the registered stall through
       their own ICG cells.
     - The stall then reaches a few clock-gate enables and the SRAM re-read
       multiplexers instead of thousands of register enables.
     - stall-path slack report at SS and FF
