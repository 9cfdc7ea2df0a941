diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,8 +2,8 @@
 =========
 
 ``nbe_tb`` is the self-checking top-level testbench of the engine. It was
-written from the specification and the port list alone, and every run but
-the stall-burst run (below) sees the design only at its ports. It
+written from the specification and the port list alone, and every run
+outside the stall-burst build (below) sees the design only at its ports. It
 instantiates ``nbe`` as ``dut`` with its default parameters, holds
 ``scan_en`` and ``scan_in`` at 0 and drives a clock of ``+period_ns``
 (1.0 ns when the plusarg is absent).
@@ -45,11 +45,11 @@
    * - force words
      - every word taken equals the next word of ``expect.hex`` in all 128
        bits. Up to 8 differing words are listed before the run ends.
-   * - last and saturation bits
+   * - last, saturation and discard bits
      - bit 127 is set on word 1,023 of every drain and on no other word,
-       bit 126 is zero on words 0 to 1,022, and bits 125 to 120 are zero
-       on every word. Bit 126 of word 1,023 is judged by the force word
-       check.
+       bits 126 and 125 are zero on words 0 to 1,022, and bits 124 to 120
+       are zero on every word. Bits 126 and 125 of word 1,023 are judged
+       by the force word check.
    * - extra word
      - ``force_valid`` is never high when the segment has no word left
    * - missing word
@@ -112,6 +112,9 @@
    * - ``+test=reset``
      - every other segment is cut by a reset in mid-traffic, described
        below
+   * - ``+test=discard``
+     - the segments of the ``discard`` case get the timing of section
+       Discard report
 
 In the ``reset`` run a cut segment is chosen from ``+seed``, and the
 segment behind it is never cut. A segment that holds a pair list and no
@@ -190,9 +193,15 @@
        flush stalls in the cycle after a coordinate read
    * - ``+test=edges +seed=10 +gaps +backpressure``
      - the corner cases under random timing
+   * - ``+test=discard +seed=13``
+     - the discard report at full rate, with the held word, the bubbles
+       and the resets of section Discard report
+   * - ``+test=discard +seed=14 +gaps +backpressure``
+     - the same under random timing, which the timed segments override
 
 The stall-burst run, ``+test=stall_burst +seed=9``, stands in
-``burst_runs.txt`` and runs in a build of its own, from ``make bench``,
+``burst_runs.txt`` with a second discard run (section Discard report) and
+runs in a build of its own, from ``make bench``,
 ``make bench-four-state`` and continuous integration. Sign-off does not run
 it. The design's own bench must stay at the ports, and the mutant check,
 which also simulates every extra bench, flattens the design, so the nets
@@ -262,11 +271,38 @@
        section Saturation faults, which passes only when every fault fails
        some run
 
+Release 1.6 is built in the same way from the 1.5 sources with the patches
+of ``eco/metal`` applied (``make metal-sources``, into ``build/metal/src``),
+and its runs carry ``+cases=build/metal/cases``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - target
+     - run
+   * - ``make metal-cases``
+     - writes the 1.6 cases into ``build/metal/cases``
+   * - ``make metal-bench``
+     - every run of ``runs.txt``, ``rules_runs.txt`` and ``burst_runs.txt``
+       in the two-state simulator
+   * - ``make metal-bench-four-state``
+     - the same runs in the four-state simulator
+   * - ``make metal-cases-check``
+     - a second generation gives the same files, every case of 1.5 differs
+       from the 1.5 cases only in bit 125 of word 1,023 of a drain, the
+       same comparison fails on a copy with bit 125 set on word 0 of a
+       drain, and the water-box check passes
+   * - ``make metal-bench-fault``
+     - the runs of ``runs.txt`` and ``burst_runs.txt`` on each fault of
+       section Discard faults, which passes only when every fault fails
+       some run
+
 Figures
 -------
 
 Every run prints ``FIGURE cycles N``, the number of clock cycles it took,
