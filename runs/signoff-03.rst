.. ----------------------------------------------------------------------------
.. signoff-03.rst    Whole sign-off run after the review fixes, failed
.. ----------------------------------------------------------------------------

==============================================
signoff-03: after the review fixes, two fails
==============================================

The RTL changed for design review items DR-12 (every beat adds) and DR-13
(flush handshakes in place of the cross-domain resets). The build folder was
emptied and ``make signoff`` rebuilt every stage from the RTL, ran the own
checks and then the whole sign-off command, on the layout inputs of commit
b9a6904 (detailed routing on 4 threads). The layout took about 8 minutes and
the sign-off run 45 minutes on 10 cores.

.. image:: signoff-03.png

The verdict was::

    SIGNOFF FAIL tfa (not signed off): 28 passed; failed: ir, record;
    not applicable: frozen, rebuilt, levels, faults

The two failures and their causes were as follows.

- ``ir``: ``power.sources: ['TopMetal1', 1607.68, 1700.0] lies on no wire of
  VSS``. The die follows the synthesized cell area, so the new RTL moved the
  grid by one VSS strap, and the feed points written from the layout of run
  signoff-02 no longer met it. ``make signoff`` now writes
  signoff/tfa_power.toml from the final layout ahead of the run. With the new
  file, ``signoff run --only ir`` passed on the same layout.
- ``record``: wire length 3.568 m against 3.427 m recorded (+4.1%, bar 2%),
  58 timing exceptions against 60 and 522 excepted endpoints against 508. The
  recorded figures are those of run signoff-02, before the RTL change. The
  flush handshakes replaced the reset-coupling constraints of the link FIFO,
  which explains the exception counts. The next run writes a new record.

Every other check passed. The slack of each mode and corner is given in the
following table.

=====  ======================  ===========  ==========
Mode   Corner                  Setup        Hold
=====  ======================  ===========  ==========
func   slow, 1.08 V, 125 C     +1.734 ns    +0.223 ns
func   typical, 1.20 V, 25 C   +3.439 ns    +0.130 ns
func   fast, 1.32 V, -40 C     +4.049 ns    +0.084 ns
shift  slow, 1.08 V, 125 C     +6.440 ns    +0.305 ns
shift  typical, 1.20 V, 25 C   +7.996 ns    +0.159 ns
shift  fast, 1.32 V, -40 C     +8.792 ns    +0.081 ns
=====  ======================  ===========  ==========

The own checks, run by ``make signoff`` ahead of the command, all passed:
floorplan check on the placed and the final layout, scan shift on the placed
netlist and with slow-corner delays on the routed one (no setup or hold
violation), the X check, the reset-domain check on the synthesized and the
routed netlist, the sky130 stream compare (7,107 identical words in four
views), the bench at 2, 3, 4 and 6 lanes, and the sky130 size check, each
fault test failing as it must.

The kit's density rules were run apart from the command on this run's GDS,
with the kit's ``run_drc.py --density_only`` on two threads (39 minutes, now
the target ``make density``). They fail, because the block carries no
metal or active fill: Activ 25.4% (minimum 35%), Metal1 to Metal5 21.0, 15.4,
18.0, 17.1 and 8.2% (minimum 35%), TopMetal1 9.6% (minimum 25%), TopMetal2 0%.
