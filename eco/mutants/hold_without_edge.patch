# deliberate test bug: EDGE not carried in config_hold
--- a/rtl/tfa_registers.sv
+++ b/rtl/tfa_registers.sv
@@ -195,7 +195,7 @@
 
   always_ff @(posedge clk_ring) begin
     if (config_start) begin
-      config_hold <= {trigger_edge, module_id, k_init};
+      config_hold <= {1'b0, module_id, k_init};
     end
   end
 
