# deliberate test bug: EDGE of the detector taken from the core copy at each close
--- a/rtl/tfa_view_ctrl.sv
+++ b/rtl/tfa_view_ctrl.sv
@@ -45,6 +45,7 @@
   logic        trigger_now;
   logic        trigger_before;
   logic        trigger_edge;
+  logic        view_trigger_edge;
 
   logic        close_pending;
   logic        close_waited;
@@ -95,8 +96,8 @@
 
   // With EDGE at 1 both samples are inverted, so a falling edge closes and
   // a change of EDGE alone never makes an edge
-  assign trigger_now    = trigger_sync ^ cfg_trigger_edge;
-  assign trigger_before = trigger_previous ^ cfg_trigger_edge;
+  assign trigger_now    = trigger_sync ^ view_trigger_edge;
+  assign trigger_before = trigger_previous ^ view_trigger_edge;
   assign trigger_edge   = trigger_armed & (trigger_warmup == 2'd3) & trigger_now & ~trigger_before;
 
   // ---------------------------------------------------------------------------
@@ -153,7 +154,9 @@
       view_flags       <= 8'd0;
       view_module_id   <= 8'd0;
       view_k_init      <= 5'd0;
+      view_trigger_edge <= 1'b0;
     end else if (close_now) begin
+      view_trigger_edge <= cfg_trigger_edge;
       next_view_number <= next_view_number + 16'd1;
       first_pending    <= 1'b0;
       lost_pending     <= 1'b0;
