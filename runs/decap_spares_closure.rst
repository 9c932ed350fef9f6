.. ===========================================================================
.. decap_spares_closure.rst : decap, spare cells and the timing they moved
.. ===========================================================================

##############################################
Decap and spare cells under the frozen outline
##############################################

1 Change
========

The frozen layout (run 16) had no decap cells and no spare cells. Runs 18 to
22 added both to the flow. Spare gate groups are created after global
placement and legalized with the rest, and decap cells fill the free rows in
the final ECO stage before the plain fill (specification, sections 6.5 and
6.6). Each run below was judged by the flow's own extraction and, where
named, by the sign-off command's timing, clock and layout checks.

2 Hold at ff read 80 ps apart (run 18)
======================================

The first layout with both kinds of cell passed every layout check of the
sign-off command but slack. DRC and LVS passed with the 199,000 decap cells
in 25 minutes. Hold at ff failed by 9 ps on a scan path inside one bank,
where the flow's own report gave the same path 71 ps of slack.

::

    FAIL  slack        43 of 45 items passed, 319 s
          fail hold/func/ff_n40C_1v95: -0.009092 ns (at least 0),
          u_bank_532_1.fetched_word[16]$_DFF_P_/Q to u_bank_532_1.fetched_word[17]$_DFF_P_/SCD

The same path timed in one session with both SPEF files gave +0.0710 ns with
the flow's parasitics and -0.0091 ns with those of the sign-off command. The
command sets a resistance on every cut layer before it extracts, and the
technology LEF gives the cuts none, so the flow's extraction left out the
resistance of every via. The clock paths to the two flops run through
different leaves, and the vias added more delay on the capture side.

The kit's resistance of one cut of each layer (mcon 9.3, via 4.5, via2 3.41,
via3 3.41, via4 0.38 ohm) is now set on the technology at the floorplan stage
(CUT_RESISTANCES), so that every later database and extraction carries it.
On run 19 the flow's hold at ff (0.091 ns) and setup at ss were within 5 ps
of the command's (0.086 and 0.484 ns).

3 Hold lost in the clock ECO (run 20)
=====================================

Run 20 also gave spare groups to the rows above, between and below the
stacked macros. The routing stage left 0.112 ns of hold at ff, and the clock
tree ECO on the extracted wires took it to 0.038 ns. The worst paths were
register-to-register paths of the bank update logic between leaves whose
arrivals the ECO had moved apart.

A hold repair on the extracted wires now follows the clock ECO
(``flow/hold_eco.tcl``, ECO_HOLD_MARGIN of 0.1 ns). It holds every placed
cell in place, inserts and sizes cells, routes only the nets of new and
resized cells again, and the router's check of the whole design follows once
the fill is in. On run 20 it added 2,218 cells and took hold at ff from
0.038 to 0.115 ns, with setup unchanged.

4 Core tree lengthened by the spare flops (runs 21 and 22)
==========================================================

Run 21 rebuilt the layout from the committed flow and ran the whole sign-off.
The command passed every check but record, since cell area and setup slack
had moved from the recorded figures. The project's own clock check failed.

::

    core_clk     8245     20     4.898   0.381    0.851     4.500   0.600  fail
    core_clk   earliest   4.518 u_bank_532_1.u_set0.u_macro/clk1
    core_clk   latest     4.898 u_frame.opening_gate_start[1]$_DFF_P_/CLK

The spare flops were joined to the clock port before the tree builder, which
balanced each of them as a sink. A few stood far from any other sink, and
the tree was built deeper to match them. The insertion delay at ss varied
from 4.1 to 4.9 ns between runs that differed only in the spare grid.

Run 22 leaves the spare flops' clock pins open through placement and the
tree builder. Each group is placed at the register of its region's clock
nearest its grid point, and once the trees stand its flop joins that
register's clock net (``flow/spare_clocks.tcl``). Two intermediate attempts
were discarded: joining the nearest leaf buffer put a spare flop on the
leaf that drives a clock gate (a clkbuf_1, 2.5 ns of delay), and joining the
nearest ungated register left 874 um of wire where a region's registers are
all behind clock gates. The clock root of each register is now traced
through buffers, inverters and clock gates to its port.

5 Figures
=========

Slacks are from the flow's own extraction after the final ECO stage, in ns.
Utilization is standard cells and macros over the core, without decap and
fill cells. The core tree is the nominal insertion delay and skew at ss from
the project's clock check.

========================  =======  =======  =======  =======  ========  ========  ===========
Run                       Setup    Hold ff  Spare    Decap    Util.     Core      Core skew
                          ss                groups   cells              insertion
========================  =======  =======  =======  =======  ========  ========  ===========
16, frozen layout         0.341    0.106    0        0        57.3%     3.82      0.36
18, first trial           0.558    0.071    37       198,985  57.32%    4.70      0.38
19, cut resistances       0.458    0.091    56       198,829  57.37%    4.11      0.46
20, hold ECO              0.085    0.115    64       197,702  57.60%    4.90      0.38
22, spare clocks joined   0.320    0.140    52       198,918  57.35%    4.19      0.48
========================  =======  =======  =======  =======  ========  ========  ===========

The full sign-off of the committed flow from a clean checkout is recorded in
the run table as run 23.
