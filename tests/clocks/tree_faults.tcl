# ---------------------------------------------------------------------------
# tree_faults.tcl    Clock tree check must fail on drifted trees
# ---------------------------------------------------------------------------

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
source $root_dir/flow/settings.tcl

set good_def $build_dir/final/6_final.def
set out_dir  $root_dir/build/faults/clocks
set macro    u_bank0.u_low_bins.u_macro
set register {u_predictor.median_counts\[54\]$_DFF_P_}
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $good_def
set db    [ord::get_db]
set block [ord::get_db_block]

# ===========================================================================
# Faults
# ===========================================================================

# The clock pins of one view-buffer macro move down to the leaf net of a
# flip-flop that takes its read data, as if the tree had been built without
# the advance. The extracted parasitics then lack the two pins on that net.
set inst [$block findInst $macro]
foreach iterm [[[$inst findITerm {A_DOUT[0]}] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set reader [$iterm getInst]
    }
}
set leaf   [[$reader findITerm CLK] getNet]
set tapped [[$inst findITerm A_CLK] getNet]
foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    puts "fault: $macro/$pin moved from [$tapped getName] to [$leaf getName]"
    $iterm disconnect
    $iterm connect $leaf
}
write_def $out_dir/macro_on_leaf.def
foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $tapped
}

# The leaf buffer of the latest flip-flop becomes a delay cell, which keeps
# its pins and wires, so the parasitics still fit
set leaf_driver [[[[$block findInst $register] findITerm CLK] getNet] getFirstOutput]
set buffer      [$leaf_driver getInst]
puts "fault: [$buffer getName] ([[$buffer getMaster] getName]) above $register is now sg13g2_dlygate4sd3_1"
$buffer swapMaster [$db findMaster sg13g2_dlygate4sd3_1]
write_def $out_dir/leaf_delayed.def

# Any flip-flop of the delayed leaf may come out latest
set delayed_sinks {}
foreach iterm [[[[$block findInst $register] findITerm CLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        set name [string map {\\ ""} [[$iterm getInst] getName]]
        lappend delayed_sinks [regsub -all {[][$.\\()*+?^{}|]} $name {\\&}]
    }
}
puts "fault: [llength $delayed_sinks] flip-flops on the delayed leaf"

# ===========================================================================
# Checks
# ===========================================================================

# Each run of the check must exit non-zero and name the fault
proc expect_failure {name pattern args} {
    global root_dir out_dir passed failed
    set code [catch {
        exec env {*}$args openroad -no_splash -exit $root_dir/flow/check_clock_tree.tcl
    } output]
    set log [open $out_dir/$name.log w]
    puts $log $output
    close $log
    foreach line [split $output "\n"] {
        if {[regexp {^(FAIL|CLOCK TREE)} $line]} {
            puts "$name: $line"
        }
    }
    if {$code && [regexp -line $pattern $output]} {
        puts "$name: check failed as it must"
        incr passed
    } else {
        puts "$name: check did not flag the fault"
        incr failed
    }
}

set passed 0
set failed 0
expect_failure macro_on_leaf \
    [format {^FAIL +clk_core-advance +2 of 18 .*%s/A_CLK -?0\.[01][0-9]{2} ns} $macro] \
    CHECK_DEF=$out_dir/macro_on_leaf.def
expect_failure leaf_delayed \
    "^FAIL +clk_core-skew +.*latest ([join $delayed_sinks |])/CLK" \
    CHECK_DEF=$out_dir/leaf_delayed.def
expect_failure no_parasitics \
    {^FAIL +parasitics +no parasitics at } \
    CHECK_SPEF=$out_dir/missing.spef

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
