============================
Whitewater-TFA design review
============================

1. Review
=========

The plan of the block, which is its specification, was reviewed before design
work started by reviewers who had no part in writing it, with only the
requirements and the plan in hand. Concrete cases were worked through the plan
step by step in these areas: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards at limits, errors and mode changes. Only faults that could
be shown with a failing case were taken. The plan was then changed, and each
fix now stands in the specification or the interface document.

A later change to the architecture is reviewed in the same way, and its
findings are added to the table below. Items DR-12 and DR-13 come from a
second reading of the plan against the requirements after the first full
layout. Each was first shown failing on the design by the test named in the
last column, then fixed.

2. Findings
===========

The findings are given in the following table. The last column names the
testbench run (``+test=NAME``) or layout run that must show the fix.

+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| Item  | Failing case                             | Severity | Fix                                | Covered by               |
+=======+==========================================+==========+====================================+==========================+
| DR-1  | Four 26-bit codes enter an empty 128-bit | High     | Codes enter in count order as far  | ``+test=packer`` at      |
|       | window and one word leaves, so 40 bits   |          | as they fit, and a short code      | ``LANES`` 2, 3 and 4,    |
|       | remain. If the next pixel escapes in all |          | queue holds the rest               | and once at 6            |
|       | four bins (128 bits), all-or-nothing     |          | (specification, section 4.4).      |                          |
|       | entry takes nothing, and the packer      |          |                                    |                          |
|       | locks up.                                |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-2  | The serializer lowers ``link_ready`` for | High     | ``link_ready`` enables the output  | ``+test=link_ready``     |
|       | one cycle. A registered ready is seen a  |          | stage directly, within its 4.5 ns  |                          |
|       | cycle late, so one word is lost and the  |          | budget (specification, section 5). |                          |
|       | next is sent twice. Waiting for it       |          |                                    |                          |
|       | halves the rate (104.9 us for a          |          |                                    |                          |
|       | worst-case view).                        |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-3  | With *k* = 0 a mapped residual of 20     | High     | A quotient of 16 or more is always | ``+test=packer`` (*k* =  |
|       | gives a 21-bit code, which a 32-bit      |          | escaped, *k* is at most 16, and    | 0, quotients 15, 16 and  |
|       | escape rule does not escape. A decoder   |          | the reference model decodes every  | 31), and the decode of   |
|       | that reads sixteen ones takes it for an  |          | view (specification, section 4.3). | every view in every run  |
|       | escape.                                  |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-4  | The supply stripes of the 2P macro are   | High     | TopMetal1 straps join the turned   | Grid stage (every macro  |
|       | vertical Metal4. Turned in banks 2 and   |          | macros through via stacks with     | supply stripe joined);   |
|       | 3, they run parallel to the horizontal   |          | Metal5 landing pads                | run signoff-02: grid,    |
|       | Metal5 straps, so four macros stay       |          | (specification, section 9.5).      | macros and ir pass       |
|       | unpowered.                               |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-5  | With the write pointer at 13 and the     | High     | Both sides clear their pointers    | ``+test=core_reset``,    |
|       | read pointer at 9, a core reset alone    |          | after either reset, each on its    | ``+test=link_reset``     |
|       | clears the write pointer, and the link   |          | own clock through the flush        |                          |
|       | side sees 23 words in a 16-word FIFO. A  |          | handshake of DR-13, and the FIFO   |                          |
|       | link reset alone leaves the core         |          | stays empty until the flush ends   |                          |
|       | counting 13 words.                       |          | (specification, section 5).        |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-6  | A bank needs 40,000 to 50,000 um² of     | High     | Channels of about 140 um           | Run place-01: channels   |
|       | logic (465 scan flip-flops alone take    |          | (specification, section 9.2).      | 11 to 36% full (limit    |
|       | 29,500 um²), against 48,000 um² in a 70  |          |                                    | 65%); run signoff-02:    |
|       | um channel lined by 760 pins.            |          |                                    | routed with no overflow  |
|       |                                          |          |                                    | short of tracks          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-7  | A trigger high at the reset release      | Medium   | The drain clears each word it      | ``+test=trigger``,       |
|       | closes an empty first view, and the      |          | reads, a core reset clears both    | ``+test=beats``, and the |
|       | drain streams a half never written. A    |          | halves, and the trigger is armed   | four-state simulation    |
|       | pixel that misses its sub-frame-0 beat   |          | by its first synchronized sample.  | after reset              |
|       | streams an old count. Two beats of one   |          | The same-cycle outcome is stated   |                          |
|       | pixel in one cycle depend on the         |          | (interface, section 8).            |                          |
|       | arbiter.                                 |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-8  | Under link back-pressure the elastic     | Medium   | The predictor holds the first      | ``+test=link_ready``,    |
|       | buffer squeezes out the drain's idle     |          | pixel of a row until the last      | with back-pressure at    |
|       | cycles at a row start, and a line-buffer |          | write of the previous row is done  | row ends                 |
|       | macro gets a write and a read in one     |          | (specification, section 4.2).      |                          |
|       | cycle.                                   |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-9  | A header written at the close is         | Medium   | The header is released with the    | ``+test=workload``,      |
|       | followed by about 12 core cycles of      |          | first payload word (specification, | figure ``stream_ns``     |
|       | pipeline fill, so a worst-case view      |          | section 4.5).                      |                          |
|       | takes about 52,574 ns against 52,480 ns. |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-10 | A core reset alone returns the core copy | Medium   | The core copy is reloaded after    | ``+test=core_reset``,    |
|       | of the module identifier to its default  |          | each ring write and each release   | ``+test=ring_reset``     |
|       | while the ring reads back the programmed |          | of either reset. Request and       |                          |
|       | value. A ring reset during a transfer    |          | acknowledge are cleared together   |                          |
|       | leaves request and acknowledge out of    |          | by the flush handshake of DR-13,   |                          |
|       | phase.                                   |          | and the held data has no reset     |                          |
|       |                                          |          | (specification, section 6.2).      |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-11 | Counting the last cycle less the first   | Low      | The figure adds two for the last   | ``+test=workload``,      |
|       | plus one gives 4,095 for a view without  |          | beat's slot, so 4,096 means no     | figure                   |
|       | a stall, so the limit of 4,096 passes    |          | stall (specification, section      | ``accumulate_cycles``    |
|       | one stall cycle.                         |          | 11.3).                             |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-12 | A pixel holds 400 counts from sub-frames | High     | Every beat adds, whatever its      | Run close_among_beats    |
|       | 0 to 3 when its next sub-frame-0 beat    |          | sub-frame. The drain's clear and   | (the view must hold 500, |
|       | (100) is accepted just before the close. |          | the reset clear leave each word at | then 73), the bench's    |
|       | It belongs to the closing view, and an   |          | 0 when its view opens, so a view's | tally in every run, and  |
|       | overwrite on sub-frame 0 sends 100. A    |          | first beat still sets the count    | the random runs          |
|       | sub-frame-3 beat accepted just after a   |          | (specification, section 2.3).      |                          |
|       | close is erased by the next view's       |          |                                    |                          |
|       | sub-frame-0 beat.                        |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| DR-13 | With the FIFO full and the core stalled, | High     | A reset clears only its own        | The netlist check        |
|       | ``rst_link_n`` alone asserts the core    |          | domain. It reaches the other side  | ``make reset-domains``,  |
|       | side's reset synchronizer at once, so    |          | as a flush request through a       | the off-edge monitors of |
|       | pointers and flags of running core logic |          | synchronizer, and both sides clear | every bench run, and the |
|       | change inside its setup window. A core   |          | their shared pointers and          | runs core_reset,         |
|       | reset alone drops ``link_valid`` at any  |          | handshake flags on their own clock | link_reset and           |
|       | moment in front of a running serializer. |          | until it is acknowledged           | ring_reset               |
|       | The register handshakes share the fault. |          | (specification, section 5).        |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+

