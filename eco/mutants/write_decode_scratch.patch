# deliberate test bug: EDGE written at address 0x06 instead of 0x07
--- a/rtl/tfa_registers.sv
+++ b/rtl/tfa_registers.sv
@@ -75,8 +75,10 @@
       case (reg_address)
         ADDRESS_MODULE_ID: module_id <= reg_write_data;
         ADDRESS_K_INIT:    k_init <= reg_write_data[4:0];
-        ADDRESS_SCRATCH:   scratch <= reg_write_data;
-        ADDRESS_TRIG_CTRL: trigger_edge <= reg_write_data[0];
+        ADDRESS_SCRATCH: begin
+          scratch <= reg_write_data;
+          trigger_edge <= reg_write_data[0];
+        end
         default:           ;
       endcase
     end
