# ---------------------------------------------------------------------------
# place.tcl    Global and detailed placement with timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out_dir $build_dir/place
file mkdir $out_dir

read_db $build_dir/pdn/2_pdn.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
if {[llength $opt_tool_options]} {
    set_opt_config {*}$opt_tool_options
}

# ===========================================================================
# Capture registers
# ===========================================================================

# Each register that captures a macro's read data is placed in the first
# rows beside its output pin and held there through global placement. The
# view-buffer read leaves about 1.5 ns for the wire to that register, and the
# placer alone pulls these registers toward the crossbar.
set dbu    [$block getDefUnits]
set halo   [expr {round($macro_halo * $dbu)}]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set flops  [dict values $scan_flops]
set pieces [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]
}]

# First free spot for a cell of the given width in the row at height y,
# from x outward in direction (1 right, -1 left), within one row piece
proc free_spot {y x width direction} {
    global pieces taken
    set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach piece $pieces {
        lassign $piece row_y orient x1 x2
        if {$row_y != $y || $x < $x1 || $x >= $x2} {
            continue
        }
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $busy {
                lassign $span b1 b2
                if {$x < $b2 && $x + $width > $b1} {
                    set x [expr {$direction > 0 ? $b2 : $b1 - $width}]
                    set moved 1
                }
            }
        }
        if {$x >= $x1 && $x + $width <= $x2} {
            return [list $x $orient]
        }
    }
    return {}
}

proc place_capture_registers {macro} {
    global halo site_w row_h flops taken
    set box    [$macro getBBox]
    set orient [$macro getOrient]
    set base   [[[ord::get_db_block] getCoreArea] yMin]
    set loads  {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set sinks [lsearch -all -inline -not [$net getITerms] $iterm]
        if {[llength $sinks] != 1} {
            continue
        }
        set inst [[lindex $sinks 0] getInst]
        if {[[$inst getMaster] getName] in $flops} {
            set pin [$iterm getBBox]
            lappend loads [list [expr {([$pin xMin] + [$pin xMax]) / 2}] \
                                [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst]
        }
    }

    # Pins on a horizontal edge fill the rows outward from that edge, from
    # left to right; pins on a vertical edge take the row at their height,
    # in columns outward from the edge.
    set taken  {}
    set placed 0
    set direction [expr {$orient eq "R270" ? -1 : 1}]
    foreach load [lsort -integer -index [expr {$orient in {R0 MX} ? 0 : 1}] $loads] {
        lassign $load pin_x pin_y inst
        set width [[$inst getMaster] getWidth]
        set spot  {}
        for {set step 0} {$step < 8 && $spot eq ""} {incr step} {
            switch $orient {
                MX {
                    set row [expr {([$box yMax] + $halo - $base + $row_h - 1) / $row_h + $step}]
                    set x   [expr {($pin_x - $width / 2) / $site_w * $site_w}]
                }
                R0 {
                    set row [expr {([$box yMin] - $halo - $base) / $row_h - 1 - $step}]
                    set x   [expr {($pin_x - $width / 2) / $site_w * $site_w}]
                }
                R90 {
                    set row [expr {($pin_y - $base) / $row_h + $step}]
                    set x   [expr {([$box xMax] + $halo + $site_w - 1) / $site_w * $site_w}]
                }
                R270 {
                    set row [expr {($pin_y - $base) / $row_h + $step}]
                    set x   [expr {([$box xMin] - $halo) / $site_w * $site_w - $width}]
                }
            }
            set y    [expr {$base + $row * $row_h}]
            set spot [free_spot $y $x $width $direction]
        }
        if {$spot eq ""} {
            continue
        }
        lassign $spot x row_orient
        dict lappend taken $y [list $x [expr {$x + $width}]]
        $inst setLocation $x $y
        $inst setOrient $row_orient
        $inst setPlacementStatus FIRM
        incr placed
    }
    puts [format "%-34s %3d of %3d capture registers at its pins" \
              [$macro getName] $placed [llength $loads]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        place_capture_registers $inst
    }
}

# ===========================================================================
# Placement
# ===========================================================================

global_placement -timing_driven -density $place_density {*}$place_tool_options
repair_census place/global_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# ===========================================================================
# Scan chains
# ===========================================================================

source $flow_dir/scan_stitch.tcl
repair_census place/scan_stitch

# ===========================================================================
# Tie cells
# ===========================================================================

# The floorplan gave every constant pin a tie cell of its own. Pins of one
# polarity are now gathered, from the lower left, into groups of at most
# tie_loads within a box of tie_span by tie_span um, and each group keeps one
# tie cell, moved to the middle of its box. Ties of ports keep their pins.
# The router's repairs part shared ties again by a rule of their own (back
# to one tie per macro pin and at most six reset pins), which no limit asks
# for, so the shared tie nets are marked dont_touch.
proc share_ties {master_name} {
    global tie_loads tie_span
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set span  [expr {round($tie_span * $dbu)}]

    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set output [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list $x $y $iterm $inst]
            }
        }
    }

    set buckets [dict create]
    foreach load $loads {
        lassign $load x y
        dict lappend buckets "[expr {$x / $span}] [expr {$y / $span}]" $load
    }

    set taken [dict create]
    set used  [dict create]
    set made  0
    set kept  0
    foreach seed [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
        lassign $seed seed_x seed_y seed_iterm seed_tie
        if {[dict exists $taken $seed_iterm]} {
            continue
        }
        set column [expr {$seed_x / $span}]
        set row    [expr {$seed_y / $span}]
        set near   {}
        foreach dx {0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach load [dict get $buckets $key] {
                    lassign $load x y iterm
                    if {![dict exists $taken $iterm] && $iterm ne $seed_iterm} {
                        lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $load]
                    }
                }
            }
        }

        set group [list $seed]
        lassign [list $seed_x $seed_y $seed_x $seed_y] x1 y1 x2 y2
        foreach candidate [lsort -integer -index 0 $near] {
            if {[llength $group] >= $tie_loads} {
                break
            }
            lassign [lindex $candidate 1] x y
            if {max($x2, $x) - min($x1, $x) <= $span && max($y2, $y) - min($y1, $y) <= $span} {
                lappend group [lindex $candidate 1]
                lassign [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] \
                              [expr {max($x2, $x)}] [expr {max($y2, $y)}]] x1 y1 x2 y2
            }
        }

        # A tie cell that already serves a group leaves this one a new tie
        if {[dict exists $used $seed_tie]} {
            set seed_tie [odb::dbInst_create $block [$seed_tie getMaster] tie_share_[string range $master_name end-1 end]_[incr made]]
            set new_net  [odb::dbNet_create $block [$seed_tie getName]]
            foreach iterm [$seed_tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $new_net
                }
            }
        }
        dict set used $seed_tie 1
        foreach iterm [$seed_tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie_net [$iterm getNet]
            }
        }
        foreach load $group {
            set iterm [lindex $load 2]
            dict set taken $iterm 1
            if {[$iterm getNet] ne $tie_net} {
                $iterm disconnect
                $iterm connect $tie_net
            }
        }
        set box [[$seed_tie getMaster] getWidth]
        $seed_tie setLocation [expr {($x1 + $x2 - $box) / 2}] [expr {($y1 + $y2) / 2}]
        $seed_tie setPlacementStatus PLACED
        $tie_net setDoNotTouch 1
        incr kept
    }

    # Ties left without loads go with their nets
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [llength [[$iterm getNet] getITerms]] == 1 && ![llength [[$iterm getNet] getBTerms]]} {
                set net [$iterm getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                break
            }
        }
    }
    puts [format "%-14s %5d pins share %5d tie cells, %5d removed" \
              $master_name [llength $loads] $kept $removed]
}

