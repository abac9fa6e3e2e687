// ---------------------------------------------------------------------------
// tfa_coder.sv    Count gearbox and adaptive Golomb-Rice coder
// ---------------------------------------------------------------------------

module tfa_coder #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // ungated clock and stream gate enable, for the group gates
  input  logic                clk_free,
  input  logic                stream_enable,
  input  logic                scan_en,

  input  logic                res_valid,
  output logic                res_ready,
  input  logic [67:0]         res_mapped,
  input  logic [63:0]         res_raw,
  input  logic                res_first,
  input  logic                res_last,

  input  logic [4:0]          view_k_init,

  output logic [LANES-1:0]    code_valid,
  output logic [LANES*32-1:0] code_bits,
  output logic [LANES*6-1:0]  code_length,
  output logic                code_last,
  input  logic                code_ready
);

  // A group never holds two counts of one bin, so at most four lanes work
  localparam int GROUP = (LANES < 4) ? LANES : 4;
  localparam int DEPTH = (GROUP == 3) ? 3 : 2;

  function automatic logic [4:0] bit_width(input logic [16:0] value);
    bit_width = 5'd0;
    for (int position = 0; position < 17; position++) begin
      if (value[position]) begin
        bit_width = 5'(position + 1);
      end
    end
  endfunction

  // Parameter update from the bit width of the mapped residual
  function automatic logic [4:0] k_update(input logic [4:0] k, input logic [4:0] width);
    logic [5:0] k_wide;
    logic [5:0] width_wide;
    k_wide     = {1'b0, k};
    width_wide = {1'b0, width};
    if (width_wide <= k_wide) begin
      k_update = (k == 5'd0) ? 5'd0 : k - 5'd1;
    end else if (width_wide == k_wide + 6'd1) begin
      k_update = k;
    end else if (width_wide <= k_wide + 6'd4) begin
      k_update = (k >= 5'd16) ? 5'd16 : k + 5'd1;
    end else begin
      k_update = (k >= 5'd15) ? 5'd16 : k + 5'd2;
    end
  endfunction

  logic advance;

  assign advance = !code_valid[0] || code_ready;

  // ---------------------------------------------------------------------------
  // Pixel queue
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][3:0][16:0] queue_mapped;
  logic [DEPTH-1:0][3:0][15:0] queue_raw;
  logic [DEPTH-1:0]            queue_first;
  logic [DEPTH-1:0]            queue_last;
  logic [1:0]                  queue_count;
  logic [1:0]                  queue_count_next;
  logic [1:0]                  write_slot;
  logic                        push;
  logic                        pop;

  assign push             = res_valid && res_ready;
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);
  assign write_slot       = queue_count - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      res_ready   <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      res_ready   <= queue_count_next < 2'(DEPTH);
    end
  end

  // The group gates hang on the ungated clock with the stream enable folded
  // in, so that no gate stands behind the stream gate. Each is also open in
  // reset, so that its registers see clock edges under reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic                 write;
    logic                 shift;
    logic                 entry_enable;
    logic                 entry_clk;
    logic [3:0][16:0]     next_mapped;
    logic [3:0][15:0]     next_raw;
    logic                 next_first;
    logic                 next_last;

    assign write = push && write_slot == 2'(entry);
    assign entry_enable = (stream_enable & (write | shift)) | ~rst_n;

    // the last entry only ever takes a new pixel
    if (entry < DEPTH - 1) begin : g_shift
      assign shift       = pop;
      assign next_mapped = write ? res_mapped : queue_mapped[entry + 1];
      assign next_raw    = write ? res_raw : queue_raw[entry + 1];
      assign next_first  = write ? res_first : queue_first[entry + 1];
      assign next_last   = write ? res_last : queue_last[entry + 1];
    end else begin : g_last
      assign shift       = 1'b0;
      assign next_mapped = res_mapped;
      assign next_raw    = res_raw;
      assign next_first  = res_first;
      assign next_last   = res_last;
    end

    tfa_clock_gate u_entry_gate (
      .clk         (clk_free),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_mapped[entry] <= '0;
        queue_raw[entry]    <= '0;
        queue_first[entry]  <= 1'b0;
        queue_last[entry]   <= 1'b0;
      end else begin
        queue_mapped[entry] <= next_mapped;
        queue_raw[entry]    <= next_raw;
        queue_first[entry]  <= next_first;
        queue_last[entry]   <= next_last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gearbox
  // ---------------------------------------------------------------------------

  // The head pixel is entry 0, and a group that runs past its bin 3 continues
  // with the same bins of entry 1. The last pixel of a view ends a group early,
  // so no group holds counts of two views.
  logic [1:0] head_index;
  logic [2:0] group_size;
  logic [2:0] group_end;
  logic       group_spans;
  logic       group_available;
  logic       issue;
  logic [3:0] bin_taken;
  logic [3:0] bin_from_next;

  assign group_spans     = 3'(head_index) + 3'(GROUP) > 3'd4;
  assign group_size      = (queue_last[0] && group_spans) ? 3'd4 - 3'(head_index) : 3'(GROUP);
  assign group_end       = 3'(head_index) + group_size;
  assign group_available = (queue_count != 2'd0) && (!group_spans || queue_last[0] || queue_count > 2'd1);
  assign issue           = group_available && advance;
  assign pop             = issue && group_end[2];

  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      logic [1:0] place;
      place              = 2'(bin) - head_index;
      bin_taken[bin]     = {1'b0, place} < group_size;
      bin_from_next[bin] = 2'(bin) < head_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
    end else if (issue) begin
      head_index <= group_end[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Group register, in bin order
  // ---------------------------------------------------------------------------

  logic [3:0]       group_valid;
  logic [3:0][16:0] group_mapped;
  logic [3:0][15:0] group_raw;
  logic [1:0]       group_start;
  logic             group_first;
  logic             group_last;
  logic             group_any;

  logic [3:0][16:0] selected_mapped;
  logic [3:0][15:0] selected_raw;

  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      if (bin_from_next[bin]) begin
        selected_mapped[bin] = queue_mapped[1][bin];
        selected_raw[bin]    = queue_raw[1][bin];
      end else begin
        selected_mapped[bin] = queue_mapped[0][bin];
        selected_raw[bin]    = queue_raw[0][bin];
      end
    end
  end

  // Issue implies advance
  logic group_enable;
  logic group_clk;
  logic advance_enable;
  logic advance_clk;

  assign group_enable   = (stream_enable & issue) | ~rst_n;
  assign advance_enable = (stream_enable & advance) | ~rst_n;

  tfa_clock_gate u_group_gate (
    .clk         (clk_free),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // The code path from here to the lanes' outputs moves with advance
  tfa_clock_gate u_advance_gate (
    .clk         (clk_free),
    .enable      (advance_enable),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid  <= '0;
      group_mapped <= '0;
      group_raw    <= '0;
      group_start  <= '0;
      group_first  <= 1'b0;
      group_last   <= 1'b0;
    end else begin
      group_valid <= bin_taken;
      group_start <= head_index;
      group_first <= queue_first[0] && head_index == 2'd0;
      group_last  <= queue_last[0] && group_end[2];
      for (int bin = 0; bin < 4; bin++) begin
        group_mapped[bin] <= selected_mapped[bin];
        group_raw[bin]    <= selected_raw[bin];
      end
    end
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n)
      group_any <= 1'b0;
    else
      group_any <= issue;
  end

  // ---------------------------------------------------------------------------
  // Adaptive parameter, one state per bin
  // ---------------------------------------------------------------------------

  logic [4:0]      k_init_limited;
  logic [3:0][4:0] k_state;
  logic [3:0][4:0] k_current;

  assign k_init_limited = (view_k_init > 5'd16) ? 5'd16 : view_k_init;

  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      k_current[bin] = group_first ? k_init_limited : k_state[bin];
    end
  end

  logic k_enable;
  logic k_clk;

  assign k_enable = (stream_enable & advance & group_any) | ~rst_n;

  tfa_clock_gate u_k_gate (
    .clk         (clk_free),
    .enable      (k_enable),
    .test_enable (scan_en),
    .gated_clk   (k_clk)
  );

  always_ff @(posedge k_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_state <= '0;
    end else begin
      for (int bin = 0; bin < 4; bin++) begin
        if (group_valid[bin]) begin
          k_state[bin] <= k_update(k_current[bin], bit_width(group_mapped[bin]));
        end else begin
          k_state[bin] <= k_current[bin];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane inputs, in count order
  // ---------------------------------------------------------------------------

  logic [GROUP-1:0][1:0]  lane_bin;
  logic [GROUP-1:0]       lane_valid;
  logic [GROUP-1:0][16:0] lane_mapped;
  logic [GROUP-1:0][15:0] lane_raw;
  logic [GROUP-1:0][4:0]  lane_k;
  logic                   split_last;

  always_comb begin
    for (int lane = 0; lane < GROUP; lane++) begin
      lane_bin[lane]    = group_start + 2'(lane);
      lane_valid[lane]  = group_any && group_valid[lane_bin[lane]];
      lane_mapped[lane] = group_mapped[lane_bin[lane]];
      lane_raw[lane]    = group_raw[lane_bin[lane]];
      lane_k[lane]      = k_current[lane_bin[lane]];
    end
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      split_last <= 1'b0;
      code_last  <= 1'b0;
    end else begin
      split_last <= group_any && group_last;
      code_last  <= split_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane < GROUP) begin : g_used
      tfa_coder_lane u_lane (
        .clk        (advance_clk),
        .rst_n      (rst_n),
        .in_valid   (lane_valid[lane]),
        .in_mapped  (lane_mapped[lane]),
        .in_raw     (lane_raw[lane]),
        .in_k       (lane_k[lane]),
        .out_valid  (code_valid[lane]),
        .out_code   (code_bits[lane*32 +: 32]),
        .out_length (code_length[lane*6 +: 6])
      );
    end else begin : g_idle
      tfa_coder_lane u_lane (
        .clk        (advance_clk),
        .rst_n      (rst_n),
        .in_valid   (1'b0),
        .in_mapped  (17'd0),
        .in_raw     (16'd0),
        .in_k       (5'd0),
        .out_valid  (code_valid[lane]),
        .out_code   (code_bits[lane*32 +: 32]),
        .out_length (code_length[lane*6 +: 6])
      );
    end
  end

endmodule
