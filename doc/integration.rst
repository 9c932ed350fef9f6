.. ===========================================================================
.. integration.rst : integration notes of peebles_hist
.. ===========================================================================

################################
peebles_hist integration notes
################################

peebles_hist is delivered as one hardened sky130hd block with its own power
grid up to met5. It contains the photon-timing histogrammer with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, 53,063 placed logic cells
and 198,918 decap cells. The views are written from the final database of
the layout of run 23, after the clock tree and hold ECO on the routed design,
which passed the sign-off command (SIGNOFF PASS).
Its function and port protocols are given in the interface document
(peebles_hist interface), and its structure in the specification
(peebles_hist specification). These notes describe release 1.0. Section 11
gives what release 1.1 changes, section 12 what release 2.0 changes and
section 13 what release 3.0 changes.

1 Outline and pins
==================

1.1 Outline
-----------

The block is a rectangle with its origin at the lower left corner, as the
following table shows.

====================  ====================================
Item                  Value
====================  ====================================
Outline               3,043.82 x 2,029.12 um, 6.176 mm2
Core                  5.06 to 3,038.76 um in x, 5.44 to 2,023.68 um in y
Signal layers         met1 to met4
Power layers          met4 and met5
Utilization           57.4% (cells without decap and fill, and macros, over core)
====================  ====================================

1.2 Pins
--------

Every signal pin lies on the outline, at a pitch of about 10 um. Pins on the
west and east edges are met3 rectangles of 0.8 x 0.3 um, and pins on the
north edge are met2 rectangles of 0.14 x 0.49 um. The south edge has no
pins. The pins of each edge are listed in the following table, in order from
north to south on the west and east edges and from west to east on the north
edge.

=======  =====================================================  =======================
Edge     Pins in order                                          Position (um)
=======  =====================================================  =======================
west     lane0_rxd[0] to [9], lane0_clk, lane0_rxd[10] to [19]  y 1,875.78 to 1,675.18
west     lane1_rxd[0] to [9], lane1_clk, lane1_rxd[10] to [19]  y 1,368.50 to 1,167.90
west     lane2_rxd[0] to [9], lane2_clk, lane2_rxd[10] to [19]  y 861.22 to 660.62
west     lane3_rxd[0] to [9], lane3_clk, lane3_rxd[10] to [19]  y 353.94 to 153.34
east     out_valid, out_data[0] to out_data[63]                 y 1,334.50 to 694.62
north    rst_laneK_n, scan_in[K], scan_out[K] for K = 0 to 3    x 25.07 to 135.01
north    scan_en, scan_mode                                     x 145.13 to 155.25
north    ring_clk, rst_ring_n, ring_in_valid, ring_in_data[0]   x 1,272.13 to 1,481.89
         to [7], ring_out_valid, ring_out_data[0] to [7],
         scan_in[4], scan_out[4]
north    core_clk                                               x 1,521.91
north    rst_core_n, then scan_in[K] and scan_out[K] for K = 5  x 1,541.69 to 1,681.99
         to 11
=======  =====================================================  =======================

The lanes are in PHY order with lane 0 at the north end, and each lane's
clock sits in the middle of its own data pins. core_clk is at the middle of
the north edge. The block is placed in R0, so that the lanes face the PHYs
and the output faces the packetizer.

2 Clocks
========

2.1 Clocks and insertion delay
------------------------------

The block has six mutually asynchronous clocks. Every register and macro is
clocked on the rising edge. The insertion delays of the final layout, from
the rising edge at the clock pin to the clock pins of the registers and
macros, were measured with extracted parasitics and are given in the
following table (``clocks_ss.rpt`` and ``clocks_ff.rpt`` of the hand-off).

===========  ==========  ===========  ================  =========  ================  =========
Clock        Period      Sinks        Insertion, ss     Skew, ss   Insertion, ff     Skew, ff
===========  ==========  ===========  ================  =========  ================  =========
core_clk     9.259 ns    8,213 + 20   3.708 to 4.191    0.482      1.285 to 1.466    0.181
lane0_clk    16.0 ns     319          1.886 to 1.984    0.098      0.646 to 0.695    0.049
lane1_clk    16.0 ns     319          1.617 to 1.708    0.091      0.561 to 0.600    0.038
lane2_clk    16.0 ns     319          1.510 to 1.687    0.177      0.524 to 0.589    0.065
lane3_clk    16.0 ns     319          1.928 to 2.076    0.148      0.668 to 0.732    0.064
ring_clk     40.0 ns     1,216        1.626 to 1.736    0.110      0.596 to 0.660    0.064
===========  ==========  ===========  ================  =========  ================  =========

Times are in ns. The sinks are register clock pins, and for core_clk also
the 20 clock pins of the ten macros. The spare flops are among the sinks. In shift mode every clock runs at 40 ns.

2.2 Mean arrival
----------------

The port budgets of section 3 count from each clock's mean arrival at its
registers, which the sign-off command measured at all three corners as the
following table shows.

===========  ========  ========  ========
Clock        ss        tt        ff
===========  ========  ========  ========
core_clk     3.776     2.070     1.371
lane0_clk    1.919     1.037     0.682
lane1_clk    1.656     0.896     0.584
lane2_clk    1.564     0.844     0.555
lane3_clk    1.972     1.064     0.698
ring_clk     1.724     0.970     0.652
===========  ========  ========  ========

Times are in ns from the clock pin. The Liberty models carry each tree as a
minimum and a maximum clock tree path at its clock pin, so that a chip tree
can be balanced against it.

3 Port budgets
==============

The block was closed against the external delays of the following table,
with a sky130_fd_sc_hd__buf_4 driving every input and 10 fF on every output.
The reference is the clock's edge at its pin, or its mean arrival inside the
block (section 2.2).

==============================  ======  ==========  ========  ========  ====================
Ports                           Dir     Clock       Max (ns)  Min (ns)  Reference
==============================  ======  ==========  ========  ========  ====================
laneK_rxd[19:0]                 in      laneK_clk   6.4       0.0       pin (func),
                                                                        mean arrival (shift)
out_valid, out_data[63:0]       out     core_clk    4.2       0.0       mean arrival
ring_in_valid, ring_in_data     in      ring_clk    20.0      0.0       mean arrival
ring_out_valid, ring_out_data   out     ring_clk    20.0      0.0       mean arrival
scan_in[K]                      in      chain K     4.0       0.0       mean arrival
scan_out[K]                     out     chain K     4.2       0.0       mean arrival
rst_core_n, rst_ring_n          in      none        6.0       no hold   pin
rst_lane0_n to rst_lane3_n      in      none        6.0       no hold   pin
scan_en, scan_mode              in      static      none      none      none
==============================  ======  ==========  ========  ========  ====================

