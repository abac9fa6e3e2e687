.. ----------------------------------------------------------------------------
.. power-04.rst    Gates on the link FIFO's memory words
.. ----------------------------------------------------------------------------

============================================
power-04: gates on the FIFO's memory words
============================================

Run power-03 missed the area target by 1,990 um2. The largest group still
held through multiplexers was the link FIFO's memory, 16 words of 66 bits
that load at 1% of the core cycles each behind the FIFO's write gate. Each
word now has a gate of its own, opened by a push to that word and shut in a
core reset like the write gate (specification, section 14.2), so the 1,056
bits lose their hold multiplexers. The block has 99 clock gates.

1. Run
======

The layout was built at commit 8bb8265 with ``make finish check-final
check-fill-timing THREADS=4`` and judged with ``signoff run
signoff/tfa.toml --only frozen,power,placement`` and ``--only
slack,clocks,electrical``, each with its own ``--out``. ``make
power-breakdown`` read the power run, and its report is kept beside this
record as ``power-04-breakdown.txt``. The own checks that read a layout and
need no sign-off run ran on it as well. The picture is ``power-04.png``::

    PASS  placement    3 of 3 items passed
    PASS  frozen       4 of 4 items passed, 47 s
    PASS  power        5 of 5 items passed, 130 s
    figures: die_area_um2=7.1947e+06 core_area_um2=7.0803e+06 cell_area_um2=7.7517e+05 power_mw=28.763
    PASS  electrical   19 of 19 items passed, 142 s
    PASS  slack        42 of 42 items passed, 142 s
    PASS  clocks       22 of 22 items passed, 283 s
    figures: period_ns=10 setup_slack_ns=1.1577 hold_slack_ns=0.042042

2. Power
========

Power by group is given in the following table against runs power-01 and
power-03, in mW. Both targets of release 2.0 are met on this layout.

==============================  ========  ========  ========
Group                           power-01  power-03  power-04
==============================  ========  ========  ========
Clock network and clock gates   6.769     5.174     4.739
Flip-flops                      17.447    11.278    11.093
of it at the clock pins         13.953    7.299     6.768
Combinational logic             3.950     2.803     2.757
SRAM macros                     9.997     9.997     9.997
Leakage                         0.169     0.176     0.177
Total                           38.333    29.428    28.763
==============================  ========  ========  ========

The units are given in the following table, in mW. The link FIFO fell from
1.902 to 1.441 mW.

================  ========  ========  ========
Unit              power-01  power-03  power-04
================  ========  ========  ========
``u_bank0``       4.442     3.941     3.869
``u_bank1``       4.496     4.007     3.962
``u_bank2``       4.334     3.757     3.739
``u_bank3``       4.280     3.749     3.735
``u_predictor``   4.080     3.263     3.246
``u_crossbar``    3.836     2.958     2.969
``u_packer``      2.031     1.708     1.712
``u_link_fifo``   1.832     1.902     1.441
``u_coder``       1.778     1.425     1.422
``u_drain``       1.200     0.669     0.639
``u_ingest0..3``  4.225     0.825     0.818
``u_framer``      0.564     0.439     0.427
``u_view_ctrl``   0.515     0.132     0.123
``u_registers``   0.455     0.377     0.368
Others            0.098     0.102     0.119
================  ========  ========  ========

3. Cells and area
=================

The cells by class are given in the following table. The standard-cell area
of 775,172 um2 meets the target of 790,000 um2 with 14,828 um2 to spare, and
the utilization over the L is 50.4%.

==============  ========  ========  ========  ============
Class           power-01  power-03  power-04  power-04 um2
==============  ========  ========  ========  ============
Flip-flops      7,994     7,994     7,994     507,767
Clock gates     7         83        99        3,054
Clock tree      1,372     2,037     2,235     32,122
Logic           27,657    19,639    17,520    168,543
Repair buffers  8,626     6,810     6,607     48,757
Ties            4,296     2,109     2,057     14,929
Antenna         1         0         0         0
Total           49,953    38,672    36,512    775,172
==============  ========  ========  ========  ============

