// ---------------------------------------------------------------------------
// tfa_coder_lane.sv    Golomb-Rice code of one count
// ---------------------------------------------------------------------------

module tfa_coder_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [16:0] in_mapped,
  input  logic [15:0] in_raw,
  input  logic [4:0]  in_k,
  output logic        out_valid,
  output logic [31:0] out_code,
  output logic [5:0]  out_length
);

  // ---------------------------------------------------------------------------
  // Stage 1: quotient, remainder, escape
  // ---------------------------------------------------------------------------

  logic [16:0] quotient;
  logic [15:0] remainder;
  logic        escape;

  assign quotient  = in_mapped >> in_k;
  assign escape    = |quotient[16:4];

  // Remainder left-aligned in 16 bits, so stage 2 needs one shift by the quotient
  assign remainder = in_mapped[15:0] << (5'd16 - in_k);

  // split_bits holds the remainder, or the raw count of an escape
  logic        split_valid;
  logic        split_escape;
  logic [3:0]  split_quotient;
  logic [15:0] split_bits;
  logic [4:0]  split_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid     <= 1'b0;
      split_escape    <= 1'b0;
      split_quotient  <= '0;
      split_bits      <= '0;
      split_k         <= '0;
    end else begin
      split_valid     <= in_valid;
      split_escape    <= escape;
      split_quotient  <= quotient[3:0];
      split_bits      <= escape ? in_raw : remainder;
      split_k         <= in_k;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: code assembly, first bit in bit 31
  // ---------------------------------------------------------------------------

  logic [31:0] unary;
  logic [31:0] tail;
  logic [31:0] code;
  logic [5:0]  length;

  assign unary  = ~(32'hFFFF_FFFF >> split_quotient);
  assign tail   = {1'b0, split_bits, 15'd0} >> split_quotient;
  assign code   = split_escape ? {16'hFFFF, split_bits} : (unary | tail);
  assign length = split_escape ? 6'd32 : ({2'b00, split_quotient} + {1'b0, split_k} + 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_code   <= '0;
      out_length <= '0;
    end else begin
      out_valid  <= split_valid;
      out_code   <= code;
      out_length <= length;
    end
  end

endmodule
