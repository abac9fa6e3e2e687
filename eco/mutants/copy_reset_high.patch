# deliberate test bug: core copy of EDGE reset to 1
--- a/rtl/tfa_registers.sv
+++ b/rtl/tfa_registers.sv
@@ -223,7 +223,7 @@
     if (!core_rst_n) begin
       cfg_module_id <= MODULE_ID_DEFAULT;
       cfg_k_init <= K_INIT_DEFAULT;
-      cfg_trigger_edge <= 1'b0;
+      cfg_trigger_edge <= 1'b1;
     end else if (cfg_loaded) begin
       cfg_module_id <= config_hold[12:5];
       cfg_k_init <= held_k_init;
