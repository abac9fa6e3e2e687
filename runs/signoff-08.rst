.. ----------------------------------------------------------------------------
.. signoff-08.rst    Release sign-off run of release 2.0
.. ----------------------------------------------------------------------------

========================================
signoff-08: release sign-off of 2.0
========================================

Release 2.0 is the gated implementation of release 1.2's function
(specification, section 14). It was built and judged from a clean checkout
of commit 4419a8a with an empty build folder::

    make clean
    make signoff SIGNOFF_FLAGS="--release --record"

Every stage ran on 4 threads. The final DEF and the filled GDS are byte for
byte those of run power-04 (MD5 e3025526... and a86caca4...), and so are the
hand-off views of run views-01. The picture is the final layout without
signal wires and lower layers.

.. image:: signoff-08.png

1. Course of the run
====================

The command built the layout to its filled GDS in 13 minutes and ran every
own check, each of which passed and each fault of which failed as it must
(section 3). It then stopped at the sign-off run, since the sign-off command
refuses ``--record`` beside ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was then written on the same build by a run of the recorded
checks alone, which ``make signoff-record`` now repeats, and the release run
followed with the command of the target. They overlapped by 16 minutes, the
release run reading the record only at its end::

    signoff run signoff/tfa.toml -j 8 --record --only bench,size,placement,routing,power,slack,constrained,exceptions --out build/signoff/record
    signoff run signoff/tfa.toml -j 6 --release --out build/signoff/tfa
    make power-breakdown power-breakdown-fault

2. Verdict
==========

The release run ended with::

    SIGNOFF FAIL tfa (not signed off): 29 passed; failed: mutants, rtl; not applicable: rebuilt, levels, faults

Lines from it::

    ERROR rtl          0 of 1 items passed, 79 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
            read_verilog: yosys exited with -11: Warning: Replacing memory \memory with list of
            registers. See rtl/tfa_link_fifo.sv:157
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  frozen       4 of 4 items passed, 188 s
    PASS  slack        42 of 42 items passed, 611 s
    PASS  lvs          11 of 11 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 1701 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 1756 s
    FAIL  mutants      1 of 2 items passed, 1860 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: the design has a loop or a cell
            that the prover cannot model
    PASS  ir           2 of 2 items passed, 2738 s
    PASS  routing      6 of 6 items passed, 3564 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Two items failed. The mutants of the design's own bench stay one below the
release bar, as runs power-04 and the function runs before it showed
(design review, RR-4). The row ``tfa:mutants:all`` of ``signoff/pending``
gives the figure and the answer to each survivor, and a release fails an
open item. The rtl check, which proves the RTL equal to the synthesized
netlist, could not read the RTL. Since run power-04 the 16 words of the link
FIFO's memory load on 16 gated clocks, and the check's readers do not map a
memory written from several clocks. One leaves a ``$mem_v2`` cell behind and
the other crashes. Synthesis, the simulator and the equivalence checker read
the same RTL. The row ``tfa:rtl`` of ``signoff/pending``, added after this
run, lists the check with a 'tool:' reason. In its place, ``make
equiv-final`` proves the RTL equal to the final netlist with ``scan_en`` and
``test_mode`` at 0, and fails as it must on a copy in which two registers
take each other's data input. It ran on this build after the run::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
    Verdict: NOT-EQUIVALENT (exit 1)                 (equiv-final-fault)

The same memory is what the mutant prover cannot model, so neither check can
try a survivor for equivalence on this RTL. Storing each word as a register
of its own lets both read it. That was done after this run by packing the
word arrays (commit cde69ce), which removed both rows again, and run
signoff-09 judged the new layout.

3. Own checks
=============

