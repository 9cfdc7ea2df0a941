--- a/rtl/nbe.sv
+++ b/rtl/nbe.sv
@@ -336,7 +336,7 @@
     .clear_busy    (clear_busy),
     .scatter_idle  (scatter_idle),
     .force_data    (force_data),
-    .force_valid   (force_valid),
+    .force_port_valid (force_valid),
     .force_ready   (force_ready)
   );
 
--- a/rtl/nbe_j_scatter.sv
+++ b/rtl/nbe_j_scatter.sv
@@ -27,7 +27,7 @@
   output logic                    clear_busy,
   output logic                    scatter_idle,
   output logic [127:0]            force_data,
-  output logic                    force_valid,
+  output logic                    force_port_valid,
   input  logic                    force_ready
 );
 
@@ -297,6 +297,7 @@
   logic [1:0]        queue_tail;
   logic [120:0]      head_word;
   logic              head_saturated;
+  logic              force_valid;
   logic              head_load;
   logic              queue_pop;
   logic              queue_push;
@@ -368,6 +369,13 @@
 
   assign force_data = {head_word[120], head_saturated, head_discarded, 5'd0, head_word[119:0]};
 
+  // The port's valid is the output register's valid flop masked by the
+  // scatter's reset copy, as in_ready is masked by the parser's, so that no
+  // word is taken in a cycle with the reset copy high; the flop clears at
+  // the end of the first such cycle. The queue, the credits and the output
+  // register's load follow the flop, which the same reset clears.
+  assign force_port_valid = force_valid && !rst;
+
   // credits for the queue and the read in flight
   always_ff @(posedge clk) begin
     if (rst) begin
