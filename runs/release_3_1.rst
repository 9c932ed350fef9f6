.. ===========================================================================
.. release_3_1.rst : release 3.1, five RTL faults in one new layout
.. ===========================================================================

######################################################################
Release 3.1, five RTL faults repaired in one layout
######################################################################

1 Runs
======

Release 3.1 changes the RTL of release 3.0.5 in five places (lane_align,
lane_decode, rmw_crossbar, frame_control and the top level), and so gets a
new layout, built at 8.0 ns with the flow of release 3.0, one change in
placement and one in the clock tree. The runs that decided it are given in the following table. All
ran on 24 December 2026 with four to eight threads.

===  ==================================================================  ==============================================
Run  What                                                                Outcome
===  ==================================================================  ==============================================
75   Layout with the aligner and decoder repairs and queues per lane     routed -0.094 ns at 8.0 ns (range gate at
     and bank, 8 deep                                                    steer_valid of lane 2); 45,670 cells
76   Run 75 with the steering units' own copy of the gate start          routed -1.242 ns, TNS -13.85 ns; 45,821 cells
77   Queues per lane and bank index, 10 deep                             routed +0.187 ns; 43,092 cells
78   The new cases on release 3.0.5's RTL and on the repaired RTL; the   every case fails on 3.0.5 with its fault's
     deskew probe on ring and skew_sweep                                 failure and passes on 3.1 (section 2); the
                                                                         ring's left-out events move (section 7)
79   Sign-off of run 77 at 125 MHz, from the working tree                FAIL: power 111.12 mW against 110 mW, and the
                                                                         record, which the new layout moves
80   Mutants at 125 MHz on the held rows of saturation_frame_limit       a queue mutant survives, then another; the
                                                                         rows take both bank indices (section 4)
81   Gated lane queues                                                   routed +0.610 ns, 43,217 cells; power
                                                                         106.05 mW at 125 MHz; core skew 0.844 ns
82   Copies of clock gates in the tree; from a clean checkout of commit  skew 0.314 ns; every check but DRC and LVS
     ed9ce92, the flow and both configurations with ``--record``         passes, figures recorded (section 5)
83   Release runs of both configurations and the own checks on a clean   (section 5)
     checkout of commit fbb4a6f, on the layout of run 82
84   Hand-off views, their checks and the timed netlist simulation at    every view check passes; core_reset at
     both grades on the layout of run 82                                 125 MHz and ss fails its first-word check
                                                                         (section 6)
===  ==================================================================  ==============================================

2 The faults and their cases
============================

Each fault has a case of the top-level testbench (run 78). ``make
bench-extra`` on a checkout of release 3.0.5 (commit d8be3b9) with the new
cases added fails all eight runs, each at its first failure as follows::

  108 offset0_lag: BENCH FAIL core edge 3273: output word 0 expected 0000000000010000 got 0000000000000000
  125 offset0_lag_125: BENCH FAIL core edge 3769: output word 0 expected 0000000000010000 got 0000000000000000
  125 offset0_sweep: BENCH FAIL core edge 3095: output word 9 expected 0001000100000000 got 0001000000000000
  108 disparity: BENCH FAIL core edge 3397: output word 126 expected 001900220027002b got 001900220027002a
  125 disparity: BENCH FAIL core edge 3892: output word 126 expected 001900220027002b got 001900220027002a
  108 reset_sampling: BENCH FAIL ring edge 1736: ring byte 116 expected 00 at edge 1736, got 04
  125 reset_sampling: BENCH FAIL ring edge 1736: ring byte 116 expected 00 at edge 1736, got 04
  108 release_burst: BENCH FAIL core edge 59383: output word 27863 expected 0010000d00170017 got 0010000d00160017

The offset cases leave the lagging lane out of every window (record word 0
lanes 0x7 or 0xE, MARKER_REJECTS 5 or 16, LANE_ALIGNED 0x7 or 0xE). The
disparity case counts CODE_ERRORS 6 where 2 are due on every lane and loses
the events after each error word. reset_sampling counts CODE_ERRORS 4 on
lanes 0, 2 and 3 where none are due. release_burst loses one event on lane
2 in frame 27, one bin short, with record bit 39 set and DROPS 1. The
register query of the four-state runs, elaborated without the option that
allowed a use before its declaration, stops on release 3.0.5 with::

  rtl/peebles_hist.sv:546:22: error: identifier 'frame_lost' used before its declaration
  unknown: elaboration failed

