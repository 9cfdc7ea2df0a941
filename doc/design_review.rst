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

Release 1.3 change
------------------

The plan of release 1.3 (commit cccaf98, the Rennesa-NBE specification's
section Speed grade of release 1.3, the 1.3 paragraph in section Ports and
budgets and the change list entry 1.3) was read against the rest of the
specification, the Rennesa-NBE interface and the 1.2 RTL, separately from its
writing. The plan keeps the 1.2 RTL and reaches 833 ps by synthesis,
placement and repair for that period. Each hazard was worked as a concrete
case through the RTL of ``build/fast/src`` and then held against the routed
candidate (run 18). Its path reports at SS and FF, its stall, SRAM margin and
clock reports, its global placement log, the baseline of the routed 1.2 block
timed at 833 ps (``make fast-baseline``) and the report of the sign-off's
timing and power run on the candidate were read, with the constraints of both
modes and the release 1.3 limits. None of the layout reports was made again.

``make fast-bench`` passes 14 of 14 runs (the twelve sign-off runs, the
cycles run and the stall-burst run). ``make fast-gate-rules`` passes 16 of 16
and ``make fast-held-reads`` 13 of 13. ``make fast-bench-fault`` applies the
fault of release 1.2 (``read_gate``) to a copy of the 1.3 RTL, and 12 of 12
sign-off runs fail on it. All four were run with ``THREADS=8`` in the
two-state simulator.

No fault was found in the plan's claim. The 1.3 RTL is the 1.2 RTL, run 18
meets every path group at SS and hold at SS and FF, both halves of the stall
path pass at every corner, and the function, the cycle counts and the rate
are those of 1.2. The faults below are in the plan's wording and figures and
in the parts of the documents that the plan leaves at 1.2. The review read
the specification as of commit cccaf98, and each fix gives the text that it
proposed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 28 22 18

   * - id
     - hazard and case
     - seen
     - verdict and fix
     - run or check
   * - R1
     - The 1.3 sources against 1.2. The plan rests on the 1.3 RTL being the 1.2
       RTL, so that the results at the ports, their order and every cycle count
       carry over. There is no patch in ``fast/``, and ``build/fast/src`` is a
       copy of ``build/lp/src``.
     - ``diff -r`` finds no difference between ``build/fast/src/rtl`` and
       ``build/lp/src/rtl`` in any of the sixteen RTL files or the three macro
       models, nor between the two source trees as a whole, bench, model and
       cases included. The 1.0 RTL with ``eco/rtl.patch`` and ``lp/rtl.patch``
       applied again in a scratch folder equals ``build/lp/src/rtl``. The RTL
       files named by the sign-off's timing and power run have the hashes of
       the files in the build folder.
     - No fault. The function and every cycle count are those of 1.2. The bench
       counts cycles and clocks the RTL at 1 ns, which the function does not
       depend on, so its verdicts hold at 833 ps. The 1.3 netlist was not
       compared with the RTL, since no equivalence run was made.
     - ``diff -r``, the patches applied again, ``make fast-bench`` (14 of 14)
   * - R2
     - A conflict at each stage boundary, and the stall's one cycle at 833 ps.
       A conflict judged in cycle t sets the three stall copies at the end of
       t. In t+1 they must shut the six unit clock gates, behind which sit lane
       stages 1 to 11, the sequencer, the cluster buffer, the reducer and the
       partial sums, and turn the FIFO, coordinate and table read ports to
       their registered address and enable. The lane stages share one gate a
       lane, so every stall meets every lane stage boundary at once. The
       boundaries with one side outside the held domains are the re-read
       registers at stage 4, the table word into stage 5, the RAW issue from
       tag E and the flush copy.
     - In run 18's stall reports the decision meets setup by +93.1, +320.7 and
       +442.6 ps at SS, TT and FF, and hold by +155.2, +100.8 and +70.1 ps. The
       distribution meets setup by +123.6, +325.5 and +432.0 ps and hold by
       +105.7, +66.4 and +34.4 ps. As a class of their own the nine SRAM gate
       enables (all but the FIFO write gate) meet setup by +123.6, +336.9 and
       +456.4 ps and hold by +247.5, +171.4 and +125.1 ps. The held units'
       clock-gate enables meet setup by +239.2, +403.2 and +494.7 ps, and the
       SRAM address and enable pins by +136.7, +325.5 and +432.0 ps with hold
       of +119.9, +66.4 and +34.4 ps. In ``stall_burst +seed=9`` (PASS, 20,406
       cycles) 146 bursts held 637 cycles, 16 for a bank conflict and 41 for a
       busy flush copy, and each of 426 and 244 entries summed its 16 pairs
       once. ``cycles +conflict_free`` issued 64 entries in 512 cycles in each
       of its three steps.
     - No fault in the design. Wording fault, minor. The plan quotes SS alone,
       and says that the decision "uses the tags E and E-1". Through the flush
       grant it also reads E-2 and E-3, and it reads the stall register, which
       the report's start classes show at SS (tags +93.1, RAW registers +122.3,
       flush state +102.7, stall register +175.0 ps). Proposed text: "The
       decision reads the tags E to E-3, the RAW and flush state and the stall
       register, each from a register, and meets its cycle by +93.1, +320.7 and
       +442.6 ps at SS, TT and FF." The distribution's figures at TT and FF
       should follow. At SS the SRAM gate enables are now the worst class of
       the distribution, where the SRAM pins were in the baseline (+99.6
       against +206.9 ps).
     - stall reports of run 18 at SS, TT and FF read, ``make fast-bench`` and
       ``make fast-gate-rules`` runs ``stall_burst`` and ``cycles``
   * - R3
     - A flush right behind a held lane request. Entries (A, X), (B, A) and (C,
       Y). A's last tag E is taken in t, and four flushes wait at address A
       from t+1. Banks 2 and 3 issue in t+1. Banks 0 and 1 are refused in t+1
       to t+3, since E-3, E-2 and E-1 hold the group-end request of (B, A) to
       those banks, in t+4 by the request itself and in t+5 to t+7 by its RAW
       in flight. In t+7 the check finds B's last tag with flushes still
       waiting, so t+8 is held. The flushes issue in the held cycle, where the
       tags are not consulted, and the held request of (B, A) to banks 2 and 3
       issues in t+9.
     - ``nbe_j_scatter.sv`` matches the four conditions of the Rennesa-NBE
       specification, section Requests, term by term. ``flush_busy`` holds the
       first two, ``~lane_issue`` the third, and ``flush_ahead``, ignored while
       ``stall_core`` is high, the fourth. The check of the next tag includes
       the flush grant, so a flush granted in a held cycle to the held
       request's bank and address holds it once more. In ``stall_burst`` 39
       bursts start with a flush issued in the first held cycle and 9 at an i
       change with a flush waiting, and ``stall +seed=3 +gaps`` passes in 7,937
       cycles. At SS the decision from the flush state meets by +102.7 ps. The
       bank gate enables that the grant drives have their worst paths from the
       reducer's flush state, not from a stall copy (``u_jacc3`` +111.8,
       ``u_jacc1`` +112.8, ``u_jacc0`` +116.5 and ``u_jacc2`` +122.9 ps).
     - No fault. The case costs one held cycle, as section Stall says. Wording
       fault, minor. The stall report's class of SRAM gate enables (+123.6 ps)
       counts only paths from the stall copies, so the plan should quote the
       bank gates' own worst slack at 833 ps, +111.8 ps from the flush state,
       beside it.
     - RTL read, ``make fast-bench`` run ``stall``, ``make fast-gate-rules``
       run ``stall_burst``, SS path report read
   * - R4
     - A drain that must wait for every stage to empty. A list (3, 7), then a
       drain. The parser pushes the drain's end marker, waits one cycle and
       then samples ``seq_idle`` and ``scatter_idle`` until both are high. A
       cycle that showed both while a pair, a flush or a RAW was still in
       flight would send words 12 to 15 without cluster 3's sums.
     - ``seq_idle`` needs an empty FIFO (``write_ptr`` equal to ``fetch_ptr``
       and no fetch pending), an empty word window, no entry in stage 0 and no
       valid bit in tag stages 1 to 11. ``scatter_idle`` needs no valid
       capture, add or write stage and no waiting flush. The last tag E leaves
       in t and the flushes wait from t+1. Each granted flush is in capture in
       the cycle after its grant, and the write stage ends three cycles after
       the grant, so no cycle in between shows idle and the first drain read
       sees the sum. ``edges`` (seeds 6 and 10, one-entry lists then drains),
       ``steps +seed=5`` and ``drain +seed=4 +backpressure`` (128,737 cycles,
       two drains held at the parser behind a drain) pass. At SS the paths from
       the sequencer into the parser, which carry its idle and ready flags to
       the skid's take, are the parser's worst at +40.1 ps. In the baseline the
       parser missed by 37.5 ps on the paths from the scatter.
     - No fault. The idle test is unchanged and meets 833 ps. The plan's bullet
       on the parser names only its input path, while its worst path at 833 ps
       is this test (R10).
     - RTL read, ``make fast-bench`` runs ``edges``, ``steps`` and ``drain``,
       SS path report and baseline read
   * - R5
     - A reset in mid-step and the first access after it. ``rst_n`` meets
       ``u_reset.pin_stage`` at the west edge with 417 ps of input delay, and
       two further stages fan it out. A front end held at the reset edge takes
       the reset one cycle after the scatter. After reset the banks' gates open
       for the post-reset clear, and the host's reload is the first access of
       the coordinate and table macros.
     - ``rst_n`` into the reset pipeline meets setup by +199.7 ps at SS (+186.8
       ps for the 1.2 block at 833 ps) and hold by +56.6 ps at SS and +22.9 ps
       at FF. The reset copies reach the unit registers with at least +239.2 ps
       at SS. Sign-off puts ``pin_stage``'s clock 14.1 ps ahead of the mean
       arrival at SS, within its limit of 41.65 ps. ``reset +seed=7`` (12,578
       cycles) cuts segment 5 in mid-step 373 cycles after the pair-list
       header, ``stall_burst`` takes 3 resets with the stall register set at
       the scatter's first reset edge (``reset_held_saturated`` 1), and in the
       logs of ``make fast-gate-rules`` ``in_ready`` rose 260 cycles after
       ``rst_n`` in every reset. The gate rules held through every reset, with
       198 gate cycles open during reset in each ``reset`` run.
     - No fault. The reset's cycles are those of 1.2, and the 417 ps budget has
       +199.7 ps to spare. Wording fault outside the plan, minor. ``in_ready``
       is ``ready_q`` ANDed with the parser's reset copy, so its output path
       starts in the reset pipeline (+118.6 ps at SS against 417 ps), where the
       Rennesa-NBE interface, section Ports, calls it a flop output. Proposed
       text: "``in_ready`` is a flop output gated by the parser's reset copy."
       The four-state runs and the check of unknown values after reset were not
       run.
     - SS and FF path reports and the sign-off's clock check, read, and ``make
       fast-gate-rules`` runs ``reset`` and ``stall_burst``
   * - R6
     - A held SRAM re-read behind its address register. Lane L reads table
       address A in t, and t+1 is held. The lane presents ``address_last`` (A)
       and ``enable_last`` in t+1, the macro reads A again, and ``table_s5`` on
       the gated clock takes the word at the end of t+2. The multiplexer's
       select is a stall copy, so these pins belong to the distribution half,
       and the SRAMs' clock-to-output and setup must fit in 833 ps.
     - At SS the SRAM address and enable pins meet the stall copies by +136.7
       ps, register to SRAM input meets by +64.9 ps
       (``u_scatter.write_valid[1]`` to ``addr_in[6]`` of ``u_jacc1``) and SRAM
       output to register by +218.0 ps (``u_jacc0`` into the force output
       register). The tables reach stage 5 with +503.3 and +489.0 ps. The SRAM
       margin report closes setup at SS up to 1.909 times the derated
       clock-to-output and setup, 2.100 times the typical view against 2.485
       for 1.2 at 1.0 GHz. At FF the SRAM inputs hold by +14.9 ps
       (``u_inbound.head_data[79]`` into ``u_coord0``), down to 0.771 of the
       derated clock-to-output with the hold time up to 1.296 times, and the
       re-read pins hold by +34.4 ps. Words taken right after a held re-read
       were 8 from the FIFO, 30 from the coordinates and 489 from the tables in
       ``fifo_full +seed=11``, and 36, 60 and 253 in ``stall_burst``, as in
       1.2. ``read_gate`` fails 12 of 12 sign-off runs.
     - No fault. The plan's SRAM figures agree with the reports. Wording,
       minor. The plan should add the FF hold slack at the SRAM inputs (+14.9
       ps) and the setup margin at SS (1.909 times), the two SRAM figures that
       bound the candidate.
     - ``make fast-held-reads`` (13 of 13), ``make fast-gate-rules``, ``make
       fast-bench-fault``, SRAM margin and path reports read
   * - R7
     - Scan through every register. Mode ``shift`` stays at 100 MHz with the
       scan ports at 4,000 ps. The flops are chained anew after the first
       global placement, so the chain table of 1.3 follows from run 18 and not
       from 1.2.
     - Run 18's global placement log gives chains 3 and 7 with 1,368 flops, not
       inverting, and the other six with 1,367, inverting. That is 10,938
       flops, the flop count of the 1.3 synthesis, with the lengths and
       inversions of 1.2. The shift constraints keep the 10 ns period and 4,000
       ps at the scan ports. Sign-off gives shift setup +5.72 ns at SS and hold
       +10.0 ps at FF, on the scan-in paths that also bound hold in mode
       ``func``.
     - No fault in the design. Wording fault, minor. The plan is silent on scan
       and section Scan ends at 1.2. Proposed text: "Release 1.3 chains the
       same 10,938 flops anew by location. As in 1.2, chains 3 and 7 hold 1,368
       flops and do not invert and the other six hold 1,367 and invert, but the
       order within a chain is that of the 1.3 placement." The shift of the 1.3
       chains and the chain check on the routed block were not run.
     - global placement log and sign-off timing of mode ``shift``, read
   * - R8
     - The FIFO's two gated ports in one cycle at 833 ps. A write and a read in
       one cycle never use one slot (P8). When the FIFO was empty, the slot
       written in t is read in t+1, which relies on the write edge at ``wclk``
       and the read edge at ``rclk`` one period apart, less the difference
       between the two gated clocks.
     - The gate rules passed 16 of 16, with both ports used in one cycle in 20
       to 122 cycles of each run and never on one slot. At SS the two FIFO gate
       enables meet setup by +242.2 ps and the FIFO's pins by +84.6 ps (from
       the parser), and at FF they hold by +100.6 and +22.6 ps. All ten SRAM
       clock pins, the FIFO's two among them, arrive between 243.0 and 256.2 ps
       at SS.
     - No fault. The macro's view has no timing arc from ``wclk`` to ``rclk``,
       so the time from a write to a read of the same slot is not checked by
       any report, in 1.3 as in 1.2. Against 833 ps the spread of about 13 ps
       at the SRAM clock pins is small.
     - ``make fast-gate-rules``, path and clock reports read
   * - R9
     - The sustained rate with the latency. The RTL and its cycles are those of
       1.2, so the rate in cycles must be 1.2's, and every count takes 833 ps a
       cycle.
     - ``workload`` gives ``sustained_pct`` 99.69 with 1,255 entries in 10,071
       cycles from the pair-list header to the first force word, against at
       least 85 and the 99.69 of 1.2 in the sign-off records. ``cycles
       +conflict_free`` issues 64 entries in 512 cycles and gives 543 cycles
       from the header to the drain's first word, 452 ns at 833 ps against 543
       ns at 1.0 GHz. The sign-off's timing and power run measured no rate, and
       its goals check left that goal open.
     - No fault in the rate. Wording fault, minor. "the twelve lane stages"
       should read "the eleven register stages of a lane, with the reducer and
       the partial sums in stage 12" (section Lane pipeline, ``LANE_LATENCY``
       of 11). The section should quote the two counts above.
     - ``make fast-bench`` runs ``workload`` and ``cycles``
   * - R10
     - The port budgets against the release 1.3 limits and 1.0's split of the
       period. The limits bound ``in_data`` and ``in_valid`` (375 ps in),
       ``in_ready`` (417 ps out), ``force_data`` and ``force_valid`` (333 ps
       out) and ``force_ready`` (417 ps in) in mode ``func``. The budgets of
       ``rst_n``, ``scan_in`` and ``scan_out`` (417 ps) and of ``scan_en`` (167
       ps) are set by the constraints alone.
     - The constraints of both modes carry the same figures. 45%, 50% and 40%
       of 833 ps are 374.9, 416.5 and 333.2 ps, and 20% is 166.6 ps, so every
       budget is 1.0's share rounded to the picosecond. At SS ``force_ready``
       into the scatter's queue count is the worst input at +60.7 ps, and
       ``in_valid`` and ``in_data`` meet the parser by +81.2 and +154.8 ps,
       ``scan_in`` by +152.7 ps and ``rst_n`` by +199.7 ps. The outputs meet by
       +118.6 ps (``in_ready``), +198.1 ps (``force_data``), +239.8 ps
       (``force_valid``) and +105.7 ps (``scan_out``). At FF the inputs hold by
       +13.2 ps and the outputs by +40.5 ps.
     - No fault in the budgets. Figure fault, minor. The plan's parser bullet
       gives ``in_valid`` and ``in_data`` +60.7 ps, which is ``force_ready``'s
       slack. Proposed text: "``in_valid`` and ``in_data`` with 375 ps of input
       delay meet their flops by +81.2 and +154.8 ps. The parser's worst path,
       +40.1 ps, is the sequencer's idle and ready flags into the skid. The
       tightest input is ``force_ready``, +60.7 ps into the scatter." Section
       Ports and budgets says that the ``force_ready`` tree fits in "the 500 ps
       left after its budget". Proposed addition: "In release 1.3 416 ps are
       left, and the tree meets them by +60.7 ps at SS (run 18)."
     - release 1.3 limits and constraints, SS and FF path reports, read
   * - R11
     - The stage budget at 833 ps. The plan takes 30 ps of uncertainty, about
       42 ps of setup and 65 to 80 ps of clock-to-output under the 5% late
       derate, and finds about 650 ps of logic and wire, against about 840 ps
       at 1.0 GHz.
     - (833 - 30 - 42) / 1.05 less 65 to 80 ps gives 645 to 660 ps, so "about
       650" holds. The same sum at 1,000 ps gives 804 to 819 ps, not 840, and
       the shorter period costs about 159 ps of logic (167 / 1.05), not 190. In
       run 18's five worst setup paths the capturing flops' setup is 13.7 to
       32.7 ps (24.0 ps on the worst), and clock reconvergence returns 9.6 to
       26.5 ps. The report prints only the last two cells of each path, whose
       delays are 22.5 to 39.8 ps (full adder, majority, XOR and XNOR cells),
       so a level's cost was checked only in part and the launching
       clock-to-output not at all.
     - Figure fault, minor. Proposed text: "about 650 ps of logic and wire,
       where the same sum gives about 810 ps at 1.0 GHz." The section Lane
       pipeline should say that its 840 ps, 70 ps a level and SS budgets are
       the estimates of release 1.0. Its stage 7 entry is a 41-bit add in the
       RTL, as the plan's table has it, not 32 bits. The design is not
       affected, since run 18 meets every stage.
     - SS path report read, the sums above worked
   * - R12
     - Whether each figure of the plan's stage table and bullets measures the
       work that its row names. A stage's figure is its worst endpoint from any
       start.
     - The baseline paragraph's figures (-148.2, -23.9, -14.1 and -7.4 ps by
       group, -128.9, -120.4 and -37.5 ps for the scatter, reducer and parser,
       and +46.5, +99.6 and +206.9 ps on the stall path) match the baseline
       reports. All 24 lane figures and both reducer figures of the table match
       the SS path report of run 18 and the baseline, as do the scatter (+10.5
       ps), the stall, SRAM and placement figures (+13.3 ps) and the synthesis
       counts (51,280 cells with 10.2% SLVT for 1.0 ns, 53,648 with 15.9% for
       833 ps). In stage 1 the worst paths start at the sequencer, whose step
       register gives ``a`` and ``b`` (+41.2 and +27.0 ps), and the endpoints
       whose worst path starts at the cluster buffer's i and j registers have
       +538.8 and +572.9 ps. In stage 4 the figures are the stall copies into
       the re-read registers (+476.3 and +385.3 ps). In stage 5 lane 0's +194.5
       ps is ``scan_in`` into the first flop of a chain, and lane 1's +475.9 ps
       comes from stage 4. The table pins meet by +106.1 and +113.5 ps, worst
       from the parser's table writes, and the table word reaches stage 5 with
       +503.3 and +489.0 ps.
     - Wording fault, minor. The figures are right, but the rows of stages 4
       and 5 and the bullet on the i-cluster broadcast describe other paths.
       Proposed note under the table: "A stage's figure is its worst endpoint
       from any start. Stages 4 and 5 are set by the stall copies into the
       re-read registers and by ``scan_in``. The table pins meet 833 ps by
       +106.1 and +113.5 ps, and the table word reaches stage 5 with +503.3 and
       +489.0 ps." Proposed bullet: "i-cluster broadcast. The select by ``a``
       and ``b`` from the sequencer's step register into both lanes' stage 1
       meets by +41.2 and +27.0 ps, and the paths from the i and j cluster
       registers by at least as much."
     - SS path report and baseline, read
   * - R13
     - Power, and the figures of run 18 that the plan leaves to the run
       records.
     - The runs table holds runs 01 to 17, with no record of run 18. The
       sign-off's timing and power run on the candidate gives 72.97 mW on the
       workload at TT against the goal of 79 mW (45.34 mW in the SRAMs, 5.37 mW
       in the clock tree), with the workload clocked at 0.834 ns. 60.95 mW
       times 1.2 is 73.1 mW, as the plan says. The same run gives setup +15.8
       ps at SS on the scatter's add, where the flow's report gives +7.5 ps,
       and hold +31.3 ps at SS and +10.0 ps at FF. Its verdict is FAIL because
       it ran timing and power alone, and its goals check found no rate and no
       die area. The routed block has 66,294 cells (taps, fill, decap and SRAMs
       aside), 22.4% of them SLVT, counted from its final DEF.
     - Figure fault, minor. "Run 18's figure is in the run records" is not
       supported. Proposed text: "Sign-off timing and power on run 18 gives
       72.97 mW on the workload at TT, setup +15.8 ps at SS and hold +10.0 ps
       at FF." Run 18 should be recorded before the plan cites it, and section
       Size needs the 1.3 counts.
     - sign-off report and runs table read, cells counted in the final DEF
   * - R14
     - The clock tree at 833 ps. The stall distribution, SRAM hold and the port
       budgets rest on it, and its targets of 350 ps of insertion and 80 ps of
       skew hold at every corner.
     - Run 18's clock reports give an insertion delay with the late derate of
       231.9 to 260.3 ps at SS, 176.8 to 198.1 ps at TT and 146.1 to 165.1 ps
       at FF, the SRAM clock pins at 243.0 to 256.2 ps at SS, and a skew of
       62.5, 45.8 and 38.4 ps (27.0, 20.3 and 18.1 ps without derates). All
       pass.
     - No fault in the design. Wording fault, minor. Section Clock tree ends at
       run 16, and the plan quotes nothing of the 1.3 tree. Proposed: a
       paragraph for release 1.3 with the figures above.
     - clock reports of run 18 at SS, TT and FF, read
   * - R15
     - The plan's claim that "the locked bench, model, cases and rule checks
       hold as they stand".
     - The 1.3 bench runs the rule file as ``lp/tb.patch`` changed it for 1.2,
       with the bank rules on the testbench's clock. The locked file binds them
       to the accumulator macro's clock pin, which 1.2 and 1.3 gate, and it is
       on the pending list for that reason. ``fast/bench.mk`` keeps
       ``fast-bench-locked-rules`` as a listed miss.
     - Wording fault, minor. Proposed text: "the bench, model and cases of 1.2
       and its rule checks, with the bank rules on the testbench clock as in
       1.2, hold as they stand. The locked rule file still fails on gated
       macros and stays on the pending list." The locked rules were not run.
     - ``fast/bench.mk`` and the pending list, read
   * - R16
     - Documents that the plan leaves at 1.2.
     - The Rennesa-NBE interface, section Ports, gives ``clk`` as the core
       clock at 1.0 GHz in mode ``func``. The Rennesa-NBE integration notes
       have no section on 1.3 and give the block at 1.0 GHz with the 1.0 port
       budgets.
     - Wording fault, minor. Proposed text for the interface: "core clock, 1.0
       GHz in mode ``func`` up to release 1.2 and 1.2 GHz from release 1.3, 100
       MHz in mode ``shift``". The integration notes need a section on release
       1.3 with its budgets before hand-off.
     - interface and integration notes, read

