diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,7 +12,8 @@
 ---------
 
 The bench reads the case named by ``+test`` from ``tests/cases/NAME/``, so it
-must run from the repository root. ``beats.hex`` is split into segments at
+must run from the repository root, or from the folder named by ``+cases``.
+``beats.hex`` is split into segments at
 its end-of-segment lines, and ``expect.hex`` must have the same number of
 segments. Each segment starts from a reset. The bench holds ``rst_n`` low
 from time zero for 8 cycles, the specification's minimum, and presents the
@@ -44,9 +45,11 @@
    * - force words
      - every word taken equals the next word of ``expect.hex`` in all 128
        bits. Up to 8 differing words are listed before the run ends.
-   * - last flag
+   * - last and saturation bits
      - bit 127 is set on word 1,023 of every drain and on no other word,
-       and bits 126 to 120 are zero
+       bit 126 is zero on words 0 to 1,022, and bits 125 to 120 are zero
+       on every word. Bit 126 of word 1,023 is judged by the force word
+       check.
    * - extra word
      - ``force_valid`` is never high when the segment has no word left
    * - missing word
@@ -81,6 +84,8 @@
      - effect
    * - ``+seed=N``
      - seed of the bench's random choices (default 1)
+   * - ``+cases=DIR``
+     - folder of the cases (default ``tests/cases``)
    * - ``+gaps``
      - after a beat is taken, ``in_valid`` drops for 1 to 4 cycles with
        probability 15/64 and for 16 to 255 cycles with probability 1/64,
@@ -93,7 +98,11 @@
        and the sustained rate is measured
    * - ``+test=drain``
      - with ``+backpressure``, one stretch in 16 holds ``force_ready`` low
-       for 100 to 799 cycles
+       for 100 to 799 cycles. When a drain directly follows another,
+       ``force_ready`` is low from the moment the first one is taken until
+       its word 0 waits at the port, the second one has been taken and 16
+       more cycles have passed, so that the second drain waits at the
+       parser. Random timing then resumes.
    * - ``+test=steps``
      - within the first 16 words of every drain, ``force_ready`` falls for
        600 to 1,199 cycles while beats keep arriving, so the configuration
@@ -105,8 +114,10 @@
        below
 
 In the ``reset`` run a cut segment is chosen from ``+seed``, and the
-segment behind it is never cut. The reset is placed from an event seen at the
-ports, in turn one of these:
+segment behind it is never cut. A segment that holds a pair list and no
+drain ends in mid-step and is cut in every run, while the segments on either
+side of it are not. The reset is placed from an event seen at the ports, in turn
+one of these:
 
 * 0 to 3 cycles after a random beat of the segment is taken (mid-packet),
 * 0 to 7 cycles after a random force word is taken (during a drain),
@@ -114,6 +125,11 @@
   cycles an entry of that list later, up to 1,011 (read-add-writes in
   flight).
 
+A segment in mid-step is cut 64 cycles or more after the header of its last
+pair list is taken, and at least 64 cycles before the list could have issued
+its last step at ``16/N`` cycles an entry. The first pairs of the list have
+then passed stage 9 and later ones are still in the pipeline.
+
 ``rst_n`` is then low for exactly 8 cycles, and ``in_valid`` either stays
 high with the interrupted beat or falls, at random. The words of the cut
 segment are checked as a prefix, and the next segment is checked in full
@@ -143,21 +159,31 @@
        FIFO running empty in the gaps
    * - ``+test=drain +seed=4 +backpressure``
      - a drain in which every word differs, under random ``force_ready``
-       with long low stretches
+       with long low stretches. Both segments end in two drains back to
+       back, and the second segment's entries saturate, so its first drain
+       reports set and the second, already waiting at the parser while word
+       1,023 of the first is read, reports clear.
    * - ``+test=steps +seed=5``
      - back-to-back steps with ``force_ready`` held low early in each drain
        and around its last words, so coordinate loads run during the drain
        and pair-list entries wait for its last zero write, including an
