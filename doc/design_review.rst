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

Release 1.2 change
------------------

The plan of release 1.2 (commit 4ad0c92, the Rennesa-NBE specification's
section SRAM clock gating, the 1.2 paragraph under Memories and the change
list entry) and the proposed RTL patch ``lp/rtl.patch``, with the bench patch
``lp/tb.patch``, were read against the rest of the specification, the
Rennesa-NBE interface and the 1.1 RTL, separately from their writing. Each
hazard was worked as a concrete case through the enable logic of the pair
sequencer, the cluster buffer, the lanes and the scatter, and then run.
``make lp-bench`` and ``make lp-bench-four-state`` pass 14 of 14 runs in each
simulator.

A new check, ``make lp-gate-rules``, binds two rules into the 1.2 bench. The
gate rule requires exactly one rising edge at each macro clock pin in a cycle
with the gate's enable or ``scan_en`` high, none in any other cycle, and no
unknown enable once the first reset has been taken. The read rule requires
that each register that takes an SRAM word for use (the sequencer's FIFO
window, the cluster registers, the lanes' stage 5 register for a full pair,
the read-add-write capture and the drain fetch) takes it only after a cycle
in which that macro read. The check runs the fourteen 1.1 runs and two reset
runs in which ``scan_en`` is toggled during the post-reset clear. It passes
16 of 16 runs in the two-state simulator and, as ``make
lp-gate-rules-four-state``, in the four-state one. ``make
lp-gate-rules-fault`` applies two faults to copies of the 1.2 RTL, and the
rules fail on both.

