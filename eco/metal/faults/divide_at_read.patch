deliberate test bug
diff -ruN a/rtl/nbe_inbound.sv b/rtl/nbe_inbound.sv
--- a/rtl/nbe_inbound.sv
+++ b/rtl/nbe_inbound.sv
@@ -134,23 +134,10 @@
   // the drain reads its word 1023. It needs no reset: every drain loads it
   // when it starts.
   logic unknown_take;
-  logic discard_seen;
 
   assign unknown_take = state == HEADER && head_valid && !barrier_op && opcode != OP_LIST;
 
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      discard_seen <= 1'b0;
-    end else begin
-      discard_seen <= discard_seen && !drain_start || unknown_take;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (drain_start) begin
-      discard_pending <= discard_seen;
-    end
-  end
+  assign discard_pending = unknown_take;
 
   always_ff @(posedge clk) begin
     case (state)
diff -ruN a/rtl/nbe_j_scatter.sv b/rtl/nbe_j_scatter.sv
--- a/rtl/nbe_j_scatter.sv
+++ b/rtl/nbe_j_scatter.sv
@@ -280,11 +280,18 @@
   // at the read of word 1023 like the saturation report. It needs no reset:
   // the read of word 1023 always loads it before that word can reach the
   // output register.
+  logic discard_seen;
   logic discard_report;
 
   always_ff @(posedge clk) begin
-    if (saturation_capture) begin
-      discard_report <= discard_pending;
+    if (rst) begin
+      discard_seen <= 1'b0;
+      discard_report <= 1'b0;
+    end else begin
+      discard_seen <= discard_seen && !saturation_capture || discard_pending;
+      if (saturation_capture) begin
+        discard_report <= discard_seen;
+      end
     end
   end
 
