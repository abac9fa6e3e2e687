// ---------------------------------------------------------------------------
// common.f    RTL shared by both kits, in data-flow order
// ---------------------------------------------------------------------------
rtl/tfa_flush.sv
rtl/tfa_ingest.sv
rtl/tfa_crossbar.sv
rtl/tfa_bank.sv
rtl/tfa_view_ctrl.sv
rtl/tfa_drain.sv
rtl/tfa_predictor.sv
rtl/tfa_coder_lane.sv
rtl/tfa_coder.sv
rtl/tfa_packer.sv
rtl/tfa_framer.sv
rtl/tfa_link_fifo.sv
rtl/tfa_ring_stop.sv
rtl/tfa_registers.sv
rtl/tfa.sv
