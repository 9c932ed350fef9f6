.. ===========================================================================
.. handoff_1_0.rst : hand-off views of release 1.0 and their checks
.. ===========================================================================

########################################
Hand-off views of release 1.0
########################################

1 Runs
======

``make handoff THREADS=8`` ran in the clean checkout of run 23, on its
signed-off layout. Run 24 (commit 8d80b18) built every view and passed every
check of the views but the timed netlist simulation at ss. Run 25 (commit 79dbc5c, the
same layout, with the fix below) passed every check in 2 minutes 45 seconds, the
views being up to date.

2 Failure of run 24
===================

The lane_reset case of the timed simulation at ss stopped on a setup
violation after the resets had been released.

::

    FAIL lane_reset: $setup violation at peebles_hist_tb.dut.u_lane1.u_running_sync.capture$_DFF_PP0_ at 61881492 ps
    timed_sim ss: fail

The flop is the first stage of the synchronizer that carries lane 1's
running flag from the lane domain into the core, which samples an
asynchronous input by design. Only the first stages of the Gray pointer
synchronizers had lost their checks of D, so a change of the flag near a
core edge made the flop unknown. The checks of D are now removed from the
first stage of every synchronizer (41 flops, 32 of them on the Gray buses),
and run 25 passed at both corners with no violation after the resets.

3 Checks of run 25
==================

The checks of ``make handoff`` gave the following results.

::

    check_abstract: 203 pins with 349 shapes, 0 faults
    check_liberty: ss_100C_1v60: 759 flat arcs, 759 model arcs, 0 faults
    check_liberty: tt_025C_1v80: 759 flat arcs, 759 model arcs, 0 faults
    check_liberty: ff_n40C_1v95: 759 flat arcs, 759 model arcs, 0 faults
    check_liberty: limit 10 ps or 0.25% of the figure, whichever is larger
    check_liberty: pass
    Nets routed                  201
    Router DRC violations        0
    DRC check after routing      0
    abstract_route: pass
    check_sdc func: pass, no unmatched names, slacks as under the source constraints
    check_sdc shift: pass, no unmatched names, slacks as under the source constraints
    check_liberty rejects the doctored model
    abstract_route rejects the abstract with a buried pin
    timed_sim ss: pass
    timed_sim ff: pass

The largest differences of the models from flat timing, in ps, are given in
the following table.

==============  ======  ======  ======================  ========================
Corner          Setup   Hold    Clock to output, late   Clock to output, early
==============  ======  ======  ======================  ========================
ss_100C_1v60    3.8     2.7     11.5 (out_data[0])      -4.7 (scan_out[11])
tt_025C_1v80    1.3     1.1     5.3                     -2.4
ff_n40C_1v95    1.0     0.8     2.1                     -1.7
==============  ======  ======  ======================  ========================

The largest, 11.5 ps on a clock-to-output of 6.60 ns, is 0.17% of the figure
and under the check's limit of 0.25%. In the timed simulation every Gray bus
stayed within 0.29 ns of spread and 1.14 ns of delay at ss, and 0.08 and
0.34 ns at ff, and the skew case absorbed 12 lane cycles at both corners
(integration notes, section 7.6).

4 Not covered
=============

The models were compared at one slew and load point and in the functional
mode only. The abstract was routed without a power grid and with no route
across the block. The timed simulation ran two cases with a behavioural SRAM
whose read delay comes from the typical view.
