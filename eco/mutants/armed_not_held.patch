# deliberate test bug: detector armed only in the cycles of a load or ring reset seen
--- a/rtl/tfa_view_ctrl.sv
+++ b/rtl/tfa_view_ctrl.sv
@@ -88,8 +88,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       trigger_armed <= 1'b0;
-    end else if (cfg_loaded | ring_reset_seen) begin
-      trigger_armed <= 1'b1;
+    end else begin
+      trigger_armed <= cfg_loaded | ring_reset_seen;
     end
   end
 
