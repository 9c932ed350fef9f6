.. ===========================================================================
.. interface.rst : ports, protocols, registers and outcomes of peebles_hist
.. ===========================================================================

##############################
peebles_hist interface
##############################

peebles_hist takes photon-timing events from four 8b/10b serial lanes,
steers each event by its pulse tag to the 1064 nm or the 532 nm histogram,
and counts it into a 16-bit saturating bin. The histograms are ping-ponged
per frame. At each accepted frame marker the closed set is scanned, sent out
as raw bins, filtered, searched for the water surface and the seabed, and
followed by one result record. This document states what is seen at the ports
and through the registers, fully enough to verify the block from it.

This document describes releases 1.0, 1.1, 2.0, 3.0 and 3.1, which differ
as the following table shows. Every other behaviour is the same in all
five, and text that holds for some releases only says so.

=======  ======================================================================
Release  Change seen at the ports and through the registers
=======  ======================================================================
1.0      first release, IDENT reads 0x91 and record word 0 bit 39 is 0
1.1      events-lost bit in record word 0 bit 39 (section 6.5), IDENT reads 0x92
2.0      IDENT reads 0xA0, and bit 39 is as in release 1.1. The pins, the port
         protocols and the cycle of every output word are those of release
         1.1. The SRAM ports are clock-gated inside the block, and no access
         moves by a cycle.
3.0      IDENT reads 0xB0. core_clk runs at 108 MHz or 125 MHz. The marker
         window is 28 core cycles (section 3.1), so each window is decided
         four cycles later after it opens. The pins, the port protocols,
         the event latency and the frame schedule, with the cycle of every
         output word and of the result record, are those of release 2.0.
3.1      IDENT reads 0xB0, as in release 3.0. The lane receivers and the
         queues into the banks follow sections 2.1, 2.2 and 4.2 where
         release 3.0 did not: a word cut at bit offset 0 reaches the deskew
         one laneK_clk cycle earlier than in release 3.0, as at every other
         offset, words sampled in a lane reset are not searched, running
         disparity follows the standard's rule after 000111, 111000, 0011
         and 1100, and each lane has two queues of 10 events, one for each
         value of bin bit 1, in place of one of 8. The pins, the port
         protocols, the event latency and the frame schedule are those of
         release 3.0.
=======  ======================================================================

Cycle numbers in this document count core_clk cycles. Cycle *c* is the cycle
that begins with rising edge *c*, and a signal "in cycle *c*" is sampled by the
receiver at rising edge *c* + 1.

1 Ports
=======

The ports are listed in the following table. Every output is driven from a
register.

==================  =====  ====  ==========  ==================================================
Port                Dir    Bits  Clock       Function
==================  =====  ====  ==========  ==================================================
core_clk            in     1                 core clock, 108 MHz, or 125 MHz from release 3.0
ring_clk            in     1                 register ring clock, 25 MHz
lane0_clk..3        in     1                 recovered lane clocks, 62.5 MHz
lane0_rxd..3        in     20    laneK_clk   lane words, two 8b/10b symbols per cycle
rst_core_n          in     1     async       core reset, active low
rst_ring_n          in     1     async       ring reset, active low
rst_lane0_n..3      in     1     async       lane resets, active low
out_valid           out    1     core_clk    output word valid
out_data            out    64    core_clk    output word
ring_in_valid       in     1     ring_clk    ring byte valid
ring_in_data        in     8     ring_clk    ring byte
ring_out_valid      out    1     ring_clk    ring byte valid, forwarded
ring_out_data       out    8     ring_clk    ring byte, forwarded
scan_en             in     1     static      scan shift enable, 0 in functional mode
scan_mode           in     1     static      scan mode, 0 in functional mode
scan_in             in     12    chain's     scan chain inputs
scan_out            out    12    chain's     scan chain outputs
==================  =====  ====  ==========  ==================================================

The six clocks are mutually asynchronous. Scan chain K (K = 0 to 3) is clocked
by laneK_clk, chain 4 by ring_clk and chains 5 to 11 by core_clk. In
functional mode scan_en and scan_mode must be held at 0.

2 Lane receive
==============

2.1 Line coding
---------------

