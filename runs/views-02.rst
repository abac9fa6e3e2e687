.. ----------------------------------------------------------------------------
.. views-02.rst    Hand-off views of release 2.0 against release 1.2
.. ----------------------------------------------------------------------------

===========================================================
views-02: hand-off views of release 2.0 against release 1.2
===========================================================

The register arrays on gated clocks were packed at commit cde69ce, and the
layout built from that commit differs from the one of run views-01. This run
compares its hand-off views with those of release 1.2 again. The views of
release 2.0 are those that the own checks of run signoff-09 wrote (``make
views``) from the layout of commit 44bc3f2. Those of release 1.2 were written
again by ``make views`` in the ECO copy of a fresh build of commit 31157f7,
and their figures equal those that run views-01 read. The compare ran as
follows, and its whole output is kept in ``runs/views-02.txt``::

    make views-compare BASE_VIEWS=/var/cache/views12 NEW_VIEWS=/var/cache/views20-r21

It passed::

    PASS pins and outline: SIZE, OVERLAP shapes, 377 pins with their shapes, layers, direction and use, and 375 pin order rows identical
    PASS arcs: every arc in both views
    PASS constraints: equal but for the reference registers

1. Port figures
===============

The port figures that moved most in the functional models are given in the
following table, in ns. A change is the figure of release 2.0 less that of
release 1.2, at the port where it is largest.

=======  ========  ===================  ================  ================  ==============  ================
Corner   Clock     Arc                  Release 1.2       Release 2.0       Largest change  Port
=======  ========  ===================  ================  ================  ==============  ================
slow     clk_core  Setup                -1.004 to +1.120  -1.017 to +1.243  -0.833          ro0_data[17]
slow     clk_core  Hold                 +0.642 to +1.475  +0.846 to +1.595  +0.682          ro0_data[17]
slow     clk_core  Clock-to-output max  +3.154 to +3.276  +3.025 to +3.339  -0.223          ro1_ready
slow     clk_link  Setup                +4.202            +3.299            -0.903          link_ready
slow     clk_link  Clock-to-output max  +1.136 to +1.984  +1.033 to +1.831  +0.554          link_data[23]
slow     clk_ring  Hold                 -0.188 to +0.215  -0.365 to -0.172  -0.387          ring_in_frame
slow     clk_ring  Clock-to-output max  +1.819 to +2.095  +1.512 to +1.865  -0.491          ring_out_data[7]
fast     clk_core  Setup                -0.425 to +0.411  -0.480 to +0.387  -0.328          ro0_data[17]
fast     clk_core  Hold                 +0.343 to +0.615  +0.424 to +0.693  +0.302          ro0_data[17]
fast     clk_link  Setup                +1.502            +1.256            -0.246          link_ready
=======  ========  ===================  ================  ================  ==============  ================

As in run views-01, the readout inputs need more hold and less setup, since
their bits load the gated ingest slots directly. The hold requirement at the
fast corner reaches +0.693 ns against +0.615 ns in release 1.2. The setup of
``link_ready`` at the slow corner fell by 0.903 ns to 3.299 ns, where run
views-01 had it 0.736 ns higher. In shift, ``scan_out[0]`` is 1.294 ns later
at the slow corner, which only the bound of 20 ns covers.

2. Clock pins
=============

The clock pins of the functional models are given in the following table.
The pin load is in fF, the insertion (the models' minimum and maximum
clock-tree paths) and the minimum period in ns.

=======  ========  =============  =============  ==============  ==============  ===================  ===================
Corner   Clock     Pin load, 1.2  Pin load, 2.0  Insertion, 1.2  Insertion, 2.0  Minimum period, 1.2  Minimum period, 2.0
=======  ========  =============  =============  ==============  ==============  ===================  ===================
slow     clk_core  26.9           27.7           1.337 to 2.324  1.385 to 2.359  8.724                8.968
slow     clk_link  65.5           27.9           0.474 to 0.504  0.454 to 0.497  6.051                5.415
slow     clk_ring  19.4           86.7           0.772 to 0.830  0.569 to 0.659  5.234                4.320
typical  clk_core  27.1           27.8           0.859 to 1.498  0.905 to 1.509  5.460                5.763
typical  clk_link  61.6           28.0           0.316 to 0.337  0.298 to 0.336  3.749                3.408
typical  clk_ring  20.4           80.5           0.524 to 0.564  0.382 to 0.446  3.675                3.112
fast     clk_core  27.6           28.2           0.578 to 1.010  0.622 to 1.034  3.708                3.876
fast     clk_link  58.0           28.4           0.220 to 0.237  0.207 to 0.239  2.462                2.301
fast     clk_ring  21.7           74.6           0.366 to 0.398  0.266 to 0.314  2.789                2.443
=======  ========  =============  =============  ==============  ==============  ===================  ===================

The ``clk_ring`` pin load is four times that of release 1.2, and the chip's
driver of that clock must be sized for it. Its insertion in the slow model
is 0.659 ns at most, against 0.758 ns in run views-01.

3. Abstract and constraints
===========================

The abstract has the size, pins, pin shapes and obstructions of release
1.2's, and its antenna figures differ on 208 pins. The hand-off constraints
of both modes equal those of release 1.2 but for the reference register of
each clock. Not checked here: the hold of the readout inputs on the chip's
side, which needs the chip's timing with the new models.
