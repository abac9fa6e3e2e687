.. ----------------------------------------------------------------------------
.. signoff-09.rst    Release run of release 2.0 with packed word arrays
.. ----------------------------------------------------------------------------

=============================================================
signoff-09: release run of 2.0 with packed word arrays
=============================================================

Run signoff-08 failed on the rtl check and on the mutants of the design's own
bench, both because the sign-off command could not read the word arrays that
load on a gated clock per word. Commit cde69ce declares those arrays as
packed vectors. Synthesis then gives the netlist of commit 4419a8a but for
the names of those registers, and the layout built from it is a new one,
since the flow's results depend on the names. Before the release run, ``make
signoff-record`` wrote the figures of that layout into runs/signoff.csv
(commit 44bc3f2). The release run was then made from a clean checkout of
commit 44bc3f2 with an empty build folder::

    make clean
    make signoff SIGNOFF_FLAGS=--release

Every stage ran on 4 threads, and the final DEF equals that of the record's
build in every byte (MD5 daf4a87d...). The picture is the final layout
without signal wires and lower layers.

.. image:: signoff-09.png

1. Verdict
==========

The sign-off run passed every check with the release bars::

    PASS  rtl          7 of 7 items passed, 2928 s
            note: not a full proof: 75 of 27133 compare points rest on 20000 random cycles (u_framer.crc[0], ...)
    PASS  gatesim      24 of 24 items passed, 2942 s
    PASS  mutants      2 of 2 items passed, 3436 s
    PASS  drc          3 of 3 items passed, 2778 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1914 s
    PASS  ir           2 of 2 items passed, 3842 s
    PASS  routing      6 of 6 items passed, 4520 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tfa: 31 passed; not applicable: rebuilt, levels, faults

The mutants check counted 26 of 30 of the whole draw (86.7%, bar 85%) and 17
of 20 of the control draw, with mutants 9 and 102 proved equivalent and
replaced. ``make signoff`` still failed, because one own check failed::

    func/fast hold: 330 ports, largest difference -36.7 ps at ring_in_data[4] (0.2893 ns sign-off, 0.2526 ns views)
      min ring_in_data[4]: 0.2893 ns in sign-off, 0.2526 ns from the views (-36.7 ps)
    FAIL func/fast: 1 ports differ by more than 15 ps

The check of the hand-off constraints compares port slacks from two reports,
each of which lists the worst path of every endpoint. It took a port's worst
slack over the endpoints whose listed path touched it. The endpoint
``u_ring_stop.reg_address[4]/D`` has two hold paths at the fast corner, one
from ``ring_in_data[4]`` and one from its own output, 3.4 ps apart. The
hand-off timing listed the port path (0.2526 ns) and sign-off the other
(0.2560 ns), so the port was compared over different endpoints. The compare
now pairs each endpoint's worst path at a port (commit d992e7e, design review
RR-8). On this build every endpoint then lies within 10 ps in both modes at
every corner, and the fault without reference registers still fails. Run
signoff-10 repeats the whole release run at that commit.

2. Own checks
=============

Every other own check passed, and each fault target failed as it must. The
clock-tree check gave the following, all within the targets of the
specification, section 10.4::

    PASS  clk_core-skew      0.449 ns over 7791 flip-flops, 1.860 to 2.309 ns (target at most 0.45 ns)
    PASS  clk_core-insertion 2.309 ns at u_link_fifo.memory[401]$_DFF_P_/CLK (target at most 2.50 ns)
    PASS  clk_ring-skew      0.055 ns over 102 flip-flops, 0.719 to 0.774 ns (target at most 0.06 ns)
    PASS  clk_ring-insertion 0.774 ns at u_registers.module_id[7]$_DFFE_PN0P_/CLK (target at most 0.90 ns)
    FILL TIMING PASS: worst setup +0.180 ns at slow in func with every wire capacitance x1.30 (target at least 0)

The clk_core skew lies 1 ps inside its target. The layout of run power-04
had 0.281 ns on the same flow, so the skew follows the placement that the
new register names gave. The function group of the sky130 reference passed
bench, coverage and mutants (27 of 30 by its own bench), and its gate
simulation stays open with its 'tool:' row, with the same message as before.

3. Not checked
==============

The kit's extra DRC rules ran on the same GDS in run drc-extra-02. The
density deck was not run on this GDS.
