# deliberate test bug: ring reset leaves trigger_edge as it was
--- a/rtl/tfa_registers.sv
+++ b/rtl/tfa_registers.sv
@@ -70,7 +70,6 @@
       module_id <= MODULE_ID_DEFAULT;
       k_init <= K_INIT_DEFAULT;
       scratch <= 8'h00;
-      trigger_edge <= 1'b0;
     end else begin
       case (reg_address)
         ADDRESS_MODULE_ID: module_id <= reg_write_data;
