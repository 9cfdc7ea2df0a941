deliberate test bug
diff -ruN a/rtl/nbe_j_scatter.sv b/rtl/nbe_j_scatter.sv
--- a/rtl/nbe_j_scatter.sv
+++ b/rtl/nbe_j_scatter.sv
@@ -366,7 +366,7 @@
     end
   end
 
-  assign force_data = {head_word[120], head_saturated, head_discarded, 5'd0, head_word[119:0]};
+  assign force_data = {head_word[120], head_saturated, 1'b0, 5'd0, head_word[119:0]};
 
   // credits for the queue and the read in flight
   always_ff @(posedge clk) begin
