.. ----------------------------------------------------------------------------
.. README.rst    Table of the layout and sign-off runs of the tfa block
.. ----------------------------------------------------------------------------

====
Runs
====

Every run that decided something has a record in this folder. The table
gives the figures of each run. Timing is setup at the slow corner (1.08 V,
125 C) with 5% derate and the constraints' uncertainties; before the clock
tree the clocks are ideal and wires are estimated from placement. Area is the
standard-cell area over the L-shaped core, with the macros counted in the
utilization.

================  =======  ==========  ================  ==========  =========  ========  =====  ====================
Run               Commit   Stage       WNS clk_core      TNS         Hold       Overflow  DRC    Area, utilization
================  =======  ==========  ================  ==========  =========  ========  =====  ====================
synth-01          6925a5f  synthesis   -0.64 ns (est.)   n/a         n/a        n/a       n/a    40,139 cells
place-01          39c916d  placement   +0.36 ns          0           -0.38 ns   n/a       n/a    862,947 um2, 51.7%
mutants-01        39c916d  RTL         n/a               n/a         n/a        n/a       n/a    24 of 30, 16 of 20
mutants-02        857dd70  RTL         n/a               n/a         n/a        n/a       n/a    27 of 30, 18 of 20
signoff-01        56f0d0b  sign-off    +1.671 ns         0           +0.051 ns  0         0      879,710 um2, 52.0%
signoff-02        cbdb971  sign-off    +1.553 ns         0           +0.076 ns  0         0      882,210 um2, 52.1%
mutants-03        b9a6904  RTL         n/a               n/a         n/a        n/a       n/a    27 of 30, 17 of 20
signoff-03        b9a6904  sign-off    +1.734 ns         0           +0.084 ns  0         0      880,459 um2, 52.2%
signoff-04        43e335f  sign-off    +1.734 ns         0           +0.084 ns  0         0      880,459 um2, 52.2%
mutants-04        8caf305  RTL         n/a               n/a         n/a        n/a       n/a    28 of 30, 18 of 20
ports-01          f060c1e  timing      +1.734 ns         0           +0.084 ns  n/a       n/a    n/a
sky130-01         0fe5ba9  sky130      n/a               n/a         n/a        n/a       n/a    26,909 cells
pins-01           eb80094  final       +1.627 ns         0           +0.056 ns  0         0      877,957 um2, 52.2%
fill-01           7b34479  fill        +1.733 ns         0           +0.082 ns  0         0      880,416 um2, 52.2%
signoff-05        f974cbe  sign-off    +1.277 ns         0           +0.027 ns  0         0      877,903 um2, 52.2%
eco-01            f1e2f60  ECO         +1.228 ns (flow)  0           +0.049 ns  n/a       0      877,903 um2, 52.2%
clocks-01         63c100c  final       n/a               n/a         n/a        n/a       n/a    877,903 um2, 52.2%
signoff-06        21c94c2  sign-off    +1.277 ns         0           +0.027 ns  0         0      877,903 um2, 52.2%
eco-change1-01    073826c  ECO         +1.277 ns         0           +0.027 ns  0         0      878,315 um2, 52.2%
signoff-07        073826c  sign-off    +1.277 ns         0           +0.027 ns  0         0      878,315 um2, 52.2%
power-01          50f662b  power       n/a               n/a         n/a        n/a       n/a    878,315 um2, 52.2%
repair-01         112127c  final       +1.161 ns         0           +0.035 ns  0         0      861,539 um2, 51.8%
power-02          c7689d1  final       +1.478 ns         0           +0.047 ns  n/a       n/a    810,329 um2, 51.0%
drc-extra-01      31157f7  DRC         n/a               n/a         n/a        n/a       0      878,315 um2, 52.2%
power-03          74cd986  final       +1.112 ns         0           +0.044 ns  n/a       n/a    791,990 um2, 50.7%
power-04          8bb8265  final       +1.158 ns         0           +0.042 ns  n/a       n/a    775,172 um2, 50.4%
signoff-08        4419a8a  sign-off    +1.158 ns         0           +0.042 ns  0         0      775,172 um2, 50.4%
signoff-09        44bc3f2  sign-off    +1.034 ns         0           +0.027 ns  0         0      783,866 um2, 50.6%
views-02          44bc3f2  views       n/a               n/a         n/a        n/a       n/a    783,866 um2, 50.6%
signoff-10        d992e7e  sign-off    +1.034 ns         0           +0.027 ns  0         0      783,866 um2, 50.6%
drc-extra-02      d992e7e  DRC         n/a               n/a         n/a        n/a       0      783,866 um2, 50.6%
lanes-01          b799358  RTL         n/a               n/a         n/a        n/a       n/a    8 of 8 runs pass
================  =======  ==========  ================  ==========  =========  ========  =====  ====================

