.. ----------------------------------------------------------------------------
.. release_notes.rst    Release notes of the tfa block
.. ----------------------------------------------------------------------------

===============================
Whitewater-TFA release notes
===============================

1. Release 2.0
==============

Release 2.0, commit 7da4648, is a new implementation of the function of
release 1.2 that takes 25% less power and 11% less standard-cell area. Register
groups that load under one enable are clocked through gates of their own in
place of the hold multiplexers that flip-flops without an enable need, and
the layout repairs by class (specification, section 14). The outline, pins,
pin order, clocks, modes, register map, latency and link stream are those of
release 1.2, so its abstract takes the place of release 1.2's in the chip's
floorplan. The release was signed off by run signoff-10, made from a clean
checkout of commit d992e7e with an empty build folder::

    make clean
    make signoff SIGNOFF_FLAGS=--release

Every own check passed, and the sign-off command ended in SIGNOFF PASS.
The figures that the release bars compare with were recorded beforehand on
the same layout by ``make signoff-record``. The PDK's extra DRC rules, which
the release bars leave out at this size, found no marker on the same GDS
(run drc-extra-02). The release commit adds to commit d992e7e only
documents, run records and a comment of the Makefile.

1.1 Changes since release 1.2
-----------------------------

- Change 1 is part of the sources, the testbench, the reference model and
  the constraints, and the block is built from them from synthesis on. The
  ECO stage stays for later changes.
- The block has 99 clock gates, all on ``clk_core`` and built from
  ``tfa_clock_gate``. These are the seven of release 1.2, 76 on register
  groups and 16 on the words of the link FIFO's memory (specification,
  section 14.3). Each is open while its domain is in reset and closed while
  every unit is idle, and ``scan_en`` opens it. The FIFO's write and word
  gates stay shut in a core reset, so that words the link side still reads
  are not overwritten. ``clk_link`` and ``clk_ring`` have no new gate.
- 5,675 flip-flops lose their hold multiplexers (6,222 to 547).
- Tie cells are shared by up to eight loads within 20 um, fanout splits that
  timing does not need are removed, and a stage after routing downsizes cells
  on paths with slack, timed with the fill estimate (run repair-01).
- The die is that of release 1.0, and the floorplan check takes its
  utilization range from the synthesized area.
