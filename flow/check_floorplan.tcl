# ---------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set def_file $build_dir/place/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set db     [ord::get_db]
set tech   [$db getTech]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set die_w  [$die xMax]
set die_h  [$die yMax]
set misses 0

# ===========================================================================
# Procedures
# ===========================================================================

proc result {name passed detail} {
    global misses
    if {$passed} {
        puts [format "PASS  %-18s %s" $name $detail]
    } else {
        puts [format "FAIL  %-18s %s" $name $detail]
        incr misses
    }
}

# Passes when the list of faults is empty, and shows the first few if not
proc result_of {name faults passed_detail} {
    if {[llength $faults]} {
        result $name 0 "[llength $faults] faults: [join [lrange $faults 0 2] {; }]"
    } else {
        result $name 1 $passed_detail
    }
}

proc um {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc overlap_area {box x1 y1 x2 y2} {
    set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc level {name} {
    [[ord::get_db] getTech] findLayer $name
}

# ===========================================================================
# Notch
# ===========================================================================

# The notch is the placement blockage in the die's top-right corner
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == $die_w && [$box yMax] == $die_h} {
        set notch [list [$box xMin] [$box yMin] $die_w $die_h]
    }
}
if {$notch eq ""} {
    result notch 0 "no placement blockage in the top-right corner"
    set notch [list $die_w $die_h $die_w $die_h]
}
lassign $notch notch_x notch_y
set share_x [expr {1.0 - double($notch_x) / $die_w}]
set share_y [expr {1.0 - double($notch_y) / $die_h}]
set share_ok [expr {abs($share_x - $notch_share) < 0.02 && abs($share_y - $notch_share) < 0.02}]
result notch-size $share_ok \
    [format "%.3f of width, %.3f of height (target %.2f)" $share_x $share_y $notch_share]

# On the pin layers of the notch edges the blockage may leave a strip of one
# spacing along the edge, which holds no shape of the block
set layers_open {}
set blocking 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq "Metal1"} {
        set blocking 1
    }
    if {$blocking && [$layer getType] in {ROUTING CUT}} {
        set strip [expr {[$layer getType] eq "ROUTING" ? [$layer getSpacing] : 0}]
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer
                && [$box xMin] <= $notch_x + $strip && [$box yMin] <= $notch_y + $strip
                && [$box xMax] >= $die_w && [$box yMax] >= $die_h} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend layers_open "[$layer getName] open"
        }
    }
    if {[$layer getName] eq "TopMetal1"} {
        break
    }
}
result_of notch-blockages $layers_open "Metal1 to TopMetal1 blocked"

set intruders {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        lappend intruders "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch]} {
        lappend intruders "cell [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$notch]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[overlaps $sbox {*}$notch]} {
                lappend intruders "grid [$net getName] at ([um [$sbox xMin]], [um [$sbox yMin]])"
            }
        }
    }
}

# Routed signal wires, read from the DEF text: every point of a route
set wire_points 0
set wire_layers {}
set reading 0
set segment {(?:ROUTED|FIXED|COVER|NEW) (\S+)((?:(?!NEW ).)*)}
set text [open $def_file]
while {[gets $text line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set reading 1
    } elseif {[regexp {^END NETS} $line]} {
        set reading 0
    } elseif {$reading} {
        foreach {-> layer rest} [regexp -all -inline $segment $line] {
            dict incr wire_layers $layer
            foreach {-> x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)} $rest] {
                if {[string is integer -strict $x]} {
                    set last_x $x
                }
                if {[string is integer -strict $y]} {
                    set last_y $y
                }
                incr wire_points
                if {$last_x > $notch_x && $last_y > $notch_y} {
                    lappend intruders "wire on $layer at ([um $last_x], [um $last_y])"
                }
            }
        }
    }
}
close $text
result_of notch-empty $intruders "no row, cell, pin, grid or wire"

# ===========================================================================
# Utilization over the L core
# ===========================================================================

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {_(fill|decap)_} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The range is centred on the utilization that the synthesized netlist
# should give once the layout has grown it, so that a smaller netlist in the
# same outline passes and an outline or a repair that is out of proportion
# does not
set netlist_file $build_dir/synth/tfa.v
if {[info exists ::env(CHECK_NETLIST)]} {
    set netlist_file $::env(CHECK_NETLIST)
}
set netlist_area 0.0
set unknown      {}
if {[file exists $netlist_file]} {
    set source [open $netlist_file]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(sg13g2_\w+)\s+\S+\s*\($} $line -> cell_name]} {
            set master [$db findMaster $cell_name]
            if {$master eq "NULL"} {
                dict set unknown $cell_name 1
            } else {
                set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
        }
    }
    close $source
}

