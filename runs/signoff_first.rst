.. ===========================================================================
.. signoff_first.rst : first full sign-off run
.. ===========================================================================

###########################
First full sign-off run
###########################

1 Run
=====

The first full run of ``make signoff`` judged the first routed layout
(39,112 cells, before the clock tree ECO and before the reset nets were
rebuilt). It took 20 minutes with four cores. The command ended as follows.

::

    FAIL  drc          3 of 4 items passed, 1060 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2142.60, 1570.60) in peebles_hist
    ERROR rtl          0 of 1 items passed, 517 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/lane_decode.sv:6: ERROR: syntax error, unexpected TOK_IMPORT, expecting '#' or '(' or ';'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for peebles_hist: run once with --record, and commit it
    SIGNOFF FAIL peebles_hist (not signed off): 27 passed; failed: rtl, drc, record; not applicable: frozen, rebuilt, levels, faults

Timing, electrical, clocks, crossings, routing, antennas, LVS, power, IR drop,
the bench, gate-level simulation, coverage and mutants passed. The main
figures are given in the following table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, func, ss                  0.622 ns
Hold slack, func, ff                   0.108 ns
Setup slack, shift, ss                 0.952 ns
Power, workload at tt                  146.8 mW
IR drop, VDD and VSS                   0.43 %
Router violations                      0
DRC markers                            1
Cell area                              595,838 um2
Utilization                            57.2 %
=====================================  ===============

2 Diagnosis and fixes
=====================

The npc.2 marker lies between an and2_0 and an o21ai_0 that abut in a row.
Every pair of cells of the library was abutted in both orientations and
checked for npc spacing and notches at the seam with KLayout. Of 170 pairs
that break the rule, all but those with conb_1 have and2_0 on one side. So
and2_0 is now barred from synthesis and repair, and conb_1 keeps one free
site on each side at every legalization, placement included.

The rtl check reads the RTL into a form in which the per-entry arrays of the
deskew FIFOs (``u_deskew.g_lane[K].slots``) and of the elastic buffers
(``u_laneK.u_buffer.entries``) remain memories, with 16 and 8 write ports on
as many gated clocks, which its reader cannot map to registers. Its second
reader does not take a package import in a module header. Both are matters
of the RTL's form and stay open.

The record check needs a first run with ``--record``, which the next run
made.

3 Not checked
=============

The project's own checks ran after the command. During the run the RTL
changed, so the first of them rebuilt the flow from synthesis. The Gray bus,
reset and scan checks therefore ran on the new netlist and not on the
layout that the command judged. That rebuild missed setup at the slow corner
(Reset nets rebuilt for the shift-mode bound).