- The word arrays that load on a gated clock per word (the link FIFO, the
  bank queues, the crossbar's first stage, the drain buffer and the
  predictor's output queue) are packed vectors, so that the sign-off rtl
  check and mutant prover read them as registers (design review, RR-7).
- The sign-off configuration bounds power and cell area as goals, and holds
  the outline, pins and pin order to those of release 1.2.
- ``make enable-duty`` holds every gate to its rules on the workload, and
  ``make power-breakdown`` breaks the power of a sign-off run down by group,
  unit and cell class. Both run in ``make signoff``.

1.2 Contents and figures
------------------------

The hand-off views are written by ``make views`` into ``build/tfa/views/``:
the abstract, the timing models of both modes at three corners, the
constraints, the netlist, the parasitics and the GDS. The abstract has the
size, pins and obstructions of release 1.2's, and its antenna figures differ
on 208 pins (run views-02). The figures of the two releases are given in the
following table, from runs signoff-10 and signoff-07.

==============================  ================  ================
Figure                          Release 1.2       Release 2.0
==============================  ================  ================
Setup, func, slow               +1.277 ns         +1.034 ns
Setup, slow, wires x1.30        about +0.87 ns    +0.180 ns
Hold, func, fast                +0.050 ns         +0.027 ns
Hold, shift, fast               +0.027 ns         +0.027 ns
Setup, shift, slow              +7.078 ns         +7.307 ns
DRC, main rules; LVS            0, match          0, match
DRC, extra rules                0 (drc-extra-01)  0 (drc-extra-02)
IR drop                         0.029%            0.023%
Power, workload                 38.3 mW           28.9 mW
Clock network and gates         6.8 mW            4.8 mW
Flip-flops                      17.4 mW           11.1 mW
Cells placed                    49,953            37,236
Cell area                       878,315 um2       783,866 um2
Clock gates                     7                 99
Hold buffers                    271               1,609
Tie cells                       4,296             2,079
``clk_core`` skew, insertion    0.398, 2.276 ns   0.449, 2.309 ns
``clk_ring`` insertion          0.786 ns          0.774 ns
Mutants, own bench              27 of 30          26 of 30
==============================  ================  ================

The integration notes (section 11) give each clock's insertion and the port
figures of the timing models against those of release 1.2.

1.3 Known limitations
---------------------

The limitations of release 1.2 (section 2.3) stand, but for those of the ECO.
Those of release 2.0 are these:

- The design's own bench misses four of the 30 mutants of the sign-off draw,
  which the release bar allows. One is caught by a new bench, two by the
  activity bench alone, which a release does not count, and one is argued
  equivalent with its proof undecided (tests/mutants/README.rst).
- The readout data inputs need up to 0.302 ns more hold at the fast corner
  than in release 1.2, and the ``clk_ring`` pin load is four times that of
  release 1.2 (integration notes, section 11), so the chip's timing must be
  run again with the new views.
- The hold buffers rose from 271 to 1,609. On an earlier layout of the same
  netlist most protected scan links between gated branches, since the chains
  are stitched by location, and the readout inputs into the gated ingest
  slots (run power-04).
- The ``clk_core`` skew of 0.449 ns and the ``clk_ring`` skew of 0.055 ns
  lie 1 and 5 ps inside their targets of the specification, section 10.4.
- The gate-level runs from random starts cannot show a gate shut in reset,
  so the enable duty table on the RTL holds that rule (design review, RR-1).
- The five bench runs of change 1 remain an extra bench, which a release does
  not count, and the 20 mutants of the trigger edge select stand beside the
  draw (``make trigger-mutants``).

2. Release 1.2
==============

Release 1.2, commit 31157f7, adds change 1 (specification, section 13) to the
routed block of release 1.1 by a functional ECO. Register 0x07 ``TRIG_CTRL``
selects the edge of ``angle_trigger`` that closes a view. The placement, the
clock trees and the closure of release 1.1 stand, the pins and the outline
are unchanged, and 16 cells are added in room made by removing 36 decap
cells. Release 1.1 is built from the same commit, unchanged. The release was
signed off by run signoff-07, made from a clean checkout of commit 073826c
with an empty build folder by the same command as release 1.1::

    make clean
    make signoff SIGNOFF_FLAGS=--release

The command rebuilt release 1.1, whose routed DEF equals that of run
signoff-06, and applied the patch of change 1 to a copy of the sources, which
it synthesized and laid out as an ECO on the final database of release 1.1.
Both were signed off side by side, each with every own check, and both gave
SIGNOFF PASS. The sign-off DRC with the PDK's extra rules (``make
eco-drc-extra``) did not finish on the GDS of the ECO at the release. The
PDK's full rule decks found no marker in the region where that GDS differs
from the one of release 1.1 (``make eco-drc-clip``). After the release, run
drc-extra-01 rebuilt the GDS from commit 31157f7 in a build folder of its own,
equal to that of signoff-07 in every byte, and ran ``make eco-drc-extra`` to
its end with nothing else from the sign-off command beside it: PASS drc, 3 of
3 items, with no marker of the maximal rule set. Release 1.2 therefore
passes the extra rules.
The release commit adds to commit 073826c only documents, run records and that
check of the changed region.

The sign-off of releases 1.0 to 1.2 ran against the locked files of their
time, which were the limits files only. The lock now also holds the testbench
with change 1 and the expected test data, so a repeat of their sign-off at
commits 3682309 and 31157f7 needs the lock of their time, and against the
present lock it fails the lock check alone.

2.1 Changes since release 1.1
-----------------------------

- Register 0x07 ``TRIG_CTRL``, bit 0 ``EDGE``, selects the rising (0) or
  falling (1) edge of ``angle_trigger`` that closes a view. It is reset to 0
  by the ring reset only, and ``EDGE`` takes effect when the core copy loads.
  The unmapped addresses are 0x08 to 0x7F.
