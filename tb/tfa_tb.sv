// ---------------------------------------------------------------------------
// tfa_tb.sv    Self-checking top-level testbench of the aggregator
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tfa_tb;

  import tfa_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, resets and limits
  // ---------------------------------------------------------------------------
  localparam real LINK_PERIOD         = 12.8;
  localparam real RING_PERIOD         = 40.0;
  localparam int  CLEAR_CYCLES        = 1024;
  localparam int  QUIET_CYCLES        = 16;
  localparam int  VIEW_PERIOD         = 10000;
  localparam int  ACCUMULATE_LIMIT    = 4096;
  localparam real STREAM_LIMIT_NS     = 52480.0;

  // Ring cycles after a configuration write, so that the next close takes it
  localparam int  CONFIG_IDLE         = 32;

  // Longest wait for acceptance of a beat for an idle bank
  localparam int  IDLE_BANK_WAIT      = 6;

  // Long enough for a discarded drain at two coder lanes
  localparam int  DRAIN_WAIT_CYCLES   = 6000;

  // Idle window: cycles for the last beats to be written, then cycles held
  localparam int  IDLE_SETTLE_CYCLES  = 32;
  localparam int  IDLE_CYCLES         = 32;

  // SRAM accesses of a drained view (section 4.2 of the specification)
  localparam longint VIEW_BUFFER_DRAIN = 2 * PIXELS;
  localparam longint LINE_BUFFER_EVEN  = PIXELS;
  localparam longint LINE_BUFFER_ODD   = PIXELS - COLUMNS;

  localparam int  FEED_LOCKSTEP       = 0;
  localparam int  FEED_SPREAD         = 1;
  localparam int  FEED_RANDOM         = 2;

  real   core_period  = 10.0;
  real   watchdog_ns  = 400000.0;
  int    seed         = 1;
  string test_name    = "";

  logic clk_core   = 1'b0;
  logic clk_link   = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic [3:0]  ro_valid      = 4'b0000;
  logic [63:0] ro_data [4];
  wire  [3:0]  ro_ready;
  wire         link_valid;
  wire         link_first;
  wire         link_last;
  wire  [63:0] link_data;
  wire         link_ready;
  wire  [7:0]  ring_in_data;
  wire         ring_in_frame;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  logic        angle_trigger = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = 8'h00;
  wire  [7:0]  scan_out;

  tfa dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ro0_valid      (ro_valid[0]),
    .ro0_ready      (ro_ready[0]),
    .ro0_data       (ro_data[0]),
    .ro1_valid      (ro_valid[1]),
    .ro1_ready      (ro_ready[1]),
    .ro1_data       (ro_data[1]),
    .ro2_valid      (ro_valid[2]),
    .ro2_ready      (ro_ready[2]),
    .ro2_data       (ro_data[2]),
    .ro3_valid      (ro_valid[3]),
    .ro3_ready      (ro_ready[3]),
    .ro3_data       (ro_data[3]),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .link_valid     (link_valid),
    .link_first     (link_first),
    .link_last      (link_last),
    .link_data      (link_data),
    .link_ready     (link_ready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .angle_trigger  (angle_trigger),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tfa_tb_link_sink link (
    .rst_core_n (rst_core_n),
    .clk_link   (clk_link),
    .rst_link_n (rst_link_n),
    .link_valid (link_valid),
    .link_first (link_first),
    .link_last  (link_last),
    .link_data  (link_data),
    .link_ready (link_ready)
  );

  tfa_tb_ring_master ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ---------------------------------------------------------------------------
  // Clock generators with unrelated phases
  // ---------------------------------------------------------------------------
  // The timed netlist runs move the first edges to bring the clocks' edges
  // close together
  real   core_phase_ns = 1.0;
  real   link_phase_ns = 3.7;
  real   ring_phase_ns = 11.3;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    void'($value$plusargs("core_phase_ns=%f", core_phase_ns));
    #(core_phase_ns);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    void'($value$plusargs("link_phase_ns=%f", link_phase_ns));
    #(link_phase_ns);
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // ---------------------------------------------------------------------------
  // Domain monitors
  // ---------------------------------------------------------------------------
  // A register changes in the time step of its own clock edge. A change at
  // any other time, while the own reset port is high, comes from another
  // domain's reset or clock. The own reset falling changes them at once,
  // and is skipped because the port is already low then. On a timed netlist
  // a port changes up to its clock-to-output delay after the edge, which
  // the windows give (0 on RTL, where the change must fall on the edge).
  realtime core_edge_ns   = 0.0;
  realtime link_edge_ns   = 0.0;
  realtime ring_edge_ns   = 0.0;
  real     core_window_ns = 0.0;
  real     link_window_ns = 0.0;
  real     ring_window_ns = 0.0;

  initial begin
    void'($value$plusargs("core_window_ns=%f", core_window_ns));
    void'($value$plusargs("link_window_ns=%f", link_window_ns));
    void'($value$plusargs("ring_window_ns=%f", ring_window_ns));
  end

  // A reset asserted less than its reset-to-output delay before an edge has
  // not yet cleared the ports at that edge. That edge is neither checked nor
  // counted (0 on RTL, where the reset clears them at once).
  realtime core_reset_fall_ns   = 0.0;
  real     core_reset_window_ns = 0.0;

  initial
    void'($value$plusargs("core_reset_window_ns=%f", core_reset_window_ns));

  always @(negedge rst_core_n) core_reset_fall_ns = $realtime;

  always @(posedge clk_core) core_edge_ns = $realtime;
  always @(posedge clk_link) link_edge_ns = $realtime;
  always @(posedge clk_ring) ring_edge_ns = $realtime;

  function automatic void off_edge(string signals, string clock_name, realtime edge_ns);
    fail($sformatf("%s changed %0.3f ns after the last %s edge with its own reset released",
                   signals, $realtime - edge_ns, clock_name));
  endfunction

  always @(ro_ready)
    if ($realtime > 0 && rst_core_n === 1'b1 && $realtime - core_edge_ns > core_window_ns)
      off_edge($sformatf("ro_ready (now %b)", ro_ready), "clk_core", core_edge_ns);

  always @(link_valid or link_first or link_last or link_data)
    if ($realtime > 0 && rst_link_n === 1'b1 && $realtime - link_edge_ns > link_window_ns)
      off_edge($sformatf("link_valid, link_first, link_last or link_data (now %b%b%b %h)",
                         link_valid, link_first, link_last, link_data), "clk_link", link_edge_ns);

  always @(ring_out_data or ring_out_frame)
    if ($realtime > 0 && rst_ring_n === 1'b1 && $realtime - ring_edge_ns > ring_window_ns)
      off_edge($sformatf("ring_out_data or ring_out_frame (now %h %b)", ring_out_data,
                         ring_out_frame), "clk_ring", ring_edge_ns);

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  // A beat with the idle cycles before it, and the cycles it stays offered
  // before the next takes its place (0 until accepted)
  typedef struct packed {
    logic [63:0] beat;
    int          delay;
    int          hold;
  } offer_t;

  offer_t  port_queue [4][$];
  longint  next_offer [4];
  longint  offer_end [4];
  longint  cycle              = 0;
  longint  ready_hold_until   = 0;
  bit      core_in_reset      = 1;
  bit      early_ready_seen   = 0;
  bit      drop_offers        = 0;
  bit      core_checks        = 0;
  bit      trigger_window     = 0;
  int      beats_accepted     = 0;

  // Close with beats still offered. Ready is low from the fourth edge after
  // the trigger rises (two synchronizer flops, then the ready register), and
  // beats accepted from then on belong to the next view.
  localparam int READY_FALL_EDGE = 4;
  longint  live_close_cycle   = -1;
  int      live_next_slot     = 0;

  // Close seen at the ports. The tally moves to the next view at the first
  // edge after the trigger at which every ready is 0. No ready can react
  // before the trigger has passed both synchronizer flops, so all four low
  // before the third edge is back-pressure and is passed over.
  localparam int READY_FALL_FIRST = 3;
  localparam int READY_FALL_LIMIT = 8;
  bit      close_watch        = 0;
  bit      reopen_watch       = 0;
  longint  close_trigger_cycle = 0;
  longint  close_fall_cycle   = -1;
  longint  reopen_cycle       = -1;
  int      close_next_slot    = 0;
  int      ready_fall_edge    = 0;
  longint  latest_accept_cycle = -1;
  longint  close_gap          = 0;
  bit      close_waiting      = 0;
  bit      reopen_taken       = 0;

  // Beats put on one port from the last edge at which ready is 1
  int          edge_port      = -1;
  logic [63:0] edge_beats[$];

  // Acceptance cycles of traced beats, and a count that a view must decode to
  bit      trace_accepts      = 0;
  longint  accepted_at [logic [63:0]];
  int      probe_pixel        = 0;
  int      probe_count        = 0;

  // Longest wait from offer to acceptance on one watched port
  int      watch_port         = -1;
  longint  watch_longest      = 0;
  longint  offer_start [4];

  int      open_slot          = 0;
  int      next_view_number   = 0;
  bit      first_view         = 1;
  int      cfg_module_id      = 0;
  int      cfg_k_init         = 2;
  int      views_closed       = 0;
  int      late_closes        = 0;
  int      lost_triggers      = 0;

  longint  view_first_accept  = -1;
  longint  view_last_accept   = -1;
  bit      measure_accumulate = 0;
  int      max_accumulate     = 0;
  bit      concluded          = 0;

  // SRAM accesses are compared over the intervals between idle windows
  // that contain no core reset
  int      closes_since_idle  = 0;
  int      beats_at_idle      = 0;
  bit      reset_since_idle   = 1;
  int      idle_windows       = 0;
  int      access_checks      = 0;

  // Trigger edge select. A level change of the trigger must close a view,
  // must not, or may do either; with a close pending, ready is already 0.
  localparam int  EDGE_CLOSES      = 0;
  localparam int  EDGE_IGNORED     = 1;
  localparam int  EDGE_EITHER      = 2;
  localparam int  EDGE_PENDING     = 3;

  // The detector arms at most 16 ring cycles after the later release, and
  // within 8 core cycles of the core release while the ring reset is held
  localparam real ARM_BOUND_NS     = 16.0 * RING_PERIOD;
  localparam int  ARM_HELD_CYCLES  = 8;

  // An edge on the pin this soon after a core release is judged before the
  // core side's flush can end (its hold-off alone is 12 core cycles), so
  // no load of the core copy can have armed the detector
  localparam real DISARMED_EDGE_NS = 40.0;

  // A write of EDGE is taken by edges from 1 us after its packet on
  localparam real EDGE_TAKEN_NS    = 1000.0;

  // Cycles watched for a close that must not come, and after a write
  localparam int  EDGE_WATCH_CYCLES = 40;
  localparam int  EDGE_WRITE_CYCLES = 120;

  realtime core_release_ns    = 0.0;
  realtime ring_release_ns    = 0.0;
  bit      edge_closed        = 0;

  // EDGE of the workload run, from +trigger_edge
  int      trigger_edge       = 0;

  initial begin
    for (int port = 0; port < 4; port++) begin
      ro_data[port]     = 64'h0;
      next_offer[port]  = 0;
      offer_start[port] = 0;
      offer_end[port]   = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++)
      clear_slot(slot);
  end

  function automatic void clear_slot(int slot);
    for (int index = 0; index < COUNTS; index++) begin
      expected_counts[slot][index] = 16'h0000;
      reverse_counts[slot][index]  = 16'h0000;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Accepted beats into the tallies of the open view
  // ---------------------------------------------------------------------------
  // every beat adds, whatever its sub-frame field
  function automatic logic [15:0] add_count(logic [15:0] stored, logic [63:0] beat, int bin);
    int sum = int'(stored) + int'(beat[12 * bin +: 12]);
    return (sum > 65535) ? 16'hFFFF : 16'(sum);
  endfunction

  function automatic void accept_beat(int port, logic [63:0] beat);
    int index;
    if (core_in_reset)
      fail($sformatf("port %0d accepted a beat during the core reset", port));
    if (cycle < ready_hold_until)
      fail($sformatf("port %0d accepted a beat %0d cycles into the view buffer clear", port,
                     longint'(CLEAR_CYCLES) - (ready_hold_until - cycle)));
    if (trigger_window)
      fail($sformatf("port %0d accepted a beat inside the trigger window", port));
    for (int bin = 0; bin < 4; bin++) begin
      index = 4 * int'(beat[58:48]) + bin;
      expected_counts[open_slot][index] = add_count(expected_counts[open_slot][index], beat, bin);
    end
    beats_accepted++;
    if (view_first_accept < 0)
      view_first_accept = cycle;
    view_last_accept    = cycle;
    latest_accept_cycle = cycle;
  endfunction

  // Beats of one cycle in the other order, for beats of one pixel that meet
  function automatic void accept_reversed(logic [3:0] accepted, logic [63:0] beats [4]);
    int index;
    for (int port = 3; port >= 0; port--)
      if (accepted[port])
        for (int bin = 0; bin < 4; bin++) begin
          index = 4 * int'(beats[port][58:48]) + bin;
          reverse_counts[open_slot][index] = add_count(reverse_counts[open_slot][index],
                                                       beats[port], bin);
        end
  endfunction

  // ---------------------------------------------------------------------------
  // Readout port drivers and the core-side checks
  // ---------------------------------------------------------------------------
  always @(posedge clk_core) begin
    bit          presenting;
    bit          clearing;
    logic [3:0]  accepted;

    clearing = !rst_core_n && core_reset_window_ns > 0.0 &&
               $realtime - core_reset_fall_ns <= core_reset_window_ns;
    if (core_checks && $isunknown(ro_ready))
      fail($sformatf("ro_ready unknown: %b", ro_ready));
    if (core_checks && !rst_core_n && !clearing && ro_ready != 4'b0000)
      fail($sformatf("ro_ready %b during the core reset", ro_ready));
    if (core_checks && rst_core_n && cycle < ready_hold_until && ro_ready != 4'b0000 &&
        !early_ready_seen) begin
      fail($sformatf("ro_ready %b only %0d cycles after the core reset release", ro_ready,
                     longint'(CLEAR_CYCLES) - (ready_hold_until - cycle)));
      early_ready_seen = 1;
    end

    if (!rst_core_n) begin
      core_in_reset = 1;
    end else if (core_in_reset) begin
      core_in_reset    = 0;
      early_ready_seen = 0;
      ready_hold_until = cycle + longint'(CLEAR_CYCLES);
    end

    if (close_watch && ro_ready == 4'b0000 &&
        cycle - close_trigger_cycle + 1 >= longint'(READY_FALL_FIRST)) begin
      ready_fall_edge  = int'(cycle - close_trigger_cycle) + 1;
      close_fall_cycle = cycle;
      close_gap        = cycle - latest_accept_cycle;
      close_waiting    = !ports_idle();
      open_slot        = close_next_slot;
      close_watch      = 0;
      reopen_watch     = 1;
    end else if (close_watch && cycle - close_trigger_cycle + 1 >= longint'(READY_FALL_LIMIT)) begin
      fail($sformatf("ro_ready %b still at edge %0d after the trigger rose", ro_ready,
                     READY_FALL_LIMIT));
      open_slot   = close_next_slot;
      close_watch = 0;
    end else if (reopen_watch && ro_ready != 4'b0000) begin
      reopen_cycle = cycle;
      reopen_watch = 0;
    end

    if (live_close_cycle >= 0 && cycle == live_close_cycle + longint'(READY_FALL_EDGE - 1)) begin
      if (ro_ready != 4'b0000)
        fail($sformatf("ro_ready %b at edge %0d after the trigger rose", ro_ready,
                       READY_FALL_EDGE));
      open_slot        = live_next_slot;
      live_close_cycle = -1;
    end

    accepted = clearing ? 4'b0000 : ro_valid & ro_ready;
    if (accepted != 4'b0000)
      accept_reversed(accepted, ro_data);
    if (accepted != 4'b0000 && cycle == reopen_cycle)
      reopen_taken = 1;
    for (int port = 0; port < 4; port++) begin
      presenting = ro_valid[port];
      if (accepted[port] === 1'b1) begin
        accept_beat(port, ro_data[port]);
        if (trace_accepts)
          accepted_at[ro_data[port]] = cycle;
        if (port == watch_port && cycle - offer_start[port] > watch_longest)
          watch_longest = cycle - offer_start[port];
        if (port_queue[port].size() > 0)
          void'(port_queue[port].pop_front());
        presenting       = 0;
        next_offer[port] = cycle + 1;
        if (port_queue[port].size() > 0)
          next_offer[port] += longint'(port_queue[port][0].delay);
        ro_valid[port]  <= 1'b0;
      end
      if (presenting && port_queue[port].size() > 0 && port_queue[port][0].hold > 0 &&
          cycle + 1 >= offer_end[port]) begin
        void'(port_queue[port].pop_front());
        presenting       = 0;
        next_offer[port] = 0;
        ro_valid[port]  <= 1'b0;
      end
      if (drop_offers) begin
        presenting      = 0;
        ro_valid[port] <= 1'b0;
      end else if (!presenting && port_queue[port].size() > 0 &&
                   cycle + 1 >= next_offer[port]) begin
        ro_valid[port]   <= 1'b1;
        ro_data[port]    <= port_queue[port][0].beat;
        offer_end[port]   = cycle + 1 + longint'(port_queue[port][0].hold);
        offer_start[port] = cycle + 1;
      end
    end

    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Test cases
  // ---------------------------------------------------------------------------
  function automatic void load_case(string name);
    string path = {"tests/cases/", name};
    int    beats = 0;
    int    words = 0;
    logic [31:0] crc;
    string problem;

    for (int i = 0; i < META_LINES; i++)
      case_meta[i] = 32'hFFFF_FFFF;
    $readmemh({path, ".meta.hex"}, case_meta);
    case_views = int'(case_meta[0]);
    if (case_meta[0] == 32'hFFFF_FFFF || case_views < 1 || case_views > MAX_VIEWS) begin
      fail($sformatf("case %s: %s.meta.hex missing or unreadable", name, path));
      case_views = 0;
      return;
    end
    case_module_id = int'(case_meta[1]);
    case_k_init    = int'(case_meta[2]);
    for (int view = 0; view < case_views; view++) begin
      case_beat_start[view] = beats;
      case_word_start[view] = words;
      case_beat_count[view] = int'(case_meta[3 + 2 * view]);
      case_word_count[view] = int'(case_meta[4 + 2 * view]);
      beats += case_beat_count[view];
      words += case_word_count[view];
    end
    if (beats < 1 || words < 1 || beats > MAX_BEATS || words > MAX_WORDS) begin
      fail($sformatf("case %s: %0d beats and %0d words exceed the bench arrays", name, beats,
                     words));
      case_views = 0;
      return;
    end

    case_beats[beats - 1]  = 64'hFFFF_FFFF_FFFF_FFFF;
    case_stream[words - 1] = '1;
    $readmemh({path, ".beats.hex"}, case_beats, 0, beats - 1);
    $readmemh({path, ".stream.hex"}, case_stream, 0, words - 1);
    if (case_beats[beats - 1] == 64'hFFFF_FFFF_FFFF_FFFF || case_stream[words - 1] == '1)
      fail($sformatf("case %s: beats or stream file shorter than its meta file says", name));

    // every case view must decode to the counts of its own beats
    for (int view = 0; view < case_views; view++) begin
      int start = case_word_start[view];
      int count = case_word_count[view];
      clear_slot(SLOTS - 1);
      for (int i = 0; i < case_beat_count[view]; i++) begin
        logic [63:0] beat = case_beats[case_beat_start[view] + i];
        for (int bin = 0; bin < 4; bin++) begin
          int index = 4 * int'(beat[58:48]) + bin;
          expected_counts[SLOTS - 1][index] = add_count(expected_counts[SLOTS - 1][index], beat,
                                                        bin);
        end
      end
      frame_words = {};
      decode_words = {};
      for (int i = 0; i < count; i++)
        frame_words.push_back(case_stream[start + i][63:0]);
      for (int i = 1; i < count - 1; i++)
        decode_words.push_back(case_stream[start + i][63:0]);
      crc = frame_crc(count - 1);
      if (case_stream[start][65:64] != 2'b01 || case_stream[start + count - 1][65:64] != 2'b10)
        fail($sformatf("case %s view %0d: first and last flags misplaced", name, view));
      if (case_stream[start + count - 1][31:0] != crc)
        fail($sformatf("case %s view %0d: trailer CRC %h, bench computes %h", name, view,
                       case_stream[start + count - 1][31:0], crc));
      problem = decode_view((case_k_init > 16) ? 16 : case_k_init);
      if (problem != "")
        fail($sformatf("case %s view %0d does not decode in the bench: %s", name, view, problem));
      for (int index = 0; index < COUNTS && problem == ""; index++)
        if (decoded[index] !== expected_counts[SLOTS - 1][index]) begin
          fail($sformatf("case %s view %0d: count %0d decodes to %0d, its beats give %0d", name,
                         view, index, decoded[index], expected_counts[SLOTS - 1][index]));
          problem = "mismatch";
        end
    end
    clear_slot(SLOTS - 1);
    $display("CASE  %s: %0d views, %0d beats, %0d stream words, module %h, K_INIT %0d", name,
             case_views, beats, words, case_module_id[7:0], case_k_init);
  endfunction

  // ---------------------------------------------------------------------------
  // Beats onto the ports
  // ---------------------------------------------------------------------------
  function automatic void offer(int port, logic [63:0] beat, int delay, int hold = 0);
    port_queue[port].push_back('{beat: beat, delay: delay, hold: hold});
  endfunction

  // Lockstep puts beat i on port i mod 4, the others keep each pixel on one port
  function automatic void op_feed_view(int view, int pattern);
    logic [63:0] beat;
    int          port;
    int          delay;
    if (view >= case_views) begin
      fail($sformatf("case view %0d does not exist", view));
      return;
    end
    for (int i = 0; i < case_beat_count[view]; i++) begin
      beat = case_beats[case_beat_start[view] + i];
      case (pattern)
        FEED_LOCKSTEP: begin
          port  = i % 4;
          delay = 1;
        end
        FEED_RANDOM: begin
          port  = int'(beat[51:50]);
          delay = $urandom_range(0, 3);
        end
        default: begin
          port  = int'(beat[51:50]);
          delay = 1;
        end
      endcase
      offer(port, beat, delay);
    end
  endfunction

  function automatic logic [63:0] random_beat(int bank, int column_base, int column_span);
    int row    = $urandom_range(0, ROWS - 1);
    int column = column_base + 4 * $urandom_range(0, column_span - 1) + bank;
    return {3'b000, 2'($urandom_range(0, 3)), 11'(row * COLUMNS + column), 12'($urandom),
            12'($urandom), 12'($urandom), 12'($urandom)};
  endfunction

  // Every port offers a beat every cycle, each to its own bank
  function automatic void feed_busy(int beats_per_port);
    for (int i = 0; i < beats_per_port; i++)
      for (int port = 0; port < 4; port++)
        offer(port, random_beat(port, 0, COLUMNS / 4), 0);
  endfunction

  // Three ports flood one bank with pixels of their own columns, and the
  // watched port offers another bank alone
  function automatic void feed_idle_bank(int beats_per_port, int idle_bank, int busy_bank);
    for (int i = 0; i < beats_per_port; i++)
      for (int port = 0; port < 4; port++)
        if (port == watch_port)
          offer(port, random_beat(idle_bank, 0, COLUMNS / 4), 0);
        else
          offer(port, random_beat(busy_bank, 16 * port, 4), 0);
  endfunction

  // Two ports share bank 3 and two share bank 2, each port on its own columns
  function automatic void feed_shared_banks(int beats_per_port);
    for (int i = 0; i < beats_per_port; i++)
      for (int port = 0; port < 4; port++)
        offer(port, random_beat(3 - port / 2, 32 * (port % 2), 8), 0);
  endfunction

  // Ports 0 to 2 offer a beat every cycle and port 3 every second cycle, each
  // to its own bank and to 64 pixels of rows 8 to 11, so that both sides of
  // a close share pixels while no bank is contended
  function automatic void feed_sustained(int beats_per_port);
    logic [63:0] beat;
    for (int i = 0; i < beats_per_port; i++)
      for (int port = 0; port < 4; port++) begin
        beat = {3'b000, 2'($urandom_range(0, 3)),
                11'((8 + $urandom_range(0, 3)) * COLUMNS + 4 * $urandom_range(0, 15) + port),
                12'($urandom), 12'($urandom), 12'($urandom), 12'($urandom)};
        offer(port, beat, (port == 3) ? 1 : 0);
      end
  endfunction

  function automatic bit ports_idle();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 &&
           port_queue[2].size() == 0 && port_queue[3].size() == 0 && ro_valid == 4'b0000;
  endfunction

  task automatic op_wait_ports_idle(int limit = 100000);
    int waited = 0;
    while (!ports_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("readout ports still hold beats after %0d cycles (ro_ready %b)", limit,
                       ro_ready));
        conclude();
      end
    end
  endtask

  task automatic wait_core_open(int limit = 4000);
    int waited = 0;
    while (ro_ready !== 4'b1111) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("ro_ready %b, not all ready %0d cycles after the core reset", ro_ready,
                       limit));
        conclude();
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Trigger and view closes
  // ---------------------------------------------------------------------------
  task automatic pulse_trigger(int high_cycles = 6, bit live = 0);
    @(posedge clk_core);
    #(core_period * 0.37);
    angle_trigger = 1'b1;
    if (live)
      live_close_cycle = cycle;
    repeat (high_cycles) @(posedge clk_core);
    #(core_period * 0.61);
    angle_trigger = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  // The same pulse with EDGE 1 and the ports idle. Every ready must stay
  // high through the rise and fall within READY_FALL_LIMIT edges of the fall.
  task automatic pulse_falling(int high_cycles = 6);
    int rise_edge = 0;
    int fall_edge = 0;
    wait_ready_high("trigger pulse with EDGE 1");
    @(posedge clk_core);
    #(core_period * 0.37);
    angle_trigger = 1'b1;
    for (int number = 1; number <= high_cycles; number++) begin
      @(negedge clk_core);
      if (ro_ready === 4'b0000 && rise_edge == 0)
        rise_edge = number;
      @(posedge clk_core);
    end
    #(core_period * 0.61);
    angle_trigger = 1'b0;
    for (int number = 1; number <= READY_FALL_LIMIT && fall_edge == 0; number++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      if (ro_ready === 4'b0000)
        fall_edge = number;
    end
    if (rise_edge != 0)
      fail($sformatf("rising edge with EDGE 1 closed a view (ready fell at edge %0d)", rise_edge));
    if (fall_edge == 0)
      fail($sformatf("falling edge with EDGE 1 closed no view (ro_ready %b at edge %0d)",
                     ro_ready, READY_FALL_LIMIT));
  endtask

  // A trigger that must close the open view, after the previous stream unless late
  task automatic op_close_view(int case_view, int extra_flags);
    view_expect_t view;
    if ((extra_flags & FLAG_LATE) == 0)
      op_hold_idle();
    op_wait_ports_idle();
    trigger_window = 1;
    wait_cycles(QUIET_CYCLES);

    view.number    = next_view_number;
    view.flags     = (first_view ? FLAG_FIRST : 0) | extra_flags;
    view.module_id = cfg_module_id;
    view.k_init    = (cfg_k_init > 16) ? 16 : cfg_k_init;
    view.case_view = case_view;
    view.droppable = 0;
    view.slot      = open_slot;
    view.probe_pixel = probe_pixel;
    view.probe_count = probe_count;
    probe_count      = 0;
    if (expected_views.size() >= SLOTS - 2)
      fail("too many views outstanding on the link");
    expected_views.push_back(view);

    if (measure_accumulate && view_first_accept >= 0 &&
        view_last_accept - view_first_accept + 2 > longint'(max_accumulate))
      max_accumulate = int'(view_last_accept - view_first_accept + 2);
    view_first_accept = -1;
    view_last_accept  = -1;

    next_view_number = (next_view_number + 1) % 65536;
    first_view       = 0;
    views_closed++;
    closes_since_idle++;
    if ((extra_flags & FLAG_LATE) != 0)
      late_closes++;
    open_slot = (open_slot + 1) % SLOTS;
    clear_slot(open_slot);

    if (trigger_edge == 1)
      pulse_falling();
    else
      pulse_trigger();
    wait_cycles(QUIET_CYCLES);
    trigger_window = 0;
  endtask

  // A trigger while every port still offers beats, with the stream idle
  task automatic op_close_live();
    view_expect_t view;
    op_wait_views_done();
    view.number    = next_view_number;
    view.flags     = first_view ? FLAG_FIRST : 0;
    view.module_id = cfg_module_id;
    view.k_init    = (cfg_k_init > 16) ? 16 : cfg_k_init;
    view.case_view = -1;
    view.droppable = 0;
    view.slot      = open_slot;
    view.probe_count = 0;
    expected_views.push_back(view);
    next_view_number = (next_view_number + 1) % 65536;
    first_view       = 0;
    views_closed++;
    closes_since_idle++;
    live_next_slot = (open_slot + 1) % SLOTS;
    clear_slot(live_next_slot);
    pulse_trigger(6, 1);
    while (live_close_cycle >= 0)
      @(posedge clk_core);
  endtask

  // A trigger at a phase of the core period, with beats still offered. The
  // first edge beat is offered from the last edge at which ready is 1. That
  // edge comes one before the fall edge measured at the previous close,
  // because RTL simulation has no metastability and repeats the latency.
  // The trigger's cycle numbers the first edge after it, hence the 2.
  task automatic op_close_observed(int phase_permille);
    view_expect_t view;
    longint       edge_cycle;
    op_wait_views_done();
    view.number      = next_view_number;
    view.flags       = first_view ? FLAG_FIRST : 0;
    view.module_id   = cfg_module_id;
    view.k_init      = (cfg_k_init > 16) ? 16 : cfg_k_init;
    view.case_view   = -1;
    view.droppable   = 0;
    view.slot        = open_slot;
    view.probe_pixel = probe_pixel;
    view.probe_count = probe_count;
    probe_count      = 0;
    expected_views.push_back(view);
    next_view_number  = (next_view_number + 1) % 65536;
    first_view        = 0;
    views_closed++;
    closes_since_idle++;
    view_first_accept = -1;
    view_last_accept  = -1;
    close_next_slot   = (open_slot + 1) % SLOTS;
    clear_slot(close_next_slot);

    @(posedge clk_core);
    #(core_period * real'(phase_permille) / 1000.0);
    angle_trigger       = 1'b1;
    close_trigger_cycle = cycle;
    close_fall_cycle    = -1;
    reopen_cycle        = -1;
    close_gap           = 0;
    close_waiting       = 0;
    reopen_taken        = 0;
    close_watch         = 1;
    if (edge_beats.size() > 0) begin
      edge_cycle = close_trigger_cycle + longint'(ready_fall_edge) - 2;
      if (ready_fall_edge < 3)
        fail($sformatf("no usable ready fall edge (%0d) measured before an edge-timed close",
                       ready_fall_edge));
      else if (port_queue[edge_port].size() > 0 || ro_valid[edge_port])
        fail($sformatf("port %0d is busy where edge beats must start", edge_port));
      next_offer[edge_port] = edge_cycle;
      foreach (edge_beats[i])
        offer(edge_port, edge_beats[i], 0);
      edge_beats = {};
    end

    repeat (6) @(posedge clk_core);
    #(core_period * 0.61);
    angle_trigger = 1'b0;
    while (close_watch || reopen_watch) begin
      @(posedge clk_core);
      if (cycle - close_trigger_cycle > 200000) begin
        fail("ready did not rise again within 200000 cycles of a close");
        conclude();
      end
    end
    repeat (4) @(posedge clk_core);
  endtask

  // A trigger while a close is pending, counted as lost
  task automatic op_lost_trigger();
    trigger_window = 1;
    wait_cycles(QUIET_CYCLES);
    pulse_trigger();
    lost_triggers++;
    wait_cycles(QUIET_CYCLES);
    trigger_window = 0;
  endtask

  function automatic int outstanding_views();
    int count = 0;
    foreach (expected_views[i])
      if (expected_views[i].droppable == 0)
        count++;
    return count;
  endfunction

  task automatic op_wait_views_done(int limit = 200000);
    int waited = 0;
    while (outstanding_views() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("view %0d did not arrive on the link within %0d cycles",
                       expected_views[0].number, limit));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Idle units
  // ---------------------------------------------------------------------------
  // With the ports idle, every accepted beat written, the stream of every
  // closed view done and no ring write, no clock gate of section 8.4 of the
  // specification has its enable, and no SRAM has an access to make.
  task automatic op_hold_idle();
    op_wait_ports_idle();
    op_wait_views_done();
    wait_cycles(IDLE_SETTLE_CYCLES);
    if (rst_core_n !== 1'b1 || rst_link_n !== 1'b1 || rst_ring_n !== 1'b1 ||
        angle_trigger !== 1'b0 || ro_ready !== 4'b1111)
      return;
    units_idle = 1;
    wait_cycles(IDLE_CYCLES);
    units_idle = 0;
    idle_windows++;
    check_accesses();
  endtask

  // Each accepted beat reads and writes both macros of its bank. Each pixel
  // of a drained view is read from both macros of its bank and cleared in
  // them, and is written into the line buffer of its row while the pixel
  // above is read from the other (no read in row 0).
  function automatic void check_accesses();
    longint beats = longint'(beats_accepted - beats_at_idle);
    longint views = longint'(closes_since_idle);
    longint fewer = (line_accesses[0] < line_accesses[1]) ? line_accesses[0] : line_accesses[1];
    longint more  = (line_accesses[0] < line_accesses[1]) ? line_accesses[1] : line_accesses[0];
    if (line_monitors + view_monitors > 0 && !reset_since_idle) begin
      if (fewer != LINE_BUFFER_ODD * views || more != LINE_BUFFER_EVEN * views)
        fail($sformatf("line buffers enabled %0d and %0d times for %0d views, not %0d and %0d",
                       more, fewer, views, LINE_BUFFER_EVEN * views, LINE_BUFFER_ODD * views));
      if (view_reads != 2 * beats + VIEW_BUFFER_DRAIN * views)
        fail($sformatf("view buffers read %0d times for %0d beats and %0d views, not %0d",
                       view_reads, beats, views, 2 * beats + VIEW_BUFFER_DRAIN * views));
      if (view_writes != 2 * beats + VIEW_BUFFER_DRAIN * views)
        fail($sformatf("view buffers written %0d times for %0d beats and %0d views, not %0d",
                       view_writes, beats, views, 2 * beats + VIEW_BUFFER_DRAIN * views));
      access_checks++;
    end
    line_accesses     = '{0, 0};
    view_reads        = 0;
    view_writes       = 0;
    beats_at_idle     = beats_accepted;
    closes_since_idle = 0;
    reset_since_idle  = 0;
  endfunction

  function automatic void mark_droppable();
    foreach (expected_views[i])
      expected_views[i].droppable = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  task automatic op_configure(int module_id, int k_init);
    ring.write(7'h01, 8'(module_id));
    ring.write(7'h02, 8'(k_init));
    cfg_module_id = module_id;
    cfg_k_init    = k_init & 31;
    ring.read_expect(7'h01, 8'(module_id), "MODULE_ID");
    ring.read_expect(7'h02, 8'(k_init & 31), "K_INIT");
    ring.idle(CONFIG_IDLE);
  endtask

  task automatic op_expect_counters(int views, int late, int lost);
    ring.idle(16);
    ring.read_expect(7'h03, 8'(views), "VIEWS");
    ring.read_expect(7'h04, 8'(late), "LATE");
    ring.read_expect(7'h05, 8'(lost), "LOST");
  endtask

  task automatic op_check_status();
    ring.idle(16);
    ring.read_expect(7'h03, 8'(views_closed), "VIEWS");
    ring.read_expect(7'h04, 8'((late_closes > 255) ? 255 : late_closes), "LATE");
    ring.read_expect(7'h05, 8'((lost_triggers > 255) ? 255 : lost_triggers), "LOST");
  endtask

  // ---------------------------------------------------------------------------
  // Trigger edge select
  // ---------------------------------------------------------------------------
  // A close that the bench has seen or will see, with the tally moved on
  function automatic void expect_view(int extra_flags, bit droppable);
    view_expect_t view;
    view.number      = next_view_number;
    view.flags       = (first_view ? FLAG_FIRST : 0) | extra_flags;
    view.module_id   = cfg_module_id;
    view.k_init      = (cfg_k_init > 16) ? 16 : cfg_k_init;
    view.case_view   = -1;
    view.droppable   = droppable;
    view.slot        = open_slot;
    view.probe_pixel = 0;
    view.probe_count = 0;
    if (expected_views.size() >= SLOTS - 2)
      fail("too many views outstanding on the link");
    expected_views.push_back(view);
    next_view_number = (next_view_number + 1) % 65536;
    first_view       = 0;
    views_closed++;
    closes_since_idle++;
    if ((extra_flags & FLAG_LATE) != 0)
      late_closes++;
    view_first_accept = -1;
    view_last_accept  = -1;
    open_slot = (open_slot + 1) % SLOTS;
    clear_slot(open_slot);
  endfunction

  // A close that may come, kept or taken back once it is known
  function automatic void settle_view(int outcome, bit closed, string name);
    view_expect_t view;
    if (outcome == EDGE_CLOSES && !closed)
      fail($sformatf("%s closed no view", name));
    if (outcome == EDGE_IGNORED && closed)
      fail($sformatf("%s closed a view", name));
    if (outcome == EDGE_EITHER && closed) begin
      foreach (expected_views[i])
        if (expected_views[i].number == (next_view_number + 65535) % 65536)
          expected_views[i].droppable = 0;
    end else if (outcome != EDGE_IGNORED && !closed && expected_views.size() > 0) begin
      view             = expected_views.pop_back();
      next_view_number = view.number;
      first_view       = (view.flags & FLAG_FIRST) != 0;
      open_slot        = view.slot;
      views_closed--;
      closes_since_idle--;
    end
  endfunction

  // Every ready falls for a close within READY_FALL_LIMIT edges of the
  // trigger. The ports are idle, so nothing else lowers all four.
  task automatic watch_close(int outcome, int extra_flags, string name);
    int fall_edge = 0;
    for (int number = 1; number <= EDGE_WATCH_CYCLES && fall_edge == 0; number++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      if (ro_ready === 4'b0000)
        fall_edge = number;
    end
    edge_closed = fall_edge != 0;
    if (outcome == EDGE_CLOSES && !edge_closed)
      fail($sformatf("%s closed no view (ro_ready %b)", name, ro_ready));
    else if (outcome == EDGE_CLOSES && fall_edge > READY_FALL_LIMIT)
      fail($sformatf("%s: ready fell only at edge %0d", name, fall_edge));
    if (outcome == EDGE_IGNORED && edge_closed)
      fail($sformatf("%s closed a view (ready fell at edge %0d)", name, fall_edge));
    if (outcome == EDGE_EITHER && edge_closed)
      note($sformatf("%s closed a view", name));
    else if (outcome == EDGE_EITHER)
      note($sformatf("%s closed no view", name));
    if (edge_closed)
      expect_view(extra_flags, 0);
  endtask

  task automatic wait_ready_high(string name, int limit = 200000);
    int waited = 0;
    while (ro_ready !== 4'b1111) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: ro_ready %b after %0d cycles", name, ro_ready, limit));
        conclude();
      end
    end
  endtask

  // The trigger to a level at a phase of the core period, with the ports
  // idle. A close that must not be late waits for the previous stream.
  task automatic op_trigger_to(int level, int phase_permille, int outcome, int extra_flags,
                               string name);
    op_wait_ports_idle();
    if ((outcome == EDGE_CLOSES || outcome == EDGE_EITHER) && (extra_flags & FLAG_LATE) == 0)
      op_wait_views_done();
    if (outcome != EDGE_PENDING)
      wait_ready_high(name);
    if (angle_trigger === level[0])
      fail($sformatf("%s: the trigger is already at %0d", name, level));
    @(posedge clk_core);
    #(core_period * real'(phase_permille) / 1000.0);
    angle_trigger = level[0];
    if (outcome == EDGE_PENDING)
      wait_cycles(EDGE_WATCH_CYCLES);
    else
      watch_close(outcome, extra_flags, name);
  endtask

  // No close while the trigger stays where it is
  task automatic op_expect_open(int cycles, string name);
    for (int number = 0; number < cycles; number++) begin
      @(negedge clk_core);
      if (ro_ready === 4'b0000) begin
        fail($sformatf("%s: every ready fell with the trigger steady at %0d", name,
                       angle_trigger));
        expect_view(0, 0);
        return;
      end
    end
  endtask

  // A write of EDGE with the trigger moved to its other level offset_ns
  // after the stop takes the packet's last byte, or at the ring edge that
  // takes its first byte when offset_ns is negative
  task automatic op_edge_write(int edge_value, int offset_ns, int outcome, string name);
    int      tag;
    realtime change_ns;
    op_wait_ports_idle();
    if (outcome != EDGE_IGNORED)
      op_wait_views_done();
    wait_ready_high(name);
    tag = ring.queue_packet(8'h00, 8'h87, 8'(edge_value));
    ring.taken_ns[tag % 256] = 0.0;
    if (offset_ns < 0) begin
      @(posedge clk_ring);
      @(posedge clk_ring);
    end else begin
      while (ring.taken_ns[tag % 256] == 0.0)
        @(negedge clk_ring);
      if (ring.taken_ns[tag % 256] + real'(offset_ns) < $realtime)
        fail($sformatf("%s: the trigger cannot move %0d ns after the packet", name, offset_ns));
      else
        #(ring.taken_ns[tag % 256] + real'(offset_ns) - $realtime);
    end
    change_ns     = $realtime;
    angle_trigger = !angle_trigger;
    watch_close(outcome, 0, name);
    ring.wait_tag(tag);
    if (offset_ns < 0 && change_ns >= ring.taken_ns[tag % 256])
      fail($sformatf("%s: the trigger moved %0.1f ns after the packet ended", name,
                     change_ns - ring.taken_ns[tag % 256]));
  endtask

  // A trigger move at a given time while the core clears its view buffers,
  // where ready is 0 and only the stream and the counters show a close
  task automatic move_at(realtime at_ns, int outcome, string name);
    if (at_ns < $realtime)
      fail($sformatf("%s comes %0.1f ns late", name, $realtime - at_ns));
    else
      #(at_ns - $realtime);
    if (outcome != EDGE_IGNORED)
      expect_view(0, outcome == EDGE_EITHER);
    angle_trigger = !angle_trigger;
  endtask

  // Views closed since the core reset, once the clear is over
  task automatic read_views(output bit closed, input string name);
    logic [7:0] views;
    wait_ready_high(name, 4000);
    ring.idle(16);
    ring.read(7'h03, views);
    ring.read_expect(7'h04, 8'h00, "LATE after a release");
    ring.read_expect(7'h05, 8'h00, "LOST after a release");
    if (views > 8'h01)
      fail($sformatf("%s: VIEWS reads %0d", name, views));
    closed = views == 8'h01;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic start_run(string case_name, bit trigger_at_release = 0);
    run_name = test_name;
    if (!crc_self_check())
      fail("the bench CRC-32 misses the check value 0xFC891918");
    load_case(case_name);
    if (case_views == 0)
      conclude();

    repeat (4) @(posedge clk_ring);
    core_checks         = 1;
    link.checks_enabled = 1;
    ring.checks_enabled = 1;
    repeat (4) @(posedge clk_ring);

    if (trigger_at_release)
      angle_trigger = 1'b1;
    #(RING_PERIOD * 0.31);
    rst_ring_n = 1'b1;
    #(LINK_PERIOD * 1.7);
    rst_link_n = 1'b1;
    #(core_period * 2.3);
    rst_core_n = 1'b1;

    op_configure(case_module_id, case_k_init);
    wait_core_open();
    if (trigger_at_release) begin
      wait_cycles(8);
      #(core_period * 0.4);
      angle_trigger = 1'b0;
      wait_cycles(QUIET_CYCLES);
    end
  endtask

  // Core reset alone: open and streaming views are lost, numbering restarts
  task automatic core_reset_begin(real delay_ns = -1.0);
    #((delay_ns < 0.0) ? core_period * 0.43 : delay_ns);
    rst_core_n = 1'b0;
    reset_since_idle = 1;
    for (int port = 0; port < 4; port++)
      port_queue[port] = {};
    drop_offers = 1;
    mark_droppable();
    clear_slot(open_slot);
    view_first_accept = -1;
    next_view_number  = 0;
    first_view        = 1;
    views_closed      = 0;
    late_closes       = 0;
    lost_triggers     = 0;
    wait_cycles(2);
    drop_offers = 0;
  endtask

  // Beats queued before this are offered from the cycle before the release on
  task automatic core_reset_end();
    @(posedge clk_core);
    #(core_period * 0.29);
    rst_core_n      = 1'b1;
    core_release_ns = $realtime;
  endtask

  // Asserted between clk_core edges, where the domain monitors see a core
  // register that it clears
  task automatic link_reset(int cycles);
    @(posedge clk_core);
    #(core_period * 0.47);
    rst_link_n = 1'b0;
    mark_droppable();
    repeat (cycles) @(posedge clk_link);
    #(LINK_PERIOD * 0.21);
    rst_link_n = 1'b1;
  endtask

  task automatic link_reset_begin();
    @(posedge clk_core);
    #(core_period * 0.47);
    rst_link_n = 1'b0;
    mark_droppable();
  endtask

  task automatic link_reset_end();
    @(posedge clk_link);
    #(LINK_PERIOD * 0.21);
    rst_link_n = 1'b1;
  endtask

  task automatic ring_reset_begin();
    #(RING_PERIOD * 0.27);
    rst_ring_n = 1'b0;
    cfg_module_id = 0;
    cfg_k_init    = 2;
  endtask

  task automatic ring_reset_end();
    @(posedge clk_ring);
    #(RING_PERIOD * 0.66);
    rst_ring_n      = 1'b1;
    ring_release_ns = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1;
    foreach (expected_views[i])
      if (expected_views[i].droppable == 0)
        fail($sformatf("view %0d never appeared on the link", expected_views[i].number));
    if (frames_checked == 0)
      fail("no frame was checked");
    if ($test$plusargs("activity") && (gate_monitors < 7 || line_monitors != 2 || view_monitors != 8))
      fail($sformatf("activity monitors bound to %0d clock gates, %0d line and %0d view buffers",
                     gate_monitors, line_monitors, view_monitors));
    if (gate_monitors + line_monitors + view_monitors > 0)
      note($sformatf("%0d clock gates, %0d line and %0d view buffers idle in %0d windows, %0d %s",
                     gate_monitors, line_monitors, view_monitors, idle_windows, access_checks,
                     "SRAM access counts compared"));
    if (gate_monitors + line_monitors + view_monitors > 0 && (idle_windows == 0 || access_checks == 0))
      fail($sformatf("%0d idle windows held, %0d SRAM access counts compared", idle_windows,
                     access_checks));
    $display("SUMMARY %s: %0d frames checked (%0d cut by resets, %0d views dropped),",
             test_name, frames_checked, frames_cut, views_dropped);
    $display("SUMMARY %s: %0d payload words, %0d beats accepted, %0d errors", test_name,
             payload_words, beats_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic finish_run();
    op_hold_idle();
    repeat (8) @(posedge clk_link);
    link.flush();
    conclude();
  endtask

  always @(posedge clk_ring)
    if ($realtime > watchdog_ns && !concluded) begin
      fail($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, watchdog_ns));
      conclude();
    end

  // ---------------------------------------------------------------------------
  // Bench operations
  // ---------------------------------------------------------------------------
  // The runs hand their larger steps to one process, so that each step is
  // elaborated once instead of at every call.
  localparam int OP_FEED         = 1;
  localparam int OP_WAIT_PORTS   = 2;
  localparam int OP_CLOSE        = 3;
  localparam int OP_LOST         = 4;
  localparam int OP_WAIT_VIEWS   = 5;
  localparam int OP_CONFIGURE    = 6;
  localparam int OP_STATUS       = 7;
  localparam int OP_RING_WRITE   = 8;
  localparam int OP_RING_EXPECT  = 9;
  localparam int OP_RING_READ    = 10;
  localparam int OP_RING_IDLE    = 11;
  localparam int OP_CLOSE_LIVE   = 12;
  localparam int OP_COUNTERS     = 13;
  localparam int OP_CLOSE_SEEN   = 14;
  localparam int OP_TRIGGER_TO   = 15;
  localparam int OP_EXPECT_OPEN  = 16;
  localparam int OP_EDGE_WRITE   = 17;

  int         op_code    = 0;
  int         op_args [3];
  string      op_text    = "";
  bit         op_busy    = 0;
  logic [7:0] op_data    = 8'h00;
  bit         op_answer  = 0;

  task automatic perform(int code, int arg0 = 0, int arg1 = 0, int arg2 = 0, string text = "");
    op_code    = code;
    op_args[0] = arg0;
    op_args[1] = arg1;
    op_args[2] = arg2;
    op_text    = text;
    op_busy    = 1;
    wait (op_busy == 0);
  endtask

  initial forever begin
    wait (op_busy == 1);
    case (op_code)
      OP_FEED:        op_feed_view(op_args[0], op_args[1]);
      OP_WAIT_PORTS:  op_wait_ports_idle();
      OP_CLOSE:       op_close_view(op_args[0], op_args[1]);
      OP_LOST:        op_lost_trigger();
      OP_WAIT_VIEWS:  op_wait_views_done();
      OP_CONFIGURE:   op_configure(op_args[0], op_args[1]);
      OP_STATUS:      op_check_status();
      OP_RING_WRITE:  ring.write(7'(op_args[0]), 8'(op_args[1]), 8'(op_args[2]));
      OP_RING_EXPECT: ring.read_expect(7'(op_args[0]), 8'(op_args[1]), op_text);
      OP_RING_READ:   ring.read_answer(7'(op_args[0]), op_data, op_answer, 8'(op_args[2]));
      OP_RING_IDLE:   ring.idle(op_args[0]);
      OP_CLOSE_LIVE:  op_close_live();
      OP_COUNTERS:    op_expect_counters(op_args[0], op_args[1], op_args[2]);
      OP_CLOSE_SEEN:  op_close_observed(op_args[0]);
      OP_TRIGGER_TO:  op_trigger_to(op_args[0], op_args[1], op_args[2] % 16, op_args[2] / 16,
                                    op_text);
      OP_EXPECT_OPEN: op_expect_open(op_args[0], op_text);
      OP_EDGE_WRITE:  op_edge_write(op_args[0], op_args[1], op_args[2], op_text);
      default:        fail($sformatf("bench operation %0d unknown", op_code));
    endcase
    op_busy = 0;
  end

  task automatic feed_view(int view, int pattern);
    perform(OP_FEED, view, pattern);
  endtask

  task automatic wait_ports_idle();
    perform(OP_WAIT_PORTS);
  endtask

  task automatic close_view(int case_view, int extra_flags = 0);
    perform(OP_CLOSE, case_view, extra_flags);
  endtask

  task automatic close_live();
    perform(OP_CLOSE_LIVE);
  endtask

  task automatic close_observed(int phase_permille);
    perform(OP_CLOSE_SEEN, phase_permille);
  endtask

  task automatic expect_counters(int views, int late, int lost);
    perform(OP_COUNTERS, views, late, lost);
  endtask

  task automatic lost_trigger();
    perform(OP_LOST);
  endtask

  task automatic wait_views_done();
    perform(OP_WAIT_VIEWS);
  endtask

  task automatic configure(int module_id, int k_init);
    perform(OP_CONFIGURE, module_id, k_init);
  endtask

  task automatic check_status();
    perform(OP_STATUS);
  endtask

  task automatic ring_write(logic [6:0] address, logic [7:0] data, logic [7:0] hops = 8'h00);
    perform(OP_RING_WRITE, int'(address), int'(data), int'(hops));
  endtask

  task automatic ring_expect(logic [6:0] address, logic [7:0] expected, string name);
    perform(OP_RING_EXPECT, int'(address), int'(expected), 0, name);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [7:0] data,
                           output bit answered, input logic [7:0] hops = 8'h00);
    perform(OP_RING_READ, int'(address), 0, int'(hops));
    data     = op_data;
    answered = op_answer;
  endtask

  task automatic ring_idle(int cycles);
    perform(OP_RING_IDLE, cycles);
  endtask

  task automatic trigger_to(int level, int phase_permille, int outcome, string name,
                            int extra_flags = 0);
    perform(OP_TRIGGER_TO, level, phase_permille, outcome + 16 * extra_flags, name);
  endtask

  task automatic expect_open(string name, int cycles = EDGE_WRITE_CYCLES);
    perform(OP_EXPECT_OPEN, cycles, 0, 0, name);
  endtask

  task automatic edge_write(int edge_value, int offset_ns, int outcome, string name);
    perform(OP_EDGE_WRITE, edge_value, offset_ns, outcome, name);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Sustained workload, a trigger every 10,000 cycles, previous view draining
  task automatic run_workload();
    longint trigger_cycle;

    // falling edge selected with the trigger low, taken 1 us after the packet
    if (trigger_edge == 1) begin
      ring_write(7'h07, 8'h01);
      #(EDGE_TAKEN_NS);
      ring_expect(7'h07, 8'h01, "TRIG_CTRL");
    end

    measure_accumulate = 1;
    measure_stream     = 1;
    coder_view_ns      = 4096.0 * core_period;
    trigger_cycle      = cycle + longint'(VIEW_PERIOD);
    for (int view = 0; view < case_views; view++) begin
      feed_view(view, FEED_LOCKSTEP);
      wait_ports_idle();
      while (cycle + longint'(QUIET_CYCLES) + 1 < trigger_cycle)
        @(posedge clk_core);
      close_view(view);
      trigger_cycle += longint'(VIEW_PERIOD);
    end
    wait_views_done();
    $display("FIGURE accumulate_cycles %0d", max_accumulate);
    $display("FIGURE stream_ns %0d", $rtoi(max_stream_ns + 0.5));
    if (max_accumulate > ACCUMULATE_LIMIT)
      fail($sformatf("accumulate_cycles %0d over the limit of %0d", max_accumulate,
                     ACCUMULATE_LIMIT));
    if (max_accumulate == 0)
      fail("accumulate_cycles was not measured");
    if (max_stream_ns > STREAM_LIMIT_NS)
      fail($sformatf("stream_ns %0.1f (view %0d) over the limit of %0.0f", max_stream_ns,
                     max_stream_view, STREAM_LIMIT_NS));
    if (max_stream_ns == 0.0)
      fail("stream_ns was not measured");
    check_status();
  endtask

  // Core reset in mid-stream with a ring write in it, beats offered across the release
  task automatic run_core_reset();
    feed_view(0, FEED_SPREAD);
    close_view(0);
    feed_view(1, FEED_SPREAD);
    while (link.frames_started < 1 ||
           beats_accepted < case_beat_count[0] + case_beat_count[1] / 2)
      @(posedge clk_core);

    // asserted half a link cycle after an edge that left link_valid high
    do begin
      @(posedge clk_link);
      #(LINK_PERIOD * 0.5);
    end while (link_valid !== 1'b1);
    core_reset_begin(0.0);
    ring_write(7'h01, 8'h5C);
    cfg_module_id = 'h5C;

    // valid held through the clear with the data changing every cycle
    for (int i = 0; i < 4 * 900; i++)
      offer(i % 4, {$urandom, $urandom}, 0, 1);
    feed_view(1, FEED_SPREAD);
    core_reset_end();
    wait_core_open();
    close_view(1);
    feed_view(2, FEED_RANDOM);
    close_view(2);
    wait_views_done();
    check_status();
    ring_expect(7'h01, 8'h5C, "MODULE_ID");

    // Core reset while a ring write crosses to the core, half a ring cycle
    // after the write's last byte is answered. The release reloads the copy.
    ring_write(7'h01, 8'hA7);
    cfg_module_id = 'hA7;
    core_reset_begin(RING_PERIOD * 0.5);
    core_reset_end();
    wait_core_open();
    feed_view(0, FEED_SPREAD);
    close_view(0);
    wait_views_done();
    check_status();
    ring_expect(7'h01, 8'hA7, "MODULE_ID");
  endtask

  // Link reset in mid-stream, link_ready high from the release on
  task automatic run_link_reset();
    feed_view(0, FEED_SPREAD);
    close_view(0);
    feed_view(1, FEED_SPREAD);
    while (link.frames_started < 1 || frame_words.size() < 12)
      @(posedge clk_link);
    link_reset(6);
    wait_cycles(DRAIN_WAIT_CYCLES);
    close_view(1);
    feed_view(2, FEED_SPREAD);
    wait_views_done();
    close_view(2);
    wait_views_done();

    // Link reset while the trailer waits for room. The stall leaves 19 words
    // unsent, which fills the 16-word FIFO and the registers around it.
    feed_view(0, FEED_SPREAD);
    link.stalls.push_back('{frame: link.frames_started + 1, word: case_word_count[0] - 19,
                            cycles: 160});
    close_view(0);
    while (link.frames_started < link.frames_ended + 1 ||
           frame_words.size() < case_word_count[0] - 19)
      @(posedge clk_link);
    repeat (100) @(posedge clk_link);
    link_reset(6);
    wait_cycles(DRAIN_WAIT_CYCLES);
    feed_view(1, FEED_SPREAD);
    close_view(1);
    wait_views_done();

    // Link reset held through two drains. The drain runs on and the view in
    // progress is discarded in the core, so neither close here is late.
    feed_view(2, FEED_SPREAD);
    close_view(2);
    while (link.frames_started < link.frames_ended + 1 || frame_words.size() < 12)
      @(posedge clk_link);
    link_reset_begin();
    feed_view(0, FEED_SPREAD);
    wait_cycles(DRAIN_WAIT_CYCLES);
    close_view(0);
    mark_droppable();
    wait_cycles(DRAIN_WAIT_CYCLES);
    link_reset_end();
    feed_view(1, FEED_SPREAD);
    close_view(1);
    wait_views_done();
    check_status();
  endtask

  // Ring resets during a configuration transfer and inside a write packet
  task automatic run_ring_reset();
    logic [7:0] data;
    bit         answered;
    feed_view(0, FEED_SPREAD);
    close_view(0);
    feed_view(1, FEED_SPREAD);

    ring_write(7'h01, 8'h66);
    ring_reset_begin();
    repeat (3) @(posedge clk_ring);
    ring_reset_end();
    ring_read(7'h00, data, answered);
    if (answered && data !== 8'h7A)
      fail($sformatf("ID read at the ring reset release gives %h", data));
    if (!answered)
      note("ID read from the first cycle after the ring reset came before the stop woke");
    ring_expect(7'h01, 8'h00, "MODULE_ID after ring reset");
    ring_expect(7'h02, 8'h02, "K_INIT after ring reset");
    ring_expect(7'h06, 8'h00, "SCRATCH after ring reset");
    ring_idle(CONFIG_IDLE);
    close_view(1);
    wait_views_done();

    configure(case_module_id, case_k_init);
    feed_view(2, FEED_SPREAD);
    ring.send_bytes(1'b1, 8'h00);
    ring.send_bytes(1'b0, 8'h81);
    ring_idle(0);
    ring_reset_begin();
    repeat (4) @(posedge clk_ring);
    ring.send_bytes(1'b0, 8'h5A);
    ring_reset_end();
    ring_read(7'h01, data, answered);
    if (answered && data !== 8'h00)
      fail($sformatf("MODULE_ID read at the ring reset release gives %h", data));
    ring_expect(7'h01, 8'h00, "MODULE_ID after ring reset");
    ring_idle(CONFIG_IDLE);
    close_view(2);
    wait_views_done();

    configure(case_module_id, case_k_init);
    feed_view(0, FEED_RANDOM);
    close_view(0);
    wait_views_done();
    check_status();
  endtask

  // Trigger high at release, two closes together, late and lost closes, a
  // close with beats offered, and the counters through resets
  task automatic run_trigger();
    logic [7:0] data;
    bit         answered;
    feed_view(0, FEED_SPREAD);
    close_view(0);
    wait_views_done();
    expect_counters(1, 0, 0);

    feed_view(1, FEED_SPREAD);
    close_view(1);
    wait_cycles(30);
    close_view(-1, FLAG_LATE);
    wait_views_done();
    expect_counters(3, 1, 0);

    // the link held off keeps the next close pending while triggers are lost
    feed_view(2, FEED_SPREAD);
    link.mode = READY_LOW;
    close_view(2);
    wait_cycles(300);
    close_view(-1, FLAG_LATE | FLAG_LOST);
    wait_cycles(200);
    lost_trigger();
    expect_counters(4, 1, 1);
    lost_trigger();
    expect_counters(4, 1, 2);
    link.mode = READY_HIGH;
    wait_views_done();
    expect_counters(5, 2, 2);
    close_view(-1);
    wait_views_done();
    check_status();

    // every port offers a beat every cycle through the close
    feed_busy(200);
    wait_cycles(100);
    close_live();
    wait_ports_idle();
    close_view(-1);
    wait_views_done();
    check_status();

    // The stop wakes at the third ring edge after the release, and a snapshot
    // needs two more edges through the ring side's synchronizer. A read whose
    // first byte enters at the third edge therefore answers 0.
    ring_reset_begin();
    repeat (3) @(posedge clk_ring);
    ring_reset_end();
    @(posedge clk_ring);
    ring_read(7'h04, data, answered);
    if (!answered)
      fail("LATE read from the third ring edge after the ring reset was not answered");
    else if (data !== 8'h00)
      fail($sformatf("LATE reads %h before any snapshot after the ring reset", data));
    expect_counters(views_closed, late_closes, lost_triggers);

    // No snapshot can leave the core during its reset, so a ring reset
    // inside it leaves the counters reading 0.
    core_reset_begin();
    ring_reset_begin();
    repeat (3) @(posedge clk_ring);
    ring_reset_end();
    expect_counters(0, 0, 0);
    core_reset_end();
    wait_core_open();
    expect_counters(0, 0, 0);
  endtask

  // Link ready toggling every cycle, then held low ahead of row ends
  task automatic run_link_ready();
    int    view;
    int    start;
    int    last_word;
    int    word;
    string problem;

    link.mode = READY_TOGGLE;
    feed_view(1 % case_views, FEED_LOCKSTEP);
    close_view(1 % case_views);
    wait_views_done();

    // row r is stalled r words ahead of its last code, for 24 to 88 cycles
    view  = 2 % case_views;
    start = case_word_start[view];
    decode_words = {};
    for (int i = 1; i < case_word_count[view] - 1; i++)
      decode_words.push_back(case_stream[start + i][63:0]);
    problem = decode_view((case_k_init > 16) ? 16 : case_k_init);
    if (problem != "")
      fail($sformatf("row ends of case view %0d not found: %s", view, problem));
    last_word = 0;
    for (int row = 0; row < ROWS; row++) begin
      word = 1 + (row_end_bit[row] + 63) / 64 - row;
      if (word > last_word) begin
        link.stalls.push_back('{frame: link.frames_started + 1, word: word,
                                cycles: 24 + 16 * (row % 5)});
        last_word = word;
      end
    end
    link.mode = READY_HIGH;
    feed_view(view, FEED_LOCKSTEP);
    close_view(view);
    wait_views_done();

    link.mode = READY_BURSTS;
    feed_view(3 % case_views, FEED_LOCKSTEP);
    close_view(3 % case_views);
    wait_views_done();
    link.mode = READY_HIGH;
  endtask

  // Every register, unmapped addresses, other hop counts, reset inside a packet
  task automatic run_ring();
    logic [7:0] data;
    logic [7:0] pattern;
    bit         answered;
    int         tags [8];

    ring_expect(7'h00, 8'h7A, "ID");
    ring_expect(7'h01, 8'(case_module_id), "MODULE_ID");
    ring_expect(7'h02, 8'(case_k_init), "K_INIT");
    ring_expect(7'h03, 8'h00, "VIEWS");
    ring_expect(7'h04, 8'h00, "LATE");
    ring_expect(7'h05, 8'h00, "LOST");
    ring_expect(7'h06, 8'h00, "SCRATCH");
    for (int i = 0; i < 4; i++) begin
      pattern = 8'((255 >> (2 * i)) ^ (165 * (i % 2)));
      ring_write(7'h06, pattern);
      ring_expect(7'h06, pattern, "SCRATCH");
    end
    ring_write(7'h06, 8'h00);

    // read-only and unmapped addresses
    for (int address = 0; address < 6; address++)
      if (address != 1 && address != 2)
        ring_write(7'(address), 8'(8'h11 * (address + 1)));
    ring_expect(7'h00, 8'h7A, "ID after a write");
    ring_expect(7'h03, 8'h00, "VIEWS after a write");
    ring_expect(7'h04, 8'h00, "LATE after a write");
    ring_expect(7'h05, 8'h00, "LOST after a write");
    for (int address = 8; address < 128; address += 15) begin
      ring_write(7'(address), 8'hFF);
      ring_expect(7'(address), 8'h00, "unmapped");
    end
    ring_write(7'h7F, 8'hFF);
    ring_expect(7'h7F, 8'h00, "unmapped");
    ring_write(7'h02, 8'hFF);
    ring_expect(7'h02, 8'h1F, "K_INIT upper bits");

    // packets for other stops pass with the hop count lowered and write nothing
    ring_write(7'h06, 8'h3C, 8'h01);
    ring_write(7'h06, 8'hC3, 8'hFF);
    ring_read(7'h06, data, answered, 8'h02);
    if (answered)
      fail("a read with hop count 2 was answered");
    ring_expect(7'h06, 8'h00, "SCRATCH after other hops");

    // back-to-back packets for this stop and others, one cut short
    tags[0] = ring.queue_packet(8'h01, 8'h86, 8'h11);
    tags[1] = ring.queue_packet(8'h00, 8'h86, 8'h5A);
    tags[2] = ring.queue_packet(8'h02, 8'h06, 8'h00);
    tags[3] = ring.queue_packet(8'h00, 8'h06, 8'h00);
    tags[4] = ring.queue_packet(8'hFF, 8'h86, 8'hEE);
    tags[5] = ring.queue_packet(8'h00, 8'h00, 8'h00);
    ring.send_bytes(1'b1, 8'h00);
    ring.send_bytes(1'b0, 8'h86);
    tags[6] = ring.queue_packet(8'h00, 8'h06, 8'h00);
    tags[7] = ring.queue_packet(8'h01, 8'h06, 8'h00);
    ring.wait_tag(tags[7]);
    for (int i = 0; i < 8; i++) begin
      answered = ring.answer_valid[tags[i] % 256];
      data     = ring.answer_data[tags[i] % 256];
      if (answered != (i == 3 || i == 5 || i == 6))
        fail($sformatf("back-to-back packet %0d: answered %0d", i, answered));
      if (answered && data !== ((i == 5) ? 8'h7A : 8'h5A))
        fail($sformatf("back-to-back packet %0d: read %h", i, data));
    end
    ring_write(7'h06, 8'h00);

    // K_INIT 31 is taken as 16, and a write after the close leaves that view
    cfg_k_init = 31;
    ring_write(7'h01, 8'hC3);
    cfg_module_id = 'hC3;
    ring_idle(CONFIG_IDLE);
    feed_view(0, FEED_SPREAD);
    close_view(-1);
    ring_write(7'h01, 8'h3C);
    ring_write(7'h02, 8'h00);
    cfg_module_id = 'h3C;
    cfg_k_init    = 0;
    ring_idle(CONFIG_IDLE);
    wait_views_done();
    feed_view(1, FEED_SPREAD);
    close_view(-1);
    wait_views_done();

    // reset after the first byte of a read, the rest of it after the release
    configure(case_module_id, case_k_init);
    ring.send_bytes(1'b1, 8'h00);
    ring_idle(0);
    ring_reset_begin();
    repeat (3) @(posedge clk_ring);
    ring_reset_end();
    ring_idle(4);
    ring.send_bytes(1'b0, 8'h06);
    ring.send_bytes(1'b0, 8'hE7);
    ring_idle(8);
    ring_expect(7'h01, 8'h00, "MODULE_ID after ring reset");
    configure(case_module_id, case_k_init);
    feed_view(2, FEED_SPREAD);
    close_view(2);
    wait_views_done();
    check_status();
  endtask

  // Beats case, then beats of one pixel back to back and in one cycle
  task automatic run_beats();
    int          pixels [8] = '{0, 1, 4, 5, 64, 2047, 2044, 1023};
    int          pixel;
    logic [11:0] value;
    logic [63:0] beat;

    for (int view = 0; view < case_views; view++) begin
      feed_view(view, FEED_RANDOM);
      close_view(view);
    end
    wait_views_done();

    for (int i = 0; i < 8; i++) begin
      beat = {3'b000, 2'd0, 11'(pixels[i]), 12'($urandom), 12'($urandom), 12'($urandom),
              12'($urandom)};
      offer(pixels[i] % 4, beat, 0);
    end
    wait_ports_idle();
    for (int i = 0; i < 240; i++) begin
      pixel = pixels[($urandom_range(0, 1) == 1) ? $urandom_range(0, 1) : $urandom_range(0, 7)];
      value = ($urandom_range(0, 1) == 1) ? 12'hFFF : 12'($urandom);
      beat  = {3'b101, 2'(1 + $urandom_range(0, 2)), 11'(pixel), value, 12'($urandom), value,
               12'($urandom)};
      offer(i % 4, beat, 0);
    end
    close_view(-1);

    // pairs of beats of one pixel offered in one cycle, sub-frame 0 among them
    for (int pair = 0; pair < 24; pair++) begin
      wait_ports_idle();
      pixel = 16 + 83 * pair;
      for (int side = 0; side < 2; side++) begin
        value = 12'($urandom);
        beat  = {3'b000, 2'((side == 1 || pair % 3 == 0) ? 0 : 1 + pair % 3), 11'(pixel),
                 value, 12'($urandom), 12'($urandom), 12'($urandom)};
        offer((pair + side * (1 + pair % 3)) % 4, beat, 0);
      end
    end
    close_view(-1);

    // An idle bank beside a flooded one, with the drain idle. Each beat of
    // the watched port is read by the 6th cycle after its acceptance, so even
    // a one-beat buffer with its registered ready takes the next within 6.
    wait_views_done();
    for (int port = 0; port < 4; port++) begin
      watch_port    = port;
      watch_longest = 0;
      feed_idle_bank(60, 2 + port % 2, port % 2);
      wait_ports_idle();
      note($sformatf("port %0d alone on bank %0d: longest wait %0d cycles", port, 2 + port % 2,
                     watch_longest));
      if (watch_longest > longint'(IDLE_BANK_WAIT))
        fail($sformatf("a bank %0d beat on port %0d waited %0d cycles, more than %0d",
                       2 + port % 2, port, watch_longest, IDLE_BANK_WAIT));
    end
    watch_port = -1;
    feed_shared_banks(160);
    close_view(-1);
  endtask

  // Closes that fall among beats. The reserved bits tag the edge-timed beats,
  // which the design ignores, so that their acceptance can be looked up.
  function automatic logic [63:0] directed_beat(int pixel, int frame, int count, int tag = 0);
    return {3'(tag), 2'(frame), 11'(pixel), 12'(count), 12'(count), 12'(count), 12'(count)};
  endfunction

  // Beats on both sides of the close: at the edges next to it, or for random
  // traffic within a few cycles before it and still waiting after it
  function automatic void check_straddle(string name, bit exact = 1);
    note($sformatf("%s: ready fell at edge %0d after the trigger, rose %0d cycles later", name,
                   ready_fall_edge, reopen_cycle - close_fall_cycle));
    if (exact && close_gap != 1)
      fail($sformatf("%s: no beat was accepted at the last edge with ready 1", name));
    if (exact && !reopen_taken)
      fail($sformatf("%s: no beat was accepted at the first edge with ready 1 again", name));
    if (!exact && (close_gap > 8 || !close_waiting))
      fail($sformatf("%s: the close did not fall among beats (last beat %0d cycles before)",
                     name, close_gap));
  endfunction

  task automatic run_close_among_beats();
    logic [63:0] edge_beat;
    logic [63:0] reopen_beat;
    longint      start;
    int          phases [4]  = '{50, 370, 620, 930};
    int          offsets [4] = '{120, 157, 190, 231};

    trace_accepts = 1;

    // Lockstep workload with the trigger in sub-frame 3. The rest of that
    // sub-frame goes into the next view, where the sub-frame-0 beats of the
    // same pixels meet it. This close also measures the ready fall edge.
    start = cycle;
    feed_view(0, FEED_LOCKSTEP);
    while (cycle < start + 3600)
      @(posedge clk_core);
    close_observed(370);
    check_straddle("lockstep close");
    feed_view(1, FEED_LOCKSTEP);
    wait_ports_idle();
    close_view(-1);

    // Pixel 0 holds 100 in each sub-frame, and its next sub-frame-0 beat is
    // accepted at the last edge with ready 1, so the view holds 500
    for (int frame = 0; frame < 4; frame++)
      offer(0, directed_beat(0, frame, 100), 1);
    wait_ports_idle();
    wait_views_done();
    edge_beat   = directed_beat(0, 0, 100, 5);
    reopen_beat = directed_beat(0, 3, 30, 6);
    edge_port   = 0;
    edge_beats  = '{edge_beat, reopen_beat};
    probe_pixel = 0;
    probe_count = 500;
    close_observed(370);
    wait_ports_idle();
    if (!accepted_at.exists(edge_beat) || accepted_at[edge_beat] != close_fall_cycle - 1)
      fail($sformatf("the sub-frame-0 beat of pixel 0 was not accepted at the last edge with ready 1 (cycle %0d)",
                     close_fall_cycle - 1));
    if (!accepted_at.exists(reopen_beat) || accepted_at[reopen_beat] != reopen_cycle)
      fail($sformatf("the sub-frame-3 beat of pixel 0 was not accepted as ready rose (cycle %0d)",
                     reopen_cycle));

    // the next view's own sub-frames add to the sub-frame-3 beat: 30 + 7 + 11 + 12 + 13
    offer(0, directed_beat(0, 0, 7), 2);
    offer(0, directed_beat(0, 1, 11), 2);
    offer(0, directed_beat(0, 2, 12), 2);
    offer(0, directed_beat(0, 3, 13), 2);
    probe_pixel = 0;
    probe_count = 73;

    // sustained traffic on all ports, triggers at several cycles and phases
    for (int close = 0; close < 4; close++) begin
      wait_ports_idle();
      wait_views_done();
      feed_sustained(300);
      wait_cycles(offsets[close]);
      close_observed(phases[close]);
      check_straddle($sformatf("sustained close %0d", close));
    end
    wait_ports_idle();
    close_view(-1);
    wait_views_done();
    check_status();
  endtask

  // Packer case: long codes next to escaped pixels
  task automatic run_packer();
    for (int view = 0; view < case_views; view++) begin
      feed_view(view, FEED_SPREAD);
      close_view(view);
    end
  endtask

  // Random port gaps, random link bursts and ring traffic together
  task automatic run_random();
    logic [7:0] data;
    bit         answered;
    link.mode = READY_BURSTS;
    for (int view = 0; view < case_views; view++) begin
      feed_view(view, FEED_RANDOM);
      repeat (4) begin
        ring_write(7'h06, 8'($urandom_range(0, 255)));
        ring_read(7'h03, data, answered);
      end
      close_view(view);
    end
    wait_views_done();

    // one close among the beats at a seeded cycle and phase
    feed_view(0, FEED_RANDOM);
    wait_cycles($urandom_range(20, 150));
    close_observed($urandom_range(50, 950));
    check_straddle("random close", 0);
    feed_view(1 % case_views, FEED_RANDOM);
    wait_ports_idle();
    close_view(-1);
    wait_views_done();
    check_status();
  endtask

  // Register 0x07, then edges of both directions under both settings, EDGE
  // changes with the trigger steady, and late and lost falling edges
  task automatic run_trigger_edge();
    feed_view(0, FEED_SPREAD);
    close_view(-1);

    // TRIG_CTRL keeps bit 0 alone, and 0x08 is unmapped
    ring_expect(7'h07, 8'h00, "TRIG_CTRL");
    ring_write(7'h07, 8'hFF);
    ring_expect(7'h07, 8'h01, "TRIG_CTRL after writing ff");
    ring_write(7'h07, 8'hFE);
    ring_expect(7'h07, 8'h00, "TRIG_CTRL after writing fe");
    ring_write(7'h07, 8'h01);
    ring_write(7'h08, 8'hFF);
    ring_expect(7'h08, 8'h00, "unmapped 0x08");
    ring_expect(7'h07, 8'h01, "TRIG_CTRL after a write to 0x08");
    ring_write(7'h06, 8'hFE);
    ring_expect(7'h07, 8'h01, "TRIG_CTRL after a SCRATCH write");
    ring_write(7'h07, 8'h00, 8'h01);
    ring_expect(7'h07, 8'h01, "TRIG_CTRL after a write for another stop");
    ring_write(7'h07, 8'h00);
    ring_expect(7'h06, 8'hFE, "SCRATCH after a TRIG_CTRL write");
    ring_expect(7'h07, 8'h00, "TRIG_CTRL");
    ring_write(7'h08, 8'h01);
    ring_expect(7'h07, 8'h00, "TRIG_CTRL after a write to 0x08");
    ring_expect(7'h08, 8'h00, "unmapped 0x08");
    ring_write(7'h06, 8'h00);
    ring_expect(7'h01, 8'(case_module_id), "MODULE_ID");
    ring_expect(7'h02, 8'(case_k_init), "K_INIT");

    // falling edges close with EDGE 1, rising ones do not
    ring_write(7'h07, 8'h01);
    expect_open("EDGE 1 written with the trigger low");
    feed_view(1, FEED_SPREAD);
    trigger_to(1, 370, EDGE_IGNORED, "rising edge with EDGE 1");
    trigger_to(0, 620, EDGE_CLOSES, "falling edge with EDGE 1");
    feed_view(2, FEED_SPREAD);
    trigger_to(1, 50, EDGE_IGNORED, "rising edge with EDGE 1");
    trigger_to(0, 930, EDGE_CLOSES, "falling edge with EDGE 1");

    // EDGE changes with the trigger steady low, then steady high
    ring_write(7'h07, 8'h00);
    expect_open("EDGE 0 written with the trigger low");
    ring_write(7'h07, 8'h01);
    expect_open("EDGE 1 written with the trigger low");
    trigger_to(1, 370, EDGE_IGNORED, "rising edge with EDGE 1");
    ring_write(7'h07, 8'h00);
    expect_open("EDGE 0 written with the trigger high");
    ring_write(7'h07, 8'h01);
    expect_open("EDGE 1 written with the trigger high");
    ring_write(7'h07, 8'h00);
    expect_open("EDGE 0 written with the trigger high");

    // and back to the rising edge
    feed_view(0, FEED_SPREAD);
    trigger_to(0, 620, EDGE_IGNORED, "falling edge with EDGE 0");
    trigger_to(1, 370, EDGE_CLOSES, "rising edge with EDGE 0");
    trigger_to(0, 930, EDGE_IGNORED, "falling edge with EDGE 0");

    // Late closes with EDGE 1, kept pending by the held link. While one is
    // pending a rising edge is no lost trigger and a falling one is.
    ring_write(7'h07, 8'h01);
    ring_idle(CONFIG_IDLE);
    feed_view(1, FEED_SPREAD);
    wait_views_done();
    link.mode = READY_LOW;
    trigger_to(1, 370, EDGE_IGNORED, "rising edge with EDGE 1");
    trigger_to(0, 620, EDGE_CLOSES, "falling edge with EDGE 1, link held");
    wait_cycles(300);
    trigger_to(1, 370, EDGE_IGNORED, "rising edge while streaming");
    trigger_to(0, 620, EDGE_CLOSES, "falling edge while streaming", FLAG_LATE);
    trigger_to(1, 370, EDGE_PENDING, "rising edge, close pending");
    expect_counters(views_closed - 1, late_closes - 1, lost_triggers);
    link.mode = READY_HIGH;
    wait_views_done();
    check_status();

    feed_view(2, FEED_SPREAD);
    link.mode = READY_LOW;
    trigger_to(0, 620, EDGE_CLOSES, "falling edge with EDGE 1, link held");
    wait_cycles(300);
    trigger_to(1, 370, EDGE_IGNORED, "rising edge while streaming");
    trigger_to(0, 620, EDGE_CLOSES, "falling edge while streaming", FLAG_LATE | FLAG_LOST);
    trigger_to(1, 370, EDGE_PENDING, "rising edge, close pending");
    expect_counters(views_closed - 1, late_closes - 1, lost_triggers);
    trigger_to(0, 620, EDGE_PENDING, "falling edge, close pending");
    lost_triggers++;
    expect_counters(views_closed - 1, late_closes - 1, lost_triggers);
    link.mode = READY_HIGH;
    wait_views_done();
    check_status();

    // a pulse closes on its falling edge
    feed_view(2, FEED_SPREAD);
    close_view(-1);
    wait_views_done();
    check_status();
  endtask

  // Writes of EDGE during a view: edges before the end of the packet are
  // judged under the old setting, edges 1 us after it under the new one,
  // and edges between may go either way
  task automatic run_edge_write();
    int offsets [5] = '{20, 60, 100, 140, 300};

    feed_view(0, FEED_SPREAD);
    close_view(-1);

    feed_view(1, FEED_SPREAD);
    edge_write(1, -1, EDGE_CLOSES, "rising edge inside a write of EDGE 1");
    feed_view(2, FEED_SPREAD);
    trigger_to(0, 370, EDGE_CLOSES, "falling edge after a write of EDGE 1");
    trigger_to(1, 620, EDGE_IGNORED, "rising edge after a write of EDGE 1");

    feed_view(0, FEED_SPREAD);
    edge_write(0, -1, EDGE_CLOSES, "falling edge inside a write of EDGE 0");
    feed_view(1, FEED_SPREAD);
    trigger_to(1, 370, EDGE_CLOSES, "rising edge after a write of EDGE 0");
    trigger_to(0, 620, EDGE_IGNORED, "falling edge after a write of EDGE 0");

    edge_write(1, int'(EDGE_TAKEN_NS), EDGE_IGNORED, "rising edge 1 us after a write of EDGE 1");
    feed_view(2, FEED_SPREAD);
    trigger_to(0, 370, EDGE_CLOSES, "falling edge with EDGE 1");
    edge_write(0, int'(EDGE_TAKEN_NS), EDGE_CLOSES, "rising edge 1 us after a write of EDGE 0");
    trigger_to(0, 620, EDGE_IGNORED, "falling edge with EDGE 0");

    // Rising edges just after a write of EDGE 1. A close means the old
    // setting; EDGE 0 is then written back with the trigger high.
    foreach (offsets[i]) begin
      feed_view(i % case_views, FEED_SPREAD);
      edge_write(1, offsets[i], EDGE_EITHER,
                 $sformatf("rising edge %0d ns after a write of EDGE 1", offsets[i]));
      ring_write(7'h07, 8'h00);
      expect_open("EDGE 0 written with the trigger high");
      trigger_to(0, 620, EDGE_IGNORED, "falling edge with EDGE 0");
    end

    feed_view(0, FEED_SPREAD);
    close_view(-1);
    wait_views_done();
    check_status();
  endtask

  // A core reset held until the link side has ended any frame in progress,
  // with the trigger set to a level inside it unless that is negative
  task automatic core_reset_pulse(int level = -1);
    core_reset_begin();
    if (level >= 0)
      angle_trigger = level[0];
    repeat (8) @(posedge clk_link);
    core_reset_end();
  endtask

  // One release of a core reset alone with EDGE 1 in the ring and the
  // trigger high across it. The trigger falls fall_ns after the release.
  task automatic core_release_trial(int fall_ns, int outcome, output bit closed);
    string name = $sformatf("falling edge %0d ns after a core release", fall_ns);
    core_reset_pulse(1);
    move_at(core_release_ns + real'(fall_ns), outcome, name);
    read_views(closed, name);
    settle_view(outcome, closed, name);
    wait_views_done();
  endtask

  // Core resets alone with EDGE 1: nothing is judged while disarmed, the
  // trigger's level at arming closes nothing, and the first falling edge
  // after arming closes. The disarmed window is then measured.
  task automatic run_edge_core_reset();
    bit closed;
    int ignored_ns;
    int closing_ns;
    int middle_ns;

    feed_view(0, FEED_SPREAD);
    close_view(-1);
    ring_write(7'h07, 8'h01);
    ring_idle(CONFIG_IDLE);

    // core reset in mid-traffic, trigger high at arming
    feed_view(1, FEED_SPREAD);
    wait_cycles(200);
    core_reset_pulse();
    move_at(core_release_ns + DISARMED_EDGE_NS, EDGE_IGNORED, "rising edge while disarmed");
    move_at(core_release_ns + ARM_BOUND_NS, EDGE_CLOSES, "falling edge at the arming bound");
    read_views(closed, "falling edge at the arming bound");
    settle_view(EDGE_CLOSES, closed, "falling edge at the arming bound");
    ring_expect(7'h07, 8'h01, "TRIG_CTRL after a core reset");
    feed_view(2, FEED_SPREAD);
    trigger_to(1, 370, EDGE_IGNORED, "rising edge after the clear");
    trigger_to(0, 620, EDGE_CLOSES, "falling edge after the clear");

    // trigger low at arming
    wait_views_done();
    core_reset_pulse();
    read_views(closed, "trigger low at arming");
    settle_view(EDGE_IGNORED, closed, "trigger low at arming");
    feed_view(0, FEED_SPREAD);
    trigger_to(1, 50, EDGE_IGNORED, "rising edge after the clear");
    trigger_to(0, 930, EDGE_CLOSES, "falling edge after the clear");

    // Disarmed window, measured to 10 ns by the first fall that closes
    ignored_ns = int'(DISARMED_EDGE_NS);
    closing_ns = int'(ARM_BOUND_NS);
    trigger_to(1, 370, EDGE_IGNORED, "rising edge before a release trial");
    wait_views_done();
    core_release_trial(closing_ns, EDGE_CLOSES, closed);
    core_release_trial(ignored_ns, EDGE_IGNORED, closed);
    while (closing_ns - ignored_ns > 10) begin
      middle_ns = 10 * ((ignored_ns + closing_ns) / 20);
      core_release_trial(middle_ns, EDGE_EITHER, closed);
      if (closed)
        closing_ns = middle_ns;
      else
        ignored_ns = middle_ns;
    end
    note($sformatf("core reset alone: a fall %0d ns after the release is ignored, one %0d ns after it closes",
                   ignored_ns, closing_ns));

    feed_view(1, FEED_SPREAD);
    close_view(-1);
    wait_views_done();
    check_status();
  endtask

  // One core release with the ring reset held across it and the trigger
  // low. The trigger rises rise_ns after the release, and the ring reset
  // ends after the clear so that the counters can be read.
  task automatic held_release_trial(int rise_ns, int outcome, output bit closed);
    string name = $sformatf("rising edge %0d ns after a core release, ring reset held", rise_ns);
    wait_views_done();
    ring_reset_begin();
    core_reset_pulse();
    move_at(core_release_ns + real'(rise_ns), outcome, name);
    wait_ready_high(name, 4000);
    ring_reset_end();
    read_views(closed, name);
    settle_view(outcome, closed, name);
    trigger_to(0, 620, EDGE_IGNORED, "falling edge after a release trial");
  endtask

  // The ring reset held across core releases (design review, CH-3): views
  // close on rising edges, whatever the ring held before
  task automatic run_edge_ring_held();
    bit closed;
    int ignored_ns;
    int closing_ns;
    int middle_ns;

    feed_view(0, FEED_SPREAD);
    close_view(-1);
    ring_write(7'h07, 8'h01);
    ring_idle(CONFIG_IDLE);

    // trigger high at arming, then a fall and a rise during the clear
    feed_view(1, FEED_SPREAD);
    wait_cycles(200);
    ring_reset_begin();
    core_reset_pulse(1);
    move_at(core_release_ns + 200.0, EDGE_IGNORED, "falling edge, ring reset held");
    move_at(core_release_ns + 400.0, EDGE_CLOSES, "rising edge, ring reset held");
    wait_ready_high("core release with the ring reset held", 4000);
    wait_views_done();
    feed_view(2, FEED_SPREAD);
    trigger_to(0, 620, EDGE_IGNORED, "falling edge after the clear, ring reset held");
    trigger_to(1, 370, EDGE_CLOSES, "rising edge after the clear, ring reset held");
    trigger_to(0, 930, EDGE_IGNORED, "falling edge after the clear, ring reset held");

    // trigger low at arming, rising at the bound of eight core cycles
    wait_views_done();
    core_reset_pulse();
    move_at(core_release_ns + ARM_HELD_CYCLES * core_period, EDGE_CLOSES,
            "rising edge 8 core cycles after the release, ring reset held");
    wait_ready_high("core release with the ring reset held", 4000);
    wait_views_done();
    ring_reset_end();
    ring_idle(CONFIG_IDLE);
    check_status();
    ring_expect(7'h07, 8'h00, "TRIG_CTRL after the ring reset");
    trigger_to(0, 620, EDGE_IGNORED, "falling edge after the ring reset");

    // Armed point with the ring reset held, to one core cycle
    ignored_ns = 0;
    closing_ns = int'(ARM_HELD_CYCLES * core_period);
    held_release_trial(closing_ns, EDGE_CLOSES, closed);
    while (closing_ns - ignored_ns > 10) begin
      middle_ns = 10 * ((ignored_ns + closing_ns) / 20);
      held_release_trial(middle_ns, EDGE_EITHER, closed);
      if (closed)
        closing_ns = middle_ns;
      else
        ignored_ns = middle_ns;
    end
    if (ignored_ns == 0)
      note($sformatf("ring reset held: a rise %0d ns after the core release closes", closing_ns));
    else
      note($sformatf("ring reset held: a rise %0d ns after the core release is ignored, one %0d ns after it closes",
                     ignored_ns, closing_ns));

    ring_idle(CONFIG_IDLE);
    feed_view(0, FEED_SPREAD);
    close_view(-1);
    wait_views_done();
    check_status();
  endtask

  // Ring resets with EDGE 1: alone in mid-traffic, during an EDGE write,
  // released inside the disarmed window of a core reset on either side of
  // its release, and followed by an EDGE write before the core release
  task automatic run_edge_ring_reset();
    logic [7:0] data;
    bit         answered;
    bit         closed;

    feed_view(0, FEED_SPREAD);
    close_view(-1);
    ring_write(7'h07, 8'h01);
    ring_idle(CONFIG_IDLE);

    // The core copy keeps EDGE 1 and the configuration through the ring
    // reset, until the reload after the flush
    feed_view(1, FEED_SPREAD);
    wait_cycles(100);
    ring_reset_begin();
    cfg_module_id = case_module_id;
    cfg_k_init    = case_k_init;
    trigger_to(1, 370, EDGE_IGNORED, "rising edge inside a ring reset");
    trigger_to(0, 620, EDGE_CLOSES, "falling edge inside a ring reset");
    ring_reset_end();
    cfg_module_id = 0;
    cfg_k_init    = 2;
    ring_read(7'h07, data, answered);
    if (answered && data !== 8'h00)
      fail($sformatf("TRIG_CTRL read at the ring reset release gives %h", data));
    ring_expect(7'h07, 8'h00, "TRIG_CTRL after a ring reset");
    ring_idle(CONFIG_IDLE);
    feed_view(2, FEED_SPREAD);
    trigger_to(1, 370, EDGE_CLOSES, "rising edge after the reload");
    trigger_to(0, 620, EDGE_IGNORED, "falling edge after the reload");

    // ring reset while a write of EDGE 1 crosses to the core
    ring_write(7'h07, 8'h01);
    ring_reset_begin();
    repeat (3) @(posedge clk_ring);
    ring_reset_end();
    ring_idle(CONFIG_IDLE);
    ring_expect(7'h07, 8'h00, "TRIG_CTRL after a ring reset");
    feed_view(0, FEED_SPREAD);
    trigger_to(1, 50, EDGE_CLOSES, "rising edge after a reset during a write");
    trigger_to(0, 930, EDGE_IGNORED, "falling edge after a reset during a write");

    // Ring reset across the core release and released after it, the
    // trigger high through both. Its fall is judged under EDGE 0 or not at
    // all, and a rise at the bound from the ring release closes.
    ring_write(7'h07, 8'h01);
    ring_idle(CONFIG_IDLE);
    trigger_to(1, 370, EDGE_IGNORED, "rising edge with EDGE 1");
    wait_views_done();
    ring_reset_begin();
    core_reset_pulse();
    ring_reset_end();
    move_at(ring_release_ns + DISARMED_EDGE_NS, EDGE_IGNORED,
            "falling edge after the ring release");
    move_at(ring_release_ns + ARM_BOUND_NS, EDGE_CLOSES, "rising edge at the arming bound");
    read_views(closed, "rising edge at the arming bound");
    settle_view(EDGE_CLOSES, closed, "rising edge at the arming bound");
    trigger_to(0, 620, EDGE_IGNORED, "falling edge after the clear");

    // ring reset asserted after the core release and released inside the window
    ring_write(7'h07, 8'h01);
    ring_idle(CONFIG_IDLE);
    trigger_to(1, 370, EDGE_IGNORED, "rising edge with EDGE 1");
    wait_views_done();
    core_reset_pulse();
    ring_reset_begin();
    repeat (2) @(posedge clk_ring);
    ring_reset_end();
    if (ring_release_ns - core_release_ns > 150.0)
      fail($sformatf("ring reset released %0.1f ns after the core release",
                     ring_release_ns - core_release_ns));
    move_at(ring_release_ns + DISARMED_EDGE_NS, EDGE_IGNORED,
            "falling edge after the ring release");
    move_at(ring_release_ns + ARM_BOUND_NS, EDGE_CLOSES, "rising edge at the arming bound");
    read_views(closed, "rising edge at the arming bound");
    settle_view(EDGE_CLOSES, closed, "rising edge at the arming bound");

    // EDGE 1 written while the ring side flushes and the core is in reset.
    // It takes effect at the load after the flush, so a fall just after the
    // core release is judged under EDGE 0 or not at all.
    wait_views_done();
    ring_reset_begin();
    core_reset_begin();
    ring_reset_end();
    ring_idle(4);
    ring_write(7'h07, 8'h01);
    ring_expect(7'h07, 8'h01, "TRIG_CTRL written after the ring reset");
    wait_cycles(20);
    core_reset_end();
    move_at(core_release_ns + 60.0, EDGE_IGNORED, "falling edge before the load");
    move_at(core_release_ns + ARM_BOUND_NS + 60.0, EDGE_IGNORED, "rising edge after the load");
    move_at(core_release_ns + ARM_BOUND_NS + 260.0, EDGE_CLOSES, "falling edge after the load");
    read_views(closed, "falling edge after the load");
    settle_view(EDGE_CLOSES, closed, "falling edge after the load");

    feed_view(1, FEED_SPREAD);
    close_view(-1);
    wait_views_done();
    check_status();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  initial begin
    string case_name;

    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    run_name = test_name;

    case (test_name)
      "workload", "link_ready", "close_among_beats":
                                case_name = "workload";
      "beats":                  case_name = "beats";
      "packer":                 case_name = "packer";
      "core_reset", "link_reset", "ring_reset", "trigger", "ring", "random",
      "trigger_edge", "edge_write", "edge_core_reset", "edge_ring_held", "edge_ring_reset":
                                case_name = "basic";
      default: begin
        fail($sformatf("no run named '%s'", test_name));
        conclude();
      end
    endcase

    if ($test$plusargs("trigger_edge") &&
        (!$value$plusargs("trigger_edge=%d", trigger_edge) || trigger_edge < 0 ||
         trigger_edge > 1 || test_name != "workload")) begin
      fail("+trigger_edge takes 0 or 1, and the workload run alone");
      conclude();
    end

    // A shorter case for the slower timed netlist runs
    void'($value$plusargs("case=%s", case_name));
    watchdog_ns = (test_name == "workload" || test_name == "link_ready" ||
                   test_name == "close_among_beats" || test_name == "trigger_edge" ||
                   test_name.substr(0, 3) == "edge") ?
                  800000.0 : 600000.0;

    start_run(case_name, test_name == "trigger");
    case (test_name)
      "workload":   run_workload();
      "core_reset": run_core_reset();
      "link_reset": run_link_reset();
      "ring_reset": run_ring_reset();
      "trigger":    run_trigger();
      "link_ready": run_link_ready();
      "ring":       run_ring();
      "beats":      run_beats();
      "packer":     run_packer();
      "random":     run_random();
      "close_among_beats": run_close_among_beats();
      "trigger_edge":    run_trigger_edge();
      "edge_write":      run_edge_write();
      "edge_core_reset": run_edge_core_reset();
      "edge_ring_held":  run_edge_ring_held();
      "edge_ring_reset": run_edge_ring_reset();
      default: ;
    endcase
    finish_run();
  end

endmodule
