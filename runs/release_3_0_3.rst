.. ===========================================================================
.. release_3_0_3.rst : release 3.0.3, events at a decision
.. ===========================================================================

######################################################################
Release 3.0.3, an event at a decision traced and the probe kept
######################################################################

1 Runs
======

Release 3.0.3 keeps release 3.0's RTL, constraints, floorplan and flow. It
changes the reference model, the ring and skew_sweep cases, the unit
testbench of the deskew and the documents, and keeps the deskew probe in
the testbench. The runs that decided it are given in the following table.
All ran on 23 December 2026, runs 60 and 61 with four to eight threads and
runs 62 and 63 with seven or eight.

===  ==================================================================  ==============================================
Run  What                                                                Outcome
===  ==================================================================  ==============================================
60   Bench runs of ring and skew_sweep with events through the           both fail with the model of release 3.0.2,
     openings' decisions, with the model before and after the            both pass after it; unit testbench and its
     correction; unit testbench of the deskew; ``make bench-probe``      four bad copies as expected; probe tables
61   Timed netlist simulation of the new skew_sweep (8.0 ns) and ring    skew_sweep passes at ss and ff; ring passes
     (9.25 ns) on release 3.0's working build (the layout of run 48)     at ff and fails at ss on 4 setup checks at
                                                                         a core reset's assertion
62   ``make signoff`` from a clean checkout of commit 04085c2, with      SIGNOFF PASS at 125 MHz and at 108 MHz,
     ``--record``                                                        29 passed each; every own check passes;
                                                                         the layout of run 48
63   Release runs of the sign-off command on the layout of run 62        SIGNOFF PASS, 30 passed, record 20 of 20,
                                                                         mutants 29 of 30 and 20 of 20, at each
                                                                         grade
===  ==================================================================  ==============================================

2 The event at a decision
=========================

Release 3.0.2's first version of the ring openings failed on the RTL with
one count fewer than the model in a 532 nm bin::

  BENCH FAIL core edge 45870: output word 15068 expected 000200010007000c got 000200010007000b

That version was not kept. With every lane sending events back to back
through the openings again, and the model of release 3.0.2, the same kind of
failure came back at both grades::

  ring:        BENCH FAIL core edge 35633: output word 12495 expected 00470056007a006d got 00470055007a006d
  skew_sweep:  BENCH FAIL core edge 48106: output word 21742 expected 00370040004b0057 got 00370040004a0057

A script that logged the model's counted events found, for every failing
word, an event of a lane that an accepted window of a waiting marker left
out, counted by the model in the cycle before the decision (ring: lane 0,
cycle 35410, decision 35411 with lanes 1 to 3 holding; skew_sweep: lane 0,
cycle 47891, decision 47892). The probe bound to the deskew gave the same
events' path through the RTL in the final cases::

  PROBE 327492000 enter 0 event 005e1
  PROBE 327501000 decide 1 holding 1110 aligned 1111
  PROBE 327510000 leave 0 event 005e1 dropped

The event reached its head in cycle *d* - 1 in the design and in the model
alike. The design reads the head from the FIFO's registers, so the event
could leave in cycle *d* at the earliest, in which nothing leaves, and it
left in cycle *d* + 1 after its lane was marked out of alignment. The model
took it in its arrival cycle. The model now takes an entry from the cycle
after its arrival, and the interface document (section 3.1) states that
rule. It counts the left-out lane's event that leaves in the cycle before
an accepted decision and the one held at its head in the decision cycle as
upper bounds, because at another phase each reaches its head a cycle
earlier or later, and takes the highest count of its latency corners for
such a bin. All the committed cases other than ring and skew_sweep
regenerate byte for byte with it.

3 Unit testbench
================

The unit testbench of the deskew now offers an event on every lane around
a decision. Its summary for each lane is as follows::

  events from an empty FIFO: entering in cycle c, on event_valid at edge c + 2, so leaving in cycle c + 1, every lane
  events at a decision, empty FIFO, lane 0: counted at d-2 (leaving in d-1), dropped at d-1 d d+1
  events at a rejected decision, empty FIFO, lane 0: counted at d-1 d (leaving in d+1)
  events at a decision, waiting marker, lane 0: counted at d-2 (leaving in d-1), dropped at d-1 d d+1
  events at a rejected decision, waiting marker, lane 0: counted at d-1 d (leaving in d+1)

The two new bad copies fail it, and the two earlier ones still do::

  lane_deskew_event_early_bad:    BENCH FAIL lane 0, event at a decision of an accepted window from an empty FIFO, reaching its head in d-2: expected counted, leaving in d-1, seen dropped
  lane_deskew_event_decision_bad: BENCH FAIL lane 0, event at a decision of an accepted window from an empty FIFO, reaching its head in d-1: expected dropped, seen counted, leaving in d

