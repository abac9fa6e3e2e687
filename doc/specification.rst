============================
Whitewater-TFA specification
============================

1. Design
=========

The tile frame aggregator (TFA) accumulates the photon counts of one detector
tile into views, compresses each closed view and streams it to the gantry-link
serializer of its module chip. The tile has 64 columns and 32 rows of pixels,
each with four energy bins. A view lasts 100 us (10,000 views a second) and is
read out by the front-end ASICs in four sub-frames. Each module chip carries
one TFA beside its serializer, and a detector has 84 modules.

The block is one flat level named ``tfa`` on IHP SG13G2, with about 40,000
standard cells and ten SRAM macros, and its target is 100 MHz at the slow
corner. A partition would add abstracts and budgets without a gain at this
size. The same RTL is synthesized for sky130 as a reference netlist, which is
not laid out. On the sustained workload its link stream must be bit-identical
to that of the IHP routed netlist.

1.1 Units
---------

The units are listed in data-flow order in the following table. The RTL is
SystemVerilog with one module to a file, and the memories, clock gates and
synchronizers stand behind per-kit wrappers (section 7).

============  ====================================  ====================================================  ==========
Unit          Modules                               Function                                              Clock
============  ====================================  ====================================================  ==========
Ingest        ``tfa_ingest`` (4)                    Registered-ready skid buffer per readout port, beat   core
                                                    decode
Crossbar      ``tfa_crossbar``                      Routes each beat to bank ``column mod 4``,            core
                                                    round-robin arbitration per bank, transport
                                                    registers
Bank          ``tfa_bank`` (4)                      Beat queue, read-modify-write accumulator,            core
                                                    forwarding, two view-buffer macros
View control  ``tfa_view_ctrl``                     Trigger synchronizer, view close, half swap,          core
                                                    late-close hold, status counters
Drain         ``tfa_drain``                         Raster read of the closed half, bank select, elastic  core
                                                    buffer
Predictor     ``tfa_predictor``                     Two line-buffer macros, median edge detection,        core
                                                    residual mapping
Coder         ``tfa_coder``, ``tfa_coder_lane``     Count gearbox, per-bin adaptive Golomb-Rice           core
                                                    parameter, codes with raw escape
Packer        ``tfa_packer``                        Length sums, 128-bit shift window, code queue,        core
                                                    64-bit words
Framer        ``tfa_framer``                        View header, CRC-32, trailer word                     core
Link FIFO     ``tfa_link_fifo``                     Asynchronous FIFO of 16 words to the link clock,      core, link
                                                    link output stage
Ring stop     ``tfa_ring_stop``, ``tfa_registers``  8-bit ring stop with frame bit, register file,        ring
                                                    crossings to the core
Wrappers      ``tfa_sram_2p_1024x32``,              Per-kit SRAMs, clock gate, synchronizer, reset        any
              ``tfa_sram_1p_64x64``,                synchronizer
              ``tfa_clock_gate``, ``tfa_sync``,
              ``tfa_reset_sync``
============  ====================================  ====================================================  ==========

The number of coder lanes is the parameter ``LANES``, which the RTL accepts
from 2 to 6. The drain delivers at most one pixel (four counts) a cycle,
because each line-buffer macro makes one access a cycle, so five and six lanes
add area without throughput. The plan assumed 4. The first synthesis gave
45,089 cells at 4 lanes, 43,552 at 3 and 40,574 at 2, so the block is built
with 2 lanes, the setting nearest the planned size, and the planned size is
corrected to about 40,000 cells. Two lanes code a view of 8,192 counts in
4,096 cycles (41 us), within the stream limit of section 11.2.

1.2 Unit boundaries
-------------------

The main signal bundles between the units are given in the following table. All
are on the core clock except the configuration and status bundles, which cross
from and to the ring domain (section 6.2).

================  ======================  ==============================================================================
Bundle            Direction               Signals
================  ======================  ==============================================================================
Pixel stream      drain to predictor      ``pix_valid``, ``pix_ready``, ``pix_counts[63:0]`` ({bin 3, bin 2, bin 1, bin
                                          0}), ``pix_first`` (pixel 0 of a view), ``pix_last`` (pixel 2047)
Residual stream   predictor to coder      ``res_valid``, ``res_ready``, ``res_mapped[67:0]`` (four 17-bit residuals, bin
                                          0 in bits 16:0), ``res_raw[63:0]`` (four 16-bit counts), ``res_first``,
                                          ``res_last``
