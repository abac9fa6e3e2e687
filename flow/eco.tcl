# ---------------------------------------------------------------------------
# eco.tcl    ECO round on the final database, compared with it
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set final_dir $build_dir/final
set out_dir   $final_dir/eco
if {[info exists ::env(ECO_OUT)]} {
    set out_dir $::env(ECO_OUT)
}
file mkdir $out_dir

# The edits come from the script that ECO_SCRIPT names. A round without one
# must give back the final database, and any difference fails it; a round
# with one reports the differences. ECO_CHECK (same or report) overrides.
set eco_script ""
if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
    set eco_script [file normalize $::env(ECO_SCRIPT)]
}
set eco_check [expr {$eco_script eq "" ? "same" : "report"}]
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) ne ""} {
    set eco_check $::env(ECO_CHECK)
}
if {$eco_check ni {same report}} {
    error "ECO_CHECK is $eco_check, not same or report"
}

set slack_tolerance 0.001
set fill_cells      {sg13g2_fill_2 sg13g2_fill_1}
set decap_cells     {sg13g2_decap_8 sg13g2_decap_4}
set fill_pattern    sg13g2_fill_*
set decap_pattern   sg13g2_decap_*

# ===========================================================================
# Design, modes and corners
# ===========================================================================

set fast_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit_dir/sg13g2_sram/lib/${view_buffer}_fast_1p32V_m55C.lib \
                    $kit_dir/sg13g2_sram/lib/${line_buffer}_fast_1p32V_m55C.lib]

set shift_sdc $root_dir/constraints/shift.sdc
if {[info exists ::env(TFA_SHIFT_SDC)]} {
    set shift_sdc $::env(TFA_SHIFT_SDC)
}

# Functional and shift mode, each at the slow and the fast corner. The
# final database is timed on the parasitics that the finish stage extracted
# from it, because an extraction here would drop the router's patches ahead
# of the edits.
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $final_dir/6_final.odb

set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

read_spef -name slow $final_dir/6_final_slow.spef
read_spef -name fast $final_dir/6_final_fast.spef
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
}
set_mode func

set block [ord::get_db_block]

# ===========================================================================
# Procedures
# ===========================================================================

# Master, place, orientation, status and source of every instance, and the
# pins of every net
proc layout_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}

# Worst and total negative slack of every path group in one scene
proc group_slacks {delay scene} {
    sta::with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1000000 -digits 4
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

# WNS and TNS by path group, scene and check
proc timing_table {} {
    set table {}
    foreach {scene delay check} {func_slow max setup func_fast max setup func_slow min hold func_fast min hold
                                 shift_slow max setup shift_fast max setup shift_slow min hold shift_fast min hold} {
        dict for {group slack} [group_slacks $delay $scene] {
            dict set table [list $group $scene $check] $slack
        }
    }
    if {[dict size $table] == 0} {
        error "the timer reported no path group"
    }
    return $table
}

proc violation_count {file} {
    if {![file exists $file]} {
        error "no violation report $file"
    }
    set source [open $file]
    set count [llength [regexp -all -inline -line {^\s*violation type:} [read $source]]]
    close $source
    return $count
}

# Cells by kind: fill, decap, macro and the rest
proc cell_counts {cells} {
    global fill_pattern decap_pattern
    set counts [dict create cells 0 decap 0 fill 0 macros 0]
    dict for {name cell} $cells {
        set master [lindex $cell 0]
        if {[string match $fill_pattern $master]} {
            dict incr counts fill
        } elseif {[string match $decap_pattern $master]} {
            dict incr counts decap
        } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
            dict incr counts macros
        } else {
            dict incr counts cells
        }
    }
    return $counts
}

# Pins of the first list that the second lacks
proc pins_missing {pins others} {
    set present {}
    foreach pin $others {
        dict set present $pin 1
    }
    set missing {}
    foreach pin $pins {
        if {![dict exists $present $pin]} {
            lappend missing $pin
        }
    }
    return $missing
}

# Every difference between two snapshots, one line each
proc layout_differences {before after} {
    lassign $before cells_before nets_before
    lassign $after  cells_after  nets_after
    set lines {}
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend lines "instance $name [lindex $cell 0] removed"
        } elseif {[dict get $cells_after $name] ne $cell} {
            lappend lines "instance $name [dict get $cells_after $name], was $cell"
        }
    }
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend lines "instance $name [lindex $cell 0] added"
        }
    }
    dict for {name pins} $nets_before {
        if {![dict exists $nets_after $name]} {
            lappend lines "net $name removed ([llength $pins] pins)"
        } elseif {[dict get $nets_after $name] ne $pins} {
            set now  [dict get $nets_after $name]
            set gone [pins_missing $pins $now]
            set new  [pins_missing $now $pins]
            lappend lines "net $name: [llength $gone] pins gone ([lrange $gone 0 2]),\
                           [llength $new] new ([lrange $new 0 2])"
        }
    }
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name]} {
            lappend lines "net $name added ([llength $pins] pins)"
        }
    }
    return $lines
}

