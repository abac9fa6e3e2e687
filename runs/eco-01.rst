.. ----------------------------------------------------------------------------
.. eco-01.rst    ECO round without edits on the release layout
.. ----------------------------------------------------------------------------

=================================================
eco-01: ECO round without edits, release layout
=================================================

The ECO stage had never run. It called ``remove_fillers``, which takes out
the decap cells with the fill cells (both are CORE SPACER cells in the kit's
LEF), and then placed plain fill only, so an ECO layout would have lost the
196,813 decap cells that the route stage places ahead of detailed routing.
Its timing repair also always made edits, so the stage could not be run to
show that it keeps a layout.

The stage now takes out the ``sg13g2_fill_*`` cells alone, by master, and
locks every placed cell through the edits and their legalization, so that
only new and resized cells move. The edits come from the script that
``ECO_SCRIPT`` names (``flow/eco_repair.tcl`` holds the former timing repair),
inside an incremental global route. Nets whose pins changed or moved are
routed again, and the router runs only when there are such nets. Every
removed fill cell comes back under its name and in its place wherever no new
or moved cell stands, and plain fill closes the remaining gaps. The stage then
checks the whole layout with the router's rules, extracts it as the finish
stage does and compares it with the final database that it read: cells with
master, place, orientation, status and source, nets with their pins, router
markers and antenna violations, and the WNS and TNS of every path group in
both modes at both corners, for setup and hold, within 1 ps. The final
database is timed in the same session on the parasitics that the finish stage
extracted from it. Without a script any difference fails the stage, and with
one the differences are reported (commit c2ee6bc). A rule check whose report
and stored markers disagree, or a timer that reports no path group, stops
the stage as a failure.

Build and run
=============

The layout was built in an own build folder with ``make fill THREADS=4``
from commit 3682309, at which the main branch stands, with detailed routing
on 4 threads. The build reads no file that differs from commit f974cbe of run
signoff-05. Its final DEF, netlist and parasitics are byte for byte those of
another build of the main branch, and its final report gives the cell count and
area of signoff-05. The build took 13.1 minutes, of which 3.6 from synthesis
to the final database and 9.5 for the fill of the GDS.

``make eco THREADS=4`` then ran the stage with no ECO script, from the tree
of commit f1e2f60. It took 22 s and gave::

    cells added or resized                               0
    nets rerouted                                        0
    fill cells restored                              65091
    router markers                                       0
    antenna violations                                   0
    differences from the final database: 0 (tolerance 1.0 ps on slack)
    PASS eco: equal to the final database

The final database and the ECO database are compared in the following
table. Timing is the stage's own, from the layout tool's timer with the
constraints of both modes on the finish stage's parasitics, not the sign-off
command's, and gives the worst path group of each scene.

==========================  ================  ================
Figure                      6_final.odb       7_eco.odb
==========================  ================  ================
Logic cells                 49,937            49,937
Decap cells                 196,813           196,813
Fill cells                  65,091            65,091
Macros                      10                10
Nets                        50,865            50,865
Router markers              0                 0
Antenna violations          0                 0
Setup, func, slow           +1.2278 ns        +1.2278 ns
Setup, func, fast           +3.8790 ns        +3.8790 ns
Hold, func, slow            +0.2217 ns        +0.2217 ns
Hold, func, fast            +0.0491 ns        +0.0491 ns
Setup, shift, slow          +7.0562 ns        +7.0562 ns
Setup, shift, fast          +8.9560 ns        +8.9560 ns
Hold, shift, slow           +0.2744 ns        +0.2744 ns
Hold, shift, fast           +0.0790 ns        +0.0790 ns
TNS, every group and scene  0                 0
==========================  ================  ================

Beyond the compare, ``7_eco.def`` and ``6_final.def`` are the same file
byte for byte, wires included, as are the two netlists and the slow and fast
SPEF files.

Fault of the compare
====================

``make eco-fault`` runs the stage as a round without edits, but with a script
that removes ``DECAP_0`` (``sg13g2_decap_8``), raises the core clock's setup
uncertainty from 300 to 305 ps and puts a Metal2 obstruction over a logic
cell. The stage failed, as the target expects, in 26 s::

    differences from the final database: 11 (tolerance 1.0 ps on slack)
      instance DECAP_0 sg13g2_decap_8 removed
      net VDD: 1 pins gone (DECAP_0/VDD), 4 new (ECO_FILL_1_2/VDD ECO_FILL_1_4/VDD ECO_FILL_1_6/VDD)
      net VSS: 1 pins gone (DECAP_0/VSS), 4 new (ECO_FILL_1_2/VSS ECO_FILL_1_4/VSS ECO_FILL_1_6/VSS)
      timing asynchronous func_slow setup: WNS 2.2851 ns, was 2.2901, TNS 0.0000 ns, was 0.0000
      timing clk_core func_slow setup: WNS 1.2228 ns, was 1.2278, TNS 0.0000 ns, was 0.0000
      ...
    FAIL eco: 3 router markers, 11 differences from the final database

The three markers are shorts between the obstruction and the wires of
``u_drain.count[0]`` to ``[2]``. Four fill cells took the place of the decap
cell.

Round with edits
================

``make eco ECO_SCRIPT=flow/eco_repair.tcl`` was run once to try the stage
with edits (37 s). The repair found no setup miss and 14 hold endpoints under
its 0.1 ns margin, inserted 29 hold buffers and then stopped::

    [WARNING RSZ-9913] No room was found in the rows for more hold cells.

The router rerouted 83 nets and left no marker and no antenna violation, and
64 fill cells gave way to the new buffers. No placed cell moved and every
decap cell stayed. The stage reported 160 differences and passed. The one
slack that moved by more than 1 ps was the core clock's hold in shift mode at
the slow corner (+0.2744 to +0.2778 ns), and the worst fast hold slack stayed
at +0.0491 ns. With the placed cells locked, a repair finds room only in the
fill gaps, since the decap cells take the rest of the free row space. ``make eco`` without a script was run again afterwards, so
the build folder holds the round without edits.

Not run or open
===============

- The sign-off command was not run on the ECO database. Its DEF equals that
  of the final database, rebuilt from the files of run signoff-05, which
  signed that layout off. The stage writes no GDS.
- The compare reads cells, nets, markers and slacks, not wires. A round that
  moves a wire without a marker or a slack change of 1 ps passes it; here
  the identical DEF shows that no wire moved.
- The trial with edits was not signed off, and ``ECO_SPEF_DIR`` (sign-off
  parasitics for the edits) was not tried.
- An ECO that needs more room than the fill gaps offers must take out decap
  cells beside its new cells in its own script.
- ``make eco`` and ``make eco-fault`` are not among the own checks of
  ``make signoff`` or CI.
