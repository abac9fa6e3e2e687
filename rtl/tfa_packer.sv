// ---------------------------------------------------------------------------
// tfa_packer.sv    Code packer into 64-bit link words
// ---------------------------------------------------------------------------

module tfa_packer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // ungated clock and stream gate enable, for the group gates
  input  logic                clk_free,
  input  logic                stream_enable,
  input  logic                scan_en,

  input  logic [LANES-1:0]    code_valid,
  input  logic [LANES*32-1:0] code_bits,
  input  logic [LANES*6-1:0]  code_length,
  input  logic                code_last,
  output logic                code_ready,

  output logic                word_valid,
  output logic [63:0]         word_data,
  output logic                word_last,
  input  logic                word_ready
);

  // Codes arrive from bit 31 down with zeros below their length, and are ORed
  // into the window at their stream position mod 128 (window bit 127 is
  // position 0). A half is cleared as its word leaves, so the padding of the
  // last word of a view is already zero.
  function automatic logic [127:0] rotate_right(input logic [127:0] value, input logic [6:0] amount);
    rotate_right = (value >> amount) | (value << (7'd0 - amount));
  endfunction

  // ---------------------------------------------------------------------------
  // Length sums and code queue
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][7:0] input_sum;

  always_comb begin
    logic [7:0] running;
    running = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      running         = running + (code_valid[lane] ? {2'b00, code_length[lane*6 +: 6]} : 8'd0);
      input_sum[lane] = running;
    end
  end

  // Entry 0 is the head group. queue_sum[j] is the length of codes 0 to j.
  logic [1:0][LANES-1:0]        queue_valid;
  logic [1:0][LANES-1:0][31:0]  queue_code;
  logic [1:0][LANES-1:0][7:0]   queue_sum;
  logic [1:0]                   queue_last;
  logic [1:0]                   queue_count;
  logic [1:0]                   queue_count_next;
  logic [1:0]                   write_slot;
  logic                         push;
  logic                         consumed;

  assign push             = code_valid[0] && code_ready;
  assign queue_count_next = queue_count + 2'(push) - 2'(consumed);
  assign write_slot       = queue_count - 2'(consumed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_code  <= '0;
      queue_sum   <= '0;
      queue_last  <= '0;
      queue_count <= '0;
      code_ready  <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (push && write_slot == 2'(entry)) begin
          queue_valid[entry] <= code_valid;
          queue_code[entry]  <= code_bits;
          queue_sum[entry]   <= input_sum;
          queue_last[entry]  <= code_last;
        end else if (consumed && entry == 0) begin
          queue_valid[0] <= queue_valid[1];
          queue_code[0]  <= queue_code[1];
          queue_sum[0]   <= queue_sum[1];
          queue_last[0]  <= queue_last[1];
        end
      end
      queue_count <= queue_count_next;
      code_ready  <= queue_count_next < 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill control
  // ---------------------------------------------------------------------------

  // fill counts the bits in the window. offset is fill minus the length of the
  // head codes already taken, which stays fixed while codes of one group enter
  // and drops by 64 as words leave. The stream position (mod 128) of the head
  // group's first code is {anchor_half, offset[5:0]}.
  logic [7:0]        fill;
  logic signed [9:0] offset;
  logic              anchor_half;
  logic [6:0]        anchor;
  logic              read_half;
  logic              flush_pending;
  logic [LANES-1:0]  head_done;

  logic [1:0]        output_count;
  logic              window_emit;

  logic              credit;
  logic              full_word;
  logic              emit;
  logic              emit_last;
  logic              taking;
  logic [LANES-1:0]  accept;
  logic [LANES-1:0]  accept_end;
  logic              accepted;
  logic              head_fresh;
  logic              fresh_next;
  logic              read_half_next;
  logic [7:0]        fill_next;
  logic [7:0]        fill_reached;

  logic signed [9:0] reach [LANES];

  assign credit     = 3'(output_count) + 3'(window_emit) < 3'd3;
  assign full_word  = fill >= 8'd64;
  assign emit       = credit && (full_word || (flush_pending && fill != 8'd0));
  assign emit_last  = emit && flush_pending && fill <= 8'd64;
  assign taking     = queue_count != 2'd0 && !flush_pending;
  assign head_fresh = head_done == '0;

  // After the cycle's word leaves, codes enter in count order as far as they fit
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      reach[lane] = offset + signed'({2'b00, queue_sum[0][lane]});
      accept[lane] = taking && queue_valid[0][lane] && !head_done[lane]
                     && (emit ? reach[lane] <= 10'sd192 : reach[lane] <= 10'sd128);
    end
    for (int lane = 0; lane < LANES - 1; lane++) begin
      accept_end[lane] = accept[lane] && !accept[lane + 1];
    end
    accept_end[LANES - 1] = accept[LANES - 1];
  end

  always_comb begin
    fill_reached = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (accept_end[lane]) begin
        fill_reached = fill_reached | reach[lane][7:0];
      end
    end
  end

  assign accepted = |accept;
  assign consumed = taking && &(~queue_valid[0] | head_done | accept);

  always_comb begin
    if (accepted) begin
      fill_next = emit ? fill_reached - 8'd64 : fill_reached;
    end else if (emit) begin
      fill_next = full_word ? fill - 8'd64 : 8'd0;
    end else begin
      fill_next = fill;
    end
  end

  assign anchor         = {anchor_half, offset[5:0]};
  assign fresh_next     = consumed || (head_fresh && !accepted);
  assign read_half_next = read_half ^ emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill          <= '0;
      offset        <= '0;
      anchor_half   <= 1'b0;
      read_half     <= 1'b0;
      flush_pending <= 1'b0;
      head_done     <= '0;
    end else begin
      fill      <= fill_next;
      read_half <= read_half_next;
      if (fresh_next) begin
        offset      <= signed'({2'b00, fill_next});
        anchor_half <= read_half_next ^ fill_next[6];
      end else if (emit) begin
        offset <= offset - 10'sd64;
      end
      if (consumed) begin
        head_done <= '0;
      end else begin
        head_done <= head_done | accept;
      end
      if (consumed && queue_last[0]) begin
        flush_pending <= 1'b1;
      end else if (emit_last) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       window_accept;
  logic [LANES-1:0][6:0]  window_position;
  logic [LANES-1:0][31:0] window_code;
  logic                   window_half;
  logic                   window_last;
  logic [127:0]           window;
  logic [127:0]           window_next;
  logic [63:0]            window_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_accept   <= '0;
      window_position <= '0;
      window_code     <= '0;
      window_emit     <= 1'b0;
      window_half     <= 1'b0;
      window_last     <= 1'b0;
    end else begin
      window_accept      <= accept;
      window_emit        <= emit;
      window_half        <= read_half;
      window_last        <= emit_last;
      window_code        <= queue_code[0];
      window_position[0] <= anchor;
      for (int lane = 1; lane < LANES; lane++) begin
        window_position[lane] <= anchor + queue_sum[0][lane - 1][6:0];
      end
    end
  end

  // A half that leaves in this cycle may take new codes in the same cycle
  always_comb begin
    window_next = window;
    if (window_emit && window_half) begin
      window_next[63:0] = 64'd0;
    end
    if (window_emit && !window_half) begin
      window_next[127:64] = 64'd0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (window_accept[lane]) begin
        window_next = window_next | rotate_right({window_code[lane], 96'd0}, window_position[lane]);
      end
    end
  end

  assign window_word = window_half ? window[63:0] : window[127:64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Word queue
  // ---------------------------------------------------------------------------

  // Three entries, because a word is granted two cycles before it is queued
  logic [2:0][63:0] output_data;
  logic [2:0]       output_last;
  logic             output_pop;
  logic [1:0]       output_slot;

  assign word_valid  = output_count != 2'd0;
  assign word_data   = output_data[0];
  assign word_last   = output_last[0];
  assign output_pop  = word_valid && word_ready;
  assign output_slot = output_count - 2'(output_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      output_count <= '0;
    else
      output_count <= output_count + 2'(window_emit) - 2'(output_pop);
  end

  // Each entry has a gate on the ungated clock with the stream enable folded
  // in, so that no gate stands behind the stream gate. The gate is also open
  // in reset, so that the entry sees clock edges under reset.
  for (genvar entry = 0; entry < 3; entry++) begin : g_output
    logic        write;
    logic        shift;
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] next_data;
    logic        next_last;

    assign write = window_emit && output_slot == 2'(entry);
    assign entry_enable = (stream_enable & (write | shift)) | ~rst_n;

    // the last entry only ever takes a new word
    if (entry < 2) begin : g_shift
      assign shift     = output_pop;
      assign next_data = write ? window_word : output_data[entry + 1];
      assign next_last = write ? window_last : output_last[entry + 1];
    end else begin : g_last
      assign shift     = 1'b0;
      assign next_data = window_word;
      assign next_last = window_last;
    end

    tfa_clock_gate u_entry_gate (
      .clk         (clk_free),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        output_data[entry] <= '0;
        output_last[entry] <= 1'b0;
      end else begin
        output_data[entry] <= next_data;
        output_last[entry] <= next_last;
      end
    end
  end

endmodule
