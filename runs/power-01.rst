.. ----------------------------------------------------------------------------
.. power-01.rst    Power and cells of release 1.2 on the workload
.. ----------------------------------------------------------------------------

==================================================
power-01: power and cells of release 1.2
==================================================

Release 1.2 takes 38.333 mW on the sign-off workload at the typical corner
(1.20 V, 25 C), by the ``power`` check of run signoff-07. This record breaks
that figure down by cell class and by unit, and counts the cells of the
layout by class, the repair buffers by cause and the tie cells by what they
tie. It is the baseline against which the layouts of release 2.0 are
compared, and those runs use the same make target on their own sign-off run,
so that every figure is taken the same way.

1. Run
======

``make power-breakdown`` (commit 50f662b) wrote every figure of this record
into ``build/power/breakdown.txt``, which is kept beside it as
``power-01-breakdown.txt``. It ran on 3 threads in 68 seconds::

    make power-breakdown THREADS=3 \
        POWER_DIR=/var/cache/tfa-rel12/signoff/tfa_eco/power \
        DEF=/var/cache/tfa-rel12b/eco/build/tfa/final/6_final.def \
        STAGE_DIR=/var/cache/tfa-rel12b/tfa

Its inputs are given in the following table.

======================  ==========================================================================
Input                   Source
======================  ==========================================================================
Power of each instance  ``power/instances.tsv`` of the sign-off run of release 1.2 (``tfa-eco``)
                        in run signoff-07. The sign-off command computed it with OpenSTA in
                        OpenROAD on the final netlist, its typical parasitics and the activity
                        of the workload bench on that netlist, which ran without cell delays
Final layout            DEF of the ECO rebuilt from commit 31157f7, equal to the DEF that
                        signoff-07 judged (SHA-256 b43d90d6...)
Stages                  Synthesized netlist and the floorplan, placement, clock-tree and route
                        DEFs and logs of release 1.1, rebuilt from commit 31157f7. Its final
                        DEF equals that of signoff-06 (MD5 bb262220...)
Clock-pin power         Computed in this run (``flow/power_clock_pins.tcl``), with the timer of
                        OpenROAD 26Q2 on the final netlist, typical parasitics, port loads,
                        SRAM models and activity of the same sign-off run
======================  ==========================================================================

Release 1.2 is the layout of release 1.1 with the 16 cells of the ECO, so
its stages are those of release 1.1 and the ECO cells count as added after
routing. The route stage of the rebuilt folder was written again after its
final stage. The rewritten route DEF holds
exactly the cells of the final layout, and its log was read as it stands.

The target checks the power table against itself, the layout and the run's
figures. Every check passed::

    PASS rows: 311840 of 311840 rows hold internal + switching + leakage = total
    PASS instances: 311840 instances in the table, 311840 in the layout, 0 only in the table, 0 only in the layout
    PASS total: the table adds up to 38.333 mW, the run's power_mw is 38.333 mW
    PASS groups: the groups add up to 38.333 mW of 38.333 mW
    PASS clock pins: 7994 of 7994 flip-flops, internal power 16.525 mW against 16.525 mW of the table
    PASS units: the units add up to 38.333 mW of 38.333 mW
    PASS area: 878,314.752 um2 of standard cells without decap and fill, sign-off 878,314.752 um2
    PASS cells: 49953 standard cells without decap and fill, sign-off 49953

``make power-breakdown-fault`` (103 seconds) gives the breakdown a power
table without the ten SRAM rows and one without its leakage column, and
fails on each as it must::

    FAIL instances: 311830 instances in the table, 311840 in the layout, 0 only in the table, 10 only in the layout (first u_bank0.u_high_bins.u_macro)
    FAIL total: the table adds up to 28.331 mW, the run's power_mw is 38.333 mW
    FAIL inputs: build/faults/power_no_leakage.tsv: no column leakage_w

2. Power by group
=================

