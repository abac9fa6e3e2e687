// ---------------------------------------------------------------------------
// tfa_registers.sv    Ring register file and core crossings
// ---------------------------------------------------------------------------

module tfa_registers (
  input  logic       clk_ring,
  input  logic       ring_rst_n,
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       scan_en,

  // ring stop
  input  logic       reg_write,
  input  logic [6:0] reg_address,
  input  logic [7:0] reg_write_data,
  output logic [7:0] reg_read_data,

  // core copy of the configuration
  output logic [7:0] cfg_module_id,
  output logic [4:0] cfg_k_init,
  output logic       cfg_trigger_edge,
  output logic       cfg_loaded,
  output logic       ring_reset_seen,

  // core status counters
  input  logic [7:0] status_views,
  input  logic [7:0] status_late,
  input  logic [7:0] status_lost
);

  localparam logic [6:0] ADDRESS_ID        = 7'h00;
  localparam logic [6:0] ADDRESS_MODULE_ID = 7'h01;
  localparam logic [6:0] ADDRESS_K_INIT    = 7'h02;
  localparam logic [6:0] ADDRESS_VIEWS     = 7'h03;
  localparam logic [6:0] ADDRESS_LATE      = 7'h04;
  localparam logic [6:0] ADDRESS_LOST      = 7'h05;
  localparam logic [6:0] ADDRESS_SCRATCH   = 7'h06;
  localparam logic [6:0] ADDRESS_TRIG_CTRL = 7'h07;

  localparam logic [7:0] BLOCK_ID          = 8'h7a;
  localparam logic [7:0] MODULE_ID_DEFAULT = 8'h00;
  localparam logic [4:0] K_INIT_DEFAULT    = 5'd2;
  localparam logic [4:0] K_LIMIT           = 5'd16;

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------

  logic [7:0] module_id;
  logic [4:0] k_init;
  logic [7:0] scratch;
  logic       trigger_edge;
  logic       write_clk;
  logic       write_clock_enable;

  // The gate also opens during reset, so that the registers see clock
  // edges under reset. Without that, a simulation whose reset starts low,
  // with no falling edge, leaves them unreset.
  assign write_clock_enable = reg_write | ~ring_rst_n;

  tfa_clock_gate u_write_gate (
    .clk         (clk_ring),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      module_id <= MODULE_ID_DEFAULT;
      k_init <= K_INIT_DEFAULT;
      scratch <= 8'h00;
      trigger_edge <= 1'b0;
    end else begin
      case (reg_address)
        ADDRESS_MODULE_ID: module_id <= reg_write_data;
        ADDRESS_K_INIT:    k_init <= reg_write_data[4:0];
        ADDRESS_SCRATCH:   scratch <= reg_write_data;
        ADDRESS_TRIG_CTRL: trigger_edge <= reg_write_data[0];
        default:           ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  logic [7:0] views_snapshot;
  logic [7:0] late_snapshot;
  logic [7:0] lost_snapshot;

  always_comb begin
    case (reg_address)
      ADDRESS_ID:        reg_read_data = BLOCK_ID;
      ADDRESS_MODULE_ID: reg_read_data = module_id;
      ADDRESS_K_INIT:    reg_read_data = {3'b000, k_init};
      ADDRESS_VIEWS:     reg_read_data = views_snapshot;
      ADDRESS_LATE:      reg_read_data = late_snapshot;
      ADDRESS_LOST:      reg_read_data = lost_snapshot;
      ADDRESS_SCRATCH:   reg_read_data = scratch;
      ADDRESS_TRIG_CTRL: reg_read_data = {7'b0000000, trigger_edge};
      default:           reg_read_data = 8'h00;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Flush handshake
  // ---------------------------------------------------------------------------

  // A reset clears only its own side. Both crossings below share one
  // handshake, which clears their request and acknowledge registers while
  // the other side is known to flush. Holdoffs are three cycles of the other
  // clock.
  logic        ring_request;
  logic        ring_acknowledge;
  logic        ring_flushing;
  logic        ring_clear;
  logic        core_request;
  logic        core_acknowledge;
  logic        core_flushing;
  logic        core_clear;

  tfa_flush #(
    .HOLDOFF (1)
  ) u_ring_flush (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .other_request     (core_request),
    .other_acknowledge (core_acknowledge),
    .request           (ring_request),
    .acknowledge       (ring_acknowledge),
    .flushing          (ring_flushing),
    .clear             (ring_clear),
    .other_flushing    ()
  );

  tfa_flush #(
    .HOLDOFF (12)
  ) u_core_flush (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .other_request     (ring_request),
    .other_acknowledge (ring_acknowledge),
    .request           (core_request),
    .acknowledge       (core_acknowledge),
    .flushing          (core_flushing),
    .clear             (core_clear),
    .other_flushing    (ring_reset_seen)
  );

  // ---------------------------------------------------------------------------
  // Configuration to the core
  // ---------------------------------------------------------------------------

  // Two-phase handshake: a transfer is open while request and acknowledge
  // differ. The held data is loaded only while none is open, so it needs
  // no reset, and no reset can change it while the core side takes it.
  logic        config_pending;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_request_synced;
  logic        config_acknowledge_synced;
  logic        config_start;
  logic [13:0] config_hold;
  logic [4:0]  held_k_init;

  tfa_sync u_config_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_synced)
  );

  // Every flush, whichever reset caused it, and every ring write start a
  // transfer.
  assign config_start = config_pending & ~ring_flushing &
                        (config_request == config_acknowledge_synced);

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_pending <= 1'b1;
    end else begin
      config_pending <= (config_pending & ~config_start) | reg_write | ring_flushing;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_clear) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= ~config_request;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (config_start) begin
      config_hold <= {trigger_edge, module_id, k_init};
    end
  end

  tfa_sync u_config_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_request_synced)
  );

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      config_acknowledge <= 1'b0;
    end else if (!core_flushing) begin
      config_acknowledge <= config_request_synced;
    end
  end

  // values above 16 are taken as 16
  assign held_k_init = (config_hold[4:0] > K_LIMIT) ? K_LIMIT : config_hold[4:0];

  assign cfg_loaded = ~core_flushing & (config_request_synced != config_acknowledge);

  // The core copy has a gate of its own, open at each load and in reset
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = cfg_loaded | ~core_rst_n;

  tfa_clock_gate u_copy_gate (
    .clk         (clk_core),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_module_id <= MODULE_ID_DEFAULT;
      cfg_k_init <= K_INIT_DEFAULT;
      cfg_trigger_edge <= 1'b0;
    end else begin
      cfg_module_id <= config_hold[12:5];
      cfg_k_init <= held_k_init;
      cfg_trigger_edge <= config_hold[13];
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshots to the ring
  // ---------------------------------------------------------------------------

  // The core side starts a new snapshot as soon as the last one is taken.
  logic        status_request;
  logic        status_acknowledge;
  logic        status_request_synced;
  logic        status_acknowledge_synced;
  logic        status_start;
  logic [23:0] status_hold;

  tfa_sync u_status_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_synced)
  );

  assign status_start = ~core_flushing & (status_request == status_acknowledge_synced);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= ~status_request;
    end
  end

  // The held snapshot keeps its load enable rather than a clock gate,
  // because the handshake repeats while every unit is idle, where no gated
  // clock may run.
  always_ff @(posedge clk_core) begin
    if (status_start) begin
      status_hold <= {status_views, status_late, status_lost};
    end
  end

  tfa_sync u_status_request_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  always_ff @(posedge clk_ring) begin
    if (ring_clear) begin
      status_acknowledge <= 1'b0;
    end else if (!ring_flushing) begin
      status_acknowledge <= status_request_synced;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      views_snapshot <= 8'h00;
      late_snapshot <= 8'h00;
      lost_snapshot <= 8'h00;
    end else if (!ring_flushing && status_request_synced != status_acknowledge) begin
      views_snapshot <= status_hold[23:16];
      late_snapshot <= status_hold[15:8];
      lost_snapshot <= status_hold[7:0];
    end
  end

endmodule
