// ---------------------------------------------------------------------------
// tfa_framer.sv    View header, CRC-32 and trailer around the payload
// ---------------------------------------------------------------------------

module tfa_framer (
  input  logic        clk,
  input  logic        rst_n,

  // ungated clock and stream gate enable, for the group gates
  input  logic        clk_free,
  input  logic        stream_enable,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        word_ready,

  input  logic [15:0] view_number,
  input  logic [7:0]  view_flags,
  input  logic [7:0]  view_module_id,
  input  logic [4:0]  view_k_init,
  output logic        view_done,

  output logic        fifo_write,
  output logic [65:0] fifo_word,
  input  logic        fifo_ready,
  input  logic        fifo_discard
);

  // CRC-32 of one word, bit 63 first (polynomial 0x04C11DB7, no reflection)
  function automatic logic [31:0] crc_word(input logic [31:0] state, input logic [63:0] data);
    logic feedback;
    crc_word = state;
    for (int position = 63; position >= 0; position--) begin
      feedback = crc_word[31] ^ data[position];
      crc_word = {crc_word[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'd0);
    end
  endfunction

  // The update is linear, so each CRC bit is the parity of a fixed set of
  // state and data bits, taken from crc_word at elaboration. Synthesis left
  // the unrolled shift chain about 20 XOR gates deep, so the update is
  // written as parity trees instead.
  typedef logic [31:0][31:0] state_matrix_t;
  typedef logic [31:0][63:0] data_matrix_t;

  function automatic state_matrix_t state_matrix();
    logic [31:0] response;
    for (int column = 0; column < 32; column++) begin
      response = crc_word(32'd1 << column, 64'd0);
      for (int row = 0; row < 32; row++) begin
        state_matrix[row][column] = response[row];
      end
    end
  endfunction

  function automatic data_matrix_t data_matrix();
    logic [31:0] response;
    for (int column = 0; column < 64; column++) begin
      response = crc_word(32'd0, 64'd1 << column);
      for (int row = 0; row < 32; row++) begin
        data_matrix[row][column] = response[row];
      end
    end
  endfunction

  localparam state_matrix_t STATE_MATRIX = state_matrix();
  localparam data_matrix_t  DATA_MATRIX  = data_matrix();
  localparam logic [31:0]   HEADER_SEED  = crc_word(32'hFFFF_FFFF, 64'd0);

  typedef enum logic [1:0] {
    IDLE,
    PAYLOAD,
    TRAILER,
    CLOSING
  } phase_t;

  phase_t      phase;
  logic        discarding;
  logic [12:0] payload_words;

  // ---------------------------------------------------------------------------
  // CRC
  // ---------------------------------------------------------------------------

  // Each header or payload word enters the CRC in the cycle after it is
  // loaded, from the write register, so no port feeds the parity trees. The
  // start value turns the state part of the header's update into a constant.
  logic        absorb;
  logic [31:0] crc;
  logic [31:0] crc_state_part;
  logic [31:0] crc_data_part;
  logic [31:0] crc_value;

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      crc_state_part[row] = fifo_word[64] ? HEADER_SEED[row] : ^(crc & STATE_MATRIX[row]);
      crc_data_part[row]  = ^(fifo_word[63:0] & DATA_MATRIX[row]);
    end
  end

  assign crc_value = absorb ? (crc_state_part ^ crc_data_part) : crc;

  // ---------------------------------------------------------------------------
  // Header and trailer words
  // ---------------------------------------------------------------------------

  logic [4:0]  k_init_limited;
  logic [63:0] header;
  logic [63:0] trailer;

  assign k_init_limited = (view_k_init > 5'd16) ? 5'd16 : view_k_init;
  assign header         = {8'hA5, view_module_id, view_number, view_flags, 3'd0, k_init_limited, 16'd0};
  assign trailer        = {19'd0, payload_words, ~crc_value};

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The header waits for the first payload word, so the link sees no gap
  // while the pipeline fills. It also waits out the view_done cycle, in which
  // the view information may still change. A view that meets fifo_discard is
  // dropped to its end, and writing resumes with the next header.
  logic load_free;
  logic start;
  logic load_header;
  logic load_payload;
  logic load_trailer;
  logic drop_end;
  logic trailer_gone;

  assign load_free    = !fifo_write || fifo_ready;
  assign start        = phase == IDLE && word_valid && load_free && !view_done;
  assign load_header  = start && !fifo_discard;
  assign load_payload = phase == PAYLOAD && !discarding && !fifo_discard && word_valid && load_free;
  assign load_trailer = phase == TRAILER && !discarding && !fifo_discard && load_free;
  assign trailer_gone = phase == CLOSING && (fifo_ready || fifo_discard);
  assign word_ready   = phase == PAYLOAD && (discarding || (!fifo_discard && load_free));

  always_comb begin
    drop_end = 1'b0;
    if (phase == PAYLOAD && discarding && word_valid && word_last) begin
      drop_end = 1'b1;
    end
    if (phase == TRAILER && (discarding || fifo_discard)) begin
      drop_end = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      discarding    <= 1'b0;
      absorb        <= 1'b0;
      crc           <= '0;
      view_done     <= 1'b0;
    end else begin
      view_done <= drop_end || trailer_gone;
      absorb    <= load_header || load_payload;
      crc       <= crc_value;

      case (phase)
        IDLE: begin
          if (start) begin
            phase      <= PAYLOAD;
            discarding <= fifo_discard;
          end
        end
        PAYLOAD: begin
          if (drop_end) begin
            phase      <= IDLE;
            discarding <= 1'b0;
          end else if (fifo_discard) begin
            discarding <= 1'b1;
          end else if (load_payload && word_last) begin
            phase <= TRAILER;
          end
        end
        TRAILER: begin
          if (drop_end) begin
            phase      <= IDLE;
            discarding <= 1'b0;
          end else if (load_trailer) begin
            phase <= CLOSING;
          end
        end
        CLOSING: begin
          if (trailer_gone) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // The word count and the write register have gates on the ungated clock
  // with the stream enable folded in, so that no gate stands behind the
  // stream gate. Each is also open in reset, so that its registers see clock
  // edges under reset.
  logic count_enable;
  logic count_clk;
  logic word_enable;
  logic word_clk;

  assign count_enable = (stream_enable & (load_header | load_payload)) | ~rst_n;
  assign word_enable  = (stream_enable & (load_header | load_payload | load_trailer)) | ~rst_n;

  tfa_clock_gate u_count_gate (
    .clk         (clk_free),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  tfa_clock_gate u_word_gate (
    .clk         (clk_free),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      payload_words <= '0;
    else if (load_header)
      payload_words <= '0;
    else
      payload_words <= payload_words + 13'd1;
  end

  // ---------------------------------------------------------------------------
  // FIFO write register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fifo_write <= 1'b0;
    else if (load_header || load_payload || load_trailer)
      fifo_write <= 1'b1;
    else if (fifo_ready || fifo_discard)
      fifo_write <= 1'b0;
  end

  // fifo_word is {last, first, data}
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n)
      fifo_word <= '0;
    else if (load_header)
      fifo_word <= {2'b01, header};
    else if (load_payload)
      fifo_word <= {2'b00, word_data};
    else
      fifo_word <= {2'b10, trailer};
  end

endmodule
