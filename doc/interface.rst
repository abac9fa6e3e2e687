========================
Whitewater-TFA interface
========================

1. Ports
========

The block ``tfa`` has the ports given in the following table. All outputs are
driven by registers. The readout valid and bank bits, ``link_ready`` and the
ring inputs pass some logic before their first register, and the other inputs
reach it directly or through a load multiplexer (section 2). The edge is the
side of the L-shaped outline on which the pin is placed.

==============================  ===  =====  ============  ======  =================================================
Port                            Dir  Width  Clock         Edge    Function
==============================  ===  =====  ============  ======  =================================================
``clk_core``                    in   1      none          notch   Core clock, 100 MHz
``rst_core_n``                  in   1      asynchronous  notch   Core reset, active low
``ro0_valid`` to ``ro3_valid``  in   1      ``clk_core``  bottom  Beat valid
``ro0_ready`` to ``ro3_ready``  out  1      ``clk_core``  bottom  Beat ready
``ro0_data`` to ``ro3_data``    in   64     ``clk_core``  bottom  Beat (the specification, section 2.1)
``clk_link``                    in   1      none          notch   Link word clock, 78.125 MHz
``rst_link_n``                  in   1      asynchronous  notch   Link reset, active low
``link_valid``                  out  1      ``clk_link``  notch   Word valid
``link_first``                  out  1      ``clk_link``  notch   Header word
``link_last``                   out  1      ``clk_link``  notch   Trailer word
``link_data``                   out  64     ``clk_link``  notch   Stream word
``link_ready``                  in   1      ``clk_link``  notch   Serializer ready
``clk_ring``                    in   1      none          left    Ring clock, 25 MHz
``rst_ring_n``                  in   1      asynchronous  left    Ring reset, active low
``ring_in_data``                in   8      ``clk_ring``  left    Ring byte in
``ring_in_frame``               in   1      ``clk_ring``  left    Frame bit in
``ring_out_data``               out  8      ``clk_ring``  left    Ring byte out
``ring_out_frame``              out  1      ``clk_ring``  left    Frame bit out
``angle_trigger``               in   1      asynchronous  left    Gantry angle trigger, selected edge closes the view
``scan_en``                     in   1      none          left    Scan shift enable, 0 in ``func``
``test_mode``                   in   1      none          left    Test mode, 0 in ``func``
``scan_in``                     in   8      chain clock   left    Scan chain inputs (section 6)
``scan_out``                    out  8      chain clock   left    Scan chain outputs (section 6)
==============================  ===  =====  ============  ======  =================================================

The parameter ``LANES`` (2, accepted from 2 to 6) changes neither the ports nor
the stream.

2. Port timing
==============

The external delays of the synchronous ports are given in the following table.
They count from the mean clock arrival at the port registers, and the minimum
delay is 0 throughout. All inputs, clock inputs included, are taken as driven
by an ``sg13g2_buf_4``, and all outputs drive 20 fF.

==========  =========  ============  =======  ===========  ============
Ports       Mode       Clock         Period   Input delay  Output delay
==========  =========  ============  =======  ===========  ============
``ro*``     ``func``   ``clk_core``  10.0 ns  4.5 ns       4.5 ns
``link_*``  ``func``   ``clk_link``  12.8 ns  4.5 ns       4.5 ns
``ring_*``  ``func``   ``clk_ring``  40.0 ns  20.0 ns      20.0 ns
Every port  ``shift``  chain clock   40.0 ns  20.0 ns      20.0 ns
==========  =========  ============  =======  ===========  ============

Inputs are sampled at the rising edge of their clock, and outputs change after
it. ``angle_trigger`` and the three resets are asynchronous and have no delay
budget. ``scan_en`` and ``test_mode`` are constant in each mode.

The first register behind each input and the logic before it are given in the
following table, with the worst slack of each group in ``func`` on the final
layout of run signoff-05 (setup at the slow corner, hold at the fast one). The specification,
section 10.3, gives the paths.

