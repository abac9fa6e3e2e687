.. ----------------------------------------------------------------------------
.. integration.rst    Integration notes of the tfa block for the chip
.. ----------------------------------------------------------------------------

==================================
Whitewater-TFA integration notes
==================================

1. Block
========

The block ``tfa`` is a hard macro on IHP SG13G2 with one clock for each of its
three interfaces, a reset for each clock domain and a single supply pair. It
is placed beside the gantry-link serializer and its PLL, which sit in the
notch of its L-shaped outline. Its function and the behaviour of its ports are
given in the specification and in the interface document.

1.1 Outline
-----------

The outline is an L. Its bounding box has its origin at the lower-left corner,
and the notch takes the top-right corner of the box. Nothing of the block
(cells, wires, grid or pins) lies in the notch, and the chip may use it on
every layer. The abstract gives the L as two OVERLAP rectangles. The sizes of
the final layout are given in the following table.

===================  =================================================================
Item                 Value
===================  =================================================================
Bounding box         2,680.80 × 2,683.80 um (7.195 mm²)
Notch                1,072.32 × 1,073.52 um, lower-left corner at (1,608.48, 1,610.28) um
L-shaped area        6.04 mm², 84% of the box
===================  =================================================================

2. Pins
=======

2.1 Signal pins by edge
-----------------------

Signal pins lie on three edges of the L. The readout ports face the front-end
side on the bottom edge, the link port and two of the clocks face the
serializer on the two edges of the notch, and the ring, trigger and test pins
are on the left edge. The pins of each edge are given in the following table.

==========================  =======  ====  =======  ===================================================
Edge                        Layer    Pins  Pitch    Ports
==========================  =======  ====  =======  ===================================================
Bottom                      Metal2   264   5.76 um  ``ro0`` to ``ro3``, each valid, ready and data
Left                        Metal3   39    5.04 um  ``test_mode``, ``scan_en``, ``scan_in``,
                                                    ``scan_out``, ``angle_trigger``, ``rst_ring_n``,
                                                    ``clk_ring``, ``ring_in_*``, ``ring_out_*``
Lower edge of the notch     Metal2   34    1.92 um  ``clk_core``, ``rst_core_n``, ``link_data[32:63]``
Left edge of the notch      Metal3   38    1.68 um  ``clk_link``, ``rst_link_n``, ``link_ready``,
                                                    ``link_valid``, ``link_first``, ``link_last``,
                                                    ``link_data[31:0]``
==========================  =======  ====  =======  ===================================================

Every signal pin is 0.2 um wide and 2 um long, and ends on the outline of the
L, the pins of the notch edges included. Along each notch edge the routing
blockage of the block's own flow starts 0.21 um inside the notch on the pin
layer, so that its router keeps its spacing to the pins. The abstract leaves
the notch free and obstructs Metal1 to TopMetal1 over the whole L but for one
spacing around each pin, so the chip reaches every signal pin from outside
the L on the pin's own layer, the notch pins from inside the notch.

2.2 Pin order
-------------

The pin order is written in ``constraints/pin_order.csv``, an input of the
floorplan, which places every pin from it. Each row gives an edge, a slot and
a port, or a bus in bit order (``ro0_data[0:63]``) that fills consecutive
slots. The position of a pin along its edge is its slot times the pitch of the
edge, from the lower-left corner of the box along the bottom and left edges,
and from the inner corner of the notch along the notch edges. The readout
ports take four contiguous groups of 66 pins, ``ro0`` to ``ro3`` from left to
right, each with valid, ready and data bits 0 to 63 in that order, and three
free slots between two groups. The clocks, resets and control pins of the
link take the slots next to the inner corner of the notch, and the link word
runs in bit order around them, bit 0 at the top of its run on the left notch
edge and bit 63 at the right end of its run on the lower notch edge.