3. Review of the signed-off block
=================================

After run signoff-04 the signed-off block was read again, from its
documents, constraints, flow scripts, sign-off configuration, run records and
layout picture. Items R-1 to R-10 come from that reading. R-3 and R-4 concern
the hand-off views. Each is given in the following table with the test or run
that covers its fix.

+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| Item  | Failing case                             | Severity | Fix                                | Covered by               |
+=======+==========================================+==========+====================================+==========================+
| R-1   | The GDS carries no fill (run signoff-03: | High     | Decap cells take the free row      | Run fill-01, ``make      |
|       | Activ 25.4% against 35%, Metal1 to       |          | space ahead of detailed routing,   | density``, run           |
|       | Metal5 8.2 to 21.0%, TopMetal1 9.6%      |          | and a fill stage adds Activ,       | signoff-05 (DRC and LVS  |
|       | against 25%). The abstract blocks Metal1 |          | GatPoly, Metal1 to Metal5 and      | on the filled GDS)       |
|       | to TopMetal1 over the whole L, so the    |          | TopMetal1 boxes to the GDS, with   |                          |
|       | chip cannot fill there and fails the     |          | the L as its boundary              |                          |
|       | density rules.                           |          | (specification, section 9.6).      |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-2   | The bits of the four readout ports are   | Medium   | The pin order is written in        | Floorplan check (order   |
|       | interleaved within about 360 um of the   |          | ``constraints/pin_order.csv`` and  | and outline) and its     |
|       | bottom edge, so the chip's wires to one  |          | the floorplan places every pin     | fault with two pins      |
|       | front-end ASIC cross those to the        |          | from it, ``ro0`` to ``ro3`` in     | swapped, run pins-01,    |
|       | others. The notch pins stop 0.3 um       |          | four groups at 5.76 um. Notch pins | abstract trial           |
|       | inside the L.                            |          | end on the outline (specification, |                          |
|       |                                          |          | section 9.4).                      |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-3   | The hand-off constraints source a file   | High     | ``make views`` writes each mode's  | ``make check-views-sdc`` |
|       | of the sign-off installation by absolute |          | constraints self-contained, with a | and its fault            |
|       | path and call its mean-arrival helper,   |          | reference register chosen from the |                          |
|       | so a chip flow cannot read them.         |          | final layout (integration notes,   |                          |
|       |                                          |          | section 8.1).                      |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-4   | The timing models are handed over        | Medium   | Each model is compared with flat   | ``make check-views-      |
|       | without any comparison with the layout,  |          | timing of the final netlist and    | models`` and its fault   |
|       | and the shift mode has none.             |          | parasitics at every port, and      |                          |
|       |                                          |          | shift-mode models are written      |                          |
|       |                                          |          | (integration notes, section 8.2).  |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-5   | The stream clock gate held open and the  | Medium   | The bench checks idle windows in   | Run mutants-04, ``make   |
|       | even line buffer enabled in every cycle  |          | which no gated clock runs and no   | mutant-proofs`` and its  |
|       | change no port, so mutants-03 leaves     |          | SRAM is enabled, and counts SRAM   | fault                    |
|       | them alive, but they undo the clock      |          | accesses. The ring stop's          |                          |
|       | gating and the SRAM power of the         |          | surviving mutant is proved         |                          |
|       | workload.                                |          | equivalent.                        |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-6   | The flush handshakes of DR-13 were       | Medium   | The reset runs and the             | ``make reset-timed`` (32 |
|       | simulated at zero delay only, so their   |          | ``link_ready`` run are simulated   | runs) and its fault      |
|       | skew margin between real clock edges was |          | on the routed netlist with slow    |                          |
|       | argued, not shown.                       |          | and fast delays, the cells' timing |                          |
|       |                                          |          | checks and four clock phases.      |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-7   | The integration notes call               | Low      | The specification, interface and   | Run ports-01, ``make     |
|       | ``link_ready`` the one input not         |          | integration notes give the logic   | port-slack``             |
|       | registered first, while the readout      |          | before the first register of every |                          |
|       | inputs also pass logic before their      |          | input, with its slack.             |                          |
|       | first register.                          |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-8   | The stream bound of 52,480 ns rests on a | Low      | The specification derives the      | ``model/stream_bound.py` |
|       | search result of 2,553 words. No view of |          | bound from the code length, the    | `, bench figure          |
|       | 4,096 words is exercised and no          |          | coder time and the link rate, with | ``stream_ns``            |
|       | derivation shows the bound.              |          | 38.4 ns of margin at 4,096 words   |                          |
|       |                                          |          | (specification, section 11.2).     |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-9   | The sign-off groups run on the sky130    | Low      | The function group runs on the     | Run sky130-01, ``make    |
|       | netlist are not stated, and only lock,   |          | sky130 reference, and the README   | sky130-function``        |
|       | design and size run.                     |          | lists the groups left out with the |                          |
|       |                                          |          | reasons that the command gives.    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-10  | The kit's extra DRC rules were never run | Low      | One run of the extra rules on the  | Run signoff-05 (open)    |
|       | to the end on the block.                 |          | filled GDS is recorded. It fails   |                          |
|       |                                          |          | on 20 fill boxes of Metal2, Metal4 |                          |
|       |                                          |          | and Metal5 closer than 0.42 um to  |                          |
|       |                                          |          | other shapes, whose fix in the     |                          |
|       |                                          |          | fill stage is open. A release of   |                          |
|       |                                          |          | over 10,000 cells leaves these     |                          |
|       |                                          |          | rules out.                         |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+

