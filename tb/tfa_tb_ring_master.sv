// ---------------------------------------------------------------------------
// tfa_tb_ring_master.sv    Ring packet driver and ring stop checker
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tfa_tb_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  import tfa_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [6:0] ADDRESS_ID        = 7'h00;
  localparam logic [6:0] ADDRESS_MODULE_ID = 7'h01;
  localparam logic [6:0] ADDRESS_K_INIT    = 7'h02;
  localparam logic [6:0] ADDRESS_VIEWS     = 7'h03;
  localparam logic [6:0] ADDRESS_LATE      = 7'h04;
  localparam logic [6:0] ADDRESS_LOST      = 7'h05;
  localparam logic [6:0] ADDRESS_SCRATCH   = 7'h06;
  localparam logic [6:0] ADDRESS_TRIG_CTRL = 7'h07;
  localparam logic [7:0] ID_VALUE          = 8'h7A;
  localparam logic [7:0] K_INIT_DEFAULT    = 8'h02;

  // The stop may stay in reset this many cycles after rst_ring_n rises
  localparam int WAKE_LIMIT = 4;

  typedef struct packed {
    logic       frame;
    logic [7:0] data;
    int         tag;
  } ring_byte_t;

  // Stop model: packet position, addressed packet, registers
  typedef struct packed {
    int         position;
    logic       addressed;
    logic       write;
    logic [6:0] address;
    logic [7:0] module_id;
    logic [7:0] k_init;
    logic [7:0] scratch;
    logic [7:0] trig_ctrl;
  } stop_state_t;

  typedef enum int {
    STOP_RESET,
    STOP_WAKING,
    STOP_ACTIVE
  } stop_mode_t;

  ring_byte_t  send_queue[$];
  int          next_tag        = 1;
  int          input_tag       = 0;
  int          done_tag        = 0;
  realtime     taken_ns [256];
  logic [7:0]  answer_data [256];
  bit          answer_valid [256];
  bit          checks_enabled  = 0;
  logic [7:0]  idle_data       = 8'h01;

  stop_state_t state;
  stop_state_t pending_state;
  stop_mode_t  mode            = STOP_RESET;
  bit          pending_valid   = 0;
  logic        pending_frame;
  logic [7:0]  pending_data;
  bit          pending_any_data;
  bit          pending_answer;
  int          pending_tag;
  int          wake_misses     = 0;

  initial begin
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
    state         = reset_state();
    pending_state = reset_state();
    for (int i = 0; i < 256; i++) begin
      answer_data[i]  = 8'h00;
      answer_valid[i] = 0;
      taken_ns[i]     = 0.0;
    end
  end

  function automatic stop_state_t reset_state();
    stop_state_t reset_value;
    reset_value           = '0;
    reset_value.k_init    = K_INIT_DEFAULT;
    return reset_value;
  endfunction

  // ---------------------------------------------------------------------------
  // One byte through the stop model
  // ---------------------------------------------------------------------------
  function automatic void step(input stop_state_t now, input logic frame, input logic [7:0] data,
                               output stop_state_t next, output logic out_frame,
                               output logic [7:0] out_data, output bit any_data,
                               output bit answer);
    next      = now;
    out_frame = frame;
    out_data  = data;
    any_data  = 0;
    answer    = 0;

    if (frame) begin
      out_data       = data - 8'd1;
      next.position  = 1;
      next.addressed = (data == 8'h00);
    end else if (now.position == 1) begin
      next.position = 2;
      next.write    = data[7];
      next.address  = data[6:0];
    end else if (now.position == 2) begin
      next.position = 0;
      if (now.addressed && now.write) begin
        case (now.address)
          ADDRESS_MODULE_ID: next.module_id = data;
          ADDRESS_K_INIT:    next.k_init    = {3'b000, data[4:0]};
          ADDRESS_SCRATCH:   next.scratch   = data;
          ADDRESS_TRIG_CTRL: next.trig_ctrl = {7'b0000000, data[0]};
          default: ;
        endcase
      end else if (now.addressed) begin
        answer = 1;
        case (now.address)
          ADDRESS_ID:        out_data = ID_VALUE;
          ADDRESS_MODULE_ID: out_data = now.module_id;
          ADDRESS_K_INIT:    out_data = now.k_init;
          ADDRESS_SCRATCH:   out_data = now.scratch;
          ADDRESS_TRIG_CTRL: out_data = now.trig_ctrl;
          ADDRESS_VIEWS, ADDRESS_LATE, ADDRESS_LOST: any_data = 1;
          default:           out_data = 8'h00;
        endcase
      end
    end
  endfunction

  // Edges at which a ring reset has not yet cleared the outputs go
  // unchecked, as in the testbench's core-side checks
  realtime     reset_fall_ns   = 0.0;
  real         reset_window_ns = 0.0;

  initial
    void'($value$plusargs("ring_reset_window_ns=%f", reset_window_ns));

  always @(negedge rst_ring_n) reset_fall_ns = $realtime;

  // ---------------------------------------------------------------------------
  // Output check, model step and input drive
  // ---------------------------------------------------------------------------
  always @(posedge clk_ring) begin
    logic       frame;
    logic [7:0] data;
    logic       out_frame;
    logic [7:0] out_data;
    bit         any_data;
    bit         answer;
    bit         matched;

    if (checks_enabled && $isunknown({ring_out_frame, ring_out_data}))
      fail($sformatf("ring output unknown: frame %b data %h", ring_out_frame, ring_out_data));

    if (!rst_ring_n) begin
      if (checks_enabled && {ring_out_frame, ring_out_data} != 9'h000 &&
          !(reset_window_ns > 0.0 && $realtime - reset_fall_ns <= reset_window_ns))
        fail($sformatf("ring output frame %b data %h during ring reset", ring_out_frame,
                       ring_out_data));
      if (pending_valid && pending_tag != 0) begin
        answer_valid[pending_tag % 256] = 0;
        done_tag                        = pending_tag;
      end
      if (input_tag != 0) begin
        answer_valid[input_tag % 256] = 0;
        done_tag                      = input_tag;
      end
      mode          = STOP_RESET;
      state         = reset_state();
      pending_valid = 0;
      wake_misses   = 0;
    end else begin
      if (pending_valid) begin
        matched = ring_out_frame == pending_frame &&
                  (pending_any_data || ring_out_data == pending_data);
        if (mode == STOP_ACTIVE) begin
          if (!matched)
            fail($sformatf("ring output frame %b data %h, expected frame %b data %h",
                           ring_out_frame, ring_out_data, pending_frame, pending_data));
        end else if (matched && {pending_frame, pending_data} != 9'h000) begin
          mode  = STOP_ACTIVE;
          state = pending_state;
        end else if ({ring_out_frame, ring_out_data} == 9'h000) begin
          if ({pending_frame, pending_data} != 9'h000)
            wake_misses++;
          if (wake_misses > WAKE_LIMIT)
            fail($sformatf("ring stop still silent %0d cycles after its reset was released",
                           wake_misses));
        end else begin
          fail($sformatf("ring output frame %b data %h after reset, expected frame %b data %h",
                         ring_out_frame, ring_out_data, pending_frame, pending_data));
        end
        if (pending_tag != 0) begin
          answer_data[pending_tag % 256]  = ring_out_data;
          answer_valid[pending_tag % 256] = pending_answer && mode == STOP_ACTIVE;
          done_tag                        = pending_tag;
        end
      end

      // the byte on the input now is taken by the stop at this edge
      frame = ring_in_frame;
      data  = ring_in_data;
      step(state, frame, data, pending_state, out_frame, out_data, any_data, answer);
      pending_valid    = 1;
      pending_frame    = out_frame;
      pending_data     = out_data;
      pending_any_data = any_data;
      pending_answer   = answer;
      pending_tag      = input_tag;
      if (input_tag != 0)
        taken_ns[input_tag % 256] = $realtime;
      if (mode == STOP_ACTIVE)
        state = pending_state;
      if (mode == STOP_RESET)
        mode = STOP_WAKING;
    end

    // next byte onto the ring
    if (send_queue.size() > 0) begin
      ring_in_frame <= send_queue[0].frame;
      ring_in_data  <= send_queue[0].data;
      input_tag      = send_queue[0].tag;
      void'(send_queue.pop_front());
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data  <= idle_data;
      input_tag      = 0;
      idle_data      = (idle_data == 8'hFF) ? 8'h01 : idle_data + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------
  function automatic int queue_packet(logic [7:0] hops, logic [7:0] command, logic [7:0] data);
    int tag = next_tag;
    next_tag++;
    send_queue.push_back('{frame: 1'b1, data: hops, tag: 0});
    send_queue.push_back('{frame: 1'b0, data: command, tag: 0});
    send_queue.push_back('{frame: 1'b0, data: data, tag: tag});
    return tag;
  endfunction

  task automatic wait_tag(int tag);
    int cycles = 0;
    while (done_tag < tag) begin
      @(posedge clk_ring);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("ring packet %0d got no answer in 200 ring cycles", tag));
        return;
      end
    end
  endtask

  task automatic write(logic [6:0] address, logic [7:0] data, logic [7:0] hops = 8'h00);
    wait_tag(queue_packet(hops, {1'b1, address}, data));
  endtask

  // Read with answered = 0 when the stop did not answer (reset or other hop count)
  task automatic read_answer(input logic [6:0] address, output logic [7:0] data,
                             output bit answered, input logic [7:0] hops = 8'h00);
    int tag = queue_packet(hops, {1'b0, address}, 8'h00);
    wait_tag(tag);
    data     = answer_data[tag % 256];
    answered = answer_valid[tag % 256];
  endtask

  task automatic read(input logic [6:0] address, output logic [7:0] data);
    bit answered;
    read_answer(address, data, answered);
    if (!answered)
      fail($sformatf("ring read of address %h was not answered", address));
  endtask

  task automatic read_expect(logic [6:0] address, logic [7:0] expected, string name);
    logic [7:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("register %s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  // Bytes of a packet placed by hand, for resets inside a packet
  task automatic send_bytes(logic frame, logic [7:0] data);
    send_queue.push_back('{frame: frame, data: data, tag: 0});
  endtask

  task automatic idle(int cycles);
    while (send_queue.size() > 0)
      @(posedge clk_ring);
    repeat (cycles) @(posedge clk_ring);
  endtask

endmodule
