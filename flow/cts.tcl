# ---------------------------------------------------------------------------
# cts.tcl    Clock trees and timing repair at two corners
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out_dir $build_dir/cts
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
read_db $build_dir/place/3_place.odb
read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
if {[llength $opt_tool_options]} {
    set_opt_config {*}$opt_tool_options
}

set block [ord::get_db_block]

# ===========================================================================
# Clock trees
# ===========================================================================

# Liberty allows a fanout of 8, on clock nets too. No buffer distance is
# given: at 160 um the clk_core tree grew from 11 to 20 levels and from 2.1
# to 2.9 ns of latency, and needed twice the hold buffers.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 {*}$cts_tool_options

# The 101 link registers sit within about 600 by 300 um, and the tree builder
# may group them into clusters of four to six, which gives four levels and
# 0.72 to 0.75 ns of insertion at this stage, over the target. Built again
# with clusters up to 100 um across, the link tree had three levels and 0.51
# to 0.58 ns on the placements tried.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 100 -clk_nets clk_link {*}$cts_tool_options
repair_census cts/clock_tree
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

estimate_parasitics -placement
repair_clock_nets
repair_census cts/clock_nets


# ===========================================================================
# Macro clock pins
# ===========================================================================

# The view-buffer read (7.5 ns clock to output at slow) binds, and the
# macros' input hold is up to 0.85 ns at slow. Each macro clock pin is
# therefore moved up its tree by as many as two buffer levels, which clocks
# the macro ahead of the registers around it and leaves their tree
# balanced. Hung on the gate output behind a buffer of their own instead,
# the macros slowed the gated branches by up to 0.9 ns.
set macro_advance 2
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                lappend macro_clocks $iterm
            }
        }
    }
}
set moved 0
foreach iterm $macro_clocks {
    for {set level 0} {$level < $macro_advance} {incr level} {
        set net    [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set buffer [$driver getInst]
        $iterm disconnect
        $iterm connect [[$buffer findITerm A] getNet]
        incr moved

        # A buffer that drove only macros is left without loads
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
}
puts [format "macro clock moves     %6d" $moved]

# A macro clock pin moved up its tree can give a buffer a ninth load, and
# the kit's fanout limit of 8 holds on clock nets too. The loads beyond the
# limit move behind one more buffer of the same kind.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} {
        continue
    }
    set cell  [[[$driver getInst] getMaster] getName]
    set extra [lrange $loads 7 end]
    set pins  [lmap iterm $extra {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell $cell -load_pins $pins \
        -buffer_name clock_split -net_name clock_split
    incr split
}
puts [format "clock nets split      %6d" $split]
repair_census cts/macro_clocks
detailed_placement

# ===========================================================================
# Timing repair
# ===========================================================================

# Port budgets now count from the mean arrival of the registers
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Setup is read about 0.6 ns worse at global route than here, so the repair
# aims past zero. Hold into the macros needs a margin of 0.1 ns. Both modes
# are repaired together, so that the chains get their hold buffers too.
repair_timing -setup -setup_margin 0.2
repair_census cts/repair_setup
repair_timing -hold -hold_margin 0.1
repair_census cts/repair_hold

detailed_placement
check_placement
estimate_parasitics -placement

# ===========================================================================
# Reports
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

# Earliest, mean and latest clock arrival at the flip-flops of a clock, or
# at its macros. Clock gates are left out, as are macros from the first,
# although the skew reports count both.
proc sink_latency {clock scene kind} {
    global block
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
        if {[$master isBlock] != ($kind eq "macros") || [string match *lgcp* [$master getName]]} {
            continue
        }
        sta::with_output_to_variable text {
            report_arrival -scene $scene -digits 4 $pin
        }
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        return {}
    }
    set times [lsort -real $times]
    list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

proc cell_summary {block} {
    set dbu   [$block getDefUnits]
    set count 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    list $count $area
}

set report [open $out_dir/cts.rpt w]
lassign [cell_summary $block] cell_count cell_area
puts $report [format "%-24s %12d"       "cells" $cell_count]
puts $report [format "%-24s %12.0f um2" "cell area" $cell_area]
puts $report ""
puts $report [format "%-14s %-12s %-6s %10s %12s" "path group" scene check "WNS (ns)" "TNS (ns)"]
foreach {scene delay check} {func_slow max setup func_fast min hold shift_slow max setup shift_fast min hold} {
    dict for {group slack} [group_slacks $delay $scene] {
        lassign $slack worst total
        puts $report [format "%-14s %-12s %-6s %10.3f %12.3f" $group $scene $check $worst $total]
    }
}
puts $report ""
set_mode func
puts $report [format "%-10s %-8s %-12s %10s %10s %10s %10s" clock sinks scene "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
foreach scene {func_slow func_fast} {
    foreach clock {clk_core clk_link clk_ring} {
        foreach kind {flops macros} {
            set latency [sink_latency $clock $scene $kind]
            if {[llength $latency]} {
                lassign $latency early mean late
                puts $report [format "%-10s %-8s %-12s %10.3f %10.3f %10.3f %10.3f" \
                                  $clock $kind $scene $early $mean $late [expr {$late - $early}]]
            }
        }
    }
}
puts $report ""
close $report

foreach scene {func_slow func_fast} {
    foreach clock {clk_core clk_link clk_ring} {
        report_clock_latency -clock $clock -scenes $scene -digits 3 >> $out_dir/cts.rpt
        report_clock_skew    -clock $clock -scenes $scene -digits 3 >> $out_dir/cts.rpt
    }
}
puts [read [open $out_dir/cts.rpt]]

report_cts -out_file $out_dir/tree.rpt
report_checks -path_delay max -scenes func_slow  -group_path_count 3 > $out_dir/setup.rpt
report_checks -path_delay min -scenes func_fast  -group_path_count 3 > $out_dir/hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 3 > $out_dir/hold_shift.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/drv.rpt

# ===========================================================================
# Results
# ===========================================================================

write_db  $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
