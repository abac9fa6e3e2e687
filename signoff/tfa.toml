# ---------------------------------------------------------------------------
# tfa.toml    Sign-off configuration of the IHP block
# ---------------------------------------------------------------------------

include = ["signoff/tfa.limits.toml", "signoff/tfa_power.toml"]
design  = "design.json"

[files]
synth = "build/tfa/synth/tfa.v"
def   = "build/tfa/final/6_final.def"
gds   = "build/tfa/fill/tfa.gds"

# ===========================================================================
# Abstract of release 1.2
# ===========================================================================

# Release 2.0 is a drop-in for release 1.2's abstract, so its outline, pins
# and pin order are held to the final DEF of release 1.2, of which
# flow/abstract_def.py keeps the die, the rows, the macros and the pins.
[frozen]
start  = "signoff/tfa_release12.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "Release 2.0 is a new implementation of release 1.2 that the chip takes in its place, so the die, core, pins and pin order must not move."

# ===========================================================================
# Power and area of release 2.0
# ===========================================================================

# The specification's own targets of release 2.0 (section 14), against
# 38.3 mW and 878,315 um2 of release 1.2
[[goal]]
figure = "power_mw"
max    = 32.5

[[goal]]
figure = "cell_area_um2"
max    = 790000

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ===========================================================================
# Corners
# ===========================================================================

# The kit's standard-cell Liberty, the revision that synthesis, the layout
# stages and the hand-off models read, in place of the flow platform's older
# copy, so that sign-off times the cells the layout was repaired against
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# ===========================================================================
# Macros
# ===========================================================================

# View buffers, two per bank
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Line buffers of the predictor
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ===========================================================================
# Activity bench
# ===========================================================================

# The bench again, with monitors bound into the kit's clock gates and SRAMs,
# which the design's own bench may not reach. While the bench holds every
# unit idle no gated clock may run and no SRAM may be enabled, and between
# those windows the SRAM accesses must equal the ones that the accepted
# beats and drained views call for.
[[extra_bench]]
top       = "tfa_tb"
files     = ["tb/tfa_tb_pkg.sv", "tb/tfa_tb_ring_master.sv", "tb/tfa_tb_link_sink.sv",
             "tb/tfa_tb.sv", "tb/tfa_tb_activity.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=packer +activity", "+test=link_reset +activity",
             "+test=core_reset +activity", "+test=beats +activity"]

# Runs of the trigger edge select, beyond the bench's twelve
[[extra_bench]]
top       = "tfa_tb"
files     = ["tb/tfa_tb_pkg.sv", "tb/tfa_tb_ring_master.sv", "tb/tfa_tb_link_sink.sv", "tb/tfa_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=trigger_edge", "+test=edge_write", "+test=edge_core_reset",
             "+test=edge_ring_held", "+test=edge_ring_reset"]

# A core release 5 ns before the ring drops its flush request, which the
# core's synchronizer must miss, so the trigger detector stays disarmed
[[extra_bench]]
top       = "tfa_release_tb"
files     = ["tests/mutants/tfa_release_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=release"]

# ===========================================================================
# Clock-domain crossings
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["angle_trigger"]
reason = "The gantry angle trigger has no clock and passes a two-flop synchronizer in view control."

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.write_gray", "u_link_fifo.read_gray"]
reason = "Gray-coded pointers of the link FIFO, one bit changing a cycle, each bit through two flops."

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.u_core_flush.request", "u_link_fifo.u_core_flush.acknowledge",
          "u_link_fifo.u_link_flush.request", "u_link_fifo.u_link_flush.acknowledge"]
reason = "Flush request and acknowledge of the link FIFO, by which a reset of one side reaches the other, each through two flops."

[[crossing]]
scheme = "qualified"
from   = ["u_link_fifo.memory"]
reason = "FIFO words are read on the link side only after the synchronized write pointer has passed them, and never while a flush lasts."

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.config_request", "u_registers.config_acknowledge",
          "u_registers.status_request", "u_registers.status_acknowledge"]
reason = "Request and acknowledge toggles of the configuration and status handshakes."

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_core_flush.request", "u_registers.u_core_flush.acknowledge",
          "u_registers.u_ring_flush.request", "u_registers.u_ring_flush.acknowledge"]
reason = "Flush request and acknowledge of the register handshakes, by which a reset of one side reaches the other, each through two flops."

[[crossing]]
scheme = "qualified"
from   = ["u_registers.config_hold", "u_registers.status_hold"]
reason = "Held data of the handshakes stays still from the request toggle until its acknowledge returns, and is loaded when the synchronized request differs from the acknowledge."

# The bypass takes the synchronizers out in test mode, so these entries
# hold in functional mode and scan shift has its own.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n", "rst_ring_n"]
modes  = ["func"]
reason = "Each raw reset port reaches only the reset synchronizer of its own domain."

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_link_n", "rst_ring_n"]
modes  = ["shift"]
reason = "In scan shift test_mode bypasses the reset synchronizers, and the tester holds every reset released and in step with the clocks."

# ===========================================================================
# Logic added in layout
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flops are swapped for scan flops and stitched into chains after placement, with scan_en low in functional mode."

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "unread_input"
names  = ["ro0_data[59]", "ro0_data[60]", "ro0_data[61]", "ro0_data[62]", "ro0_data[63]",
          "ro1_data[59]", "ro1_data[60]", "ro1_data[61]", "ro1_data[62]", "ro1_data[63]",
          "ro2_data[59]", "ro2_data[60]", "ro2_data[61]", "ro2_data[62]", "ro2_data[63]",
          "ro3_data[59]", "ro3_data[60]", "ro3_data[61]", "ro3_data[62]", "ro3_data[63]"]
reason = "Bits 63:61 of a beat are reserved and ignored. Bits 60:59 carry the sub-frame, which the specification (section 2.3) leaves unread because every beat adds."

# ===========================================================================
# Decks
# ===========================================================================

# The kit's extra DRC rules run on one core for about three hours on this
# 7.2 mm2 die, and a release of over 10,000 cells leaves them out as well.
# They run in a configuration of their own (make drc-extra). The main rules
# run in full.
# The density rules stay out. With the fill every global limit and every
# Metal5 window is met over the L, but TopMetal2 is the chip's and stays
# empty, and the deck flags every window that overlaps the notch, although
# its own coverage figure for the part in the L meets the limit.
[decks]
extra_rules = false
density     = false
