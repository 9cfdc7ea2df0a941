diff -ruN a/rtl/nbe_j_scatter.sv b/rtl/nbe_j_scatter.sv
--- a/rtl/nbe_j_scatter.sv
+++ b/rtl/nbe_j_scatter.sv
@@ -374,7 +374,7 @@
   // word is taken in a cycle with the reset copy high; the flop clears at
   // the end of the first such cycle. The queue, the credits and the output
   // register's load follow the flop, which the same reset clears.
-  assign force_port_valid = force_valid && !rst;
+  assign force_port_valid = force_valid;
 
   // credits for the queue and the read in flight
   always_ff @(posedge clk) begin
