.. ----------------------------------------------------------------------------
.. repair-01.rst    Layout repair by class on release 1.2's function
.. ----------------------------------------------------------------------------

=================================================
repair-01: layout repair by class, release 2.0
=================================================

The layout was built to the final stage from the sources of commit 88ffbb2
(release 1.2's function, without the register-group clock gates), first with
the flow of that commit and then after each change below. Each change was
made on those sources and is named by the commit that carries its flow change
into the main line, where the gated RTL stands beside it, so a build of that
commit gives other figures. Every build ran from
synthesis or the floorplan with four threads (``make finish THREADS=4
ROUTE_THREADS=4``, about 3.5 minutes). Timing is that of the sign-off
command's ``slack`` and ``electrical`` groups on each final layout
(``build/signoff/h-lay``), clock trees are those of ``make check-final``,
and the fill estimate is ``make check-fill-timing``.

Census of the repairs
=====================

Every layout stage now prints a census line after each repair step, and
``make repair-census`` joins these with the router's own messages into one
table per step. A repair buffer is a buffer or inverter that no synthesis
or clock-tree step named, and its cause is read from the prefix that its
step gives it. The census of the first build showed these needless repairs:

- ``repair_design`` split nets of 7 and 8 loads longer than about 50 um,
  which meet the fanout limit of 8, as room for what routing may add. At
  global route of the first build it inserted 309 buffers although no limit
  was broken, and the builds since took out 362 such splits at placement
  and 342 to 483 at global route. Sign-off counts no antenna diode in the
  fanout, and no other limit asks for these splits. None of the settings
  tried turned them off, so ``repair_limits`` takes them out again after
  each call, except on nets into set, reset or macro pins.
- Cures against crosstalk happen here on a small scale: 109 nets at
  placement (137 buffers named as slew buffers) and 32 at global route. A
  setting of the router turns them off, but at global route it then
  inserted 1,177 splits in place of 309, and in a trial that left those
  nets untouched the router warned that neighbours could flip a reset net
  by a full supply swing. No limit asks for the cures, and none is checked
  at sign-off, but they were kept for the reset and macro nets that they
  guard, at about 0.3% of the cells.
- The setup margins (0.2 ns at the clock-tree stage, 0.1 ns at global
  route) over-repair nothing: no end missed them, and the setup repair's
  sizing pass took area off. The hold margin of 0.1 ns pads about 100 to
  300 ends a stage that meet hold by less than the margin. It was kept,
  since sign-off read hold up to 0.04 ns below the flow's own figure.

Tie cells and downsizing
========================

Synthesis leaves one tie cell of each polarity, the floorplan gives every
constant pin its own (8,551), and the repair had merged them to 4,307, of
which 2,488 each served a single SRAM pin and the rest up to 8 reset pins
as far as 81 um away. The place stage now groups the pins of each polarity
into at most 8 within a box of 20 by 20 um, keeps one tie in the middle of
each box and marks its net dont_touch, because the router's repairs part
shared ties back to one per SRAM pin by a rule of their own. The final
layout has 2,234 tie cells with at most 8 loads, the farthest pin 32.8 um
from its tie.

A resize stage between routing and the finish extracts the routed layout,
raises the slow corner's wire capacitance by 30%, the fill estimate of run
fill-01, and lets ``repair_timing -recover_power`` give back the slack
above 0.10 ns, with no cell of more area. New and wider cells alone are
legalized, and the 1,968 touched nets are routed again::

    cells resized                             867
    cells added                                32
    cell area before                       864957 um2
    cell area after                        861539 um2
    setup func slow, wires x1.30            0.185      0.232
    hold func fast                          0.065      0.065
    router violations                           0

Most of the changes are downsizes of buffers and inverters (buf_2 to buf_1
236, inv_2 to inv_1 120, buf_4 to buf_2 112) and 81 flip-flops from
``sdfrbpq_2`` to ``sdfrbpq_1``. By the typical Liberty the input capacitance
of the resized cells fell by about 2.6 pF.

``make check-fill-timing`` reads the final layout in OpenROAD with the slow
corner's parasitics of the finish stage, times setup in ``func``, then
multiplies the capacitance unit (``*C_UNIT``) of a copy of the SPEF by 1.30
and times it again. This raises the ground and coupling capacitance of every
net alike and leaves the pin capacitance to Liberty. Release 2.0 asks for no
negative slack there, and its fault fails at eight times the load::

    path group     extracted (ns)     x1.30 (ns)     change
    clk_core                1.050          0.350     -0.700
    FILL TIMING PASS: worst setup +0.350 ns at slow in func with every wire
    capacitance x1.30 (target at least 0)

Figures
=======

The figures of each build are given in the following table. The columns
are the commits of the changes, and the first is the present flow.

=========================  ===============  ===============  ===============  ===============
Figure                     88ffbb2          42ab064 splits   b826048 ties     b531d41 resize
=========================  ===============  ===============  ===============  ===============
Cells, logic and repair    49,780           49,102           47,633           47,665
Flip-flops                 7,994            7,994            7,994            7,994
Clock tree                 1,509            1,390            1,601            1,601
Logic                      27,819           27,873           27,876           27,876
Repair buffers             8,150            7,535            7,926            7,958
Tie cells                  4,307            4,307            2,234            2,234
Antenna diodes             1                3                2                2
Decap cells                196,961          197,494          197,546          197,546
Fill cells                 65,557           65,449           67,859           69,036
Cell area, no decap/fill   879,545 um2      873,646 um2      864,957 um2      861,539 um2
Setup, slow, func          +1.686 ns        +1.753 ns        +1.444 ns        +1.161 ns
Hold, fast, func           +0.082 ns        +0.082 ns        +0.029 ns        +0.035 ns
Hold, fast, shift          +0.068 ns        +0.077 ns        +0.029 ns        +0.035 ns
Setup, wires x1.30         +0.920 ns        not run          +0.150 ns        +0.350 ns
clk_core skew, insertion   0.322, 1.862 ns  0.237, 1.964 ns  0.356, 1.906 ns  0.356, 1.900 ns
clk_core macro advance     0.287-0.499 ns   0.292-0.458 ns   0.287-0.586 ns   0.287-0.579 ns
clk_link skew, insertion   0.015, 0.544 ns  0.026, 0.551 ns  0.033, 0.615 ns  0.033, 0.615 ns
clk_ring skew, insertion   0.028, 0.858 ns  0.014, 0.770 ns  0.006, 0.779 ns  0.006, 0.780 ns
Utilization over the L     0.521            0.520            0.519            0.518
=========================  ===============  ===============  ===============  ===============

The repair buffers of the last build by cause are given in the following
table, against the first. Rebuffer counts the buffer trees that
timing-driven placement plans anew in place of the synthesis's 3,694
buffers, and setup repair's buffers take the same name.

=============  ===========  ==========
Cause          88ffbb2      b531d41
=============  ===========  ==========
Ports          347          347
scan_en tree   924          1,145
Rebuffer       5,932        5,442
Fanout         580          415
Slew           182          274
Capacitance    7            28
Hold           178          307
Total          8,150        7,958
=============  ===========  ==========

The cell count fell by 2,115 and the standard-cell area by 18,006 um2
(2.0%), most of it from the tie cells (2,073 cells) and the fanout splits.
Slew, capacitance and fanout passed sign-off's electrical check on every
layout. The specification's 790,000 um2 is not reached without the clock
gates, which are not part of this run.

Clock trees and variation
=========================

The first change of placement took ``clk_link`` to four levels and 0.779 ns
of insertion, over its target of 0.70 ns, because the tree builder grouped
its 101 registers into clusters of four to six. The clock-tree stage now
builds that tree again with clusters up to 100 um across (commit d2f279e),
which gave three levels on both placements tried.

The tree of ``clk_core`` also changed with each placement: the tie change
gave it 211 more buffers and 0.356 ns of skew against 0.237 ns, and hold
padding, setup repair and sign-off hold followed it (hold fell to +0.029
ns). The setup repair of the clock-tree stage removed 1,094 to 1,351
buffers in some builds and none in others. Single builds therefore carry a
spread of a few hundred cells and about 0.1 ns, which is as large as the
gain of some steps. Each figure above is one build.

Unchecked
=========

No full sign-off, DRC, LVS, density, IR or power run was made on these
layouts, and the power change is known only as cell area and input
capacitance. The fill estimate is the scaled extraction of the finish
stage, not sign-off's parasitics, and was not run on the build of commit
42ab064. The routed netlist of the last build was proved equal to the RTL
by the equivalence script of CI (``tools/equiv.sh`` on
``build/tfa/final/6_final.v``, exit 0), outside any make target. The ECO
round without edits (``make eco``) still gives back the final database.
Builds were repeated with one seed only.
