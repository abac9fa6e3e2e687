# ---------------------------------------------------------------------------
# change1.tcl    Netlist patch of change 1, trigger edge select
# ---------------------------------------------------------------------------

# Sourced by the ECO stage (flow/eco.tcl) inside its incremental global
# route, with the fill taken out and every placed cell locked. New cells are
# placed where decap cells stood beside their loads, and only those decap
# cells are removed. ECO_SCAN_CHAINS names the chain list of the start, and
# the list with the new flops goes to the stage's output folder.

set patch_max_fanout 8
set patch_search_um  40.0
set patch_flop       sg13g2_sdfrbpq_1
set patch_prefix     eco1_

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]

# ===========================================================================
# Lookups
# ===========================================================================

proc patch_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the start database has no instance $name"
    }
    return $inst
}

proc patch_pin_net {name pin} {
    set iterm [[patch_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return [$iterm getNet]
}

proc patch_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A net that takes one more load, within the fanout limit
proc patch_room {net} {
    set count [llength [patch_loads $net]]
    if {$count >= $::patch_max_fanout} {
        error "[$net getName] has $count loads, no room for another"
    }
    return $net
}

proc patch_cell_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc patch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Names as the database holds them, with escaped brackets
proc patch_escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Center of an instance in microns
proc patch_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ===========================================================================
# New cells and nets
# ===========================================================================

set patch_cells {}
set patch_nets  {}

proc patch_net {name} {
    set net [odb::dbNet_create $::block [patch_escape $name]]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    lappend ::patch_nets $name
    return $net
}

# A cell with its pins on the given nets; a pin given as a name gets a new
# net of that name
proc patch_cell {master name pins} {
    set master_object [$::db findMaster $master]
    if {$master_object eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $master_object [patch_escape $name]]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    foreach {pin net} $pins {
        if {![string match "*_p_odb__dbNet" $net]} {
            set net [patch_net $net]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        if {[$iterm isInputSignal]} {
            patch_room $net
        }
        $iterm connect $net
    }
    lappend ::patch_cells $name
    return $inst
}

proc patch_output {name pin} {
    return [[[patch_inst $name] findITerm $pin] getNet]
}

# Moves one load pin to another net
proc patch_move {iterm net} {
    patch_room $net
    $iterm disconnect
    $iterm connect $net
}

# ===========================================================================
# Start database
# ===========================================================================

# Registers of release 1.1, by their synthesized names
set trigger_sync     u_view_ctrl.u_trigger_sync.u_stage2
set trigger_previous {u_view_ctrl.trigger_previous$_DFF_PN0_}
set ring_flush_sync  u_registers.u_core_flush.u_request_sync.u_stage2
set write_data_0     {u_ring_stop.ring_out_data[0]$_DFF_PN0_}
set module_id_0      {u_registers.module_id[0]$_DFFE_PN0P_}
set config_hold_12   {u_registers.config_hold[12]$_DFFE_PP_}
set core_copy_0      {u_registers.cfg_module_id[0]$_DFFE_PN0P_}

set sync_net     [patch_pin_net $trigger_sync Q]
set previous_net [patch_pin_net $trigger_previous Q]
set flushing_net [patch_pin_net $ring_flush_sync Q]
set write_net    [patch_pin_net $write_data_0 Q]

# The gates of the edge term: every load of the two samples but the
# previous-sample register and scan buffers
proc patch_edge_loads {net} {
    set loads {}
    foreach iterm [patch_loads $net] {
        set cell [patch_cell_of $iterm]
        set pin  [[$iterm getMTerm] getName]
        if {[string match "*df*" $cell] || [string match "sg13g2_buf_*" $cell]} {
            continue
        }
        lappend loads $iterm
    }
    if {[llength $loads] == 0} {
        error "[$net getName] feeds no gate of the edge term"
    }
    return $loads
}
set sync_loads     [patch_edge_loads $sync_net]
set previous_loads [patch_edge_loads $previous_net]
puts "edge term gates: [llength $sync_loads] on the synchronized sample,\
      [llength $previous_loads] on the previous sample"

# Address decode of the ring registers: the synthesized read multiplexer
# has a nor4 of the upper four bits, and 0x07 adds the lower three.
proc patch_gate {master inputs} {
    set first [$::block findNet [lindex [dict values $inputs] 0]]
    if {$first eq "NULL"} {
        error "no net [lindex [dict values $inputs] 0]"
    }
    foreach load [$first getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set nets {}
        foreach pin [dict keys $inputs] {
            set iterm [$inst findITerm $pin]
            lappend nets [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        }
        if {[string map {\\ {}} $nets] eq [string map {\\ {}} [dict values $inputs]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "no $master with inputs $inputs"
}

# A net of the same signal with room for one more load: the net itself, the
# output of a buffer on it, or a new buffer that takes over a scan data load
set patch_taps 0
proc patch_tap {net} {
    if {[llength [patch_loads $net]] < $::patch_max_fanout} {
        return $net
    }
    foreach iterm [patch_loads $net] {
        set inst [$iterm getInst]
        if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {[llength [patch_loads $output]] < $::patch_max_fanout} {
                return $output
            }
        }
    }
    foreach iterm [patch_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set name [format "%stap_%d" $::patch_prefix [incr ::patch_taps]]
            $iterm disconnect
            patch_cell sg13g2_buf_1 $name [list A $net X ${name}_net]
            set output [patch_output $name X]
            $iterm connect $output
            return $output
        }
    }
    error "[$net getName] is full and has no scan data load to hand over"
}
proc address {bit} {
    return "u_ring_stop.reg_address\[$bit\]"
}
set upper_zero  [patch_gate sg13g2_nor4_1 [dict create A [address 6] B [address 4] C [address 5] D [address 3]]]

# Read data bit 0: the gate of the multiplexer that all six registers with a
# bit 0 reach, next to the ring output register. At 0x07 it reads 0.
set read_sources {u_registers.module_id[0] u_registers.k_init[0] u_registers.scratch[0]
                  u_registers.views_snapshot[0] u_registers.late_snapshot[0] u_registers.lost_snapshot[0]}
proc patch_cone_sources {net depth} {
    set sources {}
    if {$depth == 0} {
        return $sources
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match "*df*" [[$inst getMaster] getName]]} {
            lappend sources [$net getName]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend sources {*}[patch_cone_sources [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $sources]
}
set read_net ""
set read_size 0
set pending [list [patch_pin_net {u_ring_stop.ring_out_data[0]$_DFF_PN0_} D]]
for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $pending {
        set gate [patch_driver $net]
        if {$gate eq "" || [string match "*df*" [[$gate getMaster] getName]]} {
            continue
        }
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            set candidate [$input getNet]
            set sources [patch_cone_sources $candidate 4]
            set all 1
            foreach source $read_sources {
                if {[patch_escape $source] ni $sources && $source ni $sources} {
                    set all 0
                }
            }
            if {$all && [llength [patch_loads $candidate]] == 1
                && ($read_net eq "" || [llength $sources] < $read_size)} {
                set read_net  $candidate
                set read_size [llength $sources]
            }
            lappend next $candidate
        }
    }
    set pending $next
}
if {$read_net eq ""} {
    error "no net of the read multiplexer carries bit 0 of all six registers"
}
set read_load [lindex [patch_loads $read_net] 0]
puts "read data bit 0: [$read_net getName] into [[$read_load getInst] getName]/[[$read_load getMTerm] getName]"

# Start and load of the configuration handshake: the select nets of the
# held-data and core-copy multiplexers, or their complements
proc patch_select {register} {
    set gate [patch_driver [patch_pin_net $register D]]
    if {$gate ne "" && [[$gate getMaster] getName] eq "sg13g2_inv_1"} {
        set gate [patch_driver [[$gate findITerm A] getNet]]
    }
    # D is the inverted a22oi: A1/A2 hold the register, B1/B2 the new value
    if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_a22oi_1"} {
        error "$register is not loaded through an a22oi"
    }
    return [list [[$gate findITerm B2] getNet] [[$gate findITerm A1] getNet]]
}

# The net or its complement with room, and its polarity
proc patch_with_room {true_net false_net} {
    foreach {net polarity} [list $true_net 1 $false_net 0] {
        if {[llength [patch_loads $net]] < $::patch_max_fanout} {
            return [list $net $polarity]
        }
    }
    error "neither [$true_net getName] nor [$false_net getName] has room"
}
lassign [patch_with_room {*}[patch_select $config_hold_12]] start_net start_true
lassign [patch_with_room {*}[patch_select $core_copy_0]] load_net load_true
puts "handshake start [$start_net getName] (true $start_true), load [$load_net getName] (true $load_true)"

# A net of a buffer tree with room: the net itself or the output of another
# buffer on the same input, nearest the given point when one is given
proc patch_sibling {net {point {}}} {
    if {[llength [patch_loads $net]] < $::patch_max_fanout} {
        return $net
    }
    set driver [patch_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "[$net getName] is full and has no buffer"
    }
    set best ""
    set best_distance 1e9
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            continue
        }
        set sibling [[$inst findITerm X] getNet]
        if {[llength [patch_loads $sibling]] >= $::patch_max_fanout} {
            continue
        }
        set distance 0
        if {$point ne ""} {
            lassign [patch_center $inst] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        }
        if {$distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no buffer beside the driver of [$net getName] has room"
    }
    return $best
}

# The scan enable net with room nearest a point, among the nets of the
# scan_en tree
proc patch_scan_enable {point} {
    set best ""
    set best_distance 1e9
    foreach net [$::block getNets] {
        if {![string match "scan_en*" [$net getName]]
            || [llength [patch_loads $net]] >= $::patch_max_fanout} {
            continue
        }
        set driver [patch_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [patch_center $driver] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net of the scan_en tree has room"
    }
    return $best
}

proc patch_reset_like {register} {
    return [patch_sibling [patch_pin_net $register RESET_B] [patch_center [patch_inst $register]]]
}

# ===========================================================================
# Ring domain: TRIG_CTRL
# ===========================================================================

set select_7 [patch_cell sg13g2_and4_1 ${patch_prefix}select_7 \
                  [list A $upper_zero B [patch_tap [$block findNet [address 2]]] \
                        C [patch_tap [$block findNet [address 0]]] D [patch_tap [$block findNet [address 1]]] \
                        X u_registers.select_7]]
set edge_net [patch_net u_registers.trigger_edge]
patch_cell sg13g2_mux2_1 ${patch_prefix}edge_write \
    [list A0 $edge_net A1 $write_net S [patch_output ${patch_prefix}select_7 X] X u_registers.trigger_edge_next]
patch_cell $patch_flop {u_registers.trigger_edge$_DFFE_PN0P_} \
    [list D [patch_output ${patch_prefix}edge_write X] Q $edge_net \
          RESET_B [patch_reset_like $module_id_0]]

# Read bit: at 0x07 the multiplexer gives 0, so an XOR adds EDGE there
patch_cell sg13g2_and2_1 ${patch_prefix}edge_read \
    [list A [patch_output ${patch_prefix}select_7 X] B $edge_net X u_registers.trigger_edge_read]
patch_cell sg13g2_xor2_1 ${patch_prefix}read_bit \
    [list A $read_net B [patch_output ${patch_prefix}edge_read X] X u_registers.reg_read_data_0]
patch_move $read_load [patch_output ${patch_prefix}read_bit X]

# Held data bit 13, loaded with the others at the handshake start
set hold_net [patch_net {u_registers.config_hold[13]}]
set hold_mux [expr {$start_true ? [list A0 $hold_net A1 $edge_net] : [list A0 $edge_net A1 $hold_net]}]
patch_cell sg13g2_mux2_1 ${patch_prefix}hold_load \
    [concat $hold_mux [list S $start_net X {u_registers.config_hold_next[13]}]]
patch_cell sg13g2_tiehi ${patch_prefix}hold_tie [list L_HI u_registers.config_hold_tie_13]
patch_cell $patch_flop {u_registers.config_hold[13]$_DFFE_PP_} \
    [list D [patch_output ${patch_prefix}hold_load X] Q $hold_net \
          RESET_B [patch_output ${patch_prefix}hold_tie L_HI]]

# ===========================================================================
# Core domain: copy of EDGE, arming and edge select
# ===========================================================================

set copy_net [patch_net u_registers.cfg_trigger_edge]
set copy_mux [expr {$load_true ? [list A0 $copy_net A1 $hold_net] : [list A0 $hold_net A1 $copy_net]}]
patch_cell sg13g2_mux2_1 ${patch_prefix}copy_load \
    [concat $copy_mux [list S $load_net X u_registers.cfg_trigger_edge_next]]
patch_cell $patch_flop {u_registers.cfg_trigger_edge$_DFFE_PN0P_} \
    [list D [patch_output ${patch_prefix}copy_load X] Q $copy_net \
          RESET_B [patch_reset_like $core_copy_0]]

# Armed once the copy has loaded, or while the ring side flushes after its
# own reset
if {!$load_true} {
    error "the load select [$load_net getName] is its complement; the arming gate needs the true one"
}
set armed_net [patch_net u_view_ctrl.trigger_armed]
patch_cell sg13g2_or3_1 ${patch_prefix}arm \
    [list A $armed_net B $load_net C $flushing_net X u_view_ctrl.trigger_armed_next]
patch_cell $patch_flop {u_view_ctrl.trigger_armed$_DFFE_PN0P_} \
    [list D [patch_output ${patch_prefix}arm X] Q $armed_net \
          RESET_B [patch_reset_like $trigger_previous]]

# Both samples pass an XOR with EDGE ahead of the edge term, and the
# synchronized one is also held low until the detector is armed
patch_cell sg13g2_xor2_1 ${patch_prefix}sync_select \
    [list A $sync_net B $copy_net X u_view_ctrl.trigger_now_edge]
patch_cell sg13g2_and2_1 ${patch_prefix}sync_armed \
    [list A [patch_output ${patch_prefix}sync_select X] B $armed_net X u_view_ctrl.trigger_now]
patch_cell sg13g2_xor2_1 ${patch_prefix}previous_select \
    [list A $previous_net B $copy_net X u_view_ctrl.trigger_before]
foreach iterm $sync_loads {
    patch_move $iterm [patch_output ${patch_prefix}sync_armed X]
}
foreach iterm $previous_loads {
    patch_move $iterm [patch_output ${patch_prefix}previous_select X]
}

# ===========================================================================
# Dead gates
# ===========================================================================

set swept {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [patch_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
                    set used 1
                }
            }
        }
        if {$outputs > 0 && !$used && ![string match "sg13g2_tie*" [$master getName]]} {
            lappend swept "[$inst getName] [$master getName]"
            odb::dbInst_destroy $inst
            set sweeping 1
        }
    }
}
puts "dead gates swept: [llength $swept] [join $swept {, }]"