The lane inputs are source-synchronous with their recovered clocks, so the
PHY's data must be valid at the block's pins from 0 to 6.4 ns after laneK_clk
rises at its pin. The lane tree's insertion delay is covered by delay cells
on the lane inputs, so the chip must route each lane's clock and data with
matched delay rather than balance laneK_clk to other sinks. A reset pin is
bounded by 6 ns from the pin to its first register, ignoring clock latency,
and has no hold check. In shift mode every reset pin is also timed against
its own domain's clock with no input delay. scan_en and scan_mode are held at
0 in functional mode and at 1 in shift mode.

The setup uncertainty is 0.28 ns on core_clk, 0.48 ns on the lane clocks and
1.2 ns on ring_clk, and the hold uncertainty is 50 ps on every clock. Cell and
net delays are derated by 5% early and late, and the SRAM by 10%.

4 Power
=======

4.1 Pins and feed points
------------------------

The block has one supply net, VDD (1.80 V nominal, 1.60 V at ss and 1.95 V
at ff), and one ground net, VSS, each with a pin of the same name. The
standard cells and the SRAMs (vccd1, vssd1) are on these nets. Both pins are
horizontal met5 straps of 1.6 um width, 74 straps per net at a pitch of
27.2 um, each running from x = 5.06 to 3,038.76 um. The strap positions are
given in the following table.

=====  ========  ===========================  =======================
Net    Straps    Centre lines (um)            Feed points
=====  ========  ===========================  =======================
VDD    74        y = 32.64 + 27.2 n, n < 74   both ends of each strap
VSS    74        y = 19.04 + 27.2 n, n < 74   both ends of each strap
=====  ========  ===========================  =======================

The chip must feed every strap at both ends, where its own grid meets the
block's west and east edges. The straps end 5.06 um inside the outline, and
the abstract blocks met5 over the whole outline except the pin shapes, so the
chip's met5 must continue into the outline to meet the strap ends. Below met5
the block carries its own met4 straps (1.6 um at a pitch of 27.14 um) and
met1 rails, and the met5 straps drop onto the met4 supply ring of every
SRAM.

4.2 Power and IR drop share
---------------------------

The static IR drop was analysed with the current fed at x = 10.0 and
3,030.0 um on every strap, taking 5 mW per SRAM. The block's figures are
given in the following table.

=====================================  ===========================
Item                                   Value
=====================================  ===========================
Power, sustained workload at tt        147.6 mW (estimate)
Static IR drop, VDD and VSS            0.43% (7.8 mV at 1.80 V)
Limit of the requirements, per rail    2.5%
Share taken by the block               0.5%
Share left to the chip's grid          2.0%
=====================================  ===========================

Because the drops of the levels add, the chip's grid must hold its drop from
the supply to the strap ends within 2.0% per rail, or the shares must be
agreed again. The power and the drop rest on the SRAM's typical-only model and
on the 5 mW per macro, and are estimates.

4.3 Decap cells
---------------

Decap cells of the library fill every free stretch of three sites or more in
the rows, first beside the filter, the bank update logic and the larger clock
drivers, then everywhere else (specification, section 6.5). Run 23 has
198,918 decap cells with about 8,135 pF of gate
capacitance (an estimate from the drawn gate area), distributed by region as
the following table shows.

==========================================  ================  ================
Region                                      Cells             Capacitance (pF)
==========================================  ================  ================
Lane bands 0 to 3, each                     10,243 to 10,326  450 to 453
Channels beside and between the columns     28,830            1,163
Rows across the two columns                 24,127            964
Filter column                               37,424            1,406
Search logic below the waveform pair        49,381            2,006
East strip and other rows                   18,005            792
Total                                       198,918           8,135
==========================================  ================  ================

The capacitance is between VDD and VSS inside the block. The chip's own decap
can be sized on the assumption that the block supplies its own switching
charge for about one core cycle.

5 Scan chains
=============

The block has 12 scan chains of rising-edge scan flops, stitched by location
after placement. Chain K starts at scan_in[K] and ends at scan_out[K], as the
following table shows.

========  ===========  ======  ============================================
Chains    Clock        Flops   Ports
========  ===========  ======  ============================================
0 to 3    laneK_clk    317     scan_in[K], scan_out[K] (lane K = chain K)
4         ring_clk     1,216   scan_in[4], scan_out[4]
5 to 11   core_clk     1,167   scan_in[K], scan_out[K]
========  ===========  ======  ============================================

Shift mode holds scan_en and scan_mode at 1 and every reset pin released,
and runs every clock at 25 MHz. Clock gates take scan_en as their test
enable, so every gated register shifts, and scan_mode bypasses the reset
synchronizers. The order of the flops in each chain is given in
``scan_chains.txt`` of the hand-off, in the format of the scan chain file
(Scan chain file format, section 1). A shift test through every chain of the
final netlist passed.

5.1 Spare cells
---------------

52 groups of spare gates are spread over the standard-cell regions
for changes by metal masks alone (specification, section 6.6). Each group
holds two inv_2, two nand2_2, two nor2_2, one mux2_2, one buf_4, one sdfrtp_1
and two conb_1 tie cells, with every input tied and every output open. The
spare flops are on no scan chain. Each is clocked from the clock leaf of the
nearest register of its region's clock, has its reset held inactive and its
D, SCD and SCE tied low. ``spare_cells.txt`` of the hand-off lists every
spare instance with its cell and location.

6 Gray pointer buses
====================

Each lane's elastic buffer has a write pointer bus into the core domain and a
read pointer bus into the lane domain, each of 4 bits. The spread across the
bits and the delay from the launching clock pin to the capturing D pin were
measured on the final layout of run 23 with propagated clocks and extracted
parasitics, and are given in the following table in ns.

==============  ===========  ==========  ===========  ==========
Bus             Delay, ss    Spread, ss  Delay, ff    Spread, ff
==============  ===========  ==========  ===========  ==========
lane0 write     0.986        0.059       0.307        0.022
lane0 read      0.939        0.083       0.282        0.020
lane1 write     1.055        0.120       0.326        0.039
lane1 read      0.967        0.097       0.293        0.029
lane2 write     1.027        0.134       0.313        0.038
lane2 read      0.918        0.146       0.279        0.047
lane3 write     1.196        0.275       0.359        0.080
lane3 read      0.907        0.055       0.280        0.019
==============  ===========  ==========  ===========  ==========

