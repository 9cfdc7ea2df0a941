diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,9 +58,9 @@
      - while ``force_ready`` is low, ``force_valid`` stays high and
        ``force_data`` keeps its value
    * - reset
-     - ``in_ready`` and ``force_valid`` are low from the fifth cycle of a
-       reset to its end (a transfer in the first cycles reaches the units
-       three cycles late and is lost)
+     - ``in_ready`` and ``force_valid`` are low from the fourth cycle of a
+       reset to its end. The units' reset copies are high from that cycle
+       on, and a transfer in the first three cycles is lost with the reset.
    * - post-reset clear
      - ``in_ready`` and ``force_valid`` stay low for the first 259 cycles
        after ``rst_n`` rises (3 of reset pipeline and 256 of clear), and
@@ -115,6 +115,10 @@
    * - ``+test=discard``
      - the segments of the ``discard`` case get the timing of section
        Discard report
+   * - ``+test=reset_drain``
+     - every segment but the last is cut by a reset while its drain runs,
+       as section Reset during a drain describes. ``+backpressure`` is
+       ignored.
 
 In the ``reset`` run a cut segment is chosen from ``+seed``, and the
 segment behind it is never cut. A segment that holds a pair list and no
@@ -198,6 +202,12 @@
        and the resets of section Discard report
    * - ``+test=discard +seed=14 +gaps +backpressure``
      - the same under random timing, which the timed segments override
+   * - ``+test=reset_drain +seed=15 +verilator+seed+1``
+     - four resets while a drain runs at full rate, from a random start
+   * - ``+test=reset_drain +seed=16 +verilator+seed+2``
+     - the same at other word offsets and from another start
+   * - ``+test=reset_drain +seed=17 +verilator+seed+5``
+     - the same at other word offsets and from another start
 
 The stall-burst run, ``+test=stall_burst +seed=9``, stands in
 ``burst_runs.txt`` with a second discard run (section Discard report) and
@@ -297,6 +307,33 @@
        section Discard faults, which passes only when every fault fails
        some run
 
+Release 1.7.1 is built from the 1.7 sources with the patches of ``eco/fix``
+applied (``make fix-sources``, into ``build/fix/src``), and its runs carry
+``+cases=build/fix/cases``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - target
+     - run
+   * - ``make fix-cases``
+     - writes the 1.7.1 cases into ``build/fix/cases``
+   * - ``make fix-bench``
+     - every run of ``runs.txt``, ``rules_runs.txt`` and ``burst_runs.txt``
+       in the two-state simulator
+   * - ``make fix-bench-four-state``
+     - the same runs in the four-state simulator
+   * - ``make fix-cases-check``
+     - a second generation gives the same files, every case but
+       ``reset_drain`` equals the 1.7 case byte for byte, the same
+       comparison fails on a copy with one word changed, and the water-box
+       check passes
+   * - ``make fix-bench-fault``
+     - the runs of ``runs.txt`` and ``burst_runs.txt`` on each fault of
+       section Reset during a drain, and the ``reset_drain`` runs in the
+       four-state simulator, which passes only when every fault fails
+       some run
+
 Figures
 -------
 
@@ -586,6 +623,63 @@
 meet (``discard_take_in_reset``), and only a reset of a single cycle, which
 the interface does not allow, would show the difference.
 
