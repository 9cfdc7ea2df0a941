deliberate test bug
--- a/rtl/nbe_j_scatter.sv
+++ b/rtl/nbe_j_scatter.sv
@@ -262,7 +262,7 @@
   logic saturation_report;
   logic saturation_capture;
 
-  assign saturation_capture = drain_read && drain_word == 10'd1023;
+  assign saturation_capture = force_valid && force_ready && force_data[127];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -366,7 +366,7 @@
     end
   end
 
-  assign force_data = {head_word[120], head_saturated, head_discarded, 5'd0, head_word[119:0]};
+  assign force_data = {head_word[120], head_word[120] && saturation_seen, head_discarded, 5'd0, head_word[119:0]};
 
   // credits for the queue and the read in flight
   always_ff @(posedge clk) begin
