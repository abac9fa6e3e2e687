# ---------------------------------------------------------------------------
# picture_change1.tcl    Pictures of the ECO cells of change 1
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
set out_dir $::env(ECO_PICTURE_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $out_dir/6_final.def

# The new cells by their names in the patch list
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set names {}
foreach line [split [read [open $out_dir/eco/patch.txt]] "\n"] {
    if {[regexp {^(\S+) (sg13g2_\S+) at } $line -> name]} {
        lappend names $name
    }
}
if {[llength $names] == 0} {
    error "the patch list names no cell"
}

# One picture around each new flip-flop and the gates beside it, and one of
# the whole patch, with the new cells highlighted
set margin 25.0
set groups {}
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    select -name [$inst getName] -type Inst
    set box [$inst getBBox]
    dict set groups $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set boxes [dict values $groups]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($dbu) - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($dbu) - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($dbu) + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($dbu) + $margin}]
save_image -area [list $x0 $y0 $x1 $y1] -width 1600 -display_option {Nets/Signal false} $out_dir/change1.png

set index 0
foreach name $names {
    if {![string match "*\$_DFF*" $name]} {
        continue
    }
    lassign [dict get $groups $name] bx0 by0 bx1 by1
    set cx [expr {($bx0 + $bx1) / 2.0 / $dbu}]
    set cy [expr {($by0 + $by1) / 2.0 / $dbu}]
    save_image -area [list [expr {$cx - 30}] [expr {$cy - 20}] [expr {$cx + 30}] [expr {$cy + 20}]] -width 1200 \
        $out_dir/change1_flop[incr index].png
}
puts "pictures: [expr {$index + 1}]"
