# -----------------------------------------------------------------------------
# layout_options.tcl    Options that only the layout tool takes
# -----------------------------------------------------------------------------
# Sourced by flow/settings.tcl through LAYOUT_TOOL_OPTIONS. The stages append
# each list to the OpenROAD command named in its comment.

# global_placement: a fixed seed, so runs repeat at a fixed thread count
set place_tool_options  {-random_seed 1}

# clock_tree_synthesis: bound the skew, which the tree builder otherwise
# spends on timing
set cts_tool_options    {-max_skew 0.25}

# set_opt_config: the flow shares tie cells within its own bounds, so the
# repairs merge none of them
set opt_tool_options    {-keep_tie_cells 1}

# repair_timing after routing: resize and buffer without moving cells
set repair_tool_options {-skip_cell_moves}

# detailed_route: end a start that has not converged within 30 minutes
set route_tool_options  {-droute_time_limit 1800}

# write_sdf: also the set and reset arcs, which the timer does not use but a
# timed simulation of resets does
set sdf_tool_options    {-compute_unused_arcs}
