# deliberate test bug: EDGE inverts the previous sample but not the current one
--- a/rtl/tfa_view_ctrl.sv
+++ b/rtl/tfa_view_ctrl.sv
@@ -95,7 +95,7 @@
 
   // With EDGE at 1 both samples are inverted, so a falling edge closes and
   // a change of EDGE alone never makes an edge
-  assign trigger_now    = trigger_sync ^ cfg_trigger_edge;
+  assign trigger_now    = trigger_sync;
   assign trigger_before = trigger_previous ^ cfg_trigger_edge;
   assign trigger_edge   = trigger_armed & (trigger_warmup == 2'd3) & trigger_now & ~trigger_before;
 
