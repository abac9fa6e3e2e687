# deliberate test bug: TRIG_CTRL reads 0 whatever EDGE holds
--- a/rtl/tfa_registers.sv
+++ b/rtl/tfa_registers.sv
@@ -99,7 +99,7 @@
       ADDRESS_LATE:      reg_read_data = late_snapshot;
       ADDRESS_LOST:      reg_read_data = lost_snapshot;
       ADDRESS_SCRATCH:   reg_read_data = scratch;
-      ADDRESS_TRIG_CTRL: reg_read_data = {7'b0000000, trigger_edge};
+      ADDRESS_TRIG_CTRL: reg_read_data = 8'h00;
       default:           reg_read_data = 8'h00;
     endcase
   end
