.. ===========================================================================
.. specification.rst : design specification of peebles_hist
.. ===========================================================================

############################
peebles_hist specification
############################

1 Design
========

peebles_hist is the photon-timing histogrammer of a dual-wavelength
bathymetric lidar receiver. Four 8b/10b lanes from the SPAD front-end PHYs
enter on the west edge. Their events are range-gated, steered by pulse tag to
the 1064 nm or the 532 nm histogram, and counted by read-modify-write into
eight 512x32 SRAM banks that are ping-ponged per frame. At each frame marker
the closed set is scanned at P bins per core cycle. The scan sends the raw
histograms out on the east edge, feeds a 12-tap matched filter, and clears the
bins behind the read. The filtered 1064 nm waveform gives the noise floor and
the water surface. The filtered 532 nm waveform is stored in two more 512x32
SRAMs and searched for the seabed around the tracked depth. One result record
follows the raw histograms.

The block is implemented flat in sky130hd as one hardened level,
``peebles_hist``, with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
(683.1 x 416.54 um, port 0 read/write, port 1 read). One level is used because
the design fits one sign-off run on the 48 GB build machine and no unit is
repeated often enough to pay for the abstracts and budgets of a partition.

What is seen at the ports and through the registers is specified in the
interface document (peebles_hist interface). This document gives the
structure, the clocking, the floorplan and the budgets behind it.

The releases of the block are given in the following table.

=======  ============================================  ====================================================
Release  Made by                                       Change
=======  ============================================  ====================================================
1.0      full layout, signed off in run 23             first release, IDENT 0x91
1.1      change of the metal masks of release 1.0,     events-lost bit in record word 0 bit 39, IDENT 0x92
         signed off in run 30                          (section 11)
2.0      full layout with the outline, pins, met5      events-lost bit in the RTL, clock gating of every
         straps and scan ports of release 1.x          SRAM port, hand-off views from the sign-off
                                                       extraction, IDENT 0xA0 (section 12)
3.0      full layout built at 8.0 ns with the          125 MHz speed grade beside 108 MHz, marker window
         outline, pins, met5 straps and scan ports     of 28 cycles, reset trunks, IDENT 0xB0
         of release 2.0, signed off at both grades     (section 13)
3.0.1    release 3.0's layout, signed off again        the 125 MHz grade verified as fully as 108 MHz
                                                       (section 14)
3.0.2    release 3.0's layout, signed off again        the busy bit of RING_STATUS and the window of a
                                                       waiting marker tested at their limits (section 15)
3.0.3    release 3.0's layout, signed off again        the model's deskew corrected for events at a
                                                       decision, which are tested, and the deskew probe
                                                       kept (section 16)
3.0.4    release 3.0's layout, signed off again        counters after the lane reset sweep read as
                                                       bounds, registers without reset shown unused after
                                                       a reset, deskew decisions behind queued entries
                                                       tested (section 17)
3.0.5    release 3.0's layout, signed off again        timed simulation corrected at the synchronizers'
                                                       first stages and run with core resets, reset
                                                       window rule held to the four-state runs, bad
                                                       copies for every injection (section 18)
3.1      full layout with the outline, pins, met5      lane latency at word offset 0, words sampled in a
         straps and scan ports of release 3.0,         lane reset, running disparity after special
         signed off at both grades                     sub-blocks, lane queues per bank index with gated
                                                       clocks, declaration order (section 19)
=======  ============================================  ====================================================

Sections 2 to 10 hold for every release except where section 11, 12, 13
or 19 says otherwise. Releases 1.0 and 1.1 are rebuilt from commit 2b0cbb4 by
``make signoff`` and ``make eco1_signoff`` (runs 23 to 32).

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The block has six mutually asynchronous clocks, each named after its source
port, as the following table shows.

===============  ===========  ============  ===========  ===================
Clock            Pin edge     Function      Shift        Setup uncertainty
===============  ===========  ============  ===========  ===================
core_clk         north        9.259 ns      40 ns        0.28 ns
lane0_clk..3     west         16.0 ns       40 ns        0.48 ns
ring_clk         north        40 ns         40 ns        1.2 ns
===============  ===========  ============  ===========  ===================

Hold uncertainty is 50 ps on every clock. The lane clocks enter on the west
edge inside their lanes' pin groups because each is recovered by its PHY and
the lane data is timed against it at the pin.

2.2 Modes
---------

There are two modes. In ``func`` scan_en and scan_mode are 0. In ``shift``
both are 1 and every clock runs at 25 MHz. Clock gates are
sky130_fd_sc_hd__sdlclkp cells whose SCE input is scan_en, so every gated
register shifts. Chains 0 to 3 are clocked by the lane clocks, chain 4 by
ring_clk and chains 5 to 11 by core_clk, stitched by location after global
placement. The scan ports are timed against their chain's clock with 4.0 ns
of input delay and 4.2 ns of output delay, and the functional ports keep
their functional budgets in shift mode.

2.3 Resets
----------

Each domain has its own active-low reset pin on the north edge, asserted
asynchronously and released through a two-flop synchronizer in its own
domain. In scan mode the synchronizers are bypassed, so the pins control the
resets directly. The behaviour of each reset alone is part of the interface
(peebles_hist interface, section 7). Two derived resets are needed for it:

- The core reset pin also resets the write half of each elastic buffer,
  through a reset synchronizer in the lane's domain.
- The ring's transfer register and status copy are reset only when both the
  ring and the core reset pins are low, through a ring-domain reset
  synchronizer of their OR.

3 Units and pipeline
====================

3.1 Units
---------

The units are listed in the following table, with their instances and clock
domains. Each is one module in a file of its own. SRAMs, clock gates,
synchronizers and reset synchronizers sit behind wrappers.

===============  ===================================  ======  ===============================================
Unit             Instances                            Domain  Function
===============  ===================================  ======  ===============================================
lane_receiver    u_lane0..3                           laneK   aligner, decoder and elastic buffer of one lane
lane_align       u_laneK.u_align                      laneK   K28.5 search over the bit stream, barrel shift
lane_decode      u_laneK.u_decode                     laneK   two 8b/10b decoders, disparity, event assembly
elastic_buffer   u_laneK.u_buffer                     both    8-entry dual-clock FIFO, Gray pointers
lane_deskew      u_deskew                             core    16-entry FIFO per lane, marker window
event_steer      u_steer0..3                          core    range gate, tag map, bin and set bit
rmw_crossbar     u_crossbar                           core    lane queues, per-bank round robin, merge
bank_update      u_bank_1064_0, _1, u_bank_532_0, _1  core    read-modify-write, forwarding, scan and clear
frame_control    u_frame                              core    swap, schedule, clear, configuration copies
matched_filter   u_filter                             core    12-tap FIR, P outputs per cycle
surface_detect   u_surface                            core    noise floors, 1064 nm surface
seabed_search    u_seabed                             core    532 nm waveform store, search, tracker
output_format    u_output                             core    raw words and the record
config_ring      u_ring                               both    register ring, commit, handshakes
status_counters  u_status                             core    saturating error and frame counters, and from
                                                              release 1.1 on the events-lost flags
===============  ===================================  ======  ===============================================

3.2 Event path
--------------

Events are assembled from two lane words in the lane domain, so the elastic
buffer and the deskew carry whole events and markers, and an event leaves the
deskew in one cycle. The pixel index is dropped at the decoder, so an event
carries 18 bits (timestamp and tag) from there on. Counted from that cycle *d*, the stages are given in the
following table.

=======  ============================================================
Cycle    Stage
=======  ============================================================
d        deskew output register
d+1      steering register (bin, wavelength, set)
d+2      lane queue
d+3      arbitration and merge, update register per bank
d+4      transport register at the bank
d+5      port-1 read address register
d+6      macro read (data after the falling edge), forwarding match
d+7      read register, one-hot select, saturating add, port-0 write
=======  ============================================================

The bank write is presented in cycle d+7, against the limit of 10 cycles. The
macro samples port 1 at the rising edge and delivers data after the falling
edge, and it writes port 0 at the falling edge after the sampling edge. So a
read of the same word sampled one or two cycles after an update's read misses
that update's write, and the update pipeline forwards the results of the two
updates ahead. The matches are computed in cycle d+6, when all three
addresses are known, and registered as a one-hot select, so only the select
and the add remain in the write cycle. The merge and forwarding keys are the
set bit and the word address.

3.3 Throughput
--------------

A lane delivers at most one event every two lane cycles, so four lanes give
4 x 31.25 = 125 M events/s, or 1.157 events per core cycle at 108 MHz. Bin
*b* goes to bank b[1] of its wavelength at address b[10:2], in half b[0].
With returns spread over at least eight bins, each word holds at most two of a
return's bins and each bank sees about 0.58 updates per cycle against its
capacity of one. Lanes whose heads target one word are merged into one update.

Each lane has two queues of 10 events, one for each bank index b[1], and the
banks of both wavelengths with that index take their events from its head.
The two banks of one wavelength therefore never wait for each other. The
queues are sized for the burst after a marker release (section 13.3). A lane
held for the whole window gathers up to 8 events in its deskew FIFO at
108 MHz, and from the release it delivers them one per cycle, together with
the 2 or 3 that arrive meanwhile, so up to 11 events in a row. If all of
them go to one bank that the other three lanes also use, round robin grants
the lane one cycle in four, and its queue holds up to 9 events before the
next event arrives. At 125 MHz the burst is at most 9 events and the queue
holds up to 7.

3.4 Deskew sizes
----------------

The deskew must absorb 12 lane cycles (192 ns, 20.7 core cycles) of skew
between the lanes' markers. With up to 3 core cycles of spread from the
pointer synchronizers, the window is 24 core cycles. A lane holding its
marker for the whole window receives at most 24 x 62.5 / 108 = 13.9 lane
words, so at most 7 events and the marker, and its 16-entry deskew FIFO does
not fill. The elastic buffer of 8 entries covers the pointer round trip of
about two lane cycles and three core cycles.

4 Frame schedule
================

The frame schedule is fixed from the release cycle of the window that closes
the frame, and is given with P in the interface (section 5). The drain bound
sets the scan start. At the swap the four queues of one bank index hold at
most 4 lanes x 10 events bound for the closed set. In every cycle in which
one of them holds an event, the bank that its head needs grants one, so they
are written by cycle 45 (40 arbitration cycles and the pipeline stage by
stage), and the scan of the closed set starts at a fixed R = 64. P is 1, 2 or 4 because the pair of banks of a wavelength delivers four
bins per address. The minimum frame length of 4096/P + 1024 cycles leaves
room for both scans, the search and the record before the next swap.

5 Crossings
===========

Every crossing uses a scheme of the lecture on multiple clock domains: Gray
pointers, multi-flop synchronizers and a request/acknowledge handshake. Each
is bounded by set_max_delay -ignore_clock_latency of 6 ns with a false path for
hold, and no clock groups, as the following table shows.

================================  ===========================================  =======
Crossing                          Scheme                                       Bound
================================  ===========================================  =======
laneK to core, write pointer      Gray, two-flop synchronizer                  6 ns
core to laneK, read pointer       Gray, two-flop synchronizer                  6 ns
laneK to core, buffer entries     qualified by the synchronized write pointer  6 ns
laneK reset to core               two-flop synchronizer of the lane reset      6 ns
ring to core, configuration       request synchronized, transfer register      6 ns
core to ring, status and request  same handshake, the other way                6 ns
reset pins                        reset synchronizer per domain                6 ns
================================  ===========================================  =======

Each of the eight Gray buses must arrive with a spread of at most 1.5 ns across
its bits and within 6 ns from launch to capture. The pointer registers and the
synchronizers of one elastic buffer are placed within about 150 um of each
other in the lane strip.

6 Floorplan
===========

6.1 Outline
-----------

The die is a rectangle 1.5:1 wide, under 7 mm2, at 56% utilization. The plan
worked the budget back from that limit. A die of 3,230 x 2,153 um (6.95 mm2)
with a 5 um core margin gives a core of 3,220 x 2,143 um, which holds
3.864 mm2 at 56%. The ten macros take 2.845 mm2 and the tap cells about
0.062 mm2, which leaves 0.95 mm2 for standard cells at the floorplan, scan
flops and the register-keep setting included. This budget fixed P.
Utilization is standard-cell area (taps included, fill excluded) plus macro
area, over core area.

The first synthesis at P = 4 gave 39,744 cells and 0.456 mm2 (scan flops and
the register-keep setting excluded), so P = 4, the largest value, fits the
budget with room to spare. The design is smaller than the plan's 85,000
cells because its filter, the largest unit, came out at 15,000 cells against
a planned 40,000, with Booth-recoded taps shared by the four outputs. The
outline is derived from the synthesized area at 56%, as the following table
shows (floorplan of an RTL state before the freeze). The outline frozen with
the RTL (section 10) is 3,043.82 x 2,029.12 um, held by the limits to a die
area of at most 6,180,000 um2.

==========================  ================================
Item                        Value
==========================  ================================
Standard cells              39,796 cells, 0.457 mm2
Scan flop growth            0.067 mm2
Tap cells, estimated        0.054 mm2
Macros                      10, 2.845 mm2
Core                        3,029.56 x 2,015.52 um
Die                         3,039.68 x 2,026.40 um, 6.16 mm2
Aspect                      1.500
Utilization                 56.06%
==========================  ================================

6.2 Regions
-----------

The data flow runs west to east. The regions are given in the following
table, with x from the core's west edge.

==================  ================  ====================================================
Region              x (um)            Contents
==================  ================  ====================================================
Lane strip          0-300             lane receivers in PHY order, each in a band of a
                                      quarter of the height, with its part of the deskew
Channel             300-360           write ports of the 1064 nm column
1064 nm column      360.2-1,043.3     four bank macros
Channel             1,043.3-1,163.3   port-1 addresses of the 1064 nm column, write
                                      ports of the 532 nm column
532 nm column       1,163.3-1,846.4   four bank macros
Channel             1,846.4-1,926.4   port-1 addresses of the 532 nm column, readout
Filter              1,926.4-2,195.3   matched filter and the rest of the core logic
Channel             2,195.3-2,255.4   west side of the waveform pair
Waveform pair       2,255.4-2,938.5   two macros in the north half, surface, seabed
                                      search and tracker below them
East strip          2,938.5-3,029.6   output register, middle third of the height
==================  ================  ====================================================

Each column stacks four macros with at least 66.9 um between them and 67 to
69 um at the core edges. The two macros of one logical bank form a pair,
stacked R0 below and MX above, so that both macros' read data and port-1
clock face the pair's inner channel. Only R0 and MX are used, with a halo of
10 um. The macros sit on the site grid in x. In y they sit on the met3 track
pitch (0.68 um), which carries their side pins, rather than on the row pitch,
because on the row pitch the 6.9 um rule for SRAM edges allows channels
between stacked macros of only 59.5 um or of at least 73 um. Each macro's top
edge lies 0.84 to 1.44 um above a 6.9 um grid line. Slivers too narrow for
tap cells are blocked (none arise in this outline). The macro plan is a
script that finds the macros by query and places them from these rules.

6.3 Pins
--------

The lanes are on the west edge in PHY order, lane 0 at the north end, each
lane's clock inside its group. The output is on the middle third of the east
edge. Clocks, ring, resets and scan are on the north edge, with core_clk at
its middle.

6.4 Power
---------

The grid uses met1 rails, met4 vertical and met5 horizontal straps, with met5
straps across every macro tied to its met4 rings. Signals route on met1 to
met4. Static IR drop must stay within 2.5% per rail, taking 5 mW per SRAM.

6.5 Decoupling
--------------