The following were not checked. No equivalence run compared the 1.3 netlist
with the RTL, and no simulation of the 1.3 netlist was made, so the claim of
bit-exact results at the ports rests on the unchanged RTL, the bench runs and
static timing. The four-state runs, the check of unknown values after reset,
the ``held_read`` fault of ``make fast-gate-rules-fault``, the held-read
mutants, the locked rules, the shift of the 1.3 chains, static IR, DRC, LVS,
the hand-off views and a whole sign-off of the candidate were not run. Every
timing, clock and power figure above was read from the reports of run 18,
its baseline and the sign-off's timing and power run, and none was made
again. The pins, their order and place, the die area and the places of the
nine SRAMs were compared in the final DEFs of the routed 1.2 and 1.3 blocks
and are identical.

The proposed wording of R2, R3, R5, R6, R7 and R9 to R15 was applied to the
specification, and the text of R16 to the interface, in commit a4dda7a,
together with this table. R1 and R4 found nothing to change, and R8 is a
weakness that stays listed. Commit 49409b9 then changed two sentences of
the plan that no row names: the routed setup figure, which now quotes both
the flow's report and the sign-off's, and the sentence on the tags in the
case of a lane stage added. The
integration notes' section on release 1.3 follows the routed block, and the
checks that this review did not run are items of ``make signoff`` for
release 1.3.

Release 1.4 floorplan
---------------------

The plan of release 1.4 (commit e15008a, the Rennesa-NBE specification's
section Area of release 1.4 and the change list entry 1.4) was read against
the specification's sections Memories, Clock tree, SRAM clock gating, Speed
grade of release 1.3, Ports and budgets, Floorplan, Power grid and layers and
Scan, the Rennesa-NBE interface and the Rennesa-NBE integration notes,
separately from its writing. The plan puts the 1.3 netlist at 833 ps in a die
of at most 37,672 um2 with the SRAMs placed anew. Each hazard was worked as a
concrete case on the 1.4 floorplan as its scripts build it (``flow/compact``
with the configuration files that it includes, ``flow/pdn.tcl`` and both
clock trunk scripts, the floorplan DEF with macros, pins, rows, taps and grid
but no cell, and the macro placement log). Each case was then held against
the routed 1.3 block: its final and global-route DEFs and route guides, its
path reports at SS and FF, placement summary and congestion reports, its
global-route, clock-tree, clock, stall and SRAM margin logs, the area and
route budget of 1.3 (``make compact-area-budget``), the run record "Runs 18
and 19: release 1.3, 1.2 GHz" and the runs table. The RTL of the scatter, the
lane and the sequencer was read where a case needed its registers. The
sign-off output of release 1.3 is not in the build, so its IR figures come
from the run record.

Read-only scripts in a scratch folder parsed the DEFs and LEFs for rows,
endcaps and taps per row segment, blockages, pin places and pitches, the SRAM
pins by the gap that they face, cells and hold buffers by region, hold
buffers traced back from each SRAM input, and Manhattan distances between
registers and gates. The layout database reader checked the points where the
clock scripts put the trunk buffers and the table gates against the rows and
blockages of the floorplan DEF. The power-source script counted the feed
points of both DEFs, and the 1.4 and 1.3 synthesis netlists were compared
byte for byte. No layout stage, make target, bench or sign-off command was
run, and no 1.4 timing, IR or congestion figure exists yet. Where a row
scales a 1.3 figure to 1.4, it calls the result an estimate.

