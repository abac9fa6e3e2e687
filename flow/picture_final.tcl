# ---------------------------------------------------------------------------
# picture_final.tcl    Floorplan picture of the final layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out_dir $build_dir/final

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $out_dir/6_final.def

# Signal and clock wires and the lower layers are left out, so that the
# macros, the cells, the top straps of the supply grid and the pins stay
# visible at the README's size
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1} {
    lappend hidden -display_option [list Layers/$layer false]
}
foreach {width name} [list $picture_width 6_final.png 960 6_final_small.png] {
    save_image -width $width {*}$hidden \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option [list "Instances/Physical/Fill cell" false] \
        $out_dir/$name
}
