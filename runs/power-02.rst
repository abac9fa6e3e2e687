.. ----------------------------------------------------------------------------
.. power-02.rst    First layout of the gated netlist
.. ----------------------------------------------------------------------------

=============================================
power-02: first layout of the gated netlist
=============================================

This run lays out the first netlist of release 2.0 with the flow of release
1.2 unchanged but for the outline. The RTL has change 1 folded in and the 76
group gates of specification section 14, so 83 clock gates in all, and the
hold multiplexers of the gated groups are gone. The floorplan keeps the die
of release 1.0 instead of sizing it from the netlist (design review, RR-2).
The run is also the clock-tree trial on the first gated netlist that design
review item PR-4 asks for before the gate list is fixed.

1. Run
======

The layout was built from commit c7689d1 with ``make finish check-final
THREADS=4`` and judged with ``signoff run signoff/tfa.toml --only
frozen,power,placement`` and ``--only slack,clocks,electrical``, each with its
own ``--out``. ``make power-breakdown`` read the power run, and its report is
kept beside this record as ``power-02-breakdown.txt``. Every figure of this
record comes from those runs. The layout picture is ``power-02.png``.

A first attempt at commit 9f8620b gave a die of 2,681.28 x 2,687.58 um, one
site and one row larger than release 1.2's, because ``ceil()`` of
2,680.80 / 0.48 in floating point gave one site more. Its DEF showed it
before any sign-off run, and the floorplan now rounds and fails on a die that
is not a whole number of sites and rows. That layout took 29.343 mW,
810,676 um2 and +0.590 ns of setup at slow in the flow's own report. The
frozen check of this run passed::

    PASS  frozen       4 of 4 items passed, 54 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  power        5 of 5 items passed, 151 s
    figures: die_area_um2=7.1947e+06 core_area_um2=7.0803e+06 cell_area_um2=8.1033e+05 power_mw=29.161

2. Power
========

Power by group is given in the following table against run power-01
(release 1.2), in mW. The power target of 32.5 mW is met with 3.3 mW to
spare.

==============================  ========  ========  ======
Group                           power-01  power-02  Change
==============================  ========  ========  ======
Clock network and clock gates   6.769     4.846     −1.923
Registers (flip-flops)          17.447    11.288    −6.159
of it at the clock pins         13.953    7.299     −6.654
Combinational logic             3.950     2.855     −1.095
SRAM macros                     9.997     9.998     +0.001
Leakage                         0.169     0.175     +0.006
Total                           38.333    29.161    −9.172
==============================  ========  ========  ======

The units are given in the following table, in mW. The ingest units lost
four fifths of their power, because their beat slots loaded at 6 to 18% of
the cycles and held through a multiplexer in every other cycle. The link
FIFO is unchanged, since its memory keeps its hold multiplexers behind the
write gate (specification, section 14.5). Others are the ring stop, the
three reset synchronizers and the stream gate. The leakage of decap and fill
(0.153 and 0.159 mW) and the output ports (0.015 and 0.016 mW) stand beside
the units.

================  ========  ========
Unit              power-01  power-02
================  ========  ========
``u_bank0``       4.442     3.874
``u_bank1``       4.496     4.052
``u_bank2``       4.334     3.734
``u_bank3``       4.280     3.686
``u_predictor``   4.080     3.246
``u_crossbar``    3.836     2.985
``u_packer``      2.031     1.696
``u_link_fifo``   1.832     1.816
``u_coder``       1.778     1.419
``u_drain``       1.200     0.647
``u_ingest0..3``  4.225     0.801
``u_framer``      0.564     0.431
``u_view_ctrl``   0.515     0.126
``u_registers``   0.455     0.373
Others            0.098     0.099
================  ========  ========

3. Cells and area
=================

The cells by class are given in the following table. The standard-cell area
of 810,329 um2 misses the target of 790,000 um2 by 20,329 um2. The tie cells
(4,311, one for each SRAM pin and about one for every three reset pins) and
the 3,317 buffers of timing-driven placement are the largest items that the
layout repair by class addresses next.

==============  ==============  ==============  ===============
Class           power-01 cells  power-02 cells  power-02 um2
==============  ==============  ==============  ===============
Flip-flops      7,994           7,994           507,818
Clock gates     7               83              2,560
Clock tree      1,372           1,783           28,272
Logic           27,657          19,632          186,500
Repair buffers  8,626           7,005           53,891
Ties            4,296           4,311           31,288
Antenna         1               0               0
Total           49,953          40,808          810,329
==============  ==============  ==============  ===============

The repair buffers by cause are 3,317 from timing-driven placement, 898 of
the ``scan_en`` tree, 348 at the ports, 438 for fanout, 126 for slew, 4 for
capacitance, 875 for setup and 999 for hold. Utilization over the L is 0.510
of 5,929,125 um2.

4. Timing
=========

The sign-off timing is given in the following table against run signoff-07.

===========================  ===========  ===========  ============================================
Check                        signoff-07   power-02     Worst path of power-02
===========================  ===========  ===========  ============================================
Setup, func, slow            +1.277 ns    +1.478 ns    ``median_upper_odd`` to
                                                       ``entry_mapped[0][67]`` (predictor)
Hold, func, fast             +0.050 ns    +0.047 ns    ``ro1_data[48]`` to an ingest slot
Hold, shift, fast            +0.027 ns    +0.047 ns    ``ro1_data[48]`` to an ingest slot
Electrical, clocks           pass         pass
===========================  ===========  ===========  ============================================

The fill estimate (every wire capacitance 30% higher) was not run on this
layout.

5. Clock trees
==============

The clock-tree check of the final layout gave the figures of the following
table. Every target of specification section 10.4 holds, and clk_core's skew
and insertion fell, because the gates put the group leaves one level below
the root where the bank and stream gates were before. No gate was put on
clk_link or clk_ring, whose trees are unchanged.

========================  =================  =================  ================
Figure                    Release 1.2        power-02           Target
========================  =================  =================  ================
clk_core skew             0.398 ns           0.236 ns           at most 0.45 ns
clk_core insertion        2.276 ns           2.160 ns           at most 2.50 ns
clk_core macro advance    0.278 to 0.495 ns  0.169 to 0.428 ns  0.15 to 0.80 ns
clk_link skew, insertion  0.022, 0.575 ns    0.027, 0.630 ns    0.06, 0.70 ns
clk_ring skew, insertion  0.024, 0.784 ns    0.028, 0.837 ns    0.06, 0.90 ns
========================  =================  =================  ================

The smallest macro advance, 0.169 ns, lies 19 ps inside its window.

6. Not run
==========

Fill, GDS with fill, DRC, LVS, antenna, IR drop, the bench on the routed
netlist, equivalence and the own checks of the layout were not run on this
layout. The gate list was kept as it stands, since the tree trial held every
target.
