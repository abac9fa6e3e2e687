// ---------------------------------------------------------------------------
// tfa_ingest.sv    Readout port buffer and beat decode
// ---------------------------------------------------------------------------

module tfa_ingest (
  input  logic         clk,
  input  logic         rst_n,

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

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_push[i]) begin
        slot_bank[i*2 +: 2]     <= ro_data[49:48];
        slot_address[i*9 +: 9]  <= ro_data[58:50];
        slot_counts[i*48 +: 48] <= ro_data[47:0];
      end
    end
  end

  assign busy = slot_valid != 3'd0;

endmodule
