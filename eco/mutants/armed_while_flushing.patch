# deliberate test bug: detector armed by any flush of the core side
--- a/rtl/tfa_flush.sv
+++ b/rtl/tfa_flush.sv
@@ -81,6 +81,6 @@
 
   assign flushing = request | other_request_synced | acknowledge | acknowledge_last;
 
-  assign other_flushing = other_request_synced;
+  assign other_flushing = flushing;
 
 endmodule
