# ---------------------------------------------------------------------------
# shift.sdc    Scan-shift constraints of the tfa block
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

# The tester drives every clock port at 25 MHz.
create_clock -name clk_core -period 40.000 [get_ports clk_core]
create_clock -name clk_link -period 40.000 [get_ports clk_link]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]

set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_link clk_ring}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_link clk_ring}]

# ===========================================================================
# Mode
# ===========================================================================

# Scan shift: every flop takes its scan input, the clock gates are open,
# the resets bypass their synchronizers and the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# clk_core: readout ports, reset, trigger and chains 0 to 5
# ===========================================================================

# The tester drives the reset and the trigger in step with the clock, and
# the reset reaches the flops directly through the synchronizer bypass.
set core_outside [at_mean_arrival clk_core]
set core_inputs  [get_ports {ro*_valid ro*_data* rst_core_n angle_trigger scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {ro*_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_outside -max 20.000 $core_inputs
set_input_delay  {*}$core_outside -min 0.000  $core_inputs
set_output_delay {*}$core_outside -max 20.000 $core_outputs
set_output_delay {*}$core_outside -min 0.000  $core_outputs

# ===========================================================================
# clk_link: link port, reset and chain 6
# ===========================================================================

set link_outside [at_mean_arrival clk_link]
set link_inputs  [get_ports {link_ready rst_link_n scan_in[6]}]
set link_outputs [get_ports {link_valid link_first link_last link_data* scan_out[6]}]

set_input_delay  {*}$link_outside -max 20.000 $link_inputs
set_input_delay  {*}$link_outside -min 0.000  $link_inputs
set_output_delay {*}$link_outside -max 20.000 $link_outputs
set_output_delay {*}$link_outside -min 0.000  $link_outputs

# ===========================================================================
# clk_ring: ring port, reset and chain 7
# ===========================================================================

set ring_outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_data* ring_in_frame rst_ring_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame scan_out[7]}]

set_input_delay  {*}$ring_outside -max 20.000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.000  $ring_inputs
set_output_delay {*}$ring_outside -max 20.000 $ring_outputs
set_output_delay {*}$ring_outside -min 0.000  $ring_outputs

# ===========================================================================
# Crossings between clk_core and clk_link: link FIFO
# ===========================================================================

# No chain crosses a domain. The functional crossings carry nothing in
# shift, since every flop takes its scan input, so they keep their bounds
# of functional mode (one core period, no hold check) rather than being
# timed between trees that are not balanced to each other.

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

# FIFO words into the link output stage, read only after the synchronized
# write pointer has passed them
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

# Held configuration into the core copy, still until acknowledged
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

# Held status counters into the ring-side snapshots, still until
# acknowledged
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