-       entry on the drain's last word
+       entry on the drain's last word. Saturating entries run while word
+       1,023 of the drain ahead of them waits at the port, so the held word
+       reports only the pairs ahead of it and the next drain the later ones.
    * - ``+test=edges +seed=6``
-     - packet and arithmetic corner cases at full rate
+     - packet and arithmetic corner cases at full rate, and the saturation
+       report on the limits of the 24-bit range, in full and exclusion
+       mode, with drains that must report clear behind saturating ones and
+       behind pairs with ``T = 0``
    * - ``+test=reset +seed=7``
-     - resets in mid-traffic (segments 0 and 2 cut)
+     - resets in mid-traffic (segments 0, 2 and 5 cut). Segment 5 is cut
+       while saturating pairs run, and segment 6 starts with a drain,
+       presented in the first cycle after the reset, that reports clear.
    * - ``+test=fifo_full +seed=8 +gaps``
      - a 641-entry list of one- and two-entry i lists, then 200 one-entry
        lists fed slower than they run, behind random gaps
    * - ``+test=reset +seed=12 +gaps +backpressure``
-     - resets in mid-traffic (segments 1 and 3 cut) under random timing
+     - resets in mid-traffic (segments 1, 3 and 5 cut) under random timing
    * - ``+test=fifo_full +seed=11 +backpressure``
      - the 641-entry list with the pair FIFO kept full by a port that
        never pauses, then the padded one-entry lists, whose bubbles put
@@ -209,10 +235,38 @@
 targets add ``tb/nbe_rules.sv`` behind ``tb/nbe_tb.sv``, and the first also
 runs ``rules_runs.txt``.
 
+Release 1.1 is built from a copy of the sources with the patches of ``eco/``
+applied (``make eco-sources``, into ``build/eco/src``). Its cases are
+generated by the patched model into ``build/eco/cases``, outside that copy,
+which is emptied whenever a patch or a source changes. Every 1.1 run
+therefore carries ``+cases=build/eco/cases``, in sign-off too.
+
+.. list-table::
+   :header-rows: 1
+
+   * - target
+     - run
+   * - ``make eco-cases``
+     - writes the 1.1 cases into ``build/eco/cases``
+   * - ``make eco-bench``
+     - every run of ``runs.txt``, ``rules_runs.txt`` and ``burst_runs.txt``
+       in the two-state simulator
+   * - ``make eco-bench-four-state``
+     - the same runs in the four-state simulator
+   * - ``make eco-cases-check``
+     - a second generation gives the same files, the 1.0 segments of every
+       case differ from the committed 1.0 cases only in bit 126 of word
+       1,023 of a drain, and the water-box check passes
+   * - ``make eco-bench-fault``
+     - the runs of ``runs.txt`` and ``burst_runs.txt`` on each fault of
+       section Saturation faults, which passes only when every fault fails
+       some run
+
 Figures
 -------
 
-Every run prints ``FIGURE cycles N``, the number of clock cycles it took. The
+Every run prints ``FIGURE cycles N``, the number of clock cycles it took,
+and a line with the number of drains whose word 1,023 had bit 126 set. The
 workload run also prints ``FIGURE sustained_pct P``, with ``P`` computed as
 the specification's section on the sustained rate defines it: ``E`` is the
 entry count of the pair-list header (limited to 16 a payload beat), the
@@ -275,6 +329,10 @@
      - the end marker of a barrier packet has left the sequencer's word
        window, and the next entry is at the window head or in flight until
        its first tag is summed
+   * - first saturating pair of a step
+     - ``saturation_seen`` of the scatter rose within the last ``16/N``
+       cycles. The case's saturating entries come in runs of whole entries,
+       so the pairs that the burst holds at stage 9 saturate too.
 
 The bench takes the entries of each segment from the case in stream order,
 with the entry count of a pair-list header limited to the entries that its
@@ -304,9 +362,26 @@
    * - ``FIGURE stall_flush_cycles N``
      - cycles without a force in which ``stall_flush`` (flush copy busy) is
        high
