deliberate test bug
diff -ruN a/rtl/nbe_j_scatter.sv b/rtl/nbe_j_scatter.sv
--- a/rtl/nbe_j_scatter.sv
+++ b/rtl/nbe_j_scatter.sv
@@ -362,7 +362,7 @@
 
   always_ff @(posedge clk) begin
     if (head_load) begin
-      head_discarded <= discard_report && (queue_count != 2'd0 ? queue_front[120] : fetch_word[120]);
+      head_discarded <= discard_pending && (queue_count != 2'd0 ? queue_front[120] : fetch_word[120]);
     end
   end
 