Decap cells of the library (decap_3 to decap_12) fill the free rows before
the plain fill, so that the block carries its own charge reserve for the
switching of its clock trees and its busiest logic. They are placed in the
final ECO stage, in two passes. The first pass fills every free stretch of
three sites or more within 10 um of the filter's registers, of the bank
update registers and of the clock buffers and inverters of drive 8 and 16.
The second pass fills every other free stretch. Macro halos and hard
blockages stay free of decap cells, and fill cells close the stretches of
one and two sites. The capacitance of each cell is estimated from its drawn
gate area at 8.3 fF/um2 (55.7 fF for decap_12). The figures of run 23 are
given in the following table.

==========================================  ========  ================
Placed                                      Cells     Capacitance (pF)
==========================================  ========  ================
Beside the filter                           14,751    433
Beside the bank update logic                8,182     258
Beside the larger clock drivers             3,891     131
Rest of the free rows                       172,094   7,314
Total                                       198,918   8,135
==========================================  ========  ================

By region of the floorplan, the same decap cells are distributed as the
following table shows. The rows across a column are those below, between
and above its four macros, and the other rows are mainly those of the east
strip outside the output registers' fence.

==========================================  ================  ================
Region                                      Cells             Capacitance (pF)
==========================================  ================  ================
Lane bands 0 to 3, each                     10,243 to 10,326  450 to 453
Channel west of the 1064 nm column          5,761             204
Channel between the columns                 13,867            558
Channel east of the 532 nm column           9,202             401
Rows across the 1064 nm column              11,633            461
Rows across the 532 nm column               12,494            503
Filter column                               37,424            1,406
Search logic below the waveform pair        49,381            2,006
Output registers' fence                     4,293             193
Other rows                                  13,712            599
==========================================  ================  ================

6.6 Spare cells
---------------

Spare gate groups allow a logic change by metal masks alone. Each group holds
two inv_2, two nand2_2, two nor2_2, one mux2_2, one buf_4, one sdfrtp_1 (a
scan flop with asynchronous reset) and two conb_1 tie cells, one tying the
gates' inputs low and one tying the mux, buffer and flop inputs low and the
flop's reset high. The outputs are left open, and the spare flop is on no
scan chain.

A script finds the regions from the macros and from the lane and output
fences, and lays a grid of 400 um over each region, with at least one point
per region. Each group is created after global placement at the register of
the region's clock nearest its grid point, and is legalized with the rest, so
that it lies among the logic that it may serve. Groups in a fence join its
group. The gates and tie cells are marked dont_touch, so that repair leaves
them alone. The spare flop's clock pin stays open through the tree builder,
and once the trees stand it joins the clock net of the register that its
group was placed at, gated or not. A spare flop joined to the clock port
before the tree builder was balanced as a sink of its own and lengthened the
core tree by up to 0.8 ns (Decap and spare cells under the frozen outline,
a run record).

Run 23 has 52 groups (572 cells), as the following table shows. The four
rows at the ends of the columns hold no register and get no group. Half of
the logic cells lie within 129 um of a group, 99% within 531 um and all
within 886 um. The structure check of the sign-off command names none of the
spare cells, so none is listed under its exceptions.

==========================================  ======
Region                                      Groups
==========================================  ======
Lane bands, each                            2
Channel west of the 1064 nm column          6
Channel between the columns                 6
Channel east of the 532 nm column           6
Rows between the macros of a column, each   2
Filter column                               6
Search logic below the waveform pair        6
Output registers' fence                     2
==========================================  ======

7 Clock trees
=============

The core tree is rooted at core_clk in the middle of the north edge and
reaches the lane strip, the 20 macro clock pins and the filter with a skew of
at most 0.6 ns and an insertion delay of at most 4.5 ns. The farthest sinks,
at the south corners, are about 3.7 mm of wire from the pin, so the trunk runs
on met3 and met4 with a wide rule. Each lane tree stays in its lane's band
with a skew of at most 0.5 ns and an insertion delay of at most 3.5 ns. Because
the lane inputs are timed from laneK_clk at the pin, the lane tree's insertion
delay appears as hold margin taken from the input, and it is covered by delay
cells on the inputs.

From release 2.0 on, each of the 20 macro clock pins is driven by its own
clock gate placed beside it. The tree balances the macro pins, not the gates,
with the registers, so each gate's clock pin is reached earlier by the gate's
own delay (section 12.5). From release 3.0 on, each SRAM wrapper also clocks
its read data register through a third gate, so the ten macros have 30 gates
(section 13.5.2).

8 Budgets
=========

The paths that set the timing are budgeted at ss, 1.60 V, 100 C, with 5% OCV,
a 10% derate on the typical-only SRAM model and the setup uncertainty. The
bank update is the path that the requirements name as a risk, and its budget
is given in the following table.

================================================  ======
Term                                              ns
================================================  ======
Read register clock to output (scan flop, 20 fF)  0.95
Registered one-hot forwarding select (AO222)      0.60
16-bit saturating add of 0 to 4                   2.50
Wire to din0 around the macro's west end, 1.1 mm  1.20
din0 setup, derated                               0.11
OCV, 5% of the path                               0.27
Skew from the read register to clk0               0.60
Setup uncertainty                                 0.28
Total, against 9.259                              6.51
================================================  ======

The port-1 read delivers data after the falling edge, so the read register
has half a cycle (4.63 ns) for the macro's output delay, wire, setup and
uncertainty. The filter takes two pipeline stages per 16 x 8 product and two
per adder tree. A transport register is placed on every path of more than
about 1.5 mm, from the lane strip to the far bank column and from the bank
array to the filter and output.

9 Verification
==============

The interface document and the reference model (model/peebles_model.py) came
before the RTL. The update pipeline and the frame protocol are model-checked
in Murphi (see the model checking section). The top-level testbench is written
from the interface document, drives the lanes and the ring from generated
cases and checks every output word and ring byte against the reference model.
Its runs print the figures that the limits hold as goals: events per 1,000
core cycles and events lost in the sustained workload, the event latency, the
first-word latency (which must not vary between frames) and the deskew skew
absorbed.

9.1 Results and known gaps
--------------------------

The twelve runs of the testbench pass on the RTL and reach 100% of its lines
and 98.6% of its branches. They catch 28 of 30 drawn mutants and 20 of 20 in
control logic at each grade (function checks of the sign-off command on the
current cases, run 83). The cases of the five faults of release 3.0.5 run
beside them (``make bench-extra``, section 19.4). A unit testbench of the deskew (``make bench-deskew``) runs beside
them and measures on every lane the cycles in which a marker still joins a
window and in which a left-out lane's event is still counted.

Queue overflow is driven in the saturation case. The four lanes send at full
rate into distinct words of one 532 nm bank, first for 1,500 cycles and then
for 9,500 cycles. After the first burst DROPS reads 49, 49, 49 and 50, and
these 197 drops and the 4,115 events in the frame's bins account for all
4,312 events sent. After the second burst DROPS reads 255 on every lane.
Elastic-buffer overflow is driven in the marker_loss case by rows of 20 false
markers that hold lane 1 while its events arrive. DROPS of lane 1 reads 38
after two rows and 255 after sixteen, when MARKER_REJECTS of lane 1 is also
255, and the other lanes' DROPS stay at 0. From release 2.0 the case goes on
for four more frames: a row of false markers on each of lanes 0, 2 and 3, a
row on lane 3 whose lane reset falls while its buffer overflows, a row on
lane 0 while lane 2 is in reset, and a clean frame. Which events are lost
depends on the crossing latency, so the bins that lost events can reach are
checked as upper bounds from the reference model, the drop counts against
bounds, and the records exactly.

A lane reset first seen in the decision cycle of a window is reached in the
lane_reset case. Lane 3's reset is swept over 40 windows, one core cycle at a
time, and at every crossing latency that the model allows exactly one reset
lands in a decision cycle. The held marker of lane 3 is never counted in
these windows, wherever its reset lands, so MARKER_REJECTS of lane 3 is
checked exactly. The sweep covers lane 3 only. The unit testbench of the
deskew places the reset one cycle before, in and one cycle after the
decision on every lane.

The gaps that remain are listed below.

- A mutant that removes the reset of an aligner's shift register survives
  at both grades. The register is loaded together with locked, which keeps
  its reset, and the decoder takes no aligned word while aligned_valid is
  low, so no test at the pins can see it.
- Since the aligner's latency at offset 0 was corrected (section 19.1), the
  ring case's left-out lanes' events at 108 MHz no longer reach cycles d-1
  and d+1 of an empty-FIFO window or d and d+1 of a waiting marker's window
  (deskew probe, run 78). skew_sweep still reaches every cycle at 125 MHz,
  and the unit testbench of the deskew covers them on every lane.
- In the timed netlist simulation at 125 MHz and ss, core_reset reads its
  second frame's first word one cycle earlier from the pins than the frame
  before, and fails that check (run 84). The frame probe gives 68 cycles
  from the release to the first word in both frames. The early release
  fits the first-stage sampling described below but was not traced.
- A mutant that loads the ring's status copy in every cycle of a status
  request, rather than in the first only, survives. The core changes the
  status transfer register only after it has seen the acknowledge fall, and
  the ring lowers the acknowledge only after the request has fallen. The
  copy is therefore loaded again with the value it already holds, and no
  test at the pins can see it.
- Old-set and new-set events for one word in the same cycle at a swap cannot
  be forced from the pins. The swap case makes them likely, and the Murphi
  model of the update pipeline covers the case exhaustively at its size.
- Every 8-bit status counter is driven to 255 at both grades (section
  14.3). FRAME_COUNT, 16 bits wide, is not driven to its end.
- The ring and skew_sweep cases are built with no extra latency between
  lanes, which their openings by waiting markers need (section 15.2), so
  the spread of the synchronizers between lanes is not modelled in them.
- The cycles in which the left-out lanes' events reach their head at a
  decision were reached by idle words and moves chosen from the probe
  (section 16.3). A change of the crossing latency in the RTL can move them,
  and only ``make bench-probe`` shows it. The pin times of the interface's
  table of left-out events are derived, not measured.
- The unit testbench of the deskew does not catch an empty test on four of
  the pointer's five bits, since no deskew FIFO holds 16 entries at an
  accepted decision.
- In the timed netlist simulation the synchronizers' first stages sample D
  at their clock pins, which lies 0.32 to 0.76 ns after the cell's window
  at ss (section 18.2). A pointer change that reaches a first stage within
  that time before a clock edge is taken one edge earlier than the cell
  would take it, and the testbench's first-word count from the pins can
  then differ by one cycle from the part's. The latency from the release
  of the closing markers does not depend on it (section 18.3).
- The four-state runs with unknowns at resets miss an unknown that is read
  only through the condition of an if or a case, which takes its else
  branch (section 18.5). entry_valid forced to 0 repeats the plain run and
  has no bad copy.
- The 672 entry flops of the elastic buffers are clocked by the lane clocks
  and disturbed only by rst_core_n, so the timed run's reset window rule
  does not excuse a violation at them in a core reset window.
- skew_sweep no longer sets skew_lane_cycles, because its openings by
  waiting markers leave lanes out of alignment on purpose. Its skew frames
  are still checked word by word against the model, but the deskew figure
  of 12 lane cycles comes from the skew case alone at both grades.
- After the decision sweep, FRAME_ERRORS, MISALIGN of lane 1 and
  MARKER_REJECTS of lane 2 are read as bounds 22 wide at 108 MHz and 26 at
  125 MHz (section 17.1). Each bound checks its counter alone. The relation
  between them is held by a model test, not by the testbench.
- The lower bound of 34 on lane 1's DROPS after two rows of false markers
  lies two counts below the 36 read.
- The Murphi models leave out four lanes and eight-entry queues, several
  banks, the deskew and steering, queue drops, the core reset and the initial
  clear, scanning at P bins per cycle and the configuration latches.
- SRAM timing, power and IR drop rest on the macro's typical-only model and
  are estimates.

10 RTL freeze
=============

The RTL is frozen at the state that the first full sign-off runs were made
on, after the fixes that those runs and the reviews called for. From here on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit. The frozen figures, from synthesis and the floorplan of that
RTL, are given in the following table. The outline stands in the limits as
a goal, a die area of at most 6,180,000 um2, and the limits plan the block at
82,000 cells, twice the frozen count.

==============================================  ===============================
Item                                            Value
==============================================  ===============================
Standard cells after synthesis                  40,608 cells, 0.459 mm2
Scan flop growth                                10,653 flops, 0.067 mm2
Scan-inserted standard-cell area                0.526 mm2
Tap cells, estimated                            0.054 mm2
Macros                                          10, 2.845 mm2
Core                                            3,033.70 x 2,018.24 um
Die (outline)                                   3,043.82 x 2,029.12 um, 6.176 mm2
Aspect                                          1.500
Utilization at the floorplan                    55.94%
==============================================  ===============================

11 Release 1.1
==============

Release 1.1 adds the events-lost bit to the result record and reads 0x92 in
IDENT (interface document, sections 6.4, 6.5 and 8.5). It is made from the
layout of release 1.0 by a change of the metal masks alone. Every cell of
release 1.0 keeps its master and its place, fill, decap, tap and spare cells
and the macros included, and only wires and vias change. The patch, scripts
and targets named in this section are those of the release commit. Release
2.0 carries the same function in its RTL (section 12).

11.1 RTL change
---------------

The change is a patch to a copy of the RTL, the reference model, the
testbench and its cases (eco/), and release 1.0's sources stay as they are.
In the RTL the status counters gain two flags on core_clk with the core
reset. The open flag is set by any loss that DROPS counts, on any lane, and
is cleared in the cycle of frame_opened. In that cycle the closed flag takes
the open flag or a loss of the same cycle. The output format puts the closed
flag into bit 39 of record word 0, and IDENT becomes 0x92. The closed flag
is read at the record, at most 1,728 cycles after the release, and changes
next at the following release, at least 2,048 cycles after the last.

The patched RTL was synthesized with the script of release 1.0. A
register-by-register comparison of the released and the patched netlist
finds the points whose cone changed: the forwarding register's bits 0 and
1 in the ring domain, which load IDENT, and the two new flags, on which bit
39 of the output staging register rests.

11.2 Change in spare cells
--------------------------

The change is written as gates of the spare kinds (eco/eco1_gates.tcl) and
built by a script on the released routed database (flow/eco1.tcl). Its
inputs are register outputs, the old value of a register's D pin, taken
where the repeaters before that pin start, and two nets of the ring's read
decode (a read in progress and address 0), which are found in the released
netlist by their function over every value of their inputs
(flow/eco_taps.py) and proved by the equivalence checks afterwards. New D
values enter the repeater chains at the same point, so the released
repeaters still drive the wires to the forwarding register.

Each gate takes the free spare of its kind nearest its inputs, or nearest
the register that it names. The two flops take spare flops on ungated
leaves of the core tree next to the frame control registers, get their
reset from the same reset tree, and join scan chain 8 by metal, which grows
from 1,167 to 1,169 flops. A net longer than its driver's reach (150 um for
nor2, 250 um for nand2, 300 um for inv and registers, 400 um for mux2, 500
um for buf_4) is driven through a spare buffer taken on the way. Only the
nets that the change touches are routed again, and every step is timed on
parasitics extracted as the sign-off command extracts them.

The spare cells that the change uses are given by region in the following
table.

==========================================  ======  ======  =====  =====  =====  ======
Region                                      nor2    nand2   inv    mux2   buf_4  flop
==========================================  ======  ======  =====  =====  =====  ======
Channel east of the 532 nm column           4       3       4      2      2      2
Channel west of the 1064 nm column          0       0       0      0      1      0
Rows between the 1064 nm macros             3       1       0      0      5      0
Channel between the columns                 1       0       0      0      2      0
Rows between the 532 nm macros              1       1       0      0      2      0
Filter column                               1       0       1      0      1      0
Total                                       10      5       5      2      13     2
==========================================  ======  ======  =====  =====  =====  ======

