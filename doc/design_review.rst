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

Release 1.1 change
------------------

Before its RTL was written, the saturation report of release 1.1 was read
against the specification and the 1.0 RTL, separately from its writing.
Concrete cases were worked through the stall, drain, backpressure,
reset and scan behaviour and through the rounding boundaries of step 7. The
mechanism held in every case, and the faults below are in the documents.
Where the fix names a change of wording, it is made in the Rennesa-NBE
specification or interface. The saturating cases were folded into the
bench's existing runs, within its limit of twelve, rather than into a run of
their own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A saturating entry, then a reset, then a drain with no entries. The
       entry follows the previous drain, so the wording "follows the previous
       drain, or the last reset" counts it, yet it was discarded. Conversely,
       a reset, a reload, a saturating entry and a drain: the drain is
       "behind a reset", which the interface listed as returning bit 126
       clear, yet the flag must be set.
     - wording
     - Both documents count entries that follow both the previous drain and
       the last reset. Bit 126 is clear when no pair has saturated since the
       later of the two, and in particular on a drain that directly follows a
       reset or a drain with no entry between them.
     - bench runs ``test=reset`` (seeds 7 and 12): a list of 64 saturating
       entries with no drain, cut by a reset in mid-step, then a segment
       that starts with a drain (bit 126 clear) and ends with a step of
       saturating entries and a drain (set); run 11
   * - S2
     - ``force_ready`` low for 2,000 cycles after the read of word 1,023
       while later entries saturate. A design that ANDs
       ``saturation_report`` with the last bit of the output register gives
       the right bit, but ``force_data[126]`` is then a gate output, against
       the rule that every port meets a flop. The text allowed both designs.
     - minor
     - Bit 126 has a flop of its own in the output register, loaded from
       ``saturation_report`` with word 1,023, so every ``force_data`` bit
       stays a flop output.
     - bench run ``test=steps +seed=5``: ``force_ready`` held low for 600
       to 1,199 cycles around word 1,023 while the next list's saturating
       entries run, bits set, set, clear; the 1.1 path report, in which
       ``force_data[126]`` is timed from a flop of the output register;
       run 11
   * - S3
     - Every pair saturating (exclusion, ``q_i`` = 1,536, ``q_j`` = 1,024,
       ``k_excl`` = 5,592,405) and the stall register set in the cycle of the
       scatter's first reset edge. The sequencer and lanes keep tag E-2 and
       its stage 9 flag one more cycle with the stall now clear, so
       ``saturation_seen`` sees a set at the second reset edge. A flag
       cleared on the first reset edge only, or set ahead of its clear,
       reports bit 126 on an empty drain after the reset. The text said the
       tag valid bits clear with the flags.
     - wording
     - The flags clear at every reset edge with priority over a set, and
       the text explains the cycle in which a held front end still presents
       tag E-2.
     - stall-burst run (``+test=stall_burst +seed=9``): every reset after
       the first has the stall forced in the cycle of the scatter's first
       reset edge, segment 3 (every pair saturating, no drain) is cut there
       and segment 4, a drain alone, must report clear;
       ``reset_held_saturated`` 1. Outside sign-off, as the pending list
       says
   * - S4
     - Two drains back to back with ``force_ready`` low. The text said that
       the next drain reads 1,020 words before its word 1,023. It reads
       1,023, and the four-word queue, counted with the reads in flight,
       already forces the earlier word 1,023 out before the next drain reads
       its word 3 (cycle model of the 1.0 drain reader under random
       ``force_ready``).
     - wording
     - The argument is restated from the queue depth.
     - bench run ``test=drain +seed=4 +backpressure``: segment 2 ends with
       saturating entries and two drains back to back, ``force_ready`` low
       from the first until the second waits at the parser, bits set and
       clear; run 11
   * - S5
     - The new flops (a flag per lane, two flags and bit 126 of the output
       register in the scatter) change the flop count and the chain lengths. One
       flop added to chain 0 makes it 1,367 long and inverting, so a shift
       test built from the documented chain table fails on every bit of that
       chain, and a flop left off the chains breaks full scan. The change
       did not say where the flops go.
     - minor
     - The change states that the new flops are scan flops on the existing
       chains. The flop count and the chain table of the specification, the
       integration notes and the README are restated from the 1.1 chain
       order once the ECO is routed.
     - ``make eco-scan-shift`` (all eight chains of the 1.1 netlist shifted
       in their 1.1 order); the chain table of the specification restated
       from that order; run 11
   * - S6
     - The integration notes say that force bits 126 to 120 are constant,
       and the 1.0 views drive them from tie cells. A top level built to
       those notes ties off or case-analyses ``force_data[126]``, so the
       host never sees the report. The 1.0 bench also fails on word 1,023 of
       any drain with a saturating pair, because it requires bits 126 to 120
       to be zero.
     - minor
     - The 1.1 integration notes and views give bits 125 to 120 as constant
       and bit 126 as a flop output under the 400 ps output budget. The 1.1
       bench compares bit 126 with the reference model and keeps the check
       on bits 125 to 120.
     - 1.1 path report with ``force_data[126]`` among the timed outputs;
       every bench run compares all 128 bits of each force word; the
       integration notes' section on release 1.1; run 11
   * - S7
     - ``q_i`` = ``q_j`` = -2,048 and ``k_excl`` = -2,097,152 give
       ``T`` = -2^43 and ``s`` = -2^23 exactly. A reading of "clipped" that
       takes any scalar at a limit as clipped expects bit 126 set, where
       the specification gives clear. ``T`` = 2^43 - 2^19 (``q_i`` = 1,536,
       ``q_j`` = 1,024, ``k_excl`` = 5,592,405) rounds to 2^23 and sets
       the flag, while ``T`` one lower gives the same ``s`` = 2^23 - 1 and
       leaves it clear.
     - wording
     - The interface defines a clipped scalar as one whose ``RNE(T, 20)``
       lies outside the 24-bit range, and says that a scalar rounding
       exactly to a limit is not clipped.
     - bench runs ``test=edges`` (seeds 6 and 10), segment 3: eight drains
       with single pairs on the limit, among them ``RNE(T, 20)`` = 2^23 in
       full mode and 2^23 - 1/2 in exclusion mode (set), 2^23 - 1 and -2^23
       in full mode and -2^23 - 1/2 in exclusion mode (clear), -2^23 - 1 in
       full mode (set); run 11
