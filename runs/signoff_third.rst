.. ===========================================================================
.. signoff_third.rst : sign-off of the frozen RTL
.. ===========================================================================

################################
Sign-off of the frozen RTL
################################

1 Failure
=========

The third full run judged run 13, the first layout of the RTL that was then
frozen (40,608 cells). The rtl check, which the storage arrays had stopped
before, passed, so its pending row had to go. One item failed on the layout.

::

    FAIL  electrical   18 of 19 items passed, 480 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_lane0_n
    FAIL  rtl          6 of 7 items passed, 489 s
            fail pending/*: nothing fails under the pending row peebles_hist:rtl: remove the row

2 Cause and fix
===============

After the clock tree stage takes the buffer chains off the reset nets,
timing repair took out the port buffer of rst_lane0_n too, and the pin then
drove the reset synchronizer's first stage directly. The stage now keeps the
buffers on the reset port nets and marks those nets so that repair leaves
them as they are (``set_dont_touch``). The pending row was removed, which
leaves the list empty.

3 Result
========

The fourth run was stopped once the fault was known. The fifth judged run 15
and ended as follows, in 23 minutes with four cores.

::

    PASS  electrical   19 of 19 items passed, 371 s
    PASS  slack        45 of 45 items passed, 373 s
    PASS  drc          3 of 3 items passed, 1362 s
    PASS  lvs          10 of 10 items passed, 798 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS peebles_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the signed-off layout are given in the following table.

===========================================  ====================
Figure                                       Value
===========================================  ====================
Setup slack, func, ss                        0.770 ns
Setup slack, shift, ss                       0.345 ns
Hold slack, func and shift, ff               0.108 ns
Hold slack, func and shift, ss               0.512 ns
Clock skew, sign-off's figure                0.335 ns
Clock latency, sign-off's figure             3.579 ns
Port skew                                    0.108 ns
Power, workload at tt                        147.7 mW
IR drop, VDD and VSS                         0.43 % (7.8 mV)
DRC markers, router violations               0, 0
Placed cells                                 50,172
Cell area, without fill and taps             614,250 um2
Utilization                                  57.3 %
Wire length                                  3.66 m, 452,032 vias
Line and branch coverage                     99.8 %, 98.3 %
Mutants caught, all and control              93.3 %, 95.0 %
===========================================  ====================

The project's own checks after the command passed on the same layout. Their
clock figures are given in the following table, in ns, first on the clock
tree stage's estimated wires, then on the final extracted ones.

==========  ===============  ==============  ===============  ==============
Clock       Insertion, ss    Skew, ss        Insertion, ff    Skew, ff
==========  ===============  ==============  ===============  ==============
core_clk    3.564 / 3.816    0.272 / 0.362   1.440 / 1.395    0.144 / 0.175
lane0_clk   1.548 / 1.605    0.059 / 0.119   0.592 / 0.578    0.043 / 0.061
lane1_clk   1.561 / 1.592    0.072 / 0.073   0.586 / 0.569    0.034 / 0.044
lane2_clk   1.680 / 1.704    0.125 / 0.129   0.616 / 0.595    0.049 / 0.056
lane3_clk   1.686 / 1.707    0.174 / 0.186   0.624 / 0.584    0.072 / 0.062
ring_clk    1.693 / 1.783    0.023 / 0.141   0.683 / 0.661    0.029 / 0.062
==========  ===============  ==============  ===============  ==============

The eight Gray buses came out at 1.06 ns of delay at most and 0.21 ns of
spread at the slow corner. The reset check found no unknown output, and
every one of the 12 chains shifted 64 bits without error.

4 Not checked
=============

The SRAM has typical timing only, so every path through it, and the power
and drop that rest on its 5 mW per macro, are estimates. Metal density was
not checked. A change to constraints/shift.sdc made after this run (clocks on
the reset pins in shift mode) has not been through sign-off.