The loss tree is built at the lanes and the crossbar, because the lost
events are flagged there, and its result crosses 1,000 um of the core to
the frame control through four buffers. The reach of the spare groups cost
13 of the 52 buffers. Of the 572 spare cells, 37 are used, and 99 inv_2, 99
nand2_2, 94 nor2_2, 50 mux2_2, 39 buf_4 and 50 sdfrtp_1 remain.


11.3 Verification of the change
-------------------------------

The patch also changes the reference model, which sets bit 39 of a frame
when a loss in it is certain and stops the case generator where a frame
might or might not lose, and it regenerates the three cases whose expected
output changes. The twelve runs of the testbench stay as in release 1.0.
The new top-level cases are given in the following table.

==================================================  ============  ======
Case                                                Run           Bit 39
==================================================  ============  ======
Queue overflow alone (frame 2)                      saturation    1
Queue loss while DROPS stands at 255 (frame 4)      saturation    1
Clean frame right after a lossy frame (frame 5)     saturation    0
Elastic buffer overflow alone, lane 1 (frames 5-6)  marker_loss   1
Clean frame right after a lossy frame (frame 7)     marker_loss   0
Every other frame of every run                      all           0
IDENT read back over the ring, four reads           ring          0x92
==================================================  ============  ======

Which event is lost depends on the crossing latency, so the cases keep
every loss at least 295 cycles from a release at every latency that the
model allows. The boundary cycles of interface section 6.5 cannot be hit
from the pins, and a unit testbench (eco/tb/loss_boundary_tb.sv, ``make
eco1_unit``, from release 2.0 tests/loss_boundary_tb.sv and ``make
bench-loss``) drives the frame control, the status counters and the output
format of the patched copy directly. It places losses counted in cycles 0
to 4 of a release and well inside a frame, before frame 0 and at its
opening, around an ignored early release, on all lanes and of both kinds in
one cycle, with DROPS at 255, and around three core resets, and checks 26
records and the closed flag in every cycle. ``make eco1_mutants`` plants 13
single faults in the patched lines and runs the unit testbench and the
affected top-level runs, and every fault is caught. A fault that edits only
a comment is reported as a survivor, which shows that the check can fail.

The equivalence and RTL checks of the sign-off command compare the changed
layout's netlist with the patched RTL's synthesized netlist and with the
patched RTL, and its gate-level runs repeat every testbench run on both
netlists. The following gaps remain.

- No top-level case has a loss during a lane reset, and elastic buffer
  losses are driven on lane 1 only. Release 2.0 closes both in the
  marker_loss case (section 9.1).
- The reset of each flag cannot be seen at the pins, because frame 0's
  opening loads both flags before any record reads them. These faults, and
  a closed flag that ignores a loss of its own cycle or lane 3's queue
  losses, are caught by the unit testbench only, which the sign-off
  command's mutant check does not run. From release 2.0 on it runs in CI
  (section 12.8).
- The unit testbench ties the other record inputs, config_taken and busy.
- The sign-off command's mutant check on the patched copy (run 30) drew a
  different set from release 1.0's and caught 28 of 30 and 20 of 20 in
  control logic. Beside the ring's status acknowledge of section 9.1, a
  mutant that leaves the aligner's boundary register ``shift`` without its
  reset survives. The register is loaded in the same edge that sets
  ``locked``, and every use of the aligned word waits for ``aligned_valid``,
  which needs ``locked``, so its value before the first comma reaches no
  state and no test at the pins can see it.

12 Release 2.0
==============

Release 2.0 is a full-layer revision of release 1.x. It keeps the outline
(3,043.82 x 2,029.12 um), the pins and their order, the met5 straps and feed
points, and the scan ports and chains by domain, so it replaces release 1.x
in the chip without a change there. Its RTL carries the events-lost bit of
release 1.1, with the two flags in status_counters and bit 39 of record word
0 in output_format as section 11.1 describes them, and IDENT reads 0xA0. Its
new function is a clock gate on every SRAM port, which cuts the block's
power at the workload.

12.1 Power of release 1.0
-------------------------

Release 1.0's sign-off power was measured again on its layout with
``signoff run --only power`` (22 December 2026, layout of commit 2b0cbb4),
on the workload run at tt. The window is the whole run, 169.3 us. The shares
are given in the following table.

=====================================  ========
Share                                  mW
=====================================  ========
Block (power_mw)                       147.61
Macros                                 109.98
Macros, clock pins                     59.71
Macros, fixed 5 mW per SRAM            50.00
Macros, pin switching and leakage      0.27
Clock network                          13.87
Sequential cells                       17.85
Combinational cells                    5.92
=====================================  ========

By type the run gives 82.40 mW of internal, 15.03 mW of switching and 0.18 mW
of leakage power, and the fixed 50 mW comes on top. The macro's Liberty
charges 13.81 pJ on every rise and every fall of clk0 and of clk1, whatever
csb0 and csb1 are. A port therefore takes 27.62 pJ in every cycle in which
it is clocked, or 2.986 mW when it is clocked in every cycle of the bench's
9.25 ns core clock, busy or idle. Each macro takes 5.971 mW of internal
power, all of it at its two clock pins, and this share is the only one that
gating can recover.

12.2 Gated ports
----------------

Each sram_512x32 wrapper clocks its two ports through two clock_gate
wrappers (sky130_fd_sc_hd__sdlclkp_1, with SCE on scan_en). clk0 is enabled
by write_enable, which also drives csb0, and clk1 by read_enable, which
drives csb1. These are the signals that release 1.x already used as chip
selects, so no access moves by a cycle, and the gating changes neither the
SRAM model nor the testbench nor any expected output. The enables are given
in the following table.

==================  =============================================  ==========================================
Macros              Port 0 enable (clk0, csb0)                     Port 1 enable (clk1, csb1)
==================  =============================================  ==========================================
8 bank macros       update write, scan clear or initial clear      update read or scan read, a register
                    (write_to, clear_to or clear_all)              (read_enable)
2 waveform macros   filter group write, a register (wave_write)    sweep read, a register (sweep_read)
==================  =============================================  ==========================================

An enabled cycle gives its port one rising and one falling edge. The macro
samples its inputs at the rising edge, writes port 0 at the falling edge and
launches the port-1 data at the falling edge, all within the enabled cycle.
The port-1 data then holds while the gate stays closed, so the read register
still captures it at the next rising edge. With the clock ungated, the
macro's model drove dout1 unknown after every rising edge, and with the port
gated dout1 holds.

12.3 Port duty and power estimate
---------------------------------

The clock-pin power of release 2.0 is the number of enabled port cycles in
the window times 27.62 pJ, divided by the window. The estimate is made for
the window that release 1.0's figure was measured on, the whole workload run
of 169.3 us, which is 18,303 cycles of the bench's 9.25 ns core clock. The
run starts with a core reset held for 120 ns and the initial clear, holds
six frames of 2,560 cycles (23.68 us), and ends after the sixth frame's
record. Each frame carries 2,956 events at full rate on all four lanes,
17,736 in all, every one inside the range gate and of a mapped tag. The
ports are enabled as follows.

- An update reads its word on port 1 and writes it on port 0 of its bank
  macro. The four macros of the active set take at most 2,956 reads and
  2,956 writes in a frame, on average 739 on each port or 0.289 of the
  frame. Merged updates and reads that forwarding skips lower these counts.
- At P = 4 the scan reads each macro of the closed set on port 1 for 512
  cycles, two macros at a time, and clears it on port 0 two cycles behind.
  Each of these eight ports is enabled for 0.2 of the frame.
- The waveform pair is written for 512 cycles (four filtered bins a cycle,
  one word per macro) and swept for 512, which is 0.2 of the frame on each of
  its four ports.
- Port 0 of the eight bank macros is also enabled through the core reset and
  the 512 cycles of the initial clear (section 12.4), about 527 cycles in
  this run.

Each bank macro is in the active set in three of the six frames and in the
closed set in the other three. The enabled cycles of each kind of port are
given in the following table, for a frame and for the window. The bank
figures are averages over the eight macros and upper bounds.

================  =====  ======================  ===========  ============  ================
Port              Ports  Enabled in a frame,     Enabled in   Duty in the   Measured duty
                         active / closed set     the window   window        in the window
================  =====  ======================  ===========  ============  ================
Bank, port 1      8      739 / 512               3,753        0.205         0.199
Bank, port 0      8      739 / 512               4,280        0.234         0.230
Waveform, port 0  2      512                     3,072        0.168         0.168
Waveform, port 1  2      512                     3,072        0.168         0.168
All ports         20     12,056 (4.71 ports)     76,552       4.18 ports    4.10 ports
================  =====  ======================  ===========  ============  ================

The 20 ports are thus clocked as 4.18 fully clocked ports against 20 in
release 1.0. In a frame of steady workload they are 4.71. The window gives
less because it holds about 2,940 cycles beyond the six frames' 15,360, in
which only the reset and the initial clear add enabled cycles. The estimate
for release 2.0 is given in the following table beside release 1.0's
figures and the measured ones of release 2.0 (run 39). The measured duties
come from the power run's activity (``make port_duty``), and the measured
clock-pin share is the duty times 27.62 pJ a cycle.

==========================  ===========  ===========  ================
Share (mW)                  Release 1.0  Release 2.0  Release 2.0
                            measured     estimate     measured
==========================  ===========  ===========  ================
Block (power_mw)            147.61       100.4        101.61
Macros                      109.98       62.8         62.50
Macros, clock pins          59.71        12.5         12.24
Clock network               13.87        13.9         14.81
Sequential cells            17.85        17.8         17.84
Combinational cells         5.92         5.9          6.46
==========================  ===========  ===========  ================

The estimate keeps release 1.0's logic and clock shares, although the logic
differs slightly (section 12.8), and adds about 0.06 mW for the 20 gates,
whose clock pins take about 0.027 pJ a cycle in the typical library. The
read data of a closed port now holds, which changes the switching activity
of the read paths in the power run, and the estimate leaves that out. In a
frame of steady workload the clock pins take 14.1 mW and the block about
102.0 mW. The figures rest on the macro's typical-only model and on the fixed
5 mW per SRAM, and are estimates. The goal of release 2.0 is power_mw at most
105 in the project's sign-off configuration, on the same workload run and
window.

12.4 Reset, initial clear and scan shift
----------------------------------------

A core reset clears the bank macros' read_enable and the waveform pair's
wave_write and sweep_read asynchronously. Their gates close when the clock
next goes low and their latches open, and stay closed through the reset. The
same reset sets clear_all, which enables port 0 of the eight bank macros.
These ports are clocked in every cycle of the reset and write zero at address
0, because clear_address resets to 0 and the write data is 0 outside an
update. After the release the initial clear enables them for 512 cycles and
rewrites every word of the eight bank macros, and no port 1 is enabled until
the clear has ended.

The reset is asserted asynchronously, so a reset edge that falls inside a
gate's setup window can corrupt the access of that cycle. Nothing is done
against it, because the initial clear rewrites all eight bank macros after
every core reset and the waveform pair is written before it is read in every
frame. The release is synchronous, so the first enables after it are timed.

In scan shift scan_en holds every gate open. Every port is then clocked in
every shift cycle while csb0 and csb1 follow the enables that the shifting
flops drive, so the macros are read and written at whatever addresses and
data the chains hold. Their contents are not kept across a scan load, as in
release 1.x, whose ports were clocked in every cycle. In capture scan_en is
low and each gate follows its enable.

12.5 Clock tree
---------------

Each gate is placed beside its macro's clock pin, so that the gated net is
short. The project's clock report lists every macro clock pin with its
latency, its gate's latency and the distance between them, and fails a gate
placed more than 40 um from its pin. A gate adds 0.35 to 0.43 ns at ss.
Release 1.0's core tree reached its latest sink at 4.19 ns at ss, 0.31 ns
inside the limit of 4.5 ns. A tree that balanced the gates' clock pins with
the registers would therefore place the latest macro pins beyond the limit,
and would skew the macros against the bank update registers by the gate's
delay. The tree balances the macro pins with the registers instead, as in
release 1.x, and each gate's clock pin is reached earlier by the gate's own
delay. The macros lie at least 0.4 mm nearer the root than the south-corner
sinks that set the insertion delay, so their branches have room for that
lead. The budgets of section 8 keep their terms, because the macro pins see
the clock as before.

The tree builder gave this lead without a setting of the project's. The
gates stand 13.4 to 18.9 um from their pins. The core tree's figures are
given in the following table, with those of release 1.0 from its hand-off
(integration notes, section 2.1) and those of release 2.0 from the
project's clock report on run 39's final layout.

==========================================  ===========  ================  =======
Figure (ns)                                 Release 1.0  Release 2.0       Limit
==========================================  ===========  ================  =======
Core insertion delay, ss                    4.191        4.139             4.5
Core skew, ss                               0.482        0.364             0.6
Core skew, ff                               0.181        0.132             0.6
Lead of each gate's clock pin, ss           no gates     0.343 to 0.372
==========================================  ===========  ================  =======

12.6 Clock-gating check
-----------------------

Each gate's enable is timed for setup and hold at the gate's clock pin,
against the latch's own setup of 0.3 to 0.5 ns at ss. That pin is reached
earlier than the macro pin by the gate's delay, so the check is tighter than
the chip select's setup at the macro by that lead and the latch's setup, and
hold at the gate gains the lead. The bank update's write enable, a register
through one OR and about 1.1 mm of wire, is estimated at about 4.7 ns of
slack at ss. The other enables come straight from registers. The sign-off
timing checks every gate in both modes. On run 39's layout the worst
clock-gating slack at the 20 gates (``make gate_checks``) is 2.411 ns for
setup at ss and 0.324 ns for hold at ff in the functional mode, and 33.2 ns
for setup in shift, where the period is 40 ns. The write enable has less
slack than estimated because write_to also selects the address and data of
its macro's port 0, so its net runs through eight buffers and inverters and
two gates (5.5 ns of cells to the gate's enable), and the gate's clock pin
is reached 0.72 ns before the launching register's.

12.7 Layout flow
----------------

The flow's timing after routing, its repair, its hold ECO and the slack
check that CI applies read parasitics extracted as the sign-off command
extracts them, with OpenROAD's extraction and the kit's cut resistances (run
record Flow timing against the sign-off command). The hand-off SPEF files
and timing models are written from the same extraction. In releases 1.0 and
1.1 they came from the router's own extraction, which gives the median net
about 20% more capacitance.

Three flow settings were added for release 2.0. The reset pins reach the
far lane bands through about 3 mm of buffered wire, which placement
estimates read short, so the clock tree and routing stages repair them to
5.4 ns, 0.6 ns inside their 6 ns bound, and report against the bound
itself. Each net of the core clock's trunk is held to 1.3 times its pins'
span plus 50 um, so that the router takes the trunk first and does not lead
it round a crowded macro channel. Slew and load are repaired after antenna
repair and again on the extracted wires ahead of the hold ECO. Run record
Release 2.0 with gated SRAM port clocks gives the failures behind each.

12.8 Verification
-----------------

The testbench, the SRAM model and the nine cases that release 1.x left
unchanged are locked, so the workload that gives the power figure and the
checks that judge the function stay those of release 1.x. The reference
model sets bit 39 and reads 0xA0 in IDENT, and the three cases whose
expected output changes with them (ring, saturation and marker_loss) are
generated again from it. All twelve runs of ``make bench`` pass on the RTL
of release 2.0, with every SRAM port gated. The unit testbench of the
events-lost bit (tests/loss_boundary_tb.sv, ``make bench-loss``) now drives
the RTL itself, runs in CI and passes. Synthesis gives 40,344 cells against
40,608 for release 1.0, among them 20 more clock gate cells.

Release 2.0's layout passed the whole sign-off from a clean checkout (run
39) with 100% of lines and 98.6% of branches covered, 29 of 30 mutants and
20 of 20 in control logic caught, and every testbench run passing on the
synthesized and final netlists. The survivor is the ring's status copy of
section 9.1. No survivor lies on the gating lines: a gate enable stuck at 1
and a chip select that is low while its clock is stopped change only the
idle pins of a macro, and the sign-off command sets such mutants aside. The
hand-off views passed their checks, and the timed netlist simulation of the
skew and lane_reset runs passed at ss and ff (run 41).

