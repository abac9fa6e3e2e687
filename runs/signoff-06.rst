.. ----------------------------------------------------------------------------
.. signoff-06.rst    Release sign-off of release 1.1, passed
.. ----------------------------------------------------------------------------

===========================================
signoff-06: release sign-off of release 1.1
===========================================

Release 1.1 changes the fill stage, the ECO stage and the final-layout check,
and leaves the RTL and the routed database as they were. The fill now keeps
the fill space between its own boxes and covers the SRAMs with Metal5, the
ECO stage keeps the decap cells, and the final-layout check holds the clock
trees to the targets of the specification, section 10.4. The block was
rebuilt and judged from a clean checkout of commit 21c94c2 with an empty
build folder, with the release bars of the sign-off command::

    make clean
    make signoff SIGNOFF_FLAGS=--release

Every stage ran on 4 threads. The final DEF is byte-identical to that of the
layout of release 1.0, and the filled GDS is byte-identical to the one that
``make drc-extra`` checked (section 5), since the fill stage now writes no
time stamps.

.. image:: signoff-06.png

The picture is the final layout without signal wires and lower layers, so
that the macros, the cells, the TopMetal1 straps and the pins show. The
filled GDS is shown below (Activ, Metal1 to TopMetal1 and their fill).

.. image:: signoff-06-fill.png

1. Verdict
==========

The own checks that ``make signoff`` runs first all passed, each with its
fault target where it has one. New in this run are the clock-tree check of
the final layout and the ECO round without edits::

    PASS  clk_core-skew      0.398 ns over 7789 flip-flops, 1.878 to 2.276 ns (target at most 0.45 ns)
    PASS  clk_core-insertion 2.276 ns at u_predictor.median_counts[54]$_DFF_P_/CLK (target at most 2.50 ns)
    PASS  clk_core-advance   0.278 to 0.495 ns over 18 macro clock pins (window 0.15 to 0.80 ns)
    PASS  clk_link-skew      0.022 ns over 101 flip-flops, 0.552 to 0.575 ns (target at most 0.06 ns)
    PASS  clk_link-insertion 0.575 ns at u_link_fifo.link_data[56]$_DFFE_PN0P_/CLK (target at most 0.70 ns)
    PASS  clk_ring-skew      0.024 ns over 100 flip-flops, 0.760 to 0.784 ns (target at most 0.06 ns)
    PASS  clk_ring-insertion 0.784 ns at u_registers.k_init[3]$_DFFE_PN0P_/CLK (target at most 0.90 ns)
    macro_on_leaf: CLOCK TREE CHECK FAIL (2 failed)
    leaf_delayed: CLOCK TREE CHECK FAIL (2 failed)
    no_parasitics: CLOCK TREE CHECK FAIL (8 failed)
    differences from the final database: 0 (tolerance 1.0 ps on slack)
    PASS eco: equal to the final database

The ECO round kept 49,937 cells, 196,813 decap cells, 65,091 fill cells and
50,865 nets, with no router marker, and every slack of the stage's own
timing equal. Its fault, a round that removes a decap cell, failed as it
must. The sign-off command, with the release bars, then gave::

    PASS  lvs          11 of 11 items passed, 1380 s
    PASS  drc          3 of 3 items passed, 1551 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 1728 s
    PASS  routing      6 of 6 items passed, 2960 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tfa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole command took 103 minutes (6,187 s), of which the sign-off run took
about 50, most of them in its routing check. The sky130 gate simulation item
stays open in ``signoff/pending``. Tried again with the sign-off command
1.6d, it still stops with "the configuration has no files.odb".

2. Figures
==========

The routed database is that of release 1.0, so the timing, power and IR
figures are those of run signoff-05 to the last digit. The figures are given
in the following table against run signoff-05.

=========================  ===============  ===============
Figure                     signoff-05       signoff-06
=========================  ===============  ===============
Setup, func, slow          +1.277 ns        +1.277 ns
Setup, func, typical       +3.191 ns        +3.191 ns
Setup, func, fast          +3.902 ns        +3.902 ns
Hold, func, slow           +0.229 ns        +0.229 ns
Hold, func, typical        +0.128 ns        +0.128 ns
Hold, func, fast           +0.060 ns        +0.060 ns
Setup, shift, slow         +7.078 ns        +7.078 ns
Hold, shift, fast          +0.027 ns        +0.027 ns
DRC, main rules            0 markers        0 markers
DRC, extra rules           20 markers       0 markers
LVS                        match            match
IR drop, VDD and VSS       0.029%, 0.027%   0.029%, 0.027%
Power, workload            38.3 mW          38.3 mW
Cells placed               49,937           49,937
Cell area                  877,903 um2      877,903 um2
Die area                   7,194,731 um2    7,194,731 um2
GDS with fill              105,208,334 B    108,017,998 B
Fill boxes                 313,602          357,503
=========================  ===============  ===============

