.. ===========================================================================
.. release_3_0_2.rst : release 3.0.2, busy bit and waiting window
.. ===========================================================================

######################################################################
Release 3.0.2, the busy bit and the window of a waiting marker tested
######################################################################

1 Runs
======

Release 3.0.2 keeps release 3.0's RTL, constraints, floorplan and flow. It
changes the ring and skew_sweep cases, the ring part of
marker_loss_ring_counters, the unit testbench of the deskew and the
documents. The runs that decided it are given in the following table. All
ran on 23 December 2026, runs 56 and 57 with four to six threads and runs 58
and 59 with eight.

===  ==================================================================  ==============================================
Run  What                                                                Outcome
===  ==================================================================  ==============================================
56   Function checks of both configurations with the new cases           29 of 30 mutants and 20 of 20 in control
     (lock, design, bench, coverage, mutants)                            logic at each grade, coverage 100% and
                                                                         98.6% at each
57   Timed netlist simulation of the new skew_sweep case at 8.0 ns on    passes at ss and ff, Gray buses as in
     release 3.0's working build (the layout of run 48)                  run 55
58   ``make signoff`` from a clean checkout of commit 6c1d7f6, with      SIGNOFF PASS at 125 MHz and at 108 MHz,
                                                                         29 passed each; every own check passes;
                                                                         the layout of run 48
     ``--record``
59   Release runs of the sign-off command on the layout of run 58        SIGNOFF PASS, 30 passed, record 20 of 20,
                                                                         mutants 29 of 30 and 20 of 20, at each
                                                                         grade
===  ==================================================================  ==============================================

2 Busy bit of RING_STATUS
=========================

The ring cases read RING_STATUS only once its bits had settled, so a copy
of the RTL with the busy bit stuck at 0 passed both ring runs. The ring
case now reads it in the first packet after its first commit, with the
data byte four ring_clk cycles after the commit's, which the interface
document (section 8.2) gives as a cycle in which the bit is 1 for certain.
The ring part of marker_loss_ring_counters is the same case at 8.0 ns. Both
read 0x06 there and 0x04 twenty cycles after the commit. Each copy of the
RTL below was built with the testbench and run on both cases.

================  ==========================  ====================================================
Copy              Case                        First failure
================  ==========================  ====================================================
busy stuck at 0   ring (108 MHz)              ring edge 954: ring byte 667 expected 06, got 04
busy stuck at 0   marker_loss_ring_counters   ring edge 12234: ring byte 1303 expected 06, got 04
busy stuck at 1   ring (108 MHz)              ring edge 50: ring byte 31 expected 04, got 06
busy stuck at 1   marker_loss_ring_counters   ring edge 11330: ring byte 667 expected 04, got 06
================  ==========================  ====================================================

3 Window of a waiting marker
============================

The unit testbench of the deskew now offers the other lanes' markers at
every cycle around a window's ends, on every lane. Its output is as
follows, for each of the four lanes::

  window from an empty FIFO: markers entering 0 to 27 cycles after the first join it, lane 0
  window of a waiting marker: markers entering 0 to 27 cycles after the decision before it join it, lane 0

Release 3.0.1's record and specification gave the window of a waiting
marker one cycle less than others. Both take markers over the same 28
cycles. The copy that decides the waiting marker's window one cycle early
(tests/cases/lane_deskew_waiting_bad.sed) gives::

  BENCH FAIL lane 0: the window of a waiting marker takes markers entering 0 to 26 cycles after the decision before it, expected 0 to 27

The ring case (16 openings at 9.25 ns) and skew_sweep (15 openings at
8.0 ns) place the other lanes' markers against a false marker so that the
model gives one outcome at either of the two cycles a marker can reach
(tests/cases/README.rst, section 6.4). The cycles that the RTL reached
were read with a probe bound to the deskew in a copy of the bench build,
which is not part of the project. Each named cycle was reached at some
phases, as the following table shows.

==========  =====================  ======================  ======================
Role        Named cycle            ring, 108 MHz           skew_sweep, 125 MHz
==========  =====================  ======================  ======================
before      decision - 1           4 of 4 markers          1 of 4 markers
first       first of the window    3 of 8                  4 of 7
last        last of the window     6 of 12                 6 of 11
later       one after the window   3 of 16                 5 of 15
==========  =====================  ======================  ======================