Each lane carries a serial 8b/10b stream that its PHY delivers 20 bits per
laneK_clk cycle. laneK_rxd[0] is the earliest bit of the cycle and
laneK_rxd[19] the latest. A symbol is sent bit *a* first (abcdeifghj), with
the standard 8b/10b code table and running disparity. The PHY's word boundary
is arbitrary, so the block aligns to the comma.

The aligner searches every bit position of the stream for K28.5 of either
disparity (0011111010 or 1100000101, in the order *a* to *j*). A K28.5 found at
a position other than slot 0 of the current alignment moves the word boundary
so that this K28.5 starts slot 0 of an aligned word. The block is unaligned
after a lane reset and ignores the lane until it finds the first K28.5. Only
bits sampled after the lane domain's reset ends, from the third laneK_clk
edge after rst_laneK_n rises, are searched. The aligned word in which the
boundary moves is dropped without an entry or a count, and its symbols do
not change the running disparity. The word before it is decoded at the old
boundary, so it can count as a code error. The delay from an
aligned word's last bit at the pins to the deskew is the same at every
offset of the word boundary.
Slot 0 of an aligned word is the earlier symbol and slot 1 the later one.

2.2 Lane words
--------------

Each aligned word is decoded to two characters, and the pair gives the word's
kind, as the following table shows. Running disparity is checked across the
symbols of the lane. It is taken from every received symbol, valid or not,
sub-block by sub-block. It is positive after a 6b sub-block of 000111 or a 4b
sub-block of 0011 and negative after 111000 or 1100. After any other
sub-block it is positive if the sub-block has more ones than zeros, negative
if it has fewer, and unchanged if it is balanced. The first symbol after a
lane reset sets the running disparity and is not checked against it.

================  ===========  ===========  =============================================
Kind              Slot 0       Slot 1       Meaning
================  ===========  ===========  =============================================
idle              K28.5        any Dx.y     nothing (D16.2 is the usual idle)
marker            K28.5        K28.0        frame marker
data              Dx.y         Dx.y         half of an event
error             other        other        any other pair, a code or disparity error
================  ===========  ===========  =============================================

An event is two consecutive data words. The first data word after an idle,
marker or error word, or after a completed event, carries event bits [15:0]
(slot 0 = bits [7:0], slot 1 = bits [15:8]). The next data word carries bits
[31:16] (slot 0 = bits [23:16]). If an idle, marker or error word follows the
first half, the half event is discarded and counted as one code error. Each
error word is counted as one code error. A lane therefore delivers at most one
event every two laneK_clk cycles (31.25 M events/s).

2.3 Event format
----------------

The event fields are given in the following table.

=========  ==========  ======================================================
Bits       Field       Use
=========  ==========  ======================================================
[15:0]     timestamp   arrival time in 250 ps bins after the laser pulse
[17:16]    tag         pulse tag, mapped to a wavelength by TAG_MAP
[31:18]    pixel       SPAD pixel index, not used and not kept
=========  ==========  ======================================================

2.4 Elastic buffer and overflow
-------------------------------

Events, markers and code errors of each lane cross into the core domain
through an 8-entry dual-clock FIFO. A lane writes at most one entry per
laneK_clk cycle and the core reads up to one per core_clk cycle, so the FIFO
fills only while the deskew holds the lane (section 3). An entry that finds
the FIFO full is lost, and the next entry written carries a loss flag that
adds one to the lane's DROPS counter. A run of entries lost in a row therefore
counts as one.

3 Deskew and frame markers
==========================

3.1 Marker window
-----------------

Each lane has a deskew FIFO of 16 entries in the core domain and is either
*aligned* or *unaligned*. Every lane is unaligned after a core reset. In each
cycle the deskew takes the head entry of every lane, as follows.

- An event of an aligned lane leaves the deskew to the steering stage. An event
  of an unaligned lane is dropped.
- A code error adds one to the lane's CODE_ERRORS counter and is dropped.
- A marker stays at the head and holds the lane. Entries behind it wait.

A marker window opens in the first cycle in which a marker stands at the head
of any lane (aligned or not) while no window is open. It covers that cycle
*t0* and the next *W* - 1 cycles, and is decided in cycle *t0* + *W*. The
window length *W* is 24 cycles up to release 2.0 and 28 cycles from release
3.0 on. A marker that reaches a head in cycle *t0* + *W* or later belongs to
the next window. At the decision, let *A* be the set of aligned lanes and *M*
the set of lanes holding a marker.