The repair buffers by cause, against power-01, are given in the following
table.

===================  ========  ========
Cause                power-01  power-04
===================  ========  ========
Placement buffering  4,536     3,048
``scan_en`` tree     872       942
Port buffers         348       349
Fanout               510       29
Slew                 151       131
Capacitance          2         0
Setup                1,935     1,156
Hold                 271       952
ECO patch            1         0
Sum                  8,626     6,607
===================  ========  ========

Hold took 681 buffers more than in release 1.2. All 952 bind at the fast
corner, 941 of them in func. Their cause was traced after this run, on the
final DEF and the finish stage's parasitics of this layout and of release
1.2, by following each hold buffer to the ends it feeds and timing their
worst paths. The buffers by the pin they protect are given in the following
table.

=======================================================  ===========  ========
Protected pin                                            Release 1.2  power-04
=======================================================  ===========  ========
Scan link between two gated branches (``SCD``)           82           436
Other scan links                                         44           25
Readout port into a gated ingest slot (``D``)            0            331
Register to register (``D``)                             125          78
SRAM pins                                                15           82
Output ports, or no end found                            5            0
=======================================================  ===========  ========

The chains are stitched by location, so with 7,338 flip-flops behind 99
gated branches a scan link crosses from one branch to another 3,065 times,
against 248 in release 1.2. The two clock paths of such a link part above the
gates, and the pessimism removal gives back 0.03 ns of the early and late
derates in place of 0.09 ns, which puts the short scan path inside the hold
margin of 0.1 ns. The readout data inputs lost the 0.10 ns of the hold
multiplexers in front of the ingest slots, whose registers are now clocked
0.06 ns after the mean register arrival that the port budgets refer to. The
gates' own delay (0.07 to 0.11 ns at fast), the hold margin and the resize
stage did not change. A scan stitch that keeps each gated branch together
would remove most of the scan-link buffers. It was not tried, and the figures
come from this one build.

4. Timing and clock trees
=========================

The sign-off timing is given in the following table against run signoff-07.

=========================  ==========  ==========  ==================================================
Check                      signoff-07  power-04    Worst path of power-04
=========================  ==========  ==========  ==================================================
Setup, func, slow          +1.277 ns   +1.158 ns   ``median_upper_odd`` to ``entry_mapped[1][32]``
Hold, func, fast           +0.050 ns   +0.062 ns   ``forward_first_data[15]`` to a bank 2 SRAM
Hold, shift, fast          +0.027 ns   +0.042 ns   ``scan_in[5]`` to ``u_bank0.add_counts[34]``
Setup, slow, wires x1.30   \-          +0.450 ns   ``make check-fill-timing``
=========================  ==========  ==========  ==================================================

Every target of specification section 10.4 held. The clock-tree check gave
clk_core skew 0.281 ns with insertion 2.214 ns and macro advance 0.270 to
0.490 ns, clk_link skew 0.024 ns with insertion 0.468 ns, and clk_ring skew
0.024 ns with insertion 0.886 ns, 14 ps inside its target of 0.90 ns.

5. Own checks
=============

These own checks passed on this layout, each with its fault target where it
has one: the floorplan and clock-tree check of the final layout, the fill
estimate, the scan shift of the routed netlist, the stream compare on the
workload and with ``EDGE`` at 1 (7,107 of 7,107 words), the timed reset
runs, the reset-domain check of the routed netlist, the register compare,
the mutant proofs, the ECO round without edits, the hand-off views with the
checks of the models and the abstract, and the trial of the abstract. The
check of the hand-off constraints and the port slacks need a sign-off timing
run of their own and were not run.

6. Not run
==========

Fill was drawn (``make fill``) but DRC, LVS, antenna and IR drop were not
run on this layout, nor the gate-level runs of the bench and equivalence of
the routed netlist inside a sign-off run. Those come with the release run.
