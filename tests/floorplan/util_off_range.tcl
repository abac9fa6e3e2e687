# ---------------------------------------------------------------------------
# util_off_range.tcl    Floorplan check must fail on grown cell area
# ---------------------------------------------------------------------------

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
source $root_dir/flow/settings.tcl

set good_def $build_dir/place/3_place.def
set out_dir  $root_dir/build/flow/tests
set bad_def  $out_dir/util_off_range.def
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $good_def

# A runaway repair: 250,000 um2 of unconnected buffers stacked in one corner
# of the core, about 0.04 of utilization over the L
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set each   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count  [expr {int(ceil(250000.0 / $each))}]
set corner [$block getCoreArea]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master runaway_$index]
    $inst setLocation [$corner xMin] [$corner yMin]
    $inst setPlacementStatus PLACED
}
write_def $bad_def

# The check must exit non-zero and fail the utilization
set code [catch {
    exec env CHECK_DEF=$bad_def openroad -no_splash -exit $root_dir/flow/check_floorplan.tcl
} output]
set named [regexp {FAIL +utilization } $output]
foreach line [split $output "\n"] {
    if {[regexp {^(PASS|FAIL|FLOORPLAN)} $line]} {
        puts $line
    }
}
if {$code && $named} {
    puts "util_off_range: check failed as it must, with $count buffers added"
    puts "1 passed, 0 failed"
    exit 0
}
puts "util_off_range: check did not flag the utilization"
puts "0 passed, 1 failed"
exit 1
