// ---------------------------------------------------------------------------
// tfa_drain.sv    Raster read of the closed half
// ---------------------------------------------------------------------------

module tfa_drain (
  input  logic         clk,
  input  logic         rst_n,

  // ungated clock and stream gate enable, for the group gates
  input  logic         clk_free,
  input  logic         stream_enable,
  input  logic         scan_en,

  // view control
  input  logic         drain_start,
  input  logic         drain_half,

  // bank read slots, bank N in slice N
  output logic [3:0]   drain_read,
  output logic [9:0]   drain_address,
  input  logic [255:0] bank_read_data,

  // pixel stream
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_counts,
  output logic         pix_first,
  output logic         pix_last
);

  // A read is captured four edges after its issue and leaves one edge later
  // at the earliest, and the freed entry is seen at the next issue. Six
  // entries therefore keep one pixel a cycle flowing.
  localparam int BUFFER_DEPTH = 6;

  logic        running;
  logic [10:0] pixel;
  logic        issue;
  logic [2:0]  outstanding;
  logic        pop;

  logic        request_valid;
  logic [1:0]  request_bank;
  logic        request_first;
  logic        request_last;

  logic [2:0]  flight_valid;
  logic [1:0]  flight_bank  [3];
  logic [2:0]  flight_first;
  logic [2:0]  flight_last;

  // Packed, because every word loads on a gated clock of its own and an
  // unpacked array would read as a memory with one write clock per word.
  logic [BUFFER_DEPTH-1:0][63:0] buffer_counts;
  logic [BUFFER_DEPTH-1:0]       buffer_first;
  logic [BUFFER_DEPTH-1:0]       buffer_last;
  logic [5:0]  write_select;
  logic [5:0]  read_select;
  logic [2:0]  count;
  logic        capture;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  assign pop = pix_valid & pix_ready;

  assign issue = running & (outstanding != 3'(BUFFER_DEPTH));

  // The group gates hang on the ungated clock with the stream enable folded
  // in, so that no gate stands behind the stream gate. Each is also open in
  // reset, so that its registers see clock edges under reset.
  logic position_enable;
  logic position_clk;
  logic request_enable;
  logic request_clk;

  assign position_enable = (stream_enable & (drain_start | issue)) | ~rst_n;
  assign request_enable  = (stream_enable & issue) | ~rst_n;

  tfa_clock_gate u_position_gate (
    .clk         (clk_free),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  tfa_clock_gate u_request_gate (
    .clk         (clk_free),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pixel   <= 11'd0;
    end else if (drain_start) begin
      running <= 1'b1;
      pixel   <= 11'd0;
    end else begin
      running <= running & (pixel != 11'd2047);
      pixel   <= pixel + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      outstanding <= 3'd0;
    else
      outstanding <= outstanding + {2'b00, issue} - {2'b00, pop};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_read    <= 4'd0;
      request_valid <= 1'b0;
    end else begin
      drain_read    <= issue ? (4'd1 << pixel[1:0]) : 4'd0;
      request_valid <= issue;
    end
  end

  always_ff @(posedge request_clk) begin
    drain_address <= {drain_half, pixel[10:2]};
    request_bank  <= pixel[1:0];
    request_first <= pixel == 11'd0;
    request_last  <= pixel == 11'd2047;
  end

  // ---------------------------------------------------------------------------
  // Reads in flight
  // ---------------------------------------------------------------------------

  // bank read slot, macro access, wrapper register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flight_valid <= 3'd0;
    else
      flight_valid <= {flight_valid[1:0], request_valid};
  end

  always_ff @(posedge clk) begin
    flight_bank[0]  <= request_bank;
    flight_first[0] <= request_first;
    flight_last[0]  <= request_last;
    for (int i = 1; i < 3; i++) begin
      flight_bank[i]  <= flight_bank[i-1];
      flight_first[i] <= flight_first[i-1];
      flight_last[i]  <= flight_last[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Elastic buffer
  // ---------------------------------------------------------------------------

  assign capture = flight_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 6'b000001;
      read_select  <= 6'b000001;
      count        <= 3'd0;
    end else begin
      if (capture)
        write_select <= {write_select[4:0], write_select[5]};
      if (pop)
        read_select <= {read_select[4:0], read_select[5]};
      count <= count + {2'b00, capture} - {2'b00, pop};
    end
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = (stream_enable & capture & write_select[entry]) | ~rst_n;

    tfa_clock_gate u_entry_gate (
      .clk         (clk_free),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_counts[entry] <= bank_read_data[flight_bank[2]*64 +: 64];
      buffer_first[entry]  <= flight_first[2];
      buffer_last[entry]   <= flight_last[2];
    end
  end

  // one-hot read select, as six entries leave no spare index
  always_comb begin
    pix_counts = 64'd0;
    pix_first  = 1'b0;
    pix_last   = 1'b0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      pix_counts = pix_counts | ({64{read_select[i]}} & buffer_counts[i]);
      pix_first  = pix_first  | (read_select[i] & buffer_first[i]);
      pix_last   = pix_last   | (read_select[i] & buffer_last[i]);
    end
  end

  assign pix_valid = count != 3'd0;

endmodule
