// ---------------------------------------------------------------------------
// stream.f    Testbench and link word dump, without the netlist
// ---------------------------------------------------------------------------
tb/tfa_tb_pkg.sv
tb/tfa_tb_ring_master.sv
tb/tfa_tb_link_sink.sv
tb/tfa_tb.sv
tests/stream/tfa_stream_dump.sv
