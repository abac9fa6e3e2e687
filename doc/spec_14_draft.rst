14. Release 2.0: power and area recovery
========================================

Release 2.0 has the function, latency and link stream of release 1.2. Its
register groups that load under one enable are clocked through clock gates of
their own instead of holding their value through a multiplexer. The IHP
flip-flops have no enable, so in release 1.2 every held bit costs an
and-or-invert gate and an inverter and takes a clock edge in every cycle of
its clock. A gated group loads at every edge of its gated clock and needs
neither.

14.1 Group gates
----------------

A group gate is a ``tfa_clock_gate`` (``sg13g2_slgcp_1`` on IHP,
``sky130_fd_sc_hd__sdlclkp_1`` on sky130) whose enable is the load condition
of its group. The registers behind it have no hold condition, so their next
state is the value that the group took at a load in release 1.2. Where a group
has two sources (a queue entry that takes a new item or the one above it),
the source select stays and only the hold input goes.

Every gate hangs directly on the ungated clock of its domain. A group that
lies behind a unit gate of release 1.2 (a bank gate or the stream gate) is
clocked from ``clk_core`` by a gate of its own, whose enable is the group's
load condition ANDed with the unit enable (``clock_enable`` of the bank,
``stream_enable`` of the stream path). No gate stands behind another, so
every gated leaf is at most one gate from the root of its tree. The unit gates
stay for the registers of their unit that load in every cycle of the unit
clock.

The group gates of release 2.0 are all on ``clk_core``. The block has 83
clock gates, the seven of section 8.4 and 76 group gates.

14.2 Rules of the gates
-----------------------

Every gate of the block follows the rules given below.

1. A gate is open while the reset of its own domain is asserted. Its enable
   is ORed with the inverse of the domain reset, so that the registers behind
   it see clock edges during the reset whatever state the gate latch and the
   registers start in.
2. A gate is closed while every unit is idle, in the window that the
   testbench holds before each close that is not late and at the end of each
   run (section 12.2). A group that loads inside that window keeps its hold
   multiplexer (section 14.5).
3. A gate's enable comes from registers through a few levels of logic. The
   clock pin of a gate lies about 0.5 ns ahead of the leaves behind it, so the
   enable must settle that much earlier than the data of the group.
4. ``scan_en`` drives the test enable of every gate, which opens it in
   ``shift``.

The write gate of the link FIFO is the one exception to rule 1. It stays shut
during a core reset, because the link side can still read words of the FIFO
memory for up to two ``clk_link`` cycles before it sees the core's flush
request (design review, DR-5).

14.3 Gate list
--------------

The clock gates of the block are given in the following table. The duty is
the share of ``clk_core`` cycles (``clk_ring`` for the ring write gate) in
which the group loads on the workload, outside reset. Where a row names
several gates, the duty is given for each in turn. All gates of the table are
closed while every unit is idle.

===========================================  ==========================  ====  ============================================  =====================  ========
Gates                                        Register group              Bits  Enable                                        Duty (%)               In reset
===========================================  ==========================  ====  ============================================  =====================  ========
``u_ingest0.g_slot[0..2].u_slot_gate``       Beat slot (bank, index,     59    ``slot_push[s]``                              18.0, 0.0, 0.0         open
                                             counts)
``u_ingest1.g_slot[0..2].u_slot_gate``       Beat slot                   59    ``slot_push[s]``                              9.0, 9.0, 0.0          open
``u_ingest2.g_slot[0..2].u_slot_gate``       Beat slot                   59    ``slot_push[s]``                              9.0, 9.0, 0.0          open
``u_ingest3.g_slot[0..2].u_slot_gate``       Beat slot                   59    ``slot_push[s]``                              6.0, 6.0, 6.0          open
``u_crossbar.g_stage1[0..3].u_stage1_gate``  First transport stage and   59    ``bank_granted[b]``                           18.0 each              open
                                             round-robin pointer
``u_bank0..3.g_queue[0..3].u_entry_gate``    Bank queue entry            57    ``clock_enable & beat_valid``, write          4.5 each               open
                                                                               pointer at the entry
``u_bank0..3.u_read_gate``                   Read stage                  58    ``clock_enable & (drain_read | queue_take)``  22.5 each              open
``u_bank0..3.u_hold_gate``                   Hold stage                  58    ``clock_enable & read_valid``                 22.5 each              open
``u_bank0..3.u_add_gate``                    Add stage and forwarding    60    ``clock_enable & hold_valid``                 22.5 each              open
                                             selects
``u_bank0..3.u_clear_gate``                  Clear address and done      11    ``clock_enable & ~clear_done``                2.3 each               open
                                             flag
``u_view_ctrl.u_view_gate``                  View information and next   54    ``close_now``                                 0.01                   open
                                             view number