set l_core [l_core_area $block]
set utilization [expr {($cell_area + $macro_area) / $l_core}]
if {$netlist_area <= 0 || [dict size $unknown]} {
    result utilization 0 [format "no standard-cell area from %s (%d cell names unknown)" \
                              $netlist_file [dict size $unknown]]
} else {
    set expected [expr {($netlist_area * $check_cell_growth + $macro_area) / $l_core}]
    set util_low  [expr {$expected - $check_util_tolerance}]
    set util_high [expr {$expected + $check_util_tolerance}]
    result utilization [expr {$utilization >= $util_low && $utilization <= $util_high}] \
        [format "%.3f of %.0f um2 (cells %.0f, macros %.0f; expected %.3f from %.0f um2\
                 synthesized x%.2f, range %.3f to %.3f)" $utilization $l_core $cell_area \
             $macro_area $expected $netlist_area $check_cell_growth $util_low $util_high]
}

# ===========================================================================
# Macros
# ===========================================================================

set halo  [expr {round($macro_halo * $dbu)}]
set faults {}
foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    if {[regexp {u_bank([01])[./]} $name]} {
        set allowed {R0 MX}
    } elseif {[regexp {u_bank([23])[./]} $name]} {
        set allowed {R90 R270 MXR90 MYR90}
    } elseif {[regexp {u_predictor[./]} $name]} {
        set allowed {R0 MX}
    } else {
        lappend faults "$name belongs to no bank or predictor"
        continue
    }
    if {$orient ni $allowed} {
        lappend faults "$name is $orient"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        lappend faults "$name off the manufacturing grid"
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_w || [$box yMax] > $die_h} {
        lappend faults "$name outside the die"
    }
}
result_of macro-orientation $faults \
    "[llength $macros] macros, banks 0 and 1 and line buffers upright, banks 2 and 3 turned"

# Cells and rows stay out of every macro's halo
set keep_outs [lmap macro $macros {
    set m [$macro getBBox]
    list [expr {[$m xMin] - $halo + 1}] [expr {[$m yMin] - $halo + 1}] \
         [expr {[$m xMax] + $halo - 1}] [expr {[$m yMax] + $halo - 1}]
}]
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        if {[overlaps $box {*}$keep_out]} {
            lappend crowded [$inst getName]
            break
        }
    }
}
foreach row [$block getRows] {
    foreach keep_out $keep_outs {
        if {[overlaps [$row getBBox] {*}$keep_out]} {
            lappend crowded "row [$row getName]"
            break
        }
    }
}
result_of keep-outs $crowded "no cell or row within [um $halo] um of a macro"

# ===========================================================================
# Bank channels
# ===========================================================================

# Each bank's two macros face each other with their pin edges, and the
# logic between them must leave room for the macros' pin wires.
foreach bank {0 1 2 3} {
    set pair {}
    foreach inst $macros {
        if {[regexp "u_bank${bank}\[./\]" [$inst getName]]} {
            lappend pair $inst
        }
    }
    if {[llength $pair] != 2} {
        result channel-$bank 0 "[llength $pair] macros"
        continue
    }
    lassign [lsort -command {apply {{a b} {
        set ba [$a getBBox]
        set bb [$b getBBox]
        expr {[$ba xMin] + [$ba yMin] - [$bb xMin] - [$bb yMin]}
    }}} $pair] near far
    set nb [$near getBBox]
    set fb [$far getBBox]
    if {$bank < 2} {
        set facing [expr {[$near getOrient] eq "MX" && [$far getOrient] eq "R0"}]
        set rect   [list [expr {max([$nb xMin], [$fb xMin])}] [$nb yMax] \
                         [expr {min([$nb xMax], [$fb xMax])}] [$fb yMin]]
        set width  [expr {[$fb yMin] - [$nb yMax]}]
    } else {
        set facing [expr {[$near getOrient] in {R90 MYR90} && [$far getOrient] in {R270 MXR90}}]
        set rect   [list [$nb xMax] [expr {max([$nb yMin], [$fb yMin])}] \
                         [$fb xMin] [expr {min([$nb yMax], [$fb yMax])}]]
        set width  [expr {[$fb xMin] - [$nb xMax]}]
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set row_area [expr {$row_area + [overlap_area [$row getBBox] {*}$rect]}]
    }
    # Fill and decap cells take the room left over, so they do not count as used
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {_(fill|decap)_} [$master getName]]} {
            set used [expr {$used + [overlap_area [$inst getBBox] {*}$rect]}]
        }
    }
    set density [expr {$row_area > 0 ? $used / $row_area : 1.0}]
    set wide    [expr {abs(double($width) / $dbu - $bank_channel) <= 0.1 * $bank_channel}]
    result channel-$bank [expr {$facing && $wide && $density <= $check_channel_max}] \
        [format "%s um wide, pins %s, density %.3f of rows (limit %.2f)" \
             [um $width] [expr {$facing ? "facing" : "not facing"}] $density $check_channel_max]
}

# ===========================================================================
# Pin sides
# ===========================================================================