The outline holds. The die is 37,665.8 um2, the rows of both bank channels
and both slots end in endcaps, and both table clock gates fall on legal rows.
One fault touches the layout: the clock trunk's second buffer falls on the
joint of ``u_jacc1`` and ``u_jacc2``, where there is no row (A17). The other
faults are in the plan's figures and wording, and each fix gives the proposed
text. The specification has not been changed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 28 22 18

   * - id
     - hazard and case
     - seen
     - verdict and fix
     - run or check
   * - A1
     - The outline against the area goal. The plan derives the die from 37,672
       um2 at 1.4:1, with a core height on the 2.16 um grid, the 2.16 um margin
       and the widest core of whole sites, and keeps the 1.3 netlist.
     - The ideal die for 37,672 um2 at 1.4:1 is 164.04 um high, a core of
       159.72 um, between 73 and 74 steps of 2.16 um. A core of 157.68 um would
       give a die of 232.524 x 162.000 um (1.435:1), and 159.84 um gives
       229.446 x 164.160 um (37,665.8 um2, 1.398:1), 85.0% of the 1.0 die. The
       floorplan DEF has this die, a core from (2.160, 2.160) to (227.286,
       162.000) um and 592 rows of 0.27 um. The macro log gives 23,184 um2 of
       cells and macros, which is 64.4% of this core and 54.6% of the 1.0 core.
       The 1.4 synthesis netlist in the build is byte-identical to the 1.3 one.
       4.82 mm2 over 128 engines is 37,656 um2, while 37,672 um2 is 85% of
       44,320.2 um2, and 128 dies of 37,665.8 um2 take 4.821 mm2.
     - No fault in the outline. Figure fault, minor. The opening paragraph and
       the reason of the change list entry give 4.82 mm2 for 128 engines, which
       leaves 37,656 um2, not 37,672. Proposed text: "a die of the family
       leaves each of its 128 engines at most 85% of the 1.0 die area, 37,672
       um2 (4.822 mm2 for the 128)". Wording, minor. "74 rows of 2.16 um"
       should read "74 steps of 2.16 um (592 rows)". "The pins and their order
       ... are those of 1.3" should read "the pins, their edges, layers and
       order", since the places of the pins change.
     - outline worked from ``flow/compact/outline.tcl``, floorplan DEF and
       macro log read, the two synthesis netlists compared. ``make
       compact-lef-check`` on the first layout, not yet run
   * - A2
     - The SRAM places and the pin order against the plan's table. Two 84 um
       macros do not fit one above the other in the core, and each pin edge
       needs rows in front of it.
     - The macro log places ``u_coord0`` (MY) at (2.160, 78.000) um and
       ``u_coord1`` (R0) at (194.036, 78.000) um in the north corners,
       ``u_pairfifo`` (R0) at (110.538, 128.400) um, and along the south edge
       from x = 42.444 um ``u_table0`` R0, ``u_jacc0`` MY, ``u_jacc1`` R0,
       ``u_jacc2`` MY, ``u_jacc3`` R0 and ``u_table1`` MY, as the table has
       them. The eight 84 um macros take 166.82 um of the 225.126 um, and two
       of them, 168 um, exceed the 159.84 um core height. The pins keep the 1.0
       order on their 1.0 edges. The coordinate SRAMs' pins run from 78.0 to
       162.0 um, so the lowest 71 read-data pins of each face the slot beside
       the corner column and not the middle above the south row (A19).
     - No fault in the places or the order. Wording, minor. Proposed text for
       the coordinate SRAMs' row: "the middle, and below 88 um the slot beside
       the corner column".
     - macro log, floorplan DEF and SRAM LEFs read
   * - A3
     - Where the area goes. The plan's table and sums rest on the area budget
       of the routed 1.3 block and carry its density into the 1.4 core.
     - Every figure of the table matches the area budget. The named parts of
       the 1,844 um2 add up to 1,895 um2, and the ties (+9.7 um2), resizing
       (+32.9 um2) and the 1,030 cells of synthesis that repair removed (-94.6
       um2) close the sum. The 1.4 floorplan DEF has 1,285,460 sites of rows
       (18,742 um2) and 4,331 tap cells (3,362 endcaps and 969 taps, 126.3 um2)
       against 5,450 (158.9 um2) in 1.3, so the routed 1.3 cells would fill
       53.6% of the 1.4 rows, against the plan's 53.7%. By cell centre between
       the macro edges and below their top, the final 1.3 DEF puts 583.6, 793.0
       and 635.8 um2 of cells in its three channels, with 213, 816 and 284 hold
       buffers, and 828.5 and 797.6 um2 in the rows under the corner SRAMs,
       35.3 x 89.0 um each (26.4% and 25.4%). The 1.4 rows under each corner
       SRAM are 38.2 x 73.7 um.
     - No fault in the budget. Wording, minor. Proposed text: "Of the 1,844 um2
       that the flow added, the scan twins take 797, repair 505, hold buffers
       447, the tree 97, port buffers 49 and ties 10. Resizing adds 33, and the
       1,030 cells of synthesis that repair removed give back 95." The channel
       figures and the 26% come from the final DEF and from no report, so the
       plan should say how they were measured. "(35 x 74 um)" should read "(35
       x 89 um in 1.3, 38 x 74 um in 1.4)".
     - area budget and final 1.3 DEF read, rows and taps of the floorplan DEF
       counted
   * - A4
     - The routing budget and the plan's claim that routing is far from its
       supply, with the FIFO's edge and the force port's channel as the first
       places to overflow.
     - The figures by layer and region match the route budget. Of its five
       tightest windows of 5 um, the four beside the FIFO give 39, 37, 37 and
       36% over M2 to M7 and 55, 57, 49 and 39% on M4, and three of them have
       no macro or port pin within 5 um. The fifth, 36%, lies at the force
       pins. The 1.3 global-route log ends with two gcell edges on M6 over
       their derated capacity, with free tracks left (M6 1 / 0 / 2 in its final
       report), and the congestion report keeps both, at the FIFO's east and
       west edges (x = 127.1 to 127.7 and 119.1 to 119.7 um, y = 153.3 to 155.6
       um). The incremental route after the repair that follows the global
       route left three markers at the same edges.
     - Wording fault, minor. The claim holds for the block, not beside the
       FIFO, where the 1.3 route already ended over capacity. Proposed text:
       "The 1.3 global route ends with two gcell edges on M6 over their derated
       capacity, both at the FIFO's edges, and the tightest windows of 5 um lie
       beside the FIFO at 36 to 39% over M2 to M7 (55 and 57% on M4 in the two
       tightest)." The first global route of 1.4 must end with no gcell edge
       over capacity within 10 um of the FIFO.
     - route budget, global-route log and congestion reports of 1.3 read.
       ``make compact-groute`` with its congestion report, and
       ``scripts/route_budget.py`` on the 1.4 guides, not yet run
   * - A5
     - Taps in the bank channels. A row with no tap within 25 um breaks the
       well rule, and the plan relies on the endcaps at both ends of each
       channel row.
     - The floorplan DEF cuts the 592 rows into 1,681 segments, with 3,362
       endcaps and 969 taps, all ``TAPCELL_ASAP7_75t_L`` (class WELLTAP). In
       the west bank channel 319 segments run from x = 81.918 to 94.014 um and
       in the east one 319 from 135.486 to 147.582 um, at y = 2.16 to 88.29 um.
       Each has an endcap at both ends, so no site lies more than 5.94 um from
       a tap. The segments are 12.096 um long (224 sites) and leave 11.880 um
       between the endcaps. The joints have no rows, since their halo blockages
       abut at 61.164, 114.750 and 168.336 um.
     - No fault in the taps. Figure, minor. 12.146 um is the width between the
       halos. Proposed text for the table: "16.146 um, with rows of 12.096 um,
       11.880 um of them between the endcaps".
     - floorplan DEF read. ``make compact-check-floorplan`` and ``signoff run
       --early`` on the placed database, not yet run
   * - A6
     - Taps and widths of the slots beside the corner columns. The plan gives
       both slots 7.034 um with 3.034 um of rows.
     - The west slot lies between ``u_coord0`` (x = 35.410 um) and ``u_table0``
       (42.444 um), 7.034 um wide, and the east one between ``u_table1``
       (187.056 um) and ``u_coord1`` (194.036 um), 6.980 um wide. The south row
       is centred on 114.723 um, and its start, 42.417 um, is rounded up to the
       site at 42.444 um. The DEF gives 46 rows in each slot (y = 75.87 to
       88.29 um), 2.970 um long in the west (37.422 to 40.392 um) and 2.916 um
       in the east (189.108 to 192.024 um), with 2.754 and 2.700 um between the
       endcaps. All 92 segments have both endcaps.
     - No fault in the taps. Figure fault, minor. The two slots differ by one
       site. Proposed text for the table: "beside each corner column, 7.034 um
       in the west and 6.980 um in the east, with 46 rows of 2.970 and 2.916 um
       between 75.9 and 88.3 um (2.754 and 2.700 um between the endcaps)".
     - floorplan DEF and macro log read, the row's place worked from
       ``flow/compact/macros.tcl``
   * - A7
     - Pins, hold buffers and cells per bank channel. Each channel faces two
       bank pin edges and half of the force port, and the plan keeps a floor of
       10 um of rows "for a pair of bank pin edges at 70% density".
     - Each bank has 267 signal pins (``rd_out`` 128, ``wd_in`` 128,
       ``addr_in`` 8, ``we_in``, ``ce_in`` and ``clk``), so 534 bank pins and
       65 force pins face each channel. In the final 1.3 DEF 291 of the 5,211
       hold buffers lie on paths into SRAM inputs (``u_coord0`` 115,
       ``u_coord1`` 127, ``u_pairfifo`` 23, ``u_jacc0`` 16, ``u_jacc3`` 6,
       ``u_jacc1`` 4, ``u_jacc2`` and the tables none). Of the 816 hold buffers
       in the channel of the force port, 519 feed logic, 282 scan inputs, 11
       flop data inputs and 4 SRAM pins. Counting buffers with the unit that
       they connect to, the scatter and the bank wrapper took 164 um2 beside
       ``u_jacc0`` and 150 um2 beside ``u_jacc3``, and 740 um2 in the channel
       of the force port, with two banks and the whole force port, besides 36
       um2 of the reducer. Two banks and half of the rest give an estimate of
       about 550 um2 for a 1.4 channel, 54% of its 1,016 um2 of rows (12.096 x
       84 um). At 70% density 793 um2 needs 13.5 um of rows and 584 um2 needs
       9.9 um.
     - No fault in the channel width, on this estimate. Wording fault, minor.
       The hold buffers of the 1.3 channels sit on the scatter's logic and scan
       paths, not at the SRAM pins. The floor's reason does not hold as
       written, since the only 1.3 channel with a pair of bank pin edges held
       793 um2, which needs 13.5 um of rows at 70%. Proposed text: "Beside each
       bank the 1.3 block placed 150 to 165 um2 of the scatter, and the channel
       of the force port held 740 um2 with two banks and the whole force port,
       so a 1.4 channel is expected to hold about 550 um2, 9.4 um of rows at
       70% density." The first placement must show at most 700 um2 of cells
       (70% of the rows) and the count of hold buffers in each bank channel,
       with the force port's output register split between the two.
     - final 1.3 DEF and SRAM LEFs read, hold buffers traced from each SRAM
       input. ``make compact-place-report``, not yet run. It gives cells by
       unit, so a count per channel needs an addition to that report
   * - A8
     - The 514 inbound pins on the shorter north edge and the crowding round
       the FIFO.
     - The DEF places each group's 257 pins on M5 tracks at 0.2767 and 0.2769
       um on average, 0.240 or 0.288 um apart (5 or 6 tracks of 0.048 um), from
       x = 37.548 to 108.396 um and from 121.020 to 191.916 um. In the 1.3
       block an ``in_data`` pin reaches its first flop over a median of 17.7 um
       (52.8 um at most, ``in_data[0]`` to ``[2]`` at the west end), and the
       parser's 1,137 flops lie within 31 um of the north edge. The FIFO's 210
       pins face west at x = 110.538 um from 128.5 to 160.2 um. The band
       between the corner SRAMs and above the south row is 158.6 x 73.8 um in
       1.4 against 176.4 x 88.9 um in 1.3 (75% of the area), and the rows
       between ``u_coord0`` and the FIFO above its base are 71.1 x 35.6 um
       against 80.0 x 35.6 um. The 1.3 band used 19% of its supply.
     - No fault in the pins. Weakness. The parser, the FIFO's write side, the
       sequencer and the cluster buffer keep their cells in three quarters of
       the band's area, so the 1.3 demand would take an estimated 25% of the
       band, and more beside the FIFO, where 1.3 already ended over capacity
       (A4). The plan gives no 1.4 figure there. The first global route must
       show no gcell edge over capacity round the FIFO, with its tightest
       windows of 5 um reported against 1.3's 39%, and the parser's input paths
       must meet setup at SS (1.3: +81.2 ps for ``in_valid``, +154.8 ps for
       ``in_data``).
     - floorplan DEF and macro log read, 1.3 input paths traced in its final
       DEF. ``make compact-groute``, the route budget on the 1.4 guides and
       ``make compact-path-report``, not yet run
   * - A9
     - The i-cluster broadcast at 833 ps. The cluster buffer's i and j
       registers and the sequencer's step register (``issue_a``, ``issue_b``)
       feed stage 1 of both lanes.
     - At SS in 1.3 the step register meets lane 0 and lane 1 stage 1 by +41.2
       and +27.0 ps, and the cluster buffer's registers meet them by +538.8 and
       +572.9 ps. The sequencer meets the scatter by +29.9 ps. In the final 1.3
       DEF the step register stands at (116.8, 122.0) um, and the 67 flops
       named ``*_s1`` in lane 0 and in lane 1 lie within 74.9 and 60.9 um of
       it. The cluster buffer's 1,545 flops centre on (127.4, 124.6) um. In 1.4
       the coordinate SRAMs' pin edges stand 158.6 um apart against 176.4 um,
       and the core is 17.8 um narrower and 15.1 um lower.
     - No fault. The same relative places give shorter wires. Weakness, minor.
       The plan places lane 0's table stages under ``u_coord0`` and is silent
       on stage 1, whose select from the step register is the tightest path
       between two units at SS (+27.0 ps, then the sequencer into the scatter
       at +29.9 ps). The first layout must show both positive at SS at
       placement and after routing.
     - 1.3 SS path report and final DEF read. ``make compact-place-report`` and
       ``make compact-path-report``, not yet run
   * - A10
     - The read-add-write wires at 833 ps. A bank's ``rd_out`` is registered in
       t+1, added to the delta in t+2 and written to ``wd_in`` in t+3, and the
       delta comes from the lanes' partial sums.
     - At SS in 1.3 the add meets by +10.5 ps in the flow's report
       (``u_scatter.add_delta[201]`` to ``write_sum[238]``, bank 1) and by
       +15.8 ps at sign-off. The bank outputs reach the capture registers with
       +481.0 to +498.9 ps, writes and addresses reach the banks with +64.9
       (``u_jacc1`` ``addr_in[6]`` from ``write_valid[1]``), +109.7, +135.0 and
       +235.6 ps, and lane stage 11 reaches the scatter with +46.2 ps. Each
       bank's ``rd_out`` pins run from 0.05 to 36.6 um above its base and
       ``wd_in`` from 39.2 to 75.8 um, so a bit's read-add-write spans about 39
       um of height in any place. The RTL feeds the deltas of banks L and L+2
       from ``partial_sum[L]``, so each lane's sums reach both 1.4 channels,
       whose centres stand 53.6 um apart (1.3: 57.4 um from one channel to the
       next). Bank 1 moves from the middle channel to the west one and bank 2
       to the east one. The drain carries each bank's word to both halves of
       the output register, and from ``u_jacc0`` the far half lies about 62 um
       away in 1.4, against 47 um to the channel of the force port in 1.3.
     - No fault. The RAW stays inside its bank's channel, and the sums cross no
       farther than in 1.3. The drain's path to the far half of the output
       register grows by about 14 um. The first layout must show the scatter's
       add positive at SS at placement (1.3: +13.3 ps placed) and after
       routing, and the drain into the output register positive at SS.
     - 1.3 SS path report, final DEF, SRAM LEF and ``nbe_j_scatter.sv`` read.
       ``make compact-place-report`` and ``make compact-path-report``, not yet
       run
   * - A11
     - ``force_ready`` across two channels. In 1.0 order the force pins now
       split with ``force_valid`` at the east end of the west channel and
       ``force_ready`` at the west end of the east one. ``force_ready`` drives
       the output register's load and the queue count.
     - The DEF places ``force_ready`` at x = 135.564 um and ``force_valid`` at
       93.948 um. The output register's bits for ``force_data[63:0]`` sit with
       their pins in the west channel, 42 to 54 um from ``force_ready``. In 1.3
       the 130 force pins lay within 15.84 um (115.692 to 131.532 um) and the
       121 ``head_word`` flops between x = 116.4 and 130.4 um. ``force_ready``
       met the scatter by +60.7 ps (``queue_count[1]``, the worst input) and
       the scatter's clock-gate enables that it reaches (9 endpoints) by +156.3
       ps.
     - Weakness, not named in the plan. The split gives ``force_ready``'s tree
       about 54 um more reach, to the west half of the output register. On the
       1.3 figures the clock-gate enables have the margin for it, and the queue
       count stays beside the pin. The first layout must show ``force_ready``
       into the scatter and into its clock gates positive at SS.
     - 1.3 SS path report and final DEF read, floorplan DEF pins read. ``make
       compact-path-report``, not yet run
   * - A12
     - The stall distribution's reach. The decision in the scatter sets three
       copies, which gate the unit clock gates and the SRAM clock gate enables
       and select the re-read addresses.
     - 1.3 stall reports: decision +93.1, +320.7 and +442.6 ps at SS, TT and FF
       with hold of +155.2, +100.8 and +70.1 ps, distribution +123.6, +325.5
       and +432.0 ps with hold of +105.7, +66.4 and +34.4 ps, SRAM gate enables
       +123.6, +336.9 and +456.4 ps. In the final 1.3 DEF the copies stand
       beside the sequencer, ``stall_core`` at (102.1, 110.8) um and
       ``stall_lane[0]`` and ``[1]`` at (100.6, 140.3) and (105.1, 140.0) um,
       218 to 249 um from the farthest held flop. The worst distribution path,
       ``stall_lane[1]`` to ``u_table1``'s gate enable, spans 136.8 um. With
       the 1.4 gate places (A16), copies moved with the FIFO would lie 132.7 um
       from ``u_table1``'s gate and 164 um from ``u_coord1``'s (172.6 um in
       1.3). Over the south middle at (114.7, 90) um they would lie 79 um from
       either table gate and 148 um from the coordinate gates. No point of the
       1.4 core lies more than about 200 um from there.
     - No fault in the reach, which is no longer than in 1.3 for either place.
       Figure fault, minor. The plan puts the decision over the south middle
       and quotes about 240 and 260 um, which no report gives and which a place
       in the south middle cannot reach in this core. The distribution ends at
       gate enables and SRAM pins, not at the held registers. Proposed text:
       "The placer sets where the stall registers stand. In 1.3 they stood
       beside the sequencer, and the worst distribution path, to the enable of
       ``u_table1``'s gate, spanned 137 um. In 1.4 no SRAM gate enable lies
       farther from that place." The first layout must show the decision and
       the distribution positive at SS, TT and FF, with the SRAM gate enables
       as a class of their own.
     - stall logs at SS, TT and FF and final 1.3 DEF read, gate places worked
       from the clock script. ``make compact-stall-slack``, not yet run
   * - A13
     - Static IR at the SRAM figures of 1.2 GHz in less area. The plan quotes
       18% more current density, the 1.3 drop of 0.33% and 336 VDD and 294 VSS
       feed points on 42 M7 straps per net.
     - The run record of runs 18 and 19 gives 0.29% on VDD and 0.33% on VSS at
       72.97 mW at TT, with the SRAMs at 6.0, 3.6 and 1.8 mW (the release 1.3
       limits). The run record "Run 07: supply grid for the pair FIFO" puts the
       worst 1.0 drop of both nets on ``u_pairfifo``. The power-source script
       on the 1.4 floorplan DEF gives 42 M7 straps per net, 336 VDD points in 8
       rows (y = 5.4 to 156.6 um) and 294 VSS points in 7 rows (16.2 to 145.8
       um). The top VSS row crosses the FIFO (128.4 to 162.0 um) 16.2 um below
       its top, where in 1.3 two VSS rows crossed it and the upper one (167.4
       um) lay 9.7 um below its top. 44,320 over 37,666 um2 gives 1.18 times
       the current density, and each VSS point carries 1.22 times the current
       of 1.3's (360 over 294).
     - No fault in the figures. Weakness. The plan's argument leaves out that
       VSS loses its top row of feed points over the FIFO, the place of the
       worst drop in 1.0. The margin of 0.33% against 1% is wide, but the
       figure must come from the analysis. Proposed addition: "VSS has one row
       of feed points fewer, so its nearest M8 strap lies 16.2 um below the
       FIFO's top (9.7 um in 1.0)." The first layout must show the static drop
       under 1% on both nets, with the place of the worst VSS drop.
     - run records and release 1.3 limits read, feed points counted on both
       DEFs. ``make compact-power-sources`` and the sign-off's IR check on the
       first layout, not yet run
   * - A14
     - The SRAM power figures that the IR and power analyses use.
     - Section Memories gives 5, 3 and 1.5 mW at an access a cycle with no
       clock named. The release 1.0 limits use these figures, and the release
       1.3 and 1.4 limits use 6.0, 3.6 and 1.8 mW, the same energy at 1.2 GHz.
       Section Power grid and layers counts the SRAMs "at their specified power
       of one access every cycle".
     - Wording fault, minor. Proposed column heading "power at an access a
       cycle, 1.0 GHz" and a sentence under the table: "From release 1.3 the
       clock is 1.2 GHz, and static IR and power count the SRAMs at 6.0, 3.6
       and 1.8 mW, the same energy an access."
     - specification and limits of 1.0, 1.3 and 1.4 read
   * - A15
     - Hold at FF on shorter wires. The same netlist on shorter wires has less
       wire delay on its short paths, and the hold buffers at SRAM inputs are
       placed beside the pins.
     - At FF the 1.3 block holds by +9.7 ps in the flow's report
       (``u_cluster.i_next[238]`` scan input) and +10.0 ps at sign-off. The
       SRAM inputs hold by +14.9 ps (``u_inbound.head_data[79]`` into
       ``wd_in[79]`` of ``u_coord0``), ``u_coord1`` +16.8, ``u_jacc0`` +17.5,
       ``u_jacc3`` +21.2, ``u_jacc1`` and ``u_jacc2`` +21.5, ``u_pairfifo``
       +22.6, and the tables +29.2 and +50.7 ps, and the SRAM margin report
       closes hold down to 0.771 of the derated clock-to-output. The flow
       repairs hold to a margin of 10 ps. Of the 5,211 hold buffers 1,567 feed
       scan inputs, 1,479 flop data inputs, 1,846 logic and 291 SRAM inputs,
       and 28 feed both flops and logic.
     - No fault. Shorter wires lower the hold slack before repair, and the
       repair adds buffers until the margin of 10 ps is met, so the count may
       grow while the slack stays near +10 ps. The 447 um2 of 1.3 are 2.4% of
       the 1.4 rows. The first layout must show hold at FF positive at
       sign-off, with the count and area of hold buffers and those on SRAM
       input paths by macro, against 1.3's 5,211, 447 um2 and 291.
     - 1.3 FF path report, SRAM margin log and final DEF read. ``make
       compact-sram-margin`` and ``make compact-path-report``, not yet run
   * - A16
     - Insertion and skew to the moved SRAM clock pins and gates. The clock
       script puts each gate at x = xMin - 2.2 um - its width for a pin edge on
       the west, or xMax + 2.2 um on the east, at the pin's height. The table
       gates now stand in the slots.
     - The ``ICGx2`` gate (1.026 um) of ``u_table0`` lands at (39.218, 85.605)
       um, on the site at 39.204 um of row 309 (y = 85.59 um, a slot row from
       37.422 to 40.392 um), and ends at 40.230 um, before the endcap at 40.284
       um and 0.2 um clear of the halo. The gate of ``u_table1`` lands at
       189.256 um, on the site at 189.270 um of the east slot's row 309, and
       ends at 190.296 um. The bank gates fall at 82.08, 92.80, 135.67 and
       146.39 um in the channels, the coordinate gates at 37.61 and 190.81 um
       and the FIFO gates at 107.31 um on the north rows, all between endcaps.
       1.3 clock reports: insertion 231.9 to 260.3, 176.8 to 198.1 and 146.1 to
       165.1 ps at SS, TT and FF, skew 62.5, 45.8 and 38.4 ps, SRAM pins 243.0
       to 256.2 ps at SS. The farthest gates (``u_coord0`` and ``u_coord1``)
       lie 150 um from the middle of the core at 88.3 um, against 173 um from
       the 1.3 trunk's end.
     - No fault. Both table gates fall on legal rows in the slots, and no gate
       lies farther from the trunk than in 1.3. The first layout must show
       insertion at most 350 ps and skew at most 80 ps at every corner, with
       the SRAM pins inside the spread of the registers (1.3: 243.0 to 256.2 ps
       at SS).
     - gate places worked from ``flow/lp/clock_trunk.tcl`` and checked against
       the floorplan DEF, 1.3 clock logs read. ``make
       compact-clock-report-cts`` and ``make compact-clock-report``, not yet
       run
   * - A17
     - The clock trunk. Section Clock tree and the plan take the trunk from the
       west pin to the middle of the core, at the pin's height.
     - The pins put ``clk`` at y = 74.99 um on the west edge, under
       ``u_coord0`` and below the top of the south row (86.16 um, halos to
       88.16 um). ``flow/clock_trunk.tcl`` puts its first buffer at (4.160,
       74.790) um on row 269 and its second at the middle of the core,
       (114.696, 74.790) um. That point and the buffer's far end (115.884 um)
       lie in the halo blockages of ``u_jacc1`` and ``u_jacc2``, on their
       joint, where the DEF has no row. The first row at that x is at 88.29 um.
       In 1.3 the pin stood at 90.10 um, above the south row, and the second
       buffer at (123.714, 89.370) um on a row.
     - Fault. As the script builds it, the trunk's second buffer lands off the
       rows, so the clock step's legaliser must move it at least 13.5 um or the
       step stops. Fix: end the trunk at the middle of the core on the first
       row above the south row's halos, and have the script stop when a trunk
       buffer falls outside the rows. Proposed text: "The clock pin stands at
       75 um, below the top of the south row, where the middle of the core is
       the joint of ``u_jacc1`` and ``u_jacc2``. The trunk's second buffer
       therefore stands at the middle of the core on the first row above the
       south row, (114.7, 88.3) um." The first layout's clock log must show
       both trunk buffers at their places with no move.
     - floorplan DEF read, the points checked against its rows and blockages.
       ``make compact-cts`` and ``make compact-clock-report-cts``, not yet run
   * - A18
     - Scan chains in the new placement. Eight chains of the 10,938 flops are
       stitched by location after the first global placement.
     - The stitcher sorts the flops by height and cuts bands that end at
       floor((k + 1) x 10,938 / 8), so chains 3 and 7 take 1,368 flops and the
       other six 1,367 in any placement, as in 1.2 and 1.3. Each chain runs
       east through the upper half of its band and back west. In 1.4 the 16
       scan pins run from 4.04 to 65.92 um on the west edge under ``u_coord0``
       (1.3: 4.51 to 80.59 um), and the lowest bands cross the south row, which
       leaves rows only in the channels, the slots and under the corner SRAMs.
       In 1.3, 1,567 hold buffers fed scan inputs, and the worst hold at FF
       (+9.7 ps) is a scan input.
     - No fault. Wording, minor. The plan and section Scan are silent on 1.4.
       Proposed text for section Scan: "Release 1.4 chains the same 10,938
       flops anew by location on its own placement. The lengths and inversions
       are those of 1.2 and 1.3, since the bands are cut by count." The first
       layout must show the chain file with these lengths and the shift check
       passing.
     - ``flow/scan_stitch.tcl`` read, lengths worked. ``make
       compact-scan-shift``, not yet run
   * - A19
     - Facing pin edges across a slot. The table's top pins and the corner
       SRAM's lowest pins face each other across the 7 um slot.
     - 18 pins of ``u_table0`` (``wd_in[127:121]``, ``addr_in[7:0]``,
       ``we_in``, ``ce_in`` and ``clk``, 76.2 to 85.7 um in the core, 73.9 to
       83.6 um above the macro's base) face 71 read-data pins of ``u_coord0``
       (``rd_out[70:0]``, 78.1 to 88.1 um) across the west slot, and the same
       counts face each other in the east slot. Both macros block M1 to M4, so
       these 89 wires leave through the slot's 7.0 um, about 195 M3 and 146 M5
       tracks wide, north to the rows above 88.3 um or up to M5 and M6. The
       other 249 pins of each table face the rows under the corner SRAM. The
       parser writes the tables (138 pins each, +106.1 and +113.5 ps at SS in
       1.3) from the north band, so those wires come down over the corner SRAM
       or through the slot.
     - No fault in the places. Weakness. The slots are the only narrow gaps
       between two pin edges, and the plan gives them no routing figure.
       Wording, minor. Proposed text for the slot row: "18 pins of the table
       (the top seven write-data bits, address, enables and clock) and the
       corner SRAM's lowest 71 read-data pins face each other across the gap
       between 76 and 88 um." The first global route must show no gcell edge
       over capacity in either slot, and the table write paths must meet setup
       at SS.
     - SRAM LEFs and floorplan DEF read. ``make compact-groute`` with its
       congestion report, the route budget on the 1.4 guides and ``make
       compact-path-report``, not yet run
   * - A20
     - The force pins and the bank channels. Each channel holds two bank pin
       edges and 65 force pins on 12.1 um of rows.
     - The DEF places the 65 force pins of each channel from 81.996 to 93.948
       um and from 135.564 to 147.516 um at 0.1867 um, 0.144 or 0.192 um apart
       (3 or 4 tracks). In 1.3 the 130 force pins lay at 0.123 um, 0.096 um
       apart at the closest (2 tracks), in one channel. Each 1.4 channel holds
       534 bank pins and 65 force pins on 12.1 um of rows, where the 1.3
       channel of the force port held 534 and 130 on 16.0 um. That channel used
       25% of its supply over M2 to M7 (M3 36%, M5 31%), and the same demand in
       a channel of 12.1 um would take an estimated 33% (M3 47%, M5 41%). An
       earlier iteration of the 1.3 route marked one gcell over capacity at
       ``u_jacc3``'s pin edge (170.4, 68.4 um).
     - No fault. The force pins are less crowded than in 1.3. Weakness. The
       bank channels are a quarter narrower, and the plan names them as a first
       place to overflow with no 1.4 figure. The first global route must show
       no gcell edge over capacity in either bank channel.
     - route budget and congestion reports of 1.3 and floorplan DEF read.
       ``make compact-groute`` and the route budget on the 1.4 guides, not yet
       run
   * - A21
     - Subsection What may change. Cells that the flow adds "change only where
       a report of 1.4 gives a cause".
     - The flow adds and sizes those cells itself in every run. The settings of
       1.3 (repair margins of 0 ps for setup and 10 ps for hold, the tree's
       buffers up to ``BUFx8`` and its 40 ps bound) come through the included
       configuration files unchanged.
     - Wording fault, minor. Proposed text: "The flow's settings for repair,
       hold and the tree are those of 1.3. A setting is changed only where a
       report of 1.4 gives the cause, and the change is recorded with its area
       and timing. No setting is changed for all cells at once."
     - ``flow/compact/config.mk`` and the files that it includes read
   * - A22
     - Documents and sections that the plan leaves at 1.3.
     - Section Clock tree gives a trunk from the pin to the middle of the core
       (A17), section Floorplan the 20 um channels of 1.0 and section Power
       grid and layers 360 feed points per net. The Rennesa-NBE integration
       notes give the 1.0 die, the 1.0 pin places (force pins from 115.680 to
       131.544 um), 45 M7 straps per net and M8 rows for k = 0 to 7 on both
       nets, and have no section on release 1.4. The Rennesa-NBE interface
       gives no outline and needs no change.
     - Wording fault, minor. Those sections should give release 1.4's figures
       or point to section Area of release 1.4. The integration notes need a
       section on release 1.4 (outline, pin places, 42 straps per net, VSS M8
       rows for k = 0 to 6) before hand-off.
     - specification, interface and integration notes read

The following were not done. No stage of the 1.4 layout was built and none of
the checks in the last column was run, so every verdict on timing,
congestion, clock, IR and hold rests on the 1.3 reports and the 1.4
floorplan DEF. The estimates in A7, A8 and A20 scale 1.3 figures by area or
width and are not results. The routes through the slots and over the corner
SRAMs were not estimated, and the place of the worst 1.3 IR drop was not
read. The bench was not run, since the 1.4 netlist is byte-identical to the
1.3 one, and ``signoff run --early`` was not run on the floorplan. The
hand-off views of 1.4 do not exist yet.

The proposed text of A1 to A7, A12 to A14, A17 to A19 and A21 was applied to
the specification in commit 44d56bd, after this table. The trunk fix of A17
is ``flow/compact/clock_trunk.tcl`` (commit d934911), which moves the
trunk's second buffer to the first row above the south row and stops when a
trunk buffer lies off the rows. For A22, sections Floorplan, Clock tree and
Power grid and layers point to the 1.4 section (commits 44d56bd and 4d80cc2),
and the integration notes have a section Release 1.4. A8 to A11, A15, A16
and A20 ask for nothing in the text.

The first layouts then gave the figures that the table asks for (runs 20 to
22, record "Runs 20 to 23: release 1.4, 85% of the 1.0 die area"):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - rows
     - figure asked for
     - run 22, unless another run is named
   * - A1, A2
     - the abstract's pins and outline
     - ``make compact-lef-check`` passes: 665 pins in the 1.0 order, edges,
       layers and shape sizes, 37,665.9 um2
   * - A4, A8
     - no gcell edge over capacity within 10 um of the FIFO
     - run 20 had 72 edges over the derated capacity in the FIFO's column;
       with a soft blockage 10 um round the FIFO, none lies within 10 um of
       it
   * - A5, A7, A20
     - at most 700 um2 of cells per bank channel, the hold buffers there,
       no overflow in the channels
     - 561 and 576 um2 of cells (55.0% and 56.4% of the rows), 618 and 564
       hold buffers. 11 gcell edges stay over the derated capacity, by one
       track each with free tracks, where M6 leaves the west channel over
       ``u_jacc1``; the detailed route ends with no violation. The force
       port's register was not counted by channel
   * - A9, A10, A11
     - broadcast, RAW add, drain, ``force_ready`` positive at SS
     - the worst setup path at SS is the broadcast from the sequencer's
       step register into lane 0's stage 1, +27.4 ps at sign-off; the
       drain's read of ``u_jacc1`` sets the SRAM margin (x1.665);
       ``force_ready`` sets the worst setup path at TT and FF (+147.9 and
       +198.1 ps) and inputs meet setup at SS by +62.6 ps
   * - A12
     - both stall halves positive at SS, TT and FF
     - decision setup +93.6, +310.2 and +430.3 ps, distribution setup
       +152.4, +347.5 and +452.2 ps, SRAM gate enables +214.1, +405.6 and
       +510.2 ps, every hold positive
   * - A13
     - static drop under 1%, with the worst VSS spot
     - 0.41% on VDD and 0.32% on VSS; the worst VSS drop lies at (93.3,
       74.0) um in the west bank channel, not at the FIFO
   * - A15
     - hold at FF positive, with the hold buffers
     - +8.7 ps at FF; 5,379 hold buffers of 455 um2 (1.3: 5,211 and 447)
   * - A16, A17
     - the trunk buffers at their places, insertion and skew within limits
     - the trunk's second buffer at (114.264, 88.290) um, 0.432 um west of
       where the script put it; insertion 223.2 to 252.9 ps at SS with the
       SRAM pins at 236.0 to 249.5 ps, skew 62.4, 44.5 and 36.5 ps
   * - A18
     - chain lengths and the shift check
     - chains 3 and 7 hold 1,368 flops and the other six 1,367; ``make
       compact-scan-shift`` passes 8 of 8
   * - A19
     - no overflow in the slots, table writes positive at SS
     - no gcell edge over capacity in either slot; register to SRAM input
       meets setup at SS by +97.3 ps, at ``u_table0``'s write data

Release 1.5 spare cells
-----------------------

The plan of release 1.5 (commit 3cc9e2d, the Rennesa-NBE specification's
section Spare cells) was read against the sections Scatter, stall and drain,
SRAM clock gating, Speed grade of release 1.3 and Area of release 1.4,
separately from its writing, and held against the routed 1.5 block (run 24)
and the record "Runs 24 to 26: release 1.5, spare cells for metal-only ECOs".
Three late fixes were worked through the plan on run 24. The first adds a
term to the scatter's bank-conflict check, the second a sticky status bit in
a free bit of the drain's last word, and the third an enable in front of a
clock gate. For each fix the
cells of the logic were found by name in the final DEF, and the nearest
spare of each kind that it needs was taken from the spare list by Manhattan
distance between centres. The fix was then made in the timer's memory on
the routed database with its parasitics, under the constraints of 1.3, for
setup at SS and hold at FF. The timer estimates the nets that a fix changes
from their placement, and the database was not written. Each detour was
also priced by the reach derivation (``make spare-reach``) at the same
distance.

The stall, path, clock and SRAM margin reports of run 24, its global-route
log and congestion report, the spare inventory and spare list, the scan
shift run, the tree builder's logs, the sign-off's report with its power
and IR tables, and the placements of runs 22 and 24 were read. Clock
arrivals at all 11,034 sinks were read from the timer at SS, TT and FF. The
RTL of the scatter, the lane and the SRAM wrappers and the synthesis
netlist were read where a case needed them. No layout stage, bench or
sign-off run was made.

The plan holds for the three fixes. Each can be made in metal only on run
24, and each kept setup at SS and hold at FF positive in the trials. The
faults are in the plan's budgets, which rest on the 1.4 figures and on the
stall report's classes. Run 24's stall decision has 26.1 ps less slack than
1.4's, and the SRAM gate enables have less slack than the plan gives them.
The specification has not been changed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 28 22 18

   * - id
     - hazard and case
     - seen
     - verdict and fix
     - run or check
   * - N1
     - Fix 1, one more term in the bank-conflict check. A single-bit
       condition is ORed into the stall decision after the bank-address
       check, so that one spare gate stands in series with the decision.
     - The decision ends in one OA21 (``remap11444`` at 96.85, 118.94 um),
       which drives the D pins of ``u_scatter.stall_core``,
       ``stall_lane[0]`` and ``stall_lane[1]`` over 12.8 fF. Its cone holds
       373 cells between x 86.5 and 101.0 um and y 102.5 and 124.9 um, fed
       by 132 registers. Group 052 has its OA21 1.13 um from that gate, its
       OR2 1.38 um, NAND2 1.49 um, AO21 1.76 um and AND2 6.72 um away. The
       OR2 placed behind the OA21 takes the decision at SS from +67.5 to
       +38.1 ps at ``stall_lane[1]`` and from +93.4 to +64.4 ps at
       ``stall_core``, 29.4 ps for a detour that the derivation prices at
       26.7 ps. The OR2 of group 084, 11.15 um away, leaves +35.1 ps. Hold
       at FF rises from +86.1 to +100.0 ps.
     - Confirmed. The fix cuts the OA21's output net and takes the OR2's
       inputs off their tie, in metal only, and it keeps more than the 30%
       of the slack that the plan holds back.
     - final DEF, spare list and stall reports of run 24, fix made in the
       timer at SS and FF. The new term's own path was not timed
   * - N2
     - Fix 1, one more bit in a bank's address compare. The compare of
       ``capture_addr`` with the next tag's ``j`` gains a bit, an XNOR2
       beside the other bits and an AND2 in series with the compare.
     - On the worst path the compare leaves through an OR4
       (``u_scatter._08596_`` at 92.26, 116.51 um). Group 052's AND2 is 8.9
       um from it and its XNOR2 8.6 um. With the AND2 in series and the
       XNOR2 fed from registers off the path, the decision ends at +32.6 ps
       at SS (34.9 ps, priced at 41.7 ps). When the XNOR2 takes its bit
       from the select output that the path itself uses
       (``u_scatter._03252_``, six loads), the added wire slows that net's
       inverter by 17.2 ps and the path ends at +7.9 ps (59.6 ps, priced at
       62.7 ps for two gates). Group 051's gates, 11.0 and 11.8 um away,
       give +5.1 ps. Hold at FF stays +86.1 ps, and the new bit's path holds
       by +124.7 ps. Four banks need four compare cells and four AND-type
       gates, which groups 052 and 084 hold. A new 8-bit address compare
       needs 32 compare cells, and the three groups within 15 um of the
       decision logic hold six.
     - Weakness. The bit can be added in metal only, but at +7.9 ps the fix
       keeps less than the plan's 30% (20 ps), and the result depends on
       which net the new bit taps. A new address compare is not a
       metal-only fix.
     - as N1. The other three banks were not timed
   * - N3
     - The reach budget. The plan takes 65 ps, 1.4's stall decision slack of
       +93.6 ps less 30%, and from it one gate at 20 um or two gates at
       about 7 um.
     - Run 24's decision meets SS by +67.5 ps (TT +293.7, FF +415.3 ps),
       26.1 ps less than 1.4. The same rule leaves 47.3 ps, which the
       derivation prices as one gate at 11.5 um and two gates at 0.5 um.
       Two gates at 20 um (86.6 ps) exceed the decision's slack by 19.1 ps.
       The distribution's worst path is now +99.7 ps (``u_jacc1``'s
       address), so two gates at 20 um leave it 13.1 ps. At 65 ps the
       derivation gives two gates 9.5 um.
     - Fault. The budget rests on 1.4, and the 20 um reach does not hold
       for the decision on run 24. Proposed text: "On run 24 the stall
       decision meets SS by +67.5 ps. With 30% kept for the ECO's repair and
       the spread between timers, 47 ps remain, which buy one spare gate at
       11 um and no second gate in series. Groups 052, 084 and 051 serve the
       decision logic. A fix that needs two gates in series on the decision
       path needs the restructuring of an RTL change." Figure fault, minor.
       "two gates at about 7 um" should read "two gates at 9.5 um".
     - stall reports of run 24 at SS, TT and FF, the derivation's model at
       47.3 and 65 ps
   * - N4
     - The plan's premise that the control paths which late fixes touch
       have more slack than the block's worst path, "+27.4 ps at SS in 1.4,
       a lane multiplier".
     - The worst 1.4 path at sign-off is the i-cluster broadcast from the
       sequencer's step register into lane 0's stage 1, not a multiplier. On
       run 24 the worst path is the scatter's read-add-write add,
       ``u_scatter.add_old[160]`` to ``write_sum[199]``, +4.8 ps at SS at
       sign-off and +0.0 ps in the flow's path report. The read-add-write
       valid bits, addresses and write data are control that a fix may
       touch.
     - Fault. Proposed text: "The block's worst path on run 24 is the
       scatter's read-add-write add, +4.8 ps at SS, and a fix inside that
       pipeline needs an RTL change. The stall decision has +67.5 ps, the
       distribution +99.7 ps and the worst path into an SRAM gate's enable
       +95.6 ps."
     - sign-off report and SS path report of run 24, record "Runs 20 to 23:
       release 1.4, 85% of the 1.0 die area"
   * - N5
     - The reach model. The derivation prices every spare as a NAND2x1 at a
       20 ps input slew, with twice the distance in wire and the tapped
       driver's extra load.
     - Against the timer on run 24 it gave 26.7 against 29.4 ps (OR2x2 at
       1.4 um, N1), 41.7 against 34.9 ps (AND2x2 at 8.9 um, N2), 62.7
       against 59.6 ps (two gates, N2), 46.1 against 35.0 ps (AND2x2 at 11.0
       um, N8), 43.3 against 37.5 ps (AO21x1 at 9.7 um, N8), 53.8 against
       37.6 ps (AND2x2 at 14.8 um, N8) and 34.0 against 32.4 ps (AND2x2 at
       5.1 um, N9). The model does not see the delay that a tap adds to the
       tapped net's own path when that net lies on the path (17.2 ps in N2).
     - Confirmed as a planning figure, within 16 ps above and 3 ps below the
       timer. A fix is still timed on its own before it is made.
     - the derivation's model at the trial distances, trials N1, N2, N8 and
       N9
   * - N6
     - Fix 2, a sticky status bit in ``force_data[125]`` of word 1,023, with
       the timing of bit 126 (section Saturation report). It needs a flag
       set by its condition and cleared at the read of word 1,023, its copy
       at that read, and an output bit loaded with the head.
     - Bit 126's flops stand at (139.40, 68.45) um (``saturation_seen``),
       (139.02, 49.00) um (``saturation_report``) and (144.53, 32.53) um
       (``head_saturated``, on the output register's gated clock, whose
       enable ``u_scatter._02513_`` is ``force_ready`` or not
       ``force_valid``). Pin ``force_data[125]`` at (147.13, 0.04) um is
       held by a tie cell of the logic. A group holds one flop, so the bit
       takes the flops of groups 024, 017 and 010, 3.40, 2.97 and 9.07 um
       from their bit 126 counterparts and 18.6 and 18.7 um from each other.
       Group 024 gives two NAND2 and the AO21 (set, clear and reset), group
       017 the AND2, two NAND2 and the AO22 (capture and reset), and group
       010 the AND2, two INV, the AO22 (the recirculating load that a flop
       on the free clock needs) and the BUFx4, 38.5 um from the pin. Bit
       126's flop is 35.3 um from its pin. Reset is a NAND2 with the
       scatter's reset net from ``u_reset.rst[4]``. At SS the three D pins
       meet setup by +164.2, +152.6 and +145.7 ps and the port by +318.0 ps
       (bit 126 +248.0 ps). The tap on the load enable costs the
       ``force_ready`` input path 2.8 ps (``queue_count[1]`` from +56.8 to
       +54.0 ps), and the tap on the head's last bit costs
       ``head_saturated`` 22.9 ps. At FF they hold by +45.9, +53.1 and +31.6
       ps and the port by +36.7 ps.
     - Confirmed. The three D pins are cut from their ties and the port from
       its tie cell, with SI, SE and CLK kept, in metal only. Taking bit 125
       as the AND of the copy with the head's bit 120 would save one flop
       but make bit 125 a gate output, unlike bit 126.
     - final DEF and spare list of run 24, fix made in the timer at SS and
       FF. The 1.1 set term stood in for the new condition, and the logic
       was not simulated
   * - N7
     - The mix. The plan sizes a group from the 1.1 bit, five flops and
       about 15 gates, and gives a group one flop and one AO22.
     - The 1.1 bit needs five flops and three AO22 (the copy, the output
       load and the recirculating load), so it draws on at least three
       groups in the scatter and one group a lane. N6 worked because groups
       010, 017 and 024 stand in one column of the east bank channel beside
       the 1.1 flops. The nearest spare flops to the output register lie
       9.2, 17.5 and 19.7 um away. The 1.4 synthesis holds 10,938 flops,
       10,755 AO and OA cells (12,284 with AOI and OAI), 4,036 AND and OR
       cells, 11,145 inverters, 6,796 XOR and XNOR cells, 5,006 full adders
       and 2,171 NAND and NOR cells.
     - Weakness. The kit suits one small fix a group, and the plan's
       example does not follow from it. Proposed text: "A group holds the
       gates of one small fix and one flop, so a fix that adds n registers
       takes n groups." Figure fault, minor. "10,935 flops", "9,300 AND-OR
       and OR-AND cells" and "3,700 AND and OR cells" should read 10,938,
       about 10,800 and about 4,000.
     - synthesis netlist counted by cell name, spare list of run 24
   * - N8
     - Fix 3, an enable added in front of an SRAM gate's enable through a
       spare AND2 or AO21, on the tightest gate, ``u_jacc1``'s at (93.12,
       86.00) um.
     - The worst path into that enable starts at the reducer's flush state
       and meets SS by +95.6 ps. The stall report's class of SRAM gate
       enables (+247.6 ps) times the paths from the stall registers only.
       The enable net also feeds the macro's ``ce_in``, so the AND2 drives
       the gate's enable alone. The nearest AND2 is group 033's, 11.04 um
       away (its AO21 9.69 um), since the window over ``u_jacc1`` keeps
       spares out. The enable's setup at SS falls to +60.6 ps with the AND2
       and to +58.1 ps with the AO21x1. Hold at FF through the existing
       enable rises from +142.0 to +157.5 ps, and through the new input,
       fed from a scatter register, it is +78.4 ps. ``u_jacc3``'s gate
       (group 035's AND2, 11.42 um) goes from +114.0 to +73.3 ps and
       ``u_coord0``'s (group 066's AND2, 14.77 um) from +141.5 to +103.9 ps.
       In 1.4 the bank gates' enables met SS by +112.0 to +137.8 ps in the
       flow's report, against the plan's +214.1 ps.
     - Confirmed for the fix, in metal only. Fault in the budget. Proposed
       text: "The SRAM gate enables are budgeted from the worst path into
       each enable from any start, +95.6 ps at ``u_jacc1``'s gate on run
       24."
     - path and stall reports of runs 22 and 24, fix made in the timer at
       SS and FF
   * - N9
     - Fix 3 on a lane stage. The plan puts an enable added to a lane stage
       into the existing gate's enable.
     - A lane has one gate (``g_lane[k].u_lane.u_clock_gate``) for all its
       held stages, and both lanes, the sequencer, the cluster buffer, the
       reducer and the scatter hold together on the stall copies. An AND2
       in front of lane 0's gate (group 030, 5.1 um) takes its enable at SS
       from +305.3 to +272.9 ps and hold at FF from +202.6 to +216.4 ps, but
       it holds lane 0 alone. Holding all six gates takes six AND-type gates
       from groups 030, 037, 043, 044 and 084, 2.2 to 13.1 um from the
       gates, two of them from group 044.
     - Weakness. The plan names a per-stage gate that the block does not
       have. Proposed text: "A lane's stages share one gate. A condition
       that must hold the front end goes into the stall decision, and an
       enable on one lane's gate alone breaks the rule that the held units
       hold together."
     - RTL of the lane and the scatter, final DEF of run 24, fix made in the
       timer
   * - N10
     - The spare flop's clock and scan. It takes ``clk`` before the tree and
       ``scan_en`` on SE, and it joins a chain ahead of a chain flop near
       it.
     - Each spare flop has a leaf of the tree, and the inventory passes on
       clock and SE. The chains hold 1,378 flops each and none inverts, and
       the scan shift run of run 24 passes 8 of 8. Hops reach 25.70 um, and
       the spare flops' scan inputs hold at FF by +13.5 ps. A register that
       stands behind a gate needs a recirculating AO22 and an INV on the
       free clock (N6 used group 010's). The flop has QN only, and N6 took
       the bit's true value from QN by storing its complement.
     - Confirmed. Wording fault, minor. Section Scan is silent on 1.5.
       Proposed text: "Release 1.5 splices the 86 spare flops into the
       chains of 1.4, so that each of the eight chains holds 1,378 flops and
       none inverts."
     - spare inventory, chain file, scan shift run and FF path report of
       run 24
   * - N11
     - Insertion and skew with the 86 spare flops as sinks. The record reads
       the wider skew as the spare flops' earlier arrival.
     - Skew is 78.0 ps at SS against the 80 ps limit (1.4 62.4 ps), 56.7 ps
       at TT and 46.3 ps at FF. Among the 10,948 other sinks of the same
       tree it is 76.4, 56.6 and 46.3 ps. The earliest spare arrival at SS
       is 200.6 ps against 202.2 ps for the others, and at FF the earliest
       sink is a lane flop (``g_lane[0].u_lane.cutoff_copy[25]``). The
       latest arrival at SS rose from 252.9 to 278.6 ps, at
       ``u_inbound.head_data[330]``. The tree holds 847 buffers against 796
       in 1.4.
     - Weakness. The block keeps 2.0 ps of the skew limit at SS, and the
       spare flops account for 1.6 ps of the 15.6 ps rise. The record's
       statement that a spare flop is the earliest arrival at every corner
       does not hold at FF. The cause of the later latest arrival should be
       found before release.
     - clock reports of run 24, arrivals of all sinks read from the timer
       at three corners, tree builder's logs of runs 22 and 24
   * - N12
     - Power of the spares. The plan estimates 0.1 mW at TT for 86 clock
       pins and their leaf wiring.
     - The sign-off gives 73.95 mW for run 24 on the workload at TT,
       against 73.47 mW for 1.4 and the goal of 79 mW. Its instance table gives the
       spares 0.131 mW, of which 0.129 mW in the flops' clock pins and 1.7
       uW of leakage, before the tree's 51 further buffers.
     - Weakness. The flops' clock pins alone exceed the estimate, and the
       block draws 0.48 mW more. The plan should give the measured figure,
       with the tree's share once its growth is understood (N11).
     - sign-off report and power instance table of run 24
   * - N13
     - Static drop with the spare groups in the rows.
     - The sign-off gives 0.33% on VDD (2.30 mV at a leaf clock buffer at
       189.5, 19.7 um) and 0.30% on VSS (2.08 mV at the trunk's second
       buffer), against 0.41% and 0.32% for 1.4 and 1% allowed. The spares
       draw 0.2% of the block's power.
     - Confirmed.
     - sign-off report and IR logs of run 24
   * - N14
     - Congestion where the groups land. No spare may stand in the windows
       of the 1.4 overflow grown by 5 um.
     - No spare overlaps a window. The global route of run 24 ends with 25
       edges over the derated capacity (M6 18, M4 4, M2 3), each by one
       track, against 15 in 1.4. Of these 19 lie in the windows (15 over
       ``u_jacc1``, 4 at the east channel's mouth) and 6 outside them, two
       at ``u_jacc1``'s pin edge below its window and one each at (139.7,
       95.8), (87.8, 96.3), (120.8, 112.3) and (110.0, 134.0) um, the last
       at the FIFO's west edge. Only group 053 stands within 5 um of an edge
       (4.0 um), and no edge carries a spare's net. The detailed route ends
       with no violation. The fix of N8 runs from group 033 at (101.2, 88.7)
       um to ``u_jacc1``'s gate about 3 um above the overflowing M6 edges at
       y 82.7 to 83.2 um. The record names group ``spare_065`` at (128.4,
       96.8) um beside the east mouth, but in run 24 that group stands at
       (188.6, 137.1) um, and the nearest group to that point is 045, 13.1
       um away.
     - Weakness. The groups do not sit on the overflowing edges, but fixes
       at ``u_jacc1``'s pin edge route through the most crowded part of the
       block. Fault in the record, minor. The group that run 24c moved
       should be named as run 24's spare list names it.
     - global-route log, congestion report and spare list of run 24, the
       record's section Cause and fix
   * - N15
     - Tie fanout. The plan holds at most 16 inputs a tie, "15 in
       practice", and says that a TIELOx1 may drive 46.08 fF at SS.
     - In all 86 groups the first tie holds 16 inputs and the second 14, 30
       tied inputs a group. The kit's Liberty gives TIELOx1 no load limit at
       any corner, and 46.08 fF is the limit of other x1 cells. The tie nets
       carry 0.34 to 1.35 fF in the parasitics of run 24.
     - Fault, minor, in the figures. The fanout does no harm. Proposed text:
       "Each group's first tie holds 16 inputs and its second 14. The kit
       gives the tie cell no load limit, and each tie net carries less than
       1.4 fF of wire."
     - final DEF and parasitics of run 24, the kit's Liberty at SS, TT and
       FF
   * - N16
     - The first step of a fix on a spare. Gates, ties and tie nets are
       ``dont_touch``.
     - The layout database refuses to disconnect a pin of a ``dont_touch``
       cell or a pin from a ``dont_touch`` net, so every trial fix had to
       clear the attribute on the spares and tie nets that it used.
     - Weakness. The plan does not say how a fix lifts the attribute.
       Proposed text: "A fix clears ``dont_touch`` on the spares and tie
       nets that it uses and keeps it on every other spare."
     - trials N1, N2, N6, N8 and N9 in the timer
   * - N17
     - The plan's claims on synthesis, placement, count and distribution.
     - The 1.5 synthesis equals the 1.4 one byte for byte. The global
       placements of runs 22 and 24 put the 60,765 cells that both hold at
       the same points, and after detailed placement 54,988 of 59,232 such
       cells had moved, by 0.38 um at the median. The inventory of run 24
       passes with 86 groups, 1,462 cells and 157.99 um2, and no logic cell
       lies farther than 17.95 to 19.22 um from a spare of each kind.
       Groups keep their cells within 1.35 um of their centre, apart from
       groups 052 and 079 at 3.8 and 3.6 um. Each bank channel holds six
       groups, five one above the other and a sixth (076, 077) beside the
       lowest.
     - Confirmed. Wording, minor. "five groups a channel stand one above the
       other" should read "six groups a channel stand in its middle, five
       one above the other and a sixth beside the lowest".
     - synthesis netlists compared, placement DEFs of runs 22 and 24, spare
       inventory and spare list of run 24

The following were not done. No fix was placed or routed, so each detour is
the timer's estimate from the placement, and no route was tried past the
crowded M6 edges. The trial netlists were not simulated or compared with an
RTL change, and the set condition of N6 and the new inputs of N1, N8 and N9
stand in for timing only. The other three banks of N2, the TT corner and
mode ``shift`` were not timed for any fix. The causes of the later clock
arrival (N11) and of the 1,526 further hold buffers that the record gives
were not traced. The sign-off's report of run 24 was read as it stands in
the build, and release 1.5 has no release run yet.

Release 1.6 discard report
--------------------------

The plan of release 1.6 (commit ecfbc60, the Rennesa-NBE specification's
section Discard report with its subsections Registers, Where the flag is
divided, Cases and Gate-level fix) was read against the sections Packets,
Scatter, stall and drain, Saturation report and Spare cells of the
specification and the sections Drain and Reset of the Rennesa-NBE
interface. The RTL change was read as the 1.6 sources that ``make
metal-sources`` builds, and the parser, the drain reader, the output queue
and the head register were followed cycle by cycle for every case of the
plan. The connection list and the list of spares used that ``make
metal-plan`` wrote, the ECO script and the spare list of run 24 were read.

The tapped nets and the composed next states were checked on the 1.5 final
netlist with the plan's own evaluator of the SS Liberty functions, on 4,096
random states of every register and input. The fix was made in the timer's
memory on the routed 1.5 database, with the parasitics of run 24 and the
constraints of mode ``func``, one corner a session: setup at SS and hold at
FF. Each tapped net kept its routed parasitics and took a branch from its
nearest existing pin to the new load, and each new net was a star from its
driver, both at the platform's mean wire (32.3 ohm and 0.173 fF a micron)
over the Manhattan distance. The database was not written. Three
alternatives were timed the same way.

The division of the flag at ``drain_start`` and the three registers of the
parser and the scatter hold, and their gates equal the RTL. The output bit
does not. ``head_last_next`` is the data net of a register behind the output
register's clock gate, so it carries the word being loaded rather than the
register's next state, and the spare flop on the free clock loses bit 125
whenever ``force_ready`` holds a word. The plan must change before the ECO
runs (M1). Every new path and every tapped endpoint met setup at SS and hold
at FF in the trials.

.. list-table::
   :header-rows: 1
   :widths: 5 27 28 22 18

   * - id
     - hazard and case
     - seen
     - verdict and fix
     - run or check
   * - M1
     - ``head_discarded`` on a spare flop with ``clk`` free, its D the AND
       of ``discard_report`` with ``u_scatter._03321_``, the D net of
       ``u_scatter.head_word[120]``. Case: a word held at the port by
       ``force_ready`` low.
     - ``head_word[120]`` is clocked by ``u_scatter.clockgate$_9``, whose
       enable ``u_scatter._02513_`` equals ``force_ready`` or not
       ``force_valid`` (``head_load``) in every sampled state. Its D net
       equals the load value (queue front or fetched word, bit 120) in
       4,096 of 4,096 states and differs from the RTL's next value of bit
       120 in 523, each with ``head_load`` low. With word 1,023 in the
       head from ``d + 2`` and ``force_ready`` low, the load value is
       ``fetch_last``, which is 0 from ``d + 2``, so bit 125 falls after
       the word's first cycle at the port. With word 1,020 to 1,022 held
       and word 1,023 in the queue or fetched, bit 125 rises on the held
       word. The 1.5 review (N6) had given this bit a recirculating load
       for the same reason.
     - Fault, major. The plan's next state is not the RTL's, and the case
       "word 1,023 held at the port" fails at gate level. Proposed fix:
       the RTL loads the bit with the head,
       ``if (head_load) head_discarded <= discard_report && (queue_count
       != 2'd0 ? queue_front[120] : fetch_word[120]);``, and the group
       gives an AND2 (report, ``u_scatter._03321_``), a NOR2
       (``u_scatter._02513_``, QN), an AO21 (``u_scatter._02513_``, the
       AND2, the NOR2) on D and the INV (QN) on the port. Group 010 is
       proposed (see M7). The case table should add a word 1,020 to
       1,022 held while word 1,023 waits behind it.
     - 1.5 final netlist, evaluator of the plan at 4,096 states, RTL of the
       scatter, fix timed at SS and FF (M6, M7)
   * - M2
     - The division at ``drain_start`` and the plan's cases: an unknown
       packet just ahead of and just behind a drain, two drains back to
       back with and without an unknown packet between them, zero payload,
       payload beats that look like headers, ``in_valid`` bubbles, a drain
       with payload, reset in mid-packet, reset in the cycle of the take,
       a header in the first cycle after reset.
     - ``unknown_take`` needs state HEADER and ``drain_start`` state
       BARRIER, so they never meet. A header is taken only in HEADER,
       and a drain header holds the parser from MARKER to BARRIER, so
       every take ahead of the drain precedes ``drain_start`` and every
       take behind it follows. SKIP takes payload beats without the
       header decode, so beats never count. The read of word 1,023 in
       ``d`` gives ``zero_valid`` and ``zero_last`` in ``d + 2``,
       ``drain_busy`` low in ``d + 3`` and the next ``drain_start`` in
       ``d + 3`` at the earliest. Word 1,023 is fetched in ``d + 1`` and
       held by the output register from ``d + 2``. The next drain's
       reader waits on the credit that the held word keeps, so it reads
       at most words 0 to 2 before the word leaves. Each case gives the
       bit that the plan states, apart from the held word of M1.
     - Confirmed for the RTL.
     - RTL of the parser and the scatter, followed by cycle
   * - M3
     - The gates of ``discard_seen``, ``discard_pending`` and
       ``discard_report`` against the RTL, with the QN-only SDFHx1.
     - Each flop stores the register's true value and gives its
       complement on QN, and each user takes QN through an INV or a NOR2,
       so the polarities agree. The composed next states equal the RTL's
       in every sampled state: seen ``(unknown_take | seen & !start) &
       !rst``, pending ``start ? seen : pending``, report ``capture ?
       pending : report``. The AND2 of ``net2859`` and
       ``u_scatter._03569_`` equals ``saturation_capture`` (set in 6
       states). ``u_scatter._05070_`` is zero outside state BARRIER with
       opcode 5, and its role rests on the cut of ``drain_busy``'s next
       state, since it was set in none of the sampled states.
     - Confirmed.
     - evaluator of the plan at 4,096 states, 1.5 final netlist
   * - M4
     - Reset. The plan gives no reset to ``discard_pending``,
       ``discard_report`` and ``head_discarded``, and clears
       ``discard_seen`` through D with ``_0087_``, the QN of
       ``u_reset.rst[0]``.
     - ``_0087_`` is the inverse of the copy that clears the parser's
       ``head_valid``. The reset pipeline gives every copy the same three
       stages, so a ``drain_start`` in the parser's first reset cycle is
       also the scatter's, whose reset takes priority in the drain reader
       and ``drain_busy``. After reset ``force_valid`` is low, so the head
       loads each cycle, ``fetch_last`` is 0 from the second reset cycle,
       and ``head_discarded`` is 0 with ``discard_report`` still unknown,
       in the RTL and in gates, in the plan's form and in that of M1. The
       first drain loads ``discard_pending`` at its start and
       ``discard_report`` at its word 1,023 before that word can reach the
       head.
     - Confirmed.
     - RTL of the parser, scatter and reset pipeline, 1.5 final netlist.
       The reset bench was not run
   * - M5
     - Spares free in 1.5.
     - In groups 080, 061, 043, 077 and 010 every data input stands on its
       own group's tie and no output drives a net, apart from each flop's
       QN on its scan net. No 1.5 fix uses a spare.
     - Confirmed.
     - 1.5 final netlist and spare list
   * - M6
     - The new paths and the port, with the plan's connections and with
       the fix of M1 in group 077.
     - At SS the D pins meet setup by +172.7 ps (seen), +151.8 ps
       (pending), +222.9 ps (report) and +163.6 ps (head, plan) or
       +141.3 ps (head, M1 in 077). ``force_data[125]`` meets its 333 ps
       output delay by +348.8 ps (plan) and +337.7 ps (077), against
       +248.0 ps for bit 126. At FF the D pins hold by +50.8, +37.0 and
       +38.8 ps and head by +71.9 ps (plan) or +37.1 ps (077, from
       ``force_ready``), and the port by +19.7 and +23.2 ps (bit 126
       +55.0 ps). The report wire of 128.9 um loads its INVx2 with 22.8 fF
       and a 119 ps slew, and its path ends at +501.1 ps. Group 024's
       BUFx4 on that wire moves head's D by 0.7 ps. Pending's 39.4 um wire
       ends at +615.6 ps. No slew, load or fanout limit is exceeded.
     - Confirmed. The long wires need no buffer.
     - fix in the timer at SS and FF, mode ``func``
   * - M7
     - The taps' cost to the paths that they already carry.
     - At SS: ``drain_start`` (three branches of 2.3 to 10.1 um) takes
       ``drain_busy`` from +143.4 to +109.2 ps and ``drain_word[0]``, its
       least endpoint, from +87.0 to +60.1 ps. ``u_inbound._1199_`` costs
       14.0 ps (least endpoint +138.0 to +124.0 ps),
       ``u_inbound._1196_`` 8.7 ps (+127.9 to +119.2 ps),
       ``u_inbound._1202_`` 13.9 ps (+370.6 ps). The parser reset net
       takes ``in_ready`` from +122.1 to +110.8 ps and costs at most 17.2
       ps. ``net2859`` costs 15.1 ps (+341.4 ps) and
       ``u_scatter._03569_`` 6.0 ps at ``saturation_report`` (+165.3 ps).
       The tap on ``u_scatter._03321_``, 19.2 um from its nearest pin,
       takes ``head_saturated`` from +188.8 to +149.5 ps. The fix of M1
       taps the load enable too: in group 077 ``queue_count[1]``, the
       ``force_ready`` path, goes from +56.8 to +51.6 ps and
       ``u_scatter.clockgate$_3`` from +123.9 to +114.3 ps. In group 010
       (``_02513_`` 2.9 um, ``_03321_`` 10.1 um away) they end at +53.4
       ps and ``head_saturated`` at +165.0 ps, head's D at +154.5 ps and
       +31.5 ps, and the port at +317.8 and +32.1 ps. No hold slack of a
       tapped endpoint falls at FF.
     - Confirmed. Group 010 costs the scatter's output paths less than
       077 and is proposed for ``head_discarded``.
     - fix in the timer at SS and FF, groups 077 and 010
   * - M8
     - The block's worst paths.
     - The worst setup path stays ``u_scatter.add_old[160]`` to
       ``write_sum[199]``, at +0.0 ps in this timer (+4.8 ps at sign-off),
       in every trial. The worst hold path at FF stays +8.3 ps, a scan
       input in the sequencer.
     - Confirmed. The fix does not touch the read-add-write add.
     - timer at SS and FF, before and after each trial
   * - M9
     - The tap finder. Every tap is found by its function, apart from
       ``head_last_next``, which is taken by name as the register's D net.
     - M1 came in through that tap. The finder's evaluator shows the
       mismatch at once when given the RTL's next state.
     - Weakness. The finder should check ``head_last_next`` against the
       enable form of M1 (load enable and load value), and the gate
       netlist after the ECO should be compared with the 1.6 RTL and run
       on the 1.6 bench, held word case included, before release.
     - ``flow/metal/find_taps.py`` read
   * - M10
     - The documents on bits 125 to 120.
     - The specification's section Saturation report and the interface's
       section Drain still give bits 125 to 120 of every word as zero,
       and the interface has no entry for bit 125. Section Saturation
       report counts word 1,023 as reaching the output register in ``d +
       1`` (its load) and section Where the flag is divided in ``d + 2``
       (the first cycle it is held).
     - Fault, minor. Both sections should give bits 124 to 120 as zero
       and refer bit 125 to section Discard report, and the interface
       should gain a table for bit 125 like that of bit 126. One count of
       ``d`` should be used in both sections.
     - specification and interface read

The following were not done. No bench, equivalence check, gate-level
simulation, layout stage or sign-off was run, and the ECO was not made in
the database. The changed nets are the timer's estimates from placement,
with branches taken from the nearest pin, and no route was tried. Mode
``shift``, the TT corner and hold at SS were not timed, and the scan hops
of the four spare flops were not retimed. The functions were checked on
random states of the 1.5 netlist, which cannot show ``drain_start`` set,
and the cases were followed by hand in the RTL.

The plan was changed as M1 and M10 propose before the ECO ran (commit
0644e1d): ``head_discarded`` loads with the output register, in group 010,
the finder checks the load value and the load enable, and the
specification and the interface name bit 125. M9's checks were then made
on the layout: the final netlist was proved equal to the 1.6 RTL, the
bench with its held-word segments passed on the RTL and, through the
sign-off's gate simulation, on the netlists (run record "Runs 27 to 29").

Release 1.7 base layout
-----------------------

The specification's section Base layout of release 1.7 (commit 9256946)
was read against the routed 1.5 block and the draft 1.7 flow files in the
working tree (``flow/respin/config.mk``, ``spare_clocks.tcl``,
``clock_finish.tcl``, ``flow/spare/spares.tcl``). The clock network was
dumped from ``6_final.odb`` and ``4_cts.odb`` of 1.5 and ``6_final.odb`` of
1.4 by walking from ``clk`` through buffers and clock gates, and the 86
spare flops of 1.5 were matched to the leaves of the 1.4 and 1.5 trees by
Manhattan distance, with and without the limit of two a leaf (nearest
pairs taken first). The tree comparison
(``build/spare/tree``: ``compare.txt``, ``sinks_*.txt``, ``hold_*.txt``),
the hold buffers by master in both final DEFs, the global-route logs and
congestion reports of both releases, the scratch scripts of the plan
(``guides.py``, ``cross.py``, ``mux.py``) and its two scratch global routes
(``base``, ``nom6``) were read, and ``guides.py`` was run again on the 1.5
route guides. The committed ``flow/eco.mk`` and ``flow/eco.tcl``, both
``nbe_func.sdc`` files, the repair procedure in the flow's
``util.tcl``, the platform's list of cells not to use and
``scripts/spare_inventory.py`` were read. The 1.5 build was being rebuilt
while this review ran, so ``5_1_grt.def`` and ``5_4_eco.rpt`` could not be
read and ``mux.py`` was not run again. No 1.7 layout, timing session or
extraction was run.

The plan's reading of the 1.5 tree and of the input-port hold chains is
confirmed, and the ECO's constraints are as the plan says. The spare flop
clocks cannot be joined as planned. Every flop but 333 stands behind one of
397 clock gates, so the ungated tree has only 38 leaves with a flop in 1.4,
which is room for 76 spare flops at two a leaf, while the 1.7 kit makes 172.
Those that do find a leaf are far from it, up to 187 um in the 1.4 tree
(B1, B2). The channel figures are reproduced, but the count that the fixes
are judged on is below the spread of the global route itself, and fix 3
repeats the blockage of run 21a (B9, B11). The spare kit count is wrong in
the plan (B14). The plan must change at B1, B2 and B14 before the first
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 27 28 22 18

   * - id
     - hazard and case
     - seen
     - verdict and fix
     - run or check
   * - B1
     - Room on the ungated leaves. ``spare_clocks.tcl`` takes as a leaf a
       net reached from ``clk`` through buffers alone that loads a flop's
       clock pin, at most two spare flops a leaf, and stops when a flop
       finds no room.
     - 1.5 final tree: 71 such nets, 20 of them with spare flops alone,
       and 51 with the 333 logic flops that no gate covers. The other
       10,605 flops stand behind 397 gates (the two lanes' 2,202 each,
       ``u_sequencer`` 309, ``u_scatter`` 240 and the synthesised gates of
       about 15 flops). 1.4 final tree: 38 leaves, the same 333 flops, 241
       of them at x 80 to 120 um. At two a leaf the 1.4 tree holds 76
       flops, so 10 of the 1.5 spares find no room, and the 1.7 kit (B14)
       makes 172.
     - Fault, major. The join stops on every tree of the 1.4 shape.
       Proposed fix: the spare flops get a clock net of their own, driven
       beside the trunk and built by the tree builder after the main tree
       with the main tree's latency as target, so the main count stays
       that of 1.4. If the join is kept, leaves must include the ungated
       nets that drive clock gates (69 in 1.4, 265 gate pins), with a
       distance limit.
     - 1.7 tree report: ungated leaves, spare flops a leaf, flops left
       without a leaf (0)
   * - B2
     - Distance from a spare flop to its leaf, and the wire that the join
       adds after the tree builder has repaired its clock nets (the post-
       tree hook runs after it).
     - Nearest 1.4 leaf buffer for the 86 spares of 1.5: median 23.3 um,
       maximum 78.9 um, 50 over 20 um, 20 over 40 um. With two a leaf, nearest
       pairs first: median 27.7 um, maximum 187.1 um, 32 over 40 um, the
       far ones in the lanes' regions sent to leaves at x 81 to 92 um, y
       111 to 148 um. At the platform's mean wire (32.3 ohm and 0.173 fF
       a micron) 187 um is 6.0 kohm and 32 fF, about 98 ps of wire delay,
       on a leaf of 5 to 19 sinks. With the gate-driving nets allowed (B1)
       the median falls to 10.6 um and the maximum to 108 um.
     - Fault, major. The join adds unbuffered clock wires of tens of
       microns and shifts every sink of the leaf. Proposed fix: the fix of
       B1. A join that is kept must be limited to about 10 um from a leaf
       pin, or the net repaired for slew after it.
     - 1.7 tree report: skew at SS, largest spare distance, slew at the
       spare clock pins
   * - B3
     - Scan shift hold on a spare's chain hop. A spare joins its chain
       ahead of the nearest flop, which is almost always behind a gate.
     - 1.5 at SS: spare flops late mean 240.7 ps, logic flops 253.8 ps.
       About 20 hold buffers ended at spare flops. A spare on a far leaf
       arrives later than its neighbours instead, so the hop from the
       previous flop needs delay.
     - No fault. The join is made before the repair that follows the tree,
       so the hops are repaired with the rest.
     - 1.7 hold at FF, mode ``shift``: worst spare hop, hold buffers at
       spare SI pins
   * - B4
     - Open spare clock pins from global placement to the tree, and the
       flop left unclocked.
     - The placement repair (setup only) should see the spares' SI and QN
       paths as unclocked and leave them, and the tree builder should not
       count them. Neither was run. ``spare_inventory.py`` checks "every flop's
       clock is on a clock net" on ``6_final.def`` only, and a gated net
       passes it. Whether the timer reports an unclocked flop as an error was
       not checked.
     - Weakness. The inventory should also check that every spare clock is
       on an ungated net and give the distance. Unconstrained endpoints were
       not counted in 1.5.
     - ``make respin-inventory``. The timer's unclocked-flop list at SS after
       the tree must be empty
   * - B5
     - A later metal fix with the tree frozen.
     - A joined flop's clock is in the base and its parasitics. A fix moves
       only M2 to M4, as in 1.6.
     - No fault. The plan's reasons hold for either way of clocking the
       spares in B1.
     - 1.7 sign-off: spare clock nets inside the frozen clock list
   * - B6
     - Cause of the extra input-port hold buffers.
     - From ``sinks_*.txt``: ``tail_data`` late mean 241.8 to 259.6 ps and
       early mean 205.2 to 221.4 ps at SS, ``head_data`` 242.2 to 261.1 ps.
       Hold buffers a bit rose from 1.33 to 2.61 (``tail_data``) and 0.78
       to 1.84 (``head_data``). 1.4 branch ``clkbuf_leaf_0_clk_trunk_1``
       (428 of 512 bits), 1.5 ``clkbuf_2_2`` and ``clkbuf_2_3`` (285 and
       227). Totals 5,379 and 6,905 agree with the DEFs.
     - Confirmed. The shift is 16 to 18 ps at SS, close to the plan's 20 ps.
     - ``compare.txt`` and ``sinks_*.txt`` read
   * - B7
     - The aim of about 1,100 hold buffers at ``u_inbound`` and 5,379 in
       all.
     - The aim assumes the tree builder makes the 1.4 shape again. It split
       ``clk_trunk_1`` at 5,084 sinks and not at 4,998, and the 1.6 RTL adds
       registers under it, so the split is not shown to return. 1.5 placed
       4,596 hold buffers after the tree and 2,284 after global route.
     - Weakness. The aim should be the FIFO registers' arrival (late mean
       at most 242 ps at SS) and the depth table, with the count following.
     - 1.7 tree report: sinks under ``clk_trunk_1``, depth table, FIFO
       late mean; hold buffers at ``u_inbound``
   * - B8
     - The hold cells, and fewer cells in a chain.
     - The platform's list of cells not to use has ``*xp*``, which covers
       HB1xp67 to HB4xp67. The 1.5 chains are BUFx2 and BUFx4 of the R
       threshold (4,407 and 2,498), the slowest the flow allows. Sharing a
       chain ahead of a port's fanout was looked at on bit 5 only, where
       the input buffer has one load, so there is nothing to share.
     - No fault. No cheaper chain was found, and none was tried in the
       timer.
     - not checked beyond bit 5
   * - B9
     - The count that the channel fixes are judged on.
     - 25 edges is the first global route of 1.5. After the repair of that
       stage (2,284 hold and 160 setup buffers) 17 remain, against 15 and 9
       in 1.4. Every edge has free tracks and the router left none in
       either release. The scratch route of 1.5's tree database gave 17.
       With every M6 strap removed it had 122,499 more resources and gave
       43, 27 of them in the north band.
     - Weakness. The count moves by more than the fixes are meant to gain
       when capacity is added, so "lower" and "none" are not measures.
       Proposed fix: judge each fix on the report after the stage's repair,
       by layer and window, and on the router's violations, taking a fix
       only for a change well beyond 10 edges.
     - 1.7 global-route log: edges after repair, by window; router
       violations 0
   * - B10
     - Fix 1 (tree) and fix 2 (first-level muxes beside their banks).
     - ``guides.py`` gives 397 nets with guides in both channels below the
       band, 218 on M6 over the inner pair, as the plan says. The 35 of
       117 muxes were not counted again (``5_1_grt.def`` was missing).
       1.4 had the 1.4 tree and still left 15 edges, 11 of them where M6
       leaves the west channel.
     - No fault for fix 2, which removes a second crossing for each of 35
       bits. Fix 1 cannot be expected to go below the 1.4 figure.
     - ``guides.py`` and ``mux.py`` on the 1.7 guides, before and after fix
       2
   * - B11
     - Fix 3, a soft blockage over the top of ``u_jacc1``'s pin edge.
     - The run record of run 21a: a soft blockage at the channels' tops in
       1.4 gave 36 edges along ``u_jacc1``'s pin edge. The 1.5 edges stand
       at x 95 to 97.5 um, y 54 to 86 um, where cells drive the pins
       sideways, not only at the mouth.
     - Fault, minor. Fix 3 repeats a tried way that made the edge worse.
       Proposed fix: a density limit (a partial placement blockage) over
       the 1.5 keep-out window 90.19 to 102.47 um, 61.69 to 84.80 um, or
       the fix dropped.
     - 1.7 global route with and without the window: edges at the pin edge
   * - B12
     - The ECO's constraints in 1.3 to 1.6.
     - The committed ``flow/eco.mk`` passes ``constraints/nbe_func.sdc``
       (1,000 ps) and ``nbe_shift.sdc`` to every release, while the layout
       reads ``constraints/fast`` (833 ps). ``eco.tcl`` repairs to zero.
       ``5_4_eco.rpt`` of 1.5 was not read.
     - Confirmed. The 1.7 ECO must read ``constraints/fast``.
     - 1.7 ECO report: constraints read, setup at SS before and after
   * - B13
     - A 20 ps setup margin at 833 ps in the repair after placement, after
       the tree and after global route.
     - 20 ps is 2.4 % of the period. In 1.5 the repair after global route
       ran with no setup margin and a 10 ps hold margin. The flow's timer
       and sign-off differed by 4.8 ps on the worst path.
     - No fault. The cost was not estimated. Endpoints between 0 and +20 ps
       were not counted, and the margin also limits hold buffers on paths
       with little setup slack.
     - 1.7 record: area, leakage at TT, setup buffers and resizes, hold
       buffers and the remaining hold slack at FF, against 1.5
   * - B14
     - The 1.7 kit.
     - ``NBE_SPARE_KIT`` in ``flow/respin/config.mk`` holds 18 cells a
       group (1.5: 15). Their tied inputs are 36 (1.5: 30), so three ties at
       16 inputs (1.5: two), 21 cells a group, and 172 spare flops in 86
       groups. The plan gives 20 cells and their ties, and its clock
       section counts 86 spare flops. 1.5 reached 17.95 to 19.22 um.
     - Fault, minor. The count must read 18 cells and three ties, and the
       clock section 172 flops (see B1). The larger groups leave 0.8 um of
       the 20 um reach.
     - ``make respin-inventory``: reach of each kind under 20 um, tie
       fanout at most 16
   * - B15
     - A gate-only fix on the stall decision of run 30. One more condition
       is ORed into ``stall_next`` through a spare AO21, with the scatter's
       not-reset on its second input so that reset still clears the three
       stall registers.
     - The decision ends in ``u_scatter._11186_`` (INVx1, at 100.59,
       111.11 um), whose net ``u_scatter._06252_`` (6.6 fF) loads the D
       pins of ``stall_core``, ``stall_lane[0]`` and ``stall_lane[1]``. At
       SS they meet setup by +109.0, +96.8 and +97.9 ps. Group 052's AO21
       takes B from the inverter over a new net of 10.36 um, A1 from the
       stand-in condition (QN of ``u_sequencer.tag_stage[10][22]``, net
       ``_0546_``, branch of 1.52 um) and A2 from ``_0091_`` (QN of
       ``u_reset.rst[4]``, 0.94 um), and its output joins the decision net
       by a branch of 2.51 um from ``stall_lane[1]``'s D pin. The
       endpoints then meet SS by +70.5, +57.3 and +58.5 ps, so the detour
       costs 39.5 ps. The AO21x1 drives 7.0 fF at a slew of 89.8 ps,
       against 72.9 ps from the inverter. The new condition's own path meets SS by +567.3 ps, and the worst path
       through ``_0546_`` falls from +164.7 to +155.6 ps. At FF the least
       hold slack at the three D pins goes from +56.3 to +50.3 ps
       (``stall_core``), now on the new condition's path, and the existing
       paths through the AO21 rise to +72.1 ps.
     - Confirmed. The fix cuts the inverter's pin from its net and takes
       the AO21's inputs off their tie, in metal only, and keeps 59% of
       the decision's slack.
     - run 30 final database and extraction, fix made in the timer at SS
       and FF. The condition is a stand-in
   * - B16
     - A sticky status bit on a spare flop in ``force_data[124]``, set by
       a condition and cleared by reset. The bit must stay still while
       ``force_ready`` holds a word, so its flop follows the output
       register's gate (the case of M1), with its clock joined to the leaf
       of that gate.
     - Bits 110 to 120, ``head_saturated`` and ``head_discarded`` stand
       on ``u_scatter.clockgate$_9``, whose subtree is one leaf,
       ``clknet_0_u_scatter__01600_`` (a BUFx4, 13 sinks, late arrival
       239.6 to 240.1 ps at SS). Group 017's flop is 7.14 um from the
       nearest sink (``head_word[119]``) and group 010's 10.36 um. With
       group 017 the flop's CLK is cut from its tie and joined there, an
       OA21 on D takes the bit, the condition (stand-in
       ``u_scatter._03255_``, the load value of bit 126, 4.99 um) and the
       not-reset ``net10974`` (7.48 um), and an INVx2 on QN drives A1 and
       the port net, cut from tie cell ``_8082__13`` and reached 52.87 um
       from that cell's pin. At SS the D pin meets setup by +265.6 ps and
       the port by +315.3 ps, at a port slew of 109.5 ps. At FF they hold
       by +48.2 and +35.5 ps. The taps cost
       ``head_saturated`` 3.5 ps (+290.4 ps) and ``drain_taken``, the worst
       path of ``net10974``, 8.9 ps (+158.5 ps). The spare flop's clock
       arrives 0.3 ps after the leaf's latest sink and 1.2 ps after its
       earliest, but the branch delays every sink of the leaf by 2.0 to
       2.4 ps at SS and 1.0 to 1.4 ps at FF. The leaf's launch paths lose
       3.8 ps (+244.2 to +240.4 ps, bit 125 +248.2 to +244.4 ps), and
       hold into the leaf at FF falls from +45.8 to +43.1 ps. Group 010
       moves the leaf by 2.7 to 3.0 ps and gives the port +326.7 ps.
     - Confirmed, in metal only. Weakness, minor. The plan gives the
       joined flop the leaf's arrival plus a short wire and does not say
       that the leaf itself moves. Proposed text: "Its arrival is that of
       the leaf plus a short wire. The branch also delays the leaf's other
       sinks (2.0 to 2.4 ps at SS for 7 um on the output register's leaf
       of run 30), so the fix retimes every register on the leaf." The
       nearest flop to the leaf is taken.
     - run 30 final database and extraction, fix made in the timer at SS
       and FF with groups 017 and 010. The condition is a stand-in, and
       the logic was not simulated
   * - B17
     - The mark on the tied spare flops.
     - In run 30 the gates, ties and tie nets are ``dont_touch`` and the
       172 spare flops are not, as in 1.5. The specification's section
       Spare cells gives the reason, that the tree builder must connect
       a flop's clock pin, which no longer holds when the clock is tied.
       The flops are all still SDFHx1_ASAP7_75t_L on their ties, since a
       tied flop has no timed path for repair to work on, and the
       inventory fails if one changes its cell. The trial of B16 needed
       no change of mark on its flop.
     - Weakness, minor. Only the inventory guards the tied flops.
       Proposed fix: in the tied mode the flops are marked with the
       gates, and a fix clears the mark on the flop that it uses, as the
       specification already asks for the gates.
     - run 30 final database read, ``flow/spare/spares.tcl`` read