Each group is a set of cell classes (section 6), and its power is the
dynamic power of its cells. The leakage of every cell, decap and fill
included, is a group of its own, so the groups add up to the run's total.
The groups are given in the following table, in mW.

=============================  =======  ========  =========  ======  ======
Group                          Cells    Internal  Switching  Power   Share
=============================  =======  ========  =========  ======  ======
Clock network and clock gates    1,379     3.029      3.740   6.769   17.7%
Registers (flip-flops)           7,994    16.525      0.922  17.447   45.5%
Combinational logic             40,580     0.875      3.075   3.950   10.3%
SRAM macros                         10     9.985      0.012   9.997   26.1%
Leakage, every cell            311,840                        0.169    0.4%
Sum                                                          38.333  100.0%
=============================  =======  ========  =========  ======  ======

The clock network holds the 1,372 buffers that drive clock nets and the
seven clock gates, and its switching power includes the leaf nets into the
flip-flops' clock pins. Combinational logic holds the synthesized gates, the
repair buffers and the tie cells. The sign-off command's own groups, which
carry their leakage, are met to the last digit by the same cells: clock
6.770 mW, sequential 17.453 mW, combinational 4.107 mW and macros
10.002 mW. Of the leakage, 0.153 mW is in the 196,777 decap cells.

2.1 Registers by pin
--------------------

The internal power of a flip-flop comes from transitions at its clock pin
and at its data, scan, reset and output pins. The clock-pin part was found by
giving every other pin of each flip-flop no transitions, with its duty kept,
and computing the flip-flop's internal power again. The parts are given in
the following table, in mW.

======================================  ======  ======
Part                                    Power   Share
======================================  ======  ======
Clock pin                               13.953   79.9%
Data, scan, reset and output, internal   2.572   14.7%
Output nets, switching                   0.922    5.3%
Leakage                                  0.006    0.0%
Sum                                     17.453  100.0%
======================================  ======  ======

The clock pins of the flip-flops and the clock network together take
20.7 mW, 54% of the block's power, while the flip-flops' data transitions
take 3.5 mW. A flip-flop whose clock runs every cycle costs about 4 uW at
its clock pin (181 flip-flops of each ingest unit take 0.62 to 0.73 mW),
against about 1.5 uW behind a bank's clock gate (section 3).

2.2 Register groups under one enable
------------------------------------

Every group of registers that loads under one enable was counted on the
RTL of release 1.2's function with the same workload run (``make
enable-duty`` at commit 703e8f7, the simulator, RTL with ideal clocks). A
monitor bound into the top counts, for each group, the edges of its domain
clock, the edges at which it loads, those in reset and those inside the
testbench's idle windows, in which every unit is idle. The whole table of
121 groups and 7 unit gates is kept as ``runs/power-01-enable-duty.txt``,
and the groups are summed by unit in the following table. Duty is the share
of the domain's clock edges outside reset in which the group loads, and the
weighted duty weighs each group by its bits.

