.. ----------------------------------------------------------------------------
.. lanes-01.rst    The bench at 2, 3, 4 and 6 coder lanes, judged by its verdict
.. ----------------------------------------------------------------------------

=================================================================
lanes-01: the bench at 2, 3, 4 and 6 lanes, judged by its verdict
=================================================================

The RTL accepts 2 to 6 coder lanes, and ``make lanes`` runs the bench's
``packer`` and ``beats`` runs on copies of the top whose ``LANES`` default is
2, 3, 4 and 6. Up to commit 1dfa86a the target judged each run by the
simulator's exit status alone. The bench ends a failing run by printing
``BENCH FAIL`` and calling ``$finish``, on which the simulator exits 0, so the
target passed whatever the bench found. No lane check since the target was
written (commit 92fd471), in CI or in a release run, could fail, and LANES
3, 4 and 6 were not checked.

1. The fault, before and after the mend
=======================================

``make lanes-fault`` copies the sources, writes the framer's trailer CRC
without its final inversion (``~crc_value`` becomes ``crc_value``), runs
``make lanes LANES_TESTED=3`` on the copy, and passes only when that fails
with ``BENCH FAIL`` in both runs.

At commit 1dfa86a, with the lane check as it was, the fault target failed,
because the check passed a copy on which both runs failed::

    LANES 3 packer: BENCH FAIL
    LANES 3 beats: BENCH FAIL
    the lane check missed a trailer CRC without its inversion

At commit b799358 the check passes a run only on its ``BENCH PASS`` line,
runs every lane count and run whatever the verdicts before it, and names the
first error of each failed run. The fault target passed, in 3 s::

    FAIL LANES 3 packer: ERROR   39101.3 ns [packer] view 0 trailer: CRC 518a6c35, recomputed ae7593ca
    FAIL LANES 3 beats: ERROR   39766.9 ns [beats] view 0 trailer: CRC f21c75fc, recomputed 0de38a03

2. The mended check at four lane counts
=======================================

``make lanes`` in a clean clone of commit b799358, 15 s, exit 0. The RTL is
that of release 2.0 (commit 7da4648); only the Makefile and documents
changed since. The end time is that of the bench's last note, in simulated
time.

======  ======  =======  ========  =============  =============  ============  ==========
Lanes   Run     Verdict  Frames    Payload words  Beats          End, ns       Errors
======  ======  =======  ========  =============  =============  ============  ==========
2       packer  PASS     3         1,530          489            137,610.1     0
2       beats   PASS     7         2,921          1,962          320,816.5     0
3       packer  PASS     3         1,530          489            98,096.5      0
3       beats   PASS     7         2,921          1,962          225,840.5     0
4       packer  PASS     3         1,530          489            79,421.3      0
4       beats   PASS     7         2,921          1,962          181,565.3     0
6       packer  PASS     3         1,530          489            79,421.3      0
6       beats   PASS     7         2,921          1,962          181,565.3     0
======  ======  =======  ========  =============  =============  ============  ==========

The frames and words are the same at every count, since the case files fix
the stream. The runs end sooner with more lanes, and 6 lanes end with 4,
because the gearbox hands the lanes at most four counts a cycle
(specification, section 4.3).

3. The other targets that simulate
==================================

Each target of the Makefile that runs a simulation was read for the same
reliance on the exit status:

- ``make bench`` ran the simulator alone; it now keeps the log in
  ``build/sim/`` and fails without ``BENCH PASS``. On a copy with the same
  CRC fault, ``make bench TEST=packer`` failed (exit 2), and it passed on the
  unchanged copy.
- The scan shift of the placed and of the routed netlist and the X check end
  a failing run with ``$error``, on which the simulator exits 1, so they
  could fail. Their last step looked for any line with ``SCAN SHIFT`` or
  ``XCHECK``, which their FAIL lines also hold; it now looks for the PASS
  line, of each netlist for the X check.
- ``make bench-all``, the timed reset runs, the stream compares, the mutant
  runs, the survivor bench and the enable-duty table already judged the
  ``BENCH PASS`` line. The duty table's script was run once on a copy of the
  workload's log with ``BENCH PASS`` changed to ``BENCH FAIL`` and exited 1
  ("the run did not pass").

4. Not done
===========

No layout was built for this run: the RTL, constraints and layout are those
of release 2.0. The release run signoff-10 is not repeated, and its lane
check could not fail; this run stands in for it on the same RTL. The routed
scan shift with its new PASS line, ``make scan-shift-final THREADS=4`` from
an empty build folder at commit 7d69eed, rebuilt the layout of release 2.0
(final DEF MD5 daf4a87d..., as in run signoff-10) and passed: "SCAN SHIFT
PASS: 23222 output and 7994 position checks over 8 chains", with no timing
check violation.

5. CI
=====

``.ci/run`` in a clean clone of commit b799358 with an empty ``HOME``: 22 of
22 steps passed in 4 min 2 s, among them ``lanes``, ``lanes-fault``, the
placed scan shift and the X check with their PASS lines.