13 Release 3.0
==============

Release 3.0 is a full-layer revision of release 2.0 whose core clock closes
at 125 MHz (8.0 ns) as well as at 108 MHz. With the chip's PLL at
125 MHz the 1,024-cycle scan of a frame takes 8.2 us instead of 9.5 us. One RTL
and one layout, built at 8.0 ns, are signed off at both speed grades, and
IDENT reads 0xB0. Release 2.0 stays buildable from its commit 9f1dd9e.

Nothing else changes for the chip. Release 3.0 keeps the following from
release 2.0:

- the function of release 2.0
- the outline, the pins and their order, and the macro placement and
  orientation
- the met5 straps and their feed points
- the scan ports, the chains by domain and the shift mode at 25 MHz
- the lane and ring clocks, and the setup and hold uncertainties
- the port budgets (lane inputs 6.4 ns, out_* 4.2 ns, ring_* 20 ns)
- the 6 ns bound of every crossing
- the skew and insertion limits (core 0.6 and 4.5 ns, lanes 0.5 and 3.5 ns)
- the event latency of 7 cycles and the cycle of every output word, the
  result record included

Inside the block the marker window and the filter each take more core cycles
(sections 13.3 and 13.4). The rest of this section gives the budgets at
8.0 ns, the repairs that the shorter period calls for, and the reset
distribution and hold repair that replace those of release 2.0.

13.1 Clocks
-----------

The core clock has one functional period for each speed grade, and the other
clocks are those of release 2.0, as the following table shows.

===============  ===========  ============  ============  ===========  ===================
Clock            Pin edge     Function,     Function,     Shift        Setup uncertainty
                              125 MHz       108 MHz
===============  ===========  ============  ============  ===========  ===================
core_clk         north        8.0 ns        9.259 ns      40 ns        0.28 ns
lane0_clk..3     west         16.0 ns       16.0 ns       40 ns        0.48 ns
ring_clk         north        40 ns         40 ns         40 ns        1.2 ns
===============  ===========  ============  ============  ===========  ===================

Hold uncertainty stays 50 ps on every clock. The SRAM macro's minimum period
is 1.956 ns and its minimum pulse width 0.978 ns. At 8.0 ns each phase of the
core clock is 4.0 ns, and the port gates pass the high phase to the macro
unchanged.

13.2 Sign-off at two grades
---------------------------

The layout is built and repaired at 8.0 ns and is signed off by two
configurations, which run the same checks on it. They differ as the
following table shows.

==========================  ==================================  ==================================
Item                        peebles_hist                        peebles_hist_125
==========================  ==================================  ==================================
Core period in func         9.259 ns (108 MHz)                  8.0 ns (125 MHz)
Limits                      locked limits of the 108 MHz grade  locked limits of the 125 MHz grade
Bench cases                 the locked cases (tests/cases/)     the locked cases re-timed to
                                                                8.0 ns (tests/cases_125/), with
                                                                short_frame_limit and skew_sweep
                                                                (section 14.1 gives release
                                                                3.0.1's)
Events per 1,000 cycles     at least 1,150                      at least 994
Power goal                  at most 105 mW                      at most 110 mW
==========================  ==================================  ==================================

The 125 MHz limits equal the 108 MHz limits except for the core period in
func and the throughput goal, which is the locked 1,150 scaled by 108/125.
The functional constraints take the core period from CORE_PERIOD in their
environment, and use 8.0 ns when it is not set. Each configuration sets it in
the variables of its functional mode, so each times the layout at its own
period, and the flow, which does not set it, builds at 8.0 ns. The shift
constraints do not depend on it. ``make signoff`` runs both configurations
and the project's own checks at each grade's period.

The cases at 8.0 ns are the locked cases with the core period and its phase
changed and nothing else. Their lane streams, frames, resets, ring inputs and
losses equal those of the locked cases, which tests/check_cases_125.py
checks, and their expected outputs are generated again by the reference
model. A rule that is counted in core cycles can drop out of a case when it
is re-timed. A frame a little shorter than 2,048 cycles at 108 MHz is ignored
there, but lasts more than 2,048 cycles at 125 MHz and is normal, and the
skew case's markers meet the window at another phase of the core clock. Two
cases at 8.0 ns test these rules again. short_frame_limit closes windows
just short of the minimum frame length at 8.0 ns, between frames of exactly
that length. skew_sweep repeats the skew case with a lane period that moves
the markers across a lane cycle against core_clk from frame to frame.

13.3 Marker window and deskew sizes
-----------------------------------

The marker window is counted in core cycles. The 12 lane cycles of skew that
the deskew absorbs are 192 ns, which is 20.7 core cycles at 108 MHz and
exactly 24 at 125 MHz. Release 2.0's window of 24 cycles therefore leaves
nothing at 8.0 ns for the 2 to 3 cycles of spread that the pointer
synchronizers add, and a lane 12 lane cycles behind would miss the window on
some frames. The window needs ceil(192 / 8.0) + 3 = 27 core cycles at
125 MHz, and is 28 at both grades.

A lane that holds its marker for the whole window receives at most
28 x 62.5 / 108 = 16.2 lane words at 108 MHz and 28 x 62.5 / 125 = 14.0 at
125 MHz. That is at most 8 events and the marker at 108 MHz and 7 events and
the marker at 125 MHz, so 9 and 8 of the 16 entries of its deskew FIFO. The
elastic buffer of 8 entries is unchanged, because the pointer round trip is
shorter at the faster core clock.

The reference model with the 28-cycle window gives every file of the nine
locked cases unchanged at the bench's 9.25 ns core clock, so the cases stay
locked. The frame schedule counts from the release cycle, so the scan start
R = 64 and the first output word at cycle 68 do not move. Counted from the
closing marker's entry into the core, as the testbench counts it, the first
output word comes four cycles later than in release 2.0, because the release
comes four cycles later in the window. The testbench measured it on the RTL
of commit 1b5d6ba at 110 core cycles at 108 MHz, and at 108 in the skew and
align cases, against 106 and 104 for release 2.0. The cases at 8.0 ns gave
109 to 111 cycles. The figure is fixed within each case and stays well
under the limit of 1,200 cycles.

13.4 Throughput, event path and record
--------------------------------------

The four lanes at full rate bring the same events per second at both grades.
Release 2.0's sustained workload measured 1,154.9 events per 1,000 core
cycles at 108 MHz, which is about 998 per 1,000 core cycles at 125 MHz, or
0.998 events per core cycle. The goal at 125 MHz is at least 994 per 1,000
core cycles, the locked 1,150 scaled by 108/125, with no event lost. Each
bank then sees about 0.50 updates per cycle against its capacity of one.
Event latency (at most 10 core cycles), the first output word (at most 1,200
core cycles) and the deskew (12 lane cycles) keep their limits in cycles.

The steering path from the range gate's compare to steer_valid had 0.37 ns
of setup slack at 108 MHz. The plan registered the compare, which would have
made the event path 8 cycles long. Release 3.0 keeps the 7 cycles of section
3.2 instead. The 11-bit subtraction of the range gate and its borrow are
computed by a four-level Sklansky prefix in event_steer, in the same cycle as
before. The extra cycle was not taken for two reasons. The locked testbench
requires an event latency of exactly 7 cycles, and its latency case fails on
any other value. A further stage ahead of the queues would also count a queue
loss four cycles after the deskew instead of three, so the loss of an event
that left the deskew in the cycle before a release would be counted in cycle
3 and fall into the next frame. That breaks the rule that a queue loss
belongs to the frame of its own event (interface document, section 6.5). The
event path and the drain bound of section 4 keep their cycles.

Every stage of section 3.2 keeps its cycle. In cycle d+7 the read word now
comes from the register beside its macro (section 13.5.2), and the set
choice is part of the one-hot select (section 13.5.1).

The filter's adder tree had 0.32 ns of setup slack at 108 MHz and takes one
more pipeline register. Its two registers follow the second and the sixth
adder level, where release 2.0 had one after the third, so the filtered
waveform comes one cycle later. The schedule behind the result record still
has room, as the following table shows for release 3.0 at P = 4. Cycles
count from the release cycle, as in the frame schedule.

=========================================  =======
Step                                       Cycle
=========================================  =======
Last filtered 532 nm group                 1,098
noise_532 loaded                           1,103
Seabed search starts (search_start)        1,152
Last step of the tracker                   1,711
Record started (record_start)              1,726
Record word 0                              1,728
=========================================  =======

Record word 0 therefore stays at cycle 1,728 at P = 4, as in every earlier
release, and the slot that the east neighbor books does not move. It could
not have moved, because the locked testbench expects record word k at
1,660 + k cycles after raw word 0 in every frame.

13.5 Budgets at 8.0 ns
----------------------

The paths that 8.0 ns cannot take as they stand are those with less than
1.26 ns of setup slack at 108 MHz. Every core endpoint under 1.66 ns at
108 MHz (the 1.26 ns and a placed margin of 0.4 ns, 5% of the period) is
listed at the first placement at 8.0 ns (``make endpoints``) and fixed in
the RTL before the clock tree, until the worst placed slack at ss is at
least -0.4 ns. The endpoints still under 0.4 ns after that are listed in the
run record of release 3.0 and met at the tree and routing stages. The known ones come from the worst paths of release 1.0 (run record
Worst paths by class and the typical-only SRAM, section 2), as the following
table shows. Slacks are the flow's figures at ss.

=====================  ===========  ===========  =============================================
Class                  Slack at     Same path    Change in release 3.0
                       9.259 ns     at 8.0 ns
=====================  ===========  ===========  =============================================
Bank update            1.083        -0.176       parallel-prefix add, set in one-hot select
SRAM read data         1.177        0.547        dout1 registered beside each macro
Filter adder tree      0.320        -0.939       one more pipeline register
Crossbar and steering  0.365        -0.894       range gate borrow by a prefix, same cycle
Output ports           1.524        0.265        port buffers sized for hold at ff
=====================  ===========  ===========  =============================================

The read data starts at the falling edge, so it loses only the half-period
difference of 0.63 ns. The Gray buses, the other crossings, the reset pins
and the lane inputs are bounded in ns and do not depend on the core period.

13.5.1 Bank update
^^^^^^^^^^^^^^^^^^

The requirements fix the bank update to one cycle, so it must close at
8.0 ns without a register. The time left for its cells and wires, clock to
output included, is given in the following table, with the setup time and
the skew of release 1.0's worst update path.

================================================  =======
Term                                              ns
================================================  =======
Core period                                       8.000
Setup uncertainty                                 -0.280
din0 setup, derated                               -0.103
Skew to clk0 after the CRPR credit                -0.163
Left for cells and wires                          7.454
Placed margin                                     -0.400
Left for cells and wires at placement             7.054
================================================  =======

Release 1.0's worst update path takes 7.63 ns of cells and wires, of which
the 16-bit saturating add takes 4.49 ns as a ripple of full adders. Each
16-bit half of the add is now a Sklansky parallel-prefix adder, written as
generate loops and estimated at about 1.5 ns at ss, whose carry out forces
the half to 0xFFFF. The update stays one cycle. The memory select of the
one-hot operand select is kept per macro and per half (pick_memory[set][half]),
so the choice of the set is folded into it and the two read registers of
the pair feed the operand select directly. The merge and the forwarding
logic are those of release 2.0. The path is then estimated at about
7.63 - 4.49 + 1.5 = 4.6 ns, 2.4 ns inside the 7.05 ns left at placement.

13.5.2 SRAM read data
^^^^^^^^^^^^^^^^^^^^^

The port-1 read data is launched at the falling edge and has 4.0 ns at
8.0 ns, against 4.63 ns at 108 MHz. On the typical view with its 10% derate
the worst read path keeps 0.55 ns. With the macro scaled to ss as in the
project's estimate of the typical-only view (run record Worst paths by class
and the typical-only SRAM, section 5), it keeps about 0.14 ns, and less with
the slower output transition that the scaling leaves out. Sign-off reads the
typical view, so it would not see a slow part's corrupted counts and raw
words.

Each sram_512x32 wrapper therefore registers dout1 beside the macro's pins
(read_data) at the rising edge after the read, so that only the macro and a
short wire share the half cycle. The register is clocked through a clock
gate of its own (u_capture_gate, an sdlclkp with SCE on scan_en like the
port gates). Its enable read_done is read_enable one cycle later, so the
register holds the last word read. The wrapper takes the core reset as
reset_n for read_done.

The set select and its rebuffering, about 2.0 ns at ss, move into the next
cycle. For the update the set choice is folded into the one-hot select
(section 13.5.1). For the readout the set multiplexer of the two read
registers (scan_word) is used in the cycle after the capture, in which the
readout register's word was used before, and that register and its gate are
removed. The waveform pair is read through the same wrapper, and the
waveform register of the seabed search becomes a wire. No access and no
output word moves by a cycle. Each of the ten macros thus has three clock
gates (write port, read port and read capture), 30 at the SRAMs against 20
in release 2.0.

The scaled estimate must keep at least 0.4 ns on every SRAM class at
8.0 ns, and the worst-path report fails if it does not. The estimate of each
class from release 1.0's figures is given in the following table.

==========================  ============  ==========  ====================================  ==========
Class                       Scaled slack  Same path   Change in release 3.0                 Estimate
                            at 9.259 ns   at 8.0 ns                                         at 8.0 ns
==========================  ============  ==========  ====================================  ==========
Read data                   0.770         0.140       capture beside the pins, 2.0 ns of    about 2.1
                                                      select and buffers to the next cycle
Write data                  0.988         -0.271      parallel-prefix add, 3.0 ns shorter   about 2.7
Write address, enables      2.282         1.023       none                                  1.02
Read address, enable        5.186         3.927       none                                  3.93
==========================  ============  ==========  ====================================  ==========

13.5.3 Output ports
^^^^^^^^^^^^^^^^^^^

The out_* ports keep the 4.2 ns output delay. Their worst path had 1.524 ns
at 108 MHz and would keep 0.265 ns at 8.0 ns, under the placed margin. Of its
3.01 ns of cells, 1.58 ns is one delay cell that the hold repair put in for
the hold check at ff. In release 3.0 the clock tree stage sizes the output
port buffers for hold at ff instead (section 13.7), and takes no cell that
leaves less than 0.4 ns of setup at ss. The fix may take at most 1.44 ns at
ss.

13.5.4 Clock-gating checks
^^^^^^^^^^^^^^^^^^^^^^^^^^

The setup checks at the 20 SRAM port gates lose the full 1.26 ns. Release
2.0 measured 2.411 ns at 9.259 ns on run 39's layout, so the checks keep
about 1.15 ns at 8.0 ns. Hold at the gates does not depend on the period.
The ten capture gates are enabled by read_done, a register in the same
wrapper, and the sign-off timing checks them with every other gate. The
project's report of the clock-gating slack (``make gate_checks``) covered the
20 port gates only in release 3.0, and covers all 30 from release 3.0.1
(section 14.6).

