// ---------------------------------------------------------------------------
// tfa.sv    Tile frame aggregator, top level
// ---------------------------------------------------------------------------

module tfa #(
  // Two coder lanes bring the block nearest its planned size; 2 to 6 are
  // accepted, and only 2 to 4 add throughput.
  parameter int LANES = 2
) (
  // core clock and readout ports
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ro0_valid,
  output logic        ro0_ready,
  input  logic [63:0] ro0_data,
  input  logic        ro1_valid,
  output logic        ro1_ready,
  input  logic [63:0] ro1_data,
  input  logic        ro2_valid,
  output logic        ro2_ready,
  input  logic [63:0] ro2_data,
  input  logic        ro3_valid,
  output logic        ro3_ready,
  input  logic [63:0] ro3_data,

  // link port
  input  logic        clk_link,
  input  logic        rst_link_n,
  output logic        link_valid,
  output logic        link_first,
  output logic        link_last,
  output logic [63:0] link_data,
  input  logic        link_ready,

  // register ring
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // gantry trigger and test
  input  logic        angle_trigger,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         core_rst_n;
  logic         link_rst_n;
  logic         ring_rst_n;
  logic         clk_stream;
  logic         stream_enable;

  logic [11:0]  slot_valid;
  logic [11:0]  slot_push;
  logic [7:0]   push_bank;
  logic [23:0]  slot_bank;
  logic [107:0] slot_address;
  logic [575:0] slot_counts;
  logic [11:0]  slot_pop;
  logic [3:0]   ingest_busy;
  logic         crossbar_busy;

  logic [3:0]   bank_beat_valid;
  logic [35:0]  bank_beat_address;
  logic [191:0] bank_beat_counts;
  logic [3:0]   bank_queue_pop;
  logic [3:0]   bank_busy;
  logic [3:0]   bank_clear_done;
  logic [255:0] bank_read_data;

  logic         accept_enable;
  logic         accumulate_half;
  logic         drain_start;
  logic         drain_half;
  logic         stream_active;
  logic         view_done;
  logic [3:0]   drain_read;
  logic [9:0]   drain_address;

  logic [15:0]  view_number;
  logic [7:0]   view_flags;
  logic [7:0]   view_module_id;
  logic [4:0]   view_k_init;
  logic [7:0]   cfg_module_id;
  logic [4:0]   cfg_k_init;
  logic         cfg_trigger_edge;
  logic         cfg_loaded;
  logic         ring_reset_seen;
  logic [7:0]   status_views;
  logic [7:0]   status_late;
  logic [7:0]   status_lost;

  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_counts;
  logic         pix_first;
  logic         pix_last;

  logic         res_valid;
  logic         res_ready;
  logic [67:0]  res_mapped;
  logic [63:0]  res_raw;
  logic         res_first;
  logic         res_last;

  logic [LANES-1:0]    code_valid;
  logic [LANES*32-1:0] code_bits;
  logic [LANES*6-1:0]  code_length;
  logic                code_last;
  logic                code_ready;

  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_last;
  logic         word_ready;

  logic         fifo_write;
  logic [65:0]  fifo_word;
  logic         fifo_ready;
  logic         fifo_discard;

  logic         reg_write;
  logic [6:0]   reg_address;
  logic [7:0]   reg_write_data;
  logic [7:0]   reg_read_data;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  tfa_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  tfa_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_n_in  (rst_link_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  tfa_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------------------

  tfa_ingest u_ingest0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ro_valid       (ro0_valid),
    .ro_ready       (ro0_ready),
    .ro_data        (ro0_data),
    .accept_enable  (accept_enable),
    .busy           (ingest_busy[0]),
    .slot_valid     (slot_valid[2:0]),
    .slot_push      (slot_push[2:0]),
    .push_bank      (push_bank[1:0]),
    .slot_bank      (slot_bank[5:0]),
    .slot_address   (slot_address[26:0]),
    .slot_counts    (slot_counts[143:0]),
    .slot_pop       (slot_pop[2:0])
  );

  tfa_ingest u_ingest1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ro_valid       (ro1_valid),
    .ro_ready       (ro1_ready),
    .ro_data        (ro1_data),
    .accept_enable  (accept_enable),
    .busy           (ingest_busy[1]),
    .slot_valid     (slot_valid[5:3]),
    .slot_push      (slot_push[5:3]),
    .push_bank      (push_bank[3:2]),
    .slot_bank      (slot_bank[11:6]),
    .slot_address   (slot_address[53:27]),
    .slot_counts    (slot_counts[287:144]),
    .slot_pop       (slot_pop[5:3])
  );

  tfa_ingest u_ingest2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ro_valid       (ro2_valid),
    .ro_ready       (ro2_ready),
    .ro_data        (ro2_data),
    .accept_enable  (accept_enable),
    .busy           (ingest_busy[2]),
    .slot_valid     (slot_valid[8:6]),
    .slot_push      (slot_push[8:6]),
    .push_bank      (push_bank[5:4]),
    .slot_bank      (slot_bank[17:12]),
    .slot_address   (slot_address[80:54]),
    .slot_counts    (slot_counts[431:288]),
    .slot_pop       (slot_pop[8:6])
  );

  tfa_ingest u_ingest3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ro_valid       (ro3_valid),
    .ro_ready       (ro3_ready),
    .ro_data        (ro3_data),
    .accept_enable  (accept_enable),
    .busy           (ingest_busy[3]),
    .slot_valid     (slot_valid[11:9]),
    .slot_push      (slot_push[11:9]),
    .push_bank      (push_bank[7:6]),
    .slot_bank      (slot_bank[23:18]),
    .slot_address   (slot_address[107:81]),
    .slot_counts    (slot_counts[575:432]),
    .slot_pop       (slot_pop[11:9])
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  tfa_crossbar u_crossbar (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .slot_valid          (slot_valid),
    .slot_push           (slot_push),
    .push_bank           (push_bank),
    .slot_bank           (slot_bank),
    .slot_address        (slot_address),
    .slot_counts         (slot_counts),
    .slot_pop            (slot_pop),
    .bank_beat_valid     (bank_beat_valid),
    .bank_beat_address   (bank_beat_address),
    .bank_beat_counts    (bank_beat_counts),
    .bank_queue_pop      (bank_queue_pop),
    .busy                (crossbar_busy)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  tfa_bank u_bank0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .beat_valid      (bank_beat_valid[0]),
    .beat_address    (bank_beat_address[8:0]),
    .beat_counts     (bank_beat_counts[47:0]),
    .queue_pop       (bank_queue_pop[0]),
    .accumulate_half (accumulate_half),
    .busy            (bank_busy[0]),
    .clear_done      (bank_clear_done[0]),
    .drain_read      (drain_read[0]),
    .drain_address   (drain_address),
    .read_data       (bank_read_data[63:0])
  );

  tfa_bank u_bank1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .beat_valid      (bank_beat_valid[1]),
    .beat_address    (bank_beat_address[17:9]),
    .beat_counts     (bank_beat_counts[95:48]),
    .queue_pop       (bank_queue_pop[1]),
    .accumulate_half (accumulate_half),
    .busy            (bank_busy[1]),
    .clear_done      (bank_clear_done[1]),
    .drain_read      (drain_read[1]),
    .drain_address   (drain_address),
    .read_data       (bank_read_data[127:64])
  );

  tfa_bank u_bank2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .beat_valid      (bank_beat_valid[2]),
    .beat_address    (bank_beat_address[26:18]),
    .beat_counts     (bank_beat_counts[143:96]),
    .queue_pop       (bank_queue_pop[2]),
    .accumulate_half (accumulate_half),
    .busy            (bank_busy[2]),
    .clear_done      (bank_clear_done[2]),
    .drain_read      (drain_read[2]),
    .drain_address   (drain_address),
    .read_data       (bank_read_data[191:128])
  );

  tfa_bank u_bank3 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .beat_valid      (bank_beat_valid[3]),
    .beat_address    (bank_beat_address[35:27]),
    .beat_counts     (bank_beat_counts[191:144]),
    .queue_pop       (bank_queue_pop[3]),
    .accumulate_half (accumulate_half),
    .busy            (bank_busy[3]),
    .clear_done      (bank_clear_done[3]),
    .drain_read      (drain_read[3]),
    .drain_address   (drain_address),
    .read_data       (bank_read_data[255:192])
  );

  // ---------------------------------------------------------------------------
  // View control
  // ---------------------------------------------------------------------------

  tfa_view_ctrl u_view_ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .angle_trigger   (angle_trigger),
    .ingest_busy     (ingest_busy),
    .crossbar_busy   (crossbar_busy),
    .bank_busy       (bank_busy),
    .bank_clear_done (bank_clear_done),
    .accept_enable   (accept_enable),
    .accumulate_half (accumulate_half),
    .drain_start     (drain_start),
    .drain_half      (drain_half),
    .stream_active   (stream_active),
    .view_done       (view_done),
    .cfg_module_id   (cfg_module_id),
    .cfg_k_init      (cfg_k_init),
    .cfg_trigger_edge (cfg_trigger_edge),
    .cfg_loaded      (cfg_loaded),
    .ring_reset_seen (ring_reset_seen),
    .view_number     (view_number),
    .view_flags      (view_flags),
    .view_module_id  (view_module_id),
    .view_k_init     (view_k_init),
    .status_views    (status_views),
    .status_late     (status_late),
    .status_lost     (status_lost)
  );

  // ---------------------------------------------------------------------------
  // Stream path, drain to framer
  // ---------------------------------------------------------------------------

  // The whole path from drain to framer stops between views. The gate is
  // also open during a core reset, so that a simulation whose reset starts
  // low without a falling edge still clears the registers behind it. Groups
  // of the path that load under an enable have gates of their own on
  // clk_core, with stream_enable folded into their enables, so that no gate
  // stands behind this one.
  assign stream_enable = stream_active | ~core_rst_n;

  tfa_clock_gate u_stream_gate (
    .clk         (clk_core),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stream)
  );

  tfa_drain u_drain (
    .clk            (clk_stream),
    .rst_n          (core_rst_n),
    .clk_free       (clk_core),
    .stream_enable  (stream_enable),
    .scan_en        (scan_en),
    .drain_start    (drain_start),
    .drain_half     (drain_half),
    .drain_read     (drain_read),
    .drain_address  (drain_address),
    .bank_read_data (bank_read_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_counts     (pix_counts),
    .pix_first      (pix_first),
    .pix_last       (pix_last)
  );

  tfa_predictor u_predictor (
    .clk           (clk_stream),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clk_free      (clk_core),
    .stream_enable (stream_enable),
    .scan_en       (scan_en),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_counts (pix_counts),
    .pix_first  (pix_first),
    .pix_last   (pix_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_mapped (res_mapped),
    .res_raw    (res_raw),
    .res_first  (res_first),
    .res_last   (res_last)
  );

  tfa_coder #(
    .LANES (LANES)
  ) u_coder (
    .clk           (clk_stream),
    .rst_n         (core_rst_n),
    .clk_free      (clk_core),
    .stream_enable (stream_enable),
    .scan_en       (scan_en),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_mapped  (res_mapped),
    .res_raw     (res_raw),
    .res_first   (res_first),
    .res_last    (res_last),
    .view_k_init (view_k_init),
    .code_valid  (code_valid),
    .code_bits   (code_bits),
    .code_length (code_length),
    .code_last   (code_last),
    .code_ready  (code_ready)
  );

  tfa_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk           (clk_stream),
    .rst_n         (core_rst_n),
    .clk_free      (clk_core),
    .stream_enable (stream_enable),
    .scan_en       (scan_en),
    .code_valid  (code_valid),
    .code_bits   (code_bits),
    .code_length (code_length),
    .code_last   (code_last),
    .code_ready  (code_ready),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .word_ready  (word_ready)
  );

  tfa_framer u_framer (
    .clk            (clk_stream),
    .rst_n          (core_rst_n),
    .clk_free       (clk_core),
    .stream_enable  (stream_enable),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_ready     (word_ready),
    .view_number    (view_number),
    .view_flags     (view_flags),
    .view_module_id (view_module_id),
    .view_k_init    (view_k_init),
    .view_done      (view_done),
    .fifo_write     (fifo_write),
    .fifo_word      (fifo_word),
    .fifo_ready     (fifo_ready),
    .fifo_discard   (fifo_discard)
  );

  // ---------------------------------------------------------------------------
  // Link FIFO and link port
  // ---------------------------------------------------------------------------

  tfa_link_fifo u_link_fifo (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_link     (clk_link),
    .link_rst_n   (link_rst_n),
    .scan_en      (scan_en),
    .fifo_write   (fifo_write),
    .fifo_word    (fifo_word),
    .fifo_ready   (fifo_ready),
    .fifo_discard (fifo_discard),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_first   (link_first),
    .link_last    (link_last),
    .link_ready   (link_ready)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  tfa_ring_stop u_ring_stop (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  tfa_registers u_registers (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .cfg_module_id  (cfg_module_id),
    .cfg_k_init     (cfg_k_init),
    .cfg_trigger_edge (cfg_trigger_edge),
    .cfg_loaded     (cfg_loaded),
    .ring_reset_seen (ring_reset_seen),
    .status_views   (status_views),
    .status_late    (status_late),
    .status_lost    (status_lost)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement; until then the outputs are low.
  assign scan_out = 8'h00;

endmodule
