# deliberate test bug: LOST counts rising edges whatever EDGE holds
--- a/rtl/tfa_view_ctrl.sv
+++ b/rtl/tfa_view_ctrl.sv
@@ -177,7 +177,7 @@
     end else begin
       if (close_now & close_waited & (status_late != 8'hFF))
         status_late <= status_late + 8'd1;
-      if (close_pending & trigger_edge & (status_lost != 8'hFF))
+      if (close_pending & trigger_armed & (trigger_warmup == 2'd3) & trigger_sync & ~trigger_previous & (status_lost != 8'hFF))
         status_lost <= status_lost + 8'd1;
     end
   end