The delay is the longest bit's, against the limit of 6 ns, and the spread is
the longest less the shortest bit's delay, against the limit of 1.5 ns. Every
bus passes at both corners. The reports with every bit and the paths behind
them are ``gray_buses_ss.rpt`` and ``gray_buses_ff.rpt`` of the hand-off.

7 Views
=======

7.1 Files
---------

``make handoff`` writes the views to ``build/peebles_hist/handoff`` and
checks them. It builds the layout first where that is out of date. The files
are listed in the following table, with their sizes for the signed-off
layout of run 23.

================================  ========  ==================================================
File                              Size      Content
================================  ========  ==================================================
peebles_hist.gds                  121 MB    routed layout with the cell and SRAM layouts,
                                            the signed-off GDS unchanged
peebles_hist.lef                  108 kB    abstract with pins, antenna data and obstructions
peebles_hist_ss_100C_1v60.lib     482 kB    timing model at ss, 1.60 V, 100 C
peebles_hist_tt_025C_1v80.lib     545 kB    timing model at tt, 1.80 V, 25 C
peebles_hist_ff_n40C_1v95.lib     553 kB    timing model at ff, 1.95 V, -40 C
peebles_hist.v                    7.8 MB    final netlist without fill, decap and tap cells
peebles_hist_ss_100C_1v60.spef    97 MB     parasitics at maximum RC
peebles_hist_tt_025C_1v80.spef    93 MB     parasitics at nominal RC
peebles_hist_ff_n40C_1v95.spef    89 MB     parasitics at minimum RC
peebles_hist_func.sdc             11 kB     functional mode constraints
peebles_hist_shift.sdc            12 kB     scan shift mode constraints
gray_buses_ss.rpt, _ff.rpt        2 kB      Gray-bus report, with the paths in
                                            gray_buses_ss_paths.rpt and gray_buses_ff_paths.rpt
clocks_ss.rpt, clocks_ff.rpt      2 kB      insertion delay and skew of every clock
scan_chains.txt                   454 kB    flops of every scan chain in order
spare_cells.txt                   55 kB     every spare cell with its cell and location
peebles_hist.sha256               2 kB      checksums of the files above
================================  ========  ==================================================

7.2 How the views are made
--------------------------

Every view except the GDS is written from the final database by the
place-and-route tool.

- The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
  which blocks each layer in use over the whole outline. Signals fill met1 to
  met4 and the straps cover met5, so nothing can be routed across the block.
- The netlist is written by ``write_verilog`` without the fill, decap and tap
  cells. It holds the clock trees, the port and hold buffers, the antenna
  diodes and the spare cells.
- The parasitics are extracted with the PDK's OpenRCX rules (max, nom and min
  for ss, tt and ff), with coupling capacitances and the kit's resistance of
  one cut of each via layer, as the flow extracts them.
- The constraints of each mode are the project's own, with the shared
  constraints inlined and every comment kept. The procedure that finds the
  reference register of the port budgets is replaced by a table of the
  registers nearest the mean arrival of each clock at ss and ff in the final
  layout, so that the files read without this repository.
- Each timing model is written by ``write_timing_model`` in a session with
  only its own corner loaded, from the functional constraints without the
  ``set_driving_cell`` line, which the model would otherwise count into every
  arc. The SRAM's typical view stands in at every corner.
- The Gray-bus and clock reports are the project's own checks, run on the
  final database with the hand-off parasitics at ss and ff.

7.3 Checks of the views
-----------------------

``make handoff`` fails unless every check of the following table passes.
They passed on the layout of run 23 (hand-off run 25).

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
Abstract against the DEF    outline, 203 pins and their 349 shapes and directions
                            equal to those of the final DEF
Models against flat timing  every setup, hold and clock-to-output arc of every port
                            bit at ss, tt and ff within 10 ps or 0.25% (section 7.4)
Abstract in a test top      every signal pin routed to the die edge on met1 to met4,
                            no router violation (section 7.5)
Constraints of each mode    read on the final database at ss and ff with no unmatched
                            name and no unconstrained endpoint, and worst slack and
                            TNS equal to those under the source files
Gray buses at ss and ff     pass
Clock trees at ss and ff    pass
Timed netlist simulation    skew and lane_reset cases pass at ss and ff, Gray buses
                            within their limits (section 7.6)
==========================  ==========================================================

The check of the models and the check of the abstract are each seen to fail
on a bad input in every hand-off run: a model with one setup arc moved by
50 ps and one hold arc removed, and an abstract with lane0_clk moved 100 um
inside the block. The functional constraints were also read by OpenSTA alone,
with the netlist and the ss parasitics and without any script of this
repository, and gave the same worst slacks within 1 ps. Metal density was not
checked.

7.4 Timing models against flat timing
-------------------------------------

Each timing model is compared arc by arc with flat timing of the final
netlist at its own corner, with that corner's parasitics and the functional
constraints that the model was written from. Both sides are measured in
OpenSTA by the same script. The model is read as a single cell in a wrapper,
under the clocks, loads and derates of those constraints, as a chip reads
it. Every bit of a bus is an arc of its own, and each corner has 759
arcs (213 setup, 202 hold, and 172 late and 172 early clock-to-output). No input has a driving cell, so every arc is compared at zero slew on
the data and clock pins, and every output at the 10 fF load of the
constraints. scan_en and scan_mode have no arcs, because the constraints hold
them constant. The check fails on an arc that only one side has, and on any
difference over 10 ps or 0.25% of the figure, whichever is larger. The
largest differences of the hand-off run are given in the following table, in
ps of the model over flat timing.

==============  ==========  ==========  ===================  ===================
Corner          Setup       Hold        Clock to output,     Clock to output,
                                        late                 early
==============  ==========  ==========  ===================  ===================
ss_100C_1v60    3.8         2.7         11.5 (of 6.60 ns)    -4.7
tt_025C_1v80    1.3         1.1         5.3                  -2.4
ff_n40C_1v95    1.0         0.8         2.1                  -1.7
==============  ==========  ==========  ===================  ===================

The paths from the reset pins that end at a pin without a clock (34 in all)
cannot be held by an arc of the model, and are listed by the check without
counting as faults. The chip times them by the 6 ns bound of section 3.

The differences come from reading the model's tables between their points and
from small differences in delay calculation between the two timers, which
grow with path length. The limit is a tenth of the smallest setup uncertainty
at the boundary (0.28 ns on core_clk) and a fifth of the hold uncertainty
(50 ps). On the longest arcs, up to 7.2 ns at ss, the relative part allows
18 ps, a twentieth of the 5% derate that the chip applies to them. A model
within the limit therefore moves no boundary slack by more than the margins
that the chip already keeps for timing errors. The comparison is made at one
slew and load point, and the clock-pin arcs (clock tree path, pulse width,
minimum period) and shift mode are not compared.

