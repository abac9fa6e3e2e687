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
finish in the time left one after the other. The machine's used memory peaked
at 33.3 GB of 47 GB, the maximal rule set at 11.8 by the last reading GB.

2. Result
=========

The decks' own reports give the following, as read at 17:57.

======================================  ==============  =======
Deck                                    Ended           Markers
======================================  ==============  =======
Wells                                   15:34           0
Front-end tables                        15:49           0
Main tables                             16:05           0
Maximal rule set (the extra rules)      not yet         \-
======================================  ==============  =======

The maximal rule set had run for 2 h 32 min and not ended, against 2 h 4 min
on the GDS of release 1.2 in run drc-extra-01, which had the machine nearly
to itself. The result of the extra rules on release 2.0 therefore stays
open.
