// ---------------------------------------------------------------------------
// tfa_bank.sv    View buffer bank with saturating accumulator
// ---------------------------------------------------------------------------

module tfa_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // crossbar transport
  input  logic        beat_valid,
  input  logic [8:0]  beat_address,
  input  logic [47:0] beat_counts,
  output logic        queue_pop,

  // view control
  input  logic        accumulate_half,
  output logic        busy,
  output logic        clear_done,

  // drain
  input  logic        drain_read,
  input  logic [9:0]  drain_address,
  output logic [63:0] read_data
);

  // Matches the credits of the crossbar
  localparam int QUEUE_DEPTH = 4;

  logic        bank_clk;
  logic        clock_enable;
  logic        read_clk;
  logic        read_enable;
  logic        hold_clk;
  logic        hold_enable;
  logic        add_clk;
  logic        add_enable;
  logic        clear_clk;
  logic        clear_enable;

  // Packed, because every word loads on a gated clock of its own and an
  // unpacked array would read as a memory with one write clock per word.
  logic [QUEUE_DEPTH-1:0][8:0]  queue_address;
  logic [QUEUE_DEPTH-1:0][47:0] queue_counts;
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic        queue_take;

  logic        read_valid;
  logic        read_drain;
  logic [9:0]  read_address;
  logic [47:0] read_counts;

  logic        hold_valid;
  logic        hold_drain;
  logic [9:0]  hold_address;
  logic [47:0] hold_counts;

  logic        add_valid;
  logic        add_drain;
  logic [9:0]  add_address;
  logic [47:0] add_counts;
  logic        add_from_first;
  logic        add_from_second;

  logic        forward_first_valid;
  logic [9:0]  forward_first_address;
  logic [63:0] forward_first_data;
  logic [63:0] forward_second_data;

  logic [63:0] stored;
  logic [63:0] sum;

  logic [9:0]  clear_address;

  logic        write_enable;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  // ---------------------------------------------------------------------------
  // Bank clock gate
  // ---------------------------------------------------------------------------

  // The forwarding registers need no term here: a new beat takes three
  // enabled edges to reach the hold stage, which flushes them.
  assign clock_enable = beat_valid
                      | (queue_count != 3'd0)
                      | drain_read
                      | read_valid
                      | hold_valid
                      | add_valid
                      | ~clear_done;

  tfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ---------------------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------------------

  // the drain takes the read port first, and nothing is read while clearing
  assign queue_take = (queue_count != 3'd0) & ~drain_read & clear_done;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer  <= 2'd0;
      queue_count         <= 3'd0;
      queue_pop           <= 1'b0;
    end else begin
      if (beat_valid)
        queue_write_pointer <= queue_write_pointer + 2'd1;
      if (queue_take)
        queue_read_pointer <= queue_read_pointer + 2'd1;
      queue_count <= queue_count + {2'b00, beat_valid} - {2'b00, queue_take};
      queue_pop   <= queue_take;
    end
  end

  // Every entry has a gate of its own on the ungated clock, with the bank
  // enable folded in, so that no gate stands behind another. The group
  // gates of the bank are also open in reset, where their data is unused.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = (clock_enable & beat_valid & (queue_write_pointer == 2'(entry))) | ~rst_n;

    tfa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_address[entry] <= beat_address;
      queue_counts[entry]  <= beat_counts;
    end
  end

  // ---------------------------------------------------------------------------
  // Read slot
  // ---------------------------------------------------------------------------

  // A drain read travels as a beat whose sum is forced to zero, so its clear
  // two cycles later takes the same write path as an accumulation.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_drain <= 1'b0;
    end else begin
      read_valid <= drain_read | queue_take;
      read_drain <= drain_read;
    end
  end

  assign read_enable = (clock_enable & (drain_read | queue_take)) | ~rst_n;

  tfa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (drain_read) begin
      read_address   <= drain_address;
      read_counts    <= 48'd0;
    end else begin
      read_address   <= {accumulate_half, queue_address[queue_read_pointer]};
      read_counts    <= queue_counts[queue_read_pointer];
    end
  end

  // ---------------------------------------------------------------------------
  // Hold stage, forwarding select
  // ---------------------------------------------------------------------------

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_drain <= 1'b0;
      add_valid  <= 1'b0;
      add_drain  <= 1'b0;
    end else begin
      hold_valid <= read_valid;
      hold_drain <= read_drain;
      add_valid  <= hold_valid;
      add_drain  <= hold_drain;
    end
  end

  assign hold_enable = (clock_enable & read_valid) | ~rst_n;
  assign add_enable  = (clock_enable & hold_valid) | ~rst_n;

  tfa_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  tfa_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address   <= read_address;
    hold_counts    <= read_counts;
  end

  // The macro read one edge after the two previous writes were issued does
  // not see them, so their sums are taken from the forwarding registers.
  always_ff @(posedge add_clk) begin
    add_address     <= hold_address;
    add_counts      <= hold_counts;
    add_from_first  <= add_valid & ~add_drain & (add_address == hold_address);
    add_from_second <= forward_first_valid & (forward_first_address == hold_address);
  end

  // ---------------------------------------------------------------------------
  // Saturating add
  // ---------------------------------------------------------------------------

  always_comb begin
    if (add_from_first)
      stored = forward_first_data;
    else if (add_from_second)
      stored = forward_second_data;
    else
      stored = read_data;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [16:0] total;
      total = {1'b0, stored[i*16 +: 16]} + {5'b00000, add_counts[i*12 +: 12]};
      if (add_drain)
        sum[i*16 +: 16] = 16'h0000;
      else if (total[16])
        sum[i*16 +: 16] = 16'hFFFF;
      else
        sum[i*16 +: 16] = total[15:0];
    end
  end

  // The second register keeps neither valid nor address, because its select
  // is taken a cycle earlier from the first.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n)
      forward_first_valid <= 1'b0;
    else
      forward_first_valid <= add_valid & ~add_drain;
  end

  always_ff @(posedge bank_clk) begin
    forward_first_address <= add_address;
    forward_first_data    <= sum;
    forward_second_data   <= forward_first_data;
  end

  // ---------------------------------------------------------------------------
  // Clear after reset
  // ---------------------------------------------------------------------------

  assign clear_enable = (clock_enable & ~clear_done) | ~rst_n;

  tfa_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_enable),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 10'd0;
      clear_done    <= 1'b0;
    end else begin
      clear_address <= clear_address + 10'd1;
      clear_done    <= clear_done | (clear_address == 10'd1023);
    end
  end

  // ---------------------------------------------------------------------------
  // View buffer macros
  // ---------------------------------------------------------------------------

  assign write_enable  = add_valid | ~clear_done;
  assign write_address = clear_done ? add_address : clear_address;
  assign write_data    = clear_done ? sum : 64'd0;

  tfa_sram_2p_1024x32 u_low_bins (
    .clk           (bank_clk),
    .test_mode     (test_mode),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_data[31:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[31:0])
  );

  tfa_sram_2p_1024x32 u_high_bins (
    .clk           (bank_clk),
    .test_mode     (test_mode),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_data[63:32]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:32])
  );

  assign busy = (queue_count != 3'd0) | read_valid | hold_valid | add_valid;

endmodule