7.5 Abstract in a test top
--------------------------

The abstract is routed in a test top of 3,450.46 x 2,435.76 um, in which the
block is a fixed macro 203.32 um in from every die edge. That distance is 13
times 15.64 um, a whole number of the track pitches of li1 to met4, so the
block's pins stay on the top's tracks. Each of the 201 signal pins is joined
to a port of the same shape on the nearest die edge, and every net is routed
on met1 to met4 by the router's global and detailed steps. VDD and VSS are
joined to special nets, which signal routing leaves alone, and the test top
has no power grid. The check passes when every net has a wire that reaches
both its pins, the number of routed nets equals the number of signal pins,
and neither the router's report nor a DRC check after routing lists a
violation. On the abstract of run 23 all 201 nets routed with 40,880 um of wire and no
violation, in about a second. The GDS pin shapes,
the supply connection and routing over the block are not covered.

7.6 Timed netlist simulation
----------------------------

The final netlist is simulated in four states with the delays of the layout,
written as SDF from the final database at ss and at ff with each corner's
extracted parasitics and propagated clocks, and annotated with the SDF's
maximum values. The testbench's skew case (12 lane cycles of inter-lane skew)
and lane_reset case run at both corners, and from release 3.0.5 the
core_reset case too. A timing violation makes the flop unknown, except at
the 41 first-stage flops of the synchronizers (32 of them on the Gray
pointer buses), whose setup, hold, recovery and removal checks are removed
from the SDF because they sample their inputs asynchronously (section 18
gives why all of them), and at the two stages of every reset synchronizer, whose recovery and removal checks are removed
because they take the reset pins' asynchronous release. The SRAM model is
behavioural, so its read delay is set to each macro's clock-to-output delay
from the typical timing view, and its wires and checks are annotated from
the SDF, with its checks reporting only. The wires into the block's output
pins are not annotated.

Both cases pass at both corners, the skew case with 12 lane cycles absorbed,
and no timing check fails after the resets are released. From release 3.0.4
on, a violation at a flop without reset between the assertion and the
release of its own domain's reset is listed and does not fail (section 17),
and from release 3.0.5 only at a flop that the four-state runs disturb at
that reset. The spread and
delay of each Gray bus in simulation are the largest over every pointer
change of the run, measured at the first-stage D pins from the launching
clock pin, and are given in the following table in ns beside those of the
static report.

==============  ===============  ===============  ===============  ===============
Bus             Spread, ss       Delay, ss        Spread, ff       Delay, ff
                sim / report     sim / report     sim / report     sim / report
==============  ===============  ===============  ===============  ===============
lane0 write     0.077 / 0.059    0.944 / 0.986    0.050 / 0.022    0.322 / 0.307
lane0 read      0.118 / 0.083    0.894 / 0.939    0.020 / 0.020    0.268 / 0.282
lane1 write     0.133 / 0.120    1.005 / 1.055    0.048 / 0.039    0.322 / 0.326
lane1 read      0.135 / 0.097    0.921 / 0.967    0.044 / 0.029    0.293 / 0.293
lane2 write     0.156 / 0.134    0.980 / 1.027    0.068 / 0.038    0.330 / 0.313
lane2 read      0.196 / 0.146    0.874 / 0.918    0.066 / 0.047    0.270 / 0.279
lane3 write     0.289 / 0.275    1.139 / 1.196    0.076 / 0.080    0.342 / 0.359
lane3 read      0.097 / 0.055    0.864 / 0.907    0.030 / 0.019    0.274 / 0.280
==============  ===============  ===============  ===============  ===============

The simulated spread is up to 0.05 ns above the report's, because the
simulation takes every pointer change with its own slew and the report the
worst path of each bit. At ff some simulated delays lie up to 20 ps above
the report's, because the report takes each bit's delay from its
worst-slack path, which can be the shorter edge. Every bus is within its
limits at both corners in both.

8 Notes for integration
=======================

The integrator must allow for the following.

- Every path into and out of the SRAMs is timed with its typical-only model
  (TT, 1.80 V, 25 C) at every corner, with a 10% derate. The block's internal
  timing at ss and ff and the minimum periods in the models are therefore
  estimates. Every port is registered, and the models have no combinational
  arc, so no boundary arc passes through a macro.
- The setup and hold arcs of the models contain the block's derates of 0.95
  and 1.05 on its own paths, and the clock-to-output arcs hold nominal
  delays. The chip must derate the clock-to-output arcs by 0.95 early and
  1.05 late, and must not derate the setup and hold arcs again.
- The models describe the functional mode. scan_en and scan_mode have no
  arcs, and the scan ports have setup, hold and clock-to-output arcs against
  their chain clocks. Shift mode at the chip should be timed flat with the
  netlist, the parasitics and the shift constraints.
- Liberty cannot hold the 6 ns bound of the reset pins, so the models give
  them setup arcs against the clocks of the registers that they reach. The
  chip should time its reset nets to the pins by the bound of section 3. The
  model writer also leaves out exceptions between registers inside the
  block, which changes no boundary arc.
- The six clocks are asynchronous to each other, and the constraints declare
  no clock groups. Every crossing is bounded by a 6 ns maximum delay that
  ignores clock latency, with its hold check removed. A flat chip run must
  keep these exceptions.
- The port budgets count from the reference registers named in the delivered
  constraints. A chip that times the block flat must apply them under the
  block's instance.
- A reset pin may be asserted and released at any time, asynchronously to
  every clock, because each domain releases its own reset through a
  synchronizer. No port accepts a transfer while the logic behind it is in
  reset (peebles_hist interface, section 7).
- The GDS has the pin shapes on the pin datatype and drawn in metal, and its
  top cell is peebles_hist.

9 Reset sequence
================

Each domain has its own reset pin, asserted asynchronously and released
through a two-flop synchronizer of its own clock, so the pins may be driven
in any order and at any time. The sequence of the following table brings the
block up from power-on, with every clock running before its reset is
released (peebles_hist interface, section 7).

====  ==============================  ===================================================
Step  Pins                            Effect
====  ==============================  ===================================================
1     all resets low, clocks running  every domain held, ring_out_valid low, no output
2     rst_ring_n high                 the ring domain runs after two ring_clk cycles and
                                      passes ring bytes on
3     rst_core_n high                 after two core_clk cycles the core clears the eight
                                      histogram memories (512 cycles) and asks the ring
                                      for its configuration
4     configuration written and       the core takes the committed set through the
      committed over the ring         handshake
