// ---------------------------------------------------------------------------
// tfa_tb_reset_domains.sv    Core-domain change monitor inside the RTL
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// Bound into the RTL top for RTL simulation only. The signed-off bench must
// run on netlists, whose nets lose these names, and may not reach inside the
// design, so this file stays out of its file list.
module tfa_tb_reset_domains (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       fifo_ready,
  input logic       fifo_discard,
  input logic [7:0] cfg_module_id,
  input logic [4:0] cfg_k_init,
  input logic       cfg_trigger_edge
);

  import tfa_tb_pkg::*;

  realtime core_edge_ns = 0.0;

  always @(posedge clk_core) core_edge_ns = $realtime;

  always @(fifo_ready or fifo_discard or cfg_module_id or cfg_k_init or cfg_trigger_edge)
    if ($realtime > 0 && rst_core_n === 1'b1 && $realtime != core_edge_ns)
      fail($sformatf("%s (now %b %b %h %0d %b) changed %0.3f ns after the last %s",
                     "fifo_ready, fifo_discard, cfg_module_id, cfg_k_init or cfg_trigger_edge",
                     fifo_ready, fifo_discard, cfg_module_id, cfg_k_init, cfg_trigger_edge,
                     $realtime - core_edge_ns, "clk_core edge with its own reset released"));

endmodule

bind tfa tfa_tb_reset_domains u_reset_domains (
  .clk_core         (clk_core),
  .rst_core_n       (rst_core_n),
  .fifo_ready       (fifo_ready),
  .fifo_discard     (fifo_discard),
  .cfg_module_id    (cfg_module_id),
  .cfg_k_init       (cfg_k_init),
  .cfg_trigger_edge (cfg_trigger_edge)
);