- After a core reset no edge is judged until the core copy has loaded, at
  most 640 ns after the later of the two releases, or while the core sees the
  ring side in reset (interface, sections 6 and 7).
- The change is a patch of the RTL, testbench, model and constraints in
  ``eco/``, applied to a copy by make, and a netlist patch of the final
  database. The frozen sources still build release 1.1.
- The hand-off views, the sky130 reference netlist and its memory map are
  written again from the ECO layout and the changed RTL.

2.2 Contents and figures
------------------------

The views of release 1.2 are written by ``make views`` into
``build/eco/build/tfa/views/``, in the copy that the ECO builds, and those of
release 1.1 still into ``build/tfa/views/``. The figures of the two releases
are given in the following table, from run signoff-07.

==============================  ===============  ================
Figure                          Release 1.1      Release 1.2
==============================  ===============  ================
Setup, func, slow               +1.277 ns        +1.277 ns
Hold, func, fast                +0.060 ns        +0.050 ns
Hold, shift, fast               +0.027 ns        +0.027 ns
DRC, main rules; LVS            0, match         0, match
DRC, extra rules                0 (signoff-06)   0 (drc-extra-01)
IR drop                         0.029%           0.029%
Power, workload                 38.3 mW          38.3 mW
Cells placed                    49,937           49,953
Decap cells                     196,813          196,777
Cell area                       877,903 um2      878,315 um2
Registers                       7,990            7,994
sky130 reference cells          26,909           26,861
Mutants of the new logic        none             20 of 20 caught
==============================  ===============  ================

2.3 Known limitations
---------------------

The limitations of release 1.1 (section 3.3) stand. Those of change 1 are
these:

- The new bench runs are an extra bench of the ECO's sign-off configuration,
  because the bench holds at most twelve runs. At a release an extra bench
  counts for neither coverage nor the mutant draw, so the 20 mutants of the
  new logic (``make eco-mutants``) stand beside the draw.
- The compare of the routed netlists does not show the read data register
  ``ring_out_data[0]``, which the sign-off equivalence check covers. The cause
  was found after the release. The checker's default search paired registers
  without a name partner by behaviour, which took the new ``trigger_edge``
  for ``k_init[0]`` (both load bit 0 of the write data on the gated ring
  write clock), and it stops at the first failing point and names only what
  its diagnosis finds after it, which left out ``ring_out_data[0]``. The
  compare now pairs by name alone and lists the 20 registers of change 1 on
  the routed netlists of releases 1.1 and 1.2, as on their syntheses.
- The reset pin of ``trigger_armed`` joins a reset net chosen beside its
  neighbour register before placement. Recovery at
  ``u_bank0.clear_address[0]`` lost 172 ps at the slow corner (7.622 ns
  left).
- The disarm bound of 640 ns is asserted by the bench on the RTL only.
- The extra DRC rules of the PDK did not run to their end on the GDS of the
  ECO at the release (run signoff-07). They passed with no marker after it
  (run drc-extra-01), on the same GDS.

3. Release 1.1
==============

Release 1.1, commit e904684, hands the same routed block as release 1.0 to
chip integration, with a corrected fill, an ECO stage that keeps the layout
and clock trees held to written targets. The RTL and the routed database are those of
release 1.0. The release was signed off by run signoff-06, made from a clean
checkout of commit 21c94c2 with an empty build folder by the same command as
release 1.0::

    make clean
    make signoff SIGNOFF_FLAGS=--release

It gave SIGNOFF PASS with every own check passed. The sign-off DRC with the
PDK's extra rules (``make drc-extra``) ran on the same GDS and found no
marker. The release commit adds to commit 21c94c2 only documents and run
records.

3.1 Changes since release 1.0
-----------------------------

- The fill keeps the PDK's fill space between its own boxes. Release 1.0
  broke M2Fil.b, M4Fil.b and M5Fil.b of the extra rules at 20 places, where
  boxes of two fill passes stood 0.035 to 0.405 um apart.
- Metal5 is filled over the SRAMs, whose layout holds no Metal5. Every
  800 um Metal5 window over the L now meets 25%, where six over the macros
  reached 13.7 to 24.95%.