5     rst_laneK_n high, any order     each lane aligns on its own stream and joins at the
                                      first accepted marker window
6     first accepted window           frame 0 opens once the clear and the configuration
                                      are done
====  ==============================  ===================================================

A lane reset alone, in mid-traffic, drops that lane out of the frame and it
joins again at a later window while the other lanes and the frame go on. A
core reset alone empties every elastic buffer and restarts from step 3, and
the ring sends its committed set again without a new write. A ring reset
alone returns the shadow registers to their reset values and leaves the
core's configuration in place. In shift mode, scan_mode bypasses every reset
synchronizer, and the reset pins are held released.

10 What was not checked
=======================

The following items were not checked, or were checked only in part.

- SRAM timing, power and IR drop rest on the macro's typical-only view and
  on 5 mW per macro. An estimate with the macro's arcs scaled by the
  standard cells' own ss-to-tt delay ratio is given in the run record of the
  worst paths.
- Metal density was not checked.
- The decap capacitance is estimated from the drawn gate area, not
  extracted.
- The timing models are compared with flat timing at one slew and load
  point, and not in shift mode or on their clock-pin arcs.
- The abstract was routed in a test top without a power grid, and no route
  crossed the block.
- The timed netlist simulation covers two cases of the testbench, with the
  lane clocks in a fixed ratio to the core clock, and a behavioural SRAM.
- Dynamic IR drop was not analysed. The IR-drop share of the block and the
  chip (section 4.2) needs the chip's agreement.
- The SPEF files of the hand-off, of both releases, are written with the
  place-and-route tool's own extraction, which gives the median net about
  20% more capacitance than the sign-off command's extraction from the same
  rules (runs/flow_signoff_timing.rst). The timing models are made from
  these files, so their arcs carry the longer delays of that extraction.
  On the filter path that the record traced, the clock latency alone
  differed by 0.19 ns. Other arcs were not compared with sign-off. Release
  2.0 writes these views from the sign-off command's extraction (section
  12.4).

11 Release 1.1
==============

Release 1.1 is release 1.0 changed by the metal masks alone (specification,
section 11). Every cell keeps its master and its place, so the outline, the
pins, the power grid, the decap cells and the clock trees are those of
release 1.0, and sections 1 to 4 hold for both releases. What the chip sees
differently is given in the following table.

=============================  ==========================================  ==========================================
Item                           Release 1.0                                 Release 1.1
=============================  ==========================================  ==========================================
Record word 0 bit 39           0                                           1 when the frame lost an event (interface,
                                                                           section 6.5)
IDENT (register 0x00)          0x91                                        0x92
Scan chain 8 (core_clk)        1,167 flops                                 1,169 flops, the two flops of the change
Spare cells left               52 groups, 572 cells                        535 cells: 99 inv_2, 99 nand2_2, 94 nor2_2,
                                                                           50 mux2_2, 39 buf_4, 50 sdfrtp_1, 104 conb_1
=============================  ==========================================  ==========================================

The two spare flops that the change uses now hold the events-lost flags.
They are on the core tree as before, with their reset on the core reset
tree and their scan input on chain 8. In the release 1.1 hand-off (``make eco1_handoff``),
``spare_cells.txt`` lists every spare instance as before,
``spare_cells_used.txt`` names the 37 that the change took, and
``scan_chains.txt`` gives the chains with the two flops.

12 Release 2.0
==============

Release 2.0 is a new layout of the block with the function of release 1.1
and a clock gate on every SRAM port (specification, section 12). It keeps
the outline, the pins and their order, the met5 straps and their feed points,
and the scan ports and chains by domain, so it takes the place of release
1.x in the chip's floorplan without a change there. What the chip sees
differently is given in the following table.

=============================  ==========================================  ==========================================
Item                           Release 1.1                                 Release 2.0
=============================  ==========================================  ==========================================
IDENT (register 0x00)          0x92                                        0xA0
Record word 0 bit 39           events lost, made in spare cells            events lost, the same function in the RTL
SRAM port clocks               on the core tree, every cycle               each through its own clock gate, only in
                                                                           the cycles that select the port
Layout                         release 1.0's cells, metal change           new placement, clock trees and routing
Hand-off SPEF and models       router's own extraction                     sign-off command's extraction
=============================  ==========================================  ==========================================

Sections 2 to 7 give the figures of release 1.0. Those of release 2.0
(run 39 and its hand-off, run 41) are given in the following table. The
port budgets of section 3 and the notes of section 8 stand unchanged.

=======================================  ========================  ==============================
Figure                                   Release 1.0               Release 2.0
=======================================  ========================  ==============================
Core insertion delay / skew, ss          4.19 / 0.48 ns            4.14 / 0.36 ns
Core insertion delay / skew, ff          1.47 / 0.18 ns            1.53 / 0.13 ns
Lane insertion delay / skew, ss, worst   2.08 / 0.18 ns            1.90 / 0.24 ns
Gray buses, delay / spread, ss, worst    1.20 / 0.28 ns            1.02 / 0.16 ns
Setup slack at ss, func / shift          +0.482 / +0.387 ns        +0.437 / +0.040 ns
Hold slack at ff, func / shift           +0.135 / +0.142 ns        +0.106 / +0.106 ns
Scan chain lengths (flops)               section 5                 317 on each lane chain, 1,216
                                                                   on the ring chain, 1,163 to
                                                                   1,168 on the core chains
Spare cells                              52 groups, 572 cells      52 groups, 572 cells
=======================================  ========================  ==============================

The shift-mode setup slack of release 2.0 is set by the reset bypass from
rst_lane3_n to lane 3's running synchronizer, and leaves 0.040 ns.

12.1 Power and IR drop
----------------------

In release 1.0 the clock pins of the ten macros took 59.71 mW of the
block's 147.6 mW, because the macro's Liberty charges every edge of both port
clocks whether the port is selected or not. Release 2.0 clocks each port only
in the cycles that select it. The figures are given in the following table.

=====================================  ===========  ======================================
Item                                   Release 1.0  Release 2.0
=====================================  ===========  ======================================
Power, sustained workload at tt        147.6 mW     101.6 mW (goal at most 105 mW)
Static IR drop, VDD and VSS            0.43%        0.30%
Share taken by the block, per rail     0.5%         0.5%
=====================================  ===========  ======================================

The power and the drop rest on the SRAM's typical-only model and on 5 mW per
macro, and are estimates. The shares of section 4.2 stand, and the chip's
grid must still hold its drop within 2.0% per rail.

12.2 Gated SRAM clocks
----------------------

