# deliberate test bug: TRIG_CTRL also written and read at address 0x08
--- a/rtl/tfa_registers.sv
+++ b/rtl/tfa_registers.sv
@@ -76,7 +76,7 @@
         ADDRESS_MODULE_ID: module_id <= reg_write_data;
         ADDRESS_K_INIT:    k_init <= reg_write_data[4:0];
         ADDRESS_SCRATCH:   scratch <= reg_write_data;
-        ADDRESS_TRIG_CTRL: trigger_edge <= reg_write_data[0];
+        ADDRESS_TRIG_CTRL, 7'h08: trigger_edge <= reg_write_data[0];
         default:           ;
       endcase
     end
@@ -99,7 +99,7 @@
       ADDRESS_LATE:      reg_read_data = late_snapshot;
       ADDRESS_LOST:      reg_read_data = lost_snapshot;
       ADDRESS_SCRATCH:   reg_read_data = scratch;
-      ADDRESS_TRIG_CTRL: reg_read_data = {7'b0000000, trigger_edge};
+      ADDRESS_TRIG_CTRL, 7'h08: reg_read_data = {7'b0000000, trigger_edge};
       default:           reg_read_data = 8'h00;
     endcase
   end