=====================  ==================================  =========================================  ==========  =========
Inputs                 First register                      Logic before it                            Setup       Hold
=====================  ==================================  =========================================  ==========  =========
``roN_valid``          Ingest slot valid and ready, slot   AND with ready, slot select, slot write    +1.959 ns   +0.204 ns
                       loads, crossbar age matrix          enables
``roN_data[49:48]``    Ingest slot bank, age matrix        Load multiplexer, bank compare with the    +2.190 ns   +0.145 ns
                                                           other slots (age compare)
``roN_data[58:50]``    Ingest slot address                 Load multiplexer                           +3.587 ns   +0.166 ns
``roN_data[47:0]``     Ingest slot counts                  Load multiplexer                           +3.040 ns   +0.120 ns
``roN_data[63:59]``    None                                Not connected
``link_ready``         Link outputs, FIFO read pointer     Load enable of the output stage            +3.222 ns   +0.268 ns
``ring_in_frame``      Ring outputs, packet decode         Packet decode, byte select                 +16.319 ns  +0.128 ns
``ring_in_data``       Ring outputs, packet decode         Hop-count decrement, zero compare, byte    +15.716 ns  +0.254 ns
                                                           select
``angle_trigger``      Synchronizer                        None                                       +9.251 ns   None
``rst_core_n``         Reset synchronizer                  None                                       +8.586 ns   None
``rst_link_n``         Reset synchronizer                  None                                       +9.059 ns   None
``rst_ring_n``         Reset synchronizer                  None                                       +9.469 ns   None
``scan_in``            First flop of each chain            None, timed in ``shift``                   +17.433 ns  +0.027 ns
=====================  ==================================  =========================================  ==========  =========

The setup slack of ``angle_trigger`` and the resets is against a bound of 10 ns
to their synchronizers, and they have no hold check.

3. Readout ports
================

A beat is transferred at a rising ``clk_core`` edge at which ``roN_valid`` and
``roN_ready`` are both 1. ``roN_ready`` comes from a register. ``roN_valid``
and ``roN_data`` may change in any cycle, and only the accepted beat counts.
The beat's fields are given in the specification, section 2.1. Any port may
carry any pixel, in any order.

A port may offer a beat every cycle. Ready stays high for the sustained
pattern, in which each port offers a beat every second cycle (the
specification, section 11.1), and may fall at higher rates. Otherwise ready
falls only for a close, for the clear after a core reset and during the core
reset.

A close divides the beats between views at the ports. Beats accepted before
ready falls for a close belong to the closing view, and beats accepted after
ready rises again belong to the next. Ready is 0 from the fourth rising
``clk_core`` edge after the trigger edge that closes the view, through the two
synchronizer stages, the edge detector and the ready register. A trigger edge
within the setup and hold window of a clock edge may move this by one edge
either way.

4. Link port
============

4.1 Transfer
------------

A word is transferred at a rising ``clk_link`` edge at which ``link_valid`` and
``link_ready`` are both 1. ``link_valid``, ``link_data``, ``link_first`` and
``link_last`` come from registers, and ``link_ready`` acts on them in the same
cycle. While ``link_ready`` is 0 the outputs hold, and a new word loads at an
edge where ``link_valid`` is 0 or ``link_ready`` is 1. ``link_ready`` may
change at any edge, also at consecutive edges, without a word being lost or
repeated.

4.2 Frames
----------

Each closed view is sent as one frame of the words given in the following
table. The fields of the header and trailer and the CRC are defined in the
specification, sections 4.5 and 4.6.

================  ==============  =============  ================================================================
Word              ``link_first``  ``link_last``  Content
================  ==============  =============  ================================================================
Header            1               0              0xA5, module identifier, view number, flags, initial Golomb-Rice
                                                 parameter
Payload 1 to *P*  0               0              Codes in count order, earliest bit in bit 63, last word padded
                                                 with zeros
Trailer           0               1              *P* in bits 63:32, CRC-32 in bits 31:0
================  ==============  =============  ================================================================

