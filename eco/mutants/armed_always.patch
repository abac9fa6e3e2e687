# deliberate test bug: detector armed from the core reset on
--- a/rtl/tfa_view_ctrl.sv
+++ b/rtl/tfa_view_ctrl.sv
@@ -87,7 +87,7 @@
   // holds the default, as the core copy does, so the detector arms then too.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      trigger_armed <= 1'b0;
+      trigger_armed <= 1'b1;
     end else if (cfg_loaded | ring_reset_seen) begin
       trigger_armed <= 1'b1;
     end