``u_view_ctrl.u_late_gate``                  ``status_late``             8     ``close_now & close_waited``, below 255       0.0                    open
``u_view_ctrl.u_lost_gate``                  ``status_lost``             8     ``close_pending & trigger_edge``, below       0.0                    open
                                                                               255
``u_registers.u_copy_gate``                  Core copy of the            14    ``cfg_loaded``                                0.004                  open
                                             configuration
``u_drain.u_position_gate``                  Pixel counter and running   12    ``stream_enable & (drain_start | issue)``     18.0                   open
                                             flag
``u_drain.u_request_gate``                   Read request                14    ``stream_enable & issue``                     18.0                   open
``u_drain.g_buffer[0..5].u_entry_gate``      Elastic buffer entry        66    ``stream_enable & capture``, write            3.0 each               open
                                                                               select at the entry
``u_predictor.u_position_gate``              Column and row              8     ``stream_enable & accept``                    18.0                   open
``u_predictor.u_neighbor_gate``              Left and upper-left         128   ``stream_enable & median_valid``              18.0                   open
                                             neighbors
``u_predictor.g_entry[0..3].u_entry_gate``   Output queue entry          134   ``stream_enable & (insert | release)``,       18.0, 18.0, 36.0, 0.0  open
                                                                               entry 3 at an insert alone
``u_coder.g_queue[0..1].u_entry_gate``       Pixel queue entry           134   ``stream_enable & (write | pop)``, entry      18.0, 18.0             open
                                                                               1 at a write alone
``u_coder.u_group_gate``                     Group register              140   ``stream_enable & issue``                     36.1                   open
``u_coder.u_advance_gate``                   Lanes and last flags        135   ``stream_enable & advance``                   36.2                   open
``u_coder.u_k_gate``                         Parameter state             20    ``stream_enable & advance & group_any``       36.1                   open
``u_packer.g_output[0..2].u_entry_gate``     Word queue entry            65    ``stream_enable & (write | pop)``, entry      28.5, 15.6, 0.0        open
                                                                               2 at a write alone
``u_framer.u_word_gate``                     FIFO write word             66    ``stream_enable`` and a header, payload       15.6                   open
                                                                               or trailer load
``u_framer.u_count_gate``                    Payload word count          13    ``stream_enable`` and a header or             15.6                   open
                                                                               payload load
``u_bank0..3.u_clock_gate``                  Bank valid bits, pointers,  \-    ``clock_enable``                              42.9 each              open
                                             forwarding, view buffers
``u_stream_gate``                            Stream registers that load  \-    ``stream_active | ~core_rst_n``               36.2                   open
                                             in every cycle
``u_link_fifo.u_write_gate``                 Write pointer and FIFO      \-    ``push | core_clear``                         15.6                   shut
                                             memory
``u_registers.u_write_gate`` (``clk_ring``)  Writable ring registers     \-    ``reg_write | ~ring_rst_n``                   0.02                   open
===========================================  ==========================  ====  ============================================  =====================  ========

The group gates serve 4,619 flip-flops. On the workload these took 2,440
clock edges a core cycle on their release 1.2 clocks and take 619 behind
their own gates, while the 76 gate cells add one clock pin each.

The coder's advance gate serves ``3 + 66 × LANES`` bits. The table is
generated by ``make enable-duty`` into ``tests/power/enable_duty.txt``. Its
run binds a counter to the load condition of every group and to every gate
cell, and fails where a gate passes an edge beside its group's loads and the
reset edges, where a gate runs while every unit is idle, or where a gate cell
belongs to no group of its list.

14.4 Choice of the groups
-------------------------

A group is gated when it has at least 8 bits, loads in at most half of the
cycles of its clock and never while every unit is idle, lies in the
``clk_core`` domain, and its enable satisfies rule 3 of section 14.2. The
figures of the typical Liberty (1.20 V, 25 C) that set the bit count are
given in the following table, taken at an input slew of about 0.1 ns and a
light load.

===========================  ===========  ================================================
Cell                         Area (um2)   Energy a clock cycle
===========================  ===========  ================================================
``sg13g2_slgcp_1``           30.84        0.022 pJ at the clock pin, gate open or shut
``sg13g2_buf_2``             9.07         0.037 pJ with the gate output, in enabled cycles
``sg13g2_a22oi_1``           10.85        only when the data changes
``sg13g2_inv_1``             5.44         only when the data changes
``sg13g2_dfrbpq_1``          48.99        0.031 pJ at the clock pin with the data held
===========================  ===========  ================================================

