# ---------------------------------------------------------------------------
# check_clock_tree.tcl    Clock trees of the final layout against targets
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set def_file  $build_dir/final/6_final.def
set spef_file $build_dir/final/6_final_slow.spef
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}
if {[info exists ::env(CHECK_SPEF)]} {
    set spef_file $::env(CHECK_SPEF)
}

set misses 0

proc result {name passed detail} {
    global misses
    if {$passed} {
        puts [format "PASS  %-18s %s" $name $detail]
    } else {
        puts [format "FAIL  %-18s %s" $name $detail]
        incr misses
    }
}

# ===========================================================================
# Layout, slow corner and parasitics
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

set spef_read 0
if {![file exists $spef_file]} {
    set spef_problem "no parasitics at $spef_file"
} elseif {[catch {read_spef $spef_file} message]} {
    set spef_problem "parasitics unreadable: [string trim $message]"
} else {
    set spef_read 1
}

# Arrivals are read without the 5% derate, which the timing budget carries
# separately, so that they describe the tree alone
unset_timing_derate

set block [ord::get_db_block]

# ===========================================================================
# Procedures
# ===========================================================================

proc plain {name} {
    string map {\\ {}} $name
}

proc iterm_name {iterm} {
    plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ns {value} {
    format %.3f $value
}

# Nets from a sink up to its clock port, each with its driver, through
# buffers, inverters, delay cells and clock gates. A walk that meets any other
# cell, another port or an undriven net ends with an error.
proc tree_nets {iterm port} {
    set nets {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            error "[iterm_name $iterm] is not connected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {[$bterm getName] ne $port} {
                    error "[iterm_name $iterm] is clocked from [$bterm getName]"
                }
                lappend nets [list [$net getName] [$bterm getName]]
                return $nets
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "[$net getName] above [iterm_name $iterm] has no driver"
        }
        lappend nets [list [$net getName] [iterm_name $driver]]
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate\w+)_} $master]} {
            set input A
        } elseif {[regexp {lgcp} $master]} {
            set input CLK
        } else {
            error "[iterm_name $iterm] is clocked through $master"
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    error "[iterm_name $iterm] lies more than 64 cells below its port"
}

# Flip-flops that take the read data of a macro, through buffers and
# inverters
proc read_registers {inst} {
    set registers {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set cell [$load getInst]
                set clock [$cell findITerm CLK]
                if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
                    lappend next [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                } elseif {$clock ne "NULL" && ![[$cell getMaster] isBlock]} {
                    lappend registers [iterm_name $clock]
                }
            }
        }
        set nets $next
    }
    lsort -unique $registers
}

# ===========================================================================
# Sinks and their arrivals
# ===========================================================================

# Every clock pin that a clock reaches, with its arrival at the slow corner
# and its kind (flops, macros or gates)
set arrival     {}
set sinks       {}
set macro_insts {}
set tree        {}
set walk_faults {}
foreach {clock targets} $check_clock_targets {
    dict set sinks $clock {flops {} macros {} gates {}}
    set found [get_clocks -quiet $clock]
    if {![llength $found]} {
        continue
    }
    set port [get_full_name [get_property $found sources]]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set iterm  [sta::sta_to_db_pin $pin]
        set name   [iterm_name $iterm]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[regexp {lgcp} [$master getName]]} {
            set kind gates
        } else {
            set kind flops
        }
        dict with sinks $clock {
            lappend $kind $name
        }
        if {$kind eq "macros"} {
            dict set macro_insts $name [$iterm getInst]
        }
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            dict set arrival $name $time
        }
        if {[catch {tree_nets $iterm $port} nets]} {
            lappend walk_faults $nets
        } else {
            foreach pair $nets {
                dict set tree $clock {*}$pair
            }
        }
    }
}

# ===========================================================================
# Parasitics of the tree nets
# ===========================================================================

# Every net of every tree must be annotated in full from the extracted
# parasitics, or the arrivals rest on guesses
if {$spef_read} {
    sta::with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set missing {}
    set list ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set list none
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set list partly
        } elseif {$list ne "" && [string trim $line] ne ""} {
            dict set missing [plain [string trim $line]] $list
        }
    }
    set faults {}
    set count 0
    dict for {clock nets} $tree {
        dict for {net driver} $nets {
            incr count
            if {[dict exists $missing $driver]} {
                set how [expr {[dict get $missing $driver] eq "none" ? "no parasitics" : "loads missing"}]
                lappend faults "$clock net $net ($how)"
            }
        }
    }
    if {!$count} {
        result parasitics 0 "no clock tree net found to hold to the parasitics"
    } elseif {[llength $faults]} {
        result parasitics 0 "[llength $faults] of $count tree nets: [join [lrange $faults 0 2] {; }]"
    } else {
        result parasitics 1 "$count tree nets annotated from [file tail $spef_file]"
    }
} else {
    result parasitics 0 $spef_problem
}