==========  ===============  ======  =====  ============  ========  ==================================
Domain      Unit             Groups  Bits   Duty (%)      Weighted  Loads while every unit is idle
==========  ===============  ======  =====  ============  ========  ==================================
clk_core    ``u_ingest0``    3       177    0.0 to 18.0   6.0       None
clk_core    ``u_ingest1``    3       177    0.0 to 9.0    6.0       None
clk_core    ``u_ingest2``    3       177    0.0 to 9.0    6.0       None
clk_core    ``u_ingest3``    3       177    6.0           6.0       None
clk_core    ``u_crossbar``   4       236    18.0          18.0      None
clk_core    ``u_bank0``      10      419    2.3 to 22.5   12.2      None
clk_core    ``u_bank1``      10      419    2.3 to 22.5   12.2      None
clk_core    ``u_bank2``      10      419    2.3 to 22.5   12.2      None
clk_core    ``u_bank3``      10      419    2.3 to 22.5   12.2      None
clk_core    ``u_view_ctrl``  4       72     0.0 to 0.01   0.01      None
clk_core    ``u_drain``      10      434    3.0 to 18.0   4.3       None
clk_core    ``u_predictor``  6       672    18.0 to 36.0  21.6      None
clk_core    ``u_coder``      6       565    18.0 to 36.2  27.5      None
clk_core    ``u_packer``     6       372    0.0 to 36.2   16.8      None
clk_core    ``u_framer``     2       79     15.6          15.6      None
clk_core    ``u_link_fifo``  17      1,060  0.01 to 0.98  0.98      None
clk_core    ``u_registers``  3       42     0.0 to 8.3    4.8       ``status_hold``, 13 loads
clk_link    ``u_link_fifo``  4       81     0.01 to 99.9  22.0      Link flags, 125 loads
clk_ring    ``u_registers``  6       63     0.0 to 33.3   12.7      Status snapshots, 14 loads
clk_ring    ``u_ring_stop``  1       8      0.06          0.06      None
Sum                          121     6,068
==========  ===============  ======  =====  ============  ========  ==================================

Each of the 6,068 bits holds through a multiplexer in release 1.2, because
the flip-flops have no enable, and the bits load at a duty of 11.9%
weighted by bits. Only ``status_hold`` in the core domain, the status snapshots of the ring
domain and the link flags load while every unit is idle, so they cannot sit
behind a gate that the activity bench holds shut then (design review,
PR-1). Groups with a reset hold their reset value while their domain reset is
asserted, and the groups without a reset (the bank pipeline stages, the
FIFO memory and the coder queues among them) hold their value then.

3. Power by unit
================

A unit's power is that of the cells whose names begin with its instance
name. A cell without a unit name (clock-tree, repair and port buffers, and
most synthesized gates) passes its power to the sinks of its output net in
equal parts, through other such cells, until it reaches cells with a unit
name. The clock tree thus follows the clock pins of each unit, and a gate
between two units is charged to the unit whose registers it feeds. The units
are given in the following table, in mW. Registers is the power of the
flip-flops, of which CLK is their clock-pin part, and Clock is the unit's
share of the tree and its clock gate.

=======================  ======  =========  ======  =====  =====  =====  =======  ======
Unit                     Cells   Registers  CLK     Clock  Logic  SRAM   Leakage  Total
=======================  ======  =========  ======  =====  =====  =====  =======  ======
``u_bank0``               3,542      1.295   0.936  0.513  0.317  2.315    0.002   4.442
``u_bank1``               3,718      1.286   0.936  0.531  0.362  2.315    0.002   4.496
``u_bank2``               3,498      1.301   0.945  0.514  0.202  2.315    0.002   4.334
``u_bank3``               3,480      1.283   0.936  0.492  0.188  2.315    0.002   4.280
``u_ingest0``               771      0.763   0.725  0.278  0.061  0.000    0.000   1.102
``u_ingest1``               760      0.722   0.675  0.283  0.056  0.000    0.000   1.061
``u_ingest2``               790      0.717   0.674  0.300  0.053  0.000    0.000   1.070
``u_ingest3``               766      0.666   0.620  0.276  0.050  0.000    0.000   0.992
``u_crossbar``            5,209      2.540   2.221  0.947  0.348  0.000    0.001   3.836
``u_view_ctrl``             340      0.344   0.340  0.168  0.003  0.000    0.000   0.515
``u_drain``               2,216      0.678   0.587  0.290  0.232  0.000    0.001   1.200
``u_predictor``           7,340      1.823   1.307  0.653  0.865  0.738    0.002   4.080
``u_coder``               4,005      1.090   0.747  0.331  0.356  0.000    0.001   1.778
``u_packer``              4,370      1.285   0.889  0.353  0.392  0.000    0.001   2.031
``u_framer``              1,473      0.230   0.147  0.090  0.243  0.000    0.000   0.564
``u_stream_gate``             4      0.000   0.000  0.024  0.000  0.000    0.000   0.024
``u_link_fifo``           6,843      1.078   0.933  0.560  0.192  0.000    0.001   1.832
``u_ring_stop``             149      0.027   0.021  0.014  0.005  0.000    0.000   0.046
``u_registers``             542      0.302   0.295  0.144  0.009  0.000    0.000   0.455
``u_core_reset``             14      0.009   0.009  0.004  0.000  0.000    0.000   0.012
``u_link_reset``             14      0.007   0.007  0.005  0.000  0.000    0.000   0.012
``u_ring_reset``             11      0.002   0.002  0.001  0.000  0.000    0.000   0.004
Decap, fill and antenna       1      0.000   0.000  0.000  0.000  0.000    0.153   0.153
Output ports                107      0.000   0.000  0.000  0.015  0.000    0.000   0.015
Sum                      49,963     17.447  13.953  6.769  3.950  9.997    0.169  38.333
=======================  ======  =========  ======  =====  =====  =====  =======  ======