*P* is at least 128 and at most 4,096. Frames are sent in the order of their
views, and the view number rises by one from frame to frame (modulo 65,536). It
restarts at 0 after a core reset, and a link reset can drop frames (section 7).
``link_valid`` can fall between the words of a frame when the coder produces
fewer bits than the link takes, but not while the pipeline fills, because the
header waits for the first payload word. With two coder lanes a view takes at
least 4,096 core cycles to code, so a frame of fewer than about 3,200 payload
words has gaps, the largest stream of the workload among them. Frames may
follow each other without a gap.

5. Ring port
============

5.1 Packets
-----------

Bytes move on ``ring_in_data`` and ``ring_in_frame`` at rising ``clk_ring``
edges, one a cycle, and the block forwards each byte on ``ring_out_data`` and
``ring_out_frame`` one cycle later. The packet format is defined in the
specification, section 6.1. What leaves the block for each byte that enters it
is given in the following table.

==============================  ===============================================
Byte in                         Byte out, one cycle later
==============================  ===============================================
Byte 0, frame 1, hop count *H*  *H* − 1 mod 256, frame 1
Byte 1, frame 0                 Unchanged
Byte 2 of a write with *H* = 0  Unchanged, and stored in the addressed register
Byte 2 of a read with *H* = 0   The value of the addressed register, frame 0
Any other byte                  Unchanged
==============================  ===============================================

A byte with frame 1 always starts a new packet. As an example, a read of ``ID``
addressed to this block enters and leaves as given in the following table.

=====  =================  =============
Cycle  Input              Output
=====  =================  =============
1      0x00, frame 1      Previous byte
2      0x00, frame 0      0xFF, frame 1
3      Any data, frame 0  0x00, frame 0
4      Next byte          0x7A, frame 0
=====  =================  =============

5.2 Registers
-------------

The registers are 8 bits wide and given in the following table. Unmapped
addresses (0x08 to 0x7F, and 0x07 in release 1.1) read 0 and ignore writes,
and writes to read-only registers are ignored.

=======  =============  ======  =====  ==============================================================
Address  Name           Access  Reset  Function
=======  =============  ======  =====  ==============================================================
0x00     ``ID``         RO      0x7A   Block identifier
0x01     ``MODULE_ID``  RW      0x00   Module identifier in the view header
0x02     ``K_INIT``     RW      0x02   Bits 4:0 initial Golomb-Rice parameter (above 16 taken as 16),
                                       bits 7:5 read 0
0x03     ``VIEWS``      RO      0x00   Views closed, modulo 256
0x04     ``LATE``       RO      0x00   Late closes, saturating at 255
0x05     ``LOST``       RO      0x00   Lost triggers, saturating at 255
0x06     ``SCRATCH``    RW      0x00   No function
0x07     ``TRIG_CTRL``  RW      0x00   Bit 0 ``EDGE``, the trigger edge that closes a view (0 rising,
                                       1 falling), bits 7:1 read 0. From release 1.2 on
=======  =============  ======  =====  ==============================================================

``MODULE_ID``, ``K_INIT``, ``SCRATCH`` and ``TRIG_CTRL`` are reset by the ring
reset only. ``MODULE_ID`` and ``K_INIT`` take effect at the next close, and
``EDGE`` when the core copy loads, a few cycles of each clock after the write
(section 8). ``VIEWS``, ``LATE`` and ``LOST`` read snapshots of counters in
the core, which the core reset clears. Outside a reset and its flush, a read
returns a value that the counter held at most 400 ns (ten ring cycles)
earlier. After a ring reset they read 0 until the first snapshot arrives, a
few ring cycles after the release.

6. Trigger and test ports
=========================

The edge of ``angle_trigger`` that ``EDGE`` selects closes the view in
accumulation, as the specification, sections 3 and 13, describes. It is the
rising edge after a ring reset and throughout release 1.1. The input must stay
high and low for at least two core cycles (20 ns) each, so that the
synchronizer samples each level. The trigger is ignored during a core reset
and until the edge detector is armed after it (section 7), and the level of
the trigger at that time closes no view.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and all clock ports run at 40 ns. The chains then shift at the rising
edges of their clocks, as given in the following table.

