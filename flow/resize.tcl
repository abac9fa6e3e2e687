# ---------------------------------------------------------------------------
# resize.tcl    Downsizing of the routed layout on paths with slack
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out_dir $build_dir/resize
file mkdir $out_dir

# ===========================================================================
# Design, modes and corners
# ===========================================================================

set fast_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit_dir/sg13g2_sram/lib/${view_buffer}_fast_1p32V_m55C.lib \
                    $kit_dir/sg13g2_sram/lib/${line_buffer}_fast_1p32V_m55C.lib]

set shift_sdc $root_dir/constraints/shift.sdc

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $build_dir/route/5_route.odb

set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    read_sdc -mode $mode $sdc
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
set dbu   [$block getDefUnits]

# ===========================================================================
# Parasitics with the fill's load
# ===========================================================================

# The routed wires are extracted as in the finish stage (slow corner 12% up,
# fast corner 12% down), and the slow corner's wire capacitance is raised
# once more by the fill estimate, so that the cells give back only slack
# that the fill of the GDS leaves
set rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $out_dir/5_route.spef

set nominal [read [open $out_dir/5_route.spef]]
foreach {corner scale} [list slow [expr {1.12 * $fill_wire_scale}] fast 0.88] {
    set spef [open $out_dir/5_route_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $spef
    read_spef -name $corner $out_dir/5_route_$corner.spef
}
unset nominal
foreach corner {{} _slow _fast} {
    file delete $out_dir/5_route$corner.spef
}

foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
}
set_mode func

# ===========================================================================
# Procedures
# ===========================================================================

proc cell_area {block} {
    set dbu  [$block getDefUnits]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[cell_class $inst] ni {macro fill decap}} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

proc worst_slacks {} {
    list [sta::worst_slack -max -scene func_slow] [sta::worst_slack -min -scene func_fast] \
         [sta::worst_slack -min -scene shift_fast]
}

proc violation_count {file} {
    if {![file exists $file]} {
        return 0
    }
    llength [regexp -all -inline -line {^\s*violation type:} [read [open $file]]]
}

# ===========================================================================
# Downsizing
# ===========================================================================

set area_before   [cell_area $block]
set slacks_before [worst_slacks]
set cells_before  {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Sizing may not pick a cell of more area, so that nearly every change fits
# the site of the cell it replaces
global_route -start_incremental
set_opt_config -limit_sizing_area 1.0
repair_timing -recover_power 100 -setup_margin $resize_setup_margin {*}$repair_tool_options
reset_opt_config -limit_sizing_area

# New and wider cells take the room of the decap cells that they overlap,
# and only they are legalized
set decaps {}
foreach inst [$block getInsts] {
    if {[cell_class $inst] eq "decap"} {
        set box [$inst getBBox]
        dict lappend decaps [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set changed [dict create]
set decaps_removed 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $cells_before $name]} {
        set old_master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
        if {$old_master eq $master} {
            continue
        }
        dict set changed $name 1
        if {[$master getWidth] <= [$old_master getWidth]} {
            continue
        }
    } else {
        dict set changed $name 1
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $decaps [$box yMin]]} {
        continue
    }
    set kept {}
    foreach decap [dict get $decaps [$box yMin]] {
        lassign $decap x1 x2 other
        if {$x1 < [$box xMax] && $x2 > [$box xMin]} {
            odb::dbInst_destroy $other
            incr decaps_removed
        } else {
            lappend kept $decap
        }
    }
    dict set decaps [$box yMin] $kept
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets of changed or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name]
        ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
repair_census resize/downsize

set slacks_after [worst_slacks]
set area_after   [cell_area $block]

# ===========================================================================
# Detailed route of the touched nets
# ===========================================================================

if {[info exists ::env(DETAIL_ROUTE_THREADS)]} {
    set_thread_count $::env(DETAIL_ROUTE_THREADS)
}
set route_args [list -output_drc $out_dir/drc.rpt -bottom_routing_layer Metal1 \
                    -top_routing_layer $top_signal_layer -verbose 1 {*}$route_tool_options]
detailed_route {*}$route_args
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

# ===========================================================================
# Reports
# ===========================================================================

set resized 0
set added   0
set swaps   [dict create]
foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[dict exists $cells_before $name]} {
        incr resized
        dict incr swaps "[lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]"
    } else {
        incr added
        dict incr swaps "(new) [[$inst getMaster] getName]"
    }
}
set antennas  [check_antennas -report_file $out_dir/antenna.rpt]
set faults    [check_wiring]
set drc_count [violation_count $out_dir/drc.rpt]

set report [open $out_dir/resize.rpt w]
puts $report [format "%-34s %10d"       "cells resized" $resized]
puts $report [format "%-34s %10d"       "cells added" $added]
puts $report [format "%-34s %10d"       "decap cells removed" $decaps_removed]
puts $report [format "%-34s %10d"       "nets routed again" [dict size $touched]]
puts $report [format "%-34s %10.0f um2" "cell area before" $area_before]
puts $report [format "%-34s %10.0f um2" "cell area after" $area_after]
puts $report ""
puts $report [format "%-34s %10s %10s" "worst slack (ns)" before after]
foreach label [list "setup func slow, wires x$fill_wire_scale" "hold func fast" "hold shift fast"] \
        before $slacks_before after $slacks_after {
    puts $report [format "%-34s %10.3f %10.3f" $label $before $after]
}
puts $report ""
puts $report [format "%-34s %10d" "router violations" $drc_count]
puts $report [format "%-34s %10d" "antenna violations" $antennas]
puts $report [format "%-34s %10d" "wiring faults" $faults]
puts $report ""
puts $report [format "%-18s %-18s %8s" from to cells]
foreach {swap count} [lsort -stride 2 -index 1 -integer -decreasing $swaps] {
    puts $report [format "%-18s %-18s %8d" {*}$swap $count]
}
close $report
puts [read [open $out_dir/resize.rpt]]

# ===========================================================================
# Results
# ===========================================================================

write_db  $out_dir/5_resize.odb
write_def $out_dir/5_resize.def