proc timing_differences {before after tolerance} {
    set lines {}
    dict for {key slack} $before {
        if {![dict exists $after $key]} {
            lappend lines "timing [join $key { }]: no paths after the ECO"
            continue
        }
        lassign $slack worst total
        lassign [dict get $after $key] worst_after total_after
        if {abs($worst_after - $worst) > $tolerance || abs($total_after - $total) > $tolerance} {
            lappend lines [format "timing %s: WNS %.4f ns, was %.4f, TNS %.4f ns, was %.4f" \
                               [join $key { }] $worst_after $worst $total_after $total]
        }
    }
    dict for {key slack} $after {
        if {![dict exists $before $key]} {
            lappend lines "timing [join $key { }]: new path group"
        }
    }
    return $lines
}

# ===========================================================================
# Final database
# ===========================================================================

set final_layout [layout_snapshot $block]
set final_timing [timing_table]
set unrouted_final {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        dict set unrouted_final [$net getName] 1
    }
}

# Sign-off's parasitics for the edits, when ECO_SPEF_DIR names the folder of
# a sign-off run's SPEF files
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    read_spef -name slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -name fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
}

# ===========================================================================
# Edits
# ===========================================================================

# Fill cells out, by master, so that new and resized cells find room. The
# decap cells stay, since the route stage placed them before the wires.
set removed_fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $fill_pattern [$master getName]]} {
        lappend removed_fill [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation] \
                                  [$inst getPlacementStatus] [$inst getSourceType]]
        odb::dbInst_destroy $inst
    }
}
puts [format "fill cells removed: %d" [llength $removed_fill]]

# Placed cells are locked through the edits and the legalization, so that
# only new and resized cells move. The repair would otherwise push
# neighbours aside and trade decap cells for room.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

global_route -start_incremental
if {$eco_script ne ""} {
    puts "ECO script $eco_script"
    source $eco_script
}

