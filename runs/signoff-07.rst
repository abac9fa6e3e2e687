.. ----------------------------------------------------------------------------
.. signoff-07.rst    Release sign-off of release 1.2 and of release 1.1
.. ----------------------------------------------------------------------------

==============================================================
signoff-07: release sign-off of release 1.2 (change 1 by ECO)
==============================================================

Release 1.2 adds change 1 (specification, section 13) to the routed layout of
release 1.1 by a functional ECO. Both were rebuilt and judged from a clean
checkout of commit 073826c with an empty build folder, with the release bars
of the sign-off command::

    make clean
    make signoff SIGNOFF_FLAGS=--release

The command built release 1.1 to its filled GDS, and then ran two chains side
by side: the own checks and the sign-off run of release 1.1, and the ECO of
change 1 with its own checks and its sign-off run (``signoff/tfa_eco.toml``).
Every stage ran on 4 threads, and each sign-off run on 6. The final DEF of
release 1.1 is byte for byte that of run signoff-06 (MD5 bb262220...), and the
ECO's final DEF equals that of another build of commit 7dfe72e (MD5
c4e896ad...), on which runs/signoff.csv was recorded for the ECO and the
extra DRC rules ran (section 4).

.. image:: signoff-07.png

The picture is the final layout of the ECO without signal wires and lower
layers. It cannot be told from that of release 1.1 at this size; run
eco-change1-01 shows the patch.

1. Verdict
==========

The command took 118 minutes and ended with exit 0. The two sign-off runs
gave, with the release bars::

    SIGNOFF PASS tfa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfa-eco: 31 passed; not applicable: rebuilt, levels, faults

Lines from the sign-off run of the ECO::

    PASS  frozen       7 of 7 items passed, 337 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 183 s
            7999 of 7999 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 1762 s
            note: not a full proof: 64 of 27133 compare points rest on 20000 random cycles
    PASS  bench        17 of 17 items passed, 58 s
    PASS  coverage     3 of 3 items passed
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  slack        42 of 42 items passed, 305 s
            hold/func/fast_1p32V_m40C: 0.049958 ns, u_view_ctrl.trigger_armed$_DFFE_PN0P_/Q
            to u_drain.buffer_counts[5][0]$_DFFE_PP_/SCD
    PASS  drc          3 of 3 items passed, 1646 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1421 s
            compared 311840 instances, 50881 nets and 377 ports
    PASS  record       17 of 17 items passed, 0 s

The frozen comparison found no change of the ports, pins, pin order,
outline, placement or clock trees of release 1.1 but the four new clock
sinks, which its exceptions name. Its figures are 16 cells added, 0 moved,
removed or resized, and 55 nets rerouted (42 whose pins changed and 13 that
the router moved). The sign-off run of release 1.1 gave the figures of run
signoff-06 to the last digit.

2. Own checks of the ECO
========================

The ECO chain ran the synthesis compare and its fault, the ECO stage with the
check of its cells against the specification, the compare of the routed
netlists, the own checks of release 1.1 on the ECO layout in the patched copy
(``make eco-checks``), the stream compare with ``EDGE`` at 1, the mutants of
the new logic and the faults of the new checks. Every one passed, each fault
failing as it must. Lines from the log::

    PASS eco compare: 4 added, 0 removed, 16 changed registers, 0 outputs
    PASS patch: the 16 expected cells and no other change to the start's cells
      listed but not shown: changed u_ring_stop.ring_out_data[0]$_DFF_PN0_ data
    PASS eco compare: 4 added, 0 removed, 15 changed registers, 0 outputs
    PASS  clk_core-skew      0.398 ns over 7793 flip-flops, 1.878 to 2.276 ns (target at most 0.45 ns)
    PASS  clk_ring-skew      0.026 ns over 102 flip-flops, 0.760 to 0.786 ns (target at most 0.06 ns)
    SCAN SHIFT PASS ...
    7107 words compared, none differs
    PASS sky130 stream                       (workload, and again with EDGE at 1)
    PASS abstract trial: no marker, all 381 pins reached, no routing inside the block
    20 of 20 mutants caught

The own checks of release 1.1 ran as in run signoff-06 and passed.

3. Figures
==========

The figures of the two sign-off runs are given in the following table.

