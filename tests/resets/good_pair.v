// ---------------------------------------------------------------------------
// good_pair.v    Two clock domains, each reset on its own
// ---------------------------------------------------------------------------

module reset_pair (clk_core, rst_core_n, clk_link, rst_link_n, test_mode, scan_en, scan_in,
                   write_enable, data_in, data_out, spare_out);
  input  clk_core;
  input  rst_core_n;
  input  clk_link;
  input  rst_link_n;
  input  test_mode;
  input  scan_en;
  input  scan_in;
  input  write_enable;
  input  data_in;
  output data_out;
  output spare_out;

  wire high;
  wire core_stage1;
  wire core_stage2;
  wire core_rst_n;
  wire link_stage1;
  wire link_stage2;
  wire link_rst_n;
  wire core_gated_clk;
  wire core_data;
  wire link_sync1;
  wire link_sync2;

  sg13g2_tiehi u_tie (.L_HI(high));

  // core reset synchronizer
  sg13g2_dfrbpq_1 \u_core_reset.u_stage1  (.D(high), .CLK(clk_core), .RESET_B(rst_core_n), .Q(core_stage1));
  sg13g2_dfrbpq_1 \u_core_reset.u_stage2  (.D(core_stage1), .CLK(clk_core), .RESET_B(rst_core_n), .Q(core_stage2));
  sg13g2_mux2_1   \u_core_reset.u_bypass  (.A0(core_stage2), .A1(rst_core_n), .S(test_mode), .X(core_rst_n));

  // link reset synchronizer
  sg13g2_dfrbpq_1 \u_link_reset.u_stage1  (.D(high), .CLK(clk_link), .RESET_B(rst_link_n), .Q(link_stage1));
  sg13g2_dfrbpq_1 \u_link_reset.u_stage2  (.D(link_stage1), .CLK(clk_link), .RESET_B(rst_link_n), .Q(link_stage2));
  sg13g2_mux2_1   \u_link_reset.u_bypass  (.A0(link_stage2), .A1(rst_link_n), .S(test_mode), .X(link_rst_n));

  // core scan flop behind a clock gate
  sg13g2_slgcp_1   u_core_gate (.GATE(write_enable), .SCE(scan_en), .CLK(clk_core), .GCLK(core_gated_clk));
  sg13g2_sdfrbpq_1 u_core_flop (.D(data_in), .SCD(scan_in), .SCE(scan_en), .CLK(core_gated_clk),
                                .RESET_B(core_rst_n), .Q(core_data));

  // link synchronizer and register
  sg13g2_dfrbpq_1 u_link_sync1 (.D(core_data), .CLK(clk_link), .RESET_B(link_rst_n), .Q(link_sync1));
  sg13g2_dfrbpq_1 u_link_sync2 (.D(link_sync1), .CLK(clk_link), .RESET_B(link_rst_n), .Q(link_sync2));
  sg13g2_dfrbpq_1 u_link_flop  (.D(link_sync2), .CLK(clk_link), .RESET_B(link_rst_n), .Q(data_out));

  // register without reset
  sg13g2_dfrbpq_1 u_spare_flop (.D(data_in), .CLK(clk_core), .RESET_B(high), .Q(spare_out));

endmodule