+   * - ``FIGURE reset_held_saturated N``
+     - resets in which tag E-2 is valid and the stage 9 flag of some lane set
+       in the cycle after the scatter's first reset edge
+
+Every reset of the run after the first is given a forced stall as well. The
+units take the reset at the end of cycle 4 of ``rst_n`` low, so the stall
+decision is forced high in cycle 3 and the stall register is set in the
+cycle of the scatter's first reset edge. The sequencer and lanes skip that
+edge and still present tag E-2 and its stage 9 flags in the next cycle,
+when the scatter is already in reset. Segment 2 of the case is a list in
+which every pair saturates and has no drain, so it is cut in mid-step, and
+segment 3 is a drain alone that must report clear. The bench checks that
+the stall register and the scatter's reset are both high in cycle 4.
 
 A line for each state gives its number of bursts. The run fails when a state
-has started no burst or when ``stall_bank_cycles`` is zero. With
+has started no burst or when ``stall_bank_cycles`` is zero. Segment 1 of the
+case alternates drains behind runs of saturating entries with drains behind
+lists without saturation, so the force word check covers the saturation bit
+under the bursts. The run also fails when ``reset_held_saturated`` is zero.
+With
 ``+no_bursts`` the case runs without bursts, and the lane bank conflict then
 never fires, so that run fails. The run needs two lanes: with one lane an
 entry takes 16 cycles, no flush is still waiting at the next i change, and
@@ -328,6 +403,37 @@
 
 ``tests/faults/free_clock.py`` writes each copy into the build folder.
 
+Saturation faults
+-----------------
+
+Each patch in ``eco/faults/`` changes the 1.1 RTL in one place, and
+``make eco-bench-fault`` runs the bench on each copy.
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - result
+   * - ``port_capture``: word 1,023 shows ``saturation_seen`` as it stands,
+       and the flag is cleared when that word leaves the port, instead of
+       being copied at the read of word 1,023
+     - caught by ``+test=steps +seed=5``. Word 1,023 of drains 0 and 2 of
+       segment 1 differs: the first reports the saturating entries that ran
+       behind it while it waited, and the second loses them.
+   * - ``unqualified``: ``saturation_seen`` is set from the lanes' stage 9
+       flags without the valid bit of tag E-2
+     - not caught. Every run passes, and no test at the ports can fail.
+
+The second fault changes no output. A lane enables its combination products
+only for a valid pair in full or exclusion mode inside the cutoff, so a
+bubble reaches stage 9 with a zero sum and its saturation flag clear. The
+flag and the valid bit of tag E-2 can differ only for pairs that were in the
+lane pipeline at a reset, because the lanes do not clear their mode bits past
+stage 3. Those pairs reach stage 9 while the scatter is still held in reset,
+which clears ``saturation_seen``. Both ``reset`` runs cut a list of
+saturating entries in mid-step and pass on the fault. The target therefore fails and reports the fault as not
+caught.
+
 Rule checks
 -----------
 
@@ -394,7 +500,9 @@
 One mutant of the sign-off mutant check survives. The check draws 30 mutants
 over all modules and 20 more in control logic. With the design's own bench
 alone it caught 29 of 30 and 17 of 20, and with the extra bench of the rule
-checks it catches 29 of 30 and 20 of 20. Two of the three mutants that the
+checks it catches 29 of 30 and 20 of 20. Release 1.1 gives the same figures. Its draw
+holds one mutant in the saturation report, the load condition of bit 126 in
+the output register stuck at 1, which ``+test=reset +seed=7`` catches. Two of the three mutants that the
 rules now catch change nothing at the ports, and the third changes only
 their timing, which the bench does not judge.
 
diff -ruN a/tb/nbe_stall_burst.svh b/tb/nbe_stall_burst.svh
--- a/tb/nbe_stall_burst.svh
+++ b/tb/nbe_stall_burst.svh
@@ -8,13 +8,18 @@
   localparam int I_CHANGE = 6;
   localparam int FLUSH_HELD = 7;
   localparam int AFTER_BARRIER = 8;
