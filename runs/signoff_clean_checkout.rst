.. ===========================================================================
.. signoff_clean_checkout.rst : sign-off rebuilt from a clean checkout
.. ===========================================================================

########################################
Sign-off rebuilt from a clean checkout
########################################

1 Run
=====

``make signoff`` was run in a fresh clone of the repository at the commit
that lands the CI (run 17), with an empty build folder. It rebuilt every
stage from synthesis to the GDS, the clock-tree ECO included, ran the
sign-off command with ``--record`` and then the project's own checks. The
whole run took 26 minutes of wall time with four threads for the flow.

2 Result
========

The layout came out identical to run 16: every figure that the command
records equals the committed runs/signoff.csv, so the flow rebuilds the
signed-off layout from committed files. The verdict lines of the command's
report follow.

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       40 of 40 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          27 of 27 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS peebles_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that followed passed on the same layout:

::

    report_clocks ss: pass           report_clocks ff: pass
    report_gray_buses ss: pass       report_gray_buses ff: pass
    reset_xcheck: 14039 core edges, 3250 ring edges, 2370 output words, 95 ring bytes, 0 unknown
    SCAN SHIFT PASS
    check_floorplan: pass, 0 faults

``make handoff`` then built every hand-off view in the same clone and its
view checks passed.

3 Not checked
=============

SRAM timing, power and IR drop rest on the macro's typical-only model and are
estimates. Metal density was not checked. The Liberty models were not
compared with flat timing arc by arc.
