# deliberate test bug: readout ready drops for a cycle at rising edges whatever EDGE holds
--- a/rtl/tfa_view_ctrl.sv
+++ b/rtl/tfa_view_ctrl.sv
@@ -110,7 +110,7 @@
   assign close_now = close_pending & accumulation_idle & ~stream_active;
 
   // ready falls in the cycle after the edge is seen
-  assign accept_enable = ~close_pending & ~trigger_edge & cleared;
+  assign accept_enable = ~close_pending & ~trigger_edge & ~(trigger_armed & (trigger_warmup == 2'd3) & trigger_sync & ~trigger_previous) & cleared;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