The fill stage dropped 460 boxes that stood closer than the fill step to a
box of an earlier pass (Metal1 4, Metal2 62, Metal3 78, Metal4 162, Metal5
154) and added about 44,000 Metal5 boxes over the SRAMs.

3. Density
==========

The kit's density deck (``run_drc.py --density_only``, which ``make
density`` runs) was run on a copy of the same GDS (identical MD5) beside the
sign-off run. Its global figures are given in the following table.

==========  ==========  ==========  ==========
Layer       Limit       signoff-05  signoff-06
==========  ==========  ==========  ==========
Activ       35 to 55%   40.24%      40.24%
GatPoly     15%         26.70%      26.70%
Metal1      35 to 60%   40.72%      40.72%
Metal2      35 to 60%   40.45%      40.44%
Metal3      35 to 60%   41.66%      41.64%
Metal4      35 to 60%   45.77%      45.73%
Metal5      35 to 60%   35.36%      50.73%
TopMetal1   25 to 70%   34.07%      34.07%
TopMetal2   25 to 70%   0.00%       0.00%
==========  ==========  ==========  ==========

The windows that the deck flags are given in the following table, with the
coverage that the deck itself reports for the part of each window in the L
and the limit of 25%. Every flagged 800 um window overlaps the notch (x from
1,608.5 um, y from 1,610.3 um), and every one meets the limit over its part
in the L.

==============  ===================  ===================  ==============================
Rule            signoff-05           signoff-06           Coverage in the L, signoff-06
==============  ===================  ===================  ==============================
AFil.g2         7 windows, notch     7 windows, notch     38.9 to 40.3%
M1Fil.h         7 windows, notch     7 windows, notch     38.9 to 51.0%
M2Fil.h         7 windows, notch     7 windows, notch     37.6 to 56.5%
M3Fil.h         7 windows, notch     7 windows, notch     40.8 to 50.1%
M4Fil.h         7 windows, notch     7 windows, notch     42.0 to 49.9%
M5Fil.h         5 windows, notch,    4 windows, notch     43.0 to 46.3%
                6 over the macros
                (13.7 to 24.95%)
TM2.c           global, 0%           global, 0%           TopMetal2 is the chip's
==============  ===================  ===================  ==============================

The six Metal5 windows over the macros of the right arm and the upper arm
are no longer flagged. What remains is the notch, which the deck counts as
empty though the L is the GDS's boundary, and TopMetal2, which holds nothing
of the block. The sign-off configuration therefore still leaves density
out, with that reason, and ``make density`` still fails.

The fill over the SRAMs adds coupling only to the wires above them, on
Metal5 and TopMetal1. The estimate of run fill-01, every wire capacitance
30% higher and 0.404 ns of slow setup slack, already scales those wires, so
it was not run again.

4. Hand-off views
=================

``make views`` wrote the views again. Only the GDS changed, to
108,017,998 bytes. The views' checks passed: the hand-off constraints within
11.1 ps of sign-off, as before, the timing models, the abstract and its trial
in a chip-like die.

5. Extra DRC rules
==================

``make drc-extra`` ran the sign-off DRC with ``[decks] extra_rules = true``
and six times the time-outs, on one core in its own folder, on the filled
GDS of the same commit (MD5 489888fb..., equal to that of the release
build). It took 177 minutes, 134 of them in the extra-rule deck::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 10598 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules against the 590 of the main rules alone, and found no
marker, where release 1.0 had 20 (M2Fil.b 9, M4Fil.b 7, M5Fil.b 4). Those
rules check the space between fill boxes alone. The markers of release 1.0
were pairs of fill boxes of two fill passes, 0.035 to 0.405 um apart. Before
the full run, the extra-rule deck on a GDS of the fill layers alone gave the
same 20 markers in 9 seconds on the old fill and none on the new.

6. Not run or open
==================

- The fill is in the GDS only, and the extraction does not see it.
- The sky130 gate simulation (``signoff/pending``, 'tool:').
- ``make density`` fails on the notch windows and TopMetal2, as section 3
  gives.
- The other open items of the README stand as they were in run signoff-05.