Each SRAM port is clocked through its own latch-based clock gate
(sky130_fd_sc_hd__sdlclkp_1), placed beside the macro's clock pin and enabled
by the signal that drives the port's chip select. The core tree balances the
macro pins, not the gates, with the registers, so the macro pins see the
clock as in release 1.x. The gates are inside the block and add no arc at
its boundary.

The gates take scan_en as their test enable. In shift mode scan_en holds
every gate open, so every SRAM port is clocked on every shift cycle, with
its chip select following the shifting flops. The macros' contents are
therefore not kept across a scan load, as in release 1.x. scan_en must be
held at 0 in functional mode, as before.

12.3 Reset
----------

The reset sequence of section 9 holds unchanged. A core reset closes every
SRAM clock gate but those of port 0 of the eight bank macros, which it opens,
and the initial clear after the release rewrites every word of these macros
(specification, section 12.4).

12.4 Hand-off views
-------------------

The hand-off views are the files of section 7.1, written from release 2.0's
final database and checked as in section 7.3. The SPEF files and the timing
models come from the extraction that the sign-off command uses (OpenROAD's,
with the kit's cut resistances), on which the flow also times, repairs and
fixes hold after routing, so the views carry the delays that sign-off
checked. In releases 1.0 and 1.1 they came from the router's own extraction
(section 10). The checks of the views passed on release 2.0 (run 41), and
its SPEF files equal the sign-off command's extraction of the same layout.

13 Release 3.0
==============

Release 3.0 is a new layout of the block with the function of release 2.0,
built at a core clock of 125 MHz (8.0 ns) and signed off at 125 MHz and at
108 MHz (specification, section 13). The chip may run core_clk at either
frequency. At 125 MHz the 1,024-cycle scan of a frame takes 8.2 us instead
of 9.5 us, and the minimum frame length of 2,048 cycles is 16.4 us instead
of 19.0 us. The release keeps the outline, the pins and their order, the
macro placement, the met5 straps and their feed points, the scan ports and
chains by domain, the lane and ring clocks, the shift mode, the port budgets
of section 3, the 6 ns crossing bound and the clock limits. It therefore
takes the place of release 2.0 in the chip's floorplan without a change
there. What the chip sees differently is given in the following table.

=============================  ==========================================  ==========================================
Item                           Release 2.0                                 Release 3.0
=============================  ==========================================  ==========================================
IDENT (register 0x00)          0xA0                                        0xB0
core_clk                       108 MHz (9.259 ns)                          125 MHz (8.0 ns) or 108 MHz (9.259 ns)
Functional constraints         one file, core_clk at 9.259 ns              one file for each grade
Marker window                  24 core cycles                              28 core cycles, 12 lane cycles of skew
                                                                           absorbed at either grade
Reset distribution             buffer chains on the lower metal layers,    repeater trunks on met3 and met4, each
                               repaired to 5.4 ns                          reset path at least 1 ns inside its bound
=============================  ==========================================  ==========================================

13.1 Constraints for each grade
-------------------------------

The hand-off holds three constraint files. ``peebles_hist_func_125.sdc``
times the functional mode with core_clk at 8.0 ns, and
``peebles_hist_func_108.sdc`` with core_clk at 9.259 ns. They are otherwise
the same. ``peebles_hist_shift.sdc`` holds the shift mode, which does not
depend on the grade. Each functional file is written with its core period
fixed, so it reads without the environment of the project's own constraints.
The chip must time the block with the file of the grade at which it runs
core_clk. The timing models and the clock and Gray-bus reports of the
hand-off are made at the 125 MHz grade, the period at which the layout was
built. The timed netlist simulation of release 3.0 ran at 8.0 ns only, and
from release 3.0.1 it runs at both grades (section 14).

13.2 Frame timing
-----------------

The frame schedule of release 2.0 stands (interface, section 5). The first
output word of a frame comes 68 cycles after the release that closes the
frame, and record word 0 stays at cycle 1,728 at P = 4, so the east neighbor
keeps the record's slot. The filter's extra pipeline stage fits inside the
schedule, and events still reach their bank write 7 cycles after the
deskew.

The release comes 28 core cycles after the first closing marker reaches the
head of its deskew FIFO, four cycles later than in release 2.0. Counted from
the closing marker's entry into the core, the first word therefore comes
four cycles later. The testbench measured 110 core cycles at 108 MHz on the
RTL of commit 1b5d6ba, and 108 in its skew and align cases, against 106 and
104 for release 2.0. Its cases at 8.0 ns gave 109 to 111 cycles. The figure
is fixed within each case and well under the limit of 1,200 cycles.

13.3 Power and IR drop
----------------------

The gated SRAM ports draw power in proportion to the events, and the clock
network and the registers in proportion to the core clock, so the block
takes more power at 125 MHz. The figures are given in the following table.

=====================================  ===========  ==================  ==================
Item                                   Release 2.0  Release 3.0,        Release 3.0,
                                                    108 MHz             125 MHz
=====================================  ===========  ==================  ==================
Power, sustained workload at tt        101.6 mW     101.53 mW           104.48 mW
Goal                                   105 mW       105 mW              110 mW
Static IR drop, VDD and VSS            0.30%        0.28%               0.30%
Share taken by the block, per rail     0.5%         0.5%                0.5%
=====================================  ===========  ==================  ==================

The power and the drop rest on the SRAM's typical-only model and on 5 mW per
macro, and are estimates. The shares of section 4.2 stand, and the chip's
grid must still hold its drop within 2.0% per rail.

13.4 Figures of the layout
--------------------------

The figures of release 3.0's final layout are given in the following table
beside those of release 2.0. The port budgets of section 3 and the notes of
section 8 stand unchanged.

=======================================  ========================  ==============================================
Figure                                   Release 2.0               Release 3.0
=======================================  ========================  ==============================================
Core insertion delay / skew, ss          4.14 / 0.36 ns            3.770 / 0.380 ns
Core insertion delay / skew, ff          1.53 / 0.13 ns            1.403 / 0.189 ns
Lane insertion delay / skew, ss, worst   1.90 / 0.24 ns            1.990 / 0.130 ns
Gray buses, delay / spread, ss, worst    1.02 / 0.16 ns            1.414 / 0.528 ns
Setup slack at ss, func                  +0.437 ns at 108 MHz      +0.491 ns at 125 MHz,
                                                                   +1.750 ns at 108 MHz
Setup slack at ss, shift                 +0.040 ns                 +1.664 ns
Hold slack at ff, both modes             +0.106 ns                 +0.105 ns at 125 MHz,
                                                                   +0.105 ns at 108 MHz
Reset paths, worst slack, func / shift   +0.040 ns in shift        +3.220 / +1.662 ns
=======================================  ========================  ==============================================

14 Release 3.0.1
================

Release 3.0.1 is release 3.0's layout, verified at 125 MHz as fully as at
108 MHz. The RTL, the constraints, the floorplan and the flow are those of
release 3.0, and the GDS built from a clean checkout equals that of run 48
once the dates in its records are cleared (runs/release_3_0_1.rst). The
chip sees no change, and IDENT still reads 0xB0. What changed is in the
testbench cases, the hand-off's timed simulation and the project's clock
gate report, as the following table shows. The interface document's section
3.1 now also gives the cycle in which the design decides a window opened by
a marker that waited in its deskew FIFO, one cycle earlier than release
3.0's text gave. The design itself is unchanged.

==================================  ==========================================  ==========================================
Item                                Release 3.0                                 Release 3.0.1
==================================  ==========================================  ==========================================
Cases at 125 MHz                    no ring or saturation case among the        a counterpart of every 108 MHz case,
                                    twelve runs                                 ring and saturation merged into two
Mutants caught at 125 MHz           27 of 30 in the release run                 29 of 30, as at 108 MHz
Timed netlist simulation            8.0 ns, at ss and ff                        8.0 ns and 9.259 ns, each at ss and ff
Clock gate report                   the 20 port gates                           all 30 gates at the SRAMs
==================================  ==========================================  ==========================================

14.1 Timed netlist simulation at both grades
--------------------------------------------

``make handoff`` runs the timed netlist simulation of section 7.6 at each
grade: at 8.0 ns on the skew, skew_sweep and lane_reset cases re-timed to
that period, and at 9.259 ns on the locked skew and lane_reset cases. Every
run passes at ss and ff, the skew cases with 12 lane cycles absorbed, and no
timing check fails after the resets are released. The Gray-bus paths do not
depend on the core period, and the spreads and delays came out equal at both
grades, as the following table gives them in ns (hand-off run 55).

==============  ===============  ===============  ===============  ===============
Bus             Spread, ss       Delay, ss        Spread, ff       Delay, ff
                sim / report     sim / report     sim / report     sim / report
==============  ===============  ===============  ===============  ===============
lane0 write     0.613 / 0.528    1.424 / 1.414    0.192 / 0.165    0.452 / 0.438
lane0 read      0.089 / 0.054    0.905 / 0.950    0.031 / 0.019    0.290 / 0.292
lane1 write     0.264 / 0.218    1.039 / 1.067    0.107 / 0.068    0.358 / 0.331
lane1 read      0.205 / 0.166    0.962 / 1.010    0.052 / 0.048    0.292 / 0.306
lane2 write     0.170 / 0.135    1.028 / 1.058    0.080 / 0.043    0.352 / 0.328
lane2 read      0.164 / 0.132    0.966 / 1.014    0.054 / 0.037    0.311 / 0.306
lane3 write     0.094 / 0.060    0.882 / 0.926    0.035 / 0.022    0.290 / 0.289
lane3 read      0.124 / 0.083    0.906 / 0.951    0.044 / 0.028    0.291 / 0.292
==============  ===============  ===============  ===============  ===============

Bit 3 of lane 0's write pointer sets that bus's spread. The timing repair
after the clock tree placed a buf_1 on it, which adds 0.42 ns, and it is the
only buffer on the 32 Gray bits. The spread keeps 0.97 ns of the 1.5 ns
bound at ss in the static report and 0.89 ns in simulation.

14.2 Clock gates at the SRAMs
-----------------------------

Each SRAM has three clock gates: one for each port's clock pin and one for
the register that captures its read data (section 13). The worst figures of
the 30 gates on the final layout are given in the following table. The
distance is from the gate to its macro pin, or to the farthest of its 32
capture registers. The lead is the nominal latency at ss from the gate's
clock pin to its sinks, to the latest register for a capture gate. The
clock-gating slacks include the derates of the constraints.

==================================  ==================  ==================
Figure                              Port gates (20)     Capture gates (10)
==================================  ==================  ==================
Distance to the sinks, largest      20.1 um             371.3 um
Lead ahead of the sinks, smallest   0.297 ns            0.639 ns
Setup slack, ss, 125 MHz            +2.576 ns           +5.332 ns
Setup slack, ss, 108 MHz            +3.835 ns           +6.591 ns
Hold slack, ff, both grades         +0.357 ns           +0.250 ns
==================================  ==================  ==================

The capture registers lie along the macro's read-data pins, so a capture
gate reaches registers up to 371 um away. Shift mode gives +34.58 ns of
setup at ss and the same hold slacks.

15 Release 3.0.2
================

Release 3.0.2 keeps the layout, the RTL and the views of release 3.0.1, so
the chip sees no change and IDENT still reads 0xB0. Two statements of the
interface document that firmware and the chip's own tests rely on are now
given in full and tested at their limits.

- Section 8.2 gives the ring_clk cycles in which RING_STATUS bit 1 (handshake
  busy) reads 1 or 0 for certain after a commit. A read packet that follows
  the commit packet with one idle cycle between them reads it at 1, and a
  read 14 or more cycles after the commit reads it at 0 if no other transfer
  has started. Firmware that waits for the bit to fall before the next commit
  must poll, because the fall depends on the phase of ring_clk and core_clk.
- Section 3.1 gives the window of a frame marker that waited behind a false
  marker of its own lane. It takes the other lanes' markers over the same 28
  cycles as any window, counted from the decision of the false marker's
  window. A marker that reaches the deskew before that decision joins the
  false marker's window instead, which the usual majority then decides, so
  lanes whose frame markers lead a false marker can be out of alignment for
  one frame. The deskew still absorbs 13 lane cycles at 125 MHz and 15 at
  108 MHz in the waiting marker's window (specification, section 15.2).

16 Release 3.0.3
================

Release 3.0.3 keeps the layout, the RTL and the views of release 3.0.1, so
the chip sees no change and IDENT still reads 0xB0. Section 3.1 of the
interface document now states what the design has always done with the
events of a lane that a marker window leaves out of alignment. An event
that reaches an empty deskew FIFO leaves it one core_clk cycle later, and
none leaves in a decision cycle, so the left-out lane's events are counted
up to the one that reaches its head two cycles before the decision. Which
events of the last few before the decision are counted depends on the phase
of the lane clock against core_clk, so the chip's own tests must take the
bins of such events as bounds, as the interface's table gives by the time
at the pins. The reference model now follows the design in this, and its
cases check those bins as bounds and every other word exactly.

17 Release 3.0.4
================

Release 3.0.4 keeps the layout, the RTL and the views of release 3.0.1, so
the chip sees no change and IDENT still reads 0xB0. It adds what the chip's
gate-level simulation should expect when a reset is asserted in
mid-traffic.

A reset pin's assertion clears the flops with reset of its domain within
about 5 ns at ss. Flops without reset whose inputs come from those flops can
then see their D input change inside the setup window of the next one or
two clock edges. In the block's own timed simulation of the ring case at
ss, a core reset gave four such setup violations 8.7 ns after its assertion
(queue entries of the crossbar and the deskew's event register), and a
second core reset two more. The chip's simulation, with notifiers that make
a flop unknown, will show the same flops unknown for a while. They are never
read before they are written again, which the block's four-state runs show
for every core, lane and ring reset of its cases (specification, section
17.3). Such violations can therefore be waived by name, for flops without
reset between the assertion and the release at the pins of their own
domain's reset (rst_core_n for core_clk, rst_laneK_n for laneK_clk). A
violation at a flop with reset, or at any flop after the release, is a
fault. The block's reset pins are released asynchronously and their
synchronizers' checks are removed, as section 7.6 gives. From release
3.0.5 the waiver holds only for the flops that the four-state runs set
unknown at that reset, which section 18 names.

The status counters after a run of windows whose outcome depends on the
crossing latency (MISALIGN, MARKER_REJECTS and FRAME_ERRORS) vary by the
lanes' phases against core_clk. A chip test that reads them must take bounds
as wide as the spread of that latency in core cycles, about 22 at 108 MHz.

18 Release 3.0.5
================

Release 3.0.5 keeps the layout, the RTL and the views of release 3.0.1, and
IDENT still reads 0xB0. It changes what the chip's gate-level simulation
should do at the block's synchronizers and which violations at a reset's
assertion may be waived.

The first stages of the block's synchronizers sample asynchronous inputs
(the Gray pointers, a lane's running flag and the ring handshakes, 41 flops
named ``*_sync.capture*``). Their D checks must be removed in a timed
simulation, or every close change makes them unknown. Their other checks
with negative limits (recovery of RESET_B and the scan pins' hold) must be
removed with them. The simulator delays the cell's clock by the largest
negative limit left, about 0.45 ns at ss, and with no D limit it no longer
delays D to match, so the flop takes a change that arrives up to that long
after its clock edge. In the block's own run at 125 MHz and ss that moved
lane 0's markers one core cycle early and failed the testbench's first-word
check (specification, section 18.2). With all of their setup, hold,
recovery and removal checks removed, the flops sample at their clock pins.
A frame's first word then comes 68 core cycles after its closing markers
leave the deskew in every frame, at ss, at ff and in RTL simulation.

A violation at a reset's assertion may be waived only at a flop without
reset that the four-state runs set unknown at that reset pin, between the
assertion and the release at the pins of its own domain's reset. These are
7,769 of the 8,321 core_clk flops without reset at rst_core_n and 39 of
the 285 flops of each lane clock at its lane reset. ``make timed_sim``
writes their list from the RTL (registers.txt, one line a register with the
bits that each pin disturbs) and matches it to the netlist's flops by name.
The elastic buffers' entry flops are clocked by the lane clocks and
disturbed only by rst_core_n, so no waiver covers them.

19 Release 3.1
==============

Release 3.1 is a new layout of the block with the outline, the pins and
their order, the macro placement, the met5 straps and their feed points,
the scan ports and chains by domain, the clocks, the shift mode, the port
budgets and the constraints of release 3.0 (specification, section 19). It
takes the place of release 3.0 in the chip's floorplan without a change
there, but every view of the hand-off is new and replaces release 3.0's:
GDS, LEF, the Liberty models at each corner, the netlist, SPEF and the
clock, Gray-bus and spare-cell reports. IDENT still reads 0xB0, so
firmware cannot tell release 3.1 from release 3.0 by the register. What the
chip sees differently is given in the following table.

=============================  ==========================================  ==========================================
Item                           Release 3.0                                 Release 3.1
=============================  ==========================================  ==========================================
Lane with its word boundary    reaches the deskew one laneK_clk cycle      reaches the deskew in the same cycle as
at bit 0                       later than at any other offset              at any other offset
Words sampled in a lane reset  searched for K28.5, so the lane could       never searched, the lane stays unaligned
                               align on them and count code errors         until its first K28.5 after the reset
Running disparity after        kept from before the sub-block              positive after 000111 and 0011, negative
balanced special sub-blocks                                                after 111000 and 1100, as the standard
Lane queues into the banks     one of 8 events per lane                    two of 10 events per lane, one per bank
                                                                           index
=============================  ==========================================  ==========================================

The first output word still comes 68 core cycles after the release that
closes the frame. Counted from the closing markers at the pins, it no
longer depends on the lanes' word boundaries, which the PHYs can give at
any offset after each power-up. Release 3.0 gave it one lane cycle later
when the first marker of the window came from a lane at offset 0.

The figures of release 3.1's final layout are given in the following table
beside those of release 3.0 (specification, section 19.5). The port budgets
of section 3 and the notes of section 8 stand unchanged.

=======================================  ========================  ==============================================
Figure                                   Release 3.0               Release 3.1
=======================================  ========================  ==============================================
Core insertion delay / skew, ss          3.770 / 0.380 ns          3.508 / 0.314 ns
Core insertion delay / skew, ff          1.403 / 0.189 ns          1.383 / 0.169 ns
Lane insertion delay / skew, ss, worst   1.990 / 0.130 ns          1.676 / 0.183 ns
Gray buses, delay / spread, ss, worst    1.414 / 0.528 ns          1.326 / 0.442 ns
Setup slack at ss, func                  +0.491 ns at 125 MHz,     +0.535 ns at 125 MHz,
                                         +1.750 ns at 108 MHz      +1.794 ns at 108 MHz
Setup slack at ss, shift                 +1.664 ns                 +2.557 ns
Hold slack at ff, both modes             +0.105 ns                 +0.087 ns
Power, sustained workload at tt          104.48 / 101.53 mW        105.59 / 102.95 mW
                                         (125 / 108 MHz)           (125 / 108 MHz)
Static IR drop, VDD and VSS              0.30%                     0.33%
=======================================  ========================  ==============================================

The clock tree holds 30 copies of the core's own clock gates (filter,
tracker, output and lane queues), placed by the tree builder near their
registers. Their names begin with ``clone_``. A timed simulation of the chip
must treat them as the gates they copy. The synchronizers' first stages and
the reset window waiver are as section 18 gives them, with 8,881 flops
without reset on core_clk, of which 8,329 the four-state runs set unknown at
rst_core_n.