The early copy fails 8 cases (d-2 on every lane and both kinds), the
decision copy 16 (d-1 of accepted and rejected windows). The existing
checks of the bench pass on both copies, so neither fault was caught
before.

4 Cases and probe
=================

The openings keep their markers and carry back-to-back events on every
lane from 4 lane words before each false marker to 64 after it. Those
events fall in bins 1,100 to 1,499, one bank per lane. A first try in 1064
nm bins only sent all four lanes into two banks, and the RTL set the
events-lost bit in several records, which the model did not predict, so
the lanes were spread over the four banks. Idle words after the markers and
moves of some openings were then chosen from the probe's output, until the
left-out lanes' events met every cycle from *d* - 3 to *d* + 2 at both kinds
of window. ``make bench-probe`` (run 60) printed the following::

  ring, 108 MHz
  window          decisions  d-3        d-2        d-1        d          d+1        d+2
  empty FIFO              4  1/1        1/1        0/1        0/1        0/2        0/1
  waiting marker          8  5/5        2/2        0/1        0/2        0/1        0/1

  skew_sweep, 125 MHz
  empty FIFO              4  1/1        1/1        0/1        0/1        0/1        0/1
  waiting marker          7  1/1        3/3        0/2        0/1        0/1        0/1

The markers' table of the specification (section 15.2) is unchanged at
108 MHz (4 of 4, 3 of 8, 6 of 12, 3 of 16) and at 125 MHz gives 1 of 4, 4
of 7, 6 of 11 and 8 of 15, the last changed from 5 by the moved openings.
The markers that met both ends of a waiting marker's window were 15.2 lane
cycles apart at 108 MHz and 13.0 at 125 MHz, as in release 3.0.2.

With the final cases, the bench gives the following lines before and after
the correction of the model.

===========  ==============================================================  ==========
Case         Model of release 3.0.2                                          Corrected
===========  ==============================================================  ==========
ring         ambiguous across the corners at output word 9027; with the      BENCH PASS
             nominal corner alone, core edge 35805: output word 12667
             expected 0000000000010000 got 0000000000000000
skew_sweep   core edge 48277: output word 21913 expected 0000000100010000    BENCH PASS
             got 0000000100000000
===========  ==============================================================  ==========

The model tests pass (44), among them a new one that requires the bounded
words in ring and finds the corners in disagreement without the bounds.
The test of skew_sweep's skew part with a 24-cycle window now runs with the
record check of left-out events turned off, because it judges only the
aligned-lane field.

5 Timed simulation
==================

Run 61 simulated the final netlist of release 3.0's working build with SDF
at ss and ff. skew_sweep at 8.0 ns passed at both corners (183 s and 142 s),
with no timing check violation after the resets and the Gray buses as in
run 55. The ring case, which no timed run had used, passed the bench at
both corners but gave four setup violations at ss::

  FAIL ring: $setup violation at peebles_hist_tb.dut.u_crossbar.queue[314]$_DFFE_PP_ at 115605229 ps
  FAIL ring: $setup violation at peebles_hist_tb.dut.u_deskew.event_data[41]$_DFF_P_ at 115605249 ps

They fall 8.7 ns after rst_core_n is asserted at 115,596.5 ns in mid-traffic,
at flops without reset whose inputs change as the reset clears the flops
before them. Their contents are not used after a core reset, and the
simulation showed no unknown value and a passing bench. The timed run's own
rule counts every violation after the first reset's release, so it reports
ring at ss as failing. Neither the rule nor the case list of the timed
simulation was changed, and ring is not one of its cases.

6 Sign-off
==========

Run 62 rebuilt the layout from a clean checkout of commit 04085c2 in 57
minutes, with both configurations of the sign-off command and the
project's own checks at each grade. The command gave::

  SIGNOFF PASS peebles_hist_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peebles_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF has the SHA-256 of runs 48, 53 and 58 (04a91524...), and the
GDS digest with the dates cleared is the same (8e3916c6534e...).
``--record`` left ``runs/signoff.csv`` unchanged. The figures are those of
run 58, as the following table gives.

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
==================================  ==================  ==================

The release runs (run 63), both at once in the clean checkout, took 26
minutes and gave::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS peebles_hist_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS peebles_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both caught 29 of 30 mutants and 20 of 20 in control logic, and the
survivor is again the ring's status copy of the specification's gap list.

7 Unchecked
===========

The idle words and moves of section 4 were chosen against the RTL's
crossing latency, and only the probe shows whether a later change of that
latency moves the events away from the decision cycles. The pin times of
the interface's table for left-out events are derived and not measured.
The unit testbench offers events at a decision from an empty FIFO only. The
hand-off views were not built again, since the layout is unchanged (run 55
stands).
