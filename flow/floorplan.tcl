# ---------------------------------------------------------------------------
# floorplan.tcl    L-shaped outline, macros, pins and scan flops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out_dir $build_dir/floorplan
file mkdir $out_dir

# ===========================================================================
# Procedures
# ===========================================================================

# Distance from the origin of an edge to its farthest written slot
proc edge_reach {rows edge} {
    global pin_edges
    set last 0
    foreach row $rows {
        lassign $row row_edge slot
        if {$row_edge eq $edge} {
            set last [expr {max($last, $slot)}]
        }
    }
    expr {$last * [lindex [dict get $pin_edges $edge] 1]}
}

proc snap_down {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc macros_of {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master under '$pattern', found [llength $found]"
    }
    lsort -dictionary $found
}

proc place_on_grid {name x y orient} {
    global site_w row_h core_x0 core_y0
    place_macro -macro_name $name -orientation $orient -exact \
        -location [list [snap_down $x $site_w $core_x0] [snap_down $y $row_h $core_y0]]
}

# ===========================================================================
# Design
# ===========================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design tfa
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The written pin order must name every port, before anything is built
set pin_rows [read_pin_order $pin_order_file $block]

# Tie cells, one per load
repair_tie_fanout
repair_census floorplan/tie_fanout

# ===========================================================================
# Scan flip-flops
# ===========================================================================

# The scan twin has two more pins, so each flip-flop is made anew under its
# own name rather than swapped in place. SCD is tied low, a few flip-flops in
# name order to a tie cell, until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
set tie_master  [$db findMaster [lindex $scan_tie_cell 0]]
set tie_pin     [lindex $scan_tie_cell 1]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
}

set flop_names {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
        lappend flop_names [$inst getName]
    }
}

set swapped 0
foreach name [lsort -dictionary $flop_names] {
    set inst        [$block findInst $name]
    set scan_master [$db findMaster [dict get $scan_flops [[$inst getMaster] getName]]]
    set nets        {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable

    if {$swapped % $scan_tie_loads == 0} {
        set tie_name scan_tie_[expr {$swapped / $scan_tie_loads}]
        set tie_net  [odb::dbNet_create $block $tie_name]
        set tie      [odb::dbInst_create $block $tie_master $tie_name]
        [$tie findITerm $tie_pin] connect $tie_net
    }
    [$inst findITerm SCD] connect $tie_net
    incr swapped
}
puts [format "scan flip-flops       %6d" $swapped]
repair_census floorplan/scan_flops

# The constraints name flip-flops, so they are read once the twins stand
read_sdc $func_sdc

# ===========================================================================
# Outline
# ===========================================================================

# Cell and macro area, scan twins and tie cells included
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

foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_w    [expr {double([$site getWidth]) / $dbu}]
set row_h     [expr {double([$site getHeight]) / $dbu}]
set margin_x  [expr {ceil($core_margin / $site_w) * $site_w}]
set margin_y  [expr {ceil($core_margin / $row_h) * $row_h}]

set vb_master [$db findMaster $view_buffer]
set lb_master [$db findMaster $line_buffer]
set vb_w      [expr {double([$vb_master getWidth]) / $dbu}]
set vb_h      [expr {double([$vb_master getHeight]) / $dbu}]
set lb_w      [expr {double([$lb_master getWidth]) / $dbu}]
set lb_h      [expr {double([$lb_master getHeight]) / $dbu}]
set bank_long [expr {2 * $vb_h + $bank_channel}]

# Each arm holds two banks and the bus gap between them, and beside it a
# strip for the notch pins
set ver_span   [expr {[edge_reach $pin_rows notch_vertical] + 2 * $macro_halo}]
set hor_span   [expr {[edge_reach $pin_rows notch_horizontal] + 2 * $macro_halo}]
set width_min  [expr {max((2 * $vb_w + $bank_gap + 2 * $margin_x) / (1 - $notch_share),
                          ($bank_long + $margin_x + $hor_span) / $notch_share)}]
set height_min [expr {max((2 * $vb_w + $bank_gap + 2 * $margin_y) / (1 - $notch_share),
                          ($bank_long + $margin_y + $ver_span) / $notch_share)}]

# The die must still hold both arms and their pin strips
lassign $die_size die_w die_h
if {$die_w < $width_min || $die_h < $height_min} {
    error [format "die %.2f x %.2f um is below the arms' minimum of %.2f x %.2f um" \
               $die_w $die_h $width_min $height_min]
}

# A whole number of sites and rows, as the outline of release 1.0 is
if {abs($die_w / $site_w - round($die_w / $site_w)) > 1e-6
    || abs($die_h / $row_h - round($die_h / $row_h)) > 1e-6} {
    error [format "die %.2f x %.2f um is not a whole number of %.2f um sites and %.2f um rows" \
               $die_w $die_h $site_w $row_h]
}
set die_w   [expr {round($die_w / $site_w) * $site_w}]
set die_h   [expr {round($die_h / $row_h) * $row_h}]
set notch_x [expr {round((1 - $notch_share) * $die_w / $site_w) * $site_w}]
set notch_y [expr {round((1 - $notch_share) * $die_h / $row_h) * $row_h}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_w - $margin_x}]
set core_y1 [expr {$die_h - $margin_y}]
set inner_x [expr {$notch_x - $margin_x}]
set inner_y [expr {$notch_y - $margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set l_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)
                  - ($core_x1 - $inner_x) * ($core_y1 - $inner_y)}]
puts [format "die                   %8.2f x %8.2f um, notch from (%.2f, %.2f)" \
          $die_w $die_h $notch_x $notch_y]
