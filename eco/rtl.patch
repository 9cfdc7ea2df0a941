diff -ruN a/rtl/nbe.sv b/rtl/nbe.sv
--- a/rtl/nbe.sv
+++ b/rtl/nbe.sv
@@ -208,6 +208,7 @@
 
   // lanes
   logic [LANES-1:0][119:0] lane_force;
+  logic [LANES-1:0]        lane_saturated;
   logic [1:0]              tbl_ce;
   logic [1:0]              tbl_we;
   logic [1:0][7:0]         tbl_addr;
@@ -239,7 +240,8 @@
       .tbl_addr    (tbl_addr[lane]),
       .tbl_wdata   (tbl_wdata[lane]),
       .tbl_rdata   (tbl_rdata[lane]),
-      .lane_force  (lane_force[lane])
+      .lane_force  (lane_force[lane]),
+      .lane_saturated (lane_saturated[lane])
     );
   end
 
@@ -311,6 +313,7 @@
     .tag_e1        (tag_e1),
     .tag_e         (tag_e),
     .lane_force    (lane_force),
+    .lane_saturated (lane_saturated),
     .flush_pending (flush_pending),
     .flush_addr    (flush_addr),
     .flush_data    (flush_data),
diff -ruN a/rtl/nbe_j_scatter.sv b/rtl/nbe_j_scatter.sv
--- a/rtl/nbe_j_scatter.sv
+++ b/rtl/nbe_j_scatter.sv
@@ -11,6 +11,7 @@
   input  nbe_pkg::tag_t           tag_e1,
   input  nbe_pkg::tag_t           tag_e,
   input  logic [LANES-1:0][119:0] lane_force,
+  input  logic [LANES-1:0]        lane_saturated,
   input  logic [3:0]              flush_pending,
   input  logic [7:0]              flush_addr,
   input  logic [3:0][119:0]       flush_data,
@@ -252,6 +253,28 @@
     end
   end
 
+  // saturation report
+  // Pairs reach stage 9 in stream order, and none of the entries behind a
+  // drain issues before its last zero write, so the read of word 1023
+  // divides the pairs ahead of the drain from those behind it.
+  logic saturation_seen;
+  logic saturation_report;
+  logic saturation_capture;
+
+  assign saturation_capture = drain_read && drain_word == 10'd1023;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturation_seen <= 1'b0;
+      saturation_report <= 1'b0;
+    end else begin
+      saturation_seen <= saturation_seen && !saturation_capture || tag_e2.valid && |lane_saturated;
+      if (saturation_capture) begin
+        saturation_report <= saturation_seen;
+      end
+    end
+  end
+
   // output queue, head first
   logic [120:0]      fetch_word;
   logic [2:0][120:0] queue;
@@ -260,6 +283,7 @@
   logic [1:0]        queue_head;
   logic [1:0]        queue_tail;
   logic [120:0]      head_word;
+  logic              head_saturated;
   logic              head_load;
   logic              queue_pop;
   logic              queue_push;
@@ -292,6 +316,13 @@
     end
   end
 
+  // only word 1023 carries the last bit, and the report is taken at its read
+  always_ff @(posedge clk) begin
+    if (head_load) begin
+      head_saturated <= saturation_report && (queue_count != 2'd0 ? queue_front[120] : fetch_word[120]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       force_valid <= 1'b0;
@@ -312,7 +343,7 @@
     end
   end
 
-  assign force_data = {head_word[120], 7'd0, head_word[119:0]};
+  assign force_data = {head_word[120], head_saturated, 6'd0, head_word[119:0]};
 
   // credits for the queue and the read in flight
   always_ff @(posedge clk) begin
diff -ruN a/rtl/nbe_lane.sv b/rtl/nbe_lane.sv
--- a/rtl/nbe_lane.sv
+++ b/rtl/nbe_lane.sv
@@ -22,7 +22,8 @@
   output logic [7:0]   tbl_addr,
   output logic [127:0] tbl_wdata,
   input  logic [127:0] tbl_rdata,
-  output logic [119:0] lane_force
+  output logic [119:0] lane_force,
+  output logic         lane_saturated
 );
 
   import nbe_pkg::*;
@@ -329,6 +330,14 @@
     end
   end
 
+  logic scalar_saturated_s9;
+
+  always_ff @(posedge clk_held) begin
+    scalar_saturated_s9 <= scalar_overflow;
+  end
+
+  assign lane_saturated = scalar_saturated_s9;
+
   // stages 10 and 11: components, rounded to 40 bits
   for (genvar c = 0; c < 3; c++) begin : component
     logic [12:0][47:0] rows;