-and a line with the number of drains whose word 1,023 had bit 126 set. The
+and lines with the number of drains whose word 1,023 had bit 126 set and
+bit 125 set. The
 workload run also prints ``FIGURE sustained_pct P``, with ``P`` computed as
 the specification's section on the sustained rate defines it: ``E`` is the
 entry count of the pair-list header (limited to 16 a payload beat), the
@@ -283,8 +319,9 @@
 
 ``+test=stall_burst`` runs the ``stall_burst`` case while the bench holds the
 engine in bursts of its own, and checks that every atom pair is evaluated
-exactly once. It is the only run that reads signals inside the design and
-drives one of them. Its code is in ``nbe_stall_burst.svh``, which ``nbe_tb``
+exactly once. It drives a signal inside the design, and it and the discard
+run of the same build (section Discard report) are the only runs that read
+such signals. Its code is in ``nbe_stall_burst.svh``, which ``nbe_tb``
 includes only when ``NBE_STALL_BURST`` is defined, so the bench that sign-off
 builds keeps to the ports. A bench built without the define fails
 ``+test=stall_burst`` at once.
@@ -434,6 +471,121 @@
 saturating entries in mid-step and pass on the fault. The target therefore fails and reports the fault as not
 caught.
 
+Discard report
+--------------
+
+``+test=discard`` runs the ``discard`` case, whose segments follow the
+cases of the specification's section Discard report. Most of them need no
+timing of their own, because the bench presents every beat at the first
+chance and a segment's first beat in the first cycle after ``rst_n`` rises.
+The bench gives the segments below the timing that their case needs, picks
+them by index, and fails the run when the case does not have the packets
+that the timing needs or when a timed event did not happen.
+
+.. list-table::
+   :header-rows: 1
+
+   * - segment
+     - timing
+     - bit 125 of word 1,023
+   * - 5, 6
+     - the packets behind the first drain are kept back and
+       ``force_ready`` falls after word 1,022 is taken. Once word 1,023
+       waits at the port, they are presented at full rate, and
+       ``force_ready`` stays low until 64 cycles after the last of them is
+       taken, so the next drain starts and fills the queue behind the
+       waiting word.
+     - the held word keeps its own value (clear in 5, set in 6), and the
+       next drain reports the packets that arrived while it waited
+   * - 23, 24
+     - the same with ``force_ready`` falling after word 1,019, so that
+       word 1,020 waits at the port and words 1,021 to 1,023 wait in the
+       queue while the next drain starts
+     - as in 5 and 6, with word 1,023 loaded into the output register
+       after the next drain has started
+   * - 9
+     - ``in_valid`` falls for one to three cycles ahead of every payload
+       beat of an unknown packet
+     - set
+   * - 11, 13
+     - a reset 0 to 3 cycles after payload beat 2 to 9 of the unknown
+       packet's 16, so that the parser is still skipping its payload when
+       the reset arrives
+     - the next segment reports clear after a drain alone (12) and set
+       after an unknown header in the first cycle (14)
+   * - 15, 17, 19, 21
+     - the segment's last beat, an unknown header, is kept back until the
+       engine has been idle for 16 cycles and is then presented in cycle
+       0, 1, 2 and 3 of a reset, cycle 1 being the first with ``rst_n``
+       low. It must be taken in that cycle. Taken in cycle 3, it reaches
+       the parser in cycle 4, when the units take the reset.
+     - the drain alone in the next segment reports clear
+
+The second run adds random gaps and ``force_ready`` to the other cycles.
+
+The same case runs once more in the stall-burst build, where
+``nbe_discard_probes.svh`` counts the events in the table below from the
+registers of the specification's section Discard report. The run fails
+when one of them is zero, so the timing above is seen to reach the parser.
+
+.. list-table::
+   :header-rows: 1
+
+   * - line
+     - cycles in which
+   * - ``FIGURE discard_take_in_reset N``
+     - ``unknown_take`` and the parser's reset are both high
+   * - ``FIGURE discard_take_in_drain N``
+     - ``unknown_take`` is high while a drain runs and has not read its
+       word 1,023
+   * - ``FIGURE discard_start_while_held N``
+     - ``drain_start`` is high while word 1,023 of the drain ahead waits
+       at the port
+   * - ``FIGURE discard_start_while_queued N``
+     - ``drain_start`` is high while an earlier word of the drain ahead
+       waits at the port, so that its word 1,023 is still in the queue
+   * - ``FIGURE discard_reset_in_skip N``
+     - the parser's reset rises in state SKIP
+
+Discard faults
+--------------
+
+Each patch in ``eco/metal/faults/`` changes the 1.6 RTL, and
+``make metal-bench-fault`` runs the bench on each copy.
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - result
+   * - ``divide_at_read``: the flag is copied and cleared at the read of
+       word 1,023, as bit 126 is, instead of at ``drain_start``
+     - caught by five runs, both ``random`` runs and the three discard
+       runs. Drain 0 of segment 2 of ``discard`` reports the unknown packet
+       parsed behind it while it ran, and ``random`` has such a packet too.
+   * - ``never_set``: bit 125 is held low
+     - caught by the nine runs whose case has a drain that reports a
+       discarded packet
+   * - ``pending_at_port``: the output register takes ``discard_pending``
+       instead of ``discard_report``
+     - caught by the three discard runs alone. Word 1,023 of segment 23
+       loads after the next drain has started and reports set instead of
+       clear. Where word 1,023 is already at the port, the register does
+       not load again, so segments 5 and 6 pass.
+   * - ``port_capture``: the saturation fault of section Saturation faults
+       on the 1.6 RTL
+     - caught by ten runs. The capture that it moves also loads
+       ``discard_report``, so every run with a discarded packet fails, as
+       well as ``+test=steps +seed=5``.
+
+A fault in which a set of ``discard_seen`` wins over the parser's reset
+changes nothing at the ports, so it has no patch here. The parser's reset
+lasts at least 8 cycles and empties the skid at its first edge, so no header
+is taken in its later cycles, and the second reset edge clears the flag that
+the first left set. The ``discard`` run reaches the cycle in which the two
+meet (``discard_take_in_reset``), and only a reset of a single cycle, which
+the interface does not allow, would show the difference.
+
 Rule checks
 -----------
 