puts [format "cell area             %10.0f um2" $cell_area]
puts [format "macro area            %10.0f um2" $macro_area]
puts [format "L core area           %10.0f um2" $l_core]
puts [format "utilization           %10.3f" [expr {($cell_area + $macro_area) / $l_core}]]

# The platform's tracks on Metal1 to Metal5 miss the cells' grid, so these
# layers get 0.48 um columns and 0.42 um rows, which fall on every site and
# every row. Each layer has exactly one track grid: a second one would halve
# the pitch that pin placement and global routing see.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ===========================================================================
# Notch
# ===========================================================================

# Rows above the inner corner end at the notch's vertical edge
set notch_sites [expr {round(($inner_x - $core_x0) / $site_w)}]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y >= round($inner_y * $dbu)} {
        set name   [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL \
            $notch_sites [$site getWidth]
    }
}

# Placement blockage, and routing blockages on every layer from Metal1 up to
# TopMetal1. The router takes a blockage for metal, so on the pin layer of
# each notch edge the blockage starts one spacing beyond that edge, and the
# pins end on the edge. No wire fits into the strip between them.
create_blockage -region [list $notch_x $notch_y $die_w $die_h]

set ver_layer [lindex [dict get $pin_edges notch_vertical] 0]
set hor_layer [lindex [dict get $pin_edges notch_horizontal] 0]
set blocking 0
foreach layer [[$db getTech] getLayers] {
    if {[$layer getName] eq "Metal1"} {
        set blocking 1
    }
    if {$blocking && [$layer getType] in {ROUTING CUT}} {
        set x1 [expr {round($notch_x * $dbu)}]
        set y1 [expr {round($notch_y * $dbu)}]
        if {[$layer getName] eq $ver_layer} {
            incr x1 [$layer getSpacing]
        }
        if {[$layer getName] eq $hor_layer} {
            incr y1 [$layer getSpacing]
        }
        odb::dbObstruction_create $block $layer $x1 $y1 \
            [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]
    }
    if {[$layer getName] eq "TopMetal1"} {
        break
    }
}

# ===========================================================================
# Macros
# ===========================================================================

# Banks 0 and 1 in the upper arm: pin edges face across a horizontal channel
set upper_y [snap_down [expr {$core_y1 - $vb_h}] $row_h $core_y0]
set lower_y [snap_down [expr {$upper_y - $bank_channel - $vb_h}] $row_h $core_y0]
foreach bank {0 1} x [list $core_x0 [expr {$inner_x - $vb_w}]] {
    lassign [macros_of $view_buffer "u_bank${bank}\[./\]" 2] first second
    place_on_grid $first  $x $lower_y MX
    place_on_grid $second $x $upper_y R0
}

# Banks 2 and 3 in the right arm, turned so that the channel runs vertically
set right_x [snap_down [expr {$core_x1 - $vb_h}] $site_w $core_x0]
set left_x  [snap_down [expr {$right_x - $bank_channel - $vb_h}] $site_w $core_x0]
foreach bank {2 3} y [list [expr {$inner_y - $vb_w}] $core_y0] {
    lassign [macros_of $view_buffer "u_bank${bank}\[./\]" 2] first second
    place_on_grid $first  $left_x  $y R90
    place_on_grid $second $right_x $y R270
}

# Line buffers below the inner corner, pin edges facing across the
# predictor's channel
set line_top_y [expr {$inner_y - $line_corner_gap - $lb_h}]
lassign [macros_of $line_buffer "u_predictor\[./\]" 2] line_0 line_1
place_on_grid $line_0 [expr {$inner_x - $lb_w}] $line_top_y R0
place_on_grid $line_1 [expr {$inner_x - $lb_w}] [expr {$line_top_y - $line_channel - $lb_h}] MX

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5

# ===========================================================================
# Pins
# ===========================================================================

# Every pin in its written slot, its shape ending on the outline. The
# readout pins take the bottom edge of the corner square, the ring, trigger
# and test pins its left edge, and the link, clock and reset pins the two
# notch edges.
set pin_bounds [dict create \
    bottom           [list $core_x0 $notch_x] \
    left             [list $core_y0 $notch_y] \
    notch_horizontal [list 0 [expr {$core_x1 - $notch_x}]] \
    notch_vertical   [list 0 [expr {$core_y1 - $notch_y}]]]
set half [expr {$pin_length / 2}]
foreach row $pin_rows {
    lassign $row edge slot port
    lassign [dict get $pin_edges $edge] layer pitch
    lassign [dict get $pin_bounds $edge] low high
    set along [expr {$slot * round($pitch * $dbu) / double($dbu)}]
    if {$along <= $low || $along >= $high} {
        error [format "%s in slot %d lies %.2f um along the %s edge, outside %.2f to %.2f um" \
                   $port $slot $along $edge $low $high]
    }
    switch $edge {
        bottom {
            set center [list $along $half]
            set size   [list $pin_width $pin_length]
        }
        left {
            set center [list $half $along]
            set size   [list $pin_length $pin_width]
        }
        notch_horizontal {
            set center [list [expr {$notch_x + $along}] [expr {$notch_y - $half}]]
            set size   [list $pin_width $pin_length]
        }
        notch_vertical {
            set center [list [expr {$notch_x - $half}] [expr {$notch_y + $along}]]
            set size   [list $pin_length $pin_width]
        }
    }
    place_pin -pin_name $port -layer $layer -pin_size $size \
        -location [lmap value $center {format %.3f $value}]
}
puts [format "pins                  %6d in their written slots" [llength $pin_rows]]

# ===========================================================================
# Results
# ===========================================================================

write_db  $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