13.6 Reset distribution
-----------------------

In release 2.0 the six reset pins reached the far corners through chains of
small buffers on the lower metal layers, 24 buffers and about 6 ns for 3 mm,
and the reset bypass from rst_lane3_n in shift mode kept only 0.040 ns of its
6 ns bound. The clock tree and routing stages repaired those chains to
5.4 ns (section 12.7). Release 3.0 replaces them with designed trunks and
repairs the leaves of the trunks to a tighter bound.

A script in the placement stage finds the reset nets by query, from each
reset port buffer and from each bypass multiplexer whose output reaches an
asynchronous set or reset pin, and rebuilds each net as follows.

- The net is driven into a trunk of buf_16 repeaters on met3 and met4. A
  repeater is placed wherever the wire that one driver sees would pass
  1,000 um, which gives 0.48 ns per mm at ss with a slew near 0.32 ns.
- The loads are grouped in tiles of 200 um, at most 24 under one leaf
  buffer at their centroid. A leaf of more than 8 loads is a buf_8, and
  other leaves are buf_4 cells.
- A bypass multiplexer of at least 24 loads that lies more than 500 um from
  their centroid is moved there, together with the synchronizer ahead of it.
- The trunk cells and nets, the port buffers and the bypass multiplexers are
  kept from later repair.

The clock tree and routing stages then repair only the leaves, to a bound of
5.0 ns from the reset pins (RESET_REPAIR_BOUND, 5.4 ns in release 2.0),
which keeps 1 ns of the constraints' 6 ns. Every reset path must keep at
least 1 ns of its 6 ns bound in both modes. On release 3.0's layout the
trunks hold 47 repeaters, and the worst reset path keeps
+3.220 ns of the bound in func and +1.662 ns in
shift.

13.7 Hold repair
----------------

Release 2.0's hold ECO added 1,965 buffers at a margin of 0.1 ns. The
routing stage handed over about 0.099 ns of hold slack at ff, just under
that margin, so the ECO's hold repair ran on every layout. Once it runs, the
repair also pads every end that meets its margin only narrowly. Release 3.0
removes these buffers at their cause, as follows.

- The clock tree stage sizes the port buffers of the lane inputs and of the
  output ports for hold at ff. Each takes the first cell of
  HOLD_PORT_CELLS (clkdlybuf4s25_1, then dlygate4sd3_1) that meets the hold
  margin, as long as setup at ss keeps 0.4 ns, and is then kept.
- Hold repair pads only the ends that miss its margin.
- The ECO's hold margin is 0.05 ns instead of 0.1 ns, because that repair
  reads the sign-off extraction and needs to cover only the wires of its own
  changes and the fill after it.
- The ECO repairs hold only if an end still misses the margin after its
  slew repair.

The hold buffers are counted by the class of the endpoints that they serve.
The counts on release 3.0's layout are given in the following table.

======================  ===================
Class                   Hold buffers
======================  ===================
Scan paths              360
Lane inputs             87
Output ports            20
Crossings               0
SRAM inputs             0
Core logic              390
Total                   857
======================  ===================

13.8 Power
----------

The gated SRAM ports are clocked on accesses, which follow the events per
second and not the core clock, so the macros take the same 62.5 mW at both
grades, the fixed 50 mW included. The clock network and the sequential cells
scale by 125/108. The estimate keeps the combinational share of release 2.0
and leaves out the registers that release 3.0 adds, which raise the logic a
little at both grades. It is given in the following table beside release
2.0's measured shares and release 3.0's measured figures.

=====================  ===========  ===========  ===========  ======================  ======================
Share (mW)             Release 2.0  Release 3.0  Release 3.0  Release 3.0             Release 3.0
                       measured,    estimate,    estimate,    measured, 108 MHz       measured, 125 MHz
                       108 MHz      108 MHz      125 MHz
=====================  ===========  ===========  ===========  ======================  ======================
Macros                 62.50        62.5         62.5         62.48                   62.54
Clock network          14.81        14.8         17.1         14.42                   15.85
Sequential cells       17.84        17.8         20.6         18.77                   20.21
Combinational cells    6.46         6.5          6.5          5.85                    5.88
Block (power_mw)       101.61       101.6        106.7        101.53                  104.48
=====================  ===========  ===========  ===========  ======================  ======================

The goals are power_mw at most 110 mW at 125 MHz and at most 105 mW at
108 MHz, each on its own grade's workload run. All figures rest on the
macro's typical-only model and the fixed 5 mW per SRAM, and are estimates.

13.9 Verification
-----------------

The reference model uses the 28-cycle window and reads 0xB0 in IDENT. The
unlocked cases whose expected output changes with IDENT are generated again
from it, and the cases at 8.0 ns are generated from the locked ones as
section 13.2 describes. Each sign-off configuration runs the testbench with
its own cases on the RTL and on the synthesized and final netlists, with
coverage, mutants, equivalence, crossings, timing in both modes at ss and
ff, the electrical checks, power, IR drop, DRC and LVS. The project's own
checks run at both grades. The timed netlist simulation runs the skew,
skew_sweep and lane_reset cases at 8.0 ns at ss and ff.

The results on release 3.0's layout are given in the following table.

==================================  ==============  ========================  ========================
Figure                              Limit           108 MHz                   125 MHz
==================================  ==============  ========================  ========================
Sign-off                            pass            PASS, run 48              PASS, run 48
Setup slack at ss, func             at least 0      +1.750 ns                 +0.491 ns
Setup slack at ss, shift            at least 0      +1.664 ns                 +1.664 ns
Hold slack at ff, both modes        at least 0      +0.105 ns                 +0.105 ns
Events per 1,000 core cycles        1,150 and 994   1,154.9                   998.8
Events lost                         0               0                         0
Event latency (cycles)              at most 10      7                         7
First output word (cycles)          at most 1,200   108 to 110                109 to 111
Deskew (lane cycles)                at least 12     12                        12
Clock-gating setup slack at ss      at least 0      +3.835 ns                 +2.576 ns
==================================  ==============  ========================  ========================

Coverage was 100% of lines and 98.6% of branches at 108 MHz. The mutants
were 29 of 30 and 20 of 20 in control logic at 108 MHz, with the survivor
in the ring's status copy that section 9.1 lists. In release 3.0 the twelve
runs of the testbench at 125 MHz held no ring case, and two ring mutants
survived them (27 of 30). The ring case re-timed to 8.0 ns ran there as an
extra bench, which caught both (29 of 30 and 20 of 20), but the sign-off
command does not count an extra bench at a release, so the 125 MHz release
run read 27 of 30. The saturation case could not be re-timed with its
stimulus unchanged, because its first queue burst no longer overflows for
certain at 8.0 ns, and it ran at 108 MHz only. Release 3.0.1 closes both
gaps with new cases on the same layout (section 14).

The layout's own figures, which do not depend on the grade, are given in the
following table. The slacks by class are the flow's figures at 8.0 ns.

==================================  ================  ==============================================
Figure                              Limit or goal     Release 3.0
==================================  ================  ==============================================
Cells after synthesis               at most 82,000    40,924
Placed logic cells                                    50,955
Worst placed core slack at 8.0 ns   at least -0.4 ns  +0.152 ns
Bank update slack                   at least 0        +0.672 ns
SRAM read data slack, typical view  at least 0        +1.946 ns
SRAM classes, scaled estimate       at least 0.4 ns   +0.577 ns, worst class
Filter adder tree slack             at least 0        +0.496 ns
Crossbar and steering slack         at least 0        +0.569 ns
Output port slack                   at least 0.4 ns   +1.269 ns
Clock-gating hold slack at ff       at least 0        +0.357 ns port gates, +0.250 ns capture gates (3.0.1)
Core insertion delay and skew, ss   4.5 and 0.6 ns    3.770 and 0.380 ns
Core insertion delay and skew, ff   4.5 and 0.6 ns    1.403 and 0.189 ns
Timed netlist simulation, 8.0 ns    pass              pass at ss and ff, run 50
==================================  ================  ==============================================

14 Release 3.0.1
================

Release 3.0.1 is release 3.0's layout with the 125 MHz grade verified as
fully as the 108 MHz grade. The RTL, the constraints, the floorplan and the
flow are unchanged, and the layout built from a clean checkout equals run
48's (runs/release_3_0_1.rst). The changes are in the testbench cases, the
reference model, the hand-off's timed simulation and the project's clock
gate report.

14.1 Cases at 8.0 ns
--------------------

The testbench of each configuration runs at most twelve cases. Release 3.0
used the twelve at 125 MHz for the nine re-timed locked cases, marker_loss,
short_frame_limit and skew_sweep, so the ring case ran only as an extra
bench, which a release run does not count, and saturation did not run at
all. Release 3.0.1 merges the unlocked cases into two, so that every case of
the 108 MHz set has a counterpart among the twelve, as the following table
shows.

==========================  ==============================================  ========  ======
Case at 8.0 ns              Counterpart and content                         Cycles    Frames
==========================  ==============================================  ========  ======
nine re-timed cases         the nine locked cases, core period and phase    8,947 to  2 to 19
                            changed                                         56,832
marker_loss_ring_counters   marker_loss, then ring, then the counters       125,642   24
                            part, each from all six pins low
saturation_frame_limit      saturation at 8.0 ns (bin and word              129,087   9
                            saturation, range gate edges, queue overflow
                            of held rows), then the short_frame_limit
                            windows
skew_sweep                  skew at 8.0 ns with the core phase swept        35,177    15
==========================  ==============================================  ========  ======

A merged case runs its parts one after the other, each from all six reset
pins low. The testbench reads at most 65,536 lines of each lane file, and
the 108 MHz saturation case already holds 57,953, so at 108 MHz the
counters part follows marker_loss. Each merged case was run on faulty
copies of the RTL, one for each rule that its parts were written for, and
failed on every one of them (runs/release_3_0_1.rst).

14.2 Queue overflow at 8.0 ns
-----------------------------

At 125 MHz the four lanes at full rate bring 4 x 31.25 = 125 M events/s, or
exactly one event per core cycle, which is one bank's capacity. Round robin
then grants each lane once every four cycles, its own arrival rate, so a
burst of all four lanes into one bank never fills the queues. At 108 MHz
the same burst overflows, because 1.157 events arrive per cycle.

Overflow at 8.0 ns therefore needs events that a window held. With all four
lanes aligned, a window that two lanes hold is rejected (2 of 4 is not more
than half), and each adds the marker to its MARKER_REJECTS. A row is four
false markers on both lanes of a pair, 12 idle words and 28 events into the
lane's own words of one 532 nm bank, while the other two lanes are idle.
The rows take the banks of index 0 and 1 in turn, so that both queues of
every lane are filled. The idle words keep the backlog
within 22 entries, below the 25 that a held lane stores, so the elastic
buffer does not overflow. Four windows already bring the backlog to that
limit, so more markers would lengthen the row without adding loss. At the
last decision both lanes release one event per cycle each, and their queues
are empty, because nothing reached them during the row. Let n be the number
of cycles in a row in which a lane hands an event to its queue. While both
queues request, round robin grants them in turn, so a lane receives at most
ceil((n - 1) / 2) grants after the first cycle, and its queue of 10 loses at
least floor((n + 1) / 2) - 10 events. With the other lanes idle it is
granted at least floor((n - 1) / 2) times, so it loses at most
ceil((n + 1) / 2) - 10, and the model allows one more. Events after the run
arrive once every four cycles, slower than the grants, and are not lost. n
is 25 to 27 at every crossing latency, so each row adds 3 to 5 to DROPS of
both lanes. The RTL read 4 a row.

DROPS needs ceil(255 / 3) = 85 rows and MARKER_REJECTS ceil(255 / 4) = 64.
Lanes 0 and 1 get 2 rows in frame 2, after which DROPS reads 8 and 7
(bounds 6 to 10) and the bins and DROPS account for all 2,108 events sent,
and 83 more in frame 3. Lanes 2 and 3 get 85 rows in frame 3. DROPS and
MARKER_REJECTS then read 255 on every lane, and one more row of each pair
in frame 4 loses events while DROPS stays at 255.

14.3 Counters at saturation
---------------------------

The counters part drives CODE_ERRORS, MISALIGN and FRAME_ERRORS of every lane
to 255 at both grades, with the ring held in reset so that no frame opens at
first. Every lane sends 270 code errors. Then each of 1,028 windows is held
by three lanes, and the fourth leaves in turn. With four lanes aligned 3 of
4 accept it, and with three aligned the two that stayed and the one that
left accept the next, 2 of 3, so each window adds one to MISALIGN of the
lane that leaves, 257 a lane. The ring then leaves reset, frames open, and
the windows within 2,048 cycles of an opening add to FRAME_ERRORS, about 290
in all. Every 8-bit counter of the register map has now been read at 255.
FRAME_COUNT (16 bits) would need 65,535 frames of at least 2,048 cycles,
over 1 s of simulated time, and is not driven to its end.

14.4 Mutants and coverage
-------------------------

The mutants and coverage of both configurations before and after the new
cases are given in the following table, from the function checks of the
sign-off command on the RTL.

==========================  ==============================  ==============================
Figure                      Release 3.0                     Release 3.0.1
==========================  ==============================  ==============================
Mutants, 125 MHz            27 of 30 in the release run     29 of 30, 20 of 20 in control
                            (29 of 30 with the extra        logic
                            bench)
Mutants, 108 MHz            29 of 30, 20 of 20              29 of 30, 20 of 20
Coverage, 125 MHz           99.9% lines, 98.4% branches     100% lines, 98.6% branches
Coverage, 108 MHz           100% lines, 98.6% branches      100% lines, 98.6% branches
==========================  ==============================  ==============================

The survivor at both grades is the ring's status copy of section 9.1. The
two ring mutants that survived at 125 MHz (need_config held at 0, and a bit
of the shadow gains stuck) are caught by marker_loss_ring_counters. The six
branches left uncovered are the same at both grades, so no line or branch
is reached only at 108 MHz.

14.5 Window decided from a waiting marker
-----------------------------------------

The held rows showed that the design decides a window opened by a marker
that waited behind other entries of its FIFO one cycle earlier than section
3.1 of the interface gave, because the deskew flags the marker at the head
from a register. The rows' windows came 28 cycles apart where the model
gave 29. A marker that enters an empty FIFO is flagged a cycle after it
arrives, which the model's crossing latencies already covered, so no other
case saw it. The interface and the model now give the design's timing,
every case came out unchanged except the DROPS bounds of
saturation_frame_limit, and a model test checks the 28 cycles. A frame
marker opens such a window only when it waits behind a false marker of its
own lane. Release 3.0.1 stated that such a window absorbs one cycle less
than a window from an empty FIFO. That was a wrong count, and section 15.2
gives the measured cycles, which are the same for both.

14.6 Timed simulation, gates and Gray buses
-------------------------------------------

``make handoff`` runs the timed netlist simulation at 9.259 ns as well, on
the locked skew and lane_reset cases, at ss and ff. Both pass with 12 lane
cycles absorbed, and the Gray-bus spreads and delays equal those at 8.0 ns,
which do not depend on the core period (integration notes, section 14.1).
The project's gate report covers all 30 SRAM clock gates in both modes at
both grades. The read data capture gates reach registers up to 371 um away
and lead them by 0.64 to 0.68 ns, and one of them holds the worst
clock-gating hold slack, +0.250 ns at ff (integration notes, section 14.2).

