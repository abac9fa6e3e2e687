# ---------------------------------------------------------------------------
# check_fill_timing.tcl    Final setup with the fill's wire load
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set def_file   $build_dir/final/6_final.def
set spef_file  $build_dir/final/6_final_slow.spef
set fill_spef  $build_dir/final/6_final_slow_fill.spef
set wire_scale $fill_wire_scale
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}
if {[info exists ::env(CHECK_SPEF)]} {
    set spef_file $::env(CHECK_SPEF)
}
if {[info exists ::env(FILL_WIRE_SCALE)]} {
    set wire_scale $::env(FILL_WIRE_SCALE)
}
if {[info exists ::env(FILL_SPEF)]} {
    set fill_spef $::env(FILL_SPEF)
}

# ===========================================================================
# Layout, slow corner and functional mode
# ===========================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ===========================================================================
# Procedures
# ===========================================================================

# Worst setup slack of every path group
proc group_setup {} {
    sta::with_output_to_variable text {
        report_checks -path_delay max -format end -group_path_count 1
    }
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {group (\S+)$} $line -> group]} {
            continue
        }
        if {[info exists group] && [regexp {(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
            dict set slacks $group $slack
        }
    }
    return $slacks
}

# ===========================================================================
# Parasitics as extracted and with the fill's load
# ===========================================================================

# The fill exists only in the GDS, so the extraction does not see it. Its
# load is taken as every wire capacitance of the slow parasitics raised by
# the scale: the capacitance unit of a copy of the SPEF is multiplied, which
# scales the ground and coupling capacitance of every net alike and leaves
# the pin capacitance to Liberty.
if {![file exists $spef_file]} {
    puts "FILL TIMING FAIL: no parasitics at $spef_file"
    exit 1
}
read_spef $spef_file
set extracted [group_setup]

set source [open $spef_file]
set target [open $fill_spef w]
set scaled 0
while {[gets $source line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
        set line [format "*C_UNIT %.6g %s" [expr {$unit * $wire_scale}] $name]
        set scaled 1
    }
    puts $target $line
}
close $source
close $target
if {!$scaled} {
    puts "FILL TIMING FAIL: no *C_UNIT line in $spef_file"
    exit 1
}
read_spef $fill_spef
set filled [group_setup]

# ===========================================================================
# Verdict
# ===========================================================================

puts [format "%-14s %14s %14s %10s" "path group" "extracted (ns)" \
          [format "x%.2f (ns)" $wire_scale] "change"]
set worst {}
dict for {group slack} $filled {
    set before [expr {[dict exists $extracted $group] ? [dict get $extracted $group] : "nan"}]
    puts [format "%-14s %14.3f %14.3f %+10.3f" $group $before $slack [expr {$slack - $before}]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
file delete $fill_spef

if {$worst eq ""} {
    puts "FILL TIMING FAIL: no setup path timed"
    exit 1
}
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "FILL TIMING %s: worst setup %+.3f ns at slow in func with every wire\
              capacitance x%.2f (target at least 0)" $verdict $worst $wire_scale]
exit [expr {$worst >= 0 ? 0 : 1}]
