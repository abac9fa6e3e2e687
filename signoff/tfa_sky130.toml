# ---------------------------------------------------------------------------
# tfa_sky130.toml    Sign-off configuration of the sky130 reference netlist
# ---------------------------------------------------------------------------

# The reference is synthesized and never laid out. The checks of the function
# group and the size check apply to it, and the gate simulation covers the
# synthesized netlist alone. Every other check needs a routed database.

include = "signoff/tfa_sky130.limits.toml"
design  = "designs/tfa_sky130.json"

[files]
synth = "build/tfa_sky130/synth/tfa.v"

# View buffers, two per wrapper
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Line buffers, two per wrapper
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Runs of the trigger edge select, beyond the bench's twelve
[[extra_bench]]
top       = "tfa_tb"
files     = ["tb/tfa_tb_pkg.sv", "tb/tfa_tb_ring_master.sv", "tb/tfa_tb_link_sink.sv", "tb/tfa_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=trigger_edge", "+test=edge_write", "+test=edge_core_reset",
             "+test=edge_ring_held", "+test=edge_ring_reset"]