The spread of lane 0's write pointer, 0.528 ns at ss against 0.163 ns in
release 2.0, comes from bit 3. The timing repair after the clock tree put a
buf_1 on its way to the first stage, which adds 0.42 ns. It is the only
buffer on the 32 Gray bits, and the clock arrivals at the launching flops
and at the first stages differ by at most 0.037 ns. The repair kept within
the constraints, which give each bit a 6 ns bound and no spread, and the
spread keeps 0.97 ns of its 1.5 ns bound, so the layout stays release
3.0's.

15 Release 3.0.2
================

Release 3.0.2 is release 3.0's layout with two behaviours tested at their
limits that no case had reached, the busy bit of RING_STATUS and the window
of a frame marker that waited behind a false marker of its own lane. The
RTL, the constraints, the floorplan and the flow are unchanged. The changes
are in the cases of the ring and skew_sweep runs, the ring part of
marker_loss_ring_counters, the unit testbench of the deskew and the
documents.

15.1 Busy bit of RING_STATUS
----------------------------

The ring case at 108 MHz and the ring part of marker_loss_ring_counters at
125 MHz read RING_STATUS in the first packet after the first commit, whose
data byte comes four ring_clk cycles after the commit's. Section 8.2 of the
interface gives that cycle as certain. The read gives 0x06 (busy, a set
taken, none pending), and the read 20 cycles after the commit gives 0x04.
Copies of the RTL with the bit stuck at 0 and at 1 fail both runs, as the
following table shows.

================  ==========================  ====================================================
Copy              Run                         First failing line
================  ==========================  ====================================================
busy stuck at 0   ring, 108 MHz               ring edge 954: ring byte 667 expected 06, got 04
busy stuck at 0   marker_loss_ring_counters   ring edge 12234: ring byte 1303 expected 06, got 04
busy stuck at 1   ring, 108 MHz               ring edge 50: ring byte 31 expected 04, got 06
busy stuck at 1   marker_loss_ring_counters   ring edge 11330: ring byte 667 expected 04, got 06
================  ==========================  ====================================================

15.2 Window of a waiting marker
-------------------------------

The unit testbench of the deskew offers markers to the deskew cycle by
cycle. A window from an empty FIFO takes the other lanes' markers that
enter 0 to 27 cycles after its first marker. A window opened by a marker
that waited behind a false marker takes those that enter 0 to 27 cycles
after the decision of the false marker's window, and markers that enter
before that decision join the false marker's window. Both hold on every
lane, so both windows take markers over the same 28 cycles. A copy of the
deskew that decides the waiting marker's window one cycle early
(tests/cases/lane_deskew_waiting_bad.sed) takes only 0 to 26 cycles and
fails the bench.

The ring case at 108 MHz and skew_sweep at 125 MHz end with openings of
this kind (16 and 15). In each, one lane sends a false marker with its
frame marker behind it, and the other three lanes' markers follow at set
times after the false marker. A marker placed to reach its head one or two
cycles before the false marker's decision (before), in the first or second
cycle of the waiting marker's window (first), in its last or last but one
cycle (last), or one or two cycles after it (later) joins the same window
at either cycle, so the model gives one outcome at every latency. Which
cycle it reaches depends on the phase, and the openings are spread over
core_clk to reach each. The cycles in the design were read from the RTL
with a probe on the deskew, kept from release 3.0.3 on (section 16.4), and
the following table gives how often each named cycle was reached in release
3.0.2's cases. Run 60 repeats it on release 3.0.3's cases.

==========  =====================  ======================  ======================
Role        Named cycle            ring, 108 MHz           skew_sweep, 125 MHz
==========  =====================  ======================  ======================
before      decision - 1           4 of 4 markers          1 of 4 markers
first       first of the window    3 of 8                  4 of 7
last        last of the window     6 of 12                 6 of 11
later       one after the window   3 of 16                 5 of 15
==========  =====================  ======================  ======================

Every opening passes, with the outcome that the model gives: the markers
in the window are released with the waiting marker, a marker before joins
the false marker's window and is discarded with it, and a marker later is
left out, so that its lane is marked out of alignment. The copy of the
deskew that decides one cycle early fails both runs (ring at core edge
23421, output word 7300, and skew_sweep at core edge 37375, output word
16518).

The skew that the window absorbs at its worst phase is taken from the
openings with markers in both its first and its last cycle. At 8.0 ns the
lanes of skew_sweep run at 16.16 ns, and in the 7 openings that place both
a first and a last marker they come 14 and 27 lane cycles after the false
marker. They are 13 lane cycles (210 ns) apart and were always taken, and at
485.1 us they reached the window's first and last cycles together. At
9.25 ns the first and last markers of the 8 ring openings that place both
were 14.2 to 15.2 lane cycles apart and were always taken, and at 259.4 us markers 15.2 lane
cycles apart reached both ends together. The window of a waiting marker
therefore absorbs 13 lane cycles at 125 MHz and 15 at 108 MHz at its worst
phase in RTL simulation, against the 12 of the requirements, and the RTL
needs no change. A window from an empty FIFO takes markers over the same 28
cycles in the unit testbench, and the skew cases test it at 12 lane cycles. Two-flop synchronizers in
silicon can add a cycle at either end, which the derivation of the 28-cycle
window in section 13.3 covers.

15.3 Cases and model
--------------------

The openings of section 15.2 need the exact cycle in which each marker
reaches its head relative to the false marker, so the ring and skew_sweep
cases are built with no extra latency between lanes (tests/cases/README.rst,
sections 3 and 6.4). The lanes of skew_sweep are alike in phase and bit
offset. No event is sent from just before a false marker until its
opening's last decision, and an early window on all four lanes follows each
opening and aligns every lane again. Release 3.0.3 sends events through
the openings' decisions instead (section 16.3). The model test of the skew part of
skew_sweep still judges it with 2 cycles of spread between lanes. A
27-cycle window then loses a lane in up to 3 of its 16 frames at 7 of the
17 latency corners, and a 24-cycle window in 6 to 16 of them at every
corner. skew_sweep grew from 35,177 to 69,312 core cycles and 31 frames,
and ring from 21,018 to 61,991 cycles and 23 frames. The other cases
regenerate byte for byte.

15.4 Mutants, coverage and sign-off
-----------------------------------

The function checks of both configurations on the new cases (run 56) catch
29 of 30 mutants and 20 of 20 in control logic at each grade, with the
ring's status copy of section 9.1 as the only survivor, and reach 100% of
the lines (1,150) and 98.6% of the branches (419 of 425) at each grade.
``make signoff`` from a clean checkout of commit 6c1d7f6 (run 58) gave
SIGNOFF PASS at both grades, with every own check passing, and rebuilt
run 48's layout with the same final DEF and GDS digest, so every layout
figure of section 13.9 stands. Both release runs (run 59) gave SIGNOFF
PASS with the record of 20 figures and the same mutant counts.


16 Release 3.0.3
================

Release 3.0.3 is release 3.0's layout with one difference between the RTL
and the reference model traced to its cause and tested at the deskew's
decision, and with the probe that measures the deskew's cycles kept in the
testbench. The RTL, the constraints, the floorplan and the flow are
unchanged. The changes are in the model, the ring and skew_sweep cases, the
unit testbench of the deskew, the probe and the documents.

16.1 An event at a decision
---------------------------

A first version of release 3.0.2's ring openings sent events through their
decisions, and the design counted one event fewer than the model in one
bin. The same openings with events on every lane (section 16.3) fail in the
same way at both grades when their expected output comes from the model of
release 3.0.2. In each failing word the model counted an event of a lane
that an accepted window left out of alignment, and the probe of section
16.4 shows what the design did with it. The following table gives the two
events that were traced, with cycles counted from the decision *d* of a
waiting marker's window that lanes 1 to 3 joined.

====================  ======================  ======================
Item                  ring, 108 MHz           skew_sweep, 125 MHz
====================  ======================  ======================
Event                 lane 0, 1064 nm,        lane 0, 1064 nm,
                      timestamp 0x05E1        timestamp 0x05DD
Decision              327.501 us              383.066 us
Reaches its head      *d* - 1                 *d* - 1
(design and model)
Design                held in *d*, dropped    held in *d*, dropped
                      in *d* + 1              in *d* + 1
Model of 3.0.2        counted in *d* - 1      counted in *d* - 1
====================  ======================  ======================

Both reach their head in the same cycle in the design and in the model. The
deskew FIFO's head is read from its registers, so an entry that reaches an
empty FIFO in cycle *c* leaves it in cycle *c* + 1 at the earliest, as a
marker is seen by the window logic one cycle after it arrives. The event
would leave in the decision cycle, in which nothing leaves, so it waits and
leaves in cycle *d* + 1, when its lane is no longer aligned. The model took
an entry in its arrival cycle, one cycle early. Section 3.1 of the
interface did not state the cycle in which an entry that reaches an empty
FIFO may leave, and now does. With it, the design follows section 3.1, and
the model is corrected. The model takes an entry from the cycle after its
arrival. It counts the event that leaves in the cycle before an accepted
decision and the one held at its head in the decision cycle, for each lane
that the decision leaves out, as events that may be missing from the
closing frame, because at another phase of the lane against core_clk each
reaches its head one cycle earlier or later. Their words are upper bounds,
and each bin takes the highest count of the model's latency corners. The
record must not depend on them, which the model checks as it does for lost
events. Every committed case other than ring and skew_sweep regenerates byte
for byte with the corrected model.

16.2 Unit testbench
-------------------

The unit testbench of the deskew offers one event on every lane that
reaches its head two cycles before, one cycle before, in and one cycle
after the decision of an accepted window that leaves the lane out, for a
window from an empty FIFO and for a waiting marker's window. It also offers
one in the cycle before and in the decision of a rejected window, on an
aligned lane. Every lane gives the outcome of section 3.1: an event from an
empty FIFO leaves one cycle after it enters, the left-out lane's event that
reaches its head in *d* - 2 is counted and leaves in *d* - 1, those that
reach it in *d* - 1, *d* and *d* + 1 are dropped, and at a rejected
decision both events leave in *d* + 1 and are counted. Two copies of the
deskew fail the bench, as the following table shows.

=======================================  ======================================================
Copy                                     First failing line
=======================================  ======================================================
drops a left-out lane's event one cycle  lane 0, event at a decision of an accepted window from
early (lane_deskew_event_early_bad)      an empty FIFO, reaching its head in d-2: expected
                                         counted, leaving in d-1, seen dropped
lets an event leave in the decision      lane 0, event at a decision of an accepted window from
cycle (lane_deskew_event_decision_bad)   an empty FIFO, reaching its head in d-1: expected
                                         dropped, seen counted, leaving in d
=======================================  ======================================================

16.3 Cases
----------

The openings by a waiting marker at the end of ring (108 MHz, 16 openings)
and of skew_sweep (125 MHz, 15 openings) now carry events on every lane from
just before each false marker until its opening's last decision. These
events fall in bins 1,100 to 1,499, clear of the surface, the seabed and the
noise window, because their counts can be bounds. Each lane sends to a bank
of its own (lanes 0 and 1 to the two 1064 nm banks, lanes 2 and 3 to the
532 nm banks), so that the held lanes released together lose nothing in the
queues. An idle word after a lane's last marker in some openings, and a
move of three skew_sweep openings by 12 to 62 lane words, place the events
of the left-out lanes in every cycle from three before a decision to two
after it. The lanes of skew_sweep share one phase, so that only the moves
reach the odd cycles there. The counts read by the probe (section 16.4,
run 60) are given in the following table, as events counted of those that
reached their head in each cycle, over the accepted decisions that left a
lane out.

===========  ===============  =========  =====  =====  =====  =====  =====  =====
Run          Window           Decisions  d-3    d-2    d-1    d      d+1    d+2
===========  ===============  =========  =====  =====  =====  =====  =====  =====
ring         empty FIFO       4          1/1    1/1    0/1    0/1    0/2    0/1
ring         waiting marker   8          5/5    2/2    0/1    0/2    0/1    0/1
skew_sweep   empty FIFO       4          1/1    1/1    0/1    0/1    0/1    0/1
skew_sweep   waiting marker   7          1/1    3/3    0/2    0/1    0/1    0/1
===========  ===============  =========  =====  =====  =====  =====  =====  =====

The ring case keeps 61,991 core cycles and 23 frames, and has 10 bounded
words. skew_sweep keeps 69,312 cycles and has 7 bounded words. It has 30
frames instead of 31, and FRAME_ERRORS reads 16 instead of 15, because the
moved openings change which releases come less than a minimum frame length
after the frame before. Each section fails before the correction of the model
and passes after it, as the following table shows (run 60).

===========  ====================================================  ==========
Run          Model of release 3.0.2                                Corrected
===========  ====================================================  ==========
ring         no expected output, the corners differ (word          BENCH PASS
             9027: 0001000000000000 against 0002000000000000).
             With the nominal corner alone: core edge 35805,
             output word 12667 expected 0000000000010000 got
             0000000000000000, 2 checks failed
skew_sweep   core edge 48277, output word 21913 expected           BENCH PASS
             0000000100010000 got 0000000100000000, 3 checks
             failed
===========  ====================================================  ==========

A model test requires the words with such events to be bounds in the ring
case, and finds the corners in disagreement without them.

16.4 Deskew probe
-----------------

The probe that read the cycles of section 15.2 is kept (tb/deskew_probe.sv,
bound to the deskew). ``make bench-probe`` builds it into the top-level
testbench, runs ring at 108 MHz and skew_sweep at 125 MHz, and
tb/deskew_probe.py prints three tables from the logs with the cases'
placements: the cycle that each marker of the openings reached, the pin
spread of the markers that met both ends of a waiting marker's window, and
the outcome of the left-out lanes' events by cycle from the decision. It
checks nothing of the sign-off command's. Run 60 gives the table of section
15.2 unchanged at 108 MHz and, at 125 MHz, 8 of 15 later markers in the
cycle after the window, since three openings moved. The markers that met
both ends were 15.2 lane cycles apart at 108 MHz and 13.0 at 125 MHz, as
section 15.2 gives.

16.5 Mutants, coverage and sign-off
-----------------------------------

``make signoff`` from a clean checkout of commit 04085c2 (run 62) gave
SIGNOFF PASS at both grades, with every own check passing, and rebuilt run
48's layout with the same final DEF and GDS digest, so every layout figure
of section 13.9 stands. Its function checks on the new cases catch 29 of 30
mutants and 20 of 20 in control logic at each grade, with the ring's status
copy of section 9.1 as the only survivor, and reach 100% of the lines
(1,150) and 98.6% of the branches at each grade. Both release runs (run 63)
gave SIGNOFF PASS with the record of 20 figures and the same mutant counts.
The timed netlist simulation of the new skew_sweep passes at ss and ff
(run 61).

17 Release 3.0.4
================

Release 3.0.4 is release 3.0's layout with three more things tested: the
counters after the decision sweep of the lane reset case, the flops without
reset that capture a changing input as a core or lane reset is asserted,
and deskew decisions behind queued entries. The RTL, the constraints, the
floorplan and the flow are unchanged. The changes are in the model, the
108 MHz ring case, the 125 MHz lane_reset case, the unit testbench of the
deskew, the timed simulation's rule, a new four-state simulation and the
documents.

17.1 Counters after the lane reset sweep
----------------------------------------

The decision sweep of the lane_reset case (section 9.1) steps lane 3's
reset over 40 windows that lanes 2 and 3 hold while lane 1 is aligned and
holds no marker. A point whose reset the core sees after the decision is
accepted (two of three aligned lanes hold): lane 1 is left out and MISALIGN
of lane 1 counts one, the window comes early and FRAME_ERRORS counts one,
and lanes 1 to 3 rejoin through a second early window. A point whose reset
is seen at or before the decision is rejected (one of two holds):
MARKER_REJECTS of lane 2 counts one, and the rejoin window is early. With *R*
rejected points of 40,