- The window is accepted if *A* is empty and *M* is not, or if more than half
  of the lanes in *A* are in *M* (1 of 1, 2 of 2, 2 of 3, 3 of 4).
- If it is accepted, every held marker is released in cycle *t0* + *W*, the
  release cycle, which is cycle 0 of the frame schedule (section 5). Every lane
  in *M* becomes aligned. Every lane in *A* but not in *M* becomes unaligned and
  adds one to its MISALIGN counter.
- If it is rejected, every held marker is discarded in cycle *t0* + *W* and
  adds one to its lane's MARKER_REJECTS counter. No lane changes state.

No event leaves the deskew in the decision cycle. Entries behind a released
or discarded marker leave the deskew from cycle *t0* + *W* + 1 on, one per lane
per cycle. An entry that reaches an empty deskew FIFO in cycle *c* leaves it
from cycle *c* + 1 on, because the head is read from the FIFO's registers.
So a lane joins or rejoins only with a
marker inside an accepted window, a leading or lagging lane joins the window
that the others open, and one false or late marker costs only its own lane.
With no lane aligned, the first marker of any lane opens a window. The window
takes the markers that reach a head in the *W* cycles from *t0* on, so the
first and the last marker of a frame may reach the deskew up to *W* - 1
cycles apart. From release 3.0 on that is 27 cycles, 15.6 laneK_clk cycles
at 108 MHz and 13.5 at 125 MHz. Skew between lanes is measured as the time
between the markers' last bits at the pins, and the block absorbs 12
laneK_clk cycles (192 ns) of it at either core clock. A frame marker that
ends a half event is written into the elastic buffer one laneK_clk cycle
later than other markers, behind the half's code error (one entry per lane
cycle, section 2.4), so that cycle counts against the skew that the window
absorbs. The pointer
synchronizers of the crossing into the core spread two lanes' markers by
a few cycles more, and the specification derives the window from both
(section 13.3).

An entry queued behind others reaches its head in the cycle in which the
entry ahead of it leaves, and it too may leave from the next cycle on. A
queued event that reaches its head in cycle *d* - 2 therefore leaves in
*d* - 1. Only a marker leaves in a decision cycle, so a queued event of a lane
that holds no marker in the window never reaches its head in that cycle.

The cycles above hold for a marker that reaches an empty deskew FIFO. The
deskew flags a marker at the head from a register, so a marker that waited in
the FIFO behind other entries (a second marker behind a discarded one, or a
marker behind events that a window held) is seen one cycle earlier. Counted
from the cycle in which it reached its head, when the entry ahead left, its
window is decided *W* cycles later, as for a marker from an empty FIFO. A window
that such a marker opens in cycle *t0*, the cycle after the decision before
it, is decided in cycle *t0* + *W* - 1, and the entries behind leave from
cycle *t0* + *W* on. It takes the markers of the other lanes that reach a
head from cycle *t0* - 1, the decision cycle of the window before, to
*t0* + *W* - 2. Those are *W* cycles, as for a window from an empty FIFO,
counted from the decision before it rather than from its own marker. A
marker of another lane that reaches its head before that decision cycle
belongs to the window being decided. Rows of false markers on one lane are
therefore decided every *W* cycles.

The following table gives, for a false marker that reaches an empty FIFO
followed by its lane's frame marker, the window that another lane's frame
marker joins, by the time from the false marker to that marker at the pins
in core_clk periods *T*. The cycle in which the marker reaches its head
counts from the decision of the false marker's window. Within one period
the cycle depends on the phase of the lanes against core_clk, so a time
that lies within a period of a boundary joins either window.

=====================  ===============  ========================================
Pin time               Reaches a head   Joins
=====================  ===============  ========================================
at most 27 *T*         cycle -1 or      the false marker's window
                       earlier
27 *T* to 28 *T*       cycle -1 or 0    either, by the phase
28 *T* to 55 *T*       cycle 0 to 27    the waiting marker's window
55 *T* to 56 *T*       cycle 27 or 28   either, by the phase
at least 56 *T*        cycle 28 or      a later window
                       later
=====================  ===============  ========================================