On the repaired RTL all eight runs pass, with the first word 108 cycles
from the pins at 108 MHz and 109 at 125 MHz, and release_burst gives
1,154.9 events per 1,000 cycles with none lost.

The issue's first description of the offset fault put the lagging lane 12
lane cycles behind. The cycle that offset 0 adds brings such a marker only
to 26.3 *T* behind the first, inside the window, and a first version of
offset0_sweep with that lag passed on release 3.0.5. The offset cases
therefore place the lagging marker at 26.9 *T*, 0.1 *T* inside the edge of
interface 3.1's table. Of seeds 1 to 8 of release_burst's stimulus, seeds
1, 3, 5 and 8 lost one event each on release 3.0.5, and seed 1 is kept.

3 Lane queues
=============

The first repair of the burst loss gave every lane a queue of 8 events for
each of the four banks (run 75). Its layout missed 8.0 ns at one endpoint,
the range gate's compare at steer_valid of lane 2, by 0.094 ns: the gate
start register that feeds the four steering units also fed the closing
registers beside the record, and sat 1.5 mm from the steering, with 3.4 ns
of buffered wire. A second register for the steering units (run 76) left
the design 1.24 ns short, with 64 endpoints failing in the steering, the
status counters and the bank updates. The crossbar's 1,616 registers had
been placed in the 120 um channel between the bank columns, between x =
1,063 and 1,261 um, and the long paths across it all grew.

A review of the split found that queues of 8 per lane and bank still lose
an event in about one frame of 4,000 at 108 MHz, because a held lane
delivers up to 11 events in a row and one shared bank grants it one cycle
in four (design review, R6-1). The queues became two per lane, one per bank
index, of 10 events (run 77): 1,040 flops against 1,536, and the two banks
of one wavelength still never wait for each other. The steering's copy of
the gate start stayed, and its critical bits sit at x = 0.74 to 0.88 mm.
The routed design met 8.0 ns by 0.187 ns, its worst path the bank update.

Signed off at 125 MHz (run 79), run 77 passed every check but the goals and
the record::

  fail power_mw: 111.12 (at most 110)
  fail power_mw: 111.12, recorded as 104.48 (within 2.09)

The crossbar's registers took 5.79 mW of the 61.12 mW that the cells and
the macros' pins draw, because the queue flops took their clock in every
cycle. Each queue got a clock gate, open while it holds an event or one
arrives for it (run 81). The design then met 8.0 ns by 0.610 ns after
routing and took 106.05 mW at 125 MHz. The runs' figures are given in the
following table, at ss and 8.0 ns from the flow's own extraction.

===  ==============================  ======  ========  ======  ==========  ========
Run  Queues                          Cells   Setup     Hold    Gcells over DRC
===  ==============================  ======  ========  ======  ==========  ========
75   per lane and bank, 8            45,670  -0.094    +0.094  2,523       0
76   the same, gate start copy       45,821  -1.247    +0.074  2,219       0
77   per lane and bank index, 10     43,092  +0.186    +0.102  2,511       0
81   the same, gated                 43,217  +0.610    +0.100  2,162       0
===  ==============================  ======  ========  ======  ==========  ========

With the new netlist the timing-driven global placement also rebuffered
rst_core_n ahead of its port buffer, whose recovery paths miss by tens of
ns before any buffering, and the reset trunk script stopped with
"rst_core_n must drive its port buffer alone". The reset port nets are
kept whole through global placement since run 75.

4 Mutants at 125 MHz
====================

The sign-off's mutants at 125 MHz on run 77's RTL left a mutant alive in
lane 3's queue of index 1 (an entry's wavelength bit stuck at 0 as it moves
up), because saturation_frame_limit, the only case at 8.0 ns that fills a
queue, filled only the queues of index 0. With its rows of lanes 2 and 3
moved to index 1 the mutant was caught, but one that had been caught
survived, a push into lane 2's queue of index 0 that leaves the entry
unwritten. The rows of each pair now take the banks of index 0 and 1 in
turn (run 80). With queues of 10 a row loses 3 to 5 events a lane, so the
case was also rebuilt with shorter rows that reach DROPS 255 on every lane
(specification, section 14.2).

On the gated RTL of run 81 the draw holds 30 mutants of which 28 are caught
at 125 MHz, and all 20 in control logic. The survivors are the ring's
status copy of specification 9.1 and a mutant that drops the reset of lane
3's aligner shift register. That reset cannot be seen at the pins: locked
resets with it, the next comma loads shift together with locked, and the
decoder takes no aligned word while aligned_valid is low. It stays a
listed survivor.

5 Clock tree and sign-off
=========================