if {[llength $walk_faults]} {
    result tree-walk 0 "[llength $walk_faults] sinks: [join [lrange $walk_faults 0 2] {; }]"
}

# ===========================================================================
# Targets
# ===========================================================================

proc times_of {names} {
    global arrival
    set times {}
    foreach name $names {
        if {[dict exists $arrival $name]} {
            lappend times [list [dict get $arrival $name] $name]
        }
    }
    lsort -real -index 0 $times
}

set macro_pins {}
foreach {clock targets} $check_clock_targets {
    set flops  [dict get $sinks $clock flops]
    set macros [dict get $sinks $clock macros]
    set window [dict get $targets advance]
    set limit  [dict get $targets skew]

    # Skew: spread of the flip-flop arrivals
    set times [times_of $flops]
    if {![llength [get_clocks -quiet $clock]]} {
        set problem "no clock $clock in the constraints"
    } elseif {![llength $flops]} {
        set problem "no flip-flop clocked by $clock"
    } elseif {!$spef_read} {
        set problem "not measured without parasitics"
    } elseif {[llength $times] != [llength $flops]} {
        set problem "[expr {[llength $flops] - [llength $times]}] of [llength $flops] flip-flops without an arrival"
    } else {
        set problem ""
    }
    if {$problem ne ""} {
        result $clock-skew 0 $problem
        result $clock-insertion 0 $problem
        if {[llength $window] || [llength $macros]} {
            result $clock-advance 0 $problem
        }
        lappend macro_pins {*}$macros
        continue
    }
    set early  [lindex $times 0]
    set late   [lindex $times end]
    set spread [expr {[lindex $late 0] - [lindex $early 0]}]
    set detail [format "%s ns over %d flip-flops, %s to %s ns (target at most %s ns)" \
                    [ns $spread] [llength $times] [ns [lindex $early 0]] [ns [lindex $late 0]] $limit]
    if {$spread > $limit} {
        append detail ", earliest [lindex $early 1], latest [lindex $late 1]"
    }
    result $clock-skew [expr {$spread <= $limit}] $detail

    # Insertion: the latest arrival at any sink, macros included
    set limit  [dict get $targets insertion]
    set all    [times_of [concat $flops $macros]]
    set last   [lindex $all end]
    set blind  [expr {[llength $flops] + [llength $macros] - [llength $all]}]
    set detail [format "%s ns at %s (target at most %s ns)" [ns [lindex $last 0]] [lindex $last 1] $limit]
    if {$blind} {
        append detail ", $blind macro clock pins without an arrival"
    }
    result $clock-insertion [expr {[lindex $last 0] <= $limit && !$blind}] $detail

    # Macro advance: each macro clock pin against the mean arrival of the
    # flip-flops that take that macro's read data
    if {![llength $window] && ![llength $macros]} {
        continue
    }
    lappend macro_pins {*}$macros
    if {![llength $window]} {
        result $clock-advance 0 "[llength $macros] macro clock pins and no advance window"
        continue
    }
    lassign $window low high
    if {![llength $macros]} {
        result $clock-advance 0 "no macro clock pin on $clock (window $low to $high ns)"
        continue
    }
    set advances {}
    set outside  {}
    foreach name $macros {
        set readers [times_of [read_registers [dict get $macro_insts $name]]]
        if {![llength $readers] || ![dict exists $arrival $name]} {
            lappend outside "$name not measured ([llength $readers] read registers)"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap pair $readers {lindex $pair 0}]] / [llength $readers]}]
        set advance [expr {$mean - [dict get $arrival $name]}]
        lappend advances $advance
        puts [format "macro %-38s %s ns, read registers %d at %s ns, advance %s ns" \
                  $name [ns [dict get $arrival $name]] [llength $readers] [ns $mean] [ns $advance]]
        if {$advance < $low || $advance > $high} {
            lappend outside "$name [ns $advance] ns"
        }
    }
    set advances [lsort -real $advances]
    if {[llength $outside]} {
        result $clock-advance 0 "[llength $outside] of [llength $macros] macro clock pins outside $low to $high ns:\
                                 [join [lrange $outside 0 2] {; }]"
    } else {
        result $clock-advance 1 [format "%s to %s ns over %d macro clock pins (window %s to %s ns)" \
                                     [ns [lindex $advances 0]] [ns [lindex $advances end]] \
                                     [llength $advances] $low $high]
    }
}

# Every macro clock pin of the layout must be a sink of a checked clock
set loose {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [iterm_name $iterm] ni $macro_pins} {
            lappend loose [iterm_name $iterm]
        }
    }
}
if {[llength $loose]} {
    result macro-clocks 0 "[llength $loose] macro clock pins reached by no checked clock: [join [lrange $loose 0 2] {, }]"
} else {
    result macro-clocks 1 "[llength $macro_pins] macro clock pins, each a sink of a checked clock"
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$misses} {
    puts "CLOCK TREE CHECK FAIL ($misses failed) on $def_file"
    exit 1
}
puts "CLOCK TREE CHECK PASS on $def_file"
exit 0