An accepted window that leaves an aligned lane out changes that lane's state
in the decision cycle *d*, which is *t0* + *W* for a window from an empty FIFO
and *t0* + *W* - 1 for a waiting marker's window. The lane's events are
counted up to the one that leaves in cycle *d* - 1, which is an event that
reaches its head in cycle *d* - 2 or earlier. An event that reaches its head
in cycle *d* - 1 waits there in the decision cycle and is dropped in cycle
*d* + 1, as is every later event of the lane. A rejected window changes no
state, so an event held in its decision cycle leaves in cycle *d* + 1 and is
counted if its lane is aligned.

As for a marker, the cycle in which an event reaches its head depends on the
phase of its lane against core_clk. The following table gives the outcome
for an event of a lane that the window leaves out, by the time at the pins
from the marker that opened the window (from an empty FIFO) or from a false
marker that reached an empty FIFO (for the window of the marker waiting
behind it) to the event's second word, in core_clk periods *T*. The rows
hold in RTL simulation, and the synchronizers of the crossing can move an
event by one more cycle on silicon.

==============  ===============  ==================  ===============
Window          Counted          Either, by phase    Dropped
==============  ===============  ==================  ===============
empty FIFO      at most 26 *T*   26 *T* to 27 *T*    at least 27 *T*
waiting marker  at most 54 *T*   54 *T* to 55 *T*    at least 55 *T*
==============  ===============  ==================  ===============

3.2 Lane reset seen from the core
---------------------------------

While a lane's reset is asserted, as seen by the core through a synchronizer,
the lane is unaligned, its deskew FIFO is emptied and its elastic buffer
entries are read and dropped. A held marker of that lane is discarded without
being counted. The lane rejoins through a window as in section 3.1.

Which entries in flight are counted depends on the laneK_clk edge that samples
an entry's last word. An event or code error whose edge comes at least 64 ns
(four laneK_clk cycles) + 3 *T* before rst_laneK_n falls leaves the deskew as
in section 3.1, and one whose edge comes less than 64 ns + 2 *T* before the
fall is dropped, where *T* is the core_clk period. In between, from 91.8 to
82.5 ns before the fall at 108 MHz and from 88 to 80 ns at 125 MHz, the phase
of the clocks decides. These bounds hold in RTL simulation for an entry that
reaches an empty deskew FIFO, and the synchronizers of the crossing can move
an entry by one more core_clk cycle on silicon. An entry still waiting in the
deskew FIFO when the core sees the reset is dropped.

4 Event steering and histograms
===============================

4.1 Steering
------------

Each event that leaves the deskew is steered by the settings of the frame that
is open (section 6.3). Its bin is *b* = timestamp - GATE_START, and it is kept
only if timestamp >= GATE_START and *b* <= 2047 (no wrap-around). TAG_MAP bits
[2t+1:2t] give the destination of tag *t*: 01 for 1064 nm, 10 for 532 nm, and
00 or 11 to discard. Events that leave the deskew while no frame is open
(before frame 0, section 7) are dropped.

4.2 Counting
------------

Every kept event adds one to bin *b* of its wavelength in the set of the frame
in which it left the deskew. Bins are 16 bits wide and saturate at 65535.
Counts do not depend on the order or the cycle in which events of different
lanes reach a bin. Events of the old and of the new frame for the same word in
the same cycle are counted into their own frames.

Events are counted without loss when all four lanes run at full rate and the
events of each return spread over at least eight bins. Each lane has two
queues of 10 events, one for the events whose bin *b* has b[1] = 0 and one
for b[1] = 1, of either wavelength. An event that finds its queue full is
lost and adds one to the lane's DROPS counter. Without contention an event
reaches its bank write 7 cycles after it leaves the deskew, and the limit is
10.

5 Frame schedule
================

All cycles in this section count from the release cycle of the accepted
window that closes the frame (cycle 0). P is the number of bins filtered per
cycle, a design parameter of 1, 2 or 4 (4 in this implementation). The
schedule is given in the following table.

======================  ========================  ====================================
Cycle                   P = 4                     Event
======================  ========================  ====================================
0                       0                         set swap, new events count into the other set
64                      64                        scan of the closed 1064 nm histogram starts
68 + 4n/P               68 + n                    raw output word n (n = 0 to 1023)
64 + 2048/P             576                       scan of the closed 532 nm histogram starts
64 + 4096/P + 640       1728                      result record word 0 (words 1 to 3 follow)
======================  ========================  ====================================