-  localparam int STATE_COUNT = 9;
+  localparam int SATURATING = 9;
+  localparam int STATE_COUNT = 10;
 
   localparam int BURST_LONGEST = 16;
   localparam int BURST_GAP = 32;
   localparam int TARGET_WAIT = 64;
   localparam int STATE_FLOOR = 4;
 
+  // the units take the reset at the end of cycle 4 of rst_n low, so the
+  // stall decision of cycle 3 holds the front end across that edge
+  localparam int RESET_STALL_CYCLE = 3;
+
   localparam int POINT_ISSUE = 0;
   localparam int POINT_SUM = 1;
   localparam int POINTS = 2;
@@ -42,6 +47,11 @@
   longint      injected_cycles = 0;
   longint      bank_cycles = 0;
   longint      flush_cycles = 0;
+  bit          seen_before = 1'b0;
+  int          seen_age = 0;
+  int          low_cycle = 0;
+  longint      reset_stalls = 0;
+  longint      reset_held_saturated = 0;
 
   initial begin
     string name;
@@ -56,6 +66,7 @@
       AT_ADD: return "with a read-add-write at add";
       AT_WRITE: return "with a read-add-write at write";
       AFTER_POP: return "on a FIFO pop";
+      SATURATING: return "behind the first saturating pair of a step";
       FIFO_FULL: return "with the pair FIFO full";
       I_CHANGE: return "at an i change with a flush waiting";
       FLUSH_HELD: return "with a flush issued in the first held cycle";
@@ -148,6 +159,8 @@
       flush_check = 1'b0;
       barrier_open = 1'b0;
       first_started = 1'b0;
+      seen_before = 1'b0;
+      seen_age = 0;
       return;
     end
     held = dut.stall_core;
@@ -174,6 +187,13 @@
     present[FLUSH_HELD] = |(dut.flush_pending & ~dut.flush_grant);
     present[AFTER_BARRIER] = barrier_open && (dut.u_sequencer.head_entry || first_started);
 
+    // The saturating runs of the case are whole entries, so in the cycles
+    // after the report flag first rises the pairs at stage 9 saturate too.
+    if (dut.u_scatter.saturation_seen && !seen_before) seen_age = 16 / LANES;
+    else if (seen_age > 0) seen_age--;
+    seen_before = dut.u_scatter.saturation_seen;
+    present[SATURATING] = seen_age > 0;
+
     if (flush_check && held && |dut.flush_grant) burst_states[FLUSH_HELD]++;
     flush_check = 1'b0;
 
@@ -238,6 +258,32 @@
     end
   endtask
 
