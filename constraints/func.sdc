# ---------------------------------------------------------------------------
# func.sdc    Functional-mode constraints of the tfa block
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk_core -period 10.000 [get_ports clk_core]
create_clock -name clk_link -period 12.800 [get_ports clk_link]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]

set_clock_uncertainty -setup 0.300 [get_clocks clk_core]
set_clock_uncertainty -setup 0.384 [get_clocks clk_link]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_link clk_ring}]

# ===========================================================================
# Mode
# ===========================================================================

# Functional operation: scan shift is off, and test_mode leaves the reset
# synchronizers and the SRAMs in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The scan inputs are held low outside shift, so the chains carry nothing
# into the functional paths.
set_case_analysis 0 [get_ports scan_in*]

# The scan outputs follow the last flop of each chain, which means nothing
# outside shift. They keep a loose bound of half the shift period in place
# of a port budget.
set_max_delay 20.000 -to [get_ports scan_out*]

# ===========================================================================
# Variation and electrical limits
# ===========================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Fanout as the kit allows, on clocks too. Slew and capacitance keep the
# libraries' own limits (0.595 ns at the SRAM inputs).
set_max_fanout 8 [current_design]

# Drivers and loads at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl

# ===========================================================================
# clk_core: readout ports, reset and gantry trigger
# ===========================================================================

set core_outside    [at_mean_arrival clk_core]
set readout_inputs  [get_ports {ro*_valid ro*_data*}]
set readout_outputs [get_ports ro*_ready]

set_input_delay  {*}$core_outside -max 4.500 $readout_inputs
set_input_delay  {*}$core_outside -min 0.000 $readout_inputs
set_output_delay {*}$core_outside -max 4.500 $readout_outputs
set_output_delay {*}$core_outside -min 0.000 $readout_outputs

# The raw reset reaches only its own synchronizer, whose flops it clears
# asynchronously. Its release may meet any clock edge, which the two stages
# resolve, so it is bounded to one core period without a removal check.
set core_reset_stages [get_pins u_core_reset.u_stage*/RESET_B]
set_max_delay 10.000 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_stages
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_stages

# The gantry angle trigger is asynchronous. Bound it to one core period up
# to the first stage of its synchronizer, with no hold check.
set trigger_stage [get_pins u_view_ctrl.u_trigger_sync.u_stage1/D]
set_max_delay 10.000 -ignore_clock_latency -from [get_ports angle_trigger] -to $trigger_stage
set_false_path -hold -from [get_ports angle_trigger] -to $trigger_stage

# ===========================================================================
# clk_link: link port and reset
# ===========================================================================

set link_outside [at_mean_arrival clk_link]
set link_inputs  [get_ports link_ready]
set link_outputs [get_ports {link_valid link_first link_last link_data*}]

set_input_delay  {*}$link_outside -max 4.500 $link_inputs
set_input_delay  {*}$link_outside -min 0.000 $link_inputs
set_output_delay {*}$link_outside -max 4.500 $link_outputs
set_output_delay {*}$link_outside -min 0.000 $link_outputs

# The raw reset reaches only its own synchronizer. Bounded as the core
# reset is.
set link_reset_stages [get_pins u_link_reset.u_stage*/RESET_B]
set_max_delay 10.000 -ignore_clock_latency -from [get_ports rst_link_n] -to $link_reset_stages
set_false_path -hold -from [get_ports rst_link_n] -to $link_reset_stages

# ===========================================================================
# clk_ring: ring port and reset
# ===========================================================================

set ring_outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_data* ring_in_frame}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame}]

set_input_delay  {*}$ring_outside -max 20.000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.000  $ring_inputs
set_output_delay {*}$ring_outside -max 20.000 $ring_outputs
set_output_delay {*}$ring_outside -min 0.000  $ring_outputs

# The raw reset reaches only its own synchronizer. Bounded as the core
# reset is.
set ring_reset_stages [get_pins u_ring_reset.u_stage*/RESET_B]
set_max_delay 10.000 -ignore_clock_latency -from [get_ports rst_ring_n] -to $ring_reset_stages
set_false_path -hold -from [get_ports rst_ring_n] -to $ring_reset_stages

# ===========================================================================
# Crossings between clk_core and clk_link: link FIFO
# ===========================================================================

# The three clocks are asynchronous. Every crossing below ends on a
# synchronizer or on data that one holds still, so each is bounded to one
# core period, the shortest in the block, and has no hold check. The bound
# keeps the bits of a Gray pointer less than one source cycle apart.