The raw words are one every 4/P cycles, with no gap between the two
wavelengths. out_valid is low in every other cycle. Every bin of the closed
set is cleared as it is scanned, so the set is all zero when it opens again.
The first output word of a frame is at cycle 68, against the limit of 1,200
cycles. The schedule is the same in every release. Release 3.0 has one more
pipeline stage in its filter, and record word 0 stays at cycle 1,728 at
P = 4.

The minimum frame length is 4096/P + 1024 cycles (2,048 at P = 4), counted
from release cycle to release cycle. An accepted window whose release comes
earlier is ignored by the frame control: no swap, no output, and one is added
to FRAME_ERRORS. The window still changes lane alignment as in section 3.1,
and the frame goes on. An accepted window before frame 0 can open, while the
initial clear runs or before the core has taken a set (section 8.4), changes
only the lanes' alignment as in section 3.1 and adds nothing to FRAME_ERRORS.

6 Processing and output
=======================

6.1 Raw output words
--------------------

Raw word *n* for *n* = 0 to 511 holds 1064 nm bins 4n to 4n+3, and word 512+n
holds 532 nm bins 4n to 4n+3. Bin 4n is in out_data[15:0], 4n+1 in [31:16],
4n+2 in [47:32] and 4n+3 in [63:48].

6.2 Processing
--------------

Let *x_w[b]* be the closed frame's bin *b* of wavelength *w*, with
*x_w[b]* = 0 for *b* > 2047. All arithmetic is exact integer arithmetic,
``>>`` on a signed value rounds toward minus infinity, and register fields are
those of the frame (section 6.3).

The matched filter gives, for *b* = 0 to 2047,

    y_w[b] = sum over k = 0..11 of TAP_k * x_w[b + k]     (TAP_k signed 8-bit)

    f_w[b] = min(max(y_w[b] >> FILTER_SHIFT, 0), 65535)

The noise floor of each wavelength is the mean over a window of 2^n bins, with
n = min(NOISE_LOG2, 10):

    noise_w = (sum of f_w[b] for NOISE_START <= b < NOISE_START + 2^n, b <= 2047) >> n

The surface is the first bin *s* (lowest index) at which f_1064 is greatest,
with peak f_1064[s]. The surface is valid if the peak is greater than
noise_1064 + SURFACE_MARGIN.

The seabed search uses the tracker state (*x*, *v*, track valid), in 1/256
bin, 24-bit two's complement. With *p* = *x* + *v*:

- If the track is valid, the window is *center* - SEARCH_HALF to *center* +
  SEARCH_HALF with *center* = *s* + (*p* >> 8). Otherwise it is *s* + 1 to 2047.
- The window is clipped to *s* + 1 to 2047. It may then be empty.
- Within it, for each bin, *d* = *b* - *s*, *seg* = min(*d* >> GAIN_SHIFT, 15)
  and g[b] = min((f_532[b] * GAIN_seg) >> 4, 65535).
- The seabed is the first bin *m_bin* at which g is greatest, with peak
  g[m_bin]. It is valid if the surface is valid, the window is not empty and
  the peak is greater than noise_532 + SEABED_MARGIN. With an empty window,
  m_bin, the peak and the window's low end in the record are 0.

The slant depth measurement is *m* = *m_bin* - *s* bins. The tracker then
updates, with ALPHA and BETA unsigned 8-bit:

=====================  ===========  ====================================================
Seabed valid           Track valid  Update
=====================  ===========  ====================================================
yes                    yes          r = 256m - p, x = p + (ALPHA*r >> 8), v = v + (BETA*r >> 8)
yes                    no           x = 256m, v = 0, track becomes valid
no                     yes          x = p, v unchanged (coast)
no                     no           nothing
=====================  ===========  ====================================================

A frame without a valid seabed is a miss. At the eighth miss in a row the
position still coasts, and the track then becomes invalid. The record keeps
the last position and velocity. The
vertical depth is z = (max(x, 0) * COSINE) >> 20, in 1/16 bin, where COSINE
is the one latched at the frame's closing marker. The values p, x and v are
24-bit two's complement and wrap, and z is the low 16 bits of the shifted
product. Neither limit is reached while the depth stays inside the 2,048
bins.

6.3 Settings of a frame
-----------------------

