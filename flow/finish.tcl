# ---------------------------------------------------------------------------
# finish.tcl    Fill, supplies, extraction and final timing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out_dir $build_dir/final
file mkdir $out_dir

# ===========================================================================
# Design and modes
# ===========================================================================

set fast_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit_dir/sg13g2_sram/lib/${view_buffer}_fast_1p32V_m55C.lib \
                    $kit_dir/sg13g2_sram/lib/${line_buffer}_fast_1p32V_m55C.lib]

set shift_sdc $root_dir/constraints/shift.sdc

# Functional and shift mode. Their scenes at the slow and the fast corner
# are made once the parasitics are extracted.
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $build_dir/resize/5_resize.odb

set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ===========================================================================
# Fill and supplies
# ===========================================================================

# Plain fill only: decap cells placed after routing break Metal1 spacing
# (M1.b), so the route stage has placed them
set fill_cells  {sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
filler_placement $fill_cells
check_placement
repair_census final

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
write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $out_dir/6_final.v

# ===========================================================================
# Parasitics
# ===========================================================================

# The kit's extraction rules are nominal. Its other rule sets spread by
# about 12%, so the slow corner takes the capacitance 12% up and the fast
# one 12% down, through the unit of each file.
set rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $out_dir/6_final.spef

set nominal [read [open $out_dir/6_final.spef]]
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $out_dir/6_final_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $spef
    read_spef -name $corner $out_dir/6_final_$corner.spef
}
unset nominal
file delete $out_dir/6_final.spef

foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
}
set_mode func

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

set dbu        [$block getDefUnits]
set cell_count 0
set cell_area  0.0
set classes    [dict create flop {0 0.0} clock {0 0.0} logic {0 0.0} repair {0 0.0} \
                    tie {0 0.0} antenna {0 0.0} decap {0 0.0} fill {0 0.0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class  [cell_class $inst]
    if {$class eq "macro"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [dict get $classes $class] count class_area
    dict set classes $class [list [incr count] [expr {$class_area + $area}]]
    if {$class ni {decap fill}} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}

set report [open $out_dir/final.rpt w]
puts $report [format "%-24s %12d"       "cells" $cell_count]
puts $report [format "%-24s %12.0f um2" "cell area" $cell_area]
puts $report [format "%-24s %12d"       "fill cells" [lindex [dict get $classes fill] 0]]
puts $report [format "%-24s %12d"       "decap cells" [lindex [dict get $classes decap] 0]]
puts $report ""
puts $report [format "%-24s %12s %12s" class cells "area (um2)"]
dict for {class figures} $classes {
    puts $report [format "%-24s %12d %12.0f" $class {*}$figures]
}
puts $report ""
puts $report [format "%-14s %-12s %-6s %10s %12s" "path group" scene check "WNS (ns)" "TNS (ns)"]
foreach {scene delay check} {func_slow max setup func_fast max setup func_slow min hold func_fast min hold
                             shift_slow max setup shift_fast min hold} {
    dict for {group slack} [group_slacks $delay $scene] {
        lassign $slack worst total
        puts $report [format "%-14s %-12s %-6s %10.3f %12.3f" $group $scene $check $worst $total]
    }
}
close $report

foreach scene {func_slow func_fast} {
    foreach clock {clk_core clk_link clk_ring} {
        report_clock_latency -clock $clock -scenes $scene -digits 3 >> $out_dir/final.rpt
    }
}
puts [read [open $out_dir/final.rpt]]

report_checks -path_delay max -scenes func_slow  -group_path_count 3 > $out_dir/setup.rpt
report_checks -path_delay min -scenes func_fast  -group_path_count 3 > $out_dir/hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 3 > $out_dir/hold_shift.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/drv.rpt