+  // Every reset of the run after the first has the stall register set in
+  // the cycle of the scatter's first reset edge. The sequencer and lanes then
+  // keep tag E-2 and its stage 9 flag for one more cycle, beside a scatter
+  // already in reset, and the drain behind the reset must still report clear.
+  task automatic watch_reset_stall();
+    if (rst_n === 1'b0) low_cycle++;
+    else low_cycle = 0;
+    if (!bursts_on || segment < 0 || low_cycle == 0) return;
+
+    if (low_cycle == RESET_STALL_CYCLE) begin
+      if (dut.u_scatter.rst !== 1'b0)
+        fail("the scatter took the reset before the stall for its first reset edge was set");
+      force dut.u_scatter.stall_next = 1'b1;
+    end else if (low_cycle == RESET_STALL_CYCLE + 1) begin
+      if (dut.u_scatter.rst !== 1'b1 || dut.stall_core !== 1'b1)
+        fail($sformatf("the stall register is %b and the scatter's reset %b in the cycle of its first reset edge",
+                       dut.stall_core, dut.u_scatter.rst));
+      release dut.u_scatter.stall_next;
+      reset_stalls++;
+    end else if (low_cycle == RESET_STALL_CYCLE + 2) begin
+      if (dut.u_scatter.rst === 1'b1 && dut.u_scatter.tag_e2.valid === 1'b1
+          && |dut.u_scatter.lane_saturated === 1'b1)
+        reset_held_saturated++;
+    end
+  endtask
+
   task automatic report_bursts();
     for (int state = 0; state < STATE_COUNT; state++)
       $display("nbe_tb: %0d bursts start %s", burst_states[state], state_name(state));
@@ -246,9 +292,13 @@
     $display("FIGURE stall_injected_cycles %0d", injected_cycles);
     $display("FIGURE stall_bank_cycles %0d", bank_cycles);
     $display("FIGURE stall_flush_cycles %0d", flush_cycles);
+    $display("nbe_tb: %0d resets with the stall register set at the scatter's first reset edge", reset_stalls);
+    $display("FIGURE reset_held_saturated %0d", reset_held_saturated);
     if (bursts_on) begin
       for (int state = 0; state < STATE_COUNT; state++)
         if (burst_states[state] == 0) fail({"no burst started ", state_name(state)});
+      if (reset_held_saturated == 0)
+        fail("no reset found a saturating pair at tag E-2 held past the scatter's first reset edge");
     end
     if (bank_cycles == 0) fail("the lane bank-conflict stall never fired outside a burst");
   endtask
@@ -264,6 +314,7 @@
       watch_stalls();
       if (force_start) force dut.u_scatter.stall_next = 1'b1;
       if (force_stop) release dut.u_scatter.stall_next;
+      watch_reset_stall();
 
       // the bench ends the segment at the next rising edge
       if (phase == PHASE_QUIET && quiet_left == 1) begin
diff -ruN a/tb/nbe_tb.sv b/tb/nbe_tb.sv
--- a/tb/nbe_tb.sv
+++ b/tb/nbe_tb.sv
@@ -17,6 +17,8 @@
   localparam int DRAIN_WORDS = 1024;
   localparam int TAIL_WORDS = 8;
   localparam int TAIL_HOLD = 100;
+  localparam int MID_STEP_MARGIN = 64;
+  localparam int PAIR_SETTLE = 16;
 
   // in_ready and force_valid may still be high in the cycles before the
   // reset pipeline reaches the units, so they are judged from the fifth
@@ -72,6 +74,7 @@
 
   // options
   string test_name = "";
+  string cases_folder = "tests/cases";
   int    seed = 1;
   bit    gaps = 1'b0;
   bit    backpressure = 1'b0;
@@ -84,6 +87,8 @@
   logic [527:0] beats [BEAT_DEPTH];
   logic [143:0] words [WORD_DEPTH];
   bit           header [BEAT_DEPTH];
+  bit           mid_step [SEGMENT_DEPTH];
+  int           drain_behind [BEAT_DEPTH];
 
   int beat_first [SEGMENT_DEPTH];
   int beat_last [SEGMENT_DEPTH];
@@ -142,6 +147,16 @@
   longint  pairs_cycle = -1;
   longint  drain_cycle = -1;
   longint  first_valid_cycle = -1;
+  int      drains_done = 0;
+  int      drains_saturated = 0;
+
+  bit      pair_hold = 1'b0;
+  bit      pair_second_taken = 1'b0;
+  int      pair_second = 0;
+  int      pair_word = 0;
+  int      pair_settle = 0;
+  longint  pair_start = 0;
+  int      pair_holds = 0;
 
   logic         next_rst_n = 1'b0;
   logic         next_in_valid = 1'b0;
@@ -174,8 +189,8 @@
   endtask
 
   function automatic string describe(input logic [127:0] word);
-    return $sformatf("fx %h fy %h fz %h pad %h last %b",
-                     word[39:0], word[79:40], word[119:80], word[126:120], word[127]);
+    return $sformatf("fx %h fy %h fz %h pad %h saturated %b last %b",
+                     word[39:0], word[79:40], word[119:80], word[125:120], word[126], word[127]);
   endfunction
 
   task automatic fail(input string message);
@@ -190,10 +205,11 @@
     int    start;
     logic [15:0] kind;
 
-    folder = {"tests/cases/", test_name};
+    folder = {cases_folder, "/", test_name};
     for (int i = 0; i < BEAT_DEPTH; i++) beats[i] = {KIND_EMPTY, 512'b0};
     for (int i = 0; i < WORD_DEPTH; i++) words[i] = {KIND_EMPTY, 128'b0};
     for (int i = 0; i < BEAT_DEPTH; i++) header[i] = 1'b0;
+    for (int i = 0; i < BEAT_DEPTH; i++) drain_behind[i] = -1;
     $readmemh({folder, "/beats.hex"}, beats);
     $readmemh({folder, "/expect.hex"}, words);
 
@@ -258,13 +274,26 @@
 
     // mark headers by walking each segment's packets
     for (int s = 0; s < segment_total; s++) begin
+      bit lists;
+      bit drains;
+      int previous;
+      lists = 1'b0;
+      drains = 1'b0;
+      previous = -1;
       beat_total += beat_last[s] - beat_first[s];
       word_total += word_last[s] - word_first[s];
       index = beat_first[s];
       while (index < beat_last[s]) begin
         header[index] = 1'b1;
+        if (beats[index][3:0] == OP_PAIRS && beats[index][47:32] != 0 && beats[index][31:16] != 0) lists = 1'b1;
+        if (beats[index][3:0] == OP_DRAIN) begin
+          if (previous >= 0 && beats[previous][3:0] == OP_DRAIN) drain_behind[previous] = index;
+          drains = 1'b1;
+        end
+        previous = index;
         index += 1 + int'(beats[index][31:16]);
       end
+      mid_step[s] = lists && !drains;
     end
   endtask
 
@@ -295,6 +324,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases_folder));
     gaps = $test$plusargs("gaps");
     backpressure = $test$plusargs("backpressure");
     is_workload = (test_name == "workload" || test_name == "waterbox_full");
@@ -336,11 +366,28 @@
     int chosen;
     int offset;
 
-    // every other segment is cut, so that the one behind it runs in full
-    cut_planned = is_reset && ((segment + seed) % 2 == 1) && (segment < segment_total - 1) && beat_count > 0;
+    // In the reset runs every other segment is cut, so that the one behind it
+    // runs in full. A segment that ends in mid-step, with a pair list and no
+    // drain, is cut in every run, and the segments on either side of it are not.
+    cut_planned = (segment < segment_total - 1) && beat_count > 0
+                  && (mid_step[segment] || is_reset && ((segment + seed) % 2 == 1) && !mid_step[segment + 1])
+                  && !(segment > 0 && mid_step[segment - 1]);
     cut_armed = 1'b0;
     if (!cut_planned) return;
 
+    // mid-step: while the last list runs, late enough for its first pairs
+    // to have passed stage 9 and before its last entry can have issued
+    if (mid_step[segment]) begin
+      cut_kind = CUT_PAIRS;
+      for (int i = beat_first[segment]; i < beat_last[segment]; i++)
+        if (header[i] && beats[i][3:0] == OP_PAIRS && payload_entries(i) > 0) cut_beat = i;
+      pick(16 / LANES * payload_entries(cut_beat) - 2 * MID_STEP_MARGIN, cut_delay);
+      cut_delay += MID_STEP_MARGIN;
+      $display("nbe_tb: segment %0d ends in mid-step and is cut %0d cycles after the pair-list header at beat %0d",
+               segment, cut_delay, cut_beat - beat_first[segment]);
+      return;
+    end
+
     for (int i = beat_first[segment]; i < beat_last[segment]; i++)
       if (header[i] && beats[i][3:0] == OP_PAIRS && payload_entries(i) > 0) lists++;
 
@@ -397,6 +444,7 @@
     gap_left = 0;
     hold_left = 0;
     pick(16, hold_at);
+    pair_hold = 1'b0;
     ready_seen = 1'b0;
     plan_cut();
   endtask
@@ -450,6 +498,20 @@
       cut_armed = 1'b1;
       cut_left = cut_delay;
     end
+
+    // back-to-back drains in the drain run: force_ready low from the first
+    // one on, with no word of it taken yet
+    if (is_drain && drain_behind[present_index] >= 0 && !pair_hold) begin
+      pair_hold = 1'b1;
+      pair_second_taken = 1'b0;
+      pair_second = drain_behind[present_index];
+      pair_settle = 0;
+      pair_word = 0;
+      for (int i = beat_first[segment]; i < present_index; i++)
+        if (header[i] && beats[i][3:0] == OP_DRAIN) pair_word += DRAIN_WORDS;
+      pair_start = cycle;
+    end
+    if (pair_hold && present_index == pair_second) pair_second_taken = 1'b1;
     present_index++;
 
     if (gaps) begin
@@ -496,8 +558,13 @@
           if (mismatches >= MISMATCH_LIMIT)
             fail($sformatf("%0d force words differ from the expected words", mismatches));
         end
-        if (force_data[127] !== (position == DRAIN_WORDS - 1) || force_data[126:120] !== 7'd0)
+        if (force_data[127] !== (position == DRAIN_WORDS - 1) || force_data[125:120] !== 6'd0
+            || (position != DRAIN_WORDS - 1 && force_data[126] !== 1'b0))
           fail($sformatf("force word %0d of a drain has bits 127:120 = %h", position, force_data[127:120]));
+        if (position == DRAIN_WORDS - 1) begin
+          drains_done++;
+          if (force_data[126] === 1'b1) drains_saturated++;
+        end
         expect_index++;
         segment_words++;
 
@@ -549,11 +616,35 @@
                workload_entries, first_valid_cycle - pairs_cycle);
       $display("FIGURE sustained_pct %0.2f", percent);
     end
+    $display("nbe_tb: %0d of %0d drains reported saturation", drains_saturated, drains_done);
+    if (is_drain) begin
+      $display("nbe_tb: %0d drains held at the parser behind a drain", pair_holds);
+      if (pair_holds == 0) fail("no drain directly behind another was held at the parser");
+    end
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
   endtask
 
+  // The second drain waits at the parser once the first one has its word 0
+  // at the port, and a few cycles later its header has passed the skid
+  // buffer.
+  task automatic watch_drain_pair();
+    if (!pair_hold) return;
+    if (pair_settle == 0 && pair_second_taken && force_valid === 1'b1 && segment_words == pair_word)
+      pair_settle = PAIR_SETTLE;
+    else if (pair_settle > 1)
+      pair_settle--;
+    else if (pair_settle == 1) begin
+      pair_hold = 1'b0;
+      pair_holds++;
+      $display("nbe_tb: force_ready held low for %0d cycles from the first of two drains until the second waited",
+               cycle - pair_start);
+    end
+    if (pair_hold && cycle - pair_start > STALL_LIMIT)
+      fail($sformatf("the drain behind a drain was not seen waiting within %0d cycles", STALL_LIMIT));
+  endtask
+
   // next cycle's inputs
   task automatic plan_next_cycle();
     bit present;
@@ -566,7 +657,7 @@
       end
       PHASE_RUN: begin
         next_rst_n = 1'b1;
-        if (present_index >= beat_end && expect_index >= expect_end) begin
+        if (present_index >= beat_end && expect_index >= expect_end && !(cut_armed && mid_step[segment])) begin
           if (mismatches > 0)
             fail($sformatf("%0d force words differ from the expected words", mismatches));
           phase = PHASE_QUIET;
@@ -608,6 +699,8 @@
 
     if (is_workload) begin
       next_force_ready = 1'b1;
+    end else if (pair_hold && segment_words >= pair_word) begin
+      next_force_ready = 1'b0;
     end else if (hold_left > 0) begin
       hold_left--;
       next_force_ready = 1'b0;
@@ -642,6 +735,7 @@
       watch_inbound();
       watch_force();
       watch_progress();
+      watch_drain_pair();
       plan_next_cycle();
       rst_n <= next_rst_n;
       in_valid <= next_in_valid;