All settings except COSINE are latched from the core's current configuration
at the frame's opening marker, the release that opens it, and are kept with
the frame through its scan and processing. COSINE is latched at the frame's
closing marker. So each frame is binned and processed under one set, and a
commit in the middle of a frame takes effect at the next opening marker. A
configuration that reaches the core in the same cycle as a release is not used
by the frame that this release opens.

6.4 Result record
-----------------

The record is four words, in cycles 64 + 4096/P + 640 to 64 + 4096/P + 643.
Its fields are given in the following table. Unlisted bits are 0, and bit
39 is 0 in release 1.0.

=======  =======  ==========================================================
Word     Bits     Field
=======  =======  ==========================================================
0        [15:0]   frame number, from 0 for the first frame after a core reset
0        [31:16]  GATE_START of the frame
0        [35:32]  lanes released by the frame's opening window (bit K = lane K)
0        [36]     surface valid
0        [37]     seabed valid
0        [38]     track valid, after the update
0        [39]     events lost in the frame (from release 1.1, section 6.5)
0        [63:48]  COSINE of the frame
1        [15:0]   noise_1064
1        [31:16]  noise_532
1        [47:32]  surface bin s
1        [63:48]  surface peak f_1064[s]
2        [15:0]   seabed bin m_bin
2        [31:16]  seabed peak g[m_bin]
2        [47:32]  slant depth m = m_bin - s, 16-bit two's complement
2        [63:48]  vertical depth z
3        [23:0]   track position x after the update
3        [47:24]  track velocity v after the update
3        [58:48]  low end of the search window after clipping
=======  =======  ==========================================================

6.5 Events lost
---------------

From release 1.1 on, word 0 bit 39 of a frame's record is 1 when at least one
event of the frame was lost, to a full queue into the banks (section 4.2) or
to an elastic buffer overflow (section 2.4), on any lane, and 0 otherwise.
The bit sees the same losses as the DROPS counters, and a loss sets it also
when DROPS stands at 255.

A loss belongs to a frame by the cycle in which it is counted, which is the
cycle at whose end DROPS takes it. Cycles are those of the frame schedule
(section 5), with cycle 0 the release cycle of the window that closes the
frame.

- A queue loss is counted three cycles after the lost event left the deskew.
- An elastic buffer loss is counted in the cycle after the one in which the
  entry that carries its loss flag, the next entry written on its lane, is
  read from the elastic buffer into the lane's deskew FIFO.
- A loss counted in cycle 2 or earlier belongs to the closing frame, and one
  counted in cycle 3 or later belongs to the frame that the release opens.

No event leaves the deskew in the release cycle, so a queue loss always
belongs to the frame of the lost event. An elastic buffer loss is counted
before the lost entry would have left the deskew. Entries behind a held
marker keep moving into the deskew FIFO while the window is open, so an
entry lost shortly after the closing marker on its lane can belong to the
closing frame. A loss counted in cycle 2 or earlier of the release that opens
frame 0, or before it, belongs to no frame. A release that the frame control
ignores (section 5) is no frame boundary. A core reset clears the bit of
every frame, as it loses those frames.

7 Resets
========

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its own domain. In scan mode the synchronizers are bypassed.
No port accepts a transfer while the logic behind it is in reset. The reset of
each domain alone has the following effect.

==============  ==============================================================
Reset alone     Effect
==============  ==============================================================
rst_laneK_n     Lane K's aligner, decoder and event assembly reset, and lane K's
                inputs are ignored. The elastic buffer keeps its pointers, so the
                core never sees a pointer jump. The core sees the reset through
                a synchronizer, which is wide enough because the lane domain's
                own reset is held for two laneK_clk cycles after the pin rises,
                and treats lane K as in section 3.2. Other lanes and the frame
                go on.
rst_core_n      All core state resets, and every lane's elastic buffer is emptied
                (its write half through a reset synchronizer in the lane domain).
                After the release the core clears all eight histogram memories
                (512 cycles) and waits for a configuration from the ring
                (section 8.4). The first accepted window after both opens frame 0.
                Nothing is output for earlier data, and every lane starts
                unaligned. An entry whose last word is sampled at a laneK_clk
                edge 16 ns or less before rst_core_n rises, or later, reaches
                the deskew, and one sampled more than 32 ns before the rise is
                lost. One sampled in between reaches it in RTL simulation, and
                on silicon as the write half's reset synchronizer resolves. The
                status registers keep the last copy (section 8.3).
