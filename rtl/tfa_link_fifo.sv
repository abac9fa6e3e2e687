// ---------------------------------------------------------------------------
// tfa_link_fifo.sv    Asynchronous stream FIFO and link output stage
// ---------------------------------------------------------------------------

module tfa_link_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        scan_en,

  // framer side, core clock
  input  logic        fifo_write,
  input  logic [65:0] fifo_word,
  output logic        fifo_ready,
  output logic        fifo_discard,

  // link port
  output logic        link_valid,
  output logic [63:0] link_data,
  output logic        link_first,
  output logic        link_last,
  input  logic        link_ready
);

  localparam int DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Flush handshake
  // ---------------------------------------------------------------------------

  // A reset clears only its own side. The other side learns of it through
  // the handshake, and each side clears its pointer synchronously while the
  // other is known to flush, so neither ever sees a pointer jump while it
  // reads it. Holdoffs are three cycles of the other clock.
  logic        core_request;
  logic        core_acknowledge;
  logic        core_flushing;
  logic        core_clear;
  logic        link_request;
  logic        link_acknowledge;
  logic        link_flushing;
  logic        link_clear;

  tfa_flush #(
    .HOLDOFF (4)
  ) u_core_flush (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .other_request     (link_request),
    .other_acknowledge (link_acknowledge),
    .request           (core_request),
    .acknowledge       (core_acknowledge),
    .flushing          (core_flushing),
    .clear             (core_clear),
    .other_flushing    ()
  );

  tfa_flush #(
    .HOLDOFF (3)
  ) u_link_flush (
    .clk               (clk_link),
    .rst_n             (link_rst_n),
    .other_request     (core_request),
    .other_acknowledge (core_acknowledge),
    .request           (link_request),
    .acknowledge       (link_acknowledge),
    .flushing          (link_flushing),
    .clear             (link_clear),
    .other_flushing    ()
  );

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // Packed, because every word loads on a gated clock of its own and an
  // unpacked array would read as a memory with one write clock per word.
  logic [DEPTH-1:0][65:0] memory;
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_synced;
  logic        discarding;
  logic        full;
  logic        push;
  logic        write_clk;
  logic        write_clock_enable;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_gray_sync
    tfa_sync u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  assign full = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});

  // Words are taken and dropped while the flush lasts, and after it up to
  // the next view header, so the link restarts on a whole view whether or
  // not the framer stops writing.
  assign fifo_discard = core_flushing;
  assign fifo_ready = core_flushing | discarding | ~full;
  assign push = fifo_write & ~core_flushing & ~full & (~discarding | fifo_word[64]);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discarding <= 1'b1;
    end else if (core_flushing) begin
      discarding <= 1'b1;
    end else if (push) begin
      discarding <= 1'b0;
    end
  end

  // The pointer has no reset and is cleared by the handshake alone
  assign write_clock_enable = push | core_clear;

  tfa_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge write_clk) begin
    if (core_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Each memory word has a gate of its own, so the words need no hold
  // multiplexer. Like the write gate, these stay shut in a core reset: the
  // link side can still read words until it sees the core's flush request.
  // A word loads on a push alone, since the clear finds the pointer unknown.
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_enable;
    logic word_clk;

    assign word_enable = push & (write_pointer[3:0] == 4'(word));

    tfa_clock_gate u_word_gate (
      .clk         (clk_core),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      memory[word] <= fifo_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side and link output stage
  // ---------------------------------------------------------------------------

  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  write_gray_synced;
  logic        empty;
  logic        advance;
  logic        pop;
  logic [65:0] head_word;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_gray_sync
    tfa_sync u_sync (
      .clk   (clk_link),
      .rst_n (link_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  assign empty = (read_gray == write_gray_synced);

  // link_ready enables the stage directly. A registered ready would lose
  // or repeat a word whenever the serializer pauses. A flush stops the pops
  // but lets the word on the port complete.
  assign advance = ~link_valid | link_ready;
  assign pop = advance & ~empty & ~link_flushing;
  assign read_pointer_next = read_pointer + 5'd1;
  assign head_word = memory[read_pointer[3:0]];

  always_ff @(posedge clk_link) begin
    if (link_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_valid <= 1'b0;
      link_data <= '0;
      link_first <= 1'b0;
      link_last <= 1'b0;
    end else if (advance) begin
      link_valid <= pop;
      link_first <= pop & head_word[64];
      link_last <= pop & head_word[65];
      if (pop) begin
        link_data <= head_word[63:0];
      end
    end
  end

endmodule