``make views`` writes the placed order from the final database into
``build/tfa/views/pin_order.csv``, one row a port bit, after checking it
against the written order, and fails where the two differ. Its columns are
given in the following table.

===============  ==============================================================
Column           Content
===============  ==============================================================
``edge``         ``bottom``, ``left``, ``notch_horizontal`` (lower edge of the
                 notch) or ``notch_vertical`` (left edge of the notch)
``index``        Order along the edge, from 1
``slot``         Slot of the written order
``pin``          Port bit, such as ``ro2_data[17]``
``direction``    ``input`` or ``output``
``layer``        Pin layer
``position_um``  Centre of the pin along the edge, from the lower-left corner
                 of the box on the outer edges and from the inner corner of the
                 notch on the notch edges
``x_um, y_um``   Centre of the pin in block coordinates
===============  ==============================================================

3. Supplies
===========

The block has one supply, VDD at 1.2 V (1.08 V at the slow corner), and its
ground VSS. Both are pins on TopMetal1, as vertical straps over the whole L,
cut at the notch. The straps are given in the following table.

=======  =========  ======  =======  =========================  =====
Net      Layer      Width   Pitch    Centre lines               Count
=======  =========  ======  =======  =========================  =====
VDD      TopMetal1  2.2 um  37.8 um  *x* = 38.98 + 37.8 *k* um  70
VSS      TopMetal1  2.2 um  37.8 um  *x* = 20.08 + 37.8 *k* um  71
=======  =========  ======  =======  =========================  =====

Straps left of the notch run from *y* = 11.1 um to 2,672.7 um, and those
below it end at *y* = 1,608.6 um.

The chip joins them from its horizontal TopMetal2 grid with TopVia2 at every
crossing of a TopMetal2 strap with a block strap of the same net. The grid of
the block below TopMetal1 (horizontal Metal5 straps, Metal1 rails and the SRAM
macro grids) is complete and needs no connection from the chip.

The static IR drop of the block is held within 3% per rail, which is the
share of the block in the chip budget (the specification, section 9.5). It was
checked with feed points at assumed TopMetal2 crossings. The chip grid is not
drawn yet, so its straps are assumed 10 um wide and every 100 um for each net,
with VSS midway between the VDD straps. No point of a block strap is then more
than 50 um from a feed point. ``flow/power_sources.py`` computes the crossings
from the special nets of the final DEF and writes them to
``signoff/tfa_power.toml``, which the sign-off configuration includes. The
result is given in the following table.

=====  ===========  ===================  ======
Rail   Feed points  Static drop          Limit
=====  ===========  ===================  ======
VDD    1,582        0.347 mV (0.029%)    3%
VSS    1,556        0.319 mV (0.027%)    3%
=====  ===========  ===================  ======

The drop was computed by the sign-off power and IR checks on the final layout
(run signoff-05), at the power of the sustained workload on the final netlist
at the typical corner (1.2 V, 25 C), which is 38.3 mW. Of this, 10.0 mW is in
the SRAM macros, 6.8 mW in the clock network and 0.17 mW is leakage. With TopMetal2
straps every 500 um instead (294 feed points on VDD, 299 on VSS), the same
check gave 0.41 mV (0.034%) on VDD and 0.89 mV (0.074%) on VSS, so the limit
leaves the chip wide freedom in the pitch of its grid. These two runs are of
an earlier layout without decap cells. For its 3% share the block therefore
needs TopMetal2 straps of each net at least 10 um wide and at most 500 um
apart, crossing every TopMetal1 strap of the block, and nothing more was
checked. The check must still be repeated with the chip's own grid once it is
drawn, because the drop of the chip grid adds to that of the block.

4. Routing layers
=================

The block uses Metal1 to TopMetal1, and leaves TopMetal2 to the chip. The use of
each layer is given in the following table.

