.. ----------------------------------------------------------------------------
.. signoff-10.rst    Release sign-off run of release 2.0
.. ----------------------------------------------------------------------------

========================================
signoff-10: release sign-off of 2.0
========================================

Run signoff-09 passed the sign-off command's release bars on the layout with
packed word arrays, but one own check failed on a flaw of its compare
(design review, RR-8). This run repeats the whole release run after the fix,
from a clean checkout of commit d992e7e with an empty build folder::

    make clean
    make signoff SIGNOFF_FLAGS=--release

Every stage ran on 4 threads. The final DEF and the filled GDS equal those of
run signoff-09 and of the record's build in every byte (MD5 daf4a87d... and
5b68dfe4...), so the figures that runs/signoff.csv recorded before run
signoff-09 stand. The picture is the final layout without signal wires and
lower layers.

.. image:: signoff-10.png

1. Verdict
==========

The sign-off run passed every check with the release bars, and ``make
signoff`` ended with exit 0 after 2 h 37 min. Lines from the sign-off run::

    PASS  frozen       4 of 4 items passed, 260 s
    PASS  slack        42 of 42 items passed, 484 s
    PASS  rtl          7 of 7 items passed, 899 s
            note: not a full proof: 75 of 27133 compare points rest on 20000 random cycles (u_framer.crc[0], ...)
    PASS  lvs          11 of 11 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 2174 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 2195 s
    PASS  mutants      2 of 2 items passed, 2793 s
    PASS  ir           2 of 2 items passed, 3184 s
    PASS  routing      6 of 6 items passed, 5397 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tfa: 31 passed; not applicable: rebuilt, levels, faults

The mutants check counted 26 of 30 of the whole draw (86.7%, bar 85%) and 17
of 20 of the control draw (85%, bar 70%), with mutants 9 and 102 proved
equivalent and replaced (tests/mutants/README.rst). The rtl check proves all
but 75 of 27,133 compare points and runs 20,000 random cycles on the rest,
which the check accepts. The routing check took 90 minutes. Its logs show
the router's checker run over the die in strips with three tile sizes, whose
markers differed from size to size, before the check passed.

2. Own checks
=============

Every own check passed, and each fault target failed as it must. Lines from
the log::

    PASS  utilization        0.506 of 5929125 um2 (cells 783866, macros 2214317; expected 0.498
                             from 580024 um2 synthesized x1.27, range 0.468 to 0.528)
    PASS  pin-order          375 pins in their written slots within 0.10 um
    PASS  clk_core-skew      0.449 ns over 7791 flip-flops, 1.860 to 2.309 ns (target at most 0.45 ns)
    PASS  clk_core-insertion 2.309 ns at u_link_fifo.memory[401]$_DFF_P_/CLK (target at most 2.50 ns)
    PASS  clk_link-skew      0.018 ns over 101 flip-flops, 0.471 to 0.489 ns (target at most 0.06 ns)
    PASS  clk_ring-skew      0.055 ns over 102 flip-flops, 0.719 to 0.774 ns (target at most 0.06 ns)
    PASS  clk_ring-insertion 0.774 ns at u_registers.module_id[7]$_DFFE_PN0P_/CLK (target at most 0.90 ns)
    SCAN SHIFT PASS: 23222 output and 7994 position checks over 8 chains
    7107 words compared, none differs        (workload, and again with EDGE at 1)
    PASS func/fast: every port path within 15 ps
    PASS abstract trial: no marker, all 381 pins reached, no routing inside the block
    PASS eco: equal to the final database
    20 of 20 mutants caught                  (trigger edge select)
    1 of 1 mutants caught                    (survivor bench)
    FILL TIMING PASS: worst setup +0.180 ns at slow in func with every wire capacitance x1.30 (target at least 0)
    99 clock gates, 128 register groups and unit enables, 0 problems
    POWER BREAKDOWN PASS: 8 of 8 checks passed

The timed reset runs passed in all 32 cases. The clk_core skew of 0.449 ns
lies 1 ps inside its target and the clk_ring skew 5 ps inside its own. The
function group of the sky130 reference passed bench, coverage and mutants
(27 of 30 by its own bench). Its gate simulation, tried again, stops as
before with "the configuration has no files.odb (the routed database;
files.def serves too)" and stays open with its 'tool:' row.

3. Figures
==========

The figures of the release run are given in the following table against
those of release 1.2 (run signoff-07) and of run signoff-08.

==========================  ===============  ===============  ===============
Figure                      Release 1.2      signoff-08       Release 2.0
==========================  ===============  ===============  ===============
Setup, func, slow           +1.277 ns        +1.158 ns        +1.034 ns
Setup, func, typical        +3.191 ns        +3.050 ns        +3.161 ns
Setup, func, fast           +3.902 ns        +3.809 ns        +3.908 ns
Hold, func, slow            +0.231 ns        +0.204 ns        +0.145 ns
Hold, func, typical         +0.129 ns        +0.121 ns        +0.076 ns
Hold, func, fast            +0.050 ns        +0.062 ns        +0.027 ns
Setup, shift, slow          +7.078 ns        +5.837 ns        +7.307 ns
Hold, shift, fast           +0.027 ns        +0.042 ns        +0.027 ns
Setup, slow, wires x1.30    about +0.87 ns   +0.450 ns        +0.180 ns
DRC, main rules             0 markers        0 markers        0 markers
LVS                         match            match            match
Antenna                     0 nets           0 nets           0 nets
IR drop, VDD / VSS          0.029%           0.029% / 0.020%  0.023% / 0.018%
Power, workload             38.3 mW          28.8 mW          28.9 mW
Cells placed                49,953           36,512           37,236
Cell area                   878,315 um2      775,172 um2      783,866 um2
Wire length                 3.633 m          3.107 m          3.162 m
Repair buffers              \-               6,607            7,612
Hold buffers                271              952              1,609
Coverage, own bench         99.5%, 97.5%     99.5%, 97.3%     99.5%, 97.3%
Mutants, own bench          27 of 30,        25 of 30,        26 of 30,
                            17 of 20         17 of 20         17 of 20
Clock skew, clk_core        0.398 ns         0.281 ns         0.449 ns
==========================  ===============  ===============  ===============

The netlist is that of run signoff-08 but for the names of the packed
registers, and yet the layout came out with 1,005 more repair buffers, 657
more of them for hold, 8,694 um2 more cell area and 0.12 ns less setup slack.
The flow's results therefore depend on the instance names, for example
through the order in which its steps meet the cells, which was not traced. Power rose
by 0.14 mW and stays 3.6 mW under its target. The power by group is given
in the following table, from ``make power-breakdown`` on this run (mW).

=============================  =======  =======
Group                          Power    Share
=============================  =======  =======
Clock network and clock gates  4.811    16.6%
Registers (flip-flops)         11.093   38.4%
Combinational logic            2.823    9.8%
SRAM macros                    9.997    34.6%
Leakage                        0.177    0.6%
Sum                            28.902   100.0%
=============================  =======  =======

4. Not checked
==============

The kit's extra DRC rules are not part of the release bars at this size and
ran on the same GDS in run drc-extra-02. The density deck was not run on this GDS.
