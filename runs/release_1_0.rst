.. ===========================================================================
.. release_1_0.rst : release run of the sign-off command for release 1.0
.. ===========================================================================

####################
Release 1.0
####################

1 Run
=====

Run 26 is the release run of the sign-off command on the layout of run 23,
in the same clean checkout (commit 79dbc5c, with the figures that run 23
recorded in runs/signoff.csv):

::

    signoff run signoff/peebles_hist.toml --release -j 8

A release run allows no open item and compares the main figures with the
recorded ones. It took 23 minutes of wall time.

2 Verdict
=========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  crossings    10 of 10 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  placement    4 of 4 items passed, 152 s
    PASS  bench        20 of 20 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 185 s
    PASS  macros       7 of 7 items passed, 185 s
    PASS  rtl          6 of 6 items passed, 186 s
    PASS  electrical   19 of 19 items passed, 186 s
    PASS  slack        45 of 45 items passed, 192 s
    PASS  corners      12 of 12 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 243 s
    PASS  constrained  19 of 19 items passed, 337 s
    PASS  clocks       40 of 40 items passed, 337 s
    PASS  exceptions   3 of 3 items passed, 338 s
    PASS  sdc          27 of 27 items passed, 338 s
    PASS  power        8 of 8 items passed, 365 s
    PASS  routing      6 of 6 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 374 s
    PASS  ir           2 of 2 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 494 s
    PASS  lvs          10 of 10 items passed, 804 s
    PASS  drc          3 of 3 items passed, 1374 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS peebles_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

frozen, rebuilt, levels and faults have nothing to judge in this
configuration, which freezes nothing, lists no committed view, has one
level and lists no fault of its own.

3 The release commit
====================

The early sign-off of the placed design, which CI runs, failed on the
checkout of run 23, because the spare flops' clock pins were open in the
placed database. Commit 17ed247 joins them to their clock ports once
placement is final and takes them off again before the tree builder. The
layout rebuilt from that commit has the same final DEF, netlist and SPEF as
run 23, byte for byte, and the same GDS but for the dates in its headers.
Run 27 repeats the sign-off, the hand-off and the release run from a clean
checkout of commit 0905098, which holds the release commit and this record,
on a replaced build machine, with eight threads:

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    signoff run signoff/peebles_hist.toml --release -j 8

The sign-off ended in SIGNOFF PASS (29 passed; not applicable: frozen,
rebuilt, levels, faults, record) and wrote the 18 figures of runs/signoff.csv
unchanged, so setup, hold, power, areas and wire length equal run 23's. The
project's own checks after the command passed (scan shift, floorplan, worst
paths, SRAM scaling). The hand-off passed every view check: the Liberty
models against flat timing at ss, tt and ff (759 arcs each, worst difference
11.5 ps, clock to output late at ss), the doctored model rejected, the
abstract route and its buried-pin case, and the timed netlist simulation at
ss and ff (skew and lane reset, BENCH PASS). The release run's verdict lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  crossings    10 of 10 items passed, 149 s
    PASS  bench        20 of 20 items passed, 170 s
    PASS  placement    4 of 4 items passed, 196 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  antenna      1 of 1 items passed, 225 s
    PASS  macros       7 of 7 items passed, 254 s
    PASS  parasitics   3 of 3 items passed, 255 s
    PASS  electrical   19 of 19 items passed, 255 s
    PASS  slack        45 of 45 items passed, 258 s
    PASS  rtl          6 of 6 items passed, 284 s
    PASS  corners      12 of 12 items passed, 289 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  clocks       40 of 40 items passed, 409 s
    PASS  constrained  19 of 19 items passed, 410 s
    PASS  exceptions   3 of 3 items passed, 411 s
    PASS  sdc          27 of 27 items passed, 411 s
    PASS  gatesim      24 of 24 items passed, 413 s
    PASS  power        8 of 8 items passed, 417 s
    PASS  routing      6 of 6 items passed, 443 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 567 s
    PASS  lvs          10 of 10 items passed, 925 s
    PASS  drc          3 of 3 items passed, 1794 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS peebles_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off took 35 minutes from the empty build folder, the hand-off 7,
and the release run 59.