diff -ruN a/tb/burst_runs.txt b/tb/burst_runs.txt
--- a/tb/burst_runs.txt
+++ b/tb/burst_runs.txt
@@ -1 +1,2 @@
 +test=stall_burst +seed=9
++test=discard +seed=13
diff -ruN a/tb/nbe_discard_probes.svh b/tb/nbe_discard_probes.svh
--- a/tb/nbe_discard_probes.svh
+++ b/tb/nbe_discard_probes.svh
@@ -0,0 +1,45 @@
+  // discard report timing, seen inside the design
+  bit     probe_discard = 1'b0;
+  bit     probe_rst_before = 1'b0;
+  longint take_in_reset = 0;
+  longint take_in_drain = 0;
+  longint start_while_held = 0;
+  longint start_while_queued = 0;
+  longint reset_in_skip = 0;
+
+  initial probe_discard = is_discard_run();
+
+  function automatic bit is_discard_run();
+    string name;
+    return $value$plusargs("test=%s", name) && name == "discard";
+  endfunction
+
+  task automatic report_probes();
+    $display("FIGURE discard_take_in_reset %0d", take_in_reset);
+    $display("FIGURE discard_take_in_drain %0d", take_in_drain);
+    $display("FIGURE discard_start_while_held %0d", start_while_held);
+    $display("FIGURE discard_start_while_queued %0d", start_while_queued);
+    $display("FIGURE discard_reset_in_skip %0d", reset_in_skip);
+    if (take_in_reset == 0) fail("no unknown header was taken in a cycle in which the parser's reset was high");
+    if (take_in_drain == 0) fail("no unknown header was taken between a drain's start and its read of word 1,023");
+    if (start_while_held == 0) fail("no drain started while word 1,023 of the drain ahead waited at the port");
+    if (start_while_queued == 0) fail("no drain started while word 1,023 of the drain ahead waited in the queue");
+    if (reset_in_skip == 0) fail("no reset reached the parser while it skipped a payload");
+  endtask
+
+  // sampled at the falling edge, when the cycle's logic has settled
+  always @(negedge clk) begin
+    if (running && probe_discard) begin
+      if (dut.u_inbound.unknown_take && dut.u_inbound.rst) take_in_reset++;
+      if (dut.u_inbound.unknown_take && dut.u_scatter.drain_reading && !dut.u_inbound.rst) take_in_drain++;
+      if (dut.u_inbound.drain_start && force_valid && !force_ready && force_data[127]) start_while_held++;
+
+      // no word of a drain is read before it starts, so a word without the
+      // last bit at the port is one of the drain ahead, with 1,023 queued
+      if (dut.u_inbound.drain_start && force_valid && !force_ready && !force_data[127]) start_while_queued++;
+      if (dut.u_inbound.rst && !probe_rst_before && dut.u_inbound.state == dut.u_inbound.SKIP) reset_in_skip++;
+      probe_rst_before = dut.u_inbound.rst;
+
+      if (phase == PHASE_QUIET && quiet_left == 1 && segment == segment_total - 1) report_probes();
+    end
+  end
diff -ruN a/tb/nbe_tb.sv b/tb/nbe_tb.sv
--- a/tb/nbe_tb.sv
+++ b/tb/nbe_tb.sv
@@ -19,6 +19,10 @@
   localparam int TAIL_HOLD = 100;
   localparam int MID_STEP_MARGIN = 64;
   localparam int PAIR_SETTLE = 16;