===================================  ============
Bits                                 Clock
===================================  ============
``scan_in[5:0]``, ``scan_out[5:0]``  ``clk_core``
``scan_in[6]``, ``scan_out[6]``      ``clk_link``
``scan_in[7]``, ``scan_out[7]``      ``clk_ring``
===================================  ============

Until the chains are stitched after placement, ``scan_in`` is unused and
``scan_out`` is 0.

7. Resets
=========

Each reset is active low and asserted asynchronously. It is released through a
two-flop reset synchronizer in its own domain, so the logic behind a port
starts at the third rising edge of its clock after the reset input rises, or at
the fourth when the release falls close to an edge. Beats and bytes offered
earlier are ignored. When ``test_mode`` is 1 the synchronizers are bypassed.
A reset acts asynchronously only on the ports of its own domain. The other
domains see it through a synchronizer two or three cycles of their own clock
later, and their ports change only at their own clock edges. What the ports do
while one reset is asserted alone, and after its release, is given in the
following table.

+----------------+------------------------------------------------+------------------------------------------------+
| Reset          | During the reset                               | After the release                              |
+================+================================================+================================================+
| ``rst_core_n`` | All ``roN_ready`` are 0. The link port sends   | All ``roN_ready`` stay 0 during the clear of   |
|                | words for two or three more link cycles, then  | 1,024 cycles and then rise. The next frame is  |
|                | holds the word on it until ``link_ready``      | view 0 with ``FIRST`` set. ``VIEWS``, ``LATE`` |
|                | takes it. ``link_valid``, ``link_first`` and   | and ``LOST`` read the cleared counters from    |
|                | ``link_last`` are then 0, and the frame in     | the next snapshot on. The configuration is     |
|                | progress ends without its trailer. The ring    | reloaded from the ring registers. From release |
|                | port forwards bytes as usual.                  | 1.2 on, trigger edges are ignored until the    |
|                |                                                | edge detector arms, at most 640 ns after the   |
|                |                                                | later of the core and ring releases (section   |
|                |                                                | 8).                                            |
+----------------+------------------------------------------------+------------------------------------------------+
| ``rst_link_n`` | ``link_valid``, ``link_first`` and             | The frame that was in progress at the          |
|                | ``link_last`` are 0. The readout and ring      | assertion is dropped, and so is a frame that   |
|                | ports work as usual.                           | starts before the flush that follows the       |
|                |                                                | release has ended, at most 300 ns after the    |
|                |                                                | later of the link and core releases. The next  |
|                |                                                | frame sent is complete.                        |
+----------------+------------------------------------------------+------------------------------------------------+
| ``rst_ring_n`` | ``ring_out_data`` and ``ring_out_frame`` are   | ``MODULE_ID``, ``K_INIT`` and ``SCRATCH`` hold |
|                | 0, and the input bytes are ignored, so a       | their reset values, which take effect at the   |
|                | packet in progress is lost. The readout and    | next close like a write. ``TRIG_CTRL`` returns |
|                | link ports work as usual.                      | to 0, and the edge selected before the reset   |
|                |                                                | closes views until the reload, at most 640 ns  |
|                |                                                | after the release, and the rising edge from    |
|                |                                                | then on.                                       |
+----------------+------------------------------------------------+------------------------------------------------+

When the core and link resets overlap, the link FIFO stays empty until both
sides are out of reset and the flush that follows has ended, at most 300 ns
after the later release.

8. Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is given in
the following table. Where the order is free, the testbench must accept either
outcome.