- MARKER_REJECTS of lane 2 = *R*,
- MISALIGN of lane 1 = 40 - *R*,
- FRAME_ERRORS = 2 (40 - *R*) + *R* - *c* = 80 - *R* - *c*,

where *c* counts the rejoin windows that come a minimum frame length or more
after the last release and so close a frame instead. *c* is 0 at 108 MHz.
At 8.0 ns one rejoin window comes 2,076 cycles after the release and *c* is
1. Every other counter of every lane reads 0 after the sweep, because the
lane resets count nothing else.

*R* follows from where the reset and the markers meet the core. Lane 3's
reset is seen two or three core cycles after its pin (the synchronizer),
and lane 2's and lane 3's markers reach their heads after the lane's write,
the pointer crossing and any extra latency between lanes, which the model
spans from 60 ns to 260 ns plus up to 5 core cycles. The sweep steps one
core cycle a point, so the spread of *R* is about the spread of that
latency in core cycles. The model runs the case at its 17 latency corners
(the nominal one, both extremes and seeded mixes), and each read from
latency_bounds_from_ps on becomes a bound from the lowest to the highest
value of the corners, as the DROPS reads are. A model test checks the three
equations above at every corner. The bounds and the values that the RTL
gives are listed in the following table.

==============  ==========================  =====  ==========================  =====
Counter         ring, 108 MHz (bound)       RTL    lane_reset, 125 MHz         RTL
==============  ==========================  =====  ==========================  =====
FRAME_ERRORS    48 to 70                    65     46 to 72                    68
MISALIGN 1      8 to 30                     25     7 to 33                     29
REJECTS 2       10 to 32                    15     7 to 33                     11
==============  ==========================  =====  ==========================  =====

The bounds are 22 wide at 108 MHz, where the case runs with no extra
latency between lanes (200 ns of crossing spread is 21.6 cycles, and the
synchronizer adds one), and 26 wide at 125 MHz, where up to 5 cycles of
extra latency come on top and the corners sample only some of the
combinations. A bound is a check of the counter, not of the relation
between counters: a design that counts only some misalignments can still
fall inside it.

The locked lane_reset case is not changed. At 108 MHz the sweep is
repeated as a second part of the ring case, from all six pins low, because
the sign-off command takes twelve bench runs at most. The part opens one
frame, then runs the sweep of lane_reset and reads every status register.
The ring part before it keeps its expected files. The deskew probe (section
16.4) now also lists the sweep part's 25 accepted windows that leave lane 1
out, which carry no events, and its tables are otherwise those of run 60.
The 125 MHz lane_reset
case is the re-timed lane_reset with the three reads added, and the check
of the re-timed cases allows exactly those three read packets. Two copies
of the status counters fail both cases at the reads, as the following table
shows (``make bench-counters-bad``, in CI). The locked lane_reset case
passes both copies.

======================================  ======================================================
Copy                                    First failing read
======================================  ======================================================
misalignment not counted                ring byte 1115 expected 8 to 30, got 0 (108 MHz);
(misalign_uncounted)                    ring byte 191 expected 7 to 33, got 0 (125 MHz)
frame error not counted                 ring byte 1097 expected 48 to 70, got 0 (108 MHz);
(frame_error_uncounted)                 ring byte 173 expected 46 to 72, got 0 (125 MHz)
======================================  ======================================================

17.2 Flops captured at a core reset's assertion
-----------------------------------------------

The timed simulation of the ring case at ss (run 61) gave four setup
violations 8.7 ns after rst_core_n was asserted in mid-traffic. Each was
traced through the final netlist and the SDF (run 64). The reset reaches
the core through the reset synchronizer, whose second stage clears
asynchronously at 2.15 ns, and the reset trunk, whose root is at 3.44 ns.
Flops with reset then clear, and their outputs change the inputs of flops
without reset through the logic between them. The following table gives
the four paths. Core edges after the reset are counted from its release at
the pin, and the domain leaves reset at edge 3.

=========================  ==========================  ===============================  ========  ==========  ==========
Captured flop              Launching flop with reset   Path                             Arrival   Next write  Next read
=========================  ==========================  ===============================  ========  ==========  ==========
u_crossbar.queue[314]      u_steer3.steer_valid        o21ai of the queue entry's       8.729 ns  edge 689    edge 690
(lane 3 entry 0, address                               write data, 6 cells
bit 1)
u_crossbar.queue[6]        u_steer0.steer_valid        o22ai of the entry's write       8.761 ns  edge 689    edge 690
(lane 0 entry 0, address                               data, 8 cells
bit 5)
u_crossbar.queue[7]        u_steer0.steer_valid        as queue[6], 8 cells             8.749 ns  edge 689    edge 690
u_deskew.event_data[41]    u_deskew.g_lane[2]          read pointer to the head mux,    8.749 ns  every edge  edge 688
(lane 2, bit 5)            .read_pointer[1]            5 cells
=========================  ==========================  ===============================  ========  ==========  ==========

A queue entry is written only with its filled bit, which the core reset
clears, and is read only while that bit is set, so its content is next read
in the cycle after it is next written. event_data has no enable and is
loaded again at every edge, and is used only with event_valid, which the
reset clears and which is first set again at edge 687. The timed run makes
a flop unknown at a violation, because a violation changes the kit's
notifier and the flop's table has no row for that change. In run 64 the
three queue flops stayed unknown for 8.9 us until their entries were
written, event_data[41] for one cycle, and the bench passed.

17.3 Four-state runs with unknowns at each reset's assertion
------------------------------------------------------------

A reset's assertion cannot change a register without reset by itself. It
can change that register's D input, or the enable of its clock gate, when a
register that the pin clears lies in the logic in front of it, and the
register may then capture any value at the next edges of its clock, as the
four registers of section 17.2 did. ``make bench-unknown`` finds these
registers in the elaborated RTL for each reset pin and runs the testbench
in four states with each of them set unknown right after the first and the
second edge of its own clock that follow every fall of the pin after
power-up. The registers are given in the following table. The SRAM
contents are not registers and are left out.

===========  ========  ===========================================================  ===========
Pin          Clears    Registers without reset that it can disturb                  Left alone
===========  ========  ===========================================================  ===========
rst_core_n   253       590 in the core (7,769 bits, 20 of 104 in bank_update, 4     166
                       of 12 in event_steer, every one in the other units) and
                       the 8 entry registers of each lane's elastic buffer
                       (168 bits each), whose write half the core reset also
                       resets
rst_laneK_n  10        aligned_word of lane_align, first_half, entry_kind and       784
                       entry_valid of lane_decode (39 bits)
rst_ring_n   53        the 42 of config_ring in the ring domain (351 bits)          746
===========  ========  ===========================================================  ===========

A lane reset disturbs no core register, since nothing that a lane pin clears
lies in front of one. entry_valid of each lane is forced to 0 in one run
and to 1 in another instead of being set unknown, because the elastic
buffer keeps its write pointer through a lane reset and an unknown there
would stand for a pointer that no flop can hold. With 1, garbage entries
with unknown kinds are written, and the runs showed each of them reaching
the deskew while the core already saw the lane in reset, so that it was
dropped. Every case with a reset after power-up runs, at both grades, and
every run passes with no unknown at any output word or register read (run
65), as the following table shows.

=========================  =====  =============================  ===========  =========
Case                       Grade  Resets after power-up          entry_valid  Result
=========================  =====  =============================  ===========  =========
core_reset                 108    core 1                         not forced   pass
lane_reset                 108    lanes 4, 3, 3, 43              0 and 1      pass
marker_loss                108    core 1, lanes 6, ring 1        0 and 1      pass
ring                       108    core 2, lanes 45, ring 3       0 and 1      pass
core_reset                 125    core 1                         not forced   pass
lane_reset                 125    lanes 4, 3, 3, 43              0 and 1      pass
marker_loss_ring_counters  125    core 3, lanes 10, ring 4       0 and 1      pass
=========================  =====  =============================  ===========  =========

A copy of the ring logic in which a core reset no longer asks for the
configuration, so that frame 0 opens on config_current, which has no reset
and is not written again, passes the plain testbench and fails this run
("output word 1028 expected 0000000000020001 got 0000000000000000", 303
checks). No copy was found that fails only through a lane pin or through
entry_valid, so those paths have no bad input. A register whose data input
can be disturbed is set unknown even where its enable cannot be and is off,
which only adds pessimism.

With that run as the reason, the timed netlist simulation lists a timing
violation at a flop without reset between the assertion and the release at
the pins of its own domain's reset (rst_core_n for core_clk flops,
rst_laneK_n for laneK_clk flops) by name, check and time, and does not fail
on it. Every other violation after the first release fails, among them one
at a flop with reset inside such a window and one at a flop without reset
after the release, which are its bad inputs. The flops and their domains
come from the final netlist, each clock pin traced through the tree's
buffers and gates to its port. The rule excuses every flop without reset of
the domain, not only those that the four-state run disturbs, so a violation
at one of the 92 core registers that no clear reaches would also be listed
and not fail. Such a violation cannot come from the reset's assertion, and
static timing covers those paths.

The ring case in the timed simulation on the release's layout gives the
following outcomes (runs 64 and 68). marker_loss_ring_counters holds the
ring scenario at 125 MHz.

=========================  =====  ======  =========================================================
Case                       Grade  Corner  Outcome
=========================  =====  ======  =========================================================
ring                       108    ss      passes: six violations at flops without reset inside
                                          rst_core_n windows (the four of section 17.2 and two
                                          at event_data 7.8 ns after the second part's core
                                          reset), none outside them
ring                       108    ff      passes, no violation after the first release
marker_loss_ring_counters  125    ss      the testbench fails at frame 4, whose first word comes
                                          110 cycles after its marker against 111 for the frames
                                          before; no violation up to that point (120 us)
marker_loss_ring_counters  125    ff      passes, no violation after the first release
=========================  =====  ======  =========================================================

The 125 MHz failure at ss is not a timing check. In that case lane 0's
clock edges come 1 ns after core_clk's at the pins, and at ss its write
pointer's Gray bits reach the first synchronizer stages 2.91 to 4.32 ns
after a core_clk edge at the pin, around the 3.57 ns at which that edge
reaches the stages. A pointer change can then be taken one core cycle
earlier than in RTL simulation, by which bit changes, so one frame's
marker reaches the deskew a cycle early. The testbench requires the same
latency from the pins for frames whose markers meet core_clk at the same
phase, which holds in RTL simulation and not across the synchronizers'
uncertainty at that phase. The case is not one of the timed run's cases,
and its phase keeps only 1 ns from the lane clocks' edges, so it stays a
listed miss of the timed run.

In the first run of the new ring case at ss, the core reset that starts its
second part reached two flops of lane 0's write pointer 0.6 ns before a
lane0_clk edge, and their outputs cleared just after that edge. The timed
run took that for a launch of two bits by one edge. A pointer bit that
changes while the core reset that reached its flop before the edge is still
held at the pin now counts as a change by reset, and a bad log with two
bits launched after the release still fails.

17.4 Deskew decisions behind queued entries
-------------------------------------------

The unit testbench of the deskew now also checks, on every lane and for both
kinds of window, entry by entry against the window rule:

- events queued behind other entries of a lane that an accepted window
  leaves out, reaching their head two cycles before, one cycle before and
  one cycle after the decision, behind the lane's own discarded marker and
  behind events held by the window before,
- events between a waiting marker and the false marker ahead of it, and
  events behind the waiting marker, with the false marker discarded,
  released, or discarded on an unaligned lane, with 0, 1 and 3 events
  between the markers,
- rejected windows with the lane out of alignment, with its event from an
  empty FIFO or queued, and with its own marker in the window and events
  behind it.

A queued entry reaches its head in the cycle in which the entry ahead of it
leaves, and leaves from the next cycle, as an entry from an empty FIFO does.
The interface's section 3.1 now says so. A queued event of a lane without a
marker cannot reach its head in a decision cycle, since only a marker
leaves in it, and the bench checks that nothing of the lane leaves there.
A waiting marker's window was decided 28, 29 and 31 cycles after the first
marker's with 0, 1 and 3 events between them. The design follows the rule
in every case. The following table gives the outcomes.

==========================================  =================================================
Group                                       Outcome on every lane and for both windows
==========================================  =================================================
queued, left out by an accepted window      counted at *d* - 2 (leaving in *d* - 1), dropped
                                            at *d* - 1 and *d* + 1
waiting marker's lane, aligned              between and behind the markers counted from
                                            *d* + 1
waiting marker's lane, unaligned            between the markers dropped, behind the frame
                                            marker counted from *d* + 1
unaligned lane, rejected window             dropped from an empty FIFO, queued and behind its
                                            own marker, the marker counted in MARKER_REJECTS,
                                            the lane left unaligned
==========================================  =================================================