==========================  ===============  ===============
Figure                      Release 1.1      Release 1.2
==========================  ===============  ===============
Setup, func, slow           +1.277 ns        +1.277 ns
Setup, func, typical        +3.191 ns        +3.191 ns
Setup, func, fast           +3.902 ns        +3.902 ns
Hold, func, slow            +0.229 ns        +0.231 ns
Hold, func, typical         +0.128 ns        +0.129 ns
Hold, func, fast            +0.060 ns        +0.050 ns
Setup, shift, slow          +7.078 ns        +7.078 ns
Hold, shift, fast           +0.027 ns        +0.027 ns
DRC, main rules             0 markers        0 markers
LVS                         match            match
IR drop, VDD                0.029%           0.029%
Power, workload             38.3 mW          38.3 mW
Cells placed                49,937           49,953
Decap cells                 196,813          196,777
Cell area                   877,903 um2      878,315 um2
Synthesized cells           39,698           39,941
Registers                   7,990            7,994
sky130 reference cells      26,909           26,861
Coverage, lines, own bench  99.8%            99.5%
Mutants, own bench          27 of 30,        27 of 30,
                            17 of 20         17 of 20
Clock skew, clk_core        0.398 ns         0.398 ns
Clock skew, clk_ring        0.024 ns         0.026 ns
==========================  ===============  ===============

The hold of the functional mode at the fast corner fell by 10 ps because its
worst endpoint is now the scan path from ``trigger_armed`` into the next flop
of chain 2 (run eco-change1-01). The lines of the ECO's own bench cover
99.5% of the changed RTL, since the new lines are reached by the extra bench
of change 1, which a release does not count; with it the figure is 99.8%
(run of the ECO's configuration without the release bars). The sky130
reference of the changed RTL has 48 fewer logic cells, from synthesis alone.

4. Extra DRC rules and density
==============================

``make eco-drc-extra``, the sign-off DRC with the PDK's extra rules on the
GDS of the ECO, ran beside this run in a build of commit 7dfe72e whose filled
GDS is byte for byte the one signed off here (MD5 2edc47ba...). After 151
minutes the kernel's out-of-memory killer stopped its KLayout process, while
the two sign-off runs and the density deck ran beside it::

    ERROR drc          2 of 3 items passed, 9069 s
            error run: klayout exited with -9
    Out of memory: Killed process 30674 (klayout.bin) ... anon-rss:11831416kB

A second run started after this one and had not finished when the records
were written, so the extra rules are not judged on the whole GDS of release
1.2. In its place, ``eco/clip_drc.py`` (``make eco-drc-clip``) compared
every layer of the filled GDS of release 1.1, which passed ``make drc-extra``
in run signoff-06 with the same MD5 (489888fb...), with that of the ECO. Every
difference lies in the box from (307.5, 889.0) to (997.6, 1389.4) um, where
the new cells, the rerouted nets and the fill drawn again around them are.
The kit's rule decks, the extra rules included, ran on a clip of the ECO's
GDS of that box grown by 50 um. The check was added after this run and ran
on its GDS separately::

    box of the differences: (307.535,889.04;997.585,1389.4)
    reports: 1, markers near the clip's edge: 4414
    PASS clip drc: no marker within 25 um of the changed region (307.535,889.04;997.585,1389.4)

These lines come from the first run of the fault target. Its Metal1 square of
0.1 um at the middle of the box lay wholly inside a Metal1 shape of the
layout, so it changed no merged shape and the run checked the clip as it is.
The fault was therefore drawn again on TopMetal2, which the block does not
use. A run on the clip without any added shape had not ended when the records
were written. The 4,414 markers near the clip's edge lie in the outer 25 um
of the clip, where it cuts shapes (Cnt.c 1,674, NW.e 456, CntB.h1 446 and
others), and the kit's maximal rule set counted 1,908 of them.

The same check with a TopMetal2 square of 0.5 um added in the middle of the
box (``make eco-drc-clip-fault``) failed as it must::

    injected a TopMetal2 square of 0.5 um at 652.56,1139.22
      TM2.a: 2 markers within the changed region
    FAIL clip drc: 2 markers within 25 um of the changed region

The kit's density deck (the command of ``make density``) ran on the same
GDS. Its global figures equal those of run signoff-06 to within 0.02%
(Metal5 50.73%, Metal2 40.43%, Metal4 45.72%), and it flags the same windows
as for release 1.1: AFil.g2 and M1Fil.h to M4Fil.h in 7 windows each and
M5Fil.h in 4, all overlapping the notch, and TM2.c for TopMetal2, which is the
chip's. The density rules therefore stay out of the sign-off configuration,
as for release 1.1.

5. Not checked
==============

The extra DRC rules stay open on the whole GDS of release 1.2 (section 4),
in ``signoff/pending`` under the key ``eco-drc-extra``. The gate simulation
of the sky130 reference stays open in
``signoff/pending`` with its 'tool:' reason, for the copy as for release 1.1.
The sign-off command finds the lock check not applicable in the copy, which
has no locked files beside it; the ECO's own configuration runs from the
project root, where the lock passed.