# ===========================================================================
# Scan
# ===========================================================================

# Each new flop joins the chain of its clock after a flop of that clock
# near it, which is no synchronizer stage, so that the successor's scan
# data comes from the new flop. The clock pin joins a leaf with room.
proc patch_chains {file} {
    set chains {}
    set current ""
    foreach line [split [read [open $file]] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
            set current $index
            dict set chains $index [dict create clock $clock flops {}]
        } elseif {$line ne "" && ![string match "#*" $line]} {
            dict with chains $current {
                lappend flops $line
            }
        }
    }
    return $chains
}
if {![info exists ::env(ECO_SCAN_CHAINS)]} {
    error "ECO_SCAN_CHAINS names no chain list"
}
set chains [patch_chains $::env(ECO_SCAN_CHAINS)]

# The clock leaf of a register, and the clock of its chain
proc patch_chain_of {name} {
    dict for {index chain} $::chains {
        set position [lsearch -exact [dict get $chain flops] $name]
        if {$position >= 0} {
            return [list $index $position]
        }
    }
    error "$name is in no scan chain"
}

# Placement target of a new cell: the mean of the placed cells on its
# signal nets, or on those of the new cells next to it where it has none
proc patch_target {inst {depth 2}} {
    set xs {}
    set ys {}
    set unplaced {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 10
            || [[$iterm getMTerm] getName] in {RESET_B SCD SCE CLK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getName] in {SCD SCE}} {
                continue
            }
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            if {[$cell getPlacementStatus] ne "NONE"} {
                lassign [patch_center $cell] x y
                lappend xs $x
                lappend ys $y
            } else {
                lappend unplaced $cell
            }
        }
    }
    if {[llength $xs] == 0 && $depth > 1} {
        foreach cell [lsort -unique $unplaced] {
            set point [patch_target $cell [expr {$depth - 1}]]
            if {$point ne ""} {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
    }
    if {[llength $xs] == 0} {
        return ""
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set new_flops [list {u_registers.trigger_edge$_DFFE_PN0P_} {u_registers.config_hold[13]$_DFFE_PP_} \
                    {u_registers.cfg_trigger_edge$_DFFE_PN0P_} {u_view_ctrl.trigger_armed$_DFFE_PN0P_}]
set neighbours [dict create \
    {u_registers.trigger_edge$_DFFE_PN0P_}  {u_registers.module_id[0]$_DFFE_PN0P_} \
    {u_registers.config_hold[13]$_DFFE_PP_} {u_registers.config_hold[12]$_DFFE_PP_} \
    {u_registers.cfg_trigger_edge$_DFFE_PN0P_} {u_registers.cfg_module_id[0]$_DFFE_PN0P_} \
    {u_view_ctrl.trigger_armed$_DFFE_PN0P_} {u_view_ctrl.trigger_previous$_DFF_PN0_}]

set stitched {}
set clock_roots {}
foreach name $new_flops {
    set flop [patch_inst $name]
    set like [patch_inst [dict get $neighbours $name]]

    # Clock: the root of the neighbour's tree, whose leaf is chosen once the
    # flop is placed
    set leaf [[$like findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$leaf getName] -> root]} {
        error "[$like getName] is not clocked from a leaf: [$leaf getName]"
    }
    dict set clock_roots $name $root
    set target [patch_target $flop]
    if {$target eq ""} {
        set target [patch_center $like]
    }
    lassign $target tx ty

    # Scan: after the flop of the same clock nearest the targets
    lassign [patch_chain_of [dict get $neighbours $name]] chain_index -
    set chain [dict get $chains $chain_index]
    set before ""
    set before_distance 1e9
    foreach candidate [dict get $chain flops] {
        if {[string match "*sync*" $candidate] || [string match "*u_stage*" $candidate]} {
            continue
        }
        set inst [$block findInst $candidate]
        if {$inst eq "NULL"} {
            continue
        }
        lassign [patch_center $inst] cx cy
        set distance [expr {abs($cx - $tx) + abs($cy - $ty)}]
        if {$distance < $before_distance} {
            set before $candidate
            set before_distance $distance
        }
    }
    set flops    [dict get $chain flops]
    set position [lsearch -exact $flops $before]
    if {$position == [llength $flops] - 1} {
        error "$before ends chain $chain_index"
    }
    set after    [patch_inst [lindex $flops [expr {$position + 1}]]]
    set scan_in  [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_in
    [$after findITerm SCD] connect [[$flop findITerm Q] getNet]
    set enable [[$after findITerm SCE] getNet]
    if {[llength [patch_loads $enable]] >= $patch_max_fanout} {
        set enable [patch_scan_enable [list $tx $ty]]
    }
    [$flop findITerm SCE] connect $enable
    dict set chains $chain_index flops [linsert $flops [expr {$position + 1}] $name]
    lappend stitched "$name: chain $chain_index after $before"
}
puts "scan:\n  [join $stitched "\n  "]"

set channel [open $out_dir/scan_chains.txt w]
puts $channel "# scan_chains.txt    Scan chains in shift order, generated by eco/change1.tcl"
puts $channel "# chain INDEX CLOCK LENGTH, then one flop a line from scan_in to scan_out"
dict for {index chain} $chains {
    puts $channel "chain $index [dict get $chain clock] [llength [dict get $chain flops]]"
    puts $channel [join [dict get $chain flops] "\n"]
}
close $channel

# ===========================================================================
# Placement
# ===========================================================================

# Each new cell takes the nearest span of its width, in a row within the
# search distance of its target, that holds only decap cells and empty
# sites. The decap cells in the span are removed.
set window_um [expr {$patch_search_um + 20.0}]
set targets {}
foreach name $patch_cells {
    set inst [patch_inst $name]
    set target [patch_target $inst]
    if {$target ne ""} {
        dict set targets $name $target
    }
}
set xs [lmap {name target} $targets {lindex $target 0}]
set ys [lmap {name target} $targets {lindex $target 1}]
set window [list [expr {round(([tcl::mathfunc::min {*}$xs] - $window_um) * $dbu)}] \
                 [expr {round(([tcl::mathfunc::min {*}$ys] - $window_um) * $dbu)}] \
                 [expr {round(([tcl::mathfunc::max {*}$xs] + $window_um) * $dbu)}] \
                 [expr {round(([tcl::mathfunc::max {*}$ys] + $window_um) * $dbu)}]]
lassign $window wx0 wy0 wx1 wy1

# Occupied spans by row, decap cells apart
set occupied {}
set decaps   {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [lsearch -exact $patch_cells [$inst getName]] >= 0} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} {
        continue
    }
    set span [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    if {[string match "sg13g2_decap_*" [[$inst getMaster] getName]]} {
        lappend decaps $span
    } else {
        lappend occupied $span
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $wy0 || [$box yMin] >= $wy1} {
        continue
    }
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
                      [[$row getSite] getWidth]]
}

proc patch_overlaps {spans x0 x1 y0 y1} {
    set hits {}
    foreach span $spans {
        lassign $span sx0 sx1 sy0 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            lappend hits $span
        }
    }
    return $hits
}

