// ---------------------------------------------------------------------------
// tfa_enable_duty.sv    Load enables of the register groups, counted
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
`default_nettype none

// ---------------------------------------------------------------------------
// One register group
// ---------------------------------------------------------------------------

// The load term is sampled at each rising edge of the ungated clock of the
// domain, before the edge updates anything. A group behind a unit gate has
// the unit enable in its term. The idle window is the one the testbench
// holds for its activity monitors.
module tfa_power_duty #(
  parameter string DOMAIN = "core",
  parameter string GROUP  = "",
  parameter int    BITS   = 0,
  parameter string RESET  = "none",
  parameter string ENABLE = "",
  parameter string GATE   = ""
) (
  input logic clk,
  input logic rst_n,
  input logic load
);

  import tfa_tb_pkg::*;

  longint edges       = 0;
  longint loads       = 0;
  longint reset_edges = 0;
  longint reset_loads = 0;
  longint idle_edges  = 0;
  longint idle_loads  = 0;

  always @(posedge clk) begin
    edges++;
    if (rst_n !== 1'b1)
      reset_edges++;
    if (units_idle)
      idle_edges++;
    if (load === 1'b1) begin
      if (rst_n !== 1'b1)
        reset_loads++;
      else
        loads++;
      if (units_idle)
        idle_loads++;
    end
  end

  final
    $display("DUTY\t%s\t%s\t%0d\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%s", DOMAIN, GROUP, BITS, RESET,
             ENABLE, edges, loads, reset_edges, reset_loads, idle_edges, idle_loads, GATE);

endmodule

// ---------------------------------------------------------------------------
// Every clock gate cell
// ---------------------------------------------------------------------------

// Bound into the kit's gate cell, so that a gate left out of the group
// list still shows in the run
module tfa_power_gate_duty (
  input logic CLK,
  input logic GCLK
);

  import tfa_tb_pkg::*;

  longint clock_edges = 0;
  longint gated_edges = 0;
  longint idle_edges  = 0;

  always @(posedge CLK)
    clock_edges++;

  always @(posedge GCLK) begin
    gated_edges++;
    if (units_idle)
      idle_edges++;
  end

  final
    $display("GATE\t%m\t%0d\t%0d\t%0d", clock_edges, gated_edges, idle_edges);

endmodule

bind sg13g2_slgcp_1 tfa_power_gate_duty u_power_duty (
  .CLK  (CLK),
  .GCLK (GCLK)
);

// ---------------------------------------------------------------------------
// Register groups of the block
// ---------------------------------------------------------------------------

module tfa_power_groups #(
  parameter int LANES = 2
) (
  input logic clk_core,
  input logic core_rst_n,
  input logic clk_link,
  input logic link_rst_n,
  input logic clk_ring,
  input logic ring_rst_n
);

  // ---------------------------------------------------------------------------
  // Existing unit gates
  // ---------------------------------------------------------------------------

  tfa_power_duty #(.GROUP("u_bank0 unit gate"), .RESET("-"), .ENABLE("clock_enable"), .GATE("u_bank0.u_clock_gate"))
    u_bank0_unit (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank0.clock_enable));
  tfa_power_duty #(.GROUP("u_bank1 unit gate"), .RESET("-"), .ENABLE("clock_enable"), .GATE("u_bank1.u_clock_gate"))
    u_bank1_unit (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank1.clock_enable));
  tfa_power_duty #(.GROUP("u_bank2 unit gate"), .RESET("-"), .ENABLE("clock_enable"), .GATE("u_bank2.u_clock_gate"))
    u_bank2_unit (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank2.clock_enable));
  tfa_power_duty #(.GROUP("u_bank3 unit gate"), .RESET("-"), .ENABLE("clock_enable"), .GATE("u_bank3.u_clock_gate"))
    u_bank3_unit (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank3.clock_enable));
  tfa_power_duty #(.GROUP("u_stream_gate"), .RESET("-"), .ENABLE("stream_enable"), .GATE("u_stream_gate"))
    u_stream_unit (.clk(clk_core), .rst_n(core_rst_n), .load(tfa.stream_enable));
  tfa_power_duty #(.GROUP("u_link_fifo.u_write_gate"), .RESET("-"), .ENABLE("push | core_clear"), .GATE("u_link_fifo.u_write_gate"))
    u_fifo_unit (.clk(clk_core), .rst_n(core_rst_n), .load(u_link_fifo.write_clock_enable));
  tfa_power_duty #(.DOMAIN("ring"), .GROUP("u_registers.u_write_gate"), .RESET("-"),
                   .ENABLE("reg_write | ~ring_rst_n"), .GATE("u_registers.u_write_gate"))
    u_ring_unit (.clk(clk_ring), .rst_n(ring_rst_n), .load(u_registers.write_clock_enable));

  // ---------------------------------------------------------------------------
  // Ingest slots
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    tfa_power_duty #(.GROUP($sformatf("u_ingest0 slot %0d", slot)), .GATE($sformatf("u_ingest0.g_slot[%0d].u_slot_gate", slot)), .BITS(59), .ENABLE("slot_push[s]"))
      u_port0 (.clk(clk_core), .rst_n(core_rst_n), .load(u_ingest0.slot_push[slot]));
    tfa_power_duty #(.GROUP($sformatf("u_ingest1 slot %0d", slot)), .GATE($sformatf("u_ingest1.g_slot[%0d].u_slot_gate", slot)), .BITS(59), .ENABLE("slot_push[s]"))
      u_port1 (.clk(clk_core), .rst_n(core_rst_n), .load(u_ingest1.slot_push[slot]));
    tfa_power_duty #(.GROUP($sformatf("u_ingest2 slot %0d", slot)), .GATE($sformatf("u_ingest2.g_slot[%0d].u_slot_gate", slot)), .BITS(59), .ENABLE("slot_push[s]"))
      u_port2 (.clk(clk_core), .rst_n(core_rst_n), .load(u_ingest2.slot_push[slot]));
    tfa_power_duty #(.GROUP($sformatf("u_ingest3 slot %0d", slot)), .GATE($sformatf("u_ingest3.g_slot[%0d].u_slot_gate", slot)), .BITS(59), .ENABLE("slot_push[s]"))
      u_port3 (.clk(clk_core), .rst_n(core_rst_n), .load(u_ingest3.slot_push[slot]));
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  // first transport stage and round-robin pointer of each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_crossbar
    tfa_power_duty #(.GROUP($sformatf("u_crossbar stage1 %0d", bank)), .GATE($sformatf("u_crossbar.g_stage1[%0d].u_stage1_gate", bank)), .BITS(59), .RESET("2 of 59"),
                     .ENABLE("bank_granted[b]"))
      u_stage1 (.clk(clk_core), .rst_n(core_rst_n), .load(u_crossbar.bank_granted[bank]));
  end

  // ---------------------------------------------------------------------------
  // Banks, behind their unit gates
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    tfa_power_duty #(.GROUP($sformatf("u_bank0 queue %0d", entry)), .GATE($sformatf("u_bank0.g_queue[%0d].u_entry_gate", entry)), .BITS(57),
                     .ENABLE("beat_valid & write pointer = e"))
      u_queue_bank0 (.clk(clk_core), .rst_n(core_rst_n),
               .load(u_bank0.clock_enable & u_bank0.beat_valid & (u_bank0.queue_write_pointer == 2'(entry))));
    tfa_power_duty #(.GROUP($sformatf("u_bank1 queue %0d", entry)), .GATE($sformatf("u_bank1.g_queue[%0d].u_entry_gate", entry)), .BITS(57),
                     .ENABLE("beat_valid & write pointer = e"))
      u_queue_bank1 (.clk(clk_core), .rst_n(core_rst_n),
               .load(u_bank1.clock_enable & u_bank1.beat_valid & (u_bank1.queue_write_pointer == 2'(entry))));
    tfa_power_duty #(.GROUP($sformatf("u_bank2 queue %0d", entry)), .GATE($sformatf("u_bank2.g_queue[%0d].u_entry_gate", entry)), .BITS(57),
                     .ENABLE("beat_valid & write pointer = e"))
      u_queue_bank2 (.clk(clk_core), .rst_n(core_rst_n),
               .load(u_bank2.clock_enable & u_bank2.beat_valid & (u_bank2.queue_write_pointer == 2'(entry))));
    tfa_power_duty #(.GROUP($sformatf("u_bank3 queue %0d", entry)), .GATE($sformatf("u_bank3.g_queue[%0d].u_entry_gate", entry)), .BITS(57),
                     .ENABLE("beat_valid & write pointer = e"))
      u_queue_bank3 (.clk(clk_core), .rst_n(core_rst_n),
               .load(u_bank3.clock_enable & u_bank3.beat_valid & (u_bank3.queue_write_pointer == 2'(entry))));
  end

  tfa_power_duty #(.GROUP("u_bank0 write pointer"), .BITS(2), .RESET("2 of 2"), .ENABLE("beat_valid"))
    u_bank0_write_pointer (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank0.clock_enable & u_bank0.beat_valid));
  tfa_power_duty #(.GROUP("u_bank0 read pointer"), .BITS(2), .RESET("2 of 2"), .ENABLE("queue_take"))
    u_bank0_read_pointer (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank0.clock_enable & u_bank0.queue_take));
  tfa_power_duty #(.GROUP("u_bank1 write pointer"), .BITS(2), .RESET("2 of 2"), .ENABLE("beat_valid"))
    u_bank1_write_pointer (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank1.clock_enable & u_bank1.beat_valid));
  tfa_power_duty #(.GROUP("u_bank1 read pointer"), .BITS(2), .RESET("2 of 2"), .ENABLE("queue_take"))
    u_bank1_read_pointer (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank1.clock_enable & u_bank1.queue_take));
  tfa_power_duty #(.GROUP("u_bank2 write pointer"), .BITS(2), .RESET("2 of 2"), .ENABLE("beat_valid"))
    u_bank2_write_pointer (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank2.clock_enable & u_bank2.beat_valid));
  tfa_power_duty #(.GROUP("u_bank2 read pointer"), .BITS(2), .RESET("2 of 2"), .ENABLE("queue_take"))
    u_bank2_read_pointer (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank2.clock_enable & u_bank2.queue_take));
  tfa_power_duty #(.GROUP("u_bank3 write pointer"), .BITS(2), .RESET("2 of 2"), .ENABLE("beat_valid"))
    u_bank3_write_pointer (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank3.clock_enable & u_bank3.beat_valid));
  tfa_power_duty #(.GROUP("u_bank3 read pointer"), .BITS(2), .RESET("2 of 2"), .ENABLE("queue_take"))
    u_bank3_read_pointer (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank3.clock_enable & u_bank3.queue_take));

  tfa_power_duty #(.GROUP("u_bank0 read stage"), .BITS(58), .ENABLE("drain_read | queue_take"), .GATE("u_bank0.u_read_gate"))
    u_bank0_read (.clk(clk_core), .rst_n(core_rst_n),
                  .load(u_bank0.clock_enable & (u_bank0.drain_read | u_bank0.queue_take)));
  tfa_power_duty #(.GROUP("u_bank1 read stage"), .BITS(58), .ENABLE("drain_read | queue_take"), .GATE("u_bank1.u_read_gate"))
    u_bank1_read (.clk(clk_core), .rst_n(core_rst_n),
                  .load(u_bank1.clock_enable & (u_bank1.drain_read | u_bank1.queue_take)));
  tfa_power_duty #(.GROUP("u_bank2 read stage"), .BITS(58), .ENABLE("drain_read | queue_take"), .GATE("u_bank2.u_read_gate"))
    u_bank2_read (.clk(clk_core), .rst_n(core_rst_n),
                  .load(u_bank2.clock_enable & (u_bank2.drain_read | u_bank2.queue_take)));
  tfa_power_duty #(.GROUP("u_bank3 read stage"), .BITS(58), .ENABLE("drain_read | queue_take"), .GATE("u_bank3.u_read_gate"))
    u_bank3_read (.clk(clk_core), .rst_n(core_rst_n),
                  .load(u_bank3.clock_enable & (u_bank3.drain_read | u_bank3.queue_take)));

  tfa_power_duty #(.GROUP("u_bank0 hold stage"), .BITS(58), .ENABLE("read_valid"), .GATE("u_bank0.u_hold_gate"))
    u_bank0_hold (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank0.clock_enable & u_bank0.read_valid));
  tfa_power_duty #(.GROUP("u_bank1 hold stage"), .BITS(58), .ENABLE("read_valid"), .GATE("u_bank1.u_hold_gate"))
    u_bank1_hold (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank1.clock_enable & u_bank1.read_valid));
  tfa_power_duty #(.GROUP("u_bank2 hold stage"), .BITS(58), .ENABLE("read_valid"), .GATE("u_bank2.u_hold_gate"))
    u_bank2_hold (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank2.clock_enable & u_bank2.read_valid));
  tfa_power_duty #(.GROUP("u_bank3 hold stage"), .BITS(58), .ENABLE("read_valid"), .GATE("u_bank3.u_hold_gate"))
    u_bank3_hold (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank3.clock_enable & u_bank3.read_valid));

  tfa_power_duty #(.GROUP("u_bank0 add stage"), .BITS(60), .ENABLE("hold_valid"), .GATE("u_bank0.u_add_gate"))
    u_bank0_add (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank0.clock_enable & u_bank0.hold_valid));
  tfa_power_duty #(.GROUP("u_bank1 add stage"), .BITS(60), .ENABLE("hold_valid"), .GATE("u_bank1.u_add_gate"))
    u_bank1_add (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank1.clock_enable & u_bank1.hold_valid));
  tfa_power_duty #(.GROUP("u_bank2 add stage"), .BITS(60), .ENABLE("hold_valid"), .GATE("u_bank2.u_add_gate"))
    u_bank2_add (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank2.clock_enable & u_bank2.hold_valid));
  tfa_power_duty #(.GROUP("u_bank3 add stage"), .BITS(60), .ENABLE("hold_valid"), .GATE("u_bank3.u_add_gate"))
    u_bank3_add (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank3.clock_enable & u_bank3.hold_valid));

  tfa_power_duty #(.GROUP("u_bank0 clear"), .BITS(11), .RESET("11 of 11"), .ENABLE("~clear_done"), .GATE("u_bank0.u_clear_gate"))
    u_bank0_clear (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank0.clock_enable & ~u_bank0.clear_done));
  tfa_power_duty #(.GROUP("u_bank1 clear"), .BITS(11), .RESET("11 of 11"), .ENABLE("~clear_done"), .GATE("u_bank1.u_clear_gate"))
    u_bank1_clear (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank1.clock_enable & ~u_bank1.clear_done));
  tfa_power_duty #(.GROUP("u_bank2 clear"), .BITS(11), .RESET("11 of 11"), .ENABLE("~clear_done"), .GATE("u_bank2.u_clear_gate"))
    u_bank2_clear (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank2.clock_enable & ~u_bank2.clear_done));
  tfa_power_duty #(.GROUP("u_bank3 clear"), .BITS(11), .RESET("11 of 11"), .ENABLE("~clear_done"), .GATE("u_bank3.u_clear_gate"))
    u_bank3_clear (.clk(clk_core), .rst_n(core_rst_n), .load(u_bank3.clock_enable & ~u_bank3.clear_done));

  // ---------------------------------------------------------------------------
  // View control
  // ---------------------------------------------------------------------------

  tfa_power_duty #(.GROUP("u_view_ctrl view information"), .BITS(54), .RESET("54 of 54"),
                   .ENABLE("close_now"), .GATE("u_view_ctrl.u_view_gate"))
    u_view_information (.clk(clk_core), .rst_n(core_rst_n), .load(u_view_ctrl.close_now));
  tfa_power_duty #(.GROUP("u_view_ctrl status_late"), .BITS(8), .RESET("8 of 8"),
                   .ENABLE("close_now & close_waited & not 255"), .GATE("u_view_ctrl.u_late_gate"))
    u_status_late (.clk(clk_core), .rst_n(core_rst_n),
                   .load(u_view_ctrl.close_now & u_view_ctrl.close_waited & (u_view_ctrl.status_late != 8'hFF)));
  tfa_power_duty #(.GROUP("u_view_ctrl status_lost"), .BITS(8), .RESET("8 of 8"),
                   .ENABLE("close_pending & trigger_edge & not 255"), .GATE("u_view_ctrl.u_lost_gate"))
    u_status_lost (.clk(clk_core), .rst_n(core_rst_n),
                   .load(u_view_ctrl.close_pending & u_view_ctrl.trigger_edge & (u_view_ctrl.status_lost != 8'hFF)));
  tfa_power_duty #(.GROUP("u_view_ctrl trigger_warmup"), .BITS(2), .RESET("2 of 2"),
                   .ENABLE("trigger_warmup not 3"))
    u_trigger_warmup (.clk(clk_core), .rst_n(core_rst_n), .load(u_view_ctrl.trigger_warmup != 2'd3));

  // ---------------------------------------------------------------------------
  // Stream path, behind the stream gate
  // ---------------------------------------------------------------------------

  tfa_power_duty #(.GROUP("u_drain position"), .BITS(12), .RESET("12 of 12"), .ENABLE("drain_start | issue"), .GATE("u_drain.u_position_gate"))
    u_drain_position (.clk(clk_core), .rst_n(core_rst_n),
                      .load(tfa.stream_enable & (u_drain.drain_start | u_drain.issue)));
  tfa_power_duty #(.GROUP("u_drain request"), .BITS(14), .ENABLE("issue"), .GATE("u_drain.u_request_gate"))
    u_drain_request (.clk(clk_core), .rst_n(core_rst_n), .load(tfa.stream_enable & u_drain.issue));
  tfa_power_duty #(.GROUP("u_drain write_select"), .BITS(6), .RESET("6 of 6"), .ENABLE("capture"))
    u_drain_write_select (.clk(clk_core), .rst_n(core_rst_n), .load(tfa.stream_enable & u_drain.capture));
  tfa_power_duty #(.GROUP("u_drain read_select"), .BITS(6), .RESET("6 of 6"), .ENABLE("pop"))
    u_drain_read_select (.clk(clk_core), .rst_n(core_rst_n), .load(tfa.stream_enable & u_drain.pop));

  for (genvar entry = 0; entry < 6; entry++) begin : g_drain_buffer
    tfa_power_duty #(.GROUP($sformatf("u_drain buffer %0d", entry)), .GATE($sformatf("u_drain.g_buffer[%0d].u_entry_gate", entry)), .BITS(66),
                     .ENABLE("capture & write_select[e]"))
      u_entry (.clk(clk_core), .rst_n(core_rst_n),
               .load(tfa.stream_enable & u_drain.capture & u_drain.write_select[entry]));
  end

  tfa_power_duty #(.GROUP("u_predictor position"), .BITS(8), .RESET("8 of 8"), .ENABLE("accept"), .GATE("u_predictor.u_position_gate"))
    u_predictor_position (.clk(clk_core), .rst_n(core_rst_n), .load(tfa.stream_enable & u_predictor.accept));
  tfa_power_duty #(.GROUP("u_predictor neighbors"), .BITS(128), .ENABLE("median_valid"), .GATE("u_predictor.u_neighbor_gate"))
    u_predictor_neighbors (.clk(clk_core), .rst_n(core_rst_n), .load(tfa.stream_enable & u_predictor.median_valid));

  tfa_power_duty #(.GROUP("u_predictor entry 0"), .BITS(134), .RESET("2 of 134"),
                   .ENABLE("insert | release_entry"), .GATE("u_predictor.g_entry[0].u_entry_gate"))
    u_predictor_entry0 (.clk(clk_core), .rst_n(core_rst_n),
                        .load(tfa.stream_enable & (u_predictor.g_entry[0].insert | u_predictor.release_entry)));
  tfa_power_duty #(.GROUP("u_predictor entry 1"), .BITS(134), .RESET("2 of 134"),
                   .ENABLE("insert | release_entry"), .GATE("u_predictor.g_entry[1].u_entry_gate"))
    u_predictor_entry1 (.clk(clk_core), .rst_n(core_rst_n),
                        .load(tfa.stream_enable & (u_predictor.g_entry[1].insert | u_predictor.release_entry)));
  tfa_power_duty #(.GROUP("u_predictor entry 2"), .BITS(134), .RESET("2 of 134"),
                   .ENABLE("insert | release_entry"), .GATE("u_predictor.g_entry[2].u_entry_gate"))
    u_predictor_entry2 (.clk(clk_core), .rst_n(core_rst_n),
                        .load(tfa.stream_enable & (u_predictor.g_entry[2].insert | u_predictor.release_entry)));
  tfa_power_duty #(.GROUP("u_predictor entry 3"), .BITS(134), .RESET("2 of 134"),
                   .ENABLE("insert"), .GATE("u_predictor.g_entry[3].u_entry_gate"))
    u_predictor_entry3 (.clk(clk_core), .rst_n(core_rst_n),
                        .load(tfa.stream_enable & u_predictor.g_entry[3].insert));

  tfa_power_duty #(.GROUP("u_coder queue 0"), .BITS(134), .RESET("134 of 134"),
                   .ENABLE("push & slot 0 | pop"), .GATE("u_coder.g_queue[0].u_entry_gate"))
    u_coder_queue0 (.clk(clk_core), .rst_n(core_rst_n),
                    .load(tfa.stream_enable & ((u_coder.push & (u_coder.write_slot == 2'd0)) | u_coder.pop)));
  tfa_power_duty #(.GROUP("u_coder queue 1"), .BITS(134), .RESET("134 of 134"), .ENABLE("push & slot 1"), .GATE("u_coder.g_queue[1].u_entry_gate"))
    u_coder_queue1 (.clk(clk_core), .rst_n(core_rst_n),
                    .load(tfa.stream_enable & u_coder.push & (u_coder.write_slot == 2'd1)));
  tfa_power_duty #(.GROUP("u_coder head_index"), .BITS(2), .RESET("2 of 2"), .ENABLE("issue"))
    u_coder_head (.clk(clk_core), .rst_n(core_rst_n), .load(tfa.stream_enable & u_coder.issue));
  tfa_power_duty #(.GROUP("u_coder group"), .BITS(140), .RESET("140 of 140"), .ENABLE("advance & issue"), .GATE("u_coder.u_group_gate"))
    u_coder_group (.clk(clk_core), .rst_n(core_rst_n),
                   .load(tfa.stream_enable & u_coder.advance & u_coder.issue));
  tfa_power_duty #(.GROUP("u_coder lanes"), .BITS(3 + 66 * LANES), .RESET("all"), .ENABLE("advance"), .GATE("u_coder.u_advance_gate"))
    u_coder_lanes (.clk(clk_core), .rst_n(core_rst_n), .load(tfa.stream_enable & u_coder.advance));
  tfa_power_duty #(.GROUP("u_coder k_state"), .BITS(20), .RESET("20 of 20"), .ENABLE("advance & group_any"), .GATE("u_coder.u_k_gate"))
    u_coder_k_state (.clk(clk_core), .rst_n(core_rst_n),
                     .load(tfa.stream_enable & u_coder.advance & u_coder.group_any));

  tfa_power_duty #(.GROUP("u_packer queue 0"), .BITS(83), .RESET("83 of 83"),
                   .ENABLE("push & slot 0 | consumed"))
    u_packer_queue0 (.clk(clk_core), .rst_n(core_rst_n),
                     .load(tfa.stream_enable & ((u_packer.push & (u_packer.write_slot == 2'd0)) | u_packer.consumed)));
  tfa_power_duty #(.GROUP("u_packer queue 1"), .BITS(83), .RESET("83 of 83"), .ENABLE("push & slot 1"))
    u_packer_queue1 (.clk(clk_core), .rst_n(core_rst_n),
                     .load(tfa.stream_enable & u_packer.push & (u_packer.write_slot == 2'd1)));
  tfa_power_duty #(.GROUP("u_packer offset"), .BITS(11), .RESET("11 of 11"), .ENABLE("fresh_next | emit"))
    u_packer_offset (.clk(clk_core), .rst_n(core_rst_n),
                     .load(tfa.stream_enable & (u_packer.fresh_next | u_packer.emit)));
  tfa_power_duty #(.GROUP("u_packer output 0"), .BITS(65), .RESET("65 of 65"),
                   .ENABLE("emit & slot 0 | pop"), .GATE("u_packer.g_output[0].u_entry_gate"))
    u_packer_output0 (.clk(clk_core), .rst_n(core_rst_n),
                      .load(tfa.stream_enable & ((u_packer.window_emit & (u_packer.output_slot == 2'd0))
                                             | u_packer.output_pop)));
  tfa_power_duty #(.GROUP("u_packer output 1"), .BITS(65), .RESET("65 of 65"),
                   .ENABLE("emit & slot 1 | pop"), .GATE("u_packer.g_output[1].u_entry_gate"))
    u_packer_output1 (.clk(clk_core), .rst_n(core_rst_n),
                      .load(tfa.stream_enable & ((u_packer.window_emit & (u_packer.output_slot == 2'd1))
                                             | u_packer.output_pop)));
  tfa_power_duty #(.GROUP("u_packer output 2"), .BITS(65), .RESET("65 of 65"), .ENABLE("emit & slot 2"), .GATE("u_packer.g_output[2].u_entry_gate"))
    u_packer_output2 (.clk(clk_core), .rst_n(core_rst_n),
                      .load(tfa.stream_enable & u_packer.window_emit & (u_packer.output_slot == 2'd2)));

  tfa_power_duty #(.GROUP("u_framer fifo_word"), .BITS(66), .RESET("66 of 66"),
                   .ENABLE("load_header | load_payload | load_trailer"), .GATE("u_framer.u_word_gate"))
    u_framer_word (.clk(clk_core), .rst_n(core_rst_n),
                   .load(tfa.stream_enable & (u_framer.load_header | u_framer.load_payload | u_framer.load_trailer)));
  tfa_power_duty #(.GROUP("u_framer payload_words"), .BITS(13), .RESET("13 of 13"),
                   .ENABLE("load_header | load_payload"), .GATE("u_framer.u_count_gate"))
    u_framer_count (.clk(clk_core), .rst_n(core_rst_n),
                    .load(tfa.stream_enable & (u_framer.load_header | u_framer.load_payload)));

  // ---------------------------------------------------------------------------
  // Link FIFO
  // ---------------------------------------------------------------------------

  // The write pointer loads on every edge of the write gate, so its gate is
  // the group's enable. Each memory word loads at its own address, behind a
  // gate of its own.
  for (genvar entry = 0; entry < 16; entry++) begin : g_fifo
    tfa_power_duty #(.GROUP($sformatf("u_link_fifo memory %0d", entry)), .BITS(66),
                     .GATE($sformatf("u_link_fifo.g_word[%0d].u_word_gate", entry)),
                     .ENABLE("push & write pointer = e"))
      u_entry (.clk(clk_core), .rst_n(core_rst_n),
               .load(u_link_fifo.push & (u_link_fifo.write_pointer[3:0] == 4'(entry))));
  end

  tfa_power_duty #(.DOMAIN("link"), .GROUP("u_link_fifo read pointer"), .BITS(10),
                   .ENABLE("link_clear | pop"))
    u_fifo_read (.clk(clk_link), .rst_n(link_rst_n), .load(u_link_fifo.link_clear | u_link_fifo.pop));
  tfa_power_duty #(.DOMAIN("link"), .GROUP("u_link_fifo link flags"), .BITS(3), .RESET("3 of 3"),
                   .ENABLE("advance"))
    u_fifo_flags (.clk(clk_link), .rst_n(link_rst_n), .load(u_link_fifo.advance));
  tfa_power_duty #(.DOMAIN("link"), .GROUP("u_link_fifo link_data"), .BITS(64), .RESET("64 of 64"),
                   .ENABLE("advance & pop"))
    u_fifo_data (.clk(clk_link), .rst_n(link_rst_n), .load(u_link_fifo.advance & u_link_fifo.pop));

  // ---------------------------------------------------------------------------
  // Flush handshakes
  // ---------------------------------------------------------------------------

  tfa_power_duty #(.GROUP("u_link_fifo.u_core_flush holdoff"), .BITS(4), .RESET("4 of 4"),
                   .ENABLE("~listening"))
    u_fifo_core_holdoff (.clk(clk_core), .rst_n(core_rst_n), .load(~u_link_fifo.u_core_flush.listening));
  tfa_power_duty #(.DOMAIN("link"), .GROUP("u_link_fifo.u_link_flush holdoff"), .BITS(4), .RESET("4 of 4"),
                   .ENABLE("~listening"))
    u_fifo_link_holdoff (.clk(clk_link), .rst_n(link_rst_n), .load(~u_link_fifo.u_link_flush.listening));
  tfa_power_duty #(.GROUP("u_registers.u_core_flush holdoff"), .BITS(4), .RESET("4 of 4"),
                   .ENABLE("~listening"))
    u_registers_core_holdoff (.clk(clk_core), .rst_n(core_rst_n), .load(~u_registers.u_core_flush.listening));
  tfa_power_duty #(.DOMAIN("ring"), .GROUP("u_registers.u_ring_flush holdoff"), .BITS(4), .RESET("4 of 4"),
                   .ENABLE("~listening"))
    u_registers_ring_holdoff (.clk(clk_ring), .rst_n(ring_rst_n), .load(~u_registers.u_ring_flush.listening));

  // ---------------------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------------------

  tfa_power_duty #(.GROUP("u_registers core copy"), .BITS(14), .RESET("14 of 14"), .ENABLE("cfg_loaded"), .GATE("u_registers.u_copy_gate"))
    u_core_copy (.clk(clk_core), .rst_n(core_rst_n), .load(u_registers.cfg_loaded));
  tfa_power_duty #(.GROUP("u_registers status_hold"), .BITS(24), .ENABLE("status_start"))
    u_status_hold (.clk(clk_core), .rst_n(core_rst_n), .load(u_registers.status_start));

  tfa_power_duty #(.DOMAIN("ring"), .GROUP("u_registers module_id"), .BITS(8), .RESET("8 of 8"),
                   .ENABLE("reg_write & address 0x01"))
    u_module_id (.clk(clk_ring), .rst_n(ring_rst_n),
                 .load(u_registers.write_clock_enable & (u_registers.reg_address == 7'h01)));
  tfa_power_duty #(.DOMAIN("ring"), .GROUP("u_registers k_init"), .BITS(5), .RESET("5 of 5"),
                   .ENABLE("reg_write & address 0x02"))
    u_k_init (.clk(clk_ring), .rst_n(ring_rst_n),
              .load(u_registers.write_clock_enable & (u_registers.reg_address == 7'h02)));
  tfa_power_duty #(.DOMAIN("ring"), .GROUP("u_registers scratch"), .BITS(8), .RESET("8 of 8"),
                   .ENABLE("reg_write & address 0x06"))
    u_scratch (.clk(clk_ring), .rst_n(ring_rst_n),
               .load(u_registers.write_clock_enable & (u_registers.reg_address == 7'h06)));
  tfa_power_duty #(.DOMAIN("ring"), .GROUP("u_registers config_hold"), .BITS(14), .ENABLE("config_start"))
    u_config_hold (.clk(clk_ring), .rst_n(ring_rst_n), .load(u_registers.config_start));
  tfa_power_duty #(.DOMAIN("ring"), .GROUP("u_registers snapshots"), .BITS(24), .RESET("24 of 24"),
                   .ENABLE("~ring_flushing & request differs"))
    u_snapshots (.clk(clk_ring), .rst_n(ring_rst_n),
                 .load(~u_registers.ring_flushing
                       & (u_registers.status_request_synced != u_registers.status_acknowledge)));

  tfa_power_duty #(.DOMAIN("ring"), .GROUP("u_ring_stop command"), .BITS(8), .RESET("8 of 8"),
                   .ENABLE("command byte"))
    u_ring_command (.clk(clk_ring), .rst_n(ring_rst_n),
                    .load((u_ring_stop.position == 2'd1) & ~u_ring_stop.ring_in_frame));

endmodule

bind tfa tfa_power_groups #(
  .LANES (LANES)
) u_power_groups (
  .clk_core   (clk_core),
  .core_rst_n (core_rst_n),
  .clk_link   (clk_link),
  .link_rst_n (link_rst_n),
  .clk_ring   (clk_ring),
  .ring_rst_n (ring_rst_n)
);

`default_nettype wire