+------------------------------------+--------------------------------------------------------------------------+
| Case                               | Outcome                                                                  |
+====================================+==========================================================================+
| Two beats of one pixel accepted in | They are applied in the round-robin arbitration order of the pixel's     |
| the same cycle on different ports  | bank, whose grant pointer moves past each port granted. Every beat adds, |
|                                    | so the stored count is the saturated sum of both in either order.        |
+------------------------------------+--------------------------------------------------------------------------+
| Two beats of one pixel accepted in | They are applied in acceptance order, whichever ports carry them. Each   |
| different cycles                   | bank takes its oldest waiting beat first.                                |
+------------------------------------+--------------------------------------------------------------------------+
| Drain and accumulation reads on    | The drain goes first, and the accumulation read waits in the bank queue. |
| one read port                      | The drain needs the port at most every fourth cycle.                     |
+------------------------------------+--------------------------------------------------------------------------+
| The drain's clear and an           | They never meet. The clear uses the slot two cycles after the drain's    |
| accumulation write on one write    | read, which no accumulation write uses. The clear writes the closed half |
| port                               | and accumulation the open half, so they never write the same word.       |
+------------------------------------+--------------------------------------------------------------------------+
| Accumulation read of a word that   | The read takes the newer sum from the forwarding register.               |
| one of the two previous beats is   |                                                                          |
| still writing                      |                                                                          |
+------------------------------------+--------------------------------------------------------------------------+
| First read of a row and last write | The predictor holds the first pixel of the row until the write is done.  |
| of the previous row in one         |                                                                          |
| line-buffer macro                  |                                                                          |
+------------------------------------+--------------------------------------------------------------------------+
| A ring write to ``MODULE_ID`` or   | The write takes effect at that close if its handshake completed before   |
| ``K_INIT`` and a close             | the close, and otherwise at the next close. The handshake takes a few    |
|                                    | cycles of each clock, so a write whose packet ends at least 1 us before  |
|                                    | the trigger edge is taken by that close.                                 |
+------------------------------------+--------------------------------------------------------------------------+
| A ring write during a core reset   | The write is stored in the ring domain and reaches the core by the       |
|                                    | reload after the release.                                                |
+------------------------------------+--------------------------------------------------------------------------+
| A ring write to ``TRIG_CTRL`` and  | An edge before the end of the write packet is judged under the old       |
| a trigger edge                     | setting, and an edge 1 us or more after it under the new one. An edge in |
|                                    | between may be judged under either (the specification, section 13.2). A  |
|                                    | change of ``EDGE`` while the trigger is steady closes no view.           |
+------------------------------------+--------------------------------------------------------------------------+
| A trigger edge after a core reset, | The edge is ignored and counted nowhere. The detector arms at most 640   |
| before the first reload of         | ns after the later of the core and ring releases. With the ring reset    |
| ``TRIG_CTRL``                      | held across the core release it arms within eight core cycles, and the   |
|                                    | rising edge closes. The trigger level at arming closes no view.          |
+------------------------------------+--------------------------------------------------------------------------+
| A ring write to ``TRIG_CTRL``      | The write takes effect at the reload that follows the flush. Edges       |
| while the ring side flushes after  | before that reload are judged as rising edges.                           |
| a ring reset, before the core is   |                                                                          |
| out of reset                       |                                                                          |
+------------------------------------+--------------------------------------------------------------------------+
| A trigger edge while a close is    | The trigger is lost. ``LOST`` is incremented, saturating at 255, and the |
| pending                            | closing view carries ``LOST`` = 1. An edge that reaches the block less   |
|                                    | than five core cycles before ready rises again may be lost or may close  |
|                                    | the next view. The order is free. A next view closed so soon may hold no |
|                                    | beats, since ready need not rise between the two closes.                 |
+------------------------------------+--------------------------------------------------------------------------+
| A trigger edge while the previous  | The close waits for the stream to finish. ``LATE`` is incremented,       |
| view is still streaming            | saturating at 255, and the closing view carries ``LATE`` = 1.            |
+------------------------------------+--------------------------------------------------------------------------+
| A ring read of ``VIEWS``, ``LATE`` | The read returns the value before or after the change. The order is      |
| or ``LOST`` while the counter      | free.                                                                    |
| changes                            |                                                                          |
+------------------------------------+--------------------------------------------------------------------------+
| A ring access during a ring reset  | The access is ignored, and ``ring_out_data`` and ``ring_out_frame`` are  |
|                                    | 0.                                                                       |
+------------------------------------+--------------------------------------------------------------------------+