The hold multiplexer of one bit (``a22oi`` and inverter) takes 16.3 um2, and
a gate with the buffer of its branch 39.9 um2, so a gate pays for its area
from 3 bits on. A group of *N* bits with duty *D* saves clock energy when
*N* × 0.031 × (1 − *D*) exceeds 0.022 + 0.037 × *D*, which needs 2 bits at
*D* = 0.3 and 3 bits at *D* = 0.5. The area sets the break-even below a duty
of one half. The bar of 8 bits leaves room for the leaf buffer and the
enable fan-out that a gated branch adds to the clock tree.

14.5 Groups kept with hold multiplexers
---------------------------------------

The groups of at least 8 bits that keep their hold multiplexers are given in
the following table, with the reason for each.

====================================  ======  ==========  ==================================================================
Register group                        Bits    Duty (%)    Reason
====================================  ======  ==========  ==================================================================
``u_registers.status_hold``           24      8.3         The status handshake repeats without an idle term and loads the
                                                          snapshot while every unit is idle (13 loads in the idle windows
                                                          of the workload), which rule 2 forbids (design review, PR-1)
``u_link_fifo.memory``, 16 words      66      1.0 each    A gate open in reset would overwrite words that the link side can
                                                          still send after a core reset (section 14.2)
``u_packer`` queue entries 0 and 1    83      36.1, 0.0   The enable is the packer's fit decision, a sum and a compare for
                                                          each lane after the word select, too deep for rule 3; the ideal
                                                          clock estimate of synthesis has its worst path into these entries
``u_packer`` offset and anchor        11      36.2        Fit decision as above, and loaded in nearly every stream cycle
``u_crossbar.blocker``                132     \-          Each bit loads under its own pair of slot pushes
====================================  ======  ==========  ==================================================================

The groups under 8 bits keep their multiplexers too. These are the queue
pointers of each bank (2 and 2 bits), the write and read selects of the drain
(6 and 6), the head index of the coder (2), the warm-up counter of the
trigger (2) and the hold-off counter of each flush handshake (4).

Gates on ``clk_link`` and ``clk_ring`` wait for a clock-tree trial, because
each of those trees has 0.06 ns of skew target and no gated branch today on
``clk_link``. The candidates are given in the following table.

=====================================  ======  ==========  ===================================================================
Register group                         Bits    Duty (%)    Note
=====================================  ======  ==========  ===================================================================
``u_link_fifo.link_data`` (clk_link)   64      20.0        Enable ``advance & pop`` takes ``link_ready`` from the port, whose
                                                           4.5 ns budget leaves little for a gate ahead of the leaves
``u_link_fifo`` read pointer and Gray  10      20.0        Enable ``link_clear | pop``
code (clk_link)
``u_registers`` ``MODULE_ID``,         8, 5,   0.01        Behind the ring write gate, so a gate each would take the write
``K_INIT``, ``SCRATCH`` (clk_ring)     8                   enable folded in
``u_ring_stop`` command and address    8       0.06        Enable at the command byte
(clk_ring)
``u_registers.config_hold``            14      0.02        Has no reset and must not load during a ring reset while the core
(clk_ring)                                                 takes it (design review, DR-10), so rule 1 rules out a gate
``u_registers`` snapshots (clk_ring)   24      33.3        Loads while every unit is idle, so it keeps its multiplexer
=====================================  ======  ==========  ===================================================================

14.6 Synthesis against release 1.2
----------------------------------

The synthesis figures of release 2.0 are given in the following table against
those of release 1.2, both at ``LANES`` = 2 with the functional constraints.
Cell counts leave out the ten SRAM macros.

=============================================  ===============  ===============
Figure                                         Release 1.2      Release 2.0
=============================================  ===============  ===============
Standard cells, synthesized                    39,941           30,232
Standard-cell area, synthesized                684,362 um2      600,761 um2
Flip-flops                                     7,994            7,994
Flip-flops with a hold multiplexer             6,222            1,603
``sg13g2_a22oi_1``                             8,988            5,882
Clock gates                                    7                83
Cell area of the floorplan sizing              870,039 um2      786,365 um2
Logic cells as placed (without decap, fill)    878,315 um2      not placed
sky130 reference, synthesized cells            28,214           26,378
=============================================  ===============  ===============

The cell area of the floorplan sizing counts scan flip-flops and tie cells
before placement, so it sits below the placed area by the repair buffers.
With the repair of release 1.2 unchanged, the placed area would be about
795,000 um2 (an estimate). The synthesis estimate of the layout meets the
core clock with 0.01 ns to spare, against 0.05 ns for release 1.2. That
estimate uses ideal clocks, so the earlier clock pins of the gates are not in
it. Timed at the slow corner with ideal clocks, the worst enable of a group
gate has 4.0 ns of setup slack at its gate (an ingest slot, from ``roN_valid``
with its 4.5 ns input delay), and the crossbar gates 5.4 ns. The reset term of
the enables starts at the core reset synchronizer and runs through the core
reset tree, so it is timed once that tree is built.