# Leaves of every clock tree, by the name of the tree's root
set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
        dict lappend leaves $root $net
    }
}

# The leaf of a tree with room nearest a point, and its distance
proc patch_leaf {root point} {
    lassign $point px py
    set best ""
    set best_distance 1e9
    foreach net [dict get $::leaves $root] {
        set driver [patch_driver $net]
        if {$driver eq "" || [llength [patch_loads $net]] >= $::patch_max_fanout} {
            continue
        }
        lassign [patch_center $driver] bx by
        set distance [expr {abs($bx - $px) + abs($by - $py)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $root has room"
    }
    list $best $best_distance
}

# A new flip-flop joins the leaf with room nearest to its loads and is placed
# beside that leaf's buffer, so that its clock wire stays short; its data
# paths have the slack
set removed_decaps {}
set placed {}
foreach name $patch_cells {
    set inst   [patch_inst $name]
    set width  [[$inst getMaster] getWidth]
    set target [patch_target $inst]
    if {$target eq ""} {
        error "$name has no placed neighbour"
    }
    if {[dict exists $clock_roots $name]} {
        set leaf [lindex [patch_leaf [dict get $clock_roots $name] $target] 0]
        [$inst findITerm CLK] connect $leaf
        set target [patch_center [patch_driver $leaf]]
    }
    lassign $target tx ty
    set tx [expr {round($tx * $dbu)}]
    set ty [expr {round($ty * $dbu)}]
    set limit [expr {$patch_search_um * $dbu}]
    set best ""
    set best_distance 1e18
    foreach row $rows {
        lassign $row rx0 rx1 ry0 ry1 orient site
        set dy [expr {abs(($ry0 + $ry1) / 2 - $ty)}]
        if {$dy > $limit} {
            continue
        }
        # Sites from the target outwards
        set start [expr {$rx0 + (($tx - $width / 2 - $rx0) / $site) * $site}]
        for {set step 0} {$step * $site <= $limit} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $rx0 || $x + $width > $rx1} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $tx) + $dy}]
                if {$distance >= $best_distance} {
                    continue
                }
                if {[llength [patch_overlaps $occupied $x [expr {$x + $width}] $ry0 $ry1]] == 0} {
                    set best [list $x $ry0 $orient [patch_overlaps $decaps $x [expr {$x + $width}] $ry0 $ry1] \
                                  [expr {$ry1}]]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no room within $patch_search_um um of the target of $name"
    }
    lassign $best x y orient hits ytop
    foreach span $hits {
        set decap_name [lindex $span 4]
        set decap [$block findInst $decap_name]
        if {$decap ne "NULL"} {
            lappend removed_decaps "$decap_name [[$decap getMaster] getName]"
            odb::dbInst_destroy $decap
        }
        set decaps [lsearch -all -inline -not -exact $decaps $span]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend occupied [list $x [expr {$x + $width}] $y $ytop $name]
    lappend placed [format "%s %s at (%.2f, %.2f), %.2f um from its target" $name [[$inst getMaster] getName] \
                        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$best_distance / double($dbu)}]]
}
puts "cells placed:\n  [join $placed "\n  "]"