The probe's summary of the opening of skew_sweep at 485.1 us, where the
first and the last of the other lanes' markers reached the window's two
ends, is given below. k is the cycle in which each other lane's marker
entered, counted from the false marker's decision, and each decision gives
its outcome, the lanes holding and the lanes aligned::

  F 485.106 us lane 3  c-f 28  others k=0:+0 1:+8 2:+27
    rej h1000 a1111 @+0 | acc h1111 a1111 @+28

Lanes 0 and 2 came 14 and 27 lane cycles of 16.16 ns after the false
marker, 13 lane cycles apart, and were taken. At 9.25 ns the opening at
259.4 us put lanes 15.2 lane cycles apart in the first and last cycle. The
skew absorbed at the worst phase is therefore 13 lane cycles at 125 MHz and
15 at 108 MHz in RTL simulation, above the 12 of the requirements, and the
RTL is unchanged. The copy that decides one cycle early fails both cases::

  ring:        BENCH FAIL core edge 23421: output word 7300 expected 0000000000010001 got 0000000000000001
  skew_sweep:  BENCH FAIL core edge 37375: output word 16518 expected 0000000000000001 got 0000000000000000

4 Cases
=======

The openings need the cycle in which each marker reaches its head relative
to the false marker, so ring and skew_sweep are built with lane_extra_max 0
(they had 5 and 2). The first version of the ring openings failed on the
RTL::

  BENCH FAIL core edge 45870: output word 15068 expected 000200010007000c got 000200010007000b

A lane left out of alignment by one opening made the next false marker's
window hold two of three aligned lanes, which accepted it, and an event of
the lane that the acceptance left out was counted by the model in the
cycle before the decision and not by the design. The openings now keep
every lane free of events from 4 lane words before the false marker to 64
after it, and an early window on all four lanes aligns them again after
each opening. The cause of the one-event difference inside the model was
not traced, and the specification lists it. The nine locked cases and every
other case regenerate byte for byte. skew_sweep is 69,312 core cycles with
31 frames (31,868 output words of the bench's 32,768), and ring 61,991
cycles with 23 frames.

skew_sweep no longer sets skew_lane_cycles, since its openings leave lanes
out of alignment on purpose. The model test of its skew part keeps the 2
cycles of spread that the case had: a 27-cycle window loses a lane in up to
3 of the first 16 frames at 7 of 17 latency corners, and a 24-cycle window
in 6 to 16 at every corner.

5 Sign-off
==========

Run 58 rebuilt the layout from a clean checkout of commit 6c1d7f6 in 61
minutes, with both configurations of the sign-off command and the
project's own checks at each grade. The command gave::

  SIGNOFF PASS peebles_hist_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peebles_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF has the SHA-256 of runs 48 and 53 (04a91524...), and the GDS
digest with the dates cleared is the same (8e3916c6534e...). Of the 126
figures of each configuration's report only the RTL simulation time
differs from run 53, by the longer cases. ``--record`` left
``runs/signoff.csv`` unchanged. The release runs (run 59), both at once in the
clean checkout, took 24 minutes and gave::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS peebles_hist_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS peebles_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of run 58 are given in the following table.

==================================  ==================  ==================
Figure                              125 MHz             108 MHz
==================================  ==================  ==================
Setup slack at ss, func             +0.491 ns           +1.750 ns
Setup slack at ss, shift            +1.664 ns           +1.664 ns
Hold slack at ff, both modes        +0.105 ns           +0.105 ns
Power (estimate)                    104.481 mW          101.530 mW
Static IR drop                      0.301%              0.285%
Coverage, lines and branches        100%, 98.6%         100%, 98.6%
Mutants, all and control logic      29 of 30, 20 of 20  29 of 30, 20 of 20
Clock-gating setup at ss            +2.576 ns           +3.835 ns
Clock-gating hold at ff             +0.250 ns           +0.250 ns
==================================  ==================  ==================

6 Unchecked
===========

The probe that read the RTL's cycles is a bound module in a copy of the
bench build and is not kept, so the table of section 3 is not checked by
any later run. The gate-level timed simulation ran skew_sweep alone, on
release 3.0's working build, and the hand-off views were not built again.
The figures of section 3 are from RTL simulation, whose synchronizers
resolve at once.