The project's clock report on run 81's layout failed the core tree::

  core_clk     9701     20     4.215   0.844    1.224     4.500   0.600  fail
  core_clk   latest     4.215 u_deskew.g_lane[2].g_slot[12].content[4]$_DFF_P_/CLK

All 143 sinks later than 3.95 ns were deskew slots. The gate of that slot
drives 20 registers spread from y = 563 to 962 um, and the tree builder had
put a tree of four levels behind it (inv_4, clkinv_4, inv_2, bufinv_16),
1.0 ns from the gate's output to the registers. The clock ECO after routing
changed 8 cells and kept 778.6 ps of skew. With the tree builder allowed to
copy gates (run 82), the tree came out with 232.7 ps of skew at the clock
tree stage instead of 489.1 ps, and the report reads::

  core_clk     9701     20     3.508   0.314    0.649     4.500   0.600  pass

The run was started from a clean checkout of commit ed9ce92 and reached the
same final DEF as the working build (SHA-256 69605e1a...). Both
configurations then ran every check but DRC and LVS with ``--record``::

  SIGNOFF PARTIAL peebles_hist_125 (not signed off): 25 passed; not applicable: lock, record; not run: frozen, drc, lvs, rebuilt, levels, goals, faults
  SIGNOFF PARTIAL peebles_hist (not signed off): 25 passed; not applicable: lock, record; not run: frozen, drc, lvs, rebuilt, levels, goals, faults

Its figures are setup +0.535 ns at 8.0 ns and +1.794 ns at 9.259 ns, hold
+0.087 ns at ff, power 105.59 mW at 125 MHz and 102.95 mW at 108 MHz, and
IR drop 0.33% and 0.31%. The clean checkout lay outside the project's
parent folder, so the lock was not compared there; it was compared in the
release runs. At 108 MHz the mutants left a third survivor in lane 3's
queue of index 1, which the saturation case's last burst into that bank
now catches (28 of 30 with ``--only mutants`` on commit fbb4a6f). The
release runs of run 83, on a clean checkout of commit fbb4a6f with the
build of run 82, gave::

  SIGNOFF PASS peebles_hist_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS peebles_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record of 20 figures, 28 of 30 mutants and 20 of 20 in control
logic, 100% of the lines and 98.6% of the branches at each grade. The 125 MHz
run took 52 minutes, with DRC the last check to end.

6 Hand-off and timed simulation
===============================

``make handoff`` on the layout of run 82 (run 84) wrote every view and
passed the checks of the Liberty models, the abstract and the constraints.
The timed netlist simulation passed every case at 108 MHz at ss and ff and
at 125 MHz at ff, and every case at 125 MHz and ss but one::

  timed_sim ss core_reset: 60 s, BENCH FAIL frame 0: first word 108 cycles after its marker, earlier frames 109

The frame probe on that run gives 68 cycles from the release to the first
word in both of the case's frames, so the release of the second frame's
closing markers came one cycle earlier against the pins than in the RTL
(109 there). That is the effect of the timed model's first stages, which
sample at their clock pins after the cell's window (specification, section
18.2), when a lane's pointer change reaches a first stage within that time
before an edge, but the pointer arrivals of that frame were not traced. The
miss stands in signoff/pending. Every flop without reset matches the
four-state runs' register list (8,881 on core_clk, 285 on each lane clock,
351 on ring_clk), and the Gray buses stay within 0.49 ns of spread and
1.29 ns of delay at ss and 0.18 and 0.44 ns at ff, with 12 lane cycles of
deskew in the skew case at both corners.

7 Equivalence in CI
===================

``make equivalence_final``, the equivalence step of CI, gave no answer on
the netlist with gate copies (exit 2, "registers without partner (clock
gates)" for the 30 copies), also with the resets named, while the netlist
of the same RTL without copies was proved in about a minute. The job now
pairs the registers one to one and lets the copies stand for their gate,
and the final netlist was proved::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

The sign-off command's own equivalence check passed on every netlist.

8 Not run
=========

DRC and LVS ran in the release runs only. The ring case's left-out events
at 108 MHz no longer reach every cycle around a decision (deskew probe,
run 78), and the case was not rebuilt. The 125 MHz timed core_reset miss
was not traced. No local CI run was made on a fresh clone of the final
commit. Its steps ran one by one on the final layout (the model tests, the
re-timed cases' check, the flow checks, the checks on their bad inputs, the
bench checks with bench-extra, the equivalence and the early sign-off of
both configurations on the placed DEF, which gave SIGNOFF PARTIAL with 4
passed each).
