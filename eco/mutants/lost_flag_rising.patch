# deliberate test bug: lost flag set by rising edges whatever EDGE holds
--- a/rtl/tfa_view_ctrl.sv
+++ b/rtl/tfa_view_ctrl.sv
@@ -161,7 +161,7 @@
       view_flags       <= {5'b00000, lost_pending | trigger_edge, close_waited, first_pending};
       view_module_id   <= cfg_module_id;
       view_k_init      <= (cfg_k_init > 5'd16) ? 5'd16 : cfg_k_init;
-    end else if (close_pending & trigger_edge) begin
+    end else if (close_pending & trigger_armed & (trigger_warmup == 2'd3) & trigger_sync & ~trigger_previous) begin
       lost_pending <= 1'b1;
     end
   end
