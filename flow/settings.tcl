# ---------------------------------------------------------------------------
# settings.tcl    Layout settings of the tfa block by stage
# ---------------------------------------------------------------------------

# ===========================================================================
# Paths and libraries
# ===========================================================================

set flow_dir      [file dirname [file normalize [info script]]]
set root_dir      [file dirname $flow_dir]
set build_dir     $root_dir/build/tfa
set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2

set netlist       $build_dir/synth/tfa.v
set func_sdc      $root_dir/constraints/func.sdc
if {[info exists ::env(TFA_NETLIST)]} {
    set netlist   $::env(TFA_NETLIST)
}
if {[info exists ::env(TFA_SDC)]} {
    set func_sdc  $::env(TFA_SDC)
}

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set view_buffer   RM_IHPSG13_2P_1024x32_c2_bm_bist
set line_buffer   RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_lefs    [list $kit_dir/sg13g2_sram/lef/$view_buffer.lef \
                        $kit_dir/sg13g2_sram/lef/$line_buffer.lef]
set slow_libs     [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit_dir/sg13g2_sram/lib/${view_buffer}_slow_1p08V_125C.lib \
                        $kit_dir/sg13g2_sram/lib/${line_buffer}_slow_1p08V_125C.lib]
set dont_use      {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ===========================================================================
# Floorplan
# ===========================================================================

# Outline of release 1.0, sized at 52% utilization from its netlist. Later
# releases keep it, so that the abstract stays a drop-in for the chip.
set die_size         {2680.80 2683.80}
set notch_share      0.40
set core_margin      10.0
set site_name        CoreSite
set track_x          0.48
set track_y          0.42

# Macro arrangement, in microns
set macro_halo       10.0
set bank_channel     140.0
set line_channel     60.0
set line_corner_gap  100.0
set bank_gap         120.0

# Flip-flops and their scan twins
set scan_flops       {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
                      sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                      sg13g2_dfrbp_1  sg13g2_sdfrbp_1
                      sg13g2_dfrbp_2  sg13g2_sdfrbp_2}
set scan_tie_cell    {sg13g2_tielo L_LO}
set scan_tie_loads   8

# Pins by edge, with layer and pitch. Slots count from the lower-left corner
# of the box along the outer edges and from the inner corner of the notch
# along its two edges. The pitches are whole tracks, 12 on the outer edges
# and 4 on the notch edges.
set pin_order_file   $root_dir/constraints/pin_order.csv
set pin_edges        {bottom           {Metal2 5.76}
                      left             {Metal3 5.04}
                      notch_horizontal {Metal2 1.92}
                      notch_vertical   {Metal3 1.68}}
set pin_width        0.2
set pin_length       2.0

# Routing: Metal1 is left to cell pins and rails, and no signal goes above
# Metal5
set signal_layers    Metal2-Metal5
set top_signal_layer Metal5

# ===========================================================================
# Power grid
# ===========================================================================

set rail_width            0.44

# A Metal5 strap above a rail would leave that rail without vias to
# TopMetal1, so the straps lie midway between rails (1.89 + 5 x 3.78 um) and
# both nets keep that spacing at a pitch of 20 rows.
set strap5_width          2.4
set strap5_pitch          75.6
set strap5_offset         20.79

# Each net every 37.8 um, so that a strap crosses the 47 um wide band of
# VDD! stripes of every turned macro
set strap_top_width       2.2
set strap_top_pitch       37.8
set strap_top_offset      10.0

set macro_strap5_width    2.0
set macro_strap5_pitch    20.0

# ===========================================================================
# Placement
# ===========================================================================

set place_density    0.62
set picture_width    1200

# Tie cells: loads of one tie, and the box in um that holds its pins
set tie_loads        8
set tie_span         20.0

# ===========================================================================
# Routing
# ===========================================================================

# The fill of the GDS raises a net's wire capacitance by up to 30% where it
# runs beside fill over its whole length (run fill-01). Downsizing keeps
# setup at the slow corner met by a margin with every wire that much
# heavier, and the final layout is checked against it.
set fill_wire_scale     1.30
set resize_setup_margin 0.10

# ===========================================================================
# Floorplan check
# ===========================================================================

# The layout grows the synthesized standard-cell area by its scan
# flip-flops, tie cells, clock trees and repair buffers: by 1.25 at
# placement and 1.29 in the final layout of the ungated netlist of release
# 1.2's function. Utilization over the L is held within a band around what
# that growth gives.
set check_cell_growth    1.27
set check_util_tolerance 0.03
set check_channel_max    0.65
set check_pin_tolerance  0.10

# ===========================================================================
# Clock tree check
# ===========================================================================

# Targets of the final layout at the slow corner without derate, in ns:
# spread of the flip-flop arrivals, latest arrival at any sink, and the
# window of each macro clock pin's lead over its read-data flip-flops
set check_clock_targets {
    clk_core {skew 0.45  insertion 2.50  advance {0.15 0.80}}
    clk_link {skew 0.06  insertion 0.70  advance {}}
    clk_ring {skew 0.06  insertion 0.90  advance {}}
}

# ===========================================================================
# Options of the layout tool
# ===========================================================================

# Options that only the project's layout tool takes are kept in the tool
# layer, which names its file in LAYOUT_TOOL_OPTIONS; the stages append these
# lists to their commands.
set opt_tool_options    {}
set place_tool_options  {}
set cts_tool_options    {}
set repair_tool_options {}
set route_tool_options  {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} {
    source $::env(LAYOUT_TOOL_OPTIONS)
}

# ===========================================================================
# Shared measures
# ===========================================================================

# Area of the L-shaped core: the core box less the corner that the notch's
# placement blockage and the core margins cut off
proc l_core_area {block} {
    set dbu  [$block getDefUnits]
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set notch_x [$die xMax]
    set notch_y [$die yMax]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch_x [$box xMin]
            set notch_y [$box yMin]
        }
    }
    set inner_x [expr {$notch_x - ([$core xMin] - [$die xMin])}]
    set inner_y [expr {$notch_y - ([$core yMin] - [$die yMin])}]
    expr {(double([$core dx]) * [$core dy]
           - double([$core xMax] - min($inner_x, [$core xMax]))
             * ([$core yMax] - min($inner_y, [$core yMax]))) / $dbu / $dbu}
}

