# deliberate test bug: detector armed by a load of the core copy only
--- a/rtl/tfa_view_ctrl.sv
+++ b/rtl/tfa_view_ctrl.sv
@@ -88,7 +88,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       trigger_armed <= 1'b0;
-    end else if (cfg_loaded | ring_reset_seen) begin
+    end else if (cfg_loaded) begin
       trigger_armed <= 1'b1;
     end
   end