=============  ============  ===============================================
Layer          Direction     Use in the block
=============  ============  ===============================================
Metal1         horizontal    Cell pins and supply rails
Metal2         vertical      Signals, bottom-edge and lower notch-edge pins
Metal3         horizontal    Signals, left-edge and left notch-edge pins
Metal4         vertical      Signals, SRAM supply stripes
Metal5         horizontal    Signals, supply straps
TopMetal1      vertical      Supply straps and supply pins
TopMetal2      horizontal    Not used, free for the chip over the whole L
=============  ============  ===============================================

Signals are routed on Metal2 to Metal5, and none goes above Metal5. The
abstract blocks Metal1 to TopMetal1 over the L, so the chip can cross the block
only on TopMetal2, and reaches the signal pins from outside the L.

4.1 Fill
--------

The block carries its own fill, since the chip cannot place fill under its
obstructions. Decap cells take the free row space, and the GDS holds fill
boxes on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 (datatype 22) inside
the L, with the L as its boundary (prBoundary). Metal5 fill also covers the
SRAMs, whose layout holds no Metal5. The specification, section 9.6, gives
the boxes and spaces. TopMetal2 holds nothing of the block, and its fill and
density are the chip's.

Over the L every global density limit of the PDK and every 800 um window is
met on the layers that the block owns (run signoff-06). The PDK's density
deck still flags the windows that overlap the notch, because it selects them
by their coverage of the whole window, although its own figure for their
part in the L lies between 37.6 and 56.5%. The chip's serializer in the notch
adds to them. The fill meets the PDK's extra rules as well (``make
drc-extra``, run signoff-06).

The fill boxes exist in the GDS only. The sign-off extraction, the hand-off
parasitics and the timing models do not see them. Timed with every wire
capacitance 10% and 30% higher, which bounds the fill's coupling estimated
from the GDS, the slow-corner setup slack fell by 0.124 ns and 0.404 ns and
hold improved (run fill-01). The Metal5 fill over the SRAMs came later. It
adds coupling only to the wires above the macros, on Metal5 and TopMetal1, and
the 30% bound already scales those as it scales every wire, so the estimate
was not run again.

5. Clocks and port budgets
==========================

The three clocks are asynchronous to each other, and each enters on the edge
of its interface. Their constraints in the functional mode are given in the
following table.

============  =======  =========  ==========  =================  ================
Clock         Edge     Period     Frequency   Setup uncertainty  Hold uncertainty
============  =======  =========  ==========  =================  ================
``clk_core``  notch    10.0 ns    100 MHz     0.300 ns           0.050 ns
``clk_link``  notch    12.8 ns    78.125 MHz  0.384 ns           0.050 ns
``clk_ring``  left     40.0 ns    25 MHz      1.200 ns           0.050 ns
============  =======  =========  ==========  =================  ================

The port budgets of the synchronous ports are given in the following table.
The external delays count from the mean arrival of the clock at the port
registers of the block, which the constraints compute from the built clock
tree. The arcs of the timing models include that tree, so a chip that times
the block by its model checks these budgets directly. Inputs are assumed
driven by an ``sg13g2_buf_4`` and outputs loaded with 20 fF.

=====================================  ============  ========  ===========  ============
Ports                                  Clock         Period    Input delay  Output delay
=====================================  ============  ========  ===========  ============
``ro*_valid``, ``ro*_data``            ``clk_core``  10.0 ns   4.5 ns
``ro*_ready``                          ``clk_core``  10.0 ns                4.5 ns
``link_ready``                         ``clk_link``  12.8 ns   4.5 ns
``link_valid``, ``link_first``,        ``clk_link``  12.8 ns                4.5 ns
``link_last``, ``link_data``
``ring_in_data``, ``ring_in_frame``    ``clk_ring``  40.0 ns   20.0 ns
``ring_out_data``, ``ring_out_frame``  ``clk_ring``  40.0 ns                20.0 ns
=====================================  ============  ========  ===========  ============