Hold before the clock tree is ideal-clock hold at the line-buffer address
pins, left to the clock-tree stage. From the routed runs on, hold is the
sign-off command's at the fast corner, overflow counts global-route edges
short of tracks, and DRC counts the router's and the kit deck's markers,
for run signoff-06 with the kit's extra rules too. runs/signoff.csv holds
under the name tfa the figures of release 2.0, recorded by ``make
signoff-record`` on a build of commit cde69ce, whose layout equals that of
runs signoff-09 and signoff-10, and under tfa-eco those of release 1.2's
ECO. Before release 2.0 it held the
figures recorded on the layout of run signoff-05, after the fill, the
written pin order and the change to the kit's Liberty (signoff-04 had
recorded them after the RTL change of design review items DR-12 and DR-13),
and run signoff-06, with the same routed database, compared its figures with
them. Run eco-01 gives the ECO stage's own timing of the
layout tool, hold at the fast corner, and the router's markers. Run
clocks-01 measured the clock trees of the final layout and gives no timing
of its own. Runs abstract-trial-01 and abstract-trial-02 check the hand-off
abstract, not the block, and have no row. Run views-01 compares the hand-off
views of release 2.0 with those of release 1.2 and has no row either. Run
signoff-07 signed off release 1.1 and the ECO of change 1 side by side; its row gives the ECO, and release
1.1 kept the figures of signoff-06. Run eco-change1-01 is the ECO stage of
that run, with the sign-off timing of its layout. runs/signoff.csv holds the
ECO's figures under the name tfa-eco, recorded on the same ECO layout. Run
power-01 breaks down the power and cells of the ECO layout of signoff-07 and
gives no timing of its own. Run repair-01 gives sign-off's slack and
electrical groups on the final layout of the layout repair by class, built
from release 1.2's function without the register-group clock gates; its DRC
column is the router's markers alone. Run power-02 is the first layout of the
gated netlist of release 2.0, judged by the sign-off command's slack, clocks,
electrical, power, placement and frozen checks only; it was not routed
through fill and DRC. Run drc-extra-01 ran the PDK's extra DRC rules on the
GDS of release 1.2, rebuilt from commit 31157f7, and its DRC column counts
every deck of the sign-off command's DRC with them. Runs power-03 and
power-04 are judged like power-02; their power is 29.428 and 28.763 mW.
Run signoff-08 judged the layout of power-04 with the release bars and
ended in SIGNOFF FAIL on the mutants of the design's own bench and on the rtl
check. Run signoff-09 is the release run of the layout with packed word
arrays, whose sign-off run ended in SIGNOFF PASS while one own check failed, and
run signoff-10 repeats it from a clean checkout after the fix of that check.
Run views-02 compares the hand-off views of that layout with those of
release 1.2, and run drc-extra-02 ran the PDK's extra DRC rules on its GDS.
Run lanes-01 ran the bench at 2, 3, 4 and 6 lanes with the lane check that
judges each run by its verdict line, on the RTL of release 2.0, and shows its
fault target failing against the check as it was.
