// ---------------------------------------------------------------------------
// tfa_view_ctrl.sv    View close, half swap and status counters
// ---------------------------------------------------------------------------

module tfa_view_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        angle_trigger,

  // accumulation path
  input  logic [3:0]  ingest_busy,
  input  logic        crossbar_busy,
  input  logic [3:0]  bank_busy,
  input  logic [3:0]  bank_clear_done,
  output logic        accept_enable,
  output logic        accumulate_half,

  // drain and stream
  output logic        drain_start,
  output logic        drain_half,
  output logic        stream_active,
  input  logic        view_done,

  // configuration and view information
  input  logic [7:0]  cfg_module_id,
  input  logic [4:0]  cfg_k_init,
  input  logic        cfg_trigger_edge,
  input  logic        cfg_loaded,
  input  logic        ring_reset_seen,
  output logic [15:0] view_number,
  output logic [7:0]  view_flags,
  output logic [7:0]  view_module_id,
  output logic [4:0]  view_k_init,

  // status counters
  output logic [7:0]  status_views,
  output logic [7:0]  status_late,
  output logic [7:0]  status_lost
);

  logic        trigger_sync;
  logic        trigger_previous;
  logic [1:0]  trigger_warmup;
  logic        trigger_armed;
  logic        trigger_now;
  logic        trigger_before;
  logic        trigger_edge;

  logic        close_pending;
  logic        close_waited;
  logic        close_now;
  logic        accumulation_idle;
  logic        cleared;

  logic        first_pending;
  logic        lost_pending;
  logic [15:0] next_view_number;

  // ---------------------------------------------------------------------------
  // Trigger synchronizer and edge detector
  // ---------------------------------------------------------------------------

  tfa_sync u_trigger_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (angle_trigger),
    .q     (trigger_sync)
  );

  // The synchronizer shows its reset value for two cycles after release.
  // The edge detector is armed only from the third cycle on, with the first
  // real sample as its previous value, so a trigger high at release closes
  // nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_warmup   <= 2'd0;
      trigger_previous <= 1'b0;
    end else begin
      if (trigger_warmup != 2'd3)
        trigger_warmup <= trigger_warmup + 2'd1;
      trigger_previous <= trigger_sync;
    end
  end

  // After a core reset no edge is judged until the core copy of EDGE has
  // loaded, since the ring may hold the falling edge. A ring side in reset
  // holds the default, as the core copy does, so the detector arms then too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_armed <= 1'b0;
    end else if (cfg_loaded | ring_reset_seen) begin
      trigger_armed <= 1'b1;
    end
  end

  // With EDGE at 1 both samples are inverted, so a falling edge closes and
  // a change of EDGE alone never makes an edge
  assign trigger_now    = trigger_sync ^ cfg_trigger_edge;
  assign trigger_before = trigger_previous ^ cfg_trigger_edge;
  assign trigger_edge   = trigger_armed & (trigger_warmup == 2'd3) & trigger_now & ~trigger_before;

  // ---------------------------------------------------------------------------
  // Close and swap
  // ---------------------------------------------------------------------------

  assign cleared = bank_clear_done == 4'hF;

  assign accumulation_idle = (ingest_busy == 4'd0) & ~crossbar_busy & (bank_busy == 4'd0) & cleared;

  assign close_now = close_pending & accumulation_idle & ~stream_active;

  // ready falls in the cycle after the edge is seen
  assign accept_enable = ~close_pending & ~trigger_edge & cleared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending   <= 1'b0;
      close_waited    <= 1'b0;
      accumulate_half <= 1'b0;
      drain_start     <= 1'b0;
      stream_active   <= 1'b0;
    end else begin
      drain_start <= close_now;
      if (close_now) begin
        close_pending   <= 1'b0;
        close_waited    <= 1'b0;
        accumulate_half <= ~accumulate_half;
        stream_active   <= 1'b1;
      end else begin
        if (trigger_edge)
          close_pending <= 1'b1;
        if (close_pending & accumulation_idle & stream_active)
          close_waited <= 1'b1;
        if (view_done)
          stream_active <= 1'b0;
      end
    end
  end

  assign drain_half = ~accumulate_half;

  // ---------------------------------------------------------------------------
  // View information
  // ---------------------------------------------------------------------------

  // The view information loads only at a close, under its own gate. Like
  // every group gate it is also open in reset, so that its registers see
  // clock edges under reset even where the reset starts low without a
  // falling edge.
  logic view_enable;
  logic view_clk;

  assign view_enable = close_now | ~rst_n;

  tfa_clock_gate u_view_gate (
    .clk         (clk),
    .enable      (view_enable),
    .test_enable (scan_en),
    .gated_clk   (view_clk)
  );

  always_ff @(posedge view_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_view_number <= 16'd0;
      first_pending    <= 1'b1;
      view_number      <= 16'd0;
      view_flags       <= 8'd0;
      view_module_id   <= 8'd0;
      view_k_init      <= 5'd0;
    end else begin
      next_view_number <= next_view_number + 16'd1;
      first_pending    <= 1'b0;
      view_number      <= next_view_number;
      view_flags       <= {5'b00000, lost_pending | trigger_edge, close_waited, first_pending};
      view_module_id   <= cfg_module_id;
      view_k_init      <= (cfg_k_init > 5'd16) ? 5'd16 : cfg_k_init;
    end
  end

  // a trigger in the cycle of the close still counts as lost for this view
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
    end else if (close_now) begin
      lost_pending <= 1'b0;
    end else if (close_pending & trigger_edge) begin
      lost_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  logic late_enable;
  logic late_clk;
  logic lost_enable;
  logic lost_clk;

  assign late_enable = (close_now & close_waited & (status_late != 8'hFF)) | ~rst_n;
  assign lost_enable = (close_pending & trigger_edge & (status_lost != 8'hFF)) | ~rst_n;

  tfa_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_enable),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  tfa_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lost_enable),
    .test_enable (scan_en),
    .gated_clk   (lost_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n)
      status_late <= 8'd0;
    else
      status_late <= status_late + 8'd1;
  end

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n)
      status_lost <= 8'd0;
    else
      status_lost <= status_lost + 8'd1;
  end

  assign status_views = next_view_number[7:0];

endmodule