# Every signal pin on the edge that the written order gives it, its shape
# on that edge's layer and ending on the outline, at the position of its
# slot, and in the written order along the edge
if {[info exists ::env(CHECK_PIN_ORDER)]} {
    set pin_order_file $::env(CHECK_PIN_ORDER)
}
if {[catch {read_pin_order $pin_order_file $block} pin_rows]} {
    result pin-order 0 $pin_rows
    set pin_rows {}
}

set tolerance [expr {round($check_pin_tolerance * $dbu)}]
set misplaced {}
set off_slot  {}
set placed    {}
foreach row $pin_rows {
    lassign $row edge slot name
    lassign [dict get $pin_edges $edge] layer pitch
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend misplaced "$name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        bottom {
            set on_edge [expr {[$box yMin] == 0 && [$box xMax] <= $notch_x}]
            set along   $x
            set side    "bottom edge"
        }
        left {
            set on_edge [expr {[$box xMin] == 0 && [$box yMax] <= $notch_y}]
            set along   $y
            set side    "left edge"
        }
        notch_horizontal {
            set on_edge [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x
                               && [$box xMax] <= $die_w}]
            set along   [expr {$x - $notch_x}]
            set side    "lower notch edge"
        }
        notch_vertical {
            set on_edge [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y
                               && [$box yMax] <= $die_h}]
            set along   [expr {$y - $notch_y}]
            set side    "left notch edge"
        }
    }
    if {!$on_edge} {
        lappend misplaced "$name at ([um [$box xMin]], [um [$box yMin]]) belongs on the $side"
        continue
    }
    if {[[$box getTechLayer] getName] ne $layer} {
        lappend misplaced "$name on [[$box getTechLayer] getName], not $layer"
        continue
    }
    set target [expr {$slot * round($pitch * $dbu)}]
    if {abs($along - $target) > $tolerance} {
        lappend off_slot "$name at [um $along] um along $edge, slot $slot at [um $target] um"
    }
    dict lappend placed $edge [list $along $name]
}
if {[llength $pin_rows]} {
    result_of pin-sides $misplaced "[llength $pin_rows] pins on their edges, on the outline"
} else {
    result pin-sides 0 "no written pin order to hold the pins to"
}

set swapped {}
dict for {edge pins} $placed {
    set written [lmap row [lsort -integer -index 1 [lsearch -all -inline -index 0 $pin_rows $edge]] {
        lindex $row 2
    }]
    set found [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
    foreach want $written have $found {
        if {$want ne $have} {
            lappend swapped "$edge has $have where $want is written"
            break
        }
    }
}
set order_faults [concat $swapped $off_slot]
if {[llength $pin_rows]} {
    result_of pin-order $order_faults \
        "[llength $pin_rows] pins in their written slots within [um $tolerance] um"
}

# ===========================================================================
# Scan flip-flops
# ===========================================================================

# Follows a net back through buffers and inverter pairs to the port that
# drives it
proc source_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inversions % 2 ? "" : [$bterm getName]}]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                set next [[[$iterm getInst] findITerm A] getNet]
                if {$kind eq "inv"} {
                    incr inversions
                }
            }
        }
        set net $next
    }
    return ""
}

set plain   0
set scanned 0
set loose   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_flops $master]} {
        incr plain
    } elseif {$master in [dict values $scan_flops]} {
        incr scanned
        set enable [[$inst findITerm SCE] getNet]
        set data   [[$inst findITerm SCD] getNet]
        if {[source_port $enable] ne "scan_en" || $data eq "NULL"} {
            lappend loose [$inst getName]
        }
    }
}
set scan_ok [expr {$plain == 0 && $scanned > 0 && [llength $loose] == 0}]
set scan_text [format "%d scan, %d plain, %d without scan_en or scan data" \
                   $scanned $plain [llength $loose]]
result scan-flops $scan_ok [string trim "$scan_text [lindex $loose 0]"]

# ===========================================================================
# Routing layers
# ===========================================================================

set top_level [[level $top_signal_layer] getRoutingLevel]
set set_top   [lindex [split $signal_layers -] 1]
set high      {}
if {[[level $set_top] getRoutingLevel] > $top_level} {
    lappend high "flow signal layers $signal_layers"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND}
                && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
dict for {layer count} $wire_layers {
    set found [level $layer]
    if {$found ne "NULL" && [$found getRoutingLevel] > $top_level} {
        lappend high "$count signal wires on $layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend high "grid [$net getName] on TopMetal2"
                break
            }
        }
    }
}
result_of routing-layers $high \
    "signals $signal_layers, $wire_points route points, nothing on TopMetal2"

# ===========================================================================
# Verdict
# ===========================================================================

if {$misses} {
    puts "FLOORPLAN CHECK FAIL ($misses failed) on $def_file"
    exit 1
}
puts "FLOORPLAN CHECK PASS on $def_file"
exit 0