+  localparam int HOLD_SETTLE = 64;
+  localparam int HOLD_QUEUED = 3;
+  localparam int TAKE_QUIET = 16;
+  localparam int CUT_SKIP = 2;
 
   // in_ready and force_valid may still be high in the cycles before the
   // reset pipeline reaches the units, so they are judged from the fifth
@@ -36,6 +40,14 @@
   typedef enum int {PHASE_RESET, PHASE_RUN, PHASE_QUIET} phase_t;
   typedef enum int {CUT_BEAT, CUT_WORD, CUT_PAIRS} cut_t;
 
+  // timing of the discard case's segments, by index as its generator
+  // lists them
+  typedef enum int {PLAN_NONE, PLAN_HOLD, PLAN_BUBBLES, PLAN_CUT, PLAN_TAKE} plan_t;
+  typedef enum int {HOLD_OFF, HOLD_WAIT, HOLD_ON, HOLD_DONE} hold_t;
+  typedef enum int {TAKE_OFF, TAKE_WAIT, TAKE_RESET} take_t;
+  localparam int DISCARD_SEGMENTS = 25;
+  localparam int TAKE_FIRST = 15;
+
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
   logic         scan_en = 1'b0;
@@ -82,6 +94,7 @@
   bit    is_steps = 1'b0;
   bit    is_drain = 1'b0;
   bit    is_reset = 1'b0;
+  bit    is_discard = 1'b0;
 
   // case files
   logic [527:0] beats [BEAT_DEPTH];
@@ -89,6 +102,10 @@
   bit           header [BEAT_DEPTH];
   bit           mid_step [SEGMENT_DEPTH];
   int           drain_behind [BEAT_DEPTH];
+  bit           unknown_payload [BEAT_DEPTH];
+  int           first_drain [SEGMENT_DEPTH];
+  int           last_unknown [SEGMENT_DEPTH];
+  int           drain_count [SEGMENT_DEPTH];
 
   int beat_first [SEGMENT_DEPTH];
   int beat_last [SEGMENT_DEPTH];
@@ -149,6 +166,7 @@
   longint  first_valid_cycle = -1;
   int      drains_done = 0;
   int      drains_saturated = 0;
+  int      drains_discarded = 0;
 
   bit      pair_hold = 1'b0;
   bit      pair_second_taken = 1'b0;
@@ -158,6 +176,22 @@
   longint  pair_start = 0;
   int      pair_holds = 0;
 