The minimum external delay is 0 on every port. ``angle_trigger`` is
asynchronous and has no budget. It passes a two-flop synchronizer on
``clk_core``.

Not every input is registered first. The logic before the first register of
each input and the worst slack of each group on the final layout (run
signoff-05, functional mode, ``make port-slack``) are given in the following
table. The setup slack
is the margin left on the input delay above at the slow corner, and the hold
slack the margin on the minimum delay of 0 at the fast corner.

=====================  ==============================================  ==========  =========
Inputs                 Logic before the first register                 Setup       Hold
=====================  ==============================================  ==========  =========
``ro*_valid``          Slot select and slot write enables of ingest,   +1.959 ns   +0.204 ns
                       age matrix of the crossbar
``ro*_data[49:48]``    Bank compare of the crossbar (age compare)      +2.190 ns   +0.145 ns
``ro*_data[58:50]``    Load multiplexer                                +3.587 ns   +0.166 ns
``ro*_data[47:0]``     Load multiplexer                                +3.040 ns   +0.120 ns
``ro*_data[63:59]``    Not connected
``link_ready``         Load enable of the link output stage            +3.222 ns   +0.268 ns
``ring_in_*``          Packet decode, hop-count decrement, byte        +15.716 ns  +0.128 ns
                       select
``angle_trigger``      None, into the synchronizer                     +9.251 ns   None
Resets                 None, into the reset synchronizers              +8.586 ns   None
``scan_in``            None, into the first flop of each chain         +17.433 ns  +0.027 ns
=====================  ==============================================  ==========  =========

The setup slack of ``angle_trigger`` and the resets is against their bound of
10 ns to the synchronizers, and that of ``scan_in`` is of the shift mode. The
specification, section 10.3, gives the paths.

5.1 Crossings
-------------

Every crossing between the three clocks lies inside the block, so the chip
needs no constraint between them beyond declaring them asynchronous, as the
hand-off constraints do. The crossings are given in the following table. The
sign-off crossings check holds each to its scheme.

===================================  ==================  =====================================
Crossing                             From, to            Scheme
===================================  ==================  =====================================
``angle_trigger``                    port, ``clk_core``  Two-flop synchronizer
Link FIFO pointers                   core, link          Gray code, two flops each bit
Link FIFO words                      core, link          Read only behind the synchronized
                                                         write pointer
Configuration and status handshakes  ring, core          Request and acknowledge toggles, two
                                                         flops each, data held meanwhile
Flush handshakes (FIFO, registers)   each pair of sides  Request and acknowledge, two flops
                                                         each (specification, 8.2)
Resets                               port, own domain    Asserted at once, released after two
                                                         flops
===================================  ==================  =====================================

6. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer in its domain. The chip may
release each reset at any time, asynchronously to every clock. The resets are
given in the following table, and the effect of each alone is given in the
specification, section 8.2.

==============  ======  ============  ==========================================
Reset           Edge    Domain        Logic
==============  ======  ============  ==========================================
``rst_core_n``  notch   ``clk_core``  Everything but the two domains below
``rst_link_n``  notch   ``clk_link``  FIFO read side, link port
``rst_ring_n``  left    ``clk_ring``  Ring stop and ring-side registers
==============  ======  ============  ==========================================

Each raw reset port reaches only its own synchronizer, within one core period.
With ``test_mode`` at 1 the synchronizers are bypassed and the raw ports reset
the flip-flops directly.

7. Test
=======

The block is full scan, with eight chains that each stay in one clock domain.
The test ports and modes are given in the following table. ``scan_en`` and
``test_mode`` must be held at 0 in functional operation, and ``scan_in`` is
then ignored.