The plan was changed before the first 1.7 layout (commit of this section).
For B1 and B2 the spare flops are no longer joined to the ungated tree:
every input of a spare flop, the clock among them, is held by its group's
tie, and the flops stay off the scan chains, so that a fix joins the clock
to a leaf net beside it, gated or free as its register needs. A copy of the
routed 1.5 block with two spare flops' clocks on their ties was run through
the sign-off's ``structure``, ``clocks`` and ``constrained`` checks: the
first two passed, and ``constrained`` failed only at the scan inputs that
the two tied flops still drove on their chains, which the 1.7 flops, off
the chains, do not drive. For B14 the plan gives 18 cells and three ties a
group, 172 flops and 42 tied inputs a group. For B9 and B11 the channel
fixes are judged at the start of detailed routing and by window, and the
blockage fix is dropped. For B7 the hold aim is stated as the FIFO
registers' arrival and the tree's depth. B4 falls away with the join.

B15 and B16 were timed on run 30, the first routed 1.7 block, with its
final database, the flow's extraction and the constraints of mode
``func`` at 833 ps, one corner a session: setup at SS and hold at FF. Each
fix was made in the timer's memory by cutting pins from their ties and
nets and connecting them to the nets of the fix. Every touched net kept its
routed parasitics, a cut driver's wire among them. A tapped net took a
branch from its nearest existing pin, and each new net was a star from its
driver, both at the platform's mean wire (32.3 ohm and 0.173 fF a micron)
over the Manhattan distance between pin centres. These nets were read as
parasitics over the extraction, and the database was not written. The
block's worst setup slack at SS stayed +20.6 ps and its worst hold slack
at FF +6.2 ps in both trials. The two conditions stand in for timing only,
the new logic was not simulated, and no route was tried. TT, mode
``shift`` and the block's skew with the joined flop were not timed.

The plan took B16 and B17 before the final layout: the section Spare flop
clocks says that a joined flop's branch delays its leaf's other sinks, so a
fix retimes every register on that leaf, and the tied flops are dont_touch
from run 33 on. Run 30 still had ``u_jacc1`` and ``u_jacc2`` in their 1.4
places. The final 1.7 layout places the banks by lane, so the trials' cells,
distances and slacks belong to run 30's placement, and they were not timed
again on the final block.