4. Review of release 1.0
========================

Release 1.0 was read again as the chip team that receives it would read it:
the README, the documents, constraints, flow scripts, sign-off configuration
and run records, the layout picture, and the finish and clock-tree reports of
a rebuild from a clean checkout. Items R-11 to R-16 come from that reading and
make up release 1.1, and R-11 closes what R-10 left open. The RTL and the
routed database stay as they were. Each item is given in the following table
with the test or run that covers its fix.

+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| Item  | Failing case                             | Severity | Fix                                | Covered by               |
+=======+==========================================+==========+====================================+==========================+
| R-11  | The kit's extra rules fail on the filled | High     | The iterations of the fill         | ``make drc-extra`` on    |
|       | GDS of release 1.0 at 20 places          |          | generator each choose an origin of | the GDS of run           |
|       | (M2Fil.b 9, M4Fil.b 7, M5Fil.b 4). Two   |          | their own and placed boxes 0.035   | signoff-06               |
|       | fill boxes stand 0.035 to 0.405 um       |          | to 0.405 um apart. The fill stage  |                          |
|       | apart, against 0.42 um. The chip's own   |          | now keeps a box only where it      |                          |
|       | full-deck DRC would flag them, where it  |          | stands the fill step from every    |                          |
|       | cannot edit the block.                   |          | box kept before it (specification, |                          |
|       |                                          |          | section 9.6).                      |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-12  | Six 800 um windows of Metal5 over the    | Medium   | The SRAMs obstruct Metal1 to       | ``make density`` on the  |
|       | macros reach 13.7 to 24.95% against 25%  |          | Metal4 only and hold no Metal5 and | GDS of run signoff-06    |
|       | (M5Fil.h, run signoff-05). The macros    |          | no fill exclusion, so the fill     |                          |
|       | hold no Metal5, but nothing forbids fill |          | stage fills Metal5 over them,      |                          |
|       | over them.                               |          | with the rule's space to the grid  |                          |
|       |                                          |          | straps.                            |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-13  | The ECO stage removes the decap cells    | Medium   | Only fill cells are taken out and  | Run eco-01, ``make eco`` |
|       | with the fill cells and puts back fill   |          | put back, placed cells stay locked | and ``make eco-fault``   |
|       | cells only. It never ran.                |          | through the edits, and a round     | in ``make signoff``      |
|       |                                          |          | without edits must equal the final |                          |
|       |                                          |          | database in cells, places, nets,   |                          |
|       |                                          |          | router markers and slacks.         |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-14  | The clock trees have no targets. The     | Medium   | Targets per clock for flip-flop    | Run clocks-01,           |
|       | macro advance of two buffer levels is    |          | skew, macro advance and insertion  | ``make check-final`` and |
|       | written only in a script comment, and    |          | delay are derived in the           | ``make check-final-      |
|       | nothing fails if the tree drifts.        |          | specification, section 10.4, and   | clock-fault``            |
|       |                                          |          | the final-layout check holds the   |                          |
|       |                                          |          | layout to them.                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-15  | At README size the filled GDS shows fill | Low      | The final stage draws the final    | Run signoff-06           |
|       | and grid only.                           |          | layout without signal wires and    |                          |
|       |                                          |          | lower layers, for the README. The  |                          |
|       |                                          |          | fill picture stays in the run      |                          |
|       |                                          |          | record.                            |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+
| R-16  | The README and release notes name the    | Low      | Each release is named by its       | README, release notes    |
|       | release by a tag, which a fresh checkout |          | commit.                            |                          |
|       | of main does not carry.                  |          |                                    |                          |
+-------+------------------------------------------+----------+------------------------------------+--------------------------+

