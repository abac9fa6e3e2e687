.. ----------------------------------------------------------------------------
.. eco-change1-01.rst    ECO of change 1 on the release 1.1 layout
.. ----------------------------------------------------------------------------

==============================================================
eco-change1-01: ECO of change 1 on the routed layout of 1.1
==============================================================

Change 1 (specification, section 13) was put into the final database of
release 1.1 by the netlist patch ``eco/change1.tcl``, which the ECO stage
(``flow/eco.tcl``) sources on that database. This record gives the ECO stage
of run signoff-07, made by ``make clean; make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 073826c with an empty build folder. The
frozen design was rebuilt first, and its final DEF is byte for byte that of
run signoff-06 (MD5 bb262220...). The same stage, built at commit 7dfe72e in
another build folder, gave the same ECO DEF, and the timing figures below
come from the sign-off runs of signoff-07.

Registers that changed
======================

The synthesis of release 1.1 and that of the patched copy were compared
register by register (``make eco-compare``). The compare found the
registers of design review item CH-1 and no other::

    added u_registers.cfg_trigger_edge$_DFFE_PN0P_
    added u_registers.config_hold[13]$_DFFE_PP_
    added u_registers.trigger_edge$_DFFE_PN0P_
    added u_view_ctrl.trigger_armed$_DFFE_PN0P_
    changed u_ingest0.ro_ready$_DFF_PN0_ data            (and ingest 1 to 3)
    changed u_ring_stop.ring_out_data[0]$_DFF_PN0_ data
    changed u_view_ctrl.close_pending$_DFFE_PN0P_ data
    changed u_view_ctrl.lost_pending$_DFFE_PN0P_ data
    changed u_view_ctrl.status_lost[0]$_DFFE_PN0P_ data  (and bits 1 to 7)
    changed u_view_ctrl.view_flags[2]$_DFFE_PN0P_ data
    PASS eco compare: 4 added, 0 removed, 16 changed registers, 0 outputs

``make eco-compare-fault`` runs the compare against a start netlist in which
``close_pending`` is renamed, and it fails as it must::

    changed register u_view_ctrl.close_pending$_DFFE_PN0P_ is not in build/faults/no_close_pending.v
    FAIL eco compare: 1 problems

The compare of the routed netlists of release 1.1 and of the ECO
(``make eco-final-compare``) showed 4 added and 15 changed registers, all in
the list above. It did not show ``u_ring_stop.ring_out_data[0]``, although
the ECO netlist is proved equal to the changed synthesis by the sign-off
equivalence check and that synthesis differs from release 1.1 there. The
checker paired ``trigger_edge`` by behaviour with ``k_init[0]`` in its first
pass on the routed netlists, which it did not do on the synthesized ones. The
cause was not found at the time, so that compare is held only to lie within
the list. It was found later: the checker's default search pairs registers
without a name partner by behaviour and lists only the differences that its
diagnosis finds after the first failing point. With registers paired by name
alone, the compare of these two routed netlists gives the 20 registers of the
list above (``make register-compare``, expected list
``tests/compare/change1.txt``).

Cells
=====

The patch added exactly the cells of the table of specification 13.5, and
``eco/check_patch.py`` held the stage to it::

    cells added: 16 (sg13g2_and2_1 2, sg13g2_and4_1 1, sg13g2_buf_1 1, sg13g2_mux2_1 3,
                     sg13g2_or3_1 1, sg13g2_sdfrbpq_1 4, sg13g2_tiehi 1, sg13g2_xor2_1 3)
    start pins rewired: 8
    PASS patch: the 16 expected cells and no other change to the start's cells

The layouts are compared in the following table, from the stage's report.

==========================  ================  ================
Figure                      Release 1.1       ECO
==========================  ================  ================
Logic cells                 49,937            49,953
Cells added                                   16
Cells removed, moved        0                 0
Cells resized               0                 0
Dead gates swept                              0
Decap cells                 196,813           196,777 (36 removed)
Fill cells                  65,091            65,100
Nets                        50,865            50,881
Nets with changed pins                        42
Nets rerouted, pins kept                      13
Router markers              0                 0
Antenna violations          0                 0
==========================  ================  ================

The eight rewired pins of start cells are the two inputs of the edge term
(the ``and4`` gate ``_35717_`` and the inverter ``_35716_``), the read data
input of the ring output register's gate (``_35482_/A2``), and the scan data
of the four chain successors and of ``reg_address[0]``, whose load on the full
net of ``reg_address[1]`` the new buffer took over. The 13 nets that the
router moved without a change of their pins changed their wire length by
1 um or less.

Each new flip-flop joined the leaf with room nearest to its loads and was
placed beside that leaf's buffer, in room of removed decap cells::

    u_registers.trigger_edge     chain 7 after u_ring_flush.holdoff_count[2],  clknet_leaf_1__00663_, 24.7 um
    u_registers.config_hold[13]  chain 7 after config_hold[6],                 clknet_leaf_6_clk_ring, 15.7 um
    u_registers.cfg_trigger_edge chain 3 after u_drain.buffer_counts[2][21],   clknet_leaf_187_clk_core, 4.5 um
    u_view_ctrl.trigger_armed    chain 2 after u_drain.buffer_counts[4][0],    clknet_leaf_177_clk_core, 11.7 um

