# ---------------------------------------------------------------------------
# route.tcl    Global route, antenna repair and detailed route
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out_dir $build_dir/route
file mkdir $out_dir

# ===========================================================================
# Design, modes and corners
# ===========================================================================

set fast_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit_dir/sg13g2_sram/lib/${view_buffer}_fast_1p32V_m55C.lib \
                    $kit_dir/sg13g2_sram/lib/${line_buffer}_fast_1p32V_m55C.lib]

set shift_sdc $root_dir/constraints/shift.sdc

# Functional and shift mode, each at the slow and the fast corner
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $build_dir/cts/4_cts.odb

set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
if {[llength $opt_tool_options]} {
    set_opt_config {*}$opt_tool_options
}

set block [ord::get_db_block]

# ===========================================================================
# Procedures
# ===========================================================================

# Worst and total negative slack of every path group in one scene
proc group_slacks {delay scene} {
    sta::with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1000000
    }
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {group (\S+)$} $line -> group]} {
            dict set slacks $group {{} 0.0}
        } elseif {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
            lassign [dict get $slacks $group] worst total
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
            dict set slacks $group [list $worst $total]
        }
    }
    return $slacks
}

proc violation_count {file} {
    if {![file exists $file]} {
        return 0
    }
    llength [regexp -all -inline -line {^\s*violation type:} [read [open $file]]]
}

proc write_timing {file} {
    set report [open $file w]
    puts $report [format "%-14s %-12s %-6s %10s %12s" "path group" scene check "WNS (ns)" "TNS (ns)"]
    foreach {scene delay check} {func_slow max setup func_fast min hold shift_slow max setup shift_fast min hold} {
        dict for {group slack} [group_slacks $delay $scene] {
            lassign $slack worst total
            puts $report [format "%-14s %-12s %-6s %10.3f %12.3f" $group $scene $check $worst $total]
        }
    }
    close $report
    puts [read [open $file]]
}

# ===========================================================================
# Global route
# ===========================================================================

# Metal2 and Metal3 are kept lighter than the upper layers, because crowding
# them slows detailed routing. The tracks on Metal1 to Metal5 were laid at
# the cells' pitch in the floorplan. With 0.65 on Metal2 and 0.5 on Metal3,
# 305 gcell edges went over their reduced capacity, most of them vertical
# where the nets into the upper arm pass between banks 0 and 1. At 0.4 and
# 0.3 five remain, and every one still has free tracks.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair against the routed estimates, then the routes of what changed
global_route -start_incremental

# scan_en, test_mode and scan_in are constant in both modes, which would
# leave their long nets unrepaired, so their case analysis is lifted for
# this repair.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
}
repair_limits {func shift}
repair_census route/repair_design
set_mode func
set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]
set_mode shift
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_mode func
repair_timing -setup -setup_margin 0.1
repair_census route/repair_setup
repair_timing -hold -hold_margin 0.1
repair_census route/repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ===========================================================================
# Antennas
# ===========================================================================

repair_antennas sg13g2_antennanp -ratio_margin 20
repair_census route/antennas
check_placement
estimate_parasitics -global_routing

write_timing $out_dir/global_route.rpt
report_wire_length -summary -global_route > $out_dir/global_wire.rpt
write_db $out_dir/5_1_grt.odb

# Detailed routing starts only from a route that is close to timing. The
# global route itself has already stopped on any overflow.
set setup_floor -0.1
set worst_setup [sta::worst_slack -max]
if {$worst_setup < $setup_floor} {
    error [format "setup slack %.3f ns at global route is below %.3f ns" $worst_setup $setup_floor]
}

# ===========================================================================
# Decap cells
# ===========================================================================

# Decap cells take the free row space ahead of detailed routing, which then
# keeps Metal1 spacing to their supply pins (after routing they break M1.b).
# They bring the block's Activ and GatPoly density up, since the fill of the
# GDS may not overlap a cell. Two sites stay free at each end of a gap, for
# the diodes of a later antenna repair and the pin access of the cells.
set decap_cells  {sg13g2_decap_8 sg13g2_decap_4}
set decap_margin 2

set dbu        [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied   [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

set decap_masters {}
foreach name $decap_cells {
    lappend decap_masters [[ord::get_db] findMaster $name]
}

set decap_count 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y       [$row_box yMin]
    set spans   {}
    if {[dict exists $occupied $y]} {
        set spans [dict get $occupied $y]
    }
    foreach macro $macro_boxes {
        if {[$macro yMin] < [$row_box yMax] && [$macro yMax] > $y} {
            lappend spans [list [$macro xMin] [$macro xMax]]
        }
    }
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set x [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        set left  [expr {min(max($left, [$row_box xMin]), [$row_box xMax])}]
        set start [expr {$x + $decap_margin * $site_width}]
        set end   [expr {$left - $decap_margin * $site_width}]
        foreach master $decap_masters {
            set width [$master getWidth]
            while {$start + $width <= $end} {
                set inst [odb::dbInst_create $block $master DECAP_$decap_count]
                $inst setOrient [$row getOrient]
                $inst setLocation $start $y
                $inst setPlacementStatus PLACED
                incr decap_count
                set start [expr {$start + $width}]
            }
        }
        set x [expr {max($x, $right)}]
    }
}
puts [format "decap cells inserted: %d" $decap_count]
check_placement

# ===========================================================================
# Detailed route
# ===========================================================================

# Eight threads for this step alone when the machine has them free
if {[info exists ::env(DETAIL_ROUTE_THREADS)]} {
    set_thread_count $::env(DETAIL_ROUTE_THREADS)
}
# The tool layer can bound the time of a call, so that a route that does not
# close ends with its violations reported rather than running on
set route_args [list -output_drc $out_dir/drc.rpt -bottom_routing_layer Metal1 \
                    -top_routing_layer $top_signal_layer -verbose 1 {*}$route_tool_options]
detailed_route {*}$route_args

# The router cures antennas only on a route that it has closed. A call that
# leaves a few violations goes on from its wires, and the diodes of a later
# repair need routing too. Many left mean a route that does not close.
for {set round 0} {$round < 3} {incr round} {
    set drc_count [violation_count $out_dir/drc.rpt]
    set antennas  [check_antennas]
    if {($drc_count == 0 && $antennas == 0) || $drc_count > 50} {
        break
    }
    if {$drc_count == 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 20
    }
    detailed_route {*}$route_args
}
repair_census route/detailed_route

# ===========================================================================
# Reports
# ===========================================================================

set antennas  [check_antennas -report_file $out_dir/antenna.rpt]
set faults    [check_wiring]
set drc_count [violation_count $out_dir/drc.rpt]

set report [open $out_dir/route.rpt w]
puts $report [format "%-24s %8d" "router violations" $drc_count]
puts $report [format "%-24s %8d" "antenna violations" $antennas]
puts $report [format "%-24s %8d" "wiring faults" $faults]
close $report
puts [read [open $out_dir/route.rpt]]
report_wire_length -summary -detailed_route > $out_dir/wire.rpt

# ===========================================================================
# Results
# ===========================================================================

write_db  $out_dir/5_route.odb
write_def $out_dir/5_route.def
