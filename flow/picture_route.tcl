# ---------------------------------------------------------------------------
# picture_route.tcl    Routed layout and congestion pictures
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out_dir $build_dir/route

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $out_dir/5_route.def

# ===========================================================================
# Routed layout
# ===========================================================================

# Supply straps would hide the signal wires. The small copy goes into the
# run records and the README.
foreach {width name} [list $picture_width 5_route.png 480 5_route_small.png] {
    save_image -width $width \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        $out_dir/$name
}

# ===========================================================================
# Congestion
# ===========================================================================

# The routed database keeps no global routes, so the nets are routed
# globally again with the stage's layer adjustments, and the heat map of
# that route is drawn over the cells.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion

gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width $picture_width \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    $out_dir/congestion.png