- The GDS is written without time stamps, so two builds of one commit give
  the same file.
- The ECO stage takes out and puts back fill cells only, keeps the decap
  cells, and fails a round without edits that changes the layout. It runs in
  ``make signoff``.
- The clock trees have targets for flip-flop skew, macro advance and
  insertion delay (specification, section 10.4), and the final-layout check
  holds the layout to them.
- The README shows the final layout without fill, and each release is named
  by its commit.

3.2 Contents and figures
------------------------

The hand-off views are those of release 1.0 (section 4.1) but for the GDS,
which grew to 108,017,998 bytes with the Metal5 fill. Timing, power, IR drop,
cell counts and area are those of run signoff-05 to the last digit, since
the routed database did not change. The figures that changed are given in
the following table.

==============================  ===============  ================
Figure                          Release 1.0      Release 1.1
==============================  ===============  ================
DRC, PDK's extra rules          20 markers       0 markers
Metal5 density over the L       35.36%           50.73%
Metal5 windows below 25%        6                0
Fill boxes                      313,602          357,503
``clk_core`` flip-flop skew     not bounded      0.398 ns (0.45)
``clk_core`` macro advance      not bounded      0.278 to 0.495 ns
``clk_core`` insertion delay    not bounded      2.276 ns (2.50)
==============================  ===============  ================

3.3 Known limitations
---------------------

The limitations of release 1.0 (section 4.4) stand, but for the Metal5
windows and the extra rules, which release 1.1 meets. The density deck still
flags the windows that overlap the notch and TopMetal2, which is the chip's.
The clock-tree targets bound the slow corner only. The ECO stage has run
without edits and once as a trial with hold repair, which found no free row
space beyond the fill gaps.

4. Release 1.0
==============

Release 1.0, commit 3682309, hands the tile frame aggregator ``tfa`` to chip
integration as a routed and filled hard macro on IHP SG13G2 at 100 MHz, with
its hand-off views and the sky130 reference netlist. The RTL is the one frozen
at commit b9a6904, with two coder lanes. The release was signed off by run
signoff-05, made from a clean checkout of commit f974cbe with an empty build
folder. Commit 3682309 adds to it only documents and run records, and no
file that the build reads.

The run was one command::

    make clean
    make signoff SIGNOFF_FLAGS=--release

It rebuilt every stage from synthesis to the filled GDS, wrote the hand-off
views (``make views``), passed every own check, and ended with the whole
sign-off run under the release bars: SIGNOFF PASS. The run record gives the
report lines.

4.1 Contents
------------

The views that ``make views`` writes into ``build/tfa/views/`` are given in
the following table, with their sizes in run signoff-05. The integration
notes describe each and its limits.

=================================  ============  ==============================================
File                               Size (bytes)  Content
=================================  ============  ==============================================
``tfa.gds``                        105,208,334   Layout with fill, cell and SRAM layouts merged
``tfa.lef``                        194,093       Abstract, the L obstructed but round the pins
``tfa_slow_1p08V_125C.lib``        1,167,483     Functional timing model, slow corner
``tfa_typ_1p20V_25C.lib``          1,181,672     Functional timing model, typical corner
``tfa_fast_1p32V_m40C.lib``        1,194,870     Functional timing model, fast corner
``tfa_shift_*.lib``                1,198,814 to  Scan shift timing models, three corners
                                   1,225,567
``tfa_func.sdc``                   10,999        Functional constraints, self-contained
``tfa_shift.sdc``                  9,422         Scan shift constraints, self-contained
``tfa.v``                          6,681,067     Final netlist
``tfa_slow.spef`` and two more     61,574,508    Parasitics, slow, typical and fast corners
``pin_order.csv``                  24,271        Placed pin order, checked against the written
``tfa_sky130.v``                   4,515,745     sky130 reference netlist
``tfa_sky130_memory_map.csv``      4,227         sky130 memory map
=================================  ============  ==============================================

The written pin order is ``constraints/pin_order.csv``. None of the views is
kept in the repository, and each is rebuilt from the committed files.