+Reset during a drain
+--------------------
+
+The units take a reset three cycles after ``rst_n``, so the ports are
+judged from the fourth cycle of a reset. ``in_ready`` is masked by the
+parser's reset copy. From release 1.7.1 ``force_valid`` is masked by the
+scatter's reset copy as well, and it is low from cycle 4 on even while a
+drain runs with ``force_ready`` high.
+
+``+test=reset_drain`` runs the ``reset_drain`` case, whose five segments
+each load a full setup, run a list of 10 entries and drain. Every segment
+but the last is cut by a reset of 8 cycles while its drain runs with
+``force_ready`` high, one word a cycle. Cut ``k`` of four falls after ``n``
+words of the drain, with ``n`` drawn from ``+seed`` between ``100 + 230k``
+and ``329 + 230k``, and ``rst_n`` falls in the cycle after word ``n - 1`` is
+taken. The words taken in cycles 1 to 3 of the reset are checked against
+``expect.hex`` like every other word. The reset check then judges cycle 4,
+which would carry word ``n + 3``. The run fails when a cut has no word
+taken in cycle 3, since cycle 4 would then show nothing, and when fewer than
+four cuts were seen. The last segment runs whole.
+
+The first reset starts at time zero, from the start state of the
+simulator. The two-state runs start every register at a random value
+(``+verilator+rand+reset+2``), drawn from ``+verilator+seed``, so each of
+the three runs judges cycle 4 of the first reset from a state of its own.
+The four-state runs start every register unknown, and ``force_valid`` must
+then be 0 in cycle 4, not X.
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - result
+   * - ``unmasked``: ``force_valid`` is the output register's valid flop
+       again, as in release 1.7
+     - caught by seven two-state runs, the three ``reset_drain`` runs,
+       ``+test=reset +seed=7`` and the three discard runs, in each of
+       which a reset falls while words leave the port. The ``reset_drain``
+       run with ``+verilator+seed+1`` fails with ``force_valid = 1 in
+       cycle 4 of reset`` at its first cut, and the runs with seeds 2 and
+       5, whose start state has the valid flop set in cycle 4, fail at the
+       first reset. In the four-state simulator the three ``reset_drain``
+       runs fail at the first reset with ``force_valid = x``.
+
+The word that the unmasked port gives in cycle 4 equals the expected word,
+so only the reset check sees the fault. In the 1.7.1 build, and in the
+unmasked copy, which has the same registers, the start states of seeds 2,
+5, 8, 9, 12, 20, 26 and 29 of seeds 1 to 40 have the valid flop set in
+cycle 4 of the first reset. Five other seeds (6, 7, 16, 24 and 34) stop in
+cycle 3 of the first reset on the scatter's ``bank_port_single`` assertion
+and are not used. In their start state the scatter's reset copy is high in
+cycle 2, which arms the assertion while the lanes still hold random state.
+The start state that a seed gives changes with the code of the design and
+of the bench (in the 1.7 build seed 5 leaves the valid flop clear). After
+such a change, ``make fix-bench-fault`` shows again which ``reset_drain``
+runs fail at the first reset.
+
 Rule checks
 -----------
 
diff -ruN a/tb/nbe_tb.sv b/tb/nbe_tb.sv
--- a/tb/nbe_tb.sv
+++ b/tb/nbe_tb.sv
@@ -24,10 +24,15 @@
   localparam int TAKE_QUIET = 16;
   localparam int CUT_SKIP = 2;
 
-  // in_ready and force_valid may still be high in the cycles before the
-  // reset pipeline reaches the units, so they are judged from the fifth
+  // in_ready and force_valid may still be high in the three cycles before
+  // the reset pipeline reaches the units, so they are judged from the fourth
   // cycle of a reset on
-  localparam int RESET_GRACE = 4;
+  localparam int RESET_GRACE = 3;
+
+  // A reset_drain cut falls after 100 to 1,020 words of the drain, so that
+  // a word is still due in cycle 4 of the reset, 1,023 at the latest.
+  localparam int DRAIN_CUT_FIRST = 100;
+  localparam int DRAIN_CUT_LAST = DRAIN_WORDS - 1 - RESET_GRACE;
 
   localparam logic [15:0] KIND_BEAT = 16'h0000;
   localparam logic [15:0] KIND_SEGMENT = 16'h0001;
@@ -95,6 +100,7 @@
   bit    is_drain = 1'b0;
   bit    is_reset = 1'b0;
   bit    is_discard = 1'b0;
+  bit    is_reset_drain = 1'b0;
 
   // case files
   logic [527:0] beats [BEAT_DEPTH];
@@ -191,6 +197,7 @@
   int      take_next = 0;
   int      take_seen = -1;
   int      takes_done = 0;