# New and resized cells
set cells_before [lindex $final_layout 0]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
if {[llength $changed]} {
    detailed_placement
}
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed or moved lose their wires, and they and the nets
# whose wires the edits took are routed again
lassign [layout_snapshot $block] cells_after nets_after
set nets_before [lindex $final_layout 1]
set moved_cells {}
dict for {name cell} $cells_after {
    if {![string match $fill_pattern [lindex $cell 0]]
        && (![dict exists $cells_before $name]
            || [lrange [dict get $cells_before $name] 0 3] ne [lrange $cell 0 3])} {
        dict set moved_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [llength [dict get $nets_after $name]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {![dict exists $unrouted_final $name]} {
            incr rerouted
        }
        continue
    }
    set moved [expr {![dict exists $nets_before $name]
                     || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    foreach pin [dict get $nets_after $name] {
        if {$moved} {
            break
        }
        set moved [dict exists $moved_cells [lindex [split $pin /] 0]]
    }
    if {$moved} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental

puts [format "cells added or resized: %d" [llength $changed]]
puts [format "nets rerouted:          %d" $rerouted]

# ===========================================================================
# Routing
# ===========================================================================

# The router runs only on a changed route, since it may also move the wires
# of untouched neighbours. Rerouted long nets can break the antenna rules
# again, and the router cures antennas only on a route that it has closed.
if {$rerouted > 0} {
    if {[info exists ::env(DETAIL_ROUTE_THREADS)]} {
        set_thread_count $::env(DETAIL_ROUTE_THREADS)
    }
    set route_args [list -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 \
                        -top_routing_layer $top_signal_layer -verbose 1 {*}$route_tool_options]
    detailed_route {*}$route_args
    for {set round 0} {$round < 3} {incr round} {
        set drc_count [violation_count $out_dir/route_drc.rpt]
        set antennas  [check_antennas]
        if {($drc_count == 0 && $antennas == 0) || $drc_count > 50} {
            break
        }
        if {$drc_count == 0} {
            repair_antennas sg13g2_antennanp -ratio_margin 20
        }
        detailed_route {*}$route_args
    }
}

# ===========================================================================
# Fill and supplies
# ===========================================================================

# Each removed fill cell comes back, under its name and in its place, where
# no new or moved cell stands, and plain fill closes the remaining gaps
set taken {}
dict for {name cell} $moved_cells {
    set box [[$block findInst $name] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach fill $removed_fill {
    lassign $fill name master orient x y status source
    set right [expr {$x + [$master getWidth]}]
    set free  1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        $inst setSourceType $source
        incr restored
    }
}
puts [format "fill cells restored: %d" $restored]
filler_placement -prefix ECO_FILL_ $fill_cells
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# ===========================================================================
# Results
# ===========================================================================

# Written ahead of extraction, which drops the router's patches
write_db  $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $out_dir/7_eco.v

set eco_layout [layout_snapshot $block]

# Router rules over the whole layout, fill included. The count of the
# report must equal the markers stored in the database.
drt::check_drc -output_file $out_dir/drc.rpt -marker_name ECO
set category [$block findMarkerCategory ECO]
if {$category eq "NULL"} {
    error "the rule check stored no marker category"
}
set markers [$category getMarkerCount]
if {[violation_count $out_dir/drc.rpt] != $markers} {
    error "the rule check reported [violation_count $out_dir/drc.rpt] violations and stored $markers markers"
}
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

# ===========================================================================
# Timing after the ECO
# ===========================================================================

# Extracted and scaled as in the finish stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/7_eco.spef

set nominal [read [open $out_dir/7_eco.spef]]
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $out_dir/7_eco_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $spef
    read_spef -name $corner $out_dir/7_eco_$corner.spef
}
unset nominal
file delete $out_dir/7_eco.spef

set eco_timing [timing_table]

# ===========================================================================
# Compare with the final database
# ===========================================================================

# Fill cells last, as they only follow the other changes
set layout_lines [layout_differences $final_layout $eco_layout]
set fill_lines   [lsearch -all -inline -glob $layout_lines "instance * $fill_pattern *"]
set differences  [concat [lsearch -all -inline -not -glob $layout_lines "instance * $fill_pattern *"] \
                         [timing_differences $final_timing $eco_timing $slack_tolerance] $fill_lines]
set faults {}
if {$markers > 0} {
    lappend faults "$markers router markers"
}
if {$antennas > 0} {
    lappend faults "$antennas antenna violations"
}
if {$eco_check eq "same" && [llength $differences]} {
    lappend faults "[llength $differences] differences from the final database"
}

set listing [open $out_dir/differences.txt w]
puts $listing [join $differences "\n"]
close $listing

set final_counts [cell_counts [lindex $final_layout 0]]
set eco_counts   [cell_counts [lindex $eco_layout 0]]
set report [open $out_dir/eco.rpt w]
puts $report [format "%-28s %s" "ECO script" [expr {$eco_script eq "" ? "none" : $eco_script}]]
puts $report [format "%-28s %s" "check" $eco_check]
puts $report ""
puts $report [format "%-28s %12s %12s" "" final eco]
foreach {kind label} {cells "cells" decap "decap cells" fill "fill cells" macros "macros"} {
    puts $report [format "%-28s %12d %12d" $label [dict get $final_counts $kind] [dict get $eco_counts $kind]]
}
puts $report [format "%-28s %12d %12d" "nets" [dict size [lindex $final_layout 1]] [dict size [lindex $eco_layout 1]]]
puts $report [format "%-28s %12s %12d" "cells added or resized" "" [llength $changed]]
puts $report [format "%-28s %12s %12d" "nets rerouted" "" $rerouted]
puts $report [format "%-28s %12s %12d" "fill cells restored" "" $restored]
puts $report [format "%-28s %12s %12d" "router markers" "" $markers]
puts $report [format "%-28s %12s %12d" "antenna violations" "" $antennas]
puts $report ""
puts $report [format "%-14s %-12s %-6s %10s %10s %12s %12s" "path group" scene check \
                  "WNS final" "WNS eco" "TNS final" "TNS eco"]
dict for {key slack} $final_timing {
    lassign $key group scene check
    lassign $slack worst total
    set worst_eco -
    set total_eco -
    if {[dict exists $eco_timing $key]} {
        lassign [dict get $eco_timing $key] worst_eco total_eco
        set worst_eco [format %.4f $worst_eco]
        set total_eco [format %.4f $total_eco]
    }
    puts $report [format "%-14s %-12s %-6s %10.4f %10s %12.4f %12s" $group $scene $check $worst \
                      $worst_eco $total $total_eco]
}
puts $report ""
puts $report [format "differences from the final database: %d (tolerance %.1f ps on slack)" \
                  [llength $differences] [expr {$slack_tolerance * 1000}]]
foreach line [lrange $differences 0 19] {
    puts $report "  $line"
}
if {[llength $differences] > 20} {
    puts $report "  ... [expr {[llength $differences] - 20}] more in differences.txt"
}
if {[llength $faults]} {
    puts $report "FAIL eco: [join $faults {, }]"
} elseif {$eco_check eq "same"} {
    puts $report "PASS eco: equal to the final database"
} else {
    puts $report "PASS eco: [llength $differences] differences reported"
}
close $report
puts [read [open $out_dir/eco.rpt]]

if {[llength $faults]} {
    exit 1
}