A fifth copy of the deskew, which counts an event of an unaligned lane that
waited behind its discarded marker (lane_deskew_queued_bad), passes the
bench of release 3.0.3 and fails the new one ("rejected window from an
empty FIFO with the lane unaligned, event queued behind the lane's marker
of the window before: expected dropped, seen counted, leaving in *d* + 1").
Two other copies that were tried are not caught by design: a head-marker
bypass that compares with the read pointer instead of the next one, which
failed only by chance, in 4 checks (section 18.6 adds its test), and an
empty test on four of the pointer's five bits, which passes, since no queue
holds 16 entries at an accepted decision.

17.5 Mutants, coverage and sign-off
-----------------------------------

``make signoff`` from a clean checkout of commit 68e07df (run 66) gave
SIGNOFF PASS at both grades, 29 passed each, with every own check passing,
and rebuilt run 48's layout with the same final DEF and GDS digest, so
every layout figure of section 13.9 stands. Its function checks on the new
ring and lane_reset cases catch 29 of 30 mutants and 20 of 20 in control
logic at each grade, with the ring's status copy of section 9.1 as the only
survivor, and reach 100% of the lines and 98.6% of the branches at each
grade. Both release runs (run 67) gave SIGNOFF PASS, 30 passed, with the
record of 20 figures. ``make bench-counters-bad``, ``make bench-unknown``
and ``make bench-unknown-bad`` run in CI beside the unit testbenches.

18 Release 3.0.5
================

Release 3.0.5 is release 3.0's layout with the own simulation steps moved
to the team's simulator, the timed netlist simulation corrected at the
synchronizers' first stages and run with core resets in mid-traffic at both
grades, the reset window rule held to the registers that the four-state
runs disturb, and a bad copy for each kind of injection of those runs. The
RTL, the constraints, the floorplan and the flow are unchanged.

18.1 Simulation steps
---------------------

The unit testbenches of the deskew and of the events-lost bit with their
faulty copies, the faulty copies of the status counters and the deskew
probe are built by the simulator's Verilator-compatible build, with the
options of the sign-off build. Every pass line and every failure line of a
faulty copy is the same as with Verilator (run 69). ``make bench`` and
``make bench-bad`` keep Verilator, because they reproduce the sign-off
command's own build of the testbench. The query of registers for the
four-state runs stays on Yosys. The synthesis tool gives the same bits at
every reset pin, but it names no member of a packed struct, so it finds
251 registers at rst_core_n where the runs set 622, and it names the 64
bits of the surface detector's values register after a variable that copies
them. The tools' page gives the command and the comparison.

18.2 First stages in the timed simulation
-----------------------------------------

core_reset is now one of the timed cases at both grades. In its first run
(run 70) it passed at 108 MHz and at ff, and failed at 125 MHz and ss::

  BENCH FAIL frame 0: first word 110 cycles after its marker, earlier frames 111

marker_loss_ring_counters, run to its end at 125 MHz and ss with every
failure listed, failed the same check at 13 frames and at nothing else,
with no timing check violation after the resets. In every failing frame
lane 0, whose clock edges come 1 ns after core_clk's, presented its marker
one core cycle earlier than in RTL simulation, and the pointer change that
carried the marker was on Gray bit 0, 1 or 2. In the frames on time it was
on bit 3, or another lane led.

core_clk reaches lane 0's first-stage flops 3.57 ns after its pin edge, and
the pointer bits launched by lane0_clk reach their D pins 0.13 to 0.33 ns
after that (bits 0 to 2) and 0.66 to 0.74 ns after it (bit 3). A real flop
takes all four at the next edge, because the cell's window on D lies 0.32
to 0.76 ns before its clock pin (setup 0.407 and 0.762 ns, hold -0.315 and
-0.484 ns at ss). The timed run had removed the setup and hold limits on D
of the first stages, which sample asynchronously, and kept their other
limits. The simulator delays the clock inside the cell model by the largest
negative limit left (recovery of RESET_B -0.445 ns and hold of the scan
pins -0.39 to -0.53 ns), and with no D limit it no longer delays D to
match, so the first stage sampled 0.40 to 0.45 ns after its clock pin and
took bits 0 to 2 one edge early. The first stages now lose every setup,
hold, recovery and removal limit and sample D at their clock pins, which
still lies after the cell's window by 0.32 to 0.76 ns, so a change that
reaches D within that time before the clock edge is taken one edge earlier
than the cell would.

With that change every timed case passes at both grades and corners (run
71), as the following table shows with the time of each run at ss.
Violations before the first release are those of power-up and are not
checked.

=========================  =====  ======  ======  ===========================================
Case                       Grade  Corner  Time    Outcome
=========================  =====  ======  ======  ===========================================
skew                       125    ss, ff  46 s    pass, 12 lane cycles absorbed
skew_sweep                 125    ss, ff  203 s   pass
lane_reset                 125    ss, ff  46 s    pass
core_reset                 125    ss, ff  27 s    pass, no violation in the reset window
marker_loss_ring_counters  125    ss      233 s   pass, one violation in an rst_core_n window
                                                  (event_data[40]), excused
skew                       108    ss, ff  43 s    pass, 12 lane cycles absorbed
lane_reset                 108    ss, ff  46 s    pass
core_reset                 108    ss, ff  26 s    pass
ring                       108    ss, ff  248 s   pass, the six violations of section 17.3 in
                                                  rst_core_n windows, excused
=========================  =====  ======  ======  ===========================================

The Gray buses' spread and delay in these runs are those of section 13.9,
at most 0.61 and 1.42 ns at ss and 0.19 and 0.45 ns at ff.

18.3 First-word latency in the timed simulation
-----------------------------------------------

The testbench counts a frame's first-word latency from the closing marker
at the lane pins, which includes the crossing. A probe on the final
netlist (tb/frame_probe.sv, an extra top of the timed run) takes instead
the core edge at which the deskew's marker_release flop is seen set, which
is the cycle in which the closing markers leave the deskew, confirmed by
the frame count's low bit at the next edge, and the first edge after it
with out_valid high. tb/frame_probe.py turns its lines into a table and
fails on any frame whose latency differs from the others'. The following
table gives the 24 frames of marker_loss_ring_counters at 125 MHz, with
the RTL's figures from a four-state run of the same probe.

==========================  ===================  =======================  ===================
Run                         Release to first     Release edge against     From the marker's
                            word                 RTL                      pin time
==========================  ===================  =======================  ===================
ss, run 70 (before 18.2)    68 in every frame    one edge early in 13     110 in those 13,
                                                 frames, equal in 11      111 in the others
ss, run 71                  68 in every frame    equal in every frame     111
ff, run 70                  68 in every frame    equal in every frame     111
RTL                         68 in every frame                             111
==========================  ===================  =======================  ===================

The release-to-first-word latency is constant in every run, so the fixed
latency of section 5 held even in the run whose testbench failed. The
failures came from the crossing's cycle, which the testbench's count from
the pins includes.

18.4 The reset window rule held to the four-state runs
------------------------------------------------------

The timed run now excuses a violation inside a domain's reset window only
at a flop whose register bit the four-state runs set unknown, or force to 0
and 1, after that domain's reset pin falls. The list is written from the
RTL on every timed run by the same target as ``make bench-unknown``, and
each netlist flop ``VAR[N]`` is matched to bit N of register VAR, counted
from bit 0 of its packed value. A flop that matches no register, or a
register bit with no flop, is listed and is never excused. On the final
netlist every flop without reset matches, as the following table shows,
and no bit of the list is left without a flop.

==========  ====================  =======  ===========================
Clock       Flops without reset   Matched  Disturbed by its own reset
==========  ====================  =======  ===========================
core_clk    8,321                 8,321    7,769
laneK_clk   285 each              285      39 each
ring_clk    351                   351      (no window)
==========  ====================  =======  ===========================

A violation in the core reset window at a register that no pin disturbs
(previous_word of a bank), one at a flop that matches no register and a
run of the rule without the list each fail, and the earlier bad inputs
fail as before. Read again with the narrowed rule, the timed runs of
releases 3.0.3 and 3.0.4 and of section 18.2 excuse the same violations as
before and fail none. The 672 entry flops of the elastic buffers are on the
lane clocks and disturbed only by rst_core_n, so a violation there in a
core reset window would fail, which errs on the safe side.

18.5 Bad copies for each kind of injection
------------------------------------------

``make bench-unknown-bad`` now runs a bad copy for each kind of injection.
Each passes the testbench in four states without the injection and fails it
with the injection, on the 108 MHz case given in the following table.

====================  ==========  ===================================  ==========================================
Copy                  Case        Fault                                Failure with the injection
====================  ==========  ===================================  ==========================================
config_read           core_reset  no configuration request after a     output word 1028 expected
                                  core reset, so frame 0 opens on      0000000000020001 got 0000000000000000
                                  config_current
lane_pending          lane_reset  the decoder's pending entry flag     output word 1024 expected f747007f00c80000
                                  has no reset                         got f74700Xf00c80000, both runs
ring_resend           ring        a ring reset sends the pending       output word 7192 expected d000007f00b40002
                                  buffer to the core again             got xxxx007f00b40002, both runs
entry_valid_lost      lane_reset  a code error dropped in a lane       output word 1024 got f74700Xf00c80000 with
                                  reset counts as lost                 entry_valid at 1; passes at 0
====================  ==========  ===================================  ==========================================

entry_valid can be caught only in the run that forces it to 1. Inside a
lane reset its next value is already 0, so forcing 0 repeats the plain run,
and a copy that wrote a real entry in the reset would fail through other
registers. The lane_pending copy also writes entry_valid as next_valid or
the flag, which changes nothing in two states. Without that term the
decoder tests the unknown flag in an if, which takes its else branch, and
the four-state run passes. The runs therefore miss an unknown that is read
only through the condition of an if or a case.

18.6 Head-flag bypass of the deskew
-----------------------------------

The unit testbench of the deskew now stores, on every lane, an entry in
the cycle in which the FIFO's only entry leaves, into a slot that holds an
entry of the other kind from 16 writes before: a marker over a stale event
and an event over a stale marker, each with an event or a marker in its
decision cycle leaving. The new entry's head flag must come from the input.
A copy whose bypass compares with the read pointer instead of the next one
fails all 16 cases by design ("the new marker was taken without a window,
expected held to a decision in s+28" and "the new event was counted,
leaving in s+2, expected counted, leaving in s+1"), where the bench of
release 3.0.4 failed it only by chance, in 4 checks. The five earlier bad
copies still fail.

18.7 Mutants, coverage and sign-off
-----------------------------------

``make signoff`` from a clean checkout of commit 912463d (run 73) gave
SIGNOFF PASS at both grades, 29 passed each, with every own check passing,
and rebuilt run 48's layout with the same final DEF and GDS digest, so
every layout figure of section 13.9 stands. Its function checks catch 29
of 30 mutants and 20 of 20 in control logic at each grade, with the ring's
status copy of section 9.1 as the only survivor, and reach 100% of the
lines and 98.6% of the branches at each grade. Both release runs (run 74)
gave SIGNOFF PASS, 30 passed, with the record of 20 figures. The timed
simulation is not part of ``make signoff``. It runs in the hand-off, whose
views were not rebuilt, and its cases were run on the same layout with
``make timed_sim`` (runs 70 and 71).

19 Release 3.1
==============

Release 3.1 is a full layout with the outline, pins, pin order, macro
placement, met5 straps and scan ports of release 3.0, built at 8.0 ns and
signed off at both grades. It repairs five faults of release 3.0's RTL: a
lane whose word boundary is at bit 0 reached the deskew one lane cycle
late, the burst after a marker release could lose events at 108 MHz, the
running disparity after four balanced sub-blocks was wrong, a lane aligned
on words sampled in its reset, and the top level used frame_lost before
declaring it. IDENT still reads 0xB0, because the locked cases read it.

19.1 Lane receive
-----------------

The aligner searches offsets 1 to 20 of its two newest words instead of 0
to 19. A boundary at bit 0 is then found at offset 20, in the newest word,
and its word is cut from previous_word one edge later, like a word at any
other offset, where release 3.0 cut it from older_word one edge behind
them. The latency from an aligned word's last bit at the pins to the
deskew no longer depends on the offset. Every case of both grades whose
lanes sit at offset 0 gives its first output word one lane cycle earlier
counted from the pins: 108 cycles in every case at 108 MHz and 109 in
every case at 125 MHz, where release 3.0 gave 110 and 109 to 111.

A two-bit flag, cleared by the lane reset, enables the search at offset 20
alone at the first lane edge after the reset ends and over the whole window
from the second. The history registers keep no reset, and the flag keeps
every bit sampled in reset out of the search. The decoder's running
disparity is positive after 000111 and 0011 and negative after 111000 and
1100, also inside an invalid symbol, as interface section 2.2 states.

19.2 Lane queues
----------------

Each lane has two queues of 10 events, one for each bank index, as section
3.3 derives, in 1,040 flops. A single queue of 8 events per lane lost an
event at 108 MHz in some bursts after a release, with all events of one
wavelength and returns wider than eight bins, because a head that waited
for one bank of the wavelength held back events for the other. Queues of 8
per lane and bank still lose an event in about one frame of 4,000 (design
review, finding R6-1), and their 1,536 flops crowd the channel between the
bank columns, where the crossbar sits, so that the routed design missed
8.0 ns by 1.24 ns (run 76). The drain bound of section 4 is cycle 45, and
R = 64 stays.

Each of the eight queues runs on a clock gate of its own, open while the
queue holds an event or an event arrives for it. Both terms come from
registers, so the gate's enable is early in the cycle, and the queue's
contents are the same as with a free clock. With the queue flops on the
free clock the sustained workload took 111.12 mW at 125 MHz in the sign-off
power (run 79), over the goal of 110 mW, and the crossbar's registers took
5.79 mW of it.

19.3 Declaration order
----------------------

frame_lost is declared ahead of its first use in the top level. The query of
registers for the four-state runs elaborates the RTL without the option that
allowed a use before a declaration, and fails on any such use in any RTL
file.

19.4 Verification
-----------------

Each fault has a case of the top-level testbench that fails on release
3.0.5's RTL and passes on release 3.1's, given in the following table. The
cases run by ``make bench-extra`` beside the twelve sign-off runs of each
grade, since the sign-off command takes no more.

==================  =========  ===============================================================
Case                Grade      Outcome on release 3.0.5
==================  =========  ===============================================================
offset0_lag         108        lane 3 at offset 0, 26.9 *T* behind, left out of every window
offset0_lag_125     125        the same at 8.0 ns
offset0_sweep       125        lane 0 at offset 0, 26.9 *T* behind over 15 drifting frames,
                               left out of every window
disparity           108, 125   CODE_ERRORS 6 instead of 2 on every lane, events lost
reset_sampling      108, 125   CODE_ERRORS 4 instead of 0 on lanes 0, 2 and 3
release_burst       108        one event lost in frame 27 (DROPS 1, record bit 39 set)
==================  =========  ===============================================================

With 12 lane cycles of lag, as the fault was first described, the extra lane
cycle brings a marker at offset 0 only to 26.3 *T* behind the first, inside
the window, so the offset cases place the lagging marker at 26.9 *T*, 0.1 *T*
inside the table's edge. The release_burst case holds 30 frames, because the
testbench reads at most 32,768 output words. Of eight seeds of its stimulus,
four lost an event on release 3.0.5. The use before declaration fails the
register query of ``make bench-unknown`` on release 3.0.5.

The 125 MHz saturation_frame_limit case drives DROPS to 255 with rows of
the held form that section 14.2 gives, and its rows, like the last queue
burst of the 108 MHz saturation case, take the banks of index 1 as well as
index 0, so that both queues of every lane are filled. Two mutants of the
new queues survived until then, each in a queue that no case filled
(run 80 and section 9.1).

19.5 Layout
-----------

The layout keeps release 3.0's floorplan, power grid, pins, reset trunks
and flow, with two changes. The reset port nets are held whole through
the timing-driven global placement, which had rebuffered rst_core_n ahead of
its port buffer. The tree builder may copy a clock gate whose registers lie
far apart. Without copies, a deskew slot's gate, whose 20 registers spread
over 400 um of the lane strip, had a buffer tree of four levels behind it,
and the routed core tree reached 0.844 ns of skew against the 0.6 ns
target (run 81). With copies of 30 gates (the filter's, the tracker's, the
output's and four lane queues') it reaches 0.314 ns. The SRAM port and
capture gates are not copied. The figures of the layout are given in the
following table, beside release 3.0's.

==================================  ================  =====================  =====================
Figure                              Limit or goal     Release 3.0            Release 3.1
==================================  ================  =====================  =====================
Cells after synthesis               at most 82,000    40,924                 43,217
Placed logic cells                                    50,955                 53,640
Utilization at floorplan / routed   56%               56% / 57.64%           56.81% / 58.21%
Setup slack at ss, 125 MHz          at least 0        +0.491 ns              +0.535 ns
Setup slack at ss, 108 MHz          at least 0        +1.750 ns              +1.794 ns
Setup slack at ss, shift            at least 0        +1.664 ns              +2.557 ns
Hold slack at ff                    at least 0        +0.105 ns              +0.087 ns
Core insertion / skew, ss           4.5 / 0.6 ns      3.770 / 0.380 ns       3.508 / 0.314 ns
Core insertion / skew, ff           4.5 / 0.6 ns      1.403 / 0.189 ns       1.383 / 0.169 ns
Gray buses, delay / spread, ss      6 / 1.5 ns        1.414 / 0.528 ns       1.326 / 0.442 ns
Power at 125 MHz / 108 MHz          110 / 105 mW      104.48 / 101.53 mW     105.59 / 102.95 mW
Static IR drop, 125 MHz             2.5%              0.30%                  0.33%
==================================  ================  =====================  =====================

The worst setup path at 125 MHz is the bank update into din0 of a 1064 nm
macro, and the worst hold path a deskew slot at ff. Power and IR drop rest
on the SRAM's typical-only model and are estimates.

19.6 Sign-off
-------------

The figures were recorded with every check of both configurations but DRC
and LVS on a clean checkout of commit ed9ce92 (run 82), and both release
runs on a clean checkout of commit fbb4a6f, which adds only the record and
the saturation case's burst into the bank of index 1, judged the same
layout with every check (run 83). The project's own checks passed at both
grades. The timed netlist simulation of the hand-off passes every timed
case at both grades and corners but core_reset at 125 MHz and ss (section
9.1, run 84). The deskew absorbs 12 lane cycles there, and every Gray bus
stays within 0.49 ns of spread and 1.29 ns of delay at ss.