rst_ring_n      The shadow registers return to their reset values, a pending
                commit is dropped, and ring_out_valid is low. The transfer
                register is not reset, and the ring waits for the core to finish
                an interrupted handshake before it requests again, so the core
                never takes a torn or default set. The core keeps its
                configuration, and the status registers keep the last copy
                (section 8.3).
==============  ==============================================================

A frame that is open or being processed when the core resets is lost.

8 Register ring
===============

8.1 Packets
-----------

The ring is a daisy chain of 8-bit nodes on ring_clk. Every byte at
ring_in_data with ring_in_valid high comes out at ring_out_data one ring_clk
cycle later, changed as below. A packet is three bytes on consecutive cycles
with valid high, and valid is low for at least one cycle between packets.

=====  ============================================================
Byte   Content
=====  ============================================================
0      header: [7] write, [6] done, [5:0] hop count
1      register address
2      write data, or the read data on the way back
=====  ============================================================

A packet whose done bit is 1 passes unchanged. A packet with done = 0 and a
hop count other than 0 passes with its hop count less one. A packet with done =
0 and hop count 0 is for this block, which serves it and sets done. A write
then updates the register when byte 2 passes. A read replaces byte 2 with the
register's value in that cycle. A packet cut short by valid falling is passed
as it came, with the hop count changed, and is not served. A packet for this
block (done 0, hop count 0) that is cut short leaves with done set and is not
served, because its header is passed before the cut is seen.

8.2 Commit and transfer
-----------------------

Writes go to shadow registers in the ring domain. Writing 1 to CONTROL bit 0
commits: the whole shadow set is copied into a pending buffer in that cycle.
When the transfer handshake is idle, the pending set is copied into the
transfer register and sent to the core through a four-phase
request/acknowledge handshake. A newer commit replaces the pending set whole,
so the core receives exactly the set of each commit that it takes, and when
commits come faster than the handshake, the latest one. The core takes a set
as its current configuration at the core_clk edge at which it raises its
acknowledge, so by cycle 14 after a commit that found the handshake idle,
counted as below. It takes effect as in section 6.3.

RING_STATUS bit 1 shows the transfer handshake busy. Counting ring_clk
cycles from the one in which the data byte of a commit passes, with the
handshake idle, the bit is 1 from cycle 2 until the core's acknowledge has
risen and fallen again and that fall has crossed back into the ring domain.
The crossings take cycles that depend on the phase of the two clocks, so a
read sees the bit at 1 for certain only with its data byte in cycle 2, 3
or 4, and at 0 for certain from cycle 14 on, if no other transfer has
started. The first read that can follow a commit packet has its data byte in
cycle 4. Reads in cycles 5 to 13 may see either value.

RING_STATUS bit 0 (commit pending) is 1 from the commit until the set is
copied into the transfer register, which is the cycle in which bit 1 rises
when the handshake is idle. After a commit that found the handshake idle,
bit 0 is 1 in cycle 1 alone, so a read in cycles 2 to 4 sees it at 0.

8.3 Status
----------

At each result record the core copies its counters to the ring domain through
a second handshake. The status registers read the last copy. Counting ring_clk
cycles from the one in which record word 0 of a frame appears at out_data
(cycle 0), a status read sees that frame's copy for certain with its data byte
in cycle 4 or later, and never before cycle 2. Reads in cycles 2 and 3 may
see either copy. A status value of two bytes is read one byte per packet, so
it can change between the bytes. Every counter saturates at its largest value
and is cleared only by the core reset.

A core reset alone leaves the status registers at the last copy until the
next record copies the cleared counters. A ring reset alone keeps the status
copy. The status registers read 0 again only after both resets have been low
together.

8.4 After a core reset
----------------------

The core asks for a configuration after its reset. The ring then sends the
transfer register again, or the pending set if a commit is pending. After a
power-up, when both resets have been asserted together, the transfer register
holds the reset values of the registers. The core takes a set within seven
ring_clk cycles (280 ns) after the later of the rises of rst_core_n and
rst_ring_n. A core that never receives a set never opens frame 0.

8.5 Register map
----------------

The registers are listed in the following table. Addresses not listed read 0
and ignore writes. Multi-byte values are little-endian (low byte at the lower
address). The Reset column gives the values after both reset pins have been
low together (section 8.3).