share_ties sg13g2_tiehi
share_ties sg13g2_tielo
repair_census place/tie_cells

# scan_en, test_mode and scan_in are held at 0 by case analysis in the
# functional mode, which would leave their ports without buffers and their
# thousands of loads unbuffered, so the case analysis is lifted for the
# port buffers and the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
buffer_ports
repair_census place/buffer_ports
repair_limits
repair_census place/repair_design
set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]

detailed_placement
check_placement

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement

# Worst and total negative setup slack of every path group, from the
# endpoint table of report_checks
proc group_slacks {} {
    sta::with_output_to_variable text {
        report_checks -path_delay max -format end -group_path_count 1000000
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

set report [open $out_dir/place.rpt w]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area  [expr {$cell_area + $area}]
    }
}
set l_core [l_core_area $block]
puts $report [format "%-24s %12.0f um2" "cell area"  $cell_area]
puts $report [format "%-24s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.0f um2" "L core area" $l_core]
puts $report [format "%-24s %12.3f"     "utilization" [expr {($cell_area + $macro_area) / $l_core}]]
puts $report ""
puts $report [format "%-14s %10s %12s" "path group" "WNS (ns)" "TNS (ns)"]
dict for {group slack} [group_slacks] {
    lassign $slack worst total
    puts $report [format "%-14s %10.3f %12.3f" $group $worst $total]
}
close $report
puts [read [open $out_dir/place.rpt]]

report_checks -path_delay max -group_path_count 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 3 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/drv.rpt

# ===========================================================================
# Results
# ===========================================================================

write_db      $out_dir/3_place.odb
write_def     $out_dir/3_place.def
write_verilog $out_dir/3_place.v

# The router's database cannot be drawn, so OpenROAD draws the DEF
set env(LAYOUT_DEF)     $out_dir/3_place.def
set env(LAYOUT_PNG)     $out_dir/3_place.png
set env(QT_QPA_PLATFORM) offscreen
exec openroad -no_splash -exit $flow_dir/picture.tcl >@ stdout 2>@ stderr
