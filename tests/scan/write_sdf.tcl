# ---------------------------------------------------------------------------
# write_sdf.tcl    Slow-corner delays of the routed block for shift
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

set final_dir $build_dir/final
set sdf_file  $final_dir/shift/6_final_slow.sdf
file mkdir [file dirname $sdf_file]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $final_dir/6_final.odb
read_spef $final_dir/6_final_slow.spef

set ::clock_tree_built 1
read_sdc $root_dir/constraints/shift.sdc
set_propagated_clock [all_clocks]

set timing_file $sdf_file.all
write_sdf -corner default -divider . $timing_file

# In shift the scan mux takes SCD, so the functional D pin's setup and hold
# limits don't apply. Their rows are dropped, and D keeps the model's zero
# limits.
set source [open $timing_file r]
set target [open $sdf_file w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) D\)} $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
file delete $timing_file
if {$dropped == 0} {
    error "no setup or hold row of a D pin found in the SDF"
}
puts "dropped $dropped setup and hold rows of D pins"
