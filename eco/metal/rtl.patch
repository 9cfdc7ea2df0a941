--- a/rtl/nbe.sv
+++ b/rtl/nbe.sv
@@ -53,6 +53,7 @@
   logic         drain_busy;
   logic         clear_busy;
   logic         drain_start;
+  logic         discard_pending;
 
   nbe_inbound u_inbound (
     .clk          (clk),
@@ -77,7 +78,8 @@
     .scatter_idle (scatter_idle),
     .drain_busy   (drain_busy),
     .clear_busy   (clear_busy),
-    .drain_start  (drain_start)
+    .drain_start  (drain_start),
+    .discard_pending (discard_pending)
   );
 
   // pair-list fifo
@@ -329,6 +331,7 @@
     .b_wdata       (b_wdata),
     .b_rdata       (b_rdata),
     .drain_start   (drain_start),
+    .discard_pending (discard_pending),
     .drain_busy    (drain_busy),
     .clear_busy    (clear_busy),
     .scatter_idle  (scatter_idle),
--- a/rtl/nbe_inbound.sv
+++ b/rtl/nbe_inbound.sv
@@ -27,7 +27,8 @@
   input  logic         scatter_idle,
   input  logic         drain_busy,
   input  logic         clear_busy,
-  output logic         drain_start
+  output logic         drain_start,
+  output logic         discard_pending
 );
 
   localparam logic [3:0] OP_COORD = 4'd1;
@@ -125,6 +126,32 @@
              || (state == TABLE && head_valid && segment == 2'd3)
              || (state == LIST && head_valid && (entries_left == 16'd0 || (pushed && (slot == 4'd15 || entries_left == 16'd1))));
 
+  // discard report (release 1.6): a header with an unknown opcode taken
+  // since the last drain or reset sets discard_seen. The parser takes
+  // headers in stream order and holds a drain at the barrier until it
+  // starts, so drain_start divides the packets ahead of the drain from
+  // those behind it; discard_pending keeps the value for the scatter until
+  // the drain reads its word 1023. It needs no reset: every drain loads it
+  // when it starts.
+  logic unknown_take;
+  logic discard_seen;
+
+  assign unknown_take = state == HEADER && head_valid && !barrier_op && opcode != OP_LIST;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      discard_seen <= 1'b0;
+    end else begin
+      discard_seen <= discard_seen && !drain_start || unknown_take;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (drain_start) begin
+      discard_pending <= discard_seen;
+    end
+  end
+
   always_ff @(posedge clk) begin
     case (state)
       HEADER: begin
--- a/rtl/nbe_j_scatter.sv
+++ b/rtl/nbe_j_scatter.sv
@@ -22,6 +22,7 @@
   output logic [3:0][127:0]       b_wdata,
   input  logic [3:0][127:0]       b_rdata,
   input  logic                    drain_start,
+  input  logic                    discard_pending,
   output logic                    drain_busy,
   output logic                    clear_busy,
   output logic                    scatter_idle,
@@ -275,6 +276,18 @@
     end
   end
 
+  // discard report (release 1.6): the parser's flag for this drain, taken
+  // at the read of word 1023 like the saturation report. It needs no reset:
+  // the read of word 1023 always loads it before that word can reach the
+  // output register.
+  logic discard_report;
+
+  always_ff @(posedge clk) begin
+    if (saturation_capture) begin
+      discard_report <= discard_pending;
+    end
+  end
+
   // output queue, head first
   logic [120:0]      fetch_word;
   logic [2:0][120:0] queue;
@@ -343,7 +356,17 @@
     end
   end
 
-  assign force_data = {head_word[120], head_saturated, 6'd0, head_word[119:0]};
+  // bit 125 loads with the word, like bit 126. The report changes only at
+  // the next drain's read of word 1023, long after this word has left.
+  logic head_discarded;
+
+  always_ff @(posedge clk) begin
+    if (head_load) begin
+      head_discarded <= discard_report && (queue_count != 2'd0 ? queue_front[120] : fetch_word[120]);
+    end
+  end
+
+  assign force_data = {head_word[120], head_saturated, head_discarded, 5'd0, head_word[119:0]};
 
   // credits for the queue and the read in flight
   always_ff @(posedge clk) begin