=================  ===  =====  ===============================================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================================
``scan_en``        in   1      Scan shift enable, also the test enable of every clock gate
``test_mode``      in   1      Bypasses the reset synchronizers and holds the SRAMs disabled
``scan_in[5:0]``   in   6      Chains 0 to 5, on ``clk_core``
``scan_out[5:0]``  out  6
``scan_in[6]``     in   1      Chain 6, on ``clk_link``
``scan_out[6]``    out  1
``scan_in[7]``     in   1      Chain 7, on ``clk_ring``
``scan_out[7]``    out  1
=================  ===  =====  ===============================================================

In the shift mode (``scan_en`` and ``test_mode`` at 1) every clock port is
driven at 25 MHz (40 ns), and every port, the scan ports included, has 20 ns
of external delay on its chain's clock. The chains shift on the rising edge
of their clock. The chain order is written by the placement stage into
``build/tfa/place/scan_chains.txt``.

Scan does not reach everything. The SRAM macros are not tested by scan, and
their BIST ports are tied inside the block, so the chip has no access to the
macros' own test. With ``test_mode`` at 1 the SRAMs are held disabled, so the
logic that drives their address, data and enable pins is not observed, and
their read data does not change in capture. The reset synchronizers are bypassed in
test mode, so neither they nor the asynchronous reset paths are tested by
scan. No test patterns have been generated, so the fault
coverage of the chains is not known. The chains themselves were simulated
through on the placed netlist and on the routed netlist with slow-corner
delays (``make scan-shift``, ``make scan-shift-final``).

8. Hand-off views
=================

``make views`` writes the hand-off views into ``build/tfa/views/`` from the
final layout, taking the DEF and GDS that the sign-off configuration names
(``[files]`` in ``signoff/tfa.toml``). ``flow/views.tcl`` writes the abstract
and the copies with the layout tool. The parasitics are extracted by
``flow/views_spef.tcl`` and the constraints written by
``flow/handoff_sdc.tcl``, both in the open timer and extractor that sign-off
runs. Each timing model is then written in a session of its own, with one
corner's Liberty files loaded, because a session with several corners would
give every model the slow clock-to-output. The files are given in the
following table. None of them is kept in the repository.

=================================  ============================================================
File                               Content
=================================  ============================================================
``tfa.lef``                        Abstract: size, pins with antenna data, OVERLAP shapes of the
                                   L, obstructions of Metal1 to TopMetal1 over the L
``tfa_slow_1p08V_125C.lib``        Functional model at the slow corner, 1.08 V, 125 C
``tfa_typ_1p20V_25C.lib``          Functional model at the typical corner, 1.2 V, 25 C
``tfa_fast_1p32V_m40C.lib``        Functional model at the fast corner, 1.32 V, -40 C (SRAMs at
                                   -55 C)
``tfa_shift_*.lib``                Scan shift models at the same three corners
``tfa_func.sdc``                   Constraints of the functional mode, self-contained
``tfa_shift.sdc``                  Constraints of the scan shift mode, self-contained
``tfa.v``                          Final netlist, without fill cells
``tfa_slow.spef``                  Parasitics at the slow corner (nominal capacitance +12%)
``tfa_typical.spef``               Parasitics at the typical corner (nominal extraction)
``tfa_fast.spef``                  Parasitics at the fast corner (nominal capacitance -12%)
``tfa.gds``                        Layout, with the kit's cell and SRAM layouts merged
``pin_order.csv``                  Pin order by edge (section 2.2)
``tfa_sky130.v``                   sky130 reference netlist
``tfa_sky130_memory_map.csv``      sky130 memory map (section 8.4)
=================================  ============================================================

The supply feed points are written separately by ``make power-sources``.

8.1 Constraints
---------------

The block's own constraints (``constraints/func.sdc`` and ``shift.sdc``) count
the port budgets from the mean clock arrival through the sign-off command's
helper, which a chip flow does not have. The hand-off copies replace each call
of the helper by ``-clock`` and ``-reference_pin`` on one register of the
final layout, the one whose clock arrival is nearest the mean of its clock at
the slow and the fast corner together. They also state the on-chip variation
analysis in which sign-off applies the derates. Like the block's own, they
leave the clocks ideal, and the chip flow must propagate them.