=========  ===============  ====  =====  =======  ============================================
Address    Name             Bits  Kind   Reset    Function
=========  ===============  ====  =====  =======  ============================================
0x00       IDENT            8     RO     0xB0     block identification (0x91 in release 1.0, 0x92 in 1.1,
                                                    0xA0 in 2.0)
0x01       CONTROL          1     WO     0        bit 0: commit, reads 0
0x02       RING_STATUS      3     RO     0        [0] commit pending, [1] handshake busy, [2] core has taken a set;
                                                    bit 2 reads 0 from a core reset until the core has taken a set,
                                                    so it shows whether the core holds a set now, not whether one
                                                    was ever taken, and follows the core two or three ring_clk
                                                    edges late
0x10-11    GATE_START       16    RW     0        range gate start, in bins
0x12       TAG_MAP          8     RW     0x09     tag to wavelength (tag 0 1064 nm, tag 1 532 nm)
0x13       FILTER_SHIFT     4     RW     0        filter output shift
0x14-15    NOISE_START      11    RW     0        first bin of the noise window
0x16       NOISE_LOG2       4     RW     6        log2 of the noise window length
0x17-18    SURFACE_MARGIN   16    RW     16       surface threshold above noise_1064
0x19-1A    SEABED_MARGIN    16    RW     16       seabed threshold above noise_532
0x1B       SEARCH_HALF      8     RW     64       half width of the seabed window, bins
0x1C       GAIN_SHIFT       3     RW     7        bins per gain segment, log2
0x1D       ALPHA            8     RW     128      tracker position gain, /256
0x1E       BETA             8     RW     32       tracker velocity gain, /256
0x1F-20    COSINE           16    RW     0xFFFF   refraction cosine, /65536
0x30-3B    TAP0-TAP11       8     RW     1, 0     filter taps, signed (TAP0 = 1, others 0)
0x40-4F    GAIN0-GAIN15     8     RW     16       attenuation gain per segment, /16
0x80-81    FRAME_COUNT      16    RO     0        frames opened
0x82       FRAME_ERRORS     8     RO     0        early accepted windows ignored
0x84-87    CODE_ERRORS      8     RO     0        per lane K at 0x84+K
0x88-8B    MISALIGN         8     RO     0        per lane
0x8C-8F    MARKER_REJECTS   8     RO     0        per lane
0x90-93    DROPS            8     RO     0        per lane, queue full or elastic buffer overflow
0x94       LANE_ALIGNED     4     RO     0        aligned lanes, bit K = lane K
=========  ===============  ====  =====  =======  ============================================

Reserved bits of RW registers read 0.

9 Where requests meet
=====================

The outcome wherever two requests can meet on one address or resource is given
in the following table. Rows marked (1.1) hold from release 1.1 on.

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
Events of several lanes for one word, one cycle    merged, every event counted
Old-set and new-set events for one word at a swap  each counted in its own frame
Event for a bin at 65535                           bin stays 65535
Update and scan on one memory                      never: updates queued before the swap drain
                                                   into the closed set by cycle 45, before its scan
                                                   at cycle 64
Scan read and clear of one address                 the clear follows the read by two cycles
Marker reaching a head in the decision cycle       belongs to the next window
Lane reset while its marker is held                marker discarded, not counted
Two commits while the handshake is busy            the later set is sent, the earlier is never
Commit in the middle of a frame                    used from the next opening marker
Set reaching the core in a release cycle           used from the following opening marker
Ring read of a two-byte status value               bytes may come from two status copies
Ring reset during a transfer                       the core takes the whole set or none of it
Loss counted in cycle 0, 1 or 2 of a release       (1.1) belongs to the closing frame
Loss counted in cycle 3 of a release or later      (1.1) belongs to the frame that the release opens
Loss before frame 0, or counted by cycle 2 of      (1.1) belongs to no frame, DROPS still counts it
the release that opens frame 0
Losses on several lanes or of both kinds in one    (1.1) one bit, set once; DROPS counts each
cycle
Loss during a lane reset                           (1.1) as any loss, by the cycle in which it is
                                                   counted
Loss while DROPS stands at 255                     (1.1) still sets the bit
Release ignored as too early (FRAME_ERRORS)        (1.1) no boundary, losses stay with the open frame
=================================================  =============================================
