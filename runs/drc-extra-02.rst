.. ----------------------------------------------------------------------------
.. drc-extra-02.rst    Extra DRC rules on the GDS of release 2.0
.. ----------------------------------------------------------------------------

==================================================
drc-extra-02: extra DRC rules on release 2.0's GDS
==================================================

The release bars leave the PDK's extra DRC rules out at this size, so
``make drc-extra`` runs them on their own. This run checks the filled GDS of
release 2.0 (MD5 5b68dfe4...), which the build of the record, run signoff-09
and run signoff-10 all wrote in the same bytes.

1. Run
======

The run used the build of the record at commit cde69ce, updated to commit
d992e7e without a rebuild of the GDS::

    choom -n 1000 -- nice -n 10 /usr/bin/time -v make -o build/tfa/fill/tfa.gds DRC_EXTRA_CORES=2 drc-extra

It started at 15:16, on two cores and at a low priority, with its processes
marked as the first that the out-of-memory killer takes. Against the rule of
this target it did not have the machine to itself. The release runs
signoff-09 and signoff-10 ran beside it on up to ten cores, because the
maximal rule set alone takes about two hours and the two could not both
finish in the time left one after the other.

2. Result
=========

The run ended at 18:14 after 2 h 57 min, with exit 0::

    PASS  drc          3 of 3 items passed, 10609 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

The decks' own logs give the figures of the following table.

======================================  ==========  =======
Deck                                    Time (s)    Markers
======================================  ==========  =======
Maximal rule set (the extra rules)      10,099      0
Front-end tables                        929         0
Wells (``nwell``, ``nbulay``)           528         0
Main tables                             947         0
======================================  ==========  =======

The maximal rule set reported "Number of DRC errors for maximum rule set:
0". Its process held 13.7 GB at most, and the machine's used memory peaked at
33.3 GB of 47 GB. Release 2.0 therefore passes the extra rules. The density
rules were not run on this GDS.
