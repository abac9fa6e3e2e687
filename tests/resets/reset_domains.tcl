# ---------------------------------------------------------------------------
# reset_domains.tcl    Asynchronous resets kept within their clock domain
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

set top_name tfa
if {[info exists ::env(RESET_TOP)]} {
    set top_name $::env(RESET_TOP)
}

# Clock and raw reset port of each domain
set domains {
    clk_core  rst_core_n
    clk_link  rst_link_n
    clk_ring  rst_ring_n
}
if {[info exists ::env(RESET_DOMAINS)]} {
    set domains $::env(RESET_DOMAINS)
}

set typical_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${view_buffer}_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${line_buffer}_typ_1p20V_25C.lib]

set errors     {}
set violations {}
set rows       {}

try {
    # ===========================================================================
    # Netlist and mode
    # ===========================================================================

    foreach lib $typical_libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top_name

    # The linker turns an unknown cell into an empty box with a warning, and
    # a reset behind one would have no fan-in, so every cell must be known.
    foreach instance [get_cells -hierarchical *] {
        if {![get_property $instance is_hierarchical]
            && [get_property $instance liberty_cell] eq "NULL"} {
            lappend errors "unknown cell [get_property $instance ref_name] at [get_full_name $instance]"
        }
    }

    # Tie cells and constant nets, before any case analysis
    foreach pin [all_registers -async_pins] {
        if {[sta::pin_sim_logic_value $pin] ne "X"} {
            set tied([get_full_name $pin]) 1
        }
    }

    read_sdc $func_sdc
    set_case_analysis 0 [get_ports {test_mode scan_en}]

    # Clocks of every register clock pin
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend clocks_of([get_full_name $pin]) [get_full_name $clock]
        }
    }

    foreach {clock_name reset_port} $domains {
        set domain_of($reset_port) $clock_name
    }

    # ===========================================================================
    # Fan-in of each asynchronous pin
    # ===========================================================================

    foreach {clock_name reset_port} $domains {
        set counts [dict create async 0 tied 0 held 0 checked 0 failed 0 violations 0]
        set clock [get_clocks -quiet $clock_name]
        if {![llength $clock]} {
            lappend errors "clock $clock_name is not defined"
            lappend rows [list $clock_name $reset_port $counts]
            continue
        }
        if {![llength [get_ports -quiet $reset_port]]} {
            lappend errors "reset port $reset_port is missing"
        }
        if {![llength [all_registers -clock $clock]]} {
            lappend errors "no register is clocked by $clock_name"
        }

        foreach pin [all_registers -clock $clock -async_pins] {
            set pin_name [get_full_name $pin]
            set checked($pin_name) 1
            dict incr counts async
            if {[info exists tied($pin_name)]} {
                dict incr counts tied
                continue
            }
            if {[sta::pin_sim_logic_value $pin] ne "X"} {
                dict incr counts held
                continue
            }
            dict incr counts checked

            set starts {}
            foreach start [get_fanin -to $pin -flat -startpoints_only] {
                if {[get_full_name $start] ne $pin_name} {
                    lappend starts $start
                }
            }
            if {![llength $starts]} {
                lappend errors "$pin_name has no fan-in and is not tied"
                continue
            }

            set failing 0
            foreach start $starts {
                set start_name [get_full_name $start]
                if {[get_property $start is_port]} {
                    if {$start_name eq $reset_port} {
                        continue
                    }
                    set start_clock none
                    if {[info exists domain_of($start_name)]} {
                        set start_clock $domain_of($start_name)
                    }
                } elseif {[info exists clocks_of($start_name)]} {
                    set start_clock [join [lsort -unique $clocks_of($start_name)] ,]
                    if {$start_clock eq $clock_name} {
                        continue
                    }
                } else {
                    set start_clock none
                }
                lappend violations [list $pin_name $start_name $start_clock]
                dict incr counts violations
                set failing 1
            }
            if {$failing} {
                dict incr counts failed
            }
        }
        lappend rows [list $clock_name $reset_port $counts]
    }

    # A register that no domain clock triggers escapes the rule
    foreach pin [all_registers -async_pins] {
        set pin_name [get_full_name $pin]
        if {![info exists checked($pin_name)] && ![info exists tied($pin_name)]} {
            lappend violations [list $pin_name unclocked none]
        }
    }
} on error {message} {
    lappend errors $message
}

# ===========================================================================
# Report
# ===========================================================================

puts [format "%-10s %-12s %7s %7s %7s %7s %7s %10s" \
    DOMAIN RESET ASYNC TIED HELD CHECKED FAILED VIOLATIONS]
foreach row $rows {
    lassign $row clock_name reset_port counts
    puts [format "%-10s %-12s %7d %7d %7d %7d %7d %10d" $clock_name $reset_port \
        [dict get $counts async] [dict get $counts tied] [dict get $counts held] \
        [dict get $counts checked] [dict get $counts failed] [dict get $counts violations]]
}
foreach violation [lsort -unique $violations] {
    lassign $violation pin_name start_name start_clock
    puts [format "VIOLATION  %-56s %-40s %s" $pin_name $start_name $start_clock]
}
foreach error $errors {
    puts "ERROR  $error"
}

if {[llength $violations] || [llength $errors]} {
    puts "FAIL reset domains"
    exit 1
}
puts "PASS reset domains"
exit 0
