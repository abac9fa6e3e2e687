// ---------------------------------------------------------------------------
// tfa_flush.sv    Flush handshake, one side of a crossing
// ---------------------------------------------------------------------------

module tfa_flush #(
  // own cycles after the release in which the other acknowledge is ignored
  parameter int HOLDOFF = 0
) (
  input  logic clk,
  input  logic rst_n,

  // other side, other clock
  input  logic other_request,
  input  logic other_acknowledge,
  output logic request,
  output logic acknowledge,

  // own side
  output logic flushing,
  output logic clear,
  output logic other_flushing
);

  logic       other_request_synced;
  logic       other_acknowledge_synced;
  logic       acknowledge_last;
  logic       granted;
  logic       listening;
  logic [3:0] holdoff_count;

  tfa_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (other_request),
    .q     (other_request_synced)
  );

  tfa_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (other_acknowledge),
    .q     (other_acknowledge_synced)
  );

  // An acknowledge of a request made before this reset can still be high
  // when the reset is short. It is ignored until three cycles of the other
  // clock have passed, so that only the answer to the new request grants it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= 4'(HOLDOFF);
    end else if (!listening) begin
      holdoff_count <= holdoff_count - 4'd1;
    end
  end

  assign listening = (holdoff_count == 4'd0);

  // Request and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
      acknowledge <= 1'b0;
      acknowledge_last <= 1'b0;
      granted <= 1'b0;
    end else begin
      granted <= request & listening & other_acknowledge_synced;
      if (granted) begin
        request <= 1'b0;
      end
      acknowledge <= other_request_synced;
      acknowledge_last <= acknowledge;
    end
  end

  // The shared registers are cleared only while the other side is known to
  // flush: at its request, or at its acknowledge of our own. The request
  // falls a cycle later, after the cleared values, and the trailing cycle
  // of acknowledge lets those settle through the other synchronizers.
  assign clear = (other_request_synced & ~acknowledge) |
                 (request & listening & other_acknowledge_synced);

  assign flushing = request | other_request_synced | acknowledge | acknowledge_last;

  assign other_flushing = other_request_synced;

endmodule
