# ---------------------------------------------------------------------------
# reset_pair.sdc    Clocks and mode of the reset check netlists
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 10.000 [get_ports clk_core]
create_clock -name clk_link -period 12.800 [get_ports clk_link]

# Functional operation: scan shift is off and the reset synchronizers are
# in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
