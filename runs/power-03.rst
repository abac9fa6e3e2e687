.. ----------------------------------------------------------------------------
.. power-03.rst    Gated netlist with the layout repair by class
.. ----------------------------------------------------------------------------

==================================================
power-03: gated netlist with repair by class
==================================================

This run lays out the gated netlist of run power-02 with the layout repair by
class of run repair-01: fanout splits of nets that meet the limit taken out,
tie cells shared in groups of at most 8 within 20 um, the clk_link tree
built with wider sink clusters, and a resize stage after routing that sizes
down cells on paths with slack under the fill estimate. The RTL is that of
power-02. The aim was the area target, which power-02 missed by 20,329 um2.

1. Run
======

The layout was built at commit 74cd986 with ``make finish check-final
check-fill-timing THREADS=4``. A copy of its build folder was judged later
with a configuration that points at its DEF, ``--only
power,placement,slack``, because the next change was built in the same
folder. ``make power-breakdown`` read the power run, and its report is kept
beside this record as ``power-03-breakdown.txt``. The picture is
``power-03.png``::

    PASS  placement    3 of 3 items passed, 26 s
    PASS  slack        42 of 42 items passed, 195 s
    PASS  power        5 of 5 items passed, 235 s
    figures: die_area_um2=7.1947e+06 core_area_um2=7.0803e+06 cell_area_um2=7.9199e+05 power_mw=29.428 period_ns=10 setup_slack_ns=1.1121 hold_slack_ns=0.043924

2. Results
==========

The figures are given in the following table against runs power-01 and
power-02. The area target of 790,000 um2 is missed by 1,990 um2.

=================================  ========  ========  ========
Figure                             power-01  power-02  power-03
=================================  ========  ========  ========
Power, mW                          38.333    29.161    29.428
Clock network and gates, mW        6.769     4.846     5.174
Flip-flops, mW                     17.447    11.288    11.278
Combinational logic, mW            3.950     2.855     2.803
SRAM macros, mW                    9.997     9.998     9.997
Leakage, mW                        0.169     0.175     0.176
Standard cells                     49,953    40,808    38,672
Standard-cell area, um2            878,315   810,329   791,990
Tie cells                          4,296     4,311     2,109
Repair buffers                     8,626     7,005     6,810
Clock-tree buffers                 1,372     1,783     2,037
Setup, func, slow, ns              +1.277    +1.478    +1.112
Hold, fast, ns                     +0.050    +0.047    +0.044
Setup with wires x1.30, ns         \-        \-        +0.210
=================================  ========  ========  ========

The tie cells fell by half, since every SRAM pin had a tie of its own. Of the
repair buffers, 3,385 come from timing-driven placement, 934 from the
``scan_en`` tree, 348 at the ports, 1,242 for setup and 752 for hold, and
only 23 for fanout. The clock network took 0.33 mW more, and the tree
holds 254 more buffers on the new placement. The worst setup path is
``median_upper_odd`` to ``entry_mapped[0][35]`` in the predictor, and the
worst hold path at the fast corner ``queue_read_pointer[0]`` to
``read_address[1]`` in bank 0, in both modes.

3. Clock trees
==============

Every target of specification section 10.4 held (``make check-final``):
clk_core skew 0.238 ns with insertion 2.202 ns and macro advance 0.188 to
0.379 ns, clk_link skew 0.011 ns with insertion 0.616 ns, and clk_ring skew
0.024 ns with insertion 0.831 ns.

4. Not run
==========

Fill, DRC, LVS, antenna, IR drop, the clocks and electrical groups of the
sign-off command and the own checks of the layout were not run on this
layout. The largest remaining item of area was the link FIFO's memory, whose
1,056 bits kept their hold multiplexers (run power-04).