5. Review of change 1
=====================

The plan of change 1, the trigger edge select put into the routed layout of
release 1.1 by an ECO, was reviewed in the same way. It was read against the
requirements, the earlier findings, the interface, the register file, view
control and the sign-off command's notes on the frozen comparison and
equivalence. Items CH-1 to CH-5 come from that review and changed the plan
before the work started. Items CH-6 to CH-10 were found during the work on
the change. Each is given in the following table with the test or run that
covers its fix. Run eco-change1-01 is the ECO run and run signoff-07 the
sign-off run of release 1.2. The make targets of the ECO named below are
those of commit 31157f7, from which release 1.2 is built.

+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| Item  | Failing case                           | Severity | Fix                                | Covered by                 |
+=======+========================================+==========+====================================+============================+
| CH-1  | The edge term is combinational, so no  | High     | The patch list comes from a        | The compare's list in run  |
|       | register of the edge detector changes  |          | register-by-register compare of    | eco-change1-01, ``make     |
|       | its next state. The close and          |          | the synthesis of release 1.1 with  | eco-final-compare`` (the   |
|       | lost-trigger registers, the view       |          | that of the changed copy, and the  | routed netlist differs     |
|       | flags, the ``LOST`` counter and,       |          | edge select is inserted where the  | from release 1.1 in        |
|       | through the accept enable, the four    |          | edge term enters those registers   | exactly those registers),  |
|       | readout ready registers do. A patch of |          | (specification, sections 13.4 and  | and in run signoff-07 the  |
|       | the listed cones alone leaves ``EDGE`` |          | 13.5).                             | ``equiv`` group with       |
|       | unread, and a falling edge closes      |          |                                    | nothing unproved and the   |
|       | nothing.                               |          |                                    | stream compare with        |
|       |                                        |          |                                    | ``EDGE`` at 1 on the       |
|       |                                        |          |                                    | routed netlist             |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| CH-2  | The crossing constraints name only the | Medium   | The ``set_max_delay`` and the hold | Sign-off timing of the ECO |
|       | ``MODULE_ID`` and ``K_INIT`` core      |          | false path from the held data also | in run signoff-07, with    |
|       | copies, so the path from the held data |          | name the core copy of ``EDGE``, in | the changed constraints    |
|       | to the core copy of ``EDGE`` is timed  |          | both modes, and the sign-off       |                            |
|       | as a same-edge path. Hold fails by     |          | configuration of the ECO reads the |                            |
|       | about 0.2 ns at the fast corner and    |          | changed constraints                |                            |
|       | 0.5 ns at the slow one, or the repair  |          | (specification, section 13.4).     |                            |
|       | puts delay cells on a crossing.        |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| CH-3  | With the ring reset held across a core | Medium   | The detector also arms while the   | ``+test=edge_ring_held``,  |
|       | release no configuration load          |          | core sees the ring's flush         | ``+test=edge_ring_reset``  |
|       | completes, and the detector never      |          | request, when ``EDGE`` is at its   |                            |
|       | arms. Every trigger is ignored and     |          | default on both sides. The         |                            |
|       | counted nowhere, and no frame leaves,  |          | disarmed window is bounded from    |                            |
|       | where release 1.1 closed views with    |          | the later release (specification,  |                            |
|       | the defaults.                          |          | section 13.3).                     |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| CH-4  | The frozen comparison counts logic     | Medium   | Decap cells are not listed as      | The frozen group of run    |
|       | cells only, so a removed decap cell is |          | exceptions. Their removal is       | signoff-07, with only the  |
|       | no change, and an exception that       |          | recorded by the cell counts of the | four new clock sinks       |
|       | matches no change fails the check.     |          | ECO stage (specification, section  | excepted                   |
|       |                                        |          | 13.6).                             |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| CH-5  | New cells land where the router had    | Medium   | The nets rerouted and the slack    | Nets rerouted and slack    |
|       | routed over decap cells, and the       |          | change of untouched endpoints are  | change of untouched        |
|       | router also moves neighbouring wires   |          | recorded as measured figures, and  | endpoints in run           |
|       | and clock trunks (83 nets rerouted for |          | the clock trees are held to their  | eco-change1-01, the        |
|       | 29 buffers in a trial). Claims that    |          | targets (specification, sections   | clock-tree check of the    |
|       | only the touched nets are rerouted and |          | 10.4 and 13.6).                    | ECO layout                 |
|       | that slacks change by a few            |          |                                    |                            |
|       | picoseconds cannot hold, and nothing   |          |                                    |                            |
|       | checked them.                          |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| CH-6  | A ring write of ``EDGE`` is made while | Low      | The case is specified. The write   | ``+test=edge_ring_reset``  |
|       | the ring side still flushes after a    |          | takes effect at that load, like    |                            |
|       | ring reset and before the core is out  |          | any write (specification, section  |                            |
|       | of reset. The core arms under the      |          | 13.3).                             |                            |
|       | default when it sees the ring's flush, |          |                                    |                            |
|       | so edges before the load that follows  |          |                                    |                            |
|       | are judged as rising edges.            |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| CH-7  | The ``ring`` run of release 1.1 writes | Low      | The run takes 0x08 as its first    | ``+test=ring``             |
|       | and reads 0x07 as an unmapped address, |          | unmapped address (specification,   |                            |
|       | which is ``TRIG_CTRL`` from release    |          | section 12.2).                     |                            |
|       | 1.2 on.                                |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| CH-8  | The sign-off command allows at most    | Medium   | The five runs form an extra bench  | The extra bench of the     |
|       | twelve bench runs, which release 1.1   |          | of the sign-off configuration of   | ECO's sign-off             |
|       | takes, so the five runs of the new     |          | the ECO. Twenty hand-made mutants  | configuration, ``make      |
|       | logic cannot join the bench. At a      |          | of the new logic, each caught by   | eco-mutants``              |
|       | release an extra bench counts neither  |          | those runs, stand beside the       |                            |
|       | for coverage nor for mutants.          |          | mutant draw (specification,        |                            |
|       |                                        |          | section 12.2).                     |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| CH-9  | The ECO stage read the constraints     | Medium   | The netlist patch reads the        | Run eco-change1-01,        |
|       | before the new registers existed, so   |          | constraints again after its edits  | sign-off timing in run     |
|       | the crossing exceptions missed the new |          | (specification, section 13.5).     | signoff-07                 |
|       | core copy, and its own timing report   |          |                                    |                            |
|       | showed a false hold miss of −0.57 ns.  |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| CH-10 | New instance names with brackets,      | Medium   | New instance names are escaped as  | ``make check-final`` on    |
|       | written unescaped, differ from the     |          | the database holds them            | the ECO layout             |
|       | names that the database holds. The     |          | (specification, section 13.5).     |                            |
|       | extracted parasitics then lose the     |          |                                    |                            |
|       | clock pin of ``config_hold[13]``, and  |          |                                    |                            |
|       | the clock-tree check fails with "loads |          |                                    |                            |
|       | missing".                              |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+