# Class of a cell. Synthesis names its cells _N_ or after their register,
# logic that setup repair rebuilds or copies is named remap or clone, and the
# layout names each buffer after the step that made it, so a buffer or
# inverter under another name was added by a layout repair.
proc cell_class {inst} {
    set master [$inst getMaster]
    set cell   [$master getName]
    set name   [$inst getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -regexp -- $cell {
        {^sg13g2_fill_}           { return fill }
        {^sg13g2_decap_}          { return decap }
        {^sg13g2_tie(hi|lo)$}     { return tie }
        {^sg13g2_antenna}         { return antenna }
        {^sg13g2_s?lgcp_}         { return clock }
        {^sg13g2_(s?df|dl[hl])}   { return flop }
        {^sg13g2_(buf|inv|dlygate)} {}
        default                   { return logic }
    }
    if {[regexp {^(clkbuf|clock_split)} $name]} {
        return clock
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return clock
        }
    }
    if {[regexp {^_[0-9]+_$|\$|^remap|^clone} $name]} {
        return logic
    }
    return repair
}

# Cause of a repair buffer, from the prefix that its step gives its name
proc repair_cause {name} {
    regexp {^([a-z_]+?)_?[0-9]} $name -> prefix
    switch -- [expr {[info exists prefix] ? $prefix : ""}] {
        input - output   { return port }
        scan_en_buffer   { return scan_enable }
        rebuffer         { return rebuffer }
        fanout           { return fanout }
        load_slew        { return slew }
        max_cap          { return capacitance }
        wire             { return wire }
        hold             { return hold }
        split            { return setup }
        default          { return other }
    }
}

# One line of cell counts by class and of repair buffers by cause, which
# the repair census reads from the stage logs after each step
proc repair_census {step} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set counts [dict create flop 0 clock 0 logic 0 tie 0 antenna 0 repair 0]
    set area   0.0
    foreach inst [$block getInsts] {
        set class [cell_class $inst]
        if {$class in {macro fill decap}} {
            continue
        }
        dict incr counts $class
        if {$class eq "repair"} {
            dict incr counts repair.[repair_cause [$inst getName]]
        }
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts "census $step area [format %.0f $area] $counts"
}