The cell counts include the shares of cells without a unit name and the
SRAM macros. The coder lanes are generate blocks of ``u_coder``, and the
flush blocks are parts of ``u_link_fifo`` and ``u_registers``, so they have
no rows of their own. The row of the output ports holds the port buffers and
the gates whose loads are ports alone. The four banks take 17.6 mW, of which
9.3 mW is in their SRAMs. The crossbar has fewer flip-flops than a bank (616
against 632) but more than twice their clock-pin power, because no clock
gate stops them.

4. Repair buffers by cause
==========================

The layout holds 8,626 buffers, inverters and delay cells outside the clock
tree that synthesis did not make. Each is counted by the stage whose DEF
first holds it and by the cause that its name gives, since each repair
command of the flow names its buffers after what it repairs (``fanout``,
``load_slew``, ``max_cap``, ``hold``, ``rebuffer``, ``input`` and
``output``), and the scan stitch names its enable tree ``scan_en_buffer``.
They are given in the following table. No repair buffer comes from the
floorplan stage.

===================  =========  ===========  =====  ===========  =====
Cause                Placement  Clock tree   Route  After route  Final
===================  =========  ===========  =====  ===========  =====
Fanout                     227            0    283            0    510
Slew                       119            0     32            0    151
Capacitance                  1            0      1            0      2
Long wire                    0            0      0            0      0
Setup                        0        1,412    523            0  1,935
Hold                         0           77    194            0    271
Placement buffering      4,536            0      0            0  4,536
Port buffers               348            0      0            0    348
Scan enable tree           872            0      0            0    872
ECO patch                    0            0      0            1      1
Sum                      6,103        1,489  1,033            1  8,626
===================  =========  ===========  =====  ===========  =====

Two causes need the stage logs besides the names. Timing-driven global
placement repairs the netlist as it places, and it rebuilt the buffer trees
of synthesis with buffers named as the setup repair names its own. These
4,536 buffers and inverters are counted as placement buffering. Of them,
3,115 lie in trees of more than eight sinks, the fanout limit, and 1,421 in
smaller trees. Synthesis had made 3,489 buffers and 7,162 inverters, and
placement took out 3,473 of the buffers and 406 of the inverters. The layout
keeps 9 and 6,608 of them. In the route stage the setup repair named its
buffers as the design repair does. The design repair of that stage reported
316 buffers, which are the first 316 by number, and the remaining 523
``fanout`` buffers match the 523 that the setup repair reported. The log
reports no setup violation for that repair, which works to a margin of 0.1
ns, and why it added 523 buffers was not looked into.

The logs count what each command inserted, including buffers that a later
command took out again. The placement stage's design repair inserted 487
buffers in 442 nets and the scan stitch 1,143 enable buffers, of which 872
remain. The clock-tree stage's setup repair inserted 1,826 buffers, removed
1,636 (the scan enable tree lost 271 of them) and rebuilt 315 cones of logic,
for 57 failing endpoints. The hold repair inserted 77 buffers in the
clock-tree stage and 194 in the route stage, 8 of them during the setup
repair.

