deliberate test bug
diff -ruN a/rtl/nbe_j_scatter.sv b/rtl/nbe_j_scatter.sv
--- a/rtl/nbe_j_scatter.sv
+++ b/rtl/nbe_j_scatter.sv
@@ -268,7 +268,7 @@
       saturation_seen <= 1'b0;
       saturation_report <= 1'b0;
     end else begin
-      saturation_seen <= saturation_seen && !saturation_capture || tag_e2.valid && |lane_saturated;
+      saturation_seen <= saturation_seen && !saturation_capture || |lane_saturated;
       if (saturation_capture) begin
         saturation_report <= saturation_seen;
       end