# Drivers of the nets that break a slew, capacitance or fanout limit, in
# each of the given modes or in the one in force
proc limit_violators {{modes {}}} {
    set drivers [dict create]
    foreach mode [expr {[llength $modes] ? $modes : {{}}}] {
        if {$mode ne ""} {
            set_mode $mode
        }
        foreach check {-max_slew -max_capacitance -max_fanout} {
            sta::with_output_to_variable text {
                report_check_types $check -violators
            }
            foreach line [split $text "\n"] {
                if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
                    continue
                }
                set nets [concat [get_nets -quiet -of_objects [get_pins -quiet $name]] \
                                 [get_nets -quiet -of_objects [get_ports -quiet $name]]]
                foreach net $nets {
                    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
                        dict lappend drivers [get_full_name $pin] $check
                    }
                    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
                        dict lappend drivers [get_full_name $port] $check
                    }
                }
            }
        }
    }
    return $drivers
}

# Repair of the slew, capacitance and fanout limits. The router's repair also
# splits nets of 7 or 8 loads longer than about 50 um, which meet the fanout
# limit of 8, to leave room for what routing may add. Those splits are taken
# out again, except on nets into set or reset pins and macros, where the
# repair's cures against crosstalk stay.
proc repair_limits {{modes {}}} {
    set violators [limit_violators $modes]
    set block     [ord::get_db_block]
    set before    [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    repair_design

    set splits {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] || ![string match fanout* $name]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && ![dict exists $before [[$driver getInst] getName]]} {
            set net    [[[$driver getInst] findITerm A] getNet]
            set driver [$net getFirstOutput]
        }
        if {$driver ne "NULL"} {
            set root "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        } else {
            set root [[lindex [$net getBTerms] 0] getName]
        }
        set root [string map {\\ {}} $root]
        if {[dict exists $violators $root] && "-max_fanout" in [dict get $violators $root]} {
            continue
        }
        set guarded 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]
                    || [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                    set guarded 1
                }
            }
        }
        if {!$guarded} {
            lappend splits $name
        }
    }
    if {[llength $splits]} {
        remove_buffers {*}$splits
    }
    puts [format "fanout splits removed %6d" [llength $splits]]
}

# Written pin order, one row a port bit: edge, slot and port. A bus written
# as NAME[first:last] fills consecutive slots from the slot of its row.
# Every signal port of the block must stand in it exactly once, each in a
# slot of its own.
proc read_pin_order {file block} {
    global pin_edges
    set source [open $file]
    set lines  [split [read $source] "\n"]
    close $source

    set rows   {}
    set taken  {}
    set faults {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || $line eq "edge,slot,ports"} {
            continue
        }
        if {![regexp {^(\w+),(\d+),(\w+)(?:\[(\d+)(?::(\d+))?\])?$} $line -> edge slot bus first last]} {
            lappend faults "line $number unreadable: $line"
            continue
        }
        if {![dict exists $pin_edges $edge]} {
            lappend faults "line $number names no edge of the block: $edge"
            continue
        }
        scan $slot %d slot
        if {$first eq ""} {
            set names [list $bus]
        } else {
            scan $first %d first
            if {$last eq ""} {
                set last $first
            }
            scan $last %d last
            set step  [expr {$first > $last ? -1 : 1}]
            set names {}
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$bus\[$bit\]"
            }
        }
        foreach name $names {
            if {[dict exists $taken $edge $slot]} {
                lappend faults "$name and [dict get $taken $edge $slot] share slot $slot of $edge"
            }
            dict set taken $edge $slot $name
            lappend rows [list $edge $slot $name]
            incr slot
        }
    }

    set count {}
    foreach row $rows {
        dict incr count [lindex $row 2]
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $count $name]} {
            lappend faults "port $name missing"
            continue
        }
        if {[dict get $count $name] > 1} {
            lappend faults "port $name written [dict get $count $name] times"
        }
        dict unset count $name
    }
    foreach name [dict keys $count] {
        lappend faults "$name is no signal port of the block"
    }

    if {[llength $faults]} {
        error "pin order $file disagrees with the block, [llength $faults] faults:\
               [join [lrange $faults 0 4] {; }]"
    }
    return $rows
}