``make check-views-sdc`` times the hand-off netlist and parasitics with the
hand-off constraints alone, in the timer that sign-off uses, and compares the
worst setup and hold slack of every port with those of a sign-off timing run
(``signoff run signoff/tfa.toml --only timing``), failing on a difference over
15 ps. Sign-off picks the reference register anew at each corner, which
accounts for the residue. ``make check-views-sdc-fault`` shows it failing on
constraints without the reference registers. The result on the final layout of
run signoff-05 is given in the following table, as the hand-off slack less
sign-off's. In the functional mode 107 ports are timed for setup and 321 for
hold at the slow corner, and in shift 115 and 341. The largest difference,
11.1 ps at ``ro1_data[49]`` (hold, fast corner), is the distance of the one
reference register from that corner's mean arrival. A reference register for
each corner would remove it, but needs a pass of the chip flow per corner.

=====  =======  ========================  =======================
Mode   Corner   Largest setup difference  Largest hold difference
=====  =======  ========================  =======================
func   slow     +5.3 ps                   -4.2 ps
func   typical  +1.1 ps                   +0.8 ps
func   fast     +3.5 ps                   -11.1 ps
shift  slow     +5.3 ps                   -4.2 ps
shift  typical  +1.1 ps                   +0.8 ps
shift  fast     -3.5 ps                   -11.1 ps
=====  =======  ========================  =======================

The router's own timer gives port slacks up to 0.19 ns lower than sign-off for
the same constraints, because it derates the clock path of the reference
register, and the final stage's extraction gives port slacks up to 0.085 ns
away from those of sign-off's. The reference registers and the parasitics of
the hand-off are therefore chosen and extracted with the open tools. Sign-off,
this check, synthesis, the layout stages and the timing models all read the
kit's standard-cell Liberty (revision 0.1.4). The sign-off configuration names
it in place of the flow platform's older copy (revision 0.1.3), with which port
slacks were up to 0.139 ns higher for setup and 0.073 ns higher for hold
(``ro2_valid``, functional mode, slow corner).

8.2 Timing models
-----------------

Each model is written from the hand-off constraints of its mode without the
``set_driving_cell`` line, since the model would otherwise count the driving
cell's delay into every arc. Its setup and hold arcs include the block's clock
tree and its 5% derates. The clock-to-output arcs do not, and the chip must
time the model with the same derates on cells, which then apply to those
arcs.

``make check-views-models`` times each model in a top that holds it alone,
and the flat netlist with the hand-off parasitics, with every synchronous port
given an external delay of 0 from its clock, and compares the setup and hold
slack of every port. The synchronous ports and their clocks are those of the
hand-off constraints (330 in the functional mode, 352 in shift). It fails on a
difference over 20 ps, and ``make check-views-models-fault`` shows it failing
on a copy of the slow model whose setup of ``link_ready`` is 50 ps longer. The
largest differences on the final layout are given in the following table.

=====  =======  =============  ============  ===================  ===================
Mode   Corner   Input setup    Input hold    Clock-to-output max  Clock-to-output min
=====  =======  =============  ============  ===================  ===================
func   slow     -2.0 ps        0.0 ps        -1.5 ps              -2.4 ps
func   typical  -4.0 ps        0.0 ps        -1.2 ps              -0.4 ps
func   fast     -6.1 ps        0.0 ps        -0.6 ps              0.0 ps
shift  slow     -2.0 ps        0.0 ps        -1.5 ps              -2.4 ps
shift  typical  -4.0 ps        0.0 ps        -1.7 ps              -0.4 ps
shift  fast     -6.1 ps        0.0 ps        -1.4 ps              0.0 ps
=====  =======  =============  ============  ===================  ===================