+  int      drain_cuts = 0;
 
   logic         next_rst_n = 1'b0;
   logic         next_in_valid = 1'b0;
@@ -410,10 +417,12 @@
     is_drain = (test_name == "drain");
     is_reset = (test_name == "reset");
     is_discard = (test_name == "discard");
+    is_reset_drain = (test_name == "reset_drain");
     if (is_workload) begin
       gaps = 1'b0;
       backpressure = 1'b0;
     end
+    if (is_reset_drain) backpressure = 1'b0;
     random_state ^= 64'(seed) * 64'h0000_0100_0000_01b3;
     if (random_state == 0) random_state = 64'h1;
 
@@ -461,6 +470,22 @@
       return;
     end
 
+    // every reset_drain segment but the last is cut in its own band of the drain
+    if (is_reset_drain) begin
+      int band;
+      cut_planned = segment < segment_total - 1;
+      cut_armed = 1'b0;
+      if (!cut_planned) return;
+      band = (DRAIN_CUT_LAST - DRAIN_CUT_FIRST + 1) / (segment_total - 1);
+      pick(band, offset);
+      cut_kind = CUT_WORD;
+      cut_word = DRAIN_CUT_FIRST + segment * band + offset - 1;
+      cut_delay = 0;
+      $display("nbe_tb: segment %0d is cut after force word %0d of %0d, with force_ready high",
+               segment, cut_word, word_count);
+      return;
+    end
+
     // In the reset runs every other segment is cut, so that the one behind it
     // runs in full. A segment that ends in mid-step, with a pair list and no
     // drain, is cut in every run, and the segments on either side of it are not.
@@ -718,6 +743,16 @@
     held_data = force_data;
   endtask
 
+  // The port must still give a word in the cycle before the one judged,
+  // or the cut shows nothing.
+  task automatic watch_drain_cut();
+    if (!is_reset_drain || segment < 0 || rst_n != 1'b0 || low_count != RESET_GRACE) return;
+    if (!word_taken)
+      fail($sformatf("no force word was taken in cycle %0d of the reset, after %0d of %0d words",
+                     RESET_GRACE, segment_words, expect_end - word_first[segment]));
+    drain_cuts++;
+  endtask
+
   // watchdog
   task automatic watch_progress();
     if (cycle > cycle_limit)
@@ -757,6 +792,11 @@
       if (holds_done != 4 || discard_cuts != 2 || takes_done != 4)
         fail("the discard run did not time every segment that it should");
     end
+    if (is_reset_drain) begin
+      $display("nbe_tb: %0d resets cut a drain with a word taken in cycle %0d", drain_cuts, RESET_GRACE);
+      if (drain_cuts != segment_total - 1)
+        fail($sformatf("%0d of the %0d cut segments were reset while their drain ran", drain_cuts, segment_total - 1));
+    end
     if (is_drain) begin
       $display("nbe_tb: %0d drains held at the parser behind a drain", pair_holds);
       if (pair_holds == 0) fail("no drain directly behind another was held at the parser");
@@ -878,7 +918,7 @@
     // random idle data where the timing is random, so that a beat taken
     // without in_valid shows up as a wrong force word
     next_in_data = in_data;
-    if (!next_in_valid && (gaps || is_reset || is_discard)) fill_garbage(next_in_data);
+    if (!next_in_valid && (gaps || is_reset || is_discard || is_reset_drain)) fill_garbage(next_in_data);
     if (next_in_valid) next_in_data = beats[present_index][511:0];
 
     if (is_workload) begin
@@ -920,6 +960,7 @@
       check_reset_rules();
       watch_inbound();
       watch_force();
+      watch_drain_cut();
       watch_progress();
       watch_drain_pair();
       watch_hold();
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -12,3 +12,6 @@
 +test=edges +seed=10 +gaps +backpressure
 +test=discard +seed=13
 +test=discard +seed=14 +gaps +backpressure
++test=reset_drain +seed=15 +verilator+seed+1
++test=reset_drain +seed=16 +verilator+seed+2
++test=reset_drain +seed=17 +verilator+seed+5