The design repair also buffers nets against crosstalk and for sharper edges,
which no limit asks for. At placement its log counts 27 nets into reset pins
or SRAM inputs that switching neighbours could upset and 38 into or over the
SRAMs that need sharper edges, and at routing 23 and 7. Those buffers carry
the slew and fanout names. Of the design repair's 663 buffers, 54 drive SRAM
pins and 34 drive reset pins, which bounds them. No repair buffer was added
for wire length.

The architecture document (section 9) counts about 5,950 repair buffers,
which is corrected here. That figure is the growth of the cell count from
synthesis to the final layout less the tie cells, 5,961 cells for release
1.2, and not a count of repair buffers. The growth is given in the following
table, against the netlist that synthesis made for release 1.1, which the
layout of release 1.2 holds with the 16 cells of the ECO. The figure of
39,941 cells is the synthesis of the changed RTL of release 1.2, which was
never laid out.

=====================  ===========  =======  ======  ======  =======
Kind of master         Synthesized  Removed  Added   Final   Change
=====================  ===========  =======  ======  ======  =======
Flip-flops                   7,990        0       4   7,994       +4
Clock gates                      7        0       0       7        0
Clock tree buffers               0        0   1,372   1,372   +1,372
Buffers and inverters       10,651    4,034   8,661  15,278   +4,627
Ties                             2        2   4,296   4,296   +4,294
Antenna diodes                   0        0       1       1       +1
Other logic                 21,048      409     366  21,005      -43
Sum                         39,698    4,445  14,700  49,953  +10,255
=====================  ===========  =======  ======  ======  =======

The added buffers and inverters are the 8,626 repair buffers and 35
inverters of logic that the setup repair rebuilt. So the layout holds 8,626
repair buffers and 1,372 clock-tree buffers, and it took out 4,034 buffers
and inverters of synthesis.

5. Tie cells
============

Release 1.2 has 4,296 tie cells, one more than the 4,295 of release 1.1,
because the ECO ties the reset pin of ``config_hold[13]`` high. The floorplan
stage inserts one tie cell for each tied pin (8,550) and one for every eight
scan data pins (999). The scan stitch removes those of the scan data pins and
the scan outputs (1,007), and the design repair at placement lets a tie cell
serve its neighbours' reset pins and removes 4,247. The tie cells are given
in the following table by the pins they drive. No scan or test pin and no
logic input is tied.

============================  ========  =======  =====  =========  ========
Tied pins                     Tie high  Tie low  Ties   Pins high  Pins low
============================  ========  =======  =====  =========  ========
Reset of flip-flops              1,806        0  1,806      6,052         0
SRAM BIST pins                       0    1,542  1,542          0     1,542
SRAM bit mask                      640        0    640        640         0
SRAM port A data input               0      256    256          0       256
SRAM delay select (DLY)             18        0     18         18         0
SRAM port A read enable              8        0      8          8         0
SRAM port B write enable             8        0      8          8         0
SRAM port A write enable             0        8      8          0         8
SRAM port B read enable              0        8      8          0         8
Data of reset synchronizers          2        0      2          3         0
Sum                              2,482    1,814  4,296      6,729     1,814
============================  ========  =======  =====  =========  ========

The reset pins belong to the 6,052 flip-flops without a reset, since every
flip-flop of the kit has one. The SRAM pins are the unused inputs of the
view buffers and line buffers. The first stage of each reset synchronizer
takes a constant 1, and one of these three pins shares its tie cell with
seven reset pins. The number of pins each tie cell drives is given in the
following table.

