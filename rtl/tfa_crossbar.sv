// ---------------------------------------------------------------------------
// tfa_crossbar.sv    Beat routing from the ports to the banks
// ---------------------------------------------------------------------------

module tfa_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ingest slots, slot S of port P in slice 3P+S
  input  logic [11:0]  slot_valid,
  input  logic [11:0]  slot_push,
  input  logic [7:0]   push_bank,
  input  logic [23:0]  slot_bank,
  input  logic [107:0] slot_address,
  input  logic [575:0] slot_counts,
  output logic [11:0]  slot_pop,

  // bank transport, bank N in slice N
  output logic [3:0]   bank_beat_valid,
  output logic [35:0]  bank_beat_address,
  output logic [191:0] bank_beat_counts,
  input  logic [3:0]   bank_queue_pop,

  output logic         busy
);

  // Credits per bank equal the entries of the bank queue
  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS       = 12;

  logic [11:0] blocker [SLOTS];
  logic [11:0] blocked;
  logic [11:0] eligible;
  logic [11:0] in_bank [4];
  logic [3:0]  port_request [4];
  logic [11:0] grant [4];
  logic [1:0]  granted_port [4];
  logic [3:0]  bank_granted;
  logic [1:0]  pointer [4];
  logic [2:0]  credit [4];

  logic [8:0]  granted_address [4];
  logic [47:0] granted_counts [4];

  logic [3:0]  stage1_valid;
  // Packed, because every word loads on a gated clock of its own and an
  // unpacked array would read as a memory with one write clock per word.
  logic [3:0][8:0]  stage1_address;
  logic [3:0][47:0] stage1_counts;

  logic [3:0]  stage2_valid;
  logic [8:0]  stage2_address [4];
  logic [47:0] stage2_counts [4];

  // ---------------------------------------------------------------------------
  // Age matrix
  // ---------------------------------------------------------------------------

  // blocker[j][k] is set when slot j held a beat of the same bank before
  // slot k was written. Beats written in one cycle on different ports are
  // of equal age and do not block each other.
  // The diagonal is never written nor read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < SLOTS; j++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (j != k)
            blocker[j][k] <= 1'b0;
        end
      end
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (j != k) begin
            if (slot_push[k])
              blocker[j][k] <= slot_valid[j] & (slot_bank[j*2 +: 2] == push_bank[(k/3)*2 +: 2]);
            else if (slot_push[j])
              blocker[j][k] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration per bank
  // ---------------------------------------------------------------------------

  // Each bank takes its oldest beats first, so the beats of one pixel are
  // applied in acceptance order whichever ports carry them. A port has at
  // most one eligible slot a bank, and ports of equal age go round robin.
  // Loop variables are kept in module-level arrays, so that every reader of
  // the RTL builds the same logic from it.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      blocked[k] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != k)
          blocked[k] = blocked[k] | (slot_valid[j] & blocker[j][k]);
      end
      eligible[k] = slot_valid[k] & ~blocked[k];
    end
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < SLOTS; k++) begin
        in_bank[b][k] = eligible[k] & (slot_bank[k*2 +: 2] == 2'(b));
      end
      for (int p = 0; p < 4; p++) begin
        port_request[b][p] = (in_bank[b][p*3 +: 3] != 3'd0) & (credit[b] != 3'd0);
      end
    end
  end

  // round robin from the pointer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant[b]        = 12'd0;
      granted_port[b] = 2'd0;
      bank_granted[b] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < 4; p++) begin
          if (~bank_granted[b] & port_request[b][p] & (2'(p) == 2'(pointer[b] + 2'(i)))) begin
            grant[b][p*3 +: 3] = in_bank[b][p*3 +: 3];
            granted_port[b]    = 2'(p);
            bank_granted[b]    = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    slot_pop = 12'd0;
    for (int b = 0; b < 4; b++) begin
      slot_pop = slot_pop | grant[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        credit[b] <= 3'(QUEUE_DEPTH);
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit[b] <= credit[b] - {2'b00, bank_granted[b]} + {2'b00, bank_queue_pop[b]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transport registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 4'd0;
      stage2_valid <= 4'd0;
    end else begin
      stage1_valid <= bank_granted;
      stage2_valid <= stage1_valid;
    end
  end

  // selected beat of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      granted_address[b]   = 9'd0;
      granted_counts[b]    = 48'd0;
      for (int k = 0; k < SLOTS; k++) begin
        granted_address[b]   = granted_address[b]   | ({9{grant[b][k]}}  & slot_address[k*9 +: 9]);
        granted_counts[b]    = granted_counts[b]    | ({48{grant[b][k]}} & slot_counts[k*48 +: 48]);
      end
    end
  end

  // The first stage and the round-robin pointer of a bank load only with a
  // grant, under a clock gate of their own. The second stage loads every
  // cycle, and since the first holds between beats, it and the long wires
  // behind it toggle no more than with an enable.
  for (genvar bank = 0; bank < 4; bank++) begin : g_stage1
    logic stage1_enable;
    logic stage1_clk;

    assign stage1_enable = bank_granted[bank] | ~rst_n;

    tfa_clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (stage1_enable),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk or negedge rst_n) begin
      if (!rst_n)
        pointer[bank] <= 2'd0;
      else
        pointer[bank] <= granted_port[bank] + 2'd1;
    end

    always_ff @(posedge stage1_clk) begin
      stage1_address[bank] <= granted_address[bank];
      stage1_counts[bank]  <= granted_counts[bank];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      stage2_address[b] <= stage1_address[b];
      stage2_counts[b]  <= stage1_counts[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_beat_address[b*9 +: 9]  = stage2_address[b];
      bank_beat_counts[b*48 +: 48] = stage2_counts[b];
    end
  end

  assign bank_beat_valid = stage2_valid;

  assign busy = (stage1_valid != 4'd0) | (stage2_valid != 4'd0);

endmodule