View information  view control to framer  ``view_number[15:0]``, ``view_flags[7:0]`` ({5'b0, LOST, LATE, FIRST}),
                                          ``view_module_id[7:0]``, ``view_k_init[4:0]`` (also to the coder), held from
                                          the drain start until ``view_done``
View done         framer to view control  ``view_done``, a one-cycle pulse when the trailer is written or discarded
FIFO write        framer to link FIFO     ``fifo_write``, ``fifo_word[65:0]`` ({last, first, data}), ``fifo_ready`` (1
                                          when the word is taken, also while discarding)
FIFO discard      link FIFO to framer     ``fifo_discard`` (section 5)
Configuration     registers to core       ``cfg_module_id[7:0]``, ``cfg_k_init[4:0]``
Status            core to registers       ``status_views[7:0]``, ``status_late[7:0]``, ``status_lost[7:0]``
================  ======================  ==============================================================================

2. Accumulation
===============

2.1 Beats
---------

A beat carries the four counts of one pixel in one sub-frame. Its fields are
given in the following table.

=====  ============================================================
Bits   Field
=====  ============================================================
11:0   Count of bin 0
23:12  Count of bin 1
35:24  Count of bin 2
47:36  Count of bin 3
58:48  Pixel index, row × 64 + column (row 0 to 31, column 0 to 63)
60:59  Sub-frame, 0 to 3
63:61  Reserved, ignored
=====  ============================================================

2.2 Ingest and crossbar
-----------------------

Each readout port has an ingest unit, a skid buffer whose ready output is a
register. It decodes the beat and passes it to the crossbar, which routes it to
bank ``column mod 4``. Any port may carry any pixel. A bank accepts one beat a
cycle, and where several ports hold beats for one bank, a round-robin arbiter
of that bank grants them in turn, with its grant pointer moving past the port
granted. Transport registers carry the beats from the crossbar at the bottom
edge to the banks. Absent contention, the view-buffer read of a beat is issued
no later than the sixth core cycle after the beat is accepted.

2.3 Banks
---------

Each of the four banks holds two view-buffer macros
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``), macro 0 for bins 0 and 1 and macro 1
for bins 2 and 3. A 32-bit word holds the two 16-bit counts of one pixel, as
given in the following table.

=====  ==========  =========
Macro  Bits 31:16  Bits 15:0
=====  ==========  =========
0      bin 1       bin 0
1      bin 3       bin 2
=====  ==========  =========

The word address is ``{half, row[4:0], column[5:2]}``. Each macro thus holds
both halves of the double buffer. One half accumulates the open view while the
drain reads the other. Port A of each macro is the read port, shared by
accumulation and the drain, which has priority. Port B is the write port.
Unused macro inputs are tied off, the write masks are all ones, and ``A_DLY``
and ``B_DLY`` are tied to 1.

A beat is added in a read-modify-write. Its read is issued on port A, the read
data is registered in the SRAM wrapper, and the 16-bit add runs from that
register to port B in the next cycle. Every beat adds its counts to the stored
ones and saturates at 65,535, whatever its sub-frame. Each word is 0 when its
view opens (section 2.4), so the first beat of a pixel in a view sets its
counts, which is the overwrite by a view's first sub-frame that the
requirements ask for. The sub-frame field cannot mark that beat, because the
trigger is asynchronous to the readout. A beat of sub-frame 0 can be accepted
just before a close and belong to the closing view, and a beat of sub-frame 3
just after one and belong to the next (design review, DR-12). The sub-frame
field is therefore not read. Beats of one pixel are applied in acceptance order.
Two beats of one pixel accepted in the same cycle on different ports are
applied in arbitration order, and the interface document, section 8, gives the
outcome.

The macro does not define a read and a write of one address at one edge. A read
of a word that one of the two previous beats is still writing takes the newer
sum from a forwarding register instead of the read data.

2.4 Clearing
------------

The drain clears each word that it reads to keep the counts of one view out of
the next. The clear is written through port B exactly two cycles after the
drain read. No accumulation write falls into that slot, because the drain read
took the place of an accumulation read. The drain reads every word of the
closed half, and a close waits for the drain of the view before, so every word
of a half is 0 when the half opens for accumulation.

After a core reset, and at no other time, all words of both halves of all
macros are written 0 while all readout ports stay not ready. The eight macros
are cleared in parallel at one word a cycle, and the clear takes 1,024 cycles
(10.24 us). A half never written since power-up thus cannot reach the stream
(design review, DR-7).

3. View sequence
================

3.1 Trigger
-----------

The gantry angle trigger (``angle_trigger``) is asynchronous. It passes a
two-flop synchronizer (``tfa_sync``) on the core clock. A rising edge is a
synchronized sample of 1 whose previous synchronized sample was 0. The register
that holds the previous sample is loaded by the first synchronized sample after
the core reset ends, which arms the detector. A trigger that is already high at
the release closes no view. From release 1.2 on, the ring selects the edge
that closes a view (section 13).

3.2 Close
---------

A rising edge while the view is open starts a close, which runs in the
following steps.

1. The ready registers of the readout ports fall, and ready is 0 from the
   next cycle on. Beats accepted up to and including the last edge at which
   ready was 1 belong to the closing view.
2. The close waits until all accepted beats are written, with the ingest
   buffers, crossbar, bank queues and pipelines empty.
3. It also waits until the stream of the previous view is finished, which
   means that its trailer is written to the link FIFO or discarded.
4. The halves are swapped and the drain of the closed half starts. The closed
   view takes the next view number, and its configuration (module identifier
   and initial Golomb-Rice parameter) is taken from the core copy of the
   registers.
5. Ready rises again, and the next view is open.

Configuration written over the ring takes effect at the next close (section
6.2).

3.3 Late close and lost trigger
-------------------------------

A close that had to wait for the previous stream in step 3 is late. The late
counter is incremented, saturating at 255, and the header of the closed view
carries ``LATE`` = 1.

A rising edge judged while a close is pending, up to the cycle that ends with
the swap of step 4, is lost, and a later edge starts the next close. The lost
counter is incremented, saturating at 255, and a lost flag is set. The flag is
carried as ``LOST`` = 1 by the header of the next view to close, and cleared
by that close. It covers any number of lost triggers since the previous
close.

3.4 View numbers and counters
-----------------------------

The view number has 16 bits. It is 0 for the first view closed after a core
reset, increases by one with each close and wraps. The header flag ``FIRST`` is
1 on the first view closed after a core reset. The view control keeps three
8-bit status counters, which only the core reset clears. ``VIEWS`` counts the
closes modulo 256, and ``LATE`` and ``LOST`` count as described above. They are
read over the ring (section 6.2).

4. Compression
==============

4.1 Drain
---------

The drain reads the closed half in raster order, pixel 0 to 2047 (row 0 to 31,
column 0 to 63), at most one pixel a cycle. Each pixel is read from both macros
of bank ``column mod 4``, which gives its four counts. The drain thus needs the
read port of a bank at most once in four cycles. An elastic buffer absorbs the
reads in flight when the coder stalls.

The count order of a view is the raster order of its pixels, and bin 0 to 3
within a pixel. A view has 8,192 counts.

4.2 Prediction
--------------

The previous row is kept in two line-buffer macros
(``RM_IHPSG13_1P_64x64_c2_bm_bist``). Row *r* is written into macro *r* mod 2
at address ``column``, as the word {bin 3, bin 2, bin 1, bin 0} of 16 bits
each, while row *r* − 1 is read from the other macro. At the start of a row the
first read of the macro just written would meet its last write. The predictor
therefore holds the first pixel of a row until the last write of the previous
row is done. Idle cycles left by the drain cannot serve for this, because the
elastic buffer squeezes them out under back-pressure (design review, DR-8).

Each bin is predicted separately by median edge detection from the stored
counts of the same bin at its left (*a*, same row, column − 1), upper (*b*, row
− 1, same column) and upper-left (*c*, row − 1, column − 1) neighbors. A
neighbor outside the tile is taken as 0 (*b* = *c* = 0 in row 0 and *a* = *c* =
0 in column 0). The prediction *p* is given by the first row of the following
table whose condition holds.

===================  ===============
Condition            Prediction *p*
===================  ===============
*c* ≥ max(*a*, *b*)  min(*a*, *b*)
*c* ≤ min(*a*, *b*)  max(*a*, *b*)
otherwise            *a* + *b* − *c*
===================  ===============

The residual is *e* = *x* − *p*, where *x* is the 16-bit count. It is mapped to
*m* = 2\ *e* for *e* ≥ 0 and *m* = −2\ *e* − 1 for *e* < 0. The mapped residual
has 17 bits and is at most 131,070.

4.3 Golomb-Rice coding
----------------------

The gearbox hands the mapped residuals to the lanes in count order, ``LANES`` a
cycle. It never puts two counts of one bin into the group of one cycle, which
limits 5 and 6 lanes to four counts a cycle. Each bin has an adaptive parameter
*k* from 0 to 16. At the start of each view all four are set to
*k*\ :sub:`init`, which is bits 4:0 of ``K_INIT`` as taken at the close,
limited to 16. Each view can be decoded alone.

A count with the mapped residual *m*, coded with the parameter *k* of its bin,
has the quotient *q* = *m* >> *k* and the code given in the following table.
Codes are written first bit first.

========  ========================================================================  =============
Quotient  Code                                                                      Length
========  ========================================================================  =============
*q* < 16  *q* ones, a zero, then the low *k* bits of *m*, MSB first                 *q* + 1 + *k*
*q* ≥ 16  Escape, made of sixteen ones and then the count *x* (16 bits, MSB first)  32
========  ========================================================================  =============

A decoder that reads sixteen ones always reads an escape, and no code exceeds
32 bits (design review, DR-3). After each count the parameter of its bin is
updated as given in the following table.

==========  ================
Quotient    Next *k*
==========  ================
0           max(*k* − 1, 0)
1           *k*
2 to 15     min(*k* + 1, 16)
16 or more  min(*k* + 2, 16)
==========  ================

The lanes find the case from the bit length *L* of *m* (0 for *m* = 0) without
a shift, as given in the following table.

==========  =======================
Quotient    Condition on *L*
==========  =======================
0           *L* ≤ *k*
1           *L* = *k* + 1
2 to 15     *k* + 2 ≤ *L* ≤ *k* + 4
16 or more  *L* ≥ *k* + 5
==========  =======================

Each lane assembles its code in two pipeline stages. Because the parameters are
updated in count order, the stream does not depend on ``LANES``.

4.4 Packing
-----------

The codes of a view are concatenated in count order, each with its first bit
first. Bit 63 of a payload word holds its earliest bit, and the last payload
word is padded with zeros. A view has ⌈*B* / 64⌉ payload words for *B* code
bits, at least 128 and at most 4,096.

The packer adds the code lengths and places the codes in a 128-bit shift
window, from which it emits at most one 64-bit word a cycle. After the cycle's
word leaves, codes enter in count order as far as they fit, and a short code
queue holds the rest. A window that holds fewer than 64 bits always takes two
codes. The packer therefore cannot lock up, and it sustains one word a cycle
(design review, DR-1). The shift takes two pipeline stages. After the code of
the last count the packer flushes the window with zero padding. One word a
cycle at 100 MHz exceeds the word rate of the link, which remains the limit.

4.5 Frame
---------

The framer puts a header word ahead of the payload and a trailer word after it.
The fields of the header are given in the following table.

=====  =====================================================
Bits   Field
=====  =====================================================
63:56  0xA5
55:48  Module identifier
47:32  View number
31:27  0
26     ``LOST``, a trigger was lost since the previous close
25     ``LATE``, the close waited for the previous stream
24     ``FIRST``, first view after a core reset
23:21  0
20:16  *k*\ :sub:`init`
15:0   0
=====  =====================================================

The fields of the trailer are given in the following table.

=====  =======================
Bits   Field
=====  =======================
63:32  Number of payload words
31:0   CRC-32 (section 4.6)
=====  =======================

The header enters the link FIFO in the same cycle as the first payload word or
in the cycle before, never earlier. The link sees no gap inside a view while
the pipeline fills, which takes about 12 core cycles (design review, DR-9).

4.6 CRC-32
----------

The trailer holds a CRC-32 with the parameters given in the following table,
which are those of CRC-32/BZIP2. The framer computes it over 64 bits a cycle.

=============  =======================================================
Parameter      Value
=============  =======================================================
Polynomial     0x04C11DB7
Initial value  0xFFFFFFFF
Reflection     None, on input or output
Final XOR      0xFFFFFFFF
Coverage       Header and payload words, not the trailer
Bit order      Each word as eight bytes from bit 63 down, bit 63 first
Check value    0xFC891918 for the ASCII string "123456789"
=============  =======================================================

5. Link FIFO
============

The link FIFO carries the frame words to the link clock. It holds 16 words of
66 bits (data, first flag and last flag). Its pointers cross in Gray code
through two-flop synchronizers, and its write side has a separate clock gate
that is enabled on writes. The link side presents one word a cycle while
``link_ready`` is high. ``link_valid``, ``link_data``, ``link_first`` and
``link_last`` come from registers, and ``link_ready`` enables the output stage
directly. The next word loads when ``link_valid`` is 0 or ``link_ready`` is 1.
A ready registered first would lose or repeat a word when the serializer pauses
(design review, DR-2), and its 4.5 ns budget allows the direct path.

A reset of the core or link domain flushes the FIFO through the flush
handshake of section 8.2. While the flush lasts the pointers of both sides
are cleared, no word is taken from the FIFO, and the core side accepts and
drops every write. ``fifo_discard`` is 1 for as long as the core side
flushes. The framer drops the rest of a view in which it sees
``fifo_discard``, and a whole view that starts while it is 1. After the flush
the FIFO also drops every word up to the next header, so the link always
restarts at a header.

A link reset clears the link output stage at once. A core reset reaches the
link side two or three link cycles after its assertion, and words already in
the FIFO are sent until then. The word on the link port at that time stays
there until ``link_ready`` takes it, because it is a complete word of the
frame, and ``link_valid``, ``link_first`` and ``link_last`` are then 0 until
the flush ends. The frame in progress ends without its trailer.

6. Ring stop
============

6.1 Packets
-----------

The ring stop joins the block to an 8-bit register ring with a frame bit, on
the ring clock. It forwards each byte with one cycle of latency, and its
outputs are registers. A packet is three bytes, given in the following table.

====  =====  ======================================================
Byte  Frame  Content
====  =====  ======================================================
0     1      Hop count *H*
1     0      Bit 7 write (1) or read (0), bits 6:0 register address
2     0      Data
====  =====  ======================================================

Each stop forwards byte 0 as *H* − 1 mod 256. A packet is thus addressed by its
hop count, and the block needs no address strap. The stop that receives *H* = 0
is addressed. For a write it stores byte 2 in the register and forwards byte 2
unchanged. For a read it forwards the value of the register in place of byte 2,
and the answer travels in the same packet. All other bytes with frame 0 are
forwarded unchanged, and a byte with frame 1 always starts a new packet. While
the ring domain is in reset the outputs are 0 and the inputs are ignored.

6.2 Registers and crossings
---------------------------

The registers are 8 bits wide, and the interface document, section 5.2, lists
them. ``MODULE_ID``, ``K_INIT`` and ``SCRATCH`` are held in the ring domain and
are reset by the ring reset only. Unmapped addresses read 0 and ignore writes.

The core keeps a copy of ``MODULE_ID`` and ``K_INIT``, which is refreshed
through a request and acknowledge handshake whose data register is held until
acknowledged. A refresh follows each ring write and the end of each flush, and
therefore each release of either reset. The held data register has no reset,
to keep a ring reset from changing data that the core is taking (design
review, DR-10). The copy takes effect at the next close.

The status counters ``VIEWS``, ``LATE`` and ``LOST`` are kept in the core
domain. They reach the ring domain as snapshots through a handshake of the same
kind, which repeats continuously.

A reset of the ring or core domain reaches the other side through one flush
handshake (section 8.2) shared by both crossings. It clears the request and
acknowledge toggles of both handshakes on both sides, which have no reset, and
no transfer starts or is taken while it lasts. A transfer cut by a flush is
repeated after it. The core copy keeps its value through a ring reset until
the refresh after the flush, and the snapshots keep theirs through a core
reset.

7. Kit wrappers
===============

One functional RTL serves both kits, and the two file lists differ only in the
wrappers given in the following table.

=======================  ========================================  =========================================================
Wrapper                  Function                                  IHP SG13G2
=======================  ========================================  =========================================================
``tfa_sram_2p_1024x32``  View buffer, one read and one write port  ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, port A read, port B
                                                                   write
``tfa_sram_1p_64x64``    Line buffer, one port                     ``RM_IHPSG13_1P_64x64_c2_bm_bist``
``tfa_clock_gate``       Latch-based clock gate with test enable   ``sg13g2_slgcp_1``
``tfa_sync``             Two-flop synchronizer                     Two kit flip-flops
``tfa_reset_sync``       Reset asserted asynchronously, released   Two kit flip-flops and a multiplexer
                         after two flops, bypassed in test mode
=======================  ========================================  =========================================================

Each SRAM wrapper registers the read data. A read issued at one clock edge
gives its data from the next edge, held until the data of the next read. The
sky130 macros return read data after the falling edge, and the sky130 wrappers
register it at the next rising edge. Both kits have the same latency. A read
and a write of one address at one edge give undefined read data on both kits.
``test_mode`` holds all SRAMs disabled.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The three clocks are asynchronous to each other. Their constraints are given in
the following table, with the setup uncertainty at 3% of each period.

============  =======  =================  ================  ==============================
Clock         Period   Setup uncertainty  Hold uncertainty  Domain
============  =======  =================  ================  ==============================
``clk_core``  10.0 ns  0.300 ns           0.050 ns          Everything but the two below
``clk_link``  12.8 ns  0.384 ns           0.050 ns          FIFO read side, link outputs
``clk_ring``  40.0 ns  1.200 ns           0.050 ns          Ring stop, ring-side registers
============  =======  =================  ================  ==============================

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with a derate of 5% on cells and nets. Every crossing between the
domains goes through a synchronizer, directly or as data qualified by a
synchronized pointer or handshake. The constraints bound these paths in delay
rather than cutting them.

8.2 Resets
----------

Each domain has a separate active-low reset, asserted asynchronously and
released through a reset synchronizer in its domain. A reset asserts
asynchronously only the registers of its own domain, and no register of a
running domain changes except at an edge of its own clock. No port accepts a
transfer while the logic behind it is in reset.

A reset reaches another domain only as a flush request through a two-flop
synchronizer (``tfa_sync``). The link FIFO and the ring registers each have a
flush handshake (``tfa_flush``, one instance on each side), which clears the
registers that the two sides read from each other. These are the Gray
pointers of the FIFO and the request and acknowledge toggles of the
configuration and status transfers, and they have no reset. Each side of a
handshake keeps the registers given in the following table.

====================  ===========  ====================================================================
Register              Reset value  Function
====================  ===========  ====================================================================
``request``           1            Set by the own reset, cleared one cycle after the clear that follows
                                   the other side's acknowledge
``acknowledge``       0            The other side's request, synchronized
``acknowledge_last``  0            ``acknowledge`` of the previous cycle
``granted``           0            The clear that follows the other side's acknowledge, one cycle later
``holdoff_count``     ``HOLDOFF``  Counts down after the release, the other acknowledge is ignored
                                   until it is 0
====================  ===========  ====================================================================

A side clears its shared registers synchronously at the edge at which it
first sees the other side's synchronized request, which is the edge at which
its acknowledge rises. With a request of its own it clears them again at the
edge at which it sees the other side's synchronized acknowledge. Both edges
fall while the other side is known to flush, so neither side sees a pointer
or toggle of the other jump while it uses it. A side flushes while its
request, the other side's synchronized request, its acknowledge or the
acknowledge of the previous cycle is 1, and it then starts and takes no
transfer. Its request falls one cycle after the clear, and the other side
flushes for one cycle more after its acknowledge falls. Each side therefore
resumes only after the cleared values of the other side have passed its
synchronizers, with one cycle of skew allowed between two signals synchronized
separately.

An acknowledge that answered a request from before a short reset can still be
high after the release. Each side ignores the other side's acknowledge until
three cycles of the other clock have passed after its release, so that such an
acknowledge has fallen by then. The hold-off counts are given in the following
table.

=========  ======  ===========  ============================
Handshake  Side    ``HOLDOFF``  Covers
=========  ======  ===========  ============================
Link FIFO  core    4            3 link cycles (38.4 ns)
Link FIFO  link    3            3 core cycles (30 ns)
Registers  core    12           3 ring cycles (120 ns)
Registers  ring    1            3 core cycles (30 ns)
=========  ======  ===========  ============================

At power-up both sides hold their requests, and the handshakes complete a few
cycles of each clock after the later release. What a reset of one domain
alone does is given in the following table.

==============  ======================================================================================
Reset           Effect
==============  ======================================================================================
``rst_core_n``  The views in progress are dropped and the link FIFO is flushed. The link side completes
                the word on its port and ends any partial view without a trailer (section 5). After the
                release the view buffers are cleared (section 2.4), the status counters are 0, and the
                core copy of the configuration is reloaded from the ring registers. The next view is
                number 0 and carries ``FIRST``.
``rst_link_n``  The link FIFO is flushed. The core discards the rest of the view in progress while its
                drain runs on, and resumes with the next view's header. Accumulation goes on.
``rst_ring_n``  The ring registers return to their defaults, which reach the core copy like a write
                and take effect at the next close. The ring outputs are 0 during the reset. The core
                and link domains go on.
==============  ======================================================================================

The testbench applies each reset alone in mid-traffic, and makes an access in
the first cycle after each release.

8.3 Modes and scan chains
-------------------------

The block has the two modes given in the following table.

=========  ===========  =============  ============================================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ============================================================
``func``   0            0              ``clk_core`` 10 ns, ``clk_link`` 12.8 ns, ``clk_ring`` 40 ns
``shift``  1            1              Every clock port at 40 ns (25 MHz)
=========  ===========  =============  ============================================================

In ``shift`` the flip-flops form eight full-scan chains, given in the following
table. No chain crosses a clock domain, so no lockup latch is needed.

======  ============  ===================================
Chains  Clock         Ports
======  ============  ===================================
0 to 5  ``clk_core``  ``scan_in[5:0]``, ``scan_out[5:0]``
6       ``clk_link``  ``scan_in[6]``, ``scan_out[6]``
7       ``clk_ring``  ``scan_in[7]``, ``scan_out[7]``
======  ============  ===================================

``scan_en`` is the test enable of all clock gates, which lets the gated clocks
run during the shift. ``test_mode`` bypasses the reset synchronizers and holds
the SRAMs disabled. The chains are stitched after placement, and until then the
RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unused.

8.4 Clock gates
---------------

Clock gates are instantiated through ``tfa_clock_gate`` at the places given in
the following table.

=====================  ============  ===========================================================
Gate                   Clock         Enabled
=====================  ============  ===========================================================
Bank 0 to 3, one each  ``clk_core``  While the bank has a beat, a drain slot or a clear to serve
Drain to framer        ``clk_core``  From the drain start until ``view_done``
Ring registers         ``clk_ring``  On ring writes
Link FIFO write side   ``clk_core``  On FIFO writes
=====================  ============  ===========================================================

9. Floorplan
============

9.1 Outline
-----------

The outline is an L. Its bounding box has the top-right corner notched by 40%
of the width and of the height for the serializer and its PLL. The L covers 84%
of the box. Nothing of the block (cells, wires, grid or pins) lies in the
notch, and the abstract marks the notch free with OVERLAP shapes. The sizes
below are those of the core.

The outline is sized for 52% utilization, counting standard cells and macros
over the L-shaped core. The floorplan script computes it from the netlist
that it places, after the scan flip-flops and their tie cells are in. The
areas of the first placement (run place-01) are given in the following table.
The macro sizes are those of the LEF views of the kit.

=============================  ======  ==================  =============
Item                           Count   Size                Area
=============================  ======  ==================  =============
View-buffer macro, 2P 1024x32  8       685.49 × 385.37 um  2,113,338 um²
Line-buffer macro, 1P 64x64    2       784.48 × 64.36 um   100,978 um²
Standard cells, placed         48,237  18 um² on average   862,947 um²
Total                                                      3,077,264 um²
=============================  ======  ==================  =============

At 52% the L-shaped core needs 5.92 mm², and its bounding box, of which the
L covers 84%, 7.04 mm². A square box of 2,653 um gives the arms room for the
banks (sections 9.2 and 9.3), with a halo of 10 um around each macro. Their
needs are given in the following table.

=====  =================  ==========================  ============================================================
Arm    Size               Holds                       Needs
=====  =================  ==========================  ============================================================
Upper  0.6 *W* × 0.4 *H*  Banks 0 and 1 side by side  1,546 um wide (two banks of 685.49 um, a gap of 155 um,
                                                      halos of 20 um) and 931 um high
Right  0.4 *W* × 0.6 *H*  Banks 2 and 3 stacked       931 um wide and 1,391 um high (two banks and halos) plus the
                                                      gap
=====  =================  ==========================  ============================================================

The floorplan script rounds the outline to the row and track grid. The
result of run place-01 is given in the following table.

=============  ====================  ============================================================
Region         Size                  Margin
=============  ====================  ============================================================
Bounding box   2,684.6 × 2,687.6 um  51.7% utilization over the L-shaped core of 5.95 mm²
Notch          1,073.8 × 1,073.5 um
Upper arm      1,610.9 × 1,073.5 um  219 um gap between banks 0 and 1, 151 um below the banks
Right arm      1,073.8 × 1,614.1 um  218 um gap between banks 2 and 3, 153 um beside the banks
Corner square  1,610.9 × 1,614.1 um  Logic and line buffers
=============  ====================  ============================================================

The macros take 72% of the occupied area. With the placed cell area, the
cells rather than the arms set the outline, and the box stays square. A cell
area below about 436,000 um² would let the arms govern, and the box would
then have to be at least 2,580 um wide.

9.2 Banks and channels
----------------------

Each bank places its two view-buffer macros with their pin edges facing each
other across a channel, one macro mirrored. The 380 signal pins of a macro lie
on Metal2 along one long edge (685.49 um), and the channel is lined by 760
pins. It holds the queue, read registers, forwarding registers, adders, write
logic and tie cells of the bank next to the pins. About 465 scan flip-flops
(read, forwarding, pipeline and queue registers) take about 29,500 um² at 63.5
um² each, and the adders, multiplexers, about 64 tie cells and hold buffers
bring a bank to 40,000 to 50,000 um². The fill of a channel of 685.49 um length
is given in the following table for two widths.

=============  ============  ===========
Channel width  Channel area  Fill
=============  ============  ===========
70 um          48,000 um²    83% to 104%
140 um         96,000 um²    42% to 52%
=============  ============  ===========

The channel is 140 um wide, which keeps the fill below 65% (design review,
DR-6). A bank is then 685.49 um by 910.74 um. Banks 0 and 1 lie side by side in
the upper arm, with the macros unrotated and the channel horizontal. Banks 2
and 3 lie stacked in the right arm, with the macros turned 90 degrees and the
channel vertical.

9.3 Gaps
--------

The macros block Metal1 to Metal4, and Metal5 is horizontal, so a signal can
cross a macro only horizontally on Metal5 and a vertical route needs a channel
or gap. The crossbar reaches the banks from the corner square. The buses of one
bank are estimated from the data widths in the following table.

=======  ==================================================================================
Signals  Bus
=======  ==================================================================================
58       Beat to the bank (four 12-bit counts, 9-bit word address, valid)
1        Queue ready back to the crossbar
11       Drain read (10-bit address, enable)
65       Read data to the drain (four 16-bit counts, valid)
6        Half select, clock enable, reset, scan enable, test mode
141      Total
=======  ==================================================================================

Banks 0 and 1 are reached from below, and their channels open toward each other
into the vertical gap between them. Their 282 signals rise through that gap on
Metal2 and Metal4, which at a pitch of 0.48 um give 4.2 tracks a micrometre.
With half of the tracks left to the cells in the gap and their pins, the buses
need 134 um, and the two halos add 20 um. The gap is 155 um wide.

The buses of banks 2 and 3 arrive horizontally from the corner square. They
cross the outer macro of each bank on Metal5, which the grid leaves to signals
over the turned macros (section 9.5), and drop into the vertical channel. The
685 um height of a turned macro holds about 1,400 Metal5 tracks against the 142
signals of its bank. The gap between banks 2 and 3 therefore carries no bus and
needs only the two halos, which the 26 um left by the outline allow. The first
floorplan confirms both gap widths from the routed buses.

9.4 Logic and pins
------------------

The corner square holds the logic. Ingest and crossbar sit along the bottom
edge under the readout pins. Drain, line buffers, predictor, coder, packer,
framer and link FIFO sit toward the inner corner of the notch, where the link
pins and ``clk_core`` enter. The length sums and shift window of the packer are
far from the banks, and the read data of the drain crosses the corner square.
The two line-buffer macros (784.48 × 64.36 um) lie unrotated near the inner
corner. The ring stop sits by the left edge. The pins of each edge are given in
the following table, with the lengths of the current floorplan.

======  ====  ==============================================  ========================================
Edge    Pins  Ports                                           Length
======  ====  ==============================================  ========================================
Bottom  264   ``ro0`` to ``ro3`` valid, ready and data        1,598.4 um, core edge to the notch
Notch   72    ``link_*``, ``clk_link``, ``rst_link_n``,       1,073.5 um and 1,072.3 um
              ``clk_core``, ``rst_core_n``
Left    39    ``ring_*``, ``clk_ring``, ``rst_ring_n``,       1,598.9 um, core edge to the upper arm
              ``angle_trigger``, ``scan_en``, ``test_mode``,
              ``scan_in``, ``scan_out``
======  ====  ==============================================  ========================================

Signals are routed on Metal1 to Metal5, and TopMetal2 belongs to the chip.

The pin order is an input of the floorplan, written in
``constraints/pin_order.csv`` for the readout and serializer neighbours. Each
row gives an edge, a slot and a port, or a bus in bit order (``ro0_data[0:63]``)
that fills consecutive slots. Every signal port stands in it exactly once, and
the floorplan stops if the file and the netlist's ports differ. A slot is a
multiple of the pitch of its edge, counted from the lower-left corner of the
box along the outer edges and from the inner corner of the notch along the
notch edges. Every pin is 2 um long on its edge's layer and ends on the
outline. The floorplan check holds each placed pin to its edge and slot within
0.1 um.

Each readout port serves its own front-end ASIC, so the four ports take four
contiguous groups along the bottom edge of the corner square, ``ro0`` to
``ro3`` from left to right. Each group holds ``valid``, ``ready`` and
``data[0]`` to ``data[63]`` in that order, and the chip's wires to one port
cross none of another. The readout pitch is derived in the following table.

=====================================  ====================================
Item                                   Value
=====================================  ====================================
Bottom edge of the corner square       1,598.4 um
Readout pins                           264, four ports of 66
Edge length per pin                    6.05 um
Metal2 track pitch                     0.48 um
Pitch, whole tracks that fit           12 tracks, 5.76 um
Span of one port                       65 × 5.76 um = 374.4 um
Edge left over                         1,598.4 − 264 × 5.76 um = 77.8 um
Stride of the ports                    69 slots, 397.4 um
Clear between two ports                3 free slots, 23.0 um pin to pin
First and last pin                     slot 4 (23.0 um) and slot 276 (1,589.8 um)
=====================================  ====================================

Twelve tracks is the widest whole-track pitch at which the 264 pins fit,
because 13 tracks (6.24 um) would need 1,647 um. Between two pins lie 11 free
Metal2 tracks, so the chip can bring each bit to its pin straight from below,
on Metal2 or Metal4, with room for wider wires or shields. The free slots
between the groups mark the ports, and the two ends keep 13 um clear of the
core's left edge and 19 um clear of the notch. Inside the block the placer
keeps the ingest registers of all four ports near the crossbar, in the middle
of the edge, so the pin at the outer end of ``ro0`` is about 1 mm of wire from
its register. The readout budget of section 10.3 still holds at that length.

The clocks and resets of the core and of the link enter at the inner corner of
the notch, next to the link FIFO, the framer and the drain: ``clk_core`` and
``rst_core_n`` take the first two slots of the lower notch edge, and
``clk_link`` and ``rst_link_n`` the first two of the left notch edge.
``link_ready``, ``link_valid``, ``link_first`` and ``link_last`` follow on the
left edge, so ``link_ready``, which enables all 67 output registers, enters at
the middle of the bus. The link word runs in bit order around the corner, from
``link_data[0]`` at the top of its run on the left notch edge down to
``link_data[31]`` next to the control pins, and on from ``link_data[32]`` to
``link_data[63]`` along the lower edge. The notch edges take a pitch of four
tracks, 1.68 um on Metal3 along the left edge and 1.92 um on Metal2 along the
lower one, and the 38 and 34 pins take 64 um and 65 um from the corner. The
strip beside the banks of each arm is sized for them. The routing blockage over
the notch starts one spacing (0.21 um) beyond each notch edge on that edge's
pin layer, because the router takes a blockage for metal. The pins can
therefore end on the outline, and no wire of the block fits into the strip.

The 39 pins of the left edge take 12 Metal3 tracks (5.04 um) in the middle of
the left edge of the corner square, slots 142 to 180 (716 um to 907 um):
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``angle_trigger``, and
the ring port with its reset and clock.

9.5 Power grid
--------------

The grid has horizontal straps on Metal5 and vertical straps on TopMetal1, both
cut at the notch, and Metal1 rails in the standard-cell rows. The macros'
supply pins are vertical Metal4 stripes. Over the unturned macros (banks 0 and
1, line buffers) the Metal5 straps cross the stripes and join them. The turned
macros of banks 2 and 3 have horizontal stripes, parallel to Metal5, so they
are joined from TopMetal1 straps through via stacks with Metal5 landing pads
(design review, DR-4). This also leaves their Metal5 tracks to signals.

The supply pins of the block are on TopMetal1, and the chip joins them from
TopMetal2. The static IR drop is held within 3% per rail (36 mV at 1.2 V), with
feed points at the assumed TopMetal2 crossings. The drop in the chip grid adds
to that of the block, and the 3% is the share of the block in the chip budget.

9.6 Fill
--------

The block carries its own fill, because its abstract blocks Metal1 to
TopMetal1 over the whole L and the chip cannot fill there. Fill covers Activ,
GatPoly, Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to the chip and
gets no fill.

Decap cells (``sg13g2_decap_8``, then ``sg13g2_decap_4``) take the free row
space. The route stage places them ahead of detailed routing, which then keeps
the Metal1 spaces to their supply pins (placed after routing, they break
M1.b). Two sites stay free at each end of every gap, for antenna diodes and
pin access, and the finish stage fills those with fill cells. The decap cells
carry the Activ and GatPoly of the rows, where fill shapes may not go because
a device layer of the GDS must not overlap a cell.

The fill stage then adds boxes on the filler datatype (22) to the top cell of
the GDS and writes the L as its boundary (prBoundary, 189/0), so that density
counts over the block and not over the notch. Sizes, spaces and limits are
read from the rule file of the PDK at run time. Every box lies inside the L
and keeps the rule's space to the edge of the L and to the drawn shapes.
Activ, GatPoly and Metal1 to Metal4 fill stays out of every macro, and Activ
and GatPoly fill also out of every cell, fill and decap cells included. The
SRAMs obstruct Metal1 to Metal4 only and contain no Metal5 and no fill
exclusion, so Metal5 is filled over them as well. Each layer is filled with
the largest box that the rules allow first and the PDK's own box size in what
is left, as given in the following table.

==============  =====================  ==============================================  ========
Layer           Boxes                  Space to cells and drawn shapes                 Between
==============  =====================  ==============================================  ========
Activ           5 × 5, then 3.4 × 3.4  1.5 um to cell layout boxes, macros and edge    1.6 um
GatPoly         5.0 × 1.4 um           1.1 um to cell layout boxes, macros, edge and   0.8 um
                                       Activ fill
Metal1 to 4     5 × 5, then 5 × 2 um   0.42 um to metal, pins, macros and edge         1.2 um
Metal5          5 × 5, then 5 × 2 um   0.42 um to metal, pins and edge                 1.2 um
TopMetal1       10 × 10, then 5 × 10   3.0 um to metal, pins, macros and edge          3.0 um
==============  =====================  ==============================================  ========

The layout box of a cell holds its wells and implants, so the spaces to it
cover every space rule of the fill to the layers of the cell.

The fill is placed in tiles of 100 um, each filled in passes whose pattern
origins differ, and boxes of two passes came as close as 0.035 um, against
the 0.42 um of the PDK's fill space rules (M1Fil.b to M5Fil.b). Every box
that stands closer than the space of the table to a box placed before it is
therefore dropped. This takes 460 of about 357,500 boxes, all on Metal1 to
Metal5.

The densities of the filled GDS of run signoff-06 are given in the following
table, over the L and, for comparison, over its bounding box, which the
density rules would take without the boundary shape. The figures over the L
are those of the PDK's density deck. The box and window figures are those of
the fill stage's own report, whose window column is the lowest coverage of
the 800 um windows that the rules step by 400 um, counted over the part of
each window that lies in the L. The column before fill is that of run
fill-01.

==========  ==========  ==============  =============  ===========  ===============
Layer       Limit       Before, over L  After, over L  After, box   Lowest window
==========  ==========  ==============  =============  ===========  ===============
Activ       35 to 55%   30.2%           40.24%         33.8%        38.9% (25%)
GatPoly     15%         19.7%           26.70%         22.4%
Metal1      35 to 60%   25.0%           40.72%         34.2%        38.3% (25%)
Metal2      35 to 60%   18.4%           40.44%         34.0%        27.1% (25%)
Metal3      35 to 60%   21.4%           41.64%         35.0%        28.4% (25%)
Metal4      35 to 60%   21.8%           45.73%         39.6%        36.2% (25%)
Metal5      35 to 60%   9.7%            50.73%         42.6%        41.4% (25%)
TopMetal1   25 to 70%   11.5%           34.07%         28.6%
==========  ==========  ==============  =============  ===========  ===============

Every global limit and every window is met over the L. TopMetal2 has no fill,
so its global minimum is left to the chip. The deck also flags the windows
that overlap the notch, since it selects them by their coverage of the whole
window, although its own figure for their part in the L meets the limit
(37.6 to 56.5%, run signoff-06).

10. Timing budget
=================

10.1 View-buffer read
---------------------

The binding path is the read of a view-buffer macro into its capture register.
Its budget at the slow corner is given in the following table.

============================  ===============
Item                          Time
============================  ===============
Clock period                  10.00 ns
Macro clock-to-output         7.50 ns
Late derate of 5%             0.38 ns
Setup uncertainty             0.30 ns
Capture flip-flop setup       0.20 to 0.40 ns
Left for wire and clock skew  1.42 to 1.62 ns
============================  ===============

The capture register therefore sits at the output pins of the macro in the
channel. The clock pins of the macros may be clocked earlier than the logic.
This eases the read path and the macro input hold of 0.8 to 1.4 ns at the slow
corner, and the paths into the macros (input setup up to about 1.0 ns) have the
slack for it. The line-buffer macro has a clock-to-output of about 5.2 ns and
is not binding.

10.2 Pipeline stages
--------------------

Every other stage is designed for about 6 ns of logic. A full adder or
multiplexer takes about 0.25 to 0.4 ns at the slow corner, and the period also
carries the uncertainty, the derate, about 0.6 ns of flip-flop clock-to-output
and setup, and the wire. The saturating add with its forwarding multiplexer,
the median edge detection, the parameter update and the CRC each fit one cycle.
The Golomb-Rice code assembly and the packer's shift take two stages each.

10.3 Ports
----------

The port delays of the interface document, section 2, leave the budgets inside
the block given in the following table.

=======================  =======  =======  ========================
Ports                    Period   Outside  Inside, less uncertainty
=======================  =======  =======  ========================
Readout                  10.0 ns  4.5 ns   5.2 ns
Link                     12.8 ns  4.5 ns   7.9 ns
Ring                     40.0 ns  20.0 ns  18.8 ns
Every port in ``shift``  40.0 ns  20.0 ns  18.8 ns
=======================  =======  =======  ========================

The readout and link output registers sit at their edges, because a
clock-to-output, the wire to the pin and the clock skew must fit in those
budgets. Only the count, address, trigger, reset and scan inputs reach their
first register through no more than a load multiplexer. The readout valid and
bank bits pass the slot write enables and the crossbar's age compare,
``link_ready`` passes the load enable of the link output stage (section 5), and
the ring inputs pass the packet decode and the hop-count decrement. The logic
before the first register of each input in the built design is given in the
following table. The path is the delay of the group's worst path from the pin
to that register at the slow corner, input buffer included, on the layout of
run ports-01, before the written pin order. The slacks are the worst of each
group in ``func`` on the final layout (run signoff-05, ``make port-slack``),
setup at the slow corner and hold at the fast one.

=====================  ============================  =========================================  =======  ==========  =========
Inputs                 First register                Logic before it                            Path     Setup       Hold
=====================  ============================  =========================================  =======  ==========  =========
``ro*_valid``          Slot valid, ready, slot       AND with ready, lowest free slot, buffer   2.24 ns  +1.959 ns   +0.204 ns
                       loads, age matrix             tree to the slot write enables
``ro*_data[49:48]``    Slot bank, age matrix         Load multiplexer, bank compare with every  2.22 ns  +2.190 ns   +0.145 ns
                                                     other slot (age compare)
``ro*_data[58:50]``    Slot address                  Load multiplexer                           0.83 ns  +3.587 ns   +0.166 ns
``ro*_data[47:0]``     Slot counts                   Load multiplexer                           0.92 ns  +3.040 ns   +0.120 ns
``ro*_data[63:59]``    None                          Not connected (reserved and sub-frame)
``link_ready``         Link outputs (67), FIFO read  OR with ``link_valid`` low, AND with not   3.88 ns  +3.222 ns   +0.268 ns
                       pointer (10)                  empty, buffer tree to the load selects
``ring_in_frame``      Ring outputs, packet          None to ``ring_out_frame``, packet         1.79 ns  +16.319 ns  +0.128 ns
                       position, command             decode and byte select to the rest
``ring_in_data``       Ring output byte, command,    Hop-count decrement and zero compare,      2.18 ns  +15.716 ns  +0.254 ns
                       addressed flag                byte select, load multiplexer
``angle_trigger``      Synchronizer, first stage     None                                                +9.251 ns   None
``rst_core_n``         Reset synchronizer            None (asynchronous clear)                           +8.586 ns   None
``rst_link_n``         Reset synchronizer            None (asynchronous clear)                           +9.059 ns   None
``rst_ring_n``         Reset synchronizer            None (asynchronous clear)                           +9.469 ns   None
``scan_in``            First flop of each chain      None (scan input)                                   +17.433 ns  +0.027 ns
``scan_en``            None                          Held constant in each mode
``test_mode``          None                          Held constant in each mode
=====================  ============================  =========================================  =======  ==========  =========

The setup slack of the asynchronous inputs is against their bound of 10 ns to
the synchronizer, and they have no hold check. The slack of ``scan_in`` is that
of ``shift`` (setup at the slow corner, hold at the fast one), because the
functional mode holds it at 0.

10.4 Clock trees
----------------

Each clock has one tree from its port. ``clk_core`` and ``clk_link`` enter at
the inner corner of the notch, and ``clk_ring`` on the left edge (section 9.4).
The clock-tree stage clocks every macro ahead of the flip-flops around it by
hanging its clock pins two buffer levels above their leaves, for the read path
and the macro input hold of section 10.1. In ``shift`` the same trees carry
the tester's clocks and ``scan_en`` holds every clock gate open. The shift
mode thus has no tree of its own. Its arrivals equal those of ``func``, because
they depend neither on the period nor on the enables of the gates. The macro
advance matters in ``func`` only, since ``test_mode`` holds the SRAMs disabled
during the shift.

The arrival at a sink is the rising-edge arrival at its clock pin at the slow
corner, with the extracted parasitics and the driving cell of the clock port,
and without the 5% derate, which the budgets carry separately. The targets
bound three measures:

- The flip-flop skew of a clock is the spread of the arrivals over all its
  flip-flops, clock gates and macros left out.
- The macro advance of a macro clock pin is the mean arrival of the
  flip-flops that take the macro's read data, less the arrival at the pin.
- The insertion delay of a clock is the latest arrival at any of its sinks.

The targets and the figures of the final layout of run clocks-01 are given in
the following table.

============  ===============  ===============  =============================================
Clock         Measure          Target           Run clocks-01
============  ===============  ===============  =============================================
``clk_core``  Flip-flop skew   0.45 ns at most  0.398 ns (1.878 to 2.276 ns, 7,789 flip-flops)
``clk_core``  Macro advance    0.15 to 0.80 ns  0.278 to 0.495 ns (18 macro clock pins)
``clk_core``  Insertion delay  2.50 ns at most  2.276 ns
``clk_link``  Flip-flop skew   0.06 ns at most  0.022 ns (101 flip-flops)
``clk_link``  Insertion delay  0.70 ns at most  0.575 ns
``clk_ring``  Flip-flop skew   0.06 ns at most  0.024 ns (100 flip-flops)
``clk_ring``  Insertion delay  0.90 ns at most  0.784 ns
============  ===============  ===============  =============================================

The advance is bounded on both sides. It adds to the 1.42 to 1.62 ns that the
read path leaves for wire and clock skew (section 10.1). It also takes the same
time off the delay that each macro input needs for its hold of up to 1.38 ns
at the slow corner, against a flip-flop clock-to-output of about 0.36 ns. The
hold buffers of the clock-tree stage were sized with the advance in place, and
an input loses hold slack as its macro's advance shrinks. The least hold slack
into a macro at the slow corner is 0.221 ns, at a data input of the odd line
buffer, whose macro leads by 0.348 ns (run clocks-01). At the lower bound of
0.15 ns that input still holds, by about 20 ps. The bound is also about one
buffer level of the built tree at the slow corner (0.14 to 0.25 ns), and a
macro that has lost its advance falls below it.

The paths into the macros lose setup slack one for one with the advance. Their
budget at the slow corner is given in the following table, for a stage of
section 10.2 that ends at a macro input.

===============================  ===============
Item                             Time
===============================  ===============
Clock period                     10.00 ns
Setup uncertainty                0.30 ns
Macro input setup                up to 1.00 ns
Flip-flop clock-to-output        about 0.40 ns
Logic of one stage               about 6.00 ns
Late derate of 5%                0.32 ns
Left for wire and macro advance  about 1.98 ns
===============================  ===============

The upper bound of 0.80 ns leaves about 1.2 ns of that for the wire. On the
layout of run clocks-01, the worst path into a macro (the add into the write
data of bank 0) has 1.674 ns of setup slack with its macro 0.319 ns ahead, and
the worst read path has 1.647 ns with its macro 0.282 ns ahead (bank 1).

The flip-flop skew of ``clk_core`` comes out of the setup margin of every path
between its flip-flops, and the hold repair covers it at the fast corner. A
stage of section 10.2 leaves about 2.8 ns of the period for wire and skew
(10.00 ns less 0.30 ns of uncertainty, 0.60 ns of clock-to-output and setup,
6.00 ns of logic and 0.33 ns of derate), and the target of 0.45 ns takes a
sixth of it. The worst ``clk_core`` setup path of the finish stage starts on
the latest leaf of the tree, in the predictor, where a later tail costs that
path its slack directly.

The 5% derate applies to the clock paths as well. On the part of the launch
and capture paths that two sinks do not share, it can cost up to 10% of the
insertion delay, 0.25 ns at the bound of 2.50 ns for ``clk_core``. The timing
models give the chip the insertion delay of each clock pin (the integration
notes, section 9), and the chip balances its own tree to it. Each insertion
target therefore lies only 0.12 to 0.22 ns above the built tree. The link and
ring flip-flops are port registers or sit next to them. Their port budgets
count from the mean arrival at the port registers (section 10.3), and the
distance of a register from that mean comes out of its port budget and hold
margin. Those trees, of about 100 flip-flops each, are therefore held to
0.06 ns of skew, about the hold uncertainty of 0.05 ns.

Every target keeps a margin over the built trees but fails a tree that
drifts. A macro whose clock pins hang on the leaf of its own read-data
flip-flops leads by 0.012 ns, and a leaf buffer replaced by a delay cell at
the latest flip-flop takes the ``clk_core`` skew to 0.942 ns and the insertion
to 2.820 ns (run clocks-01). A leaf buffer one drive strength weaker
(``sg13g2_buf_1`` for ``sg13g2_buf_4``) at the same flip-flop moves the skew
by only 0.047 ns, to 0.444 ns, and passes.

The final-layout check (``make check-final``) measures the targets on the
final layout in ``func``, with the slow libraries and the parasitics that the
finish stage extracts for the slow corner. It fails on a missed target and on
any clock, sink or tree net that it cannot measure, and it reads the targets
from the clock-tree check section of the layout settings. The latency report
of the finish stage gives ``clk_core`` a skew of 1.033 ns at the slow corner
(1.356 to 2.389 ns). That figure counts the macros, which lead on purpose, and
applies the derate to both ends. It is not held to a target.

The targets bound the slow corner only. At the fast corner the same trees give
``clk_core`` 0.171 ns of flip-flop skew, an advance of 0.111 to 0.195 ns and
0.907 ns of insertion delay, ``clk_link`` 0.004 ns of skew and 0.225 ns of
insertion delay, and ``clk_ring`` 0.019 ns and 0.341 ns (run clocks-01). Hold
at the fast corner is judged by the sign-off timing.

11. Throughput
==============

11.1 Accumulation
-----------------

The sustained workload runs a view every 10,000 core cycles. Each port offers a
beat every second cycle, and the four ports read eight rows each (port *N* rows
8\ *N* to 8\ *N* + 7) in raster order, in lockstep, for four sub-frames. A view
is then 8,192 beats, 2,048 a port, which take 4,096 cycles (41 us of the 100 us
view).

All four ports present pixels of the same bank in the same cycle. A bank
receives four beats at once every eight cycles. While the previous view drains,
the drain takes one read slot of a bank in four, which leaves six slots in
eight cycles for the four beats. Ingest buffers and bank queues of a few beats
absorb the burst, and ready stays high through the whole view. Ready falls only
for a close, the clear after a core reset, or the core reset itself.

11.2 Stream
-----------

The link takes one 64-bit word every 12.8 ns (78.125 MHz). The stream figure
of a view runs from the transfer of its header to that of its trailer, so a
view of *P* payload words sent back to back spans (*P* + 1) × 12.8 ns. The
sizes that bound a view in the built design, with two coder lanes, are given in
the following table.

==================  ================  ==============================================
Item                Value             Origin
==================  ================  ==============================================
Counts of a view    8,192             64 × 32 pixels, four bins
Longest code        32 bits           Escape (section 4.3)
Payload words *P*   4,096 at most     8,192 × 32 bits / 64 bits
Frame words         4,098 at most     Header, payload and trailer
Coder time          40,960 ns         8,192 counts at two a cycle, 4,096 cycles
Packer rate         10.0 ns a word    At most one word a cycle (section 4.4)
Link rate           12.8 ns a word    One word a ``clk_link`` cycle
==================  ================  ==============================================

The coder takes its 4,096 cycles for every view, whatever the codes, unless it
waits for the link. The drain and predictor deliver up to a pixel a cycle,
twice what two lanes take, so neither the drain nor the predictor's hold at
the start of a row (section 4.2) costs the coder a cycle, which the workload's
longest span of 40,986 ns confirms. The link idles only while the FIFO is empty, when the coder
runs, and the coder waits only while the FIFO is full, when the link works off
a backlog. A view therefore spans the coder time plus the time that the coder
waits. The packer builds a backlog by at most 2.8 ns a word (12.8 ns less 10
ns), and the trailer adds one word time. The worst order puts the long codes
last, and a view of *P* payload words then spans at most 40,960 + 2.8 *P* +
12.8 ns. At *P* = 4,096, when every code has 32 bits, this is 52,441.6 ns,
which equals 4,097 word times back to back. The limit of 52,480 ns (4,100
word times) is met by construction, with 38.4 ns (three word times) to spare.
The bound assumes that the header is released with the first payload word
(section 4.5).

The adaptation keeps real views far below this bound. Each escape raises *k*
by 2, and at *k* ≥ 13 no escape is possible because *m* ≤ 131,070 < 16 ×
2\ :sup:`13`. A bin can therefore send at most 45,129 bits in a view, so a
view has at most 180,516 code bits or 2,821 payload words, fewer than the
3,200 words that the link carries in the coder time. At two lanes the link's
share is 25 bits a code. Over any run of its codes a bin can get ahead of that
share by at most 49 bits (seven escapes in a row from *k* = 0), so the four
bins together by at most 196 bits, about three words, which the 16-word FIFO
holds. The coder thus never waits for the link, and every view spans the coder
time of 40,960 ns plus the fixed delay of the pipeline after the last count,
about 11.5 us inside the limit. These figures are written by
``model/stream_bound.py``, which lets every mapped residual take any value and
so ignores that *m* follows from the counts and their neighbors.

The bound and the adaptation limit are given in the following table beside the
workload, whose largest view is the largest stream that the model's search
finds (section 12.1) and the largest that the testbench exercises.

=========================================  ============  ===================  ==========
View                                       *P*           Span                 Margin
=========================================  ============  ===================  ==========
Every code 32 bits, the bound              4,096         52,441.6 ns          38.4 ns
Adaptation limit                           2,821         40,960 ns and delay  11.5 us
Workload of run signoff-04, four views     881 to 2,553  40,986 ns at most    11,494 ns
=========================================  ============  ===================  ==========

The first two rows are derived and not simulated. The testbench does not reach
a view of more than 2,553 payload words.

11.3 Bench figures
------------------

The testbench prints the two figures given in the following table for the
sustained workload, which includes views of the largest stream that the
reference model can build.

==============================  ================================================================  =========
Figure                          Definition                                                        Limit
==============================  ================================================================  =========
``FIGURE accumulate_cycles N``  Largest, over the views, of the cycle in which the last beat of   4,096
                                a view is accepted, less the cycle in which its first beat is
                                accepted, plus 2 for the two-cycle slot of the last beat. It is
                                4,096 with no stall.
``FIGURE stream_ns N``          Largest, over the views, of the time of the trailer transfer      52,480 ns
                                less the time of the header transfer, in ns, with ``link_ready``
                                held high
==============================  ================================================================  =========

The accumulation limit holds only if the ingest buffers and bank queues absorb
the lockstep pattern with no back-pressure, also while the drain takes its read
slots (design review, DR-11). The stream limit holds only if the header is
released with the first payload word (section 4.5).

12. Verification
================

12.1 Reference model and test cases
-----------------------------------

The reference model takes beats, closes and register writes and gives the
link stream of each view. Its decoder turns a stream back into counts and
checks the header, word count and CRC. The model writes the test cases that
the testbench reads, three files a case in ``$readmemh`` form, as given in the
following table.

===================  ===============================================================================
File                 Content, one value a line
===================  ===============================================================================
``NAME.beats.hex``   64-bit beats as on a readout port (16 hex digits), view after view
``NAME.stream.hex``  66-bit link words (17 hex digits: last and first flags in bits 1 and 0 of the
                     top digit, then the data), the expected frames of the views in order
``NAME.meta.hex``    32-bit values: the number of views, the module identifier, the ``K_INIT``
                     register value, then for each view its number of beats and of frame words
===================  ===============================================================================

The expected frames assume view numbers from 0, ``FIRST`` on view 0 and
neither ``LATE`` nor ``LOST``. A run whose timing changes a header (resets,
late closes, lost triggers) compares the payload words exactly and checks the
header and trailer field by field, with the CRC computed again. Beats of a
view are applied in file order.

No view can consist of 8,192 escaped codes, because every escape raises *k*
by 2 (section 11.2). The worst-case view of the workload is the largest
stream that the model's search finds, with no pixel's count above
4 × 4,095, so that no count saturates.

12.2 Testbench runs
-------------------

The self-checking testbench drives the three clocks, the resets, the readout
ports, the ring, the trigger and ``link_ready``. It checks every link word
against the reference model and decodes every view back to counts, which it
compares with its own tally of the accepted beats. The tally adds every beat
and saturates at 65,535, as the banks do. Where a trigger falls among beats,
the tally moves to the next view at the first core edge after the trigger at
which all four ``roN_ready`` are 0, so each beat is counted in the view that
section 3.2 gives it without an assumption on the synchronizer latency. Its
runs are given in the following table.

=====================  ========================================================================
Run                    Content
=====================  ========================================================================
``workload``           Sustained workload of section 11, four views including the worst case
``core_reset``         Core reset alone in mid-stream with ``link_valid`` high, a beat offered
                       in the first cycle after it, and a core reset during a configuration
                       transfer
``link_reset``         Link reset alone in mid-stream, with the FIFO full and ``link_ready``
                       low, and held through two drains, the next view checked exactly
``ring_reset``         Ring reset alone during a configuration transfer and inside a write
                       packet, a ring read right after it
``trigger``            Trigger high at reset release, triggers close together, late close,
                       lost trigger
``link_ready``         ``link_ready`` toggling every cycle and in bursts at row ends
``ring``               Reads and writes of every register and of unmapped addresses
``beats``              Missing and late sub-frame-0 beats, saturation, reserved bits, an empty
                       view
``packer``             Escape boundaries at *k* = 0, long codes followed by escapes, mixed views
``random``             Random traffic on all ports, two seeds, and one close among the beats at
                       a seeded cycle and phase
``close_among_beats``  Closes among beats, as given below
=====================  ========================================================================

The ``close_among_beats`` run covers the closes that section 3.2 divides
between views. The first falls in sub-frame 3 of the lockstep workload, and
the rest of that sub-frame meets the sub-frame-0 beats of the next view. The
second is timed so that a sub-frame-0 beat of pixel 0 (100 counts in each
bin, after 100 in each of sub-frames 0 to 3) is accepted at the last edge at
which ready is 1, and the view must hold 500. That edge is the one before the
edge, counted from the trigger, at which ready was first seen 0 at the
previous close, because RTL simulation repeats the synchronizer latency
exactly. A sub-frame-3 beat (30) then waits through the close and is accepted at the first edge at which ready
is 1 again, followed by the next view's four sub-frames (7, 11, 12 and 13),
and that view must hold 73. Four more closes fall among sustained beats on all
four ports, at different cycles and at 0.05, 0.37, 0.62 and 0.93 of the core
period. Every close checks that beats were accepted at the edges on both
sides of it.

Release 1.2 adds the runs given in the following table for the trigger edge
select of section 13. ``EDGE`` is bit 0 of ``TRIG_CTRL``.

===================  ==========================================================================
Run                  Content
===================  ==========================================================================
``trigger_edge``     ``TRIG_CTRL`` keeps bit 0 only, and 0x08 reads 0 and ignores writes. With
                     ``EDGE`` at 1 falling edges close and rising edges do not. Changes of
                     ``EDGE`` with the trigger steady high or low close nothing. Lost triggers
                     and late closes with ``EDGE`` at 1
``edge_write``       Edges before the end of the write packet judged under the old setting and
                     edges 1 us after it under the new one, and edges inside the window of
                     section 13.2 accepted under either
``edge_core_reset``  Core reset alone with ``EDGE`` at 1. No edge is judged while the detector
                     is disarmed, the first falling edge after arming closes, a trigger low at
                     arming closes nothing, and the bound of 640 ns is asserted
``edge_ring_held``   Ring reset held across core releases, with the trigger high and low at
                     arming. Views close on rising edges (design review, CH-3)
``edge_ring_reset``  Ring reset alone with ``EDGE`` at 1, rising edges again after the reload,
                     the ring reset released inside the disarmed window with the bound asserted
                     from the ring release, and ``EDGE`` written while the ring side flushes
                     before the core release (design review, CH-6)
===================  ==========================================================================

The sign-off command allows at most twelve bench runs, which the runs of
release 1.1 take (``random`` counts twice, once for each seed). The five new
runs therefore form an extra bench of the sign-off configuration. At a
release an extra bench counts neither for coverage nor for mutants, so 20
hand-made mutants of the new logic (``tests/mutants/trigger/``) stand beside
the command's own draw. Every one must be caught by these runs, which
``make trigger-mutants`` checks (design review, CH-8). The runs of release 1.1 stay as they are and must
pass, except that the ``ring`` run takes 0x08 in place of 0x07 as its first
unmapped address (design review, CH-7).

The ``workload`` run takes the option ``+trigger_edge=1``, which writes
``EDGE`` at 1 before the first view, so that every view closes on a falling
edge. The stream compare of the sky130 reference with the routed netlist of
the ECO runs the workload with this option.

Every run also checks that no register output of a running domain changes
except at a rising edge of its own clock, while its own reset port is high.
The signals watched are given in the following table. A change in the same
time step as the own reset falling is allowed. The internal signals are
watched by a monitor bound into the RTL top, which is compiled only with the
RTL, because the bench must also run on netlists.

====================================================  ============  ==============
Signals                                               Clock         Own reset
====================================================  ============  ==============
``link_valid``, ``link_data``, ``link_first``,        ``clk_link``  ``rst_link_n``
``link_last``
``ro0_ready`` to ``ro3_ready``                        ``clk_core``  ``rst_core_n``
``ring_out_data``, ``ring_out_frame``                 ``clk_ring``  ``rst_ring_n``
``fifo_ready``, ``fifo_discard``, ``cfg_module_id``,  ``clk_core``  ``rst_core_n``
``cfg_k_init`` (internal), and ``cfg_trigger_edge``
in release 1.2
====================================================  ============  ==============

The bench also checks the clock gates of section 8.4 and the SRAM accesses
of sections 2 and 4.2, through monitors bound into the kit's clock gate and
SRAM cells by cell name, which the RTL and every netlist share. Before each
close that is not late, and at the end of every run, the bench holds an idle
window. It waits until the ports are idle and the stream of every closed view
is done, lets 32 core cycles pass for the last beats to be written, and then
holds 32 core cycles with all resets released, the trigger low, all
``roN_ready`` at 1 and no ring write. In that window no gated clock may have a
rising edge, and no SRAM port may be enabled at a clock edge. Between two idle
windows with no core reset between them, the enabled edges must equal the
accesses given in the following table, for *B* beats accepted and *V* views
closed in that interval.

====================================  ===============================================
SRAMs                                 Enabled clock edges
====================================  ===============================================
Line buffers, the macro of even rows  2,048 × *V* (1,024 writes and 1,024 reads a view)
Line buffers, the macro of odd rows   1,984 × *V* (1,024 writes and 960 reads a view,
                                      none in row 0)
View buffers, port A, all eight       2 × *B* + 4,096 × *V*
View buffers, port B, all eight       2 × *B* + 4,096 × *V*
====================================  ===============================================

The design's own bench may not reach inside the design, so these monitors
run in every simulator run of the bench (``make bench-all``) and in the
activity bench of the sign-off configuration, which repeats the ``packer``,
``link_reset``, ``core_reset`` and ``beats`` runs with them. The sign-off
command counts that bench for coverage and mutants, but not at a release.

The reset runs assert each reset alone between edges of the clocks that they
watch. After a core reset the link outputs may hold for up to four
``clk_link`` edges, the time for the reset to reach the link side through a
synchronizer.

The three reset runs and the ``link_ready`` run also run on the routed
netlist with the delays of the slow and the fast corner and the cells' timing
checks, at four phases of the clocks (``make reset-timed``). There an output
may change up to its domain's latest clock-to-output delay after the edge, an
edge less than the reset-to-output delay after a reset is asserted is not
checked, and every violated timing check must lie at a synchronizer's first
stage or in a domain whose own reset is asserted.

The packer case uses 29-bit codes followed by escapes. A 29-bit code
(*k* = 13, quotient 15) is the longest short of an escape, because a mapped
residual has at most 17 bits.

13. Change 1: trigger edge select
=================================

Release 1.2 lets the ring select the edge of ``angle_trigger`` that closes a
view. Its RTL is that of release 1.1 with the changes of section 13.4, and
release 1.2 put the change into the routed layout of release 1.1 by a
functional ECO, so that the placement, the clock trees and the closure of that
layout stood. Both releases are built from commit 31157f7, where the change is
still a patch applied to a copy of the sources. Since then the change is part
of the sources, the testbench and the reference model, and every later
implementation is built with it from synthesis on. Sections 13.5 and 13.6
describe the ECO of release 1.2 and stay as its record.

13.1 Register
-------------

Register 0x07 ``TRIG_CTRL`` (read-write, reset 0x00) is added to the registers
of the interface document, section 5.2. Its bit 0 ``EDGE`` selects the edge
that closes a view, 0 the rising edge as in release 1.1 and 1 the falling
edge. Bits 7:1 read 0 and ignore writes, and the unmapped addresses become
0x08 to 0x7F. ``TRIG_CTRL`` is held in the ring domain and reset by the ring
reset only, like ``MODULE_ID``, ``K_INIT`` and ``SCRATCH``.

13.2 Edge rule
--------------

``EDGE`` reaches the core with ``MODULE_ID`` and ``K_INIT`` in the
configuration handshake of section 6.2, whose held data grows to 14 bits. A
ring write, a ring reset and a core reset each reload the core copy, as they
do for the other two registers. Unlike those, ``EDGE`` takes effect when the
core copy loads and not at the next close.

The edge detector of section 3.1 keeps the synchronized trigger and its
previous sample. With ``EDGE`` at 0 an edge is a synchronized sample of 1
whose previous sample was 0, and with ``EDGE`` at 1 a sample of 0 whose
previous sample was 1. An edge is judged once, in the core cycle in which the
synchronized sample first differs from the previous one, under the ``EDGE`` of
the core copy in that cycle. A change of ``EDGE`` while the trigger is steady
therefore closes no view.

The synchronizer takes two or three core cycles. An edge that reaches
``angle_trigger`` from 30 ns to 10 ns before the ``clk_core`` edge at which the
core copy loads can thus be judged under either setting. Earlier edges are
judged under the old setting and later ones under the new. Seen from the ring,
an edge before the end of the write packet is judged under the old value, and
an edge at least 1 us after the end of the packet under the written value.

A close, a late close and a lost trigger are otherwise as in section 3, with
the selected edge in place of the rising edge.

13.3 Arming after a reset
-------------------------

After a core reset the core copy holds ``EDGE`` at 0, while the ring may hold
1. The detector therefore stays disarmed after the release until the first
load of the core copy has completed. An edge while it is disarmed is ignored
and counted nowhere. The ring's ``EDGE`` is at its default while the ring side
is held in reset or flushes after a ring reset, and the core sees this as the
ring's flush request through its synchronizer. The detector arms then as
well. A core released while the ring reset stays asserted thus closes views
on rising edges, as release 1.1 does (design review, CH-3), and these views
carry ``MODULE_ID`` 0x00 and ``K_INIT`` 2, the reset values of the core copy.
Once armed, the detector stays armed until the next core reset. The warm-up of
section 3.1 applies as before, so the level of the trigger when the detector
arms closes no view.

The disarmed window ends at most 16 ``clk_ring`` cycles (640 ns) after the
later of the two releases of ``rst_core_n`` and ``rst_ring_n``. With the ring
reset asserted across the core release it ends within eight ``clk_core``
cycles of the core release. The bound counts the core reset synchronizer, the
flush handshake of section 8.2 and one configuration transfer. After a ring
reset alone the detector stays armed and the core copy keeps its ``EDGE``
until the reload that follows the flush, which completes within the same
640 ns of the ring release. In RTL simulation the detector arms about 350 ns
(about nine ring cycles) after the release of a core reset alone, and within
30 ns with the ring reset held.

The detector arms long before the clear of section 2.4 ends, so an armed
detector can start a close during that clear. As in release 1.1, the close
waits for the end of the clear, and the closed view holds no beats, because
the readout ports are not ready until then.

A ring write of ``EDGE`` made while the ring side still flushes after a ring
reset, before the core is out of reset, takes effect at the load that follows
the flush, like any write. The core arms under the default as soon as it sees
the ring's flush, so edges before that load are judged as rising edges
(design review, CH-6).

13.4 Patch
----------

The change touches the RTL, the testbench, the reference model and the
constraints of release 1.1. At commit 31157f7 it is the patch
``eco/change1.patch``, which make applies to a copy of the sources. It adds
the registers given in the following table, and the write decode and read
data bit of address 0x07 in the ring domain.

================================  ======================  =============  ============================================
Register                          Clock                   Reset          Function
================================  ======================  =============  ============================================
``u_registers.trigger_edge``      Gated ring write clock  0, ring reset  ``EDGE``, written at 0x07 and read as bit 0
                                  (as ``MODULE_ID``)
``u_registers.config_hold[13]``   ``clk_ring``            None           ``EDGE`` in the held data of the handshake
``u_registers.cfg_trigger_edge``  ``clk_core``            0, core reset  Core copy, loaded with the other core copies
``u_view_ctrl.trigger_armed``     ``clk_core``            0, core reset  Set when the core copy loads and while the
                                                                         core sees the ring's own flush request, held
                                                                         until the next core reset
================================  ======================  =============  ============================================

The edge term of view control is the AND of ``trigger_armed``, the end of the
warm-up, the synchronized sample XOR ``EDGE`` and the inverse of the previous
sample XOR ``EDGE``. The flush handshake (``tfa_flush``) gets the output
``other_flushing``, the other side's request as synchronized on this side,
which the core side of the register handshakes passes to view control.

The ``set_max_delay`` and the hold false path from ``config_hold`` to the core
copy now also name ``u_registers.cfg_trigger_edge*``, in both modes, so that
the new bit is timed as a crossing like the other core copies (design review,
CH-2).

The synthesis of release 1.1 and that of the changed copy are compared
register by register. The compare lists the registers given in the following
table, which are the ones that design review item CH-1 calls for, and the
netlist patch of section 13.5 is derived from that list.

================================================  ====  =========================================
Register                                          Bits  Change
================================================  ====  =========================================
``u_registers.trigger_edge``                      1     Added
``u_registers.config_hold[13]``                   1     Added
``u_registers.cfg_trigger_edge``                  1     Added
``u_view_ctrl.trigger_armed``                     1     Added
``u_ingest0.ro_ready`` to ``u_ingest3.ro_ready``  4     Next state, through the accept enable
``u_ring_stop.ring_out_data[0]``                  1     Next state, read data of 0x07
``u_view_ctrl.close_pending``                     1     Next state, edge term
``u_view_ctrl.lost_pending``                      1     Next state, edge term
``u_view_ctrl.status_lost[7:0]``                  8     Next state, edge term (``LOST`` counter)
``u_view_ctrl.view_flags[2]``                     1     Next state, edge term (``LOST`` flag)
Total                                             20    4 added and 16 changed
================================================  ====  =========================================

13.5 Netlist patch
------------------

The netlist patch is sourced by the ECO stage on the final database of
release 1.1. It inserts the edge select ahead of the one ``and4`` gate of the
edge term, on two of its inputs. An ``xor2`` of the synchronized sample with
the core copy, followed by an ``and2`` with ``trigger_armed``, drives the
gate's synchronized-sample input. An ``xor2`` of the previous sample with the
core copy drives the inverter that feeds the gate's previous-sample input.
The changed registers of the core take the edge term from that gate.

In the ring domain an ``and4`` decodes address 7 from the read multiplexer's
``nor4`` of the upper four address bits and from bits 2, 1 and 0. A ``mux2``
loads ``trigger_edge`` from ``ring_out_data[0]``, which holds the write data,
at that decode. An ``and2`` of the decode with ``EDGE`` feeds an ``xor2`` on
the read multiplexer's bit-0 net. That net is 0 at address 0x07, so the
``xor2`` puts ``EDGE`` there and leaves the other addresses as they were.
Bit 13 of the held data is a ``mux2`` on the handshake start, with a separate
tie cell on ``RESET_B`` like the other held-data flip-flops. The core copy
is a ``mux2`` on the load select. The arming register takes an ``or3`` of
itself, the load select and the output of the synchronizer of the ring's
flush request. Address bit 1 already drives eight loads, the fanout limit, so
a buffer takes over its scan-data load and also drives the decode.

The expected cells of the patch are given in the following table. They are
the target of the ECO, stated before it ran, and run eco-change1-01 added
these and no other cell.

=====================  =====  ==============================================================
Cell                   Count  Function
=====================  =====  ==============================================================
``sg13g2_sdfrbpq_1``   4      The four new registers, as scan flip-flops
``sg13g2_mux2_1``      3      Loads of ``trigger_edge``, ``config_hold[13]`` and
                              ``cfg_trigger_edge``
``sg13g2_xor2_1``      3      Synchronized sample and previous sample with ``EDGE``, ``EDGE``
                              onto bit 0 of the read data
``sg13g2_and2_1``      2      Arming of the synchronized-sample input, ``EDGE`` at the read
                              decode
``sg13g2_and4_1``      1      Decode of address 7
``sg13g2_or3_1``       1      Next state of ``trigger_armed``
``sg13g2_tiehi``       1      ``RESET_B`` of ``config_hold[13]``, which has no reset
``sg13g2_buf_1``       1      Scan-data load of address bit 1, and the decode
Total                  16
=====================  =====  ==============================================================

No cell of the start is removed, moved or resized. Pins of start cells are
rewired only at these places:

- the ``and4`` gate of the edge term and the inverter that feeds it,
- the output gate of bit 0 of the read multiplexer,
- the scan-data inputs of the four flip-flops that follow the new ones in
  their chains,
- the scan-data input of ``reg_address[0]``, which the buffer takes over.

Decap cells beside the new cells are removed to make room, and no other cell.
The patch leaves no dead gate, so the sweep removes none.

Each new flip-flop is stitched into the chain of its clock after a flip-flop
of that chain near it. ``trigger_edge`` and ``config_hold[13]`` go into chain
7, and the two ``clk_core`` flip-flops into chains 2 and 3, one each, so
chains 2 and 3 grow by one flip-flop and chain 7 by two. Each new clock pin
joins a leaf of the tree of its clock that drives fewer than eight loads.

The ECO stage reads the constraints before the new registers exist, and its
crossing exceptions would then miss the new core copy. The netlist patch
therefore reads the constraints again after its edits (design review, CH-9).
New instance names that contain brackets are escaped as the database holds
them, because the extracted parasitics otherwise lose the clock pin of
``config_hold[13]`` (design review, CH-10).

13.6 ECO targets
----------------

The targets of the ECO are given in the following table. The run record of
the ECO (run eco-change1-01) gives the measured figures.

========================================  ===============================================================
Item                                      Target
========================================  ===============================================================
Cells added                               Exactly the 16 cells of section 13.5
Start cells removed, moved or resized     None, except those that the patch replaces (none)
Pins of start cells rewired               Only those of section 13.5
Dead gates                                None
Registers that differ from release 1.1    Exactly the 20 of section 13.4, in the routed netlist
Equivalence                               Final netlist equal to the synthesis of the changed copy, with
                                          nothing unproved
Scan chains                               Chains 2 and 3 one flip-flop longer and chain 7 two, each chain
                                          in one clock domain
New clock sinks                           On leaves of their clock's tree with fewer than eight loads
Clock trees                               The targets of section 10.4
Limits                                    Every locked limit of release 1.1, from the same limits file
Link stream with ``EDGE`` at 1            Bit-identical between the sky130 reference and the routed
                                          netlist on the workload
Decap cells removed                       Only beside the new cells, recorded as a figure
Nets rerouted                             Recorded as a figure
Slack change of untouched endpoints       Recorded as a figure
========================================  ===============================================================

The sign-off configuration of the ECO reads the same limits and the changed
constraints. Its frozen comparison starts from the final database of release
1.1 and keeps the ports, pins, pin order, outline, placement and clock trees,
with the four new clock sinks as its only exceptions. Decap cells are
physical cells, which that comparison does not count, so their removal is
recorded by the cell counts of the ECO stage and not listed (design review,
CH-4). The router can move wires next to the touched nets, and the nets
rerouted and the slack change of untouched endpoints are therefore measured
and not bounded in advance (design review, CH-5).

14. Release 2.0: power and area recovery
========================================

Release 2.0 has the function, latency and link stream of release 1.2. Its
register groups that load under one enable are clocked through clock gates of
their own instead of holding their value through a multiplexer. The IHP
flip-flops have no enable, so in release 1.2 every held bit costs an
and-or-invert gate and an inverter and takes a clock edge in every cycle of
its clock. A gated group loads at every edge of its gated clock and needs
neither.

14.1 Group gates
----------------

A group gate is a ``tfa_clock_gate`` (``sg13g2_slgcp_1`` on IHP,
``sky130_fd_sc_hd__sdlclkp_1`` on sky130) whose enable is the load condition
of its group. The registers behind it have no hold condition, so their next
state is the value that the group took at a load in release 1.2. Where a group
has two sources (a queue entry that takes a new item or the one above it),
the source select stays and only the hold input goes.

Every gate hangs directly on the ungated clock of its domain. A group that
lies behind a unit gate of release 1.2 (a bank gate or the stream gate) is
clocked from ``clk_core`` by a gate of its own, whose enable is the group's
load condition ANDed with the unit enable (``clock_enable`` of the bank,
``stream_enable`` of the stream path). No gate stands behind another, so
every gated leaf is at most one gate from the root of its tree. The unit gates
stay for the registers of their unit that load in every cycle of the unit
clock.

The group gates of release 2.0 are all on ``clk_core``. The block has 99
clock gates, the seven of section 8.4 and 92 group gates, of which 16 gate
the words of the link FIFO's memory.

14.2 Rules of the gates
-----------------------

Every gate of the block follows the rules given below.

1. A gate is open while the reset of its own domain is asserted. Its enable
   is ORed with the inverse of the domain reset, so that the registers behind
   it see clock edges during the reset whatever state the gate latch and the
   registers start in.
2. A gate is closed while every unit is idle, in the window that the
   testbench holds before each close that is not late and at the end of each
   run (section 12.2). A group that loads inside that window keeps its hold
   multiplexer (section 14.5).
3. A gate's enable comes from registers through a few levels of logic. The
   clock pin of a gate lies about 0.5 ns ahead of the leaves behind it, so the
   enable must settle that much earlier than the data of the group.
4. ``scan_en`` drives the test enable of every gate, which opens it in
   ``shift``.

The write gate of the link FIFO and the gates of its 16 memory words are the
one exception to rule 1. They stay shut during a core reset, because the link
side can still read words of the FIFO memory for up to two ``clk_link``
cycles before it sees the core's flush request (design review, DR-5). A word
gate opens on a push to its word alone, so the clear of the pointer, which
finds the pointer unknown after a reset, writes no word.

14.3 Gate list
--------------

The clock gates of the block are given in the following table. The duty is
the share of ``clk_core`` cycles (``clk_ring`` for the ring write gate) in
which the group loads on the workload, outside reset. Where a row names
several gates, the duty is given for each in turn. All gates of the table are
closed while every unit is idle.

===========================================  ==========================  ====  ============================================  =====================  ========
Gates                                        Register group              Bits  Enable                                        Duty (%)               In reset
===========================================  ==========================  ====  ============================================  =====================  ========
``u_ingest0.g_slot[0..2].u_slot_gate``       Beat slot (bank, index,     59    ``slot_push[s]``                              18.0, 0.0, 0.0         open
                                             counts)
``u_ingest1.g_slot[0..2].u_slot_gate``       Beat slot                   59    ``slot_push[s]``                              9.0, 9.0, 0.0          open
``u_ingest2.g_slot[0..2].u_slot_gate``       Beat slot                   59    ``slot_push[s]``                              9.0, 9.0, 0.0          open
``u_ingest3.g_slot[0..2].u_slot_gate``       Beat slot                   59    ``slot_push[s]``                              6.0, 6.0, 6.0          open
``u_crossbar.g_stage1[0..3].u_stage1_gate``  First transport stage and   59    ``bank_granted[b]``                           18.0 each              open
                                             round-robin pointer
``u_bank0..3.g_queue[0..3].u_entry_gate``    Bank queue entry            57    ``clock_enable & beat_valid``, write          4.5 each               open
                                                                               pointer at the entry
``u_bank0..3.u_read_gate``                   Read stage                  58    ``clock_enable & (drain_read | queue_take)``  22.5 each              open
``u_bank0..3.u_hold_gate``                   Hold stage                  58    ``clock_enable & read_valid``                 22.5 each              open
``u_bank0..3.u_add_gate``                    Add stage and forwarding    60    ``clock_enable & hold_valid``                 22.5 each              open
                                             selects
``u_bank0..3.u_clear_gate``                  Clear address and done      11    ``clock_enable & ~clear_done``                2.3 each               open
                                             flag
``u_view_ctrl.u_view_gate``                  View information and next   54    ``close_now``                                 0.01                   open
                                             view number
``u_view_ctrl.u_late_gate``                  ``status_late``             8     ``close_now & close_waited``, below 255       0.0                    open
``u_view_ctrl.u_lost_gate``                  ``status_lost``             8     ``close_pending & trigger_edge``, below       0.0                    open
                                                                               255
``u_registers.u_copy_gate``                  Core copy of the            14    ``cfg_loaded``                                0.004                  open
                                             configuration
``u_drain.u_position_gate``                  Pixel counter and running   12    ``stream_enable & (drain_start | issue)``     18.0                   open
                                             flag
``u_drain.u_request_gate``                   Read request                14    ``stream_enable & issue``                     18.0                   open
``u_drain.g_buffer[0..5].u_entry_gate``      Elastic buffer entry        66    ``stream_enable & capture``, write            3.0 each               open
                                                                               select at the entry
``u_predictor.u_position_gate``              Column and row              8     ``stream_enable & accept``                    18.0                   open
``u_predictor.u_neighbor_gate``              Left and upper-left         128   ``stream_enable & median_valid``              18.0                   open
                                             neighbors
``u_predictor.g_entry[0..3].u_entry_gate``   Output queue entry          134   ``stream_enable & (insert | release)``,       18.0, 18.0, 36.0, 0.0  open
                                                                               entry 3 at an insert alone
``u_coder.g_queue[0..1].u_entry_gate``       Pixel queue entry           134   ``stream_enable & (write | pop)``, entry      18.0, 18.0             open
                                                                               1 at a write alone
``u_coder.u_group_gate``                     Group register              140   ``stream_enable & issue``                     36.1                   open
``u_coder.u_advance_gate``                   Lanes and last flags        135   ``stream_enable & advance``                   36.2                   open
``u_coder.u_k_gate``                         Parameter state             20    ``stream_enable & advance & group_any``       36.1                   open
``u_packer.g_output[0..2].u_entry_gate``     Word queue entry            65    ``stream_enable & (write | pop)``, entry      28.5, 15.6, 0.0        open
                                                                               2 at a write alone
``u_framer.u_word_gate``                     FIFO write word             66    ``stream_enable`` and a header, payload       15.6                   open
                                                                               or trailer load
``u_framer.u_count_gate``                    Payload word count          13    ``stream_enable`` and a header or             15.6                   open
                                                                               payload load
``u_bank0..3.u_clock_gate``                  Bank valid bits, pointers,  \-    ``clock_enable``                              42.9 each              open
                                             forwarding, view buffers
``u_stream_gate``                            Stream registers that load  \-    ``stream_active | ~core_rst_n``               36.2                   open
                                             in every cycle
``u_link_fifo.u_write_gate``                 Write pointer and its Gray  10    ``push | core_clear``                         15.6                   shut
                                             code
``u_link_fifo.g_word[0..15].u_word_gate``    FIFO memory word            66    ``push``, write pointer at the word           1.0 each               shut
``u_registers.u_write_gate`` (``clk_ring``)  Writable ring registers     \-    ``reg_write | ~ring_rst_n``                   0.02                   open
===========================================  ==========================  ====  ============================================  =====================  ========

The group gates serve 5,675 flip-flops. On the workload these took about
2,600 clock edges a core cycle on their release 1.2 clocks and take about
630 behind their own gates, while the 92 gate cells add one clock pin each.

The coder's advance gate serves ``3 + 66 × LANES`` bits. The table is
generated by ``make enable-duty`` into ``tests/power/enable_duty.txt``. Its
run binds a counter to the load condition of every group and to every gate
cell, and fails where a gate passes an edge beside its group's loads and the
reset edges, where a gate runs while every unit is idle, or where a gate cell
belongs to no group of its list.

14.4 Choice of the groups
-------------------------

A group is gated when it has at least 8 bits, loads in at most half of the
cycles of its clock and never while every unit is idle, lies in the
``clk_core`` domain, and its enable satisfies rule 3 of section 14.2. The
figures of the typical Liberty (1.20 V, 25 C) that set the bit count are
given in the following table, taken at an input slew of about 0.1 ns and a
light load.

===========================  ===========  ================================================
Cell                         Area (um2)   Energy a clock cycle
===========================  ===========  ================================================
``sg13g2_slgcp_1``           30.84        0.022 pJ at the clock pin, gate open or shut
``sg13g2_buf_2``             9.07         0.037 pJ with the gate output, in enabled cycles
``sg13g2_a22oi_1``           10.85        only when the data changes
``sg13g2_inv_1``             5.44         only when the data changes
``sg13g2_dfrbpq_1``          48.99        0.031 pJ at the clock pin with the data held
===========================  ===========  ================================================

The hold multiplexer of one bit (``a22oi`` and inverter) takes 16.3 um2, and
a gate with the buffer of its branch 39.9 um2, so a gate pays for its area
from 3 bits on. A group of *N* bits with duty *D* saves clock energy when
*N* × 0.031 × (1 − *D*) exceeds 0.022 + 0.037 × *D*, which needs 2 bits at
*D* = 0.3 and 3 bits at *D* = 0.5. The area sets the break-even below a duty
of one half. The bar of 8 bits leaves room for the leaf buffer and the
enable fan-out that a gated branch adds to the clock tree.

14.5 Groups kept with hold multiplexers
---------------------------------------

The groups of at least 8 bits that keep their hold multiplexers are given in
the following table, with the reason for each.

====================================  ======  ==========  ==================================================================
Register group                        Bits    Duty (%)    Reason
====================================  ======  ==========  ==================================================================
``u_registers.status_hold``           24      8.3         The status handshake repeats without an idle term and loads the
                                                          snapshot while every unit is idle (13 loads in the idle windows
                                                          of the workload), which rule 2 forbids (design review, PR-1)
``u_packer`` queue entries 0 and 1    83      36.1, 0.0   The enable is the packer's fit decision, a sum and a compare for
                                                          each lane after the word select, too deep for rule 3; the ideal
                                                          clock estimate of synthesis has its worst path into these entries
``u_packer`` offset and anchor        11      36.2        Fit decision as above, and loaded in nearly every stream cycle
``u_crossbar.blocker``                132     \-          Each bit loads under its own pair of slot pushes
====================================  ======  ==========  ==================================================================

The groups under 8 bits keep their multiplexers too. These are the queue
pointers of each bank (2 and 2 bits), the write and read selects of the drain
(6 and 6), the head index of the coder (2), the warm-up counter of the
trigger (2) and the hold-off counter of each flush handshake (4).

Gates on ``clk_link`` and ``clk_ring`` wait for a clock-tree trial, because
each of those trees has 0.06 ns of skew target and no gated branch today on
``clk_link``. The candidates are given in the following table.

=====================================  ======  ==========  ===================================================================
Register group                         Bits    Duty (%)    Note
=====================================  ======  ==========  ===================================================================
``u_link_fifo.link_data`` (clk_link)   64      20.0        Enable ``advance & pop`` takes ``link_ready`` from the port, whose
                                                           4.5 ns budget leaves little for a gate ahead of the leaves
``u_link_fifo`` read pointer and Gray  10      20.0        Enable ``link_clear | pop``
code (clk_link)
``u_registers`` ``MODULE_ID``,         8, 5,   0.01        Behind the ring write gate, so a gate each would take the write
``K_INIT``, ``SCRATCH`` (clk_ring)     8                   enable folded in
``u_ring_stop`` command and address    8       0.06        Enable at the command byte
(clk_ring)
``u_registers.config_hold``            14      0.02        Has no reset and must not load during a ring reset while the core
(clk_ring)                                                 takes it (design review, DR-10), so rule 1 rules out a gate
``u_registers`` snapshots (clk_ring)   24      33.3        Loads while every unit is idle, so it keeps its multiplexer
=====================================  ======  ==========  ===================================================================

14.6 Synthesis against release 1.2
----------------------------------

The synthesis figures of release 2.0 are given in the following table against
those of release 1.2, both at ``LANES`` = 2 with the functional constraints.
Cell counts leave out the ten SRAM macros.

=============================================  ===============  ===============
Figure                                         Release 1.2      Release 2.0
=============================================  ===============  ===============
Standard cells, synthesized                    39,941           27,586
Standard-cell area, synthesized                684,362 um2      579,844 um2
Flip-flops                                     7,994            7,994
Flip-flops with a hold multiplexer             6,222            547
``sg13g2_a22oi_1``                             8,988            4,761
Clock gates                                    7                99
Cell area at the floorplan                     870,039 um2      765,405 um2
Logic cells as placed (without decap, fill)    878,315 um2      783,866 um2
sky130 reference, synthesized cells            28,214           26,432
=============================================  ===============  ===============

The cell area at the floorplan counts scan flip-flops and tie cells before
placement, so it sits below the placed area by the repair buffers and the
clock trees. The placed figure is that of run signoff-09. The count of
flip-flops with a hold multiplexer is that of the first gated netlist (1,603)
less the 1,056 bits of the FIFO memory, which have gates of their own since.
The synthesis estimate of the layout meets the core clock with 0.07 ns to
spare, against 0.05 ns for release 1.2. That
estimate uses ideal clocks, so the earlier clock pins of the gates are not in
it. Timed at the slow corner with ideal clocks, the worst enable of a group
gate has 4.0 ns of setup slack at its gate (an ingest slot, from ``roN_valid``
with its 4.5 ns input delay), and the crossbar gates 5.4 ns. The reset term of
the enables starts at the core reset synchronizer and runs through the core
reset tree, so it is timed once that tree is built.

14.7 Outline and utilization
----------------------------

Release 2.0 keeps the outline of release 1.0 (section 9), 2,680.80 ×
2,683.80 um with the notch, which was sized at 52% utilization from the
netlist of release 1.0. The die, the rows, the macros, the pins and the pin
order are those of release 1.2, so that its abstract takes the place of
release 1.2's in the chip's floorplan. The sign-off run holds the outline,
pins and pin order to the final DEF of release 1.2. The L-shaped core
holds 5,929,125 um2, of which the ten macros take 2,214,317 um2. At the
standard-cell area target of 790,000 um2 the utilization over the L is
therefore 50.7%, and it is reported as it comes, without padding (50.6% in
run signoff-09). The
floorplan check takes its utilization range from the expected cell area
rather than from the 52% of release 1.0.

14.8 Targets
------------

The targets of release 2.0 are given in the following table against the
figures of release 1.2 (run signoff-07). Power is that of the sign-off
command's ``power`` check on the workload at the typical corner, with the
same command and activity as for release 1.2.

=================================================  =================  ==========================
Item                                               Release 1.2        Release 2.0
=================================================  =================  ==========================
Power on the workload, typical corner              38.3 mW            At most 32.5 mW
Standard-cell area without decap and fill          878,315 um2        At most 790,000 um2
Setup at slow, functional mode, every wire         About +0.87 ns     Not negative, run on the
capacitance 30% higher                             (estimated)        final layout
Clock trees                                        Section 10.4       Section 10.4, all clocks
Locked limits, DRC with the extra rules, LVS,      Met                Met
antenna, IR drop
Coverage and mutants by the design's own bench     Release bars       Release bars
sky130 link stream, workload and ``EDGE`` at 1     Bit-identical      Bit-identical
Outline, pins and pin order                        \-                 Equal to release 1.2
Utilization over the L                             52.2% final        Reported (about 50.7%)
=================================================  =================  ==========================

The power and area targets are the specification's own and stand as goals
of the sign-off configuration.
