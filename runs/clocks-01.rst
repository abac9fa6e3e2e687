.. ----------------------------------------------------------------------------
.. clocks-01.rst    Clock trees of the final layout against targets
.. ----------------------------------------------------------------------------

===========================================
clocks-01: clock trees against targets
===========================================

The clock trees had no targets. The finish stage reported the latency of each
clock with the derate and counted the macros into the skew (``clk_core``
1.356 to 2.389 ns, skew 1.033 ns at the slow corner), the clock-tree stage's
table gave the flip-flops and macros apart on placement parasitics, and the
macro advance was written only in a comment of the clock-tree stage. Nothing
failed if a tree drifted. The final-layout check now measures each tree on the
extracted parasitics of the slow corner and holds it to the targets of the
specification, section 10.4 (commit 192c1f3), and its fault target shows it
failing on drifted copies of the layout (commit 63c100c).

The layout was built in an empty build folder from commit 3682309 with 4
threads, from synthesis to the final stage in 3 minutes 30 seconds. The layout
settings that took the targets made every stage run again from the floorplan
on, which gave the same final DEF (SHA-256 0772f14c...). ``make check-final``
took 3 minutes 10 seconds, about 1 minute of it the clock-tree check, and
``make check-final-clock-fault`` took 2 minutes 37 seconds. The check reports::

    PASS  parasitics         1382 tree nets annotated from 6_final_slow.spef
    PASS  clk_core-skew      0.398 ns over 7789 flip-flops, 1.878 to 2.276 ns (target at most 0.45 ns)
    PASS  clk_core-insertion 2.276 ns at u_predictor.median_counts[54]$_DFF_P_/CLK (target at most 2.50 ns)
    PASS  clk_core-advance   0.278 to 0.495 ns over 18 macro clock pins (window 0.15 to 0.80 ns)
    PASS  clk_link-skew      0.022 ns over 101 flip-flops, 0.552 to 0.575 ns (target at most 0.06 ns)
    PASS  clk_link-insertion 0.575 ns at u_link_fifo.link_data[56]$_DFFE_PN0P_/CLK (target at most 0.70 ns)
    PASS  clk_ring-skew      0.024 ns over 100 flip-flops, 0.760 to 0.784 ns (target at most 0.06 ns)
    PASS  clk_ring-insertion 0.784 ns at u_registers.k_init[3]$_DFFE_PN0P_/CLK (target at most 0.90 ns)
    PASS  macro-clocks       18 macro clock pins, each a sink of a checked clock

The advance of each macro over its read-data flip-flops is given in the
following table. The two clock pins of a view-buffer macro share one net and
lead by the same time within 1 ps.

================================  =========  ===================  ========
Macro                             Clock pin  Read-data registers  Advance
================================  =========  ===================  ========
``u_bank0.u_high_bins.u_macro``   1.697 ns   2.016 ns (32)        0.319 ns
``u_bank0.u_low_bins.u_macro``    1.697 ns   2.018 ns (32)        0.321 ns
``u_bank1.u_high_bins.u_macro``   1.798 ns   2.080 ns (32)        0.282 ns
``u_bank1.u_low_bins.u_macro``    1.797 ns   2.087 ns (32)        0.290 ns
``u_bank2.u_high_bins.u_macro``   1.458 ns   1.952 ns (32)        0.495 ns
``u_bank2.u_low_bins.u_macro``    1.651 ns   1.948 ns (32)        0.297 ns
``u_bank3.u_high_bins.u_macro``   1.620 ns   1.928 ns (32)        0.307 ns
``u_bank3.u_low_bins.u_macro``    1.622 ns   1.900 ns (32)        0.278 ns
``u_predictor.u_line_even``       1.799 ns   2.153 ns (64)        0.354 ns
``u_predictor.u_line_odd``        1.798 ns   2.146 ns (64)        0.348 ns
================================  =========  ===================  ========

The macro of ``u_bank2.u_high_bins`` hangs on the first buffer below its
bank's clock gate and leads most.

The faults of ``make check-final-clock-fault`` and the check's verdict on each
are given in the following table. Each copy is written from the final DEF and
checked with the final parasitics of the slow corner.

=================  ==================================================  ==========================================
Case               Fault                                               Check
=================  ==================================================  ==========================================
``macro_on_leaf``  Clock pins of ``u_bank0.u_low_bins.u_macro`` moved  FAIL advance, 0.012 ns for both pins, and
                   to the leaf net of one of its read-data registers   FAIL parasitics (the pins are not in the
                                                                       extracted net)
``leaf_delayed``   Leaf buffer of ``u_predictor.median_counts[54]``    FAIL skew, 0.942 ns, and FAIL insertion,
                   (``sg13g2_buf_4``) swapped for                      2.820 ns
                   ``sg13g2_dlygate4sd3_1``
``no_parasitics``  Parasitics file missing                             FAIL parasitics and every target, not
                                                                       measured
=================  ==================================================  ==========================================

A first version of the leaf case swapped the same buffer for
``sg13g2_buf_1``. The skew rose by 0.047 ns to 0.444 ns and passed, so that
case now uses a delay cell. A version of the macro case that swapped the
buffer above the macro for a delay cell delayed the bank's read-data
registers with it, because that buffer also drives their part of the tree,
and it was replaced by moving the pins.

The same script, pointed once at the fast libraries and the fast parasitics
(a copy outside the repository), gave ``clk_core`` 0.171 ns of skew (0.735 to
0.907 ns), an advance of 0.111 to 0.195 ns and 0.907 ns of insertion,
``clk_link`` 0.004 ns and 0.225 ns, and ``clk_ring`` 0.019 ns and 0.341 ns.
The slacks quoted in the specification (read path 1.647 ns, into a macro 1.674
ns, hold into a macro 0.221 ns at the slow corner) come from OpenROAD's
``report_checks`` on the final DEF and the same parasitics, with the derate.

Not checked: the fast corner has no targets, and ``shift`` was not measured
on its own, since it runs on the same trees. The parasitics are the finish
stage's extraction, not the sign-off command's, and the slacks above were not
compared with the sign-off report.
