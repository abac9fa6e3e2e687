.. ----------------------------------------------------------------------------
.. views-01.rst    Hand-off views of release 2.0 against release 1.2
.. ----------------------------------------------------------------------------

===========================================================
views-01: hand-off views of release 2.0 against release 1.2
===========================================================

Release 2.0 must replace release 1.2 in the chip without a change of its
floorplan, pin planning or supply connections. Its abstract and pin order must
therefore equal those of release 1.2, and its timing models may differ in
their figures only. This run compares the hand-off views of the two releases.

The views of release 1.2 are those that ``make views`` wrote from the ECO
layout at commit 31157f7. Those of release 2.0 were written by run power-04
from the layout of commit 8bb8265, which is not signed off. The views carry
no commit of their own, and their log names only the layout database that
they were written from.

1. Run
======

The compare ran as follows, and its whole output is kept in
``runs/views-01.txt``::

    make views-compare BASE_VIEWS=/var/cache/views12 NEW_VIEWS=/var/cache/views20-p04

``flow/compare_views.py`` read the six timing models of each release (the
functional and shift modes at the slow, typical and fast corners), both
constraint files, the abstract and the pin order. Each arc is read from its
tables at a clock and data transition of 0.1 ns and at the output load of
20 fF that the constraints set. Setup and hold take the larger of the rise
and fall constraints, clock-to-output max the larger of the late delays, and
clock-to-output min the smaller of the early delays. A range covers the ports
that the constraints of the mode budget on the clock. A change is the figure
of release 2.0 less that of release 1.2, at the port where it is largest.

The compare passed::

    PASS pins and outline: SIZE, OVERLAP shapes, 377 pins with their shapes, layers, direction and use, and 375 pin order rows identical
    PASS arcs: every arc in both views
    PASS constraints: equal but for the reference registers

2. Port figures
===============

The port figures of the functional models are given in the following table,
in ns.

