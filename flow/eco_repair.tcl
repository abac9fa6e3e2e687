# ---------------------------------------------------------------------------
# eco_repair.tcl    ECO script: repair of slew, load and timing
# ---------------------------------------------------------------------------

# Sourced by the ECO stage inside its incremental global route. Cells are
# resized and buffers added in place, and the stage legalizes and routes them.
set hold_margin 0.1
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}

repair_design
repair_timing -setup {*}$repair_tool_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_tool_options