=========  ===============  =========  =====  =====  ======
Loads      Flip-flop reset  SRAM pins  Other  Ties   Share
=========  ===============  =========  =====  =====  ======
1                    1,163      2,488      2  3,653   85.0%
2                       16          0      0     16    0.4%
3 to 4                  26          0      0     26    0.6%
5 to 8                 601          0      0    601   14.0%
9 or more                0          0      0      0    0.0%
=========  ===============  =========  =====  =====  ======

Every SRAM pin has a tie cell of its own, 2,488 in the bank channels and
beside the line buffers, while 601 tie cells serve 5 to 8 reset pins each.
The tie cells take 31,179 um2 and no power beyond 0.25 uW of leakage.

6. Cells by class
=================

Each cell is put in one class by its master and its place in the netlist.
The clock tree is the buffers and inverters that drive clock nets, the
repair buffers are those of section 4, and logic is every other
combinational cell, the buffers and inverters kept from synthesis and the
gates that the setup repair rebuilt included. Area is the LEF size of the
master. The classes are given in the following table, with power in mW.

=============================  =======  ===========  ======
Class                          Cells    Area (um2)   Power
=============================  =======  ===========  ======
Flip-flops                       7,994      507,916  17.453
Clock gates                          7          216   0.020
Clock tree                       1,372       23,088   6.750
Logic                           27,657      253,660   1.976
Repair buffers                   8,626       62,250   1.978
Ties                             4,296       31,179   0.000
Antenna diodes                       1            5   0.000
Standard cells                  49,953  878,314.752  28.177
SRAM macros                         10    2,214,317  10.002
Decap                          196,777    2,459,833   0.153
Fill                            65,100      213,225   0.000
=============================  =======  ===========  ======

The standard cells without decap and fill add up to 878,314.752 um2 and
49,953 cells, which are the sign-off figures ``cell_area_um2`` and
``placed_cells`` of the run. The flip-flops take 58% of that area, the repair
buffers 7.1% and the tie cells 3.5%.

7. Release 1.1 and release 1.2
==============================

The same target was run on the sign-off run of release 1.1 in signoff-07,
with its final DEF and the same stages, and passed every check. The two
releases are compared in the following table, with power in mW.

=============================  ===========  ===========
Figure                         Release 1.1  Release 1.2
=============================  ===========  ===========
Power, total                        38.321       38.333
Clock network and clock gates        6.768        6.769
Registers                           17.438       17.447
Combinational logic                  3.950        3.950
SRAM macros                          9.997        9.997
Leakage                              0.169        0.169
Flip-flops                           7,990        7,994
Repair buffers                       8,625        8,626
Tie cells                            4,295        4,296
Standard cells                      49,937       49,953
Standard-cell area (um2)           877,903      878,315
=============================  ===========  ===========

The ECO added 12 uW, 10 uW of it in its four flip-flops.

8. Not run and weaknesses
=========================

No power analysis of the whole design was run again. The 38.333 mW and the
power of every instance are the sign-off command's, and only the clock-pin
part of the flip-flops was computed here. It rests on how the timer weighs
the clock pin's power tables by the state of the other pins, which keep
their duty, and the other pins' part is what remains. The activity comes
from a run without cell delays, so glitch power is left out of every
figure.

The power by unit rests on a rule of this record. Gates without a unit name
are charged to the unit whose registers they feed, whatever module of the
RTL holds them, so the rows compare releases under the same rule and do not
follow the module boundaries exactly.

Causes are read from the names that the repair commands give, and from the
count and order of the route stage's repairs in its log, which the layout
tool could change. The placement buffering is told apart only by the size of
its trees, because the log gives only its added area (48,619 um2), and the
buffers against crosstalk and for edge rate are not counted apart from the
slew and fanout buffers. The stages are those of release 1.1, and the route
stage's files were written again after its final stage.

``make power-breakdown`` is not part of ``make signoff`` or of CI, and it
needs a sign-off run with its power folder. Release 1.1's figures in
section 7 were run with the same commit on the sign-off run of release 1.1
in signoff-07 and are not kept beside this record.
