.. ===========================================================================
.. signoff_frozen_outline.rst : sign-off under the frozen outline
.. ===========================================================================

####################################
Sign-off under the frozen outline
####################################

1 Run
=====

Run 23 rebuilt the layout from a clean checkout of commit 8d80b18, with
``build/`` empty, and ran the whole sign-off and the project's own checks:

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The limits were those of the frozen outline (a die area of at most
6,180,000 um2 and a planned size of 82,000 cells). The layout carries decap
cells in its free rows, 52 spare gate groups and the hold repair after the
clock ECO (Decap and spare cells under the frozen outline). The flow and the
sign-off command together took 26 minutes of wall time with eight threads,
23 of them in the command, most of it in DRC.

The layout is the same as that of run 22, built in the working tree at the
same thread count, to the last figure of the ECO summary.

2 Verdict
=========

The command's verdict lines were the following.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  crossings    10 of 10 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  bench        20 of 20 items passed, 148 s
    PASS  grid         7 of 7 items passed, 171 s
    PASS  antenna      1 of 1 items passed, 184 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  electrical   19 of 19 items passed, 209 s
    PASS  slack        45 of 45 items passed, 213 s
    PASS  corners      12 of 12 items passed, 220 s
    PASS  placement    4 of 4 items passed, 229 s
    PASS  rtl          6 of 6 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 273 s
    PASS  macros       7 of 7 items passed, 280 s
    PASS  constrained  19 of 19 items passed, 381 s
    PASS  clocks       40 of 40 items passed, 382 s
    PASS  gatesim      24 of 24 items passed, 382 s
    PASS  exceptions   3 of 3 items passed, 382 s
    PASS  sdc          27 of 27 items passed, 382 s
    PASS  routing      6 of 6 items passed, 390 s
    PASS  power        8 of 8 items passed, 391 s
    PASS  ir           2 of 2 items passed, 453 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  lvs          10 of 10 items passed, 828 s
    PASS  drc          3 of 3 items passed, 1384 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS peebles_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

frozen, rebuilt, levels and faults have nothing to judge in this
configuration. The record was written by this run (runs/signoff.csv). Its
notes say that SRAM timing, power and IR drop are estimates on the
typical-only view, that metal density was not checked, and that the mutant
that loads the ring's status copy in every cycle of a request survives
(specification, section 9.1).

The project's own checks that follow the command passed on the same
layout.

::

    report_clocks ss: pass, see build/peebles_hist/checks/final/clocks_ss.rpt
    report_clocks ff: pass, see build/peebles_hist/checks/final/clocks_ff.rpt
    report_gray_buses ss: pass, see build/peebles_hist/checks/gray_buses_ss.rpt
    report_gray_buses ff: pass, see build/peebles_hist/checks/gray_buses_ff.rpt
    reset_xcheck: 14039 core edges, 3250 ring edges, 2370 output words, 95 ring bytes, 0 unknown
    chain 0: 317 flops, 317 shift cycles, 0 of 64 bits wrong   (and so for all 12 chains)
    check_floorplan: pass, 0 faults
    report_worst_paths func ss: pass, see build/peebles_hist/checks/worst_func_ss.rpt
    report_sram_scaling func: pass, see build/peebles_hist/checks/sram_scaling_func.rpt

3 Figures
=========

The figures of run 23 against those of the last sign-off of the frozen
layout without decap and spare cells (run 17) are given in the following
table.

=====================================  ===============  ===============
Figure                                 Run 17           Run 23
=====================================  ===============  ===============
Setup slack, func at ss (ns)           0.770            0.482
Setup slack, shift at ss (ns)          0.345            0.387
Hold slack, worst mode and corner      0.108            0.135
Core tree insertion / skew, ss (ns)    3.82 / 0.36      4.19 / 0.48
Lane trees, largest insertion / skew   1.71 / 0.19      2.08 / 0.18
Gray buses, largest delay / spread     1.06 / 0.21      1.20 / 0.28
Die area (um2)                         6,176,276        6,176,276
Utilization, without decap and fill    57.3%            57.4%
Placed logic cells                     50,172           53,063
Decap cells                            0                198,918 (8.1 nF)
Spare groups / cells                   0                52 / 572
Power, workload at tt (mW)             147.7            147.6
Static IR drop                         0.43%            0.43%
Coverage, lines / branches             99.8% / 98.3%    100% / 98.6%
Mutants caught, all / control          28/30, 19/20     29/30, 20/20
DRC, LVS, antennas                     clean            clean
=====================================  ===============  ===============

The insertion delay of the core tree grew by 0.37 ns and stays 0.31 ns
under its limit of 4.5 ns. Run 19, the first whose extraction included the
resistance of the vias, already measured 4.11 ns, so most of the growth came
with the vias. The cause of the rest was not traced.
