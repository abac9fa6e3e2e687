// ---------------------------------------------------------------------------
// tfa_ingest.sv    Readout port buffer and beat decode
// ---------------------------------------------------------------------------

module tfa_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // readout port
  input  logic         ro_valid,
  output logic         ro_ready,
  input  logic [63:0]  ro_data,

  // view control
  input  logic         accept_enable,
  output logic         busy,

  // crossbar, slot N in slice N
  output logic [2:0]   slot_valid,
  output logic [2:0]   slot_push,
  output logic [1:0]   push_bank,
  output logic [5:0]   slot_bank,
  output logic [26:0]  slot_address,
  output logic [143:0] slot_counts,
  input  logic [2:0]   slot_pop
);

  // The lockstep pattern holds at most two beats here, and ready is set one
  // cycle ahead, so a third slot keeps ready up.
  localparam int SLOTS = 3;

  logic [2:0]  slot_valid_next;
  logic [2:0]  slot_free;
  logic        push;

  // ---------------------------------------------------------------------------
  // Slot allocation and registered ready
  // ---------------------------------------------------------------------------

  assign push = ro_valid & ro_ready;

  // lowest free slot
  assign slot_free = ~slot_valid;
  assign slot_push = push ? (slot_free & (~slot_free + 3'd1)) : 3'd0;

  assign push_bank = ro_data[49:48];

  assign slot_valid_next = (slot_valid | slot_push) & ~slot_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 3'd0;
      ro_ready   <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      ro_ready   <= accept_enable & (slot_valid_next != 3'b111);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat decode into the slots
  // ---------------------------------------------------------------------------

  // Each slot has its own clock gate and loads at every gated edge. The gate
  // is also open in reset, where the slots are empty and their data unused.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_enable;
    logic        slot_clk;
    logic [1:0]  bank;
    logic [8:0]  address;
    logic [47:0] counts;

    assign slot_enable = slot_push[slot] | ~rst_n;

    tfa_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bank    <= ro_data[49:48];
      address <= ro_data[58:50];
      counts  <= ro_data[47:0];
    end

    assign slot_bank[slot*2 +: 2]     = bank;
    assign slot_address[slot*9 +: 9]  = address;
    assign slot_counts[slot*48 +: 48] = counts;
  end

  assign busy = slot_valid != 3'd0;

endmodule