No fault was found in the RTL patch. The faults below are in the plan's
wording and in what the 1.2 bench can still see. The wording of P3, P4, P8
and P10 was then corrected in the specification and in the FIFO wrapper's
comment, as proposed, before the RTL patch was committed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 28 22 18

   * - id
     - hazard and case
     - seen
     - verdict and fix
     - run or check
   * - P1
     - A stall against a held read. A FIFO read, a coordinate read or a
       table read is followed by a held cycle. If the enable were low in the
       held cycle, the gate would stay shut and the stage would take its
       word after a cycle without a read. In all three units the enable of a
       held cycle is the registered enable of the cycle before, selected by
       the unit's stall copy.
     - No word was taken after a cycle without a read. Words taken right
       after a held re-read, in ``fifo_full +seed=11`` (PASS, 13,672
       cycles): 8 from the FIFO, 30 from the two coordinate macros and 489
       from the tables. In ``stall_burst +seed=9`` (PASS, 20,406
       cycles): 36, 60 and 253.
     - No fault.
     - ``make lp-gate-rules``, runs ``stall``, ``fifo_full`` and
       ``stall_burst``
   * - P2
     - A held output hides a missing re-read. The fault ``held_read`` drops
       the lane's repeated table read, so the table enable is low in every
       held cycle. In 1.1 the macro then gives an unknown word. In 1.2 the
       gate stays shut, the macro keeps its word, and the stage takes the
       right one.
     - The 1.1 bench fails 11 of 12 sign-off runs on the 1.1 RTL with this
       fault. The 1.2 bench passes 12 of 12 on the 1.2 RTL with it in the
       two-state simulator, and ``stall +seed=3`` and ``fifo_full +seed=11``
       pass in the four-state one. The section Reads under a stall and the
       rule of finding D4 are therefore no longer checked by the models'
       unknown output.
     - Fault in the bench, moderate. The read rule joins the 1.2 sign-off
       runs. It fails 11 of 12 runs on ``held_read``, first at cycle 5,195
       in lane 1.
     - ``make lp-gate-rules``, ``make lp-gate-rules-fault``
   * - P3
     - A register that loads an SRAM output after a cycle without an
       access. The plan says that no logic reads it, so the ports cannot
       tell 1.1 from 1.2. The scatter's output register loads the word of
       the last drain bank whenever it loads with an empty queue, and the
       lanes' stage 5 register loads the table output on every bubble.
     - In ``workload`` (PASS, 11,920 cycles) there were 9,616 such loads in
       the scatter and 5,826 and 5,828 in the lanes. In the four-state
       simulator ``force_data[119:0]`` was unknown in 8,347 of the 10,892
       cycles with ``force_valid`` low on 1.1, and in 811 on 1.2, all within
       the first 821 cycles. The lanes' loads are discarded by the pair's
       mode, and the interface defines ``force_data`` only while
       ``force_valid`` is high.
     - Wording fault, no change at a defined port. Proposed text: "No logic
       relies on an SRAM output after such a cycle. Registers that load it
       all the same, the force port's output register while ``force_valid``
       is low and the lanes' stage 5 register on a bubble, do not use it,
       and ``force_data`` then shows the held word where 1.1 showed an
       unknown one." The output keeps the word of the last access, which
       after a write is the old word at that address.
     - ``make lp-gate-rules`` counts these loads in every run. The
       comparison of 1.1 and 1.2 was a probe run once and not kept.
   * - P4
     - A reset in mid-step. The plan says that every enable is low during
       reset, so the SRAM clocks stop. The post-reset clear enables all four
       banks from the scatter's first reset edge (Rennesa-NBE interface,
       section Register rules), and a lane that is held at the reset edge
       still presents its table read.
     - The gate rule held through every reset. Gate cycles open while the
       scatter's reset was asserted were 6 per bank in ``workload``, and 48
       or 49 per bank and 2 per table in ``reset +seed=7`` (PASS, 12,578
       cycles). ``stall_burst +seed=9`` forces the stall at a reset edge and
       passed with ``reset_held_saturated`` 1.
     - Wording fault, the design is right. Proposed text: "Reset does not
       touch the gates, which follow their enables through it. The banks
       are clocked for the post-reset clear, and another macro only while a
       unit still presents an access from before the reset."
     - ``make lp-gate-rules``, runs ``reset`` (seeds 7 and 12) and
       ``stall_burst``
   * - P5
     - The first access after a reset, and an enable that is unknown before
       the first one. The latches hold an unknown enable until then, and
       the lanes' repeated table enable has no reset.
     - In the four-state simulator no gate enable was unknown from the
       third cycle of the first reset on, in 16 of 16 runs, and every first
       access after a reset had its edge. ``make lp-reset-x`` on the 1.2 RTL
       passed with outputs known in 1,402 cycles from cycle 5 of reset and
       1,024 words of a drain.
     - No fault. Before the first reset a random enable may write the
       coordinate, table and FIFO macros, as the free clock of 1.1 allowed,
       and the host reloads them.
     - ``make lp-gate-rules-four-state``, ``make lp-reset-x``
   * - P6
     - A drain. Bank reads, zero writes two cycles after each read, and two
       drains back to back with ``force_ready`` low.
     - ``drain +seed=4 +backpressure`` passed in 128,737 cycles, with two
       drains held at the parser behind a drain and ``force_ready`` low for
       314 cycles. All 6,368 bank words taken by read-add-writes and drain
       fetches followed a read, and the bank rules, which ``lp/tb.patch``
       moves to the testbench clock, passed.
     - No fault.
     - ``make lp-bench``, ``make lp-gate-rules``
   * - P7
     - Scan shift and capture through gated macros. With ``+gate_scan``,
       ``scan_en`` is high for seven cycles and low for one throughout the
       post-reset clear, when no unit is held.
     - ``reset +seed=7 +gate_scan`` passed in 12,578 cycles with 1,793
       cycles of scan window and 9,436 gate cycles opened by ``scan_en``
       alone. Each macro saw one edge in every shift cycle, the gates
       followed their enables in every capture cycle, and the run's results
       were unchanged.
     - No fault at the RTL.
     - ``make lp-gate-rules``, the two ``+gate_scan`` runs
   * - P8
     - The FIFO's two ports in one cycle. A write and a read of one slot
       would need ``write_ptr - commit_ptr`` = 128, when ``push_ready`` is
       low, or an empty FIFO, when nothing is read. A repeated read is of
       the slot at ``commit_ptr``, which is not yet free.
     - Both ports were used in one cycle in 20 to 122 cycles of each run,
       never on one slot, in 16 of 16 runs.
     - No fault, minor wording. The two gates drive two clock nets whose
       edges differ by the gates' delays, so "still share an edge" does not
       hold as written. A write and a read in one cycle are safe because
       their slots always differ. The same sentence stands in the FIFO
       wrapper's comment.
     - ``make lp-gate-rules``, runs ``fifo_full``
   * - P9
     - One edge per open cycle and no glitch. The fault ``read_gate``
       (``lp/faults/read_gate.patch``) opens the FIFO read gate with the
       write enable.
     - One edge in each open cycle and none in a closed one, in 16 of 16
       runs (119,140 gate cycles in ``workload``). On ``read_gate`` the gate
       rule fails 12 of 12 runs, first at cycle 272, and the 1.2 bench
       fails 12 of 12 as well.
     - No fault. A simulation without delays cannot show a glitch from a
       late enable, which the latch's setup in timing covers.
     - ``make lp-gate-rules``, ``make lp-gate-rules-fault``
   * - P10
     - The enable against the gate's earlier clock. The plan names only a
       held unit's SRAM enable on the stall path. The banks' enables depend
       on the stall register as well, through the lane requests and the
       flush grants.
     - The stall report of the routed 1.2 block in the build folder counts
       9 gate enables (all but the FIFO write gate) and names bank gates as
       the worst at TT and FF. At SS the gate enables close at +309.6 ps
       setup and +295.9 ps hold, and the SRAM address and enable pins at
       +208.6 ps setup, against +224.4 ps in 1.0 (run 06).
     - Wording fault, minor. The plan should say that the bank enables end
       at their gates too. The report's class already includes them.
     - The stall report's figures were read, not run again.
   * - P11
     - The duties and the saving of the plan's table.
     - ``workload``: FIFO write and read 10.6%, coordinates 12.8%, tables
       53.2%, banks 27.8% of the cycles after the first reset. The three
       macro views charge 1.345 pJ on each rising and each falling clock
       transition, with no condition on the enable. The duties give 7.1 mW
       for the ten pins against 26.9 mW, a saving of 19.8 mW.
     - No fault.
     - ``make lp-gate-rules``, the per-gate lines of the ``workload`` log

The gates' own power and the sign-off power of the 1.2 block were not
checked, nor were the shift of the 1.2 netlist's chains, a simulation of the
1.2 netlist and the one-lane build. The stall slack, SRAM hold margin,
insertion delay and skew of the 1.2 layout were only read from its reports.
The four-state comparison of P3 and the 1.1 run of P2 were made once in a
scratch folder and are not part of a make target.
