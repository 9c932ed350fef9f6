.. ===========================================================================
.. integration.rst : integration notes of peebles_hist
.. ===========================================================================

################################
peebles_hist integration notes
################################

peebles_hist is delivered as one hardened sky130hd block with its own power
grid up to met5. It contains the photon-timing histogrammer with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and 50,172 placed cells. The
views are written from the final database of the layout, after the clock tree
ECO on the routed design, which passed the sign-off command (SIGNOFF PASS).
Its function and port protocols are given in the interface document
(peebles_hist interface), and its structure in the specification
(peebles_hist specification).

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
Utilization           57.3% (cells and macros over core)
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
core_clk     9.259 ns    8,169 + 20   3.455 to 3.816    0.362      1.220 to 1.395    0.175
lane0_clk    16.0 ns     317          1.486 to 1.605    0.119      0.517 to 0.578    0.061
lane1_clk    16.0 ns     317          1.519 to 1.592    0.073      0.525 to 0.569    0.044
lane2_clk    16.0 ns     317          1.574 to 1.704    0.129      0.539 to 0.595    0.056
lane3_clk    16.0 ns     317          1.521 to 1.707    0.186      0.522 to 0.584    0.062
ring_clk     40.0 ns     1,216        1.643 to 1.783    0.141      0.598 to 0.661    0.062
===========  ==========  ===========  ================  =========  ================  =========

Times are in ns. The sinks are register clock pins, and for core_clk also
the 20 clock pins of the ten macros. In shift mode every clock runs at 40 ns.

2.2 Mean arrival
----------------

The port budgets of section 3 count from each clock's mean arrival at its
registers, which the sign-off command measured at all three corners as the
following table shows.

===========  ========  ========  ========
Clock        ss        tt        ff
===========  ========  ========  ========
core_clk     3.579     1.989     1.334
lane0_clk    1.540     0.840     0.554
lane1_clk    1.552     0.850     0.555
lane2_clk    1.639     0.882     0.574
lane3_clk    1.567     0.842     0.553
ring_clk     1.717     0.962     0.651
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
Power, sustained workload at tt        147.7 mW (estimate)
Static IR drop, VDD and VSS            0.43% (7.8 mV at 1.80 V)
Limit of the requirements, per rail    2.5%
Share taken by the block               0.5%
Share left to the chip's grid          2.0%
=====================================  ===========================

Because the drops of the levels add, the chip's grid must hold its drop from
the supply to the strap ends within 2.0% per rail, or the shares must be
agreed again. The power and the drop rest on the SRAM's typical-only model and
on the 5 mW per macro, and are estimates.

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

6 Gray pointer buses
====================

Each lane's elastic buffer has a write pointer bus into the core domain and a
read pointer bus into the lane domain, each of 4 bits. The spread across the
bits and the delay from the launching clock pin to the capturing D pin were
measured on the final layout with propagated clocks and extracted
parasitics, and are given in the following table in ns.

==============  ===========  ==========  ===========  ==========
Bus             Delay, ss    Spread, ss  Delay, ff    Spread, ff
==============  ===========  ==========  ===========  ==========
lane0 write     1.049        0.080       0.319        0.023
lane0 read      0.883        0.032       0.271        0.010
lane1 write     1.059        0.122       0.326        0.038
lane1 read      0.936        0.055       0.284        0.015
lane2 write     1.048        0.140       0.322        0.044
lane2 read      1.058        0.207       0.322        0.062
lane3 write     1.060        0.162       0.326        0.049
lane3 read      0.931        0.062       0.287        0.021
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
layout.

================================  ========  ==================================================
File                              Size      Content
================================  ========  ==================================================
peebles_hist.gds                  126 MB    routed layout with the cell and SRAM layouts,
                                            the signed-off GDS unchanged
peebles_hist.lef                  108 kB    abstract with pins, antenna data and obstructions
peebles_hist_ss_100C_1v60.lib     489 kB    timing model at ss, 1.60 V, 100 C
peebles_hist_tt_025C_1v80.lib     534 kB    timing model at tt, 1.80 V, 25 C
peebles_hist_ff_n40C_1v95.lib     535 kB    timing model at ff, 1.95 V, -40 C
peebles_hist.v                    7.6 MB    final netlist without fill and tap cells
peebles_hist_ss_100C_1v60.spef    95 MB     parasitics at maximum RC
peebles_hist_tt_025C_1v80.spef    92 MB     parasitics at nominal RC
peebles_hist_ff_n40C_1v95.spef    88 MB     parasitics at minimum RC
peebles_hist_func.sdc             11 kB     functional mode constraints
peebles_hist_shift.sdc            12 kB     scan shift mode constraints
gray_buses_ss.rpt, _ff.rpt        2 kB      Gray-bus report, with the paths in
                                            gray_buses_ss_paths.rpt and gray_buses_ff_paths.rpt
clocks_ss.rpt, clocks_ff.rpt      2 kB      insertion delay and skew of every clock
scan_chains.txt                   454 kB    flops of every scan chain in order
peebles_hist.sha256               2 kB      checksums of the files above
================================  ========  ==================================================

7.2 How the views are made
--------------------------

Every view except the GDS is written from the final database by the
place-and-route tool.

- The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
  which blocks each layer in use over the whole outline. Signals fill met1 to
  met4 and the straps cover met5, so nothing can be routed across the block.
- The netlist is written by ``write_verilog`` without the fill and tap cells.
  It holds the clock trees, the port and hold buffers and the antenna diodes.
- The parasitics are extracted with the PDK's OpenRCX rules (max, nom and min
  for ss, tt and ff), with coupling capacitances, as the flow extracts them.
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
They passed on the signed-off layout.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
Abstract against the DEF    outline, 203 pins and their 349 shapes and directions
                            equal to those of the final DEF
Models read by OpenSTA      201 pins with the directions of the netlist's ports, at
                            every corner
Constraints of each mode    read on the final database at ss and ff with no unmatched
                            name and no unconstrained endpoint, and worst slack and
                            TNS equal to those under the source files
Gray buses at ss and ff     pass
Clock trees at ss and ff    pass
==========================  ==========================================================

The functional constraints were also read by OpenSTA alone, with the netlist
and the ss parasitics and without any script of this repository, and gave the
same worst slacks within 1 ps. The models were not compared arc by arc with
flat timing. One clock-to-output arc (out_data[0] at ss) was compared and
agreed within 5 ps with the flat delay taken without the OCV derates. The
abstract has not been read by a chip router, and metal density was not
checked.

8 Notes for integration
=======================

The integrator must allow for the following.

- Every path into and out of the SRAMs is timed with its typical-only model
  (TT, 1.80 V, 25 C) at every corner, with a 10% derate. The block's internal
  timing at ss and ff and the minimum periods in the models are therefore
  estimates. Every port is registered, and the models have no combinational
  arc, so no boundary arc passes through a macro.
- The models hold nominal delays. The chip applies its own OCV derates to
  them, as the block applied 5% (section 3).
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