6. Review of release 2.0
========================

The plan of release 2.0, register-group clock gating and layout repair by
class on the outline of release 1.2, was reviewed in the same way before the
work started. It was read against the requirements, the earlier findings, the
clock-gate, floorplan and clock-tree sections of the specification, runs
signoff-07, synth-01 and fill-01, the activity bench and the sign-off
command's notes. Items PR-1 to PR-5 come from that review and changed the
plan. Items RR-1 to RR-8 were found during the work. Each is given in the
following table with the test or run that covers its fix.

+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| Item  | Failing case                           | Severity | Fix                                | Covered by                 |
+=======+========================================+==========+====================================+============================+
| PR-1  | A gate on the ring handshake's status  | High     | A gate stays shut while every unit | make enable-duty, which    |
|       | snapshot would open inside the idle    |          | is idle. Groups that load in that  | fails on a gate edge in an |
|       | window that the locked activity bench  |          | window (status_hold, the ring      | idle window, with its      |
|       | holds at the end of every run, since   |          | snapshots, the link flags) keep    | fault; the activity bench  |
|       | the handshake repeats without an idle  |          | their hold multiplexers            | of the sign-off            |
|       | term, and every run would fail.        |          | (specification, sections 14.2 and  | configuration; make bench- |
|       |                                        |          | 14.5).                             | all                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| PR-2  | The locked testbench carries change 1  | High     | Change 1 was folded into the RTL,  | CI's lock, design and      |
|       | while the sources kept it as a patch,  |          | model, constraints and testbench   | bench checks on that       |
|       | so a landing of either alone fails     |          | in one commit (d87390c), and its   | commit; release notes,     |
|       | elaboration or the lock.               |          | ECO targets left. The release      | section 2                  |
|       |                                        |          | notes say that a repeat of the     |                            |
|       |                                        |          | sign-off of releases 1.0 to 1.2    |                            |
|       |                                        |          | needs the lock of their time.      |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| PR-3  | A group gated by its load enable alone | Medium   | Every gate but the link FIFO's     | make enable-duty, which    |
|       | stays shut through the power-up reset, |          | write gate is open while its       | fails on a gate that       |
|       | so registers that load in reset keep   |          | domain reset is asserted           | passes no edge in reset,   |
|       | random values.                         |          | (specification, section 14.2).     | with its fault. See RR-1   |
|       |                                        |          |                                    | for the gate-level runs    |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| PR-4  | More gates on the clock trees could    | Medium   | The group gates hang at one level  | Run power-02 (every target |
|       | break the tree targets or move the     |          | on the ungated clk_core tree with  | of section 10.4 held,      |
|       | hand-off timing.                       |          | unit enables folded in, and none   | clk_core skew 0.236 ns and |
|       |                                        |          | is on clk_link or clk_ring. The    | insertion 2.160 ns); make  |
|       |                                        |          | first gated netlist was laid out   | check-final                |
|       |                                        |          | as a tree trial before the gate    |                            |
|       |                                        |          | list was kept.                     |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| PR-5  | Less cell area in the same outline     | Medium   | The outline of release 1.0 stays,  | check-floorplan and check- |
|       | falls below 52% and out of the         |          | the utilization is reported, and   | floorplan-util-fault in    |
|       | floorplan check's fixed range.         |          | the check's range is centred on    | CI; run power-02           |
|       |                                        |          | the synthesized area times the     |                            |
|       |                                        |          | measured growth (specification,    |                            |
|       |                                        |          | section 14.7).                     |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| RR-1  | The gate-level runs of the sign-off    | Medium   | The enable duty table holds every  | make enable-duty-fault     |
|       | bench from three random starts and all |          | gate open in reset from the RTL    |                            |
|       | ones passed on a netlist whose view    |          | run instead.                       |                            |
|       | information gate was shut in reset,    |          |                                    |                            |
|       | because the cell models apply the      |          |                                    |                            |
|       | asserted reset at time zero, so the    |          |                                    |                            |
|       | test named for PR-3 cannot see that    |          |                                    |                            |
|       | fault.                                 |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| RR-2  | The floorplan sized the die from the   | High     | The die of release 1.0 is a fixed  | The frozen check of the    |
|       | present netlist, so the gated netlist, |          | setting, taken as a whole number   | sign-off configuration     |
|       | about 10% smaller, shrank the die and  |          | of sites and rows (commits 9f8620b | against release 1.2's      |
|       | failed placement with a pin outside    |          | and c7689d1).                      | outline and pins (run      |
|       | its edge. A first fix took one site    |          |                                    | power-02)                  |
|       | and one row more through floating-     |          |                                    |                            |
|       | point rounding.                        |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| RR-3  | Each group gate's enable ORs in the    | Medium   | The path is timed as a clk_core    | Sign-off setup of run      |
|       | inverse of the core reset, a path from |          | path and repaired by the layout    | power-02, +1.478 ns at     |
|       | the reset synchronizer through the     |          | like any other.                    | slow                       |
|       | reset tree to 76 gate enables, with    |          |                                    |                            |
|       | -3.5 ns on the synthesized netlist     |          |                                    |                            |
|       | with ideal wires.                      |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| RR-4  | On the gated RTL the design's own      | Medium   | With the word arrays packed (RR-7) | The sign-off command's     |
|       | bench caught 25 of 30 mutants of the   |          | the command's prover proves the    | mutants check in run       |
|       | sign-off draw (run signoff-08), one    |          | flush acknowledge and the gate     | signoff-09; make survivor- |
|       | below the release bar of 26. Two       |          | enable's reset term equivalent and | tests; make mutant-proofs  |
|       | survivors (a gate's test enable held   |          | draws others in their place, and   |                            |
|       | at 1, and the reset term of the stream |          | the own bench catches 26 of 30.    |                            |
|       | enable inverted) are caught by the     |          | The synchronizer stage is caught   |                            |
|       | activity bench, which a release does   |          | by a new bench (make survivor-     |                            |
|       | not count. Three (a flush acknowledge, |          | tests). group_any and the framer   |                            |
|       | a synchronizer stage and the coder's   |          | load are argued equivalent         |                            |
|       | group_any left without reset) were     |          | (tests/mutants/README.rst), and    |                            |
|       | caught by none, and two of the control |          | the proof of group_any ends        |                            |
|       | draw (a framer load under a discard,   |          | undecided.                         |                            |
|       | the reset term of a gate enable)       |          |                                    |                            |
|       | neither. The command's prover could    |          |                                    |                            |
|       | not model the RTL's memories, so it    |          |                                    |                            |
|       | tried no survivor.                     |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| RR-5  | The gated layout of run power-04 has   | Low      | None yet. The cause is recorded,   | Run power-04, section 3;   |
|       | 952 hold buffers against 271 in        |          | and a stitch that keeps each gated | hold and power of run      |
|       | release 1.2. The chains are stitched   |          | branch together is the proposed    | signoff-10                 |
|       | by location, so 3,065 scan links cross |          | fix. The causes were not traced    |                            |
|       | between two gated branches, whose      |          | again on the release layout.       |                            |
|       | clock paths part above the gates and   |          |                                    |                            |
|       | keep 0.03 ns of derate pessimism, and  |          |                                    |                            |
|       | the readout inputs lost the delay of   |          |                                    |                            |
|       | the hold multiplexers in front of the  |          |                                    |                            |
|       | ingest slots. The release layout has   |          |                                    |                            |
|       | 1,609.                                 |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| RR-6  | The clock-tree fault target expected   | Low      | The target accepts any flip-flop   | make check-final-clock-    |
|       | the latest flip-flop of release 1.2's  |          | of the delayed leaf (commit        | fault in run signoff-08    |
|       | layout, median_counts[54]. On the      |          | 4419a8a).                          |                            |
|       | gated layout the check flagged the     |          |                                    |                            |
|       | delayed leaf but named                 |          |                                    |                            |
|       | median_counts[60], and the target      |          |                                    |                            |
|       | failed in the first release run.       |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| RR-7  | The sign-off rtl check could not read  | Medium   | The arrays are packed vectors      | The rtl check in run       |
|       | the RTL of commit 4419a8a. Sixteen     |          | (commit cde69ce), so that every    | signoff-09; make equiv-    |
|       | word arrays (the link FIFO, the four   |          | reader takes each word as a        | final and its fault        |
|       | bank queues, the crossbar's first      |          | register. Synthesis gives the same |                            |
|       | stage, the drain buffer and the        |          | netlist but for those registers'   |                            |
|       | predictor's output queue) load on one  |          | names. make equiv-final proves the |                            |
|       | gated clock per word, and its readers  |          | RTL equal to the final netlist     |                            |
|       | leave such a memory unmapped. The      |          | beside the check.                  |                            |
|       | sign-off mutant prover stopped on the  |          |                                    |                            |
|       | same memories.                         |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
| RR-8  | The compare of the hand-off            | Low      | The compare pairs each endpoint's  | make check-views-sdc and   |
|       | constraints with sign-off took each    |          | worst path at a port (commit       | its fault in run           |
|       | port's worst slack over the endpoints  |          | d992e7e). Every endpoint then lies | signoff-10                 |
|       | that each timer listed. On the layout  |          | within 10 ps.                      |                            |
|       | of commit cde69ce an endpoint's two    |          |                                    |                            |
|       | worst hold paths lay 3.4 ps apart, the |          |                                    |                            |
|       | timers named different starts, and the |          |                                    |                            |
|       | check failed by 36.7 ps at             |          |                                    |                            |
|       | ring_in_data[4] in run signoff-09.     |          |                                    |                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------+