=======  ========  ===================  =====  ================  ================  ==============  ================
Corner   Clock     Arc                  Ports  Release 1.2       Release 2.0       Largest change  Port
=======  ========  ===================  =====  ================  ================  ==============  ================
slow     clk_core  Setup                240    -1.004 to +1.120  -1.036 to +1.320  -0.780          ro0_data[17]
slow     clk_core  Hold                 240    +0.642 to +1.475  +1.015 to +1.516  +0.606          ro0_data[17]
slow     clk_core  Clock-to-output max  4      +3.154 to +3.276  +2.981 to +3.532  +0.311          ro0_ready
slow     clk_core  Clock-to-output min  4      +3.034 to +3.134  +2.881 to +3.371  +0.268          ro0_ready
slow     clk_link  Setup                1      +4.202            +4.938            +0.736          link_ready
slow     clk_link  Hold                 1      -0.436            -0.226            +0.211          link_ready
slow     clk_link  Clock-to-output max  67     +1.136 to +1.984  +1.053 to +1.377  -0.865          link_data[34]
slow     clk_link  Clock-to-output min  67     +1.096 to +1.822  +1.020 to +1.305  -0.746          link_data[34]
slow     clk_ring  Setup                9      +0.934 to +2.266  +0.856 to +2.212  +0.297          ring_in_frame
slow     clk_ring  Hold                 9      -0.188 to +0.215  -0.211 to +0.002  -0.212          ring_in_frame
slow     clk_ring  Clock-to-output max  9      +1.819 to +2.095  +1.720 to +1.976  -0.276          ring_out_data[3]
slow     clk_ring  Clock-to-output min  9      +1.726 to +1.966  +1.634 to +1.847  -0.255          ring_out_data[3]
typical  clk_core  Setup                240    -0.631 to +0.669  -0.719 to +0.740  -0.495          ro0_data[17]
typical  clk_core  Hold                 240    +0.470 to +0.926  +0.729 to +1.016  +0.398          ro0_data[17]
typical  clk_core  Clock-to-output max  4      +1.957 to +2.028  +1.886 to +2.210  +0.217          ro0_ready
typical  clk_core  Clock-to-output min  4      +1.872 to +1.923  +1.812 to +2.090  +0.181          ro0_ready
typical  clk_link  Setup                1      +2.471            +2.889            +0.418          link_ready
typical  clk_link  Hold                 1      -0.249            -0.139            +0.110          link_ready
typical  clk_link  Clock-to-output max  67     +0.724 to +1.216  +0.668 to +0.853  -0.505          link_data[34]
typical  clk_link  Clock-to-output min  67     +0.697 to +1.098  +0.644 to +0.802  -0.419          link_data[34]
typical  clk_ring  Setup                9      +0.522 to +1.347  +0.496 to +1.330  -0.176          ring_in_data[3]
typical  clk_ring  Hold                 9      -0.055 to +0.174  -0.085 to +0.052  -0.122          ring_in_frame
typical  clk_ring  Clock-to-output max  9      +1.145 to +1.308  +1.072 to +1.228  -0.175          ring_out_data[3]
typical  clk_ring  Clock-to-output min  9      +1.078 to +1.216  +1.011 to +1.137  -0.161          ring_out_data[3]
fast     clk_core  Setup                240    -0.425 to +0.411  -0.509 to +0.438  -0.320          ro0_data[17]
fast     clk_core  Hold                 240    +0.343 to +0.615  +0.516 to +0.713  +0.275          ro0_data[17]
fast     clk_core  Clock-to-output max  4      +1.269 to +1.304  +1.257 to +1.439  +0.152          ro0_ready
fast     clk_core  Clock-to-output min  4      +1.213 to +1.243  +1.210 to +1.368  +0.132          ro0_ready
fast     clk_link  Setup                1      +1.502            +1.779            +0.276          link_ready
fast     clk_link  Hold                 1      -0.138            -0.083            +0.054          link_ready
fast     clk_link  Clock-to-output max  67     +0.486 to +0.773  +0.447 to +0.557  -0.300          link_data[34]
fast     clk_link  Clock-to-output min  67     +0.467 to +0.713  +0.431 to +0.527  -0.259          link_data[34]
fast     clk_ring  Setup                9      +0.287 to +0.822  +0.276 to +0.815  +0.115          ring_in_frame
fast     clk_ring  Hold                 9      +0.006 to +0.145  -0.019 to +0.072  -0.073          ring_in_frame
fast     clk_ring  Clock-to-output max  9      +0.756 to +0.857  +0.707 to +0.806  -0.113          ring_out_data[3]
fast     clk_ring  Clock-to-output min  9      +0.719 to +0.805  +0.672 to +0.753  -0.105          ring_out_data[3]
=======  ========  ===================  =====  ================  ================  ==============  ================

The port figures of the shift models are given in the following table, in
ns. In shift the resets, ``angle_trigger`` and the scan ports are budgeted on
their chain's clock, so the counts are larger.