# Write pointer into the link side, Gray coded, so that under the bound
# the link side sees at most one step in flight
set write_gray      [get_cells u_link_fifo.write_gray*]
set write_gray_sync [get_pins u_link_fifo.g_write_gray_sync*.u_stage1/D]
set_max_delay 10.000 -ignore_clock_latency -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync

# Read pointer into the core side, Gray coded in the same way
set read_gray      [get_cells u_link_fifo.read_gray*]
set read_gray_sync [get_pins u_link_fifo.g_read_gray_sync*.u_stage1/D]
set_max_delay 10.000 -ignore_clock_latency -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync

# FIFO words, read on the link side only after the synchronized write
# pointer has passed them, two link cycles after they were written
set fifo_memory [get_cells u_link_fifo.memory*]
set link_stage  [get_cells {u_link_fifo.link_data* u_link_fifo.link_first* u_link_fifo.link_last*}]
set_max_delay 10.000 -ignore_clock_latency -from $fifo_memory -to $link_stage
set_false_path -hold -from $fifo_memory -to $link_stage

# Flush handshake, request and acknowledge of each side into two flops on
# the other side
set fifo_flush_flags [get_cells {u_link_fifo.u_*_flush.request* u_link_fifo.u_*_flush.acknowledge*}]
set fifo_flush_sync  [get_pins u_link_fifo.u_*_flush.u_*_sync.u_stage1/D]
set_max_delay 10.000 -ignore_clock_latency -from $fifo_flush_flags -to $fifo_flush_sync
set_false_path -hold -from $fifo_flush_flags -to $fifo_flush_sync

# ===========================================================================
# Crossings between clk_core and clk_ring: register handshakes
# ===========================================================================

# Configuration request toggle, ring to core, into two flops
set config_request      [get_cells u_registers.config_request*]
set config_request_sync [get_pins u_registers.u_config_request_sync.u_stage1/D]
set_max_delay 10.000 -ignore_clock_latency -from $config_request -to $config_request_sync
set_false_path -hold -from $config_request -to $config_request_sync

# Configuration acknowledge toggle, core to ring, into two flops
set config_acknowledge      [get_cells u_registers.config_acknowledge*]
set config_acknowledge_sync [get_pins u_registers.u_config_acknowledge_sync.u_stage1/D]
set_max_delay 10.000 -ignore_clock_latency -from $config_acknowledge -to $config_acknowledge_sync
set_false_path -hold -from $config_acknowledge -to $config_acknowledge_sync

# Held configuration, still from the request toggle until the acknowledge
# returns, and loaded on the core side two cycles after the request
set config_hold [get_cells u_registers.config_hold*]
set core_copy   [get_cells {u_registers.cfg_module_id* u_registers.cfg_k_init* u_registers.cfg_trigger_edge*}]
set_max_delay 10.000 -ignore_clock_latency -from $config_hold -to $core_copy
set_false_path -hold -from $config_hold -to $core_copy

# Status request toggle, core to ring, into two flops
set status_request      [get_cells u_registers.status_request*]
set status_request_sync [get_pins u_registers.u_status_request_sync.u_stage1/D]
set_max_delay 10.000 -ignore_clock_latency -from $status_request -to $status_request_sync
set_false_path -hold -from $status_request -to $status_request_sync

# Status acknowledge toggle, ring to core, into two flops
set status_acknowledge      [get_cells u_registers.status_acknowledge*]
set status_acknowledge_sync [get_pins u_registers.u_status_acknowledge_sync.u_stage1/D]
set_max_delay 10.000 -ignore_clock_latency -from $status_acknowledge -to $status_acknowledge_sync
set_false_path -hold -from $status_acknowledge -to $status_acknowledge_sync

# Held status counters, loaded into the ring-side snapshots two ring
# cycles after the request
set status_hold      [get_cells u_registers.status_hold*]
set status_snapshots [get_cells {u_registers.views_snapshot* u_registers.late_snapshot* u_registers.lost_snapshot*}]
set_max_delay 10.000 -ignore_clock_latency -from $status_hold -to $status_snapshots
set_false_path -hold -from $status_hold -to $status_snapshots

# Flush handshake of both register crossings, request and acknowledge of
# each side into two flops on the other side
set register_flush_flags [get_cells {u_registers.u_*_flush.request* u_registers.u_*_flush.acknowledge*}]
set register_flush_sync  [get_pins u_registers.u_*_flush.u_*_sync.u_stage1/D]
set_max_delay 10.000 -ignore_clock_latency -from $register_flush_flags -to $register_flush_sync
set_false_path -hold -from $register_flush_flags -to $register_flush_sync