Every own check of ``make signoff`` ran on this build and passed, and each
fault target failed as it must. Lines from the log::

    PASS  utilization        0.504 of 5929125 um2 (cells 775172, macros 2214317; expected 0.498
                             from 580024 um2 synthesized x1.27, range 0.468 to 0.528)
    PASS  pin-order          375 pins in their written slots within 0.10 um
    PASS  clk_core-skew      0.281 ns over 7791 flip-flops, 1.933 to 2.214 ns (target at most 0.45 ns)
    PASS  clk_core-advance   0.270 to 0.490 ns over 18 macro clock pins (window 0.15 to 0.80 ns)
    PASS  clk_link-skew      0.024 ns over 101 flip-flops, 0.443 to 0.468 ns (target at most 0.06 ns)
    PASS  clk_ring-skew      0.028 ns over 102 flip-flops, 0.858 to 0.886 ns (target at most 0.06 ns)
    PASS  clk_ring-insertion 0.886 ns at u_registers.module_id[4]$_DFFE_PN0P_/CLK (target at most 0.90 ns)
    SCAN SHIFT PASS: 23222 output and 7994 position checks over 8 chains
    PASS reset domains
    7107 words compared, none differs        (workload, and again with EDGE at 1)
    PASS abstract trial: no marker, all 381 pins reached, no routing inside the block
    PASS eco: equal to the final database
    20 of 20 mutants caught                  (trigger edge select)
    1 of 1 mutants caught                    (survivor bench)
    PASS eco compare: 0 added, 0 removed, 0 changed registers, 8 outputs
    FILL TIMING PASS: worst setup +0.450 ns at slow in func with every wire capacitance x1.30
    99 clock gates, 128 register groups and unit enables, 0 problems

The timed reset runs passed in all 32 cases, and the checks of the hand-off
constraints, timing models and abstract passed at every corner and mode. The
views equal those of run views-01 in every byte. The mutant proofs gave the
same verdicts as before. The function group of the sky130 reference passed
bench, coverage and mutants (26 of 30 by its own bench), and its gate
simulation stays open with its 'tool:' row, which was tried again with the
sign-off command 1.6d and gave the same message.

The clock-tree fault target failed on its first run of this release: the
check flagged the delayed leaf, but named ``median_counts[60]`` as the
latest flip-flop where the target expected ``median_counts[54]``, the name
of release 1.2's layout. The target now accepts any flip-flop of the delayed
leaf (commit 4419a8a), and the run was started again from an empty build
folder.

4. Figures
==========

The figures of the release run are given in the following table against
those of release 1.2 (run signoff-07).

==========================  ===============  ===============
Figure                      Release 1.2      Release 2.0
==========================  ===============  ===============
Setup, func, slow           +1.277 ns        +1.158 ns
Setup, func, typical        +3.191 ns        +3.050 ns
Setup, func, fast           +3.902 ns        +3.809 ns
Hold, func, slow            +0.231 ns        +0.204 ns
Hold, func, typical         +0.129 ns        +0.121 ns
Hold, func, fast            +0.050 ns        +0.062 ns
Setup, shift, slow          +7.078 ns        +5.837 ns
Hold, shift, fast           +0.027 ns        +0.042 ns
Setup, slow, wires x1.30    about +0.87 ns   +0.450 ns
DRC, main rules             0 markers        0 markers
LVS                         match            match
Antenna                     0 nets           0 nets
IR drop, VDD / VSS          0.029%           0.029% / 0.020%
Power, workload             38.3 mW          28.8 mW
Cells placed                49,953           36,512
Cell area                   878,315 um2      775,172 um2
Wire length                 3.633 m          3.107 m
Registers                   7,994            7,994
Clock gates                 7                99
Coverage, own bench         99.5%, 97.5%     99.5%, 97.3%
Mutants, own bench          27 of 30,        25 of 30,
                            17 of 20         17 of 20
Clock skew, clk_core        0.398 ns         0.281 ns
==========================  ===============  ===============

Shift setup fell by 1.2 ns and stays at 5.8 ns of its 40 ns period. Its worst
path now ends at the link FIFO's output register, from a memory word that
loads on its own gated clock. The power breakdown of this run (``make
power-breakdown``) equals that of run power-04 in every figure, and section
2 of that record gives it by group and unit.

5. Not checked
==============

The kit's extra DRC rules are not part of the release bars at this size.
Their run on this GDS did not finish. The first was ended by a restart of
the machine, and a second was stopped at its start once the layout was to be
superseded. Run drc-extra-02 ran them on the layout of run signoff-10. The kit's density
deck ran on a copy of the same GDS beside the sign-off run (3 threads, 25
minutes). It flagged the same rules in as many windows as for release 1.2
(AFil.g2 and M1Fil.h to M4Fil.h in 7 windows each, M5Fil.h in 4, and TM2.c
for TopMetal2, which is the chip's). The windows' places were not compared
with release 1.2's, which overlapped the notch. The density rules therefore
stay out of the sign-off configuration. The rtl check stands
open as in section 2, and the gate simulation of the sky130 reference stays
open with its 'tool:' row.