=======  ========  ===================  =====  ================  ================  ==============  ================
Corner   Clock     Arc                  Ports  Release 1.2       Release 2.0       Largest change  Port
=======  ========  ===================  =====  ================  ================  ==============  ================
slow     clk_core  Setup                248    -1.120 to +6.168  -1.190 to +6.366  -0.780          ro0_data[17]
slow     clk_core  Hold                 248    +0.642 to +1.534  +0.992 to +1.653  +0.606          ro0_data[17]
slow     clk_core  Clock-to-output max  10     +3.051 to +3.649  +2.981 to +4.365  +1.314          scan_out[0]
slow     clk_core  Clock-to-output min  10     +2.961 to +3.447  +2.881 to +4.252  +1.290          scan_out[0]
slow     clk_link  Setup                3      +0.872 to +4.202  +1.599 to +4.938  +0.736          link_ready
slow     clk_link  Hold                 3      -0.538 to -0.176  -1.122 to -0.218  -0.584          scan_in[6]
slow     clk_link  Clock-to-output max  68     +1.136 to +2.699  +1.053 to +2.235  -0.865          link_data[34]
slow     clk_link  Clock-to-output min  68     +1.096 to +2.625  +1.020 to +2.064  -0.746          link_data[34]
slow     clk_ring  Setup                11     +0.273 to +2.266  +0.184 to +2.212  +0.806          rst_ring_n
slow     clk_ring  Hold                 11     -0.188 to +0.383  -0.211 to +0.107  -0.367          rst_ring_n
slow     clk_ring  Clock-to-output max  10     +1.696 to +2.095  +1.720 to +1.978  +0.282          scan_out[7]
slow     clk_ring  Clock-to-output min  10     +1.629 to +1.966  +1.634 to +1.857  -0.255          ring_out_data[3]
typical  clk_core  Setup                248    -0.740 to +3.753  -0.793 to +3.792  -0.495          ro0_data[17]
typical  clk_core  Hold                 248    +0.470 to +1.015  +0.672 to +1.082  +0.398          ro0_data[17]
typical  clk_core  Clock-to-output max  10     +1.902 to +2.277  +1.886 to +2.680  +0.778          scan_out[0]
typical  clk_core  Clock-to-output min  10     +1.839 to +2.128  +1.812 to +2.593  +0.753          scan_out[0]
typical  clk_link  Setup                3      +0.480 to +2.471  +0.914 to +2.889  +0.434          scan_in[6]
typical  clk_link  Hold                 3      -0.279 to -0.089  -0.606 to -0.111  -0.327          scan_in[6]
typical  clk_link  Clock-to-output max  68     +0.724 to +1.609  +0.668 to +1.368  -0.505          link_data[34]
typical  clk_link  Clock-to-output min  68     +0.697 to +1.556  +0.644 to +1.245  -0.419          link_data[34]
typical  clk_ring  Setup                11     +0.096 to +1.347  +0.060 to +1.330  +0.495          rst_ring_n
typical  clk_ring  Hold                 11     -0.055 to +0.270  -0.085 to +0.112  -0.227          rst_ring_n
typical  clk_ring  Clock-to-output max  10     +1.080 to +1.308  +1.072 to +1.229  -0.175          ring_out_data[3]
typical  clk_ring  Clock-to-output min  10     +1.037 to +1.216  +1.011 to +1.142  -0.161          ring_out_data[3]
fast     clk_core  Setup                248    -0.515 to +2.360  -0.538 to +2.350  -0.320          ro0_data[17]
fast     clk_core  Hold                 248    +0.343 to +0.703  +0.472 to +0.743  +0.275          ro0_data[17]
fast     clk_core  Clock-to-output max  10     +1.243 to +1.483  +1.257 to +1.761  +0.490          scan_out[0]
fast     clk_core  Clock-to-output min  10     +1.201 to +1.395  +1.210 to +1.673  +0.472          scan_out[0]
fast     clk_link  Setup                3      +0.273 to +1.502  +0.517 to +1.779  +0.276          link_ready
fast     clk_link  Hold                 3      -0.146 to -0.050  -0.336 to -0.058  -0.189          scan_in[6]
fast     clk_link  Clock-to-output max  68     +0.486 to +1.007  +0.447 to +0.873  -0.300          link_data[34]
fast     clk_link  Clock-to-output min  68     +0.467 to +0.976  +0.431 to +0.811  -0.259          link_data[34]
fast     clk_ring  Setup                11     +0.016 to +0.822  +0.004 to +0.815  +0.313          rst_ring_n
fast     clk_ring  Hold                 11     +0.006 to +0.194  -0.019 to +0.111  -0.142          rst_ring_n
fast     clk_ring  Clock-to-output max  10     +0.728 to +0.857  +0.707 to +0.806  -0.113          ring_out_data[3]
fast     clk_ring  Clock-to-output min  10     +0.699 to +0.805  +0.672 to +0.755  -0.105          ring_out_data[3]
=======  ========  ===================  =====  ================  ================  ==============  ================