A difference is the model's slack less the flat one, so a negative figure is
pessimistic. The largest setup difference is at ``ring_in_data[1]`` at every
corner (run signoff-05).

The model has arcs that the constraints do not time, which the check lists:
setup and hold arcs of ``angle_trigger`` and the three resets, which meet
synchronizers, and clock-to-output arcs of ``scan_out`` in the functional
mode, which only a bound of 20 ns covers. The chip must not time these as
synchronous ports.

8.3 Abstract
------------

``make check-views-abstract`` reads the abstract against the final DEF. It
checks the size, that the OVERLAP shapes give exactly the L, that no shape of
the block lies in the notch, that every signal pin lies on the outline with a
lane to it on its own layer that no obstruction covers, and that the supply
pins are on TopMetal1 only. The abstract writer merges the
obstructions of a layer over the gaps round the pins, so ``flow/views.tcl``
writes the OBS section again from the L less one spacing round each pin, on
every layer from Metal1 to TopMetal1. ``make check-views-abstract-fault``
shows the check failing on a copy with a Metal5 shape in the notch and an
obstruction over the lane of ``ro0_data[3]``.

``make abstract-trial`` places the abstract with its slow-corner model in a
trial die 40.32 um larger on each side, with a stand-in block in the notch,
routes every signal pin of the L to a pin of the die on Metal2 to Metal5, and
joins TopMetal2 straps (10 um wide, every 100 um) to the block's TopMetal1
supply pins. It fails on a router marker, an unreached pin or supply shape,
an obstruction of the block in the notch, or any routing of the die inside
the L but on a pin. ``make abstract-trial-fault`` shows it failing on a copy
with ``ro0_valid`` moved 20 um into the L. Run abstract-trial-01 records the
trial on the earlier abstract, which failed on the 72 notch pins, and run
abstract-trial-02 its pass on the views of the release.

8.4 sky130 memory map
---------------------

The sky130 reference replaces each IHP macro by two sky130 macros inside the
same wrapper. ``flow/memory_map.py`` derives the map from the wrappers of both
kits, evaluating their select, address and data connections, and from the
macro instances of the IHP final netlist and the sky130 netlist. It writes
``tfa_sky130_memory_map.csv`` beside the sky130 netlist and the tables below,
and ``make views`` runs it.

.. include:: memory_map.inc

9. Limits of the views
======================

The timing model is one Liberty cell with setup and hold arcs from each input
to its clock, clock-to-output arcs to each output, and the clock tree delays
of each clock pin. Note the following limits:

- Path exceptions with ``-to`` or ``-through`` are left out (section 8.2).
- ``scan_en``, ``test_mode`` and, in the functional mode, ``scan_in`` are held
  by case analysis and have no arc.
- ``ro*_data[63:59]`` are not read and have no arc.
- Paths inside the block, the crossings between its clocks and its power are
  not in the model.

The abstract obstructs every layer from Metal1 to TopMetal1 over the whole L
but round the pins, because wiring and fill cover those layers, and shows
nothing of the cells. It carries no supply detail below TopMetal1, so the chip
cannot join the block's grid on a lower layer. Figures that rest on these
views, such as chip-level slack, hold only as far as the models do, and a
flat check with the netlist and SPEF of the block is the reference.

10. Release 1.2
===============

Release 1.2 adds change 1 (specification, section 13) to the routed block of
release 1.1 by an ECO. The outline, the pins and their order, the supply
grid, the placement of every cell of release 1.1 and its clock trees are
unchanged, so the chip's floorplan, pin planning and supply connections stand
as they are. What changes for the chip is given in the following table.

==========================  ====================================================================
Item                        Change in release 1.2
==========================  ====================================================================
Registers                   0x07 ``TRIG_CTRL`` (bit 0 ``EDGE``) selects the edge of
                            ``angle_trigger`` that closes a view; 0x07 was unmapped before
