# ---------------------------------------------------------------------------
# power_clock_pins.tcl    Clock-pin power of every flip-flop
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# Netlist, parasitics, loads and activity of a sign-off power run, at its
# typical corner
set run_dir [file normalize $::env(POWER_RUN)]
set output  $::env(POWER_CLOCK_PINS)
set corner  typ_1p20V_25C

# The SRAM models come from the run, which times their read data from the
# clock so that the capture registers see its slew
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach lib [lsort [glob $run_dir/power/macro*.lib]] {
    read_liberty $lib
}
read_db   $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$corner.spef
source    $run_dir/power/ports.sdc

# The activity file keeps its values in a namespace of its own
namespace eval ::so {}
source $run_dir/activity/activity.tcl

set flops {}
foreach inst [get_cells *] {
    if {[lsearch -exact $scan_flops [get_property $inst ref_name]] >= 0} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "no flip-flops in $run_dir/layout/final.odb"
}

# ===========================================================================
# Power with the run's activity
# ===========================================================================

set scene [sta::cmd_scene]
foreach inst $flops {
    set base($inst) [sta::instance_power $inst $scene]
}

# ===========================================================================
# Power with the clock pin alone switching
# ===========================================================================

# Every other pin keeps its duty, which selects the clock pin's internal
# power tables, and loses its transitions. A still Q pin has no internal or
# switching power, so what is left of the internal power is the clock pin's.
# The activities are read first, because each change makes the timer find
# them again.
set still {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lassign [get_property $pin activity] density duty
            lappend still $pin $duty
        }
    }
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
}

set table [open $output w]
puts $table [join {instance cell internal_w switching_w leakage_w clock_pin_w} \t]
set sums {0.0 0.0 0.0 0.0}
foreach inst $flops {
    lassign $base($inst) internal switching leakage
    set clock [lindex [sta::instance_power $inst $scene] 0]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                           $internal $switching $leakage $clock] \t]
    set sums [lmap sum $sums value [list $internal $switching $leakage $clock] {expr {$sum + $value}}]
}
close $table

lassign $sums internal switching leakage clock
puts [format "flip-flops      %8d" [llength $flops]]
puts [format "internal        %8.3f mW" [expr {$internal * 1e3}]]
puts [format "  clock pins    %8.3f mW" [expr {$clock * 1e3}]]
puts [format "switching       %8.3f mW" [expr {$switching * 1e3}]]
puts [format "leakage         %8.3f mW" [expr {$leakage * 1e3}]]