Both releases have the same arcs. Of them, 24 in each functional model lie
outside the port budgets (``angle_trigger`` and the three resets into their
synchronizers, and ``scan_out``). The largest change among them is +1.314 ns
on the clock-to-output max of ``scan_out[0]`` at the slow corner, which only
the bound of 20 ns covers. The 20 readout bits ``ro*_data[63:59]`` are
budgeted and have no arc in either release. Over a grid of transitions of
0.02, 0.1 and 0.6 ns and loads of 5, 20 and 100 fF no arc changes more than
that of ``scan_out[0]`` (+1.315 ns at 0.02 ns).

3. Largest changes
==================

The readout inputs moved most. At ``ro0_data[17]`` the setup requirement fell
by 0.780 ns and the hold requirement rose by 0.606 ns at the slow corner, and
by 0.320 and 0.275 ns at the fast corner. Both are what a later capture
clock gives. In release 2.0 the readout bits load the ingest slot registers
directly, on a gated clock and behind a delay cell at the input, where
release 1.2 passed them through the hold multiplexer of an ungated flip-flop.
The hold requirement of the readout inputs at the fast corner now reaches
+0.713 ns against +0.615 ns before. The integration notes (section 5) give
+0.120 ns of hold slack on ``ro*_data[47:0]`` for the earlier layout, so the
hold budget of these ports must be checked on the layout of release 2.0 by a
port slack run, which this compare does not replace.

The link outputs became faster and more even. Their clock-to-output max at
the slow corner spans 1.053 to 1.377 ns against 1.136 to 1.984 ns, with
``link_data[34]`` 0.865 ns earlier. The setup of ``link_ready`` rose by
0.736 ns to 4.938 ns at the slow corner. In shift, ``scan_out[0]`` is 1.314 ns
later and ``scan_in[6]`` needs 0.584 ns less hold, both at the slow corner.

4. Clock pins
=============

The clock pins of the functional models are given in the following table.
The pin load is in fF, and the insertion (the models' minimum and maximum
clock-tree paths) and the minimum period are in ns. The shift models give the
same figures but for the minimum period.

=======  ========  =============  =============  ==============  ==============  ===================  ===================
Corner   Clock     Pin load, 1.2  Pin load, 2.0  Insertion, 1.2  Insertion, 2.0  Minimum period, 1.2  Minimum period, 2.0
=======  ========  =============  =============  ==============  ==============  ===================  ===================
slow     clk_core  26.9           35.5           1.337 to 2.324  1.486 to 2.256  8.724                8.843
slow     clk_link  65.5           22.6           0.474 to 0.504  0.421 to 0.462  6.051                7.069
slow     clk_ring  19.4           97.8           0.772 to 0.830  0.682 to 0.758  5.234                4.541
typical  clk_core  27.1           34.8           0.859 to 1.498  0.990 to 1.475  5.460                5.681
typical  clk_link  61.6           23.3           0.316 to 0.337  0.285 to 0.303  3.749                4.313
typical  clk_ring  20.4           90.4           0.524 to 0.564  0.456 to 0.508  3.675                3.202
fast     clk_core  27.6           34.4           0.578 to 1.010  0.690 to 1.011  3.708                3.824
fast     clk_link  58.0           24.2           0.220 to 0.237  0.197 to 0.213  2.462                2.819
fast     clk_ring  21.7           83.3           0.366 to 0.398  0.316 to 0.357  2.789                2.460
=======  ========  =============  =============  ==============  ==============  ===================  ===================

