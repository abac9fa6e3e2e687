.. ----------------------------------------------------------------------------
.. drc-extra-01.rst    Extra DRC rules on the GDS of release 1.2
.. ----------------------------------------------------------------------------

===================================================
drc-extra-01: extra DRC rules on release 1.2's GDS
===================================================

Release 1.2 was signed off in run signoff-07 without the PDK's extra DRC
rules on the GDS of its ECO layout, because their first run was stopped by
the out-of-memory killer beside two sign-off runs and a second had not ended.
This run completes that check. The extra rules pass with no marker on the
whole GDS of release 1.2, so release 1.2 meets every rule deck of the PDK.

1. Build
========

Commit 31157f7 was checked out into a folder of its own with a build folder
of its own, and ``make eco-fill fill THREADS=8 ROUTE_THREADS=8`` rebuilt
release 1.1 and the ECO of change 1 with their fill. The outputs equal those
of run signoff-07 in every byte, as the following MD5 sums show.

===================================  ==========  ===========================
File                                 MD5         Equal to
===================================  ==========  ===========================
Final DEF of release 1.1             bb262220    signoff-06 and signoff-07
Filled GDS of release 1.1            489888fb    signoff-06 and signoff-07
Final DEF of release 1.2 (the ECO)   c4e896ad    signoff-07
Filled GDS of release 1.2            2edc47ba    signoff-07
===================================  ==========  ===========================

A later call of make with the default of four router threads routed release
1.1 again from its stamps, and every MD5 stayed the same.

2. Clip check on the unmodified clip
====================================

``make eco-drc-clip THREADS=8`` ran first, on the clip of the ECO's GDS
around every shape that differs from release 1.1, without any added shape.
It took about 22 minutes::

    box of the differences: (307.535,889.04;997.585,1389.4)
    reports: 1, markers near the clip's edge: 4414
    PASS clip drc: no marker within 25 um of the changed region (307.535,889.04;997.585,1389.4)

The markers near the edge lie in the outer 25 um of the clip, where it cuts
shapes, as in run signoff-07.

3. Extra rules on the whole GDS
===============================

``make eco-drc-extra THREADS=8`` then ran from 05:09 to 07:53, 2 h 44 min,
with no sign-off run and no other DRC job beside it. Synthesis, layout
trials and simulations of other work ran on the other cores. The largest
process held 14.8 GB. The sign-off command ran its DRC with the extra rules
and a patience of 6 on one core::

    PASS  drc          3 of 3 items passed, 9843 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

The decks' own logs give the figures of the following table.

======================================  ==========  =======
Deck                                    Time (s)    Markers
======================================  ==========  =======
Maximal rule set (the extra rules)      7,427       0
Front-end tables                        805         0
Wells (``nwell``, ``nbulay``)           423         0
Main tables                             876         0
======================================  ==========  =======

The maximal rule set reported "Number of DRC errors for maximum rule set:
0". Release 1.2 therefore passes the extra rules, like release 1.1 in run
signoff-06, and the item that stood open at its release is closed. The
density rules were not run here, and their flags are those given for release
1.2 in run signoff-07.
