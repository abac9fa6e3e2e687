// ---------------------------------------------------------------------------
// tfa_predictor.sv    Median edge predictor and residual mapping
// ---------------------------------------------------------------------------

module tfa_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ungated clock and stream gate enable, for the group gates
  input  logic        clk_free,
  input  logic        stream_enable,
  input  logic        scan_en,

  // pixel stream from the drain
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_counts,
  input  logic        pix_first,
  input  logic        pix_last,

  // residual stream to the coder
  output logic        res_valid,
  input  logic        res_ready,
  output logic [67:0] res_mapped,
  output logic [63:0] res_raw,
  output logic        res_first,
  output logic        res_last
);

  // The two stages behind the line-buffer read cannot stall, because the
  // read data lands one edge after the read whether or not it is wanted.
  // Every pixel accepted therefore holds a queue entry from its acceptance
  // on. Four entries cover both stages, the output register and the pixel
  // accepted in the same cycle, so an unstalled stream takes a pixel a cycle.
  localparam int DEPTH = 4;

  logic        accept;
  logic        release_entry;

  // ---------------------------------------------------------------------------
  // Position of the next pixel
  // ---------------------------------------------------------------------------

  logic [5:0]  column;
  logic        row_odd;
  logic        row_first;

  assign accept = pix_valid & pix_ready;

  // The group gates hang on the ungated clock with the stream enable folded
  // in, so that no gate stands behind the stream gate. Each is also open in
  // reset, so that its registers see clock edges under reset.
  logic        position_enable;
  logic        position_clk;

  assign position_enable = (stream_enable & accept) | ~rst_n;

  tfa_clock_gate u_position_gate (
    .clk         (clk_free),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row_odd <= 1'b0;
      row_first <= 1'b1;
    end else if (pix_last) begin
      column <= '0;
      row_odd <= 1'b0;
      row_first <= 1'b1;
    end else begin
      column <= column + 6'd1;
      row_odd <= row_odd ^ (column == 6'd63);
      row_first <= row_first & (column != 6'd63);
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffers
  // ---------------------------------------------------------------------------

  // Each accepted pixel is written into its row's macro and reads its upper
  // neighbor from the other macro at the same edge. Every macro thus sees one
  // access an edge, and the last write of a row is done at the edge that
  // accepts it, before the next row's first pixel can read that macro.
  logic        even_enable;
  logic        odd_enable;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;

  assign even_enable = accept;
  assign odd_enable = accept & (row_odd | ~row_first);

  tfa_sram_1p_64x64 u_line_even (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (even_enable),
    .write_enable (~row_odd),
    .address      (column),
    .write_data   (pix_counts),
    .read_data    (even_read_data)
  );

  tfa_sram_1p_64x64 u_line_odd (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (odd_enable),
    .write_enable (row_odd),
    .address      (column),
    .write_data   (pix_counts),
    .read_data    (odd_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read stage and neighbor stage
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic [63:0] read_counts;
  logic        read_first;
  logic        read_last;
  logic        read_column_first;
  logic        read_corner_zero;
  logic        read_upper_even;
  logic        read_upper_odd;

  logic        median_valid;
  logic [63:0] median_counts;
  logic        median_first;
  logic        median_last;
  logic        median_column_first;
  logic        median_corner_zero;
  logic        median_upper_even;
  logic        median_upper_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      median_valid <= 1'b0;
    end else begin
      read_valid <= accept;
      median_valid <= read_valid;
    end
  end

  // Each stage is used at exactly one edge, so the data registers load
  // every cycle.
  always_ff @(posedge clk) begin
    read_counts <= pix_counts;
    read_first <= pix_first;
    read_last <= pix_last;
    read_column_first <= (column == 6'd0);
    read_corner_zero <= (column == 6'd0) | row_first;
    read_upper_even <= row_odd;
    read_upper_odd <= ~row_odd & ~row_first;
  end

  always_ff @(posedge clk) begin
    median_counts <= read_counts;
    median_first <= read_first;
    median_last <= read_last;
    median_column_first <= read_column_first;
    median_corner_zero <= read_corner_zero;
    median_upper_even <= read_upper_even;
    median_upper_odd <= read_upper_odd;
  end

  // ---------------------------------------------------------------------------
  // Median edge detection and residual mapping
  // ---------------------------------------------------------------------------

  logic [63:0] left_counts;
  logic [63:0] upper_left_counts;
  logic [63:0] upper_counts;
  logic [67:0] mapped;

  // The row above sits in the macro that this row does not write, and
  // the first row has none.
  assign upper_counts = ({64{median_upper_even}} & even_read_data) | ({64{median_upper_odd}} & odd_read_data);

  // The three candidate residuals are formed beside the comparisons, so
  // that only a selection follows the subtractions.
  for (genvar bin = 0; bin < 4; bin++) begin : g_bin
    logic [15:0] count;
    logic [15:0] left;
    logic [15:0] upper;
    logic [15:0] corner;
    logic        left_above_upper;
    logic        corner_above_both;
    logic        corner_below_both;
    logic [16:0] from_left;
    logic [16:0] from_upper;
    logic [16:0] from_gradient;
    logic [16:0] from_smaller;
    logic [16:0] from_larger;
    logic [16:0] residual;

    assign count = median_counts[16*bin +: 16];
    assign left = median_column_first ? 16'd0 : left_counts[16*bin +: 16];
    assign upper = upper_counts[16*bin +: 16];
    assign corner = median_corner_zero ? 16'd0 : upper_left_counts[16*bin +: 16];

    assign left_above_upper = left > upper;
    assign corner_above_both = (corner >= left) & (corner >= upper);
    assign corner_below_both = (corner <= left) & (corner <= upper);

    // The gradient lies between the two neighbors wherever it is used, so
    // its residual fits 17 bits like the others.
    assign from_left = {1'b0, count} - {1'b0, left};
    assign from_upper = {1'b0, count} - {1'b0, upper};
    assign from_gradient = {1'b0, count} + {1'b0, corner} - {1'b0, left} - {1'b0, upper};
    assign from_smaller = left_above_upper ? from_upper : from_left;
    assign from_larger = left_above_upper ? from_left : from_upper;

    always_comb begin
      if (corner_above_both) begin
        residual = from_smaller;
      end else if (corner_below_both) begin
        residual = from_larger;
      end else begin
        residual = from_gradient;
      end
    end

    // 2e for e >= 0, and -2e - 1 (the complement of 2e) for e < 0
    assign mapped[17*bin +: 17] = {residual[15:0], 1'b0} ^ {17{residual[16]}};
  end

  // left and upper-left neighbors of the next pixel
  logic        neighbor_enable;
  logic        neighbor_clk;

  assign neighbor_enable = (stream_enable & median_valid) | ~rst_n;

  tfa_clock_gate u_neighbor_gate (
    .clk         (clk_free),
    .enable      (neighbor_enable),
    .test_enable (scan_en),
    .gated_clk   (neighbor_clk)
  );

  always_ff @(posedge neighbor_clk) begin
    left_counts <= median_counts;
    upper_left_counts <= upper_counts;
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  // Entry 0 drives the residual stream, and a release shifts the rest down.
  // Packed, because every word loads on a gated clock of its own and an
  // unpacked array would read as a memory with one write clock per word.
  logic [DEPTH-1:0][67:0] entry_mapped;
  logic [DEPTH-1:0][63:0] entry_raw;
  logic        entry_first  [DEPTH];
  logic        entry_last   [DEPTH];
  logic [2:0]  entry_count;
  logic [2:0]  insert_index;

  assign release_entry = res_valid & res_ready;
  assign insert_index = release_entry ? entry_count - 3'd1 : entry_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_count + {2'b00, median_valid} - {2'b00, release_entry};
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        insert;
    logic        shift;
    logic [67:0] above_mapped;
    logic [63:0] above_raw;
    logic        above_first;
    logic        above_last;
    logic        entry_enable;
    logic        entry_clk;

    assign insert = median_valid & (insert_index == 3'(index));
    assign entry_enable = (stream_enable & (insert | shift)) | ~rst_n;

    tfa_clock_gate u_entry_gate (
      .clk         (clk_free),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // The top entry is empty after a release, so it keeps its old value and
    // loads only at an insert.
    if (index < DEPTH - 1) begin : g_above
      assign shift = release_entry;
      assign above_mapped = entry_mapped[index + 1];
      assign above_raw = entry_raw[index + 1];
      assign above_first = entry_first[index + 1];
      assign above_last = entry_last[index + 1];
    end else begin : g_top
      assign shift = 1'b0;
      assign above_mapped = mapped;
      assign above_raw = median_counts;
      assign above_first = median_first;
      assign above_last = median_last;
    end

    always_ff @(posedge entry_clk) begin
      if (insert) begin
        entry_mapped[index] <= mapped;
        entry_raw[index] <= median_counts;
      end else begin
        entry_mapped[index] <= above_mapped;
        entry_raw[index] <= above_raw;
      end
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_first[index] <= 1'b0;
        entry_last[index] <= 1'b0;
      end else if (insert) begin
        entry_first[index] <= median_first;
        entry_last[index] <= median_last;
      end else begin
        entry_first[index] <= above_first;
        entry_last[index] <= above_last;
      end
    end
  end

  assign res_valid = (entry_count != 3'd0);
  assign res_mapped = entry_mapped[0];
  assign res_raw = entry_raw[0];
  assign res_first = entry_first[0];
  assign res_last = entry_last[0];

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  // Pixels accepted and not yet released, wherever they are.
  logic [2:0]  occupancy;
  logic [2:0]  occupancy_next;

  assign occupancy_next = occupancy + {2'b00, accept} - {2'b00, release_entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      pix_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      pix_ready <= (occupancy_next != 3'(DEPTH));
    end
  end

endmodule