The pin load of ``clk_ring`` grew five times, and that of ``clk_link`` fell
to a third. Each clock port drives one root buffer (``sg13g2_buf_16``) in both
releases, so the change is the wire from the pin to that buffer. In the
typical parasitics of the views the port net ``clk_ring`` holds 71.9 fF
against 1.9 fF, and ``clk_link`` 4.7 fF against 43.1 fF. The chip's drivers
of these clocks must be sized for the new loads. The pin load of
``ro0_data[48]`` fell from 81.6 to 3.4 fF, and ``scan_en`` keeps the largest
load of a signal pin, 97.6 fF against 123.7 fF.

5. Constraints
==============

The hand-off constraints of both modes are equal but for the reference
registers, which are given in the following table. The external delays are
counted from the clock pin of these registers, so the chip flow reads them
from the constraints of the release that it builds with.

============  ============================================  ============================================
Clock         Release 1.2                                   Release 2.0
============  ============================================  ============================================
``clk_core``  ``u_link_fifo.memory[1][12]$_DFFE_PP_``       ``u_bank2.u_low_bins.read_data[4]$_DFF_P_``
``clk_link``  ``u_link_fifo.read_pointer[3]$_DFFE_PP_``     ``u_link_fifo.link_data[59]$_DFFE_PN0P_``
``clk_ring``  ``u_registers.config_hold[7]$_DFFE_PP_``      ``u_ring_stop.reg_address[4]$_DFFE_PN0P_``
============  ============================================  ============================================

6. Abstract and pin order
=========================

The abstract of release 2.0 is a drop-in replacement for that of release 1.2.
The items compared are given in the following table.

=================================  ==================  ==================  =====
Item                               Release 1.2         Release 2.0         Equal
=================================  ==================  ==================  =====
SIZE                               2680.8 BY 2683.8    2680.8 BY 2683.8    yes
OVERLAP shapes of the L            2                   2                   yes
Pins                               377                 377                 yes
Pins with other shapes or layers                       0                   yes
Pins with other direction or use                       0                   yes
Obstructions besides OVERLAP       749                 749                 yes
Pin order rows                     375                 375                 yes
Pins with other antenna data                           317                 no
=================================  ==================  ==================  =====

The antenna data differ on 317 of the 377 pins, since the wiring behind
the pins was routed anew, and ``scan_en`` no longer has a diffusion area
(2.015 um² on Metal5 in release 1.2). The chip's antenna check must
therefore read the abstract of release 2.0.

``make views-compare-fault NEW_VIEWS=/var/cache/views20-p04`` moved
``ro0_valid`` one site (0.48 um) to the right in a copy of the abstract of
release 2.0, and the compare failed on that pin alone::

    FAIL pins and outline: pin shapes differ: ro0_valid
      ro0_valid: base Metal2 RECT 22.94 0 23.14 2
                 new  Metal2 RECT 23.42 0 23.62 2

The compare was also run by hand on copies with a missing constraint file, an
abstract without OBS, a cut or empty model, a model without ``clk_ring``, an
undecodable pin order or one without its columns, constraints without input
budgets and a renamed output pin. It failed on each and named the cause.

7. Not compared
===============

The netlists, parasitics, GDS, sky130 netlist and memory map were not
compared, and neither were the supply feed points. Only the port nets of the
clocks and of ``ro0_data[48]`` were read from the typical parasitics, by hand.
No timing ran, so the port budgets were not checked against either release's
layout, and the slack figures of the integration notes (sections 5 and 8) are
still those of the earlier layout. The model tables were read at one operating
point and the grid above, not over their whole range, and the transition of
0.1 ns is assumed, not the chip's. Antenna figures were compared for equality
only, and the constraints were compared line by line after the reference
registers were taken out. The models hold no power figures, so none was
compared.

The log of the release 2.0 views ends after the abstract, without the list of
the views that the log of release 1.2 has, so it does not show that the views
run finished. The logs of its models, parasitics and pin order are complete.
