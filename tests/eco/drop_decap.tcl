# ---------------------------------------------------------------------------
# drop_decap.tcl    ECO script of the compare fault
# ---------------------------------------------------------------------------

# The ECO compare must name each of these: a decap cell taken out, the core
# clock's setup uncertainty 5 ps above the 300 ps of the constraints, and a
# Metal2 obstruction over the pins and wires of a logic cell
set decap [$block findInst DECAP_0]
if {$decap eq "NULL"} {
    error "the final database has no DECAP_0"
}
puts "fault: removing [$decap getName] ([[$decap getMaster] getName])"
odb::dbInst_destroy $decap

set_mode func
set_clock_uncertainty -setup 0.305 [get_clocks clk_core]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*_1 $master] && ![string match sg13g2_fill_* $master]
        && [llength [$inst getITerms]] > 4} {
        break
    }
}
set box [$inst getBBox]
puts "fault: Metal2 obstruction over [$inst getName] ($master)"
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