4.2 Sign-off figures
--------------------

The main figures of run signoff-05 are given in the following table against
those of run signoff-04, the previous sign-off.

============================  ===============  ================
Figure                        signoff-04       signoff-05
============================  ===============  ================
Setup slack, func, slow       +1.734 ns        +1.277 ns
Setup slack, func, typical    +3.439 ns        +3.191 ns
Setup slack, func, fast       +4.049 ns        +3.902 ns
Hold slack, func, slow        +0.223 ns        +0.229 ns
Hold slack, func, typical     +0.130 ns        +0.128 ns
Hold slack, func, fast        +0.084 ns        +0.060 ns
Setup slack, shift, slow      +6.440 ns        +7.078 ns
Hold slack, shift, fast       +0.081 ns        +0.027 ns
DRC, main rules               0 markers        0 markers
LVS                           match            match
Static IR drop, worst rail    0.024%           0.029%
Power on the workload         37.9 mW          38.3 mW
Cells synthesized             39,698           39,698
Cell area                     880,459 um2      877,903 um2
Die area                      7,194,731 um2    7,194,731 um2
Activ density over the L      30.2%, no fill   40.2%
Metal1 to Metal5 over the L   9.7 to 25.0%     35.4 to 45.8%
TopMetal1 over the L          11.5%            34.1%
============================  ===============  ================

Run signoff-05 times the cells with the kit's Liberty (revision 0.1.4), which
synthesis and the layout read, where run signoff-04 used the flow platform's
older copy. That change alone cost 0.23 ns of setup slack and 0.03 ns of hold
slack on the layout of run signoff-04. The written pin order, with its longer
readout wires, and the new placement account for the rest.

4.3 Changes since run signoff-04
--------------------------------

- The block carries decap cells and fill on Activ, GatPoly, Metal1 to Metal5
  and TopMetal1, with the L as its boundary (specification, section 9.6).
- Every signal pin is placed from the written pin order, the four readout
  ports in four groups at 5.76 um, and the notch pins end on the outline
  (specification, section 9.4).
- The abstract obstructs Metal1 to TopMetal1 over the whole L but round the
  pins, and a trial in a chip-like die routes to every pin.
- The hand-off constraints are self-contained. The constraints and the timing
  models are compared with sign-off and flat timing, and shift-mode models are
  added.
- The testbench checks that gated clocks stop and SRAMs stay disabled when
  their units are idle, and counts SRAM accesses.
- The reset runs are simulated on the routed netlist with slow and fast
  delays at four clock phases.
- Sign-off reads the kit's standard-cell Liberty.

4.4 Known limitations
---------------------

- Six Metal5 density windows over the macros of the right arm and one over
  the upper arm reach 13.7 to 24.95% against 25%. TopMetal2 holds nothing of
  the block, and its fill is the chip's.
- The fill is in the GDS only, and the parasitics and timing models do not
  see it. With every wire capacitance 30% higher the slow setup slack fell
  by 0.404 ns (run fill-01).
- The kit's extra DRC rules are left out, as the release bars allow at this
  size. One run with them on the release GDS failed on 20 fill boxes of
  Metal2, Metal4 and Metal5 closer than 0.42 um to another shape of their
  layer (M2Fil.b, M4Fil.b, M5Fil.b). The chip's own run of these rules will
  show them until the fill stage is corrected.
- The IR drop of the block was checked with assumed TopMetal2 feed points
  every 100 um.
- Not every input is registered first. Each keeps its budget (specification,
  section 10.3).
- The hand-off constraints give port slacks within 11.1 ps of sign-off's, and
  the timing models lie within 20 ps of flat timing. Arcs of the asynchronous
  inputs and of ``scan_out`` in the functional mode are in the models but
  must not be timed as synchronous.
- The SRAMs are not tested by scan, their BIST ports are tied inside the
  block, and no scan test patterns were generated.
- The worst-case stream bound of 4,096 payload words is derived, not
  simulated, and two mutants are neither caught nor proved equivalent.
- The chip's own IR drop, density and timing checks remain to be run with the
  block in place.