+  plan_t   plan = PLAN_NONE;
+  hold_t   hold_state = HOLD_OFF;
+  int      hold_word = 0;
+  int      hold_quiet = 0;
+  longint  hold_start = 0;
+  int      holds_done = 0;
+  int      bubbles = 0;
+  int      bubble_packets = 0;
+  int      discard_cuts = 0;
+  int      take_cycle = 0;
+  take_t   take_state = TAKE_OFF;
+  int      take_quiet = 0;
+  int      take_next = 0;
+  int      take_seen = -1;
+  int      takes_done = 0;
+
   logic         next_rst_n = 1'b0;
   logic         next_in_valid = 1'b0;
   logic [511:0] next_in_data = '0;
@@ -189,8 +223,8 @@
   endtask
 
   function automatic string describe(input logic [127:0] word);
-    return $sformatf("fx %h fy %h fz %h pad %h saturated %b last %b",
-                     word[39:0], word[79:40], word[119:80], word[125:120], word[126], word[127]);
+    return $sformatf("fx %h fy %h fz %h pad %h discarded %b saturated %b last %b",
+                     word[39:0], word[79:40], word[119:80], word[124:120], word[125], word[126], word[127]);
   endfunction
 
   task automatic fail(input string message);
@@ -210,6 +244,7 @@
     for (int i = 0; i < WORD_DEPTH; i++) words[i] = {KIND_EMPTY, 128'b0};
     for (int i = 0; i < BEAT_DEPTH; i++) header[i] = 1'b0;
     for (int i = 0; i < BEAT_DEPTH; i++) drain_behind[i] = -1;
+    for (int i = 0; i < BEAT_DEPTH; i++) unknown_payload[i] = 1'b0;
     $readmemh({folder, "/beats.hex"}, beats);
     $readmemh({folder, "/expect.hex"}, words);
 
@@ -280,6 +315,9 @@
       lists = 1'b0;
       drains = 1'b0;
       previous = -1;
+      first_drain[s] = -1;
+      last_unknown[s] = -1;
+      drain_count[s] = 0;
       beat_total += beat_last[s] - beat_first[s];
       word_total += word_last[s] - word_first[s];
       index = beat_first[s];
@@ -289,6 +327,12 @@
         if (beats[index][3:0] == OP_DRAIN) begin
           if (previous >= 0 && beats[previous][3:0] == OP_DRAIN) drain_behind[previous] = index;
           drains = 1'b1;
+          if (first_drain[s] < 0) first_drain[s] = index;
+          drain_count[s]++;
+        end
+        if (beats[index][3:0] == 4'd0 || beats[index][3:0] > OP_DRAIN) begin
+          last_unknown[s] = index;
+          for (int k = 1; k <= int'(beats[index][31:16]); k++) unknown_payload[index + k] = 1'b1;
         end
         previous = index;
         index += 1 + int'(beats[index][31:16]);
@@ -297,6 +341,40 @@
     end
   endtask
 
+  function automatic plan_t plan_of(input int index);
+    if (!is_discard) return PLAN_NONE;
+    case (index)
+      5, 6, 23, 24: return PLAN_HOLD;
+      9: return PLAN_BUBBLES;
+      11, 13: return PLAN_CUT;
+      15, 17, 19, 21: return PLAN_TAKE;
+      default: return PLAN_NONE;
+    endcase
+  endfunction
+
+  // the timed segments must have the packets that their timing needs
+  task automatic check_discard_case();
+    if (segment_total != DISCARD_SEGMENTS)
+      fail($sformatf("the discard case has %0d segments, the bench times %0d", segment_total, DISCARD_SEGMENTS));
+    for (int s = 0; s < segment_total; s++) begin
+      case (plan_of(s))
+        PLAN_HOLD:
+          if (drain_count[s] < 2 || first_drain[s] + 1 >= beat_last[s])
+            fail($sformatf("discard segment %0d needs a drain with packets and a second drain behind it", s));
+        PLAN_BUBBLES:
+          if (last_unknown[s] < 0 || beats[last_unknown[s]][31:16] == 16'd0)
+            fail($sformatf("discard segment %0d needs an unknown packet with payload", s));
+        PLAN_CUT:
+          if (last_unknown[s] < 0 || int'(beats[last_unknown[s]][31:16]) < 2 * CUT_SKIP + 5)
+            fail($sformatf("discard segment %0d needs an unknown packet with a long payload", s));
+        PLAN_TAKE:
+          if (drain_count[s] != 0 || last_unknown[s] != beat_last[s] - 1 || drain_count[s + 1] == 0)
+            fail($sformatf("discard segment %0d must end with an unknown header and no drain, ahead of a drain", s));
+        default: ;
+      endcase
+    end
+  endtask
+
   function automatic int payload_entries(input int index);
     int entries = int'(beats[index][47:32]);
     int carried = 16 * int'(beats[index][31:16]);
@@ -331,6 +409,7 @@
     is_steps = (test_name == "steps");
     is_drain = (test_name == "drain");
     is_reset = (test_name == "reset");
+    is_discard = (test_name == "discard");
     if (is_workload) begin
       gaps = 1'b0;
       backpressure = 1'b0;
@@ -340,6 +419,7 @@
 
     load_case();
     if (is_workload) find_workload();
+    if (is_discard) check_discard_case();
     cycle_limit = 100000 + 512 * longint'(beat_lines) + 64 * longint'(word_lines)
                 + 2000 * longint'(segment_total);
     $display("nbe_tb: test %s, seed %0d, gaps %0d, backpressure %0d, %0d segments, %0d beats, %0d force words",
@@ -366,6 +446,21 @@
     int chosen;
     int offset;
 
+    // a discard segment is cut inside the payload of its last unknown packet
+    if (is_discard) begin
+      cut_planned = plan == PLAN_CUT;
+      cut_armed = 1'b0;
+      if (!cut_planned) return;
+      cut_kind = CUT_BEAT;
+      pick(int'(beats[last_unknown[segment]][31:16]) - 2 * CUT_SKIP - 4, offset);
+      cut_beat = last_unknown[segment] + CUT_SKIP + offset;
+      pick(4, cut_delay);
+      discard_cuts++;
+      $display("nbe_tb: segment %0d is cut %0d cycles after payload beat %0d of the unknown packet at beat %0d",
+               segment, cut_delay, cut_beat - last_unknown[segment], last_unknown[segment] - beat_first[segment]);
+      return;
+    end
+
     // In the reset runs every other segment is cut, so that the one behind it
     // runs in full. A segment that ends in mid-step, with a pair list and no
     // drain, is cut in every run, and the segments on either side of it are not.
@@ -429,10 +524,38 @@
     endcase
   endtask
 
+  // each timed segment of the discard case must have seen its timing
+  task automatic check_plan_done();
+    if (segment < 0) return;
+    case (plan)
+      PLAN_HOLD:
+        if (hold_state != HOLD_DONE)
+          fail("the end of the first drain was not held at the port while the later packets arrived");
+      PLAN_BUBBLES:
+        if (bubble_packets == 0) fail("no in_valid bubble fell inside an unknown packet's payload");
+      PLAN_TAKE: begin
+        if (take_seen != take_cycle)
+          fail($sformatf("the unknown header meant for cycle %0d of the reset was taken in cycle %0d (-1: not taken)",
+                         take_cycle, take_seen));
+        takes_done++;
+      end
+      default: ;
+    endcase
+  endtask
+
   task automatic release_reset();
     if (mismatches > 0)
       fail($sformatf("%0d force words differ from the expected words", mismatches));
+    check_plan_done();
     segment++;
+    plan = plan_of(segment);
+    hold_state = plan == PLAN_HOLD ? HOLD_WAIT : HOLD_OFF;
+    hold_word = segment < DISCARD_SEGMENTS - 2 ? DRAIN_WORDS - 1 : DRAIN_WORDS - 1 - HOLD_QUEUED;
+    hold_quiet = 0;
+    take_state = plan == PLAN_TAKE ? TAKE_WAIT : TAKE_OFF;
+    take_quiet = 0;
+    take_seen = -1;
+    if (plan == PLAN_TAKE) take_cycle = (segment - TAKE_FIRST) / 2;
     phase = PHASE_RUN;
     next_rst_n = 1'b1;
     keep_valid = 1'b0;
@@ -512,6 +635,7 @@
       pair_start = cycle;
     end
     if (pair_hold && present_index == pair_second) pair_second_taken = 1'b1;
+    if (take_state == TAKE_RESET && present_index == beat_end - 1) take_seen = rst_n == 1'b1 ? 0 : low_count;
     present_index++;
 
     if (gaps) begin
@@ -521,6 +645,13 @@
       else if (choice < 16) gap_left = 1 + length % 4;
       else gap_left = 0;
     end
+
+    // one to three idle cycles ahead of every payload beat of an unknown packet
+    if (plan == PLAN_BUBBLES && present_index < beat_end && unknown_payload[present_index]) begin
+      if (gap_left == 0) gap_left = 1 + present_index % 3;
+      if (!unknown_payload[present_index - 1]) bubble_packets++;
+      bubbles++;
+    end
   endtask
 
   // force port
@@ -558,12 +689,13 @@
           if (mismatches >= MISMATCH_LIMIT)
             fail($sformatf("%0d force words differ from the expected words", mismatches));
         end
-        if (force_data[127] !== (position == DRAIN_WORDS - 1) || force_data[125:120] !== 6'd0
-            || (position != DRAIN_WORDS - 1 && force_data[126] !== 1'b0))
+        if (force_data[127] !== (position == DRAIN_WORDS - 1) || force_data[124:120] !== 5'd0
+            || (position != DRAIN_WORDS - 1 && force_data[126:125] !== 2'd0))
           fail($sformatf("force word %0d of a drain has bits 127:120 = %h", position, force_data[127:120]));
         if (position == DRAIN_WORDS - 1) begin
           drains_done++;
           if (force_data[126] === 1'b1) drains_saturated++;
+          if (force_data[125] === 1'b1) drains_discarded++;
         end
         expect_index++;
         segment_words++;
@@ -617,6 +749,14 @@
       $display("FIGURE sustained_pct %0.2f", percent);
     end
     $display("nbe_tb: %0d of %0d drains reported saturation", drains_saturated, drains_done);
+    $display("nbe_tb: %0d of %0d drains reported a discarded packet", drains_discarded, drains_done);
+    if (is_discard) begin
+      check_plan_done();
+      $display("nbe_tb: %0d holds at the end of a drain, %0d bubbles in %0d packets, %0d cuts, %0d unknown headers at a reset",
+               holds_done, bubbles, bubble_packets, discard_cuts, takes_done);
+      if (holds_done != 4 || discard_cuts != 2 || takes_done != 4)
+        fail("the discard run did not time every segment that it should");
+    end
     if (is_drain) begin
       $display("nbe_tb: %0d drains held at the parser behind a drain", pair_holds);
       if (pair_holds == 0) fail("no drain directly behind another was held at the parser");
@@ -645,6 +785,45 @@
       fail($sformatf("the drain behind a drain was not seen waiting within %0d cycles", STALL_LIMIT));
   endtask
 
+  // Word 1,023 of the first drain, or word 1,020 with 1,023 queued behind
+  // it, waits at the port with force_ready low before the packets behind
+  // that drain are presented, and stays there until they have all been
+  // taken and the next drain has had time to start.
+  task automatic watch_hold();
+    if (hold_state == HOLD_WAIT && force_valid === 1'b1 && !force_ready && segment_words == hold_word) begin
+      hold_state = HOLD_ON;
+      hold_start = cycle;
+    end else if (hold_state == HOLD_ON) begin
+      if (present_index >= beat_end) hold_quiet++;
+      if (hold_quiet >= HOLD_SETTLE) begin
+        hold_state = HOLD_DONE;
+        holds_done++;
+        $display("nbe_tb: word %0d of segment %0d held at the port for %0d cycles", hold_word, segment, cycle - hold_start);
+      end else if (cycle - hold_start > STALL_LIMIT) begin
+        fail("the packets behind a held word 1,023 were not taken");
+      end
+    end
+  endtask
+
+  // An unknown header closes the segment. It waits until the engine is
+  // idle, and it is then presented in cycle take_cycle of a reset, counting
+  // the first cycle with rst_n low as 1 and the cycle before it as 0.
+  task automatic plan_take();
+    if (take_state == TAKE_WAIT) begin
+      if (present_index == beat_end - 1 && ready_seen && in_ready === 1'b1 && force_valid === 1'b0) take_quiet++;
+      else take_quiet = 0;
+      if (take_quiet >= TAKE_QUIET) begin
+        take_state = TAKE_RESET;
+        take_next = 0;
+        gap_left = 0;
+      end
+    end
+    if (take_state == TAKE_RESET) begin
+      if (take_next == 1) start_reset(1'b0);
+      else next_rst_n = 1'b1;
+    end
+  endtask
+
   // next cycle's inputs
   task automatic plan_next_cycle();
     bit present;
@@ -657,7 +836,9 @@
       end
       PHASE_RUN: begin
         next_rst_n = 1'b1;
-        if (present_index >= beat_end && expect_index >= expect_end && !(cut_armed && mid_step[segment])) begin
+        if (take_state != TAKE_OFF) begin
+          plan_take();
+        end else if (present_index >= beat_end && expect_index >= expect_end && !(cut_armed && mid_step[segment])) begin
           if (mismatches > 0)
             fail($sformatf("%0d force words differ from the expected words", mismatches));
           phase = PHASE_QUIET;
@@ -684,6 +865,9 @@
     endcase
 
     present = (present_index < beat_end) && (phase == PHASE_RUN || (phase == PHASE_RESET && keep_valid));
+    if (hold_state == HOLD_WAIT && present_index > first_drain[segment]) present = 1'b0;
+    if (take_state == TAKE_WAIT && present_index == beat_end - 1) present = 1'b0;
+    if (take_state == TAKE_RESET) present = present_index < beat_end && take_next >= take_cycle && take_next <= RESET_GRACE;
     if (!present) next_in_valid = 1'b0;
     else if (in_valid && !beat_taken) next_in_valid = 1'b1;
     else if (gap_left > 0) begin
@@ -694,13 +878,15 @@
     // random idle data where the timing is random, so that a beat taken
     // without in_valid shows up as a wrong force word
     next_in_data = in_data;
-    if (!next_in_valid && (gaps || is_reset)) fill_garbage(next_in_data);
+    if (!next_in_valid && (gaps || is_reset || is_discard)) fill_garbage(next_in_data);
     if (next_in_valid) next_in_data = beats[present_index][511:0];
 
     if (is_workload) begin
       next_force_ready = 1'b1;
     end else if (pair_hold && segment_words >= pair_word) begin
       next_force_ready = 1'b0;
+    end else if (hold_state == HOLD_WAIT && segment_words >= hold_word || hold_state == HOLD_ON) begin
+      next_force_ready = 1'b0;
     end else if (hold_left > 0) begin
       hold_left--;
       next_force_ready = 1'b0;
@@ -736,7 +922,9 @@
       watch_force();
       watch_progress();
       watch_drain_pair();
+      watch_hold();
       plan_next_cycle();
+      if (take_state == TAKE_RESET) take_next++;
       rst_n <= next_rst_n;
       in_valid <= next_in_valid;
       in_data <= next_in_data;
@@ -748,6 +936,7 @@
   // compiled only into a separate build of the bench.
 `ifdef NBE_STALL_BURST
 `include "nbe_stall_burst.svh"
+`include "nbe_discard_probes.svh"
 `else
   initial begin
     string name;
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,5 @@
 +test=reset +seed=12 +gaps +backpressure
 +test=fifo_full +seed=11 +backpressure
 +test=edges +seed=10 +gaps +backpressure
++test=discard +seed=13
++test=discard +seed=14 +gaps +backpressure