Reset behaviour             After a core reset no edge is judged until the core copy of ``EDGE``
                            has loaded, at most 640 ns after the later release (interface,
                            section 7)
Software                    Writes 0x01 to ``TRIG_CTRL`` to close on the falling edge; the
                            default keeps the rising edge of release 1.1
Pins, outline, abstract     Unchanged; the abstract is written again from the ECO layout
Timing models, constraints  Written again; the port budgets and the constraints of the ports
                            are those of release 1.1
Netlist, SPEF, GDS          Written again from the ECO layout
sky130 reference            Synthesized from the changed RTL; its link stream equals that of
                            the IHP layout on the workload with ``EDGE`` at 0 and at 1
==========================  ====================================================================

The ECO adds 16 cells beside the register file and view control, where decap
cells made room, and no other cell of release 1.1 moves. The hand-off views of
release 1.2 are written by the same ``make views``, run on the ECO layout in
the patched copy of the sources (``build/eco/build/tfa/views/``), at commit
31157f7. The views of release 1.1 are built from the same commit
(``build/tfa/views/``).

11. Release 2.0
===============

Release 2.0 is a new implementation of release 1.2's function, with clock
gates on register groups and layout repair by class (specification, section
14). It was signed off by run signoff-10 (release notes, section 1), and the
figures of this section come from run views-02, which compares its hand-off
views with those of release 1.2. The register map, the reset behaviour and
the link stream are those of release 1.2. What changes for the chip is given
in the following table.

==========================  ====================================================================
Item                        Change in release 2.0
==========================  ====================================================================
Outline, pins, pin order    Identical to release 1.2 (sign-off ``frozen`` check and run views-02)
Abstract                    Same size, pins and obstructions; the antenna figures differ on 208
                            pins, so the chip's antenna check must read the abstract of
                            release 2.0
Supplies                    Same grid and feed points
Timing models               Same arcs, new figures (below)
Netlist, SPEF, GDS          Written from the new layout
Power on the workload       28.9 mW at the typical corner, against 38.3 mW
==========================  ====================================================================

Each clock's insertion at its pin, as the functional timing model of the
slow corner gives it, is given in the following table in ns, with the load of
the clock pin.

==========  =================  =================  ==============  ==============
Clock       Release 1.2        Release 2.0        Load, 1.2 (fF)  Load, 2.0 (fF)
==========  =================  =================  ==============  ==============
clk_core    1.337 to 2.324     1.385 to 2.359     26.9            27.7
clk_link    0.474 to 0.504     0.454 to 0.497     65.5            27.9
clk_ring    0.772 to 0.830     0.569 to 0.659     19.4            86.7
==========  =================  =================  ==============  ==============

The clk_ring pin load grew by the wire from the pin to the root buffer of its
tree, and the chip's driver of that clock must be sized for it. The port
figures that move most are given in the following table, from the
functional models (run views-02 gives every clock, mode and corner).

==================  ======  ===================  ======  ====================================
Ports               Corner  Arc                  Change  Note
==================  ======  ===================  ======  ====================================
``ro*_data``        fast    Hold                 +0.302  Worst at ``ro0_data[17]``, 0.693 ns
                                                         in all
``ro*_data``        slow    Setup                -0.833  Less required setup
``ro*_ready``       slow    Clock-to-output max  -0.223  3.339 ns of the 4.5 ns budget
``link_data``       slow    Clock-to-output max  +0.554  At ``link_data[23]``, 1.831 ns at
                                                         most
``link_ready``      slow    Setup                -0.903  3.299 ns
``ring_in_frame``   slow    Hold                 -0.387
==================  ======  ===================  ======  ====================================

The chip's timing must be run again with the models of release 2.0, since
the readout inputs need up to 0.302 ns more hold at the fast corner. The
port budgets of the specification hold on the block's side in the sign-off
run of the layout. ``make views-compare BASE_VIEWS=...`` repeats the compare
against the views of any earlier build.