The picture shows the patch, its new cells outlined in yellow, without
supply nets and fill. The second shows ``trigger_armed`` beside its leaf.

.. image:: eco-change1-01.png

.. image:: eco-change1-01-flop.png

Timing
======

The worst ten endpoints of the patch for setup and hold at every corner of
both modes, from the sign-off runs of the ECO and of release 1.1 in run
signoff-07, are in ``eco-change1-01-endpoints.txt``, which
``eco/patch_timing.py`` wrote. The endpoints of the patch are the pins of the
20 registers and of the start cells whose pins were rewired. Their worst
figures are given in the following table.

=====  =======  ==============================================  ===============================================
Mode   Corner   Worst setup of the patch                        Worst hold of the patch
=====  =======  ==============================================  ===============================================
func   slow     +2.034 ns, ``u_ingest1.ro_ready/D``             +0.410 ns, ``u_drain.buffer_counts[5][0]/SCD``
func   typical  +3.234 ns, ``u_ingest1.ro_ready/D``             +0.176 ns, ``u_drain.buffer_counts[5][0]/SCD``
func   fast     +3.944 ns, ``u_ingest1.ro_ready/D``             +0.050 ns, ``u_drain.buffer_counts[5][0]/SCD``
shift  slow     +8.978 ns, ``u_registers.cfg_trigger_edge/D``    +0.410 ns, ``u_drain.buffer_counts[5][0]/SCD``
shift  typical  +9.368 ns, ``u_registers.cfg_trigger_edge/D``    +0.176 ns, ``u_drain.buffer_counts[5][0]/SCD``
shift  fast     +9.597 ns, ``u_registers.cfg_trigger_edge/D``    +0.050 ns, ``u_drain.buffer_counts[5][0]/SCD``
=====  =======  ==============================================  ===============================================

The worst setup of the patch in the functional mode is the readout ready
path of release 1.1, whose slack moved by 1 ps at most. In shift it is the
crossing of ``EDGE`` into the core copy, under the ``set_max_delay`` of 10 ns
that the changed constraints give it (design review, CH-2). The worst hold is
the scan path from ``trigger_armed`` into the flip-flop that follows it in
chain 2, which lost 129 ps at the fast corner (+0.179 to +0.050 ns). It is
the worst hold of the functional mode, where sign-off times the scan data
inputs too; the worst hold of the shift mode stays +0.027 ns, outside the
patch.

The slack change of the endpoints that the patch does not reach is given in
the following table. Their worst setup and hold are those of release 1.1 but
for the hold of the functional mode at the fast corner, whose worst endpoint
is now a scan path of the patch.

=====  =======  ===========  ===============  ===================  ============  ============
Mode   Corner   Endpoints    Changed > 1 ps   Largest loss         Worst setup   Worst hold
=====  =======  ===========  ===============  ===================  ============  ============
func   slow     37,005       2,439            -171.9 ps, recovery  +1.277 ns     +0.231 ns
func   typical  37,005       637              -93.5 ps, recovery   +3.191 ns     +0.129 ns
func   fast     37,005       361              -51.7 ps, recovery   +3.902 ns     +0.050 ns
shift  slow     35,880       5,693            -170.1 ps, recovery  +7.078 ns     +0.283 ns
shift  typical  35,880       678              -93.1 ps, recovery   +8.290 ns     +0.113 ns
shift  fast     35,880       337              -51.5 ps, recovery   +8.956 ns     +0.027 ns
=====  =======  ===========  ===============  ===================  ============  ============

The largest loss is the recovery check of ``u_bank0.clear_address[0]``, from
7.794 to 7.622 ns at the slow corner. The reset pin of ``trigger_armed`` joins
the reset net of ``trigger_previous`` (``net20751``), which was chosen beside
that register before the new flip-flop was placed, and the longer net delays
the release to its other loads. Choosing the reset net beside the placed
flip-flop, as the clock leaf is chosen, would avoid it; this was not done.

Attempts
========

The stage was first run by hand on the same start. The faults found on the
way, each fixed before the record:

- Nets that the patch first read (the handshake start, two decode nets of
  the read multiplexer and a scan enable net) already drive eight loads, the
  fanout limit. The patch takes the complement of the start, builds the
  decode from the upper-bit ``nor4`` and the address bits, hands the scan
  load of address bit 1 to a new buffer, and takes the scan enable net with
  room nearest to the new flip-flop.
- The constraints were read before the new registers existed, so the
  crossing exceptions missed the core copy of ``EDGE`` and the stage's own
  timing showed a hold miss of -0.573 ns that sign-off, with the constraints
  read on the final netlist, does not have. The patch reads them again after
  its edits (design review, CH-9).
- A new name with unescaped brackets (``config_hold[13]``) was lost in the
  extracted parasitics, and the clock-tree check failed with "loads
  missing" on ``clknet_leaf_8_clk_ring`` (design review, CH-10).
- The clock leaf was first taken beside the neighbour register before
  placement, which hung two new flip-flops 230 and 800 um from their leaf
  buffers. Untouched scan paths on those leaves lost up to 163 ps. The leaf
  is now chosen with room nearest to the loads, and the flip-flop is placed
  beside it.

What was not checked
====================

The ECO stage's own timing runs in the layout tool on its own extraction and
is reported, not judged; sign-off judges the layout. The compare of the
routed netlists does not show the read data register (above).
