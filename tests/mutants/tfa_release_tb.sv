// ---------------------------------------------------------------------------
// tfa_release_tb.sv    Core release beside a falling ring flush request
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tfa_release_tb;

  // ---------------------------------------------------------------------------
  // Clocks and limits
  // ---------------------------------------------------------------------------
  localparam real LINK_PERIOD    = 12.8;
  localparam real RING_PERIOD    = 40.0;
  localparam int  SETTLE_CYCLES  = 400;
  localparam int  SILENT_CYCLES  = 3000;
  localparam int  FRAME_CYCLES   = 3000;
  localparam real WATCHDOG_NS    = 200000.0;

  // Every clk_ring edge falls 5 ns after a clk_core edge. The ring's flush
  // request then falls between the edge that releases the core and the next.
  localparam real CORE_PHASE_NS  = 1.0;
  localparam real LINK_PHASE_NS  = 3.7;
  localparam real RING_PHASE_NS  = 21.0;

  real core_period = 10.0;
  int  errors      = 0;
  bit  concluded   = 0;

  logic clk_core   = 1'b0;
  logic clk_link   = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        angle_trigger = 1'b0;
  logic        link_ready    = 1'b1;
  wire  [3:0]  ro_ready;
  wire         link_valid;
  wire         link_first;
  wire         link_last;
  wire  [63:0] link_data;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [7:0]  scan_out;

  tfa dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ro0_valid      (1'b0),
    .ro0_ready      (ro_ready[0]),
    .ro0_data       (64'd0),
    .ro1_valid      (1'b0),
    .ro1_ready      (ro_ready[1]),
    .ro1_data       (64'd0),
    .ro2_valid      (1'b0),
    .ro2_ready      (ro_ready[2]),
    .ro2_data       (64'd0),
    .ro3_valid      (1'b0),
    .ro3_ready      (ro_ready[3]),
    .ro3_data       (64'd0),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .link_valid     (link_valid),
    .link_first     (link_first),
    .link_last      (link_last),
    .link_data      (link_data),
    .link_ready     (link_ready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .angle_trigger  (angle_trigger),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock generators
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    #(CORE_PHASE_NS);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(LINK_PHASE_NS);
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1;
    $display("SUMMARY release: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge clk_ring)
    if ($realtime > WATCHDOG_NS && !concluded) begin
      fail("watchdog: the run is still busy");
      conclude();
    end

  // Frame words on the link while none is allowed
  bit link_silent = 0;

  always @(posedge clk_link)
    if (link_silent && link_valid)
      fail($sformatf("link word %h while no view may close", link_data));

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  task automatic pulse_trigger(int high_cycles);
    @(posedge clk_core);
    #(core_period * 0.4);
    angle_trigger = 1'b1;
    repeat (high_cycles) @(posedge clk_core);
    #(core_period * 0.4);
    angle_trigger = 1'b0;
  endtask

  // The next frame must start with a header of view number 0
  task automatic expect_frame(string name);
    int cycles;
    cycles = 0;
    while (!(link_valid && link_ready) && cycles < FRAME_CYCLES) begin
      @(posedge clk_link);
      cycles++;
    end
    if (!(link_valid && link_ready)) begin
      fail($sformatf("%s: no frame within %0d link cycles", name, FRAME_CYCLES));
      return;
    end
    if (!link_first || link_data[63:56] != 8'hA5)
      fail($sformatf("%s: first word %h is no header", name, link_data));
    else if (link_data[47:32] != 16'd0)
      fail($sformatf("%s: view number %0d after a core reset", name, link_data[47:32]));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    realtime ring_grant_ns;

    // power-up
    repeat (4) @(posedge clk_ring);
    #(RING_PERIOD * 0.3);
    rst_ring_n = 1'b1;
    #(LINK_PERIOD * 1.7);
    rst_link_n = 1'b1;
    #(core_period * 2.3);
    rst_core_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    // Ring reset alone. The core acknowledges its flush request during the
    // reset, so the ring takes that acknowledge at the first edge after its
    // release (Q1) and drops its request at Q4.
    @(posedge clk_ring);
    #(RING_PERIOD * 0.25);
    rst_ring_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    #(RING_PERIOD * 0.25);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    @(posedge clk_ring);
    ring_grant_ns = $realtime + 3.0 * RING_PERIOD;

    // Short core reset after Q1, released by the core edge 5 ns before Q4.
    // The request falls before the core's synchronizer leaves reset, so the
    // core never sees this ring flush and stays disarmed until its copy of
    // the configuration is reloaded.
    #(core_period);
    rst_core_n = 1'b0;
    #(ring_grant_ns - $realtime - 20.0);
    rst_core_n = 1'b1;

    // A trigger pulse in the disarmed window closes no view
    link_silent = 1;
    repeat (4) @(posedge clk_core);
    pulse_trigger(8);
    repeat (SILENT_CYCLES) @(posedge clk_core);
    link_silent = 0;

    // Armed by the reload, the next rising edge closes view 0
    pulse_trigger(8);
    expect_frame("trigger after the reload");
    conclude();
  end

endmodule