# Clock leaves of the new flip-flops and the distance to their buffers
set clocked {}
foreach name $new_flops {
    set flop [patch_inst $name]
    set leaf [[$flop findITerm CLK] getNet]
    lassign [patch_center $flop] fx fy
    lassign [patch_center [patch_driver $leaf]] bx by
    lappend clocked [format "%s: %s, its buffer %.1f um away" $name [$leaf getName] \
                         [expr {abs($bx - $fx) + abs($by - $fy)}]]
}
puts "clock leaves:\n  [join $clocked "\n  "]"
puts "decap cells removed: [llength $removed_decaps]"

set listing [open $out_dir/patch.txt w]
puts $listing "cells added [llength $patch_cells]"
puts $listing [join $placed "\n"]
puts $listing "nets added [llength $patch_nets]"
puts $listing "dead gates swept [llength $swept]"
foreach line $swept {
    puts $listing "  $line"
}
puts $listing "decap cells removed [llength $removed_decaps]"
foreach line $removed_decaps {
    puts $listing "  $line"
}
puts $listing "scan"
puts $listing "  [join $stitched "\n  "]"
puts $listing "clock leaves"
puts $listing "  [join $clocked "\n  "]"
close $listing

# ===========================================================================
# Constraints
# ===========================================================================

# The constraints were read before the new registers existed, so the
# exceptions that name the core copy are read again to reach its new bit
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    set_mode $mode
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
}
set_mode func
