.. ===========================================================================
.. release_3_0_5.rst : release 3.0.5, simulation steps and timed resets
.. ===========================================================================

######################################################################
Release 3.0.5, simulation steps, first stages and timed resets
######################################################################

1 Runs
======

Release 3.0.5 keeps release 3.0's RTL, constraints, floorplan and flow. It
changes the build of the own simulation steps, the timed simulation's SDF
copy, cases and reset window rule, the four-state runs' bad copies, the
unit testbench of the deskew and the documents. The runs that decided it
are given in the following table. All ran on 23 December 2026 with two to
eight threads.

===  ==================================================================  ==============================================
Run  What                                                                Outcome
===  ==================================================================  ==============================================
69   The unit benches, the probe, the counters' and deskew's bad         the same pass and failure lines with both
     copies and the four-state runs, before and after the move to the    builds; the synthesis tool's reference gives
     simulator's Verilator-compatible build; the synthesis tool's        the same bits but other registers, so the
     reference tried for the register query; the deskew's bypass test    query stays on Yosys; the bypass copy fails
                                                                         16 cases of the new test
70   Timed simulation of core_reset at both grades, ss and ff, and of    core_reset fails at 125 MHz and ss;
     marker_loss_ring_counters at 125 MHz to its end at ss and at ff     marker_loss_ring_counters fails 13 first-word
     with the frame probe, on the layout of run 66                       checks at ss; release-to-first-word 68 cycles
                                                                         everywhere
71   Timed simulation after the first stages lose every limit: both      every case passes at both grades and
     grades' timed cases, marker_loss_ring_counters at 125 MHz and       corners; the release edges at ss equal the
     ring at 108 MHz                                                     RTL's
72   Reset window rule held to the four-state runs, read again on the    every flop without reset matched; nothing
     saved logs of runs 61, 68, 70 and 71; bench-unknown with four bad   that was excused fails; each bad copy fails
     copies                                                              only with the injection
73   ``make signoff`` from a clean checkout of commit 912463d, with      (section 6)
     ``--record``
74   Release runs of the sign-off command on the layout of run 73        (section 6)
===  ==================================================================  ==============================================

2 Simulation steps
==================

The unit benches, the deskew probe and the faulty copies of the status
counters were run with their Verilator builds and again with the
simulator's Verilator-compatible build (run 69). Apart from the times, the
output of every step is the same, line for line, but for the probe's echo
of its build command. The following table gives the times at four threads.

==================  =========  ======  =====================================================
Step                Verilator  After   Closing line (the same with both)
==================  =========  ======  =====================================================
bench-deskew        20 s       2 s     deskew: PASS
bench-deskew-bad    89 s       5 s     deskew-bad: fails as expected on all five bad deskews
bench-loss          8 s        1 s     loss: PASS
bench-loss-bad      14 s       1 s     loss-bad: fails as expected on every faulty copy
bench-counters-bad  104 s      20 s    counters-bad: fails as expected on every faulty copy
bench-probe         62 s       17 s    the same tables
==================  =========  ======  =====================================================

For example, with both builds::

  counters-bad: misalign_uncounted: tests/cases/ring: BENCH FAIL ring edge 18362: ring byte 1115 expected 8 to 30 at edge 18362, got 0
  loss-bad: release_cycle: BENCH FAIL cycle 13303: frame_lost is 0, expected 1

The register query of ``make bench-unknown`` was tried with the synthesis
tool's word-level reference. It gave the same 8,441, 39 and 351 disturbed
bits at rst_core_n, each lane pin and rst_ring_n, but 608 registers where
Yosys gives 1,197, because it names no member of a packed struct, and it
named the 64 bits of the surface detector's values after a variable that
copies them. The query stays on Yosys, as the tools' page records.

3 First stages and core resets in the timed simulation
======================================================

core_reset, newly a timed case, failed at 125 MHz and ss (run 70)::

  timed_sim ss core_reset: 32 s, BENCH FAIL frame 0: first word 110 cycles after its marker, earlier frames 111

and marker_loss_ring_counters, run with +all_failures, failed the same
check at 13 frames (output words 4112 to 10280, 13364 to 17476 and 23644)
and nothing else, with no violation after the resets. A probe on
marker_release showed lane 0 holding its marker alone one edge earlier
than in RTL simulation in each failing frame, each time after a pointer
change on Gray bit 0, 1 or 2. core_clk reaches lane 0's first stages
3.571 to 3.576 ns after its pin edge, and bits 0 to 2 reach their D pins
0.13 to 0.33 ns later. The SDF copy had removed only the D checks of the
first stages, and the remaining negative limits (RECOVERY of RESET_B at
-0.445 ns, HOLD of SCD and SCE at -0.39 to -0.53 ns) delayed the cell's
clock by 0.40 to 0.45 ns with D undelayed, so those bits were taken by the
same edge::

  (RECOVERY (posedge RESET_B) (posedge CLK) (-0.4450::-0.4450))
  (HOLD (posedge D) (posedge CLK) (-0.3153::-0.3153))      removed
  (SETUP (posedge D) (posedge CLK) (0.4074::0.4074))       removed

The first stages now lose every setup, hold, recovery and removal check
(574 checks on 41 flops) and sample at their clock pins. The cases then
gave the following outcomes (run 71).

=========================  =====  ======  =====================================  =====================================
Case                       Grade  Corner  Run 70                                 Run 71
=========================  =====  ======  =====================================  =====================================
core_reset                 125    ss      BENCH FAIL frame 0, 110 against 111    pass, no violation in the window
core_reset                 125    ff      pass                                   pass
core_reset                 108    ss, ff  pass                                   pass
marker_loss_ring_counters  125    ss      BENCH FAIL 13 checks failed            pass, 1 violation in the window
skew, skew_sweep,          125    ss, ff  (run 55, 57 and 61: pass)              pass, deskew_lane_cycles 12
lane_reset
skew, lane_reset           108    ss, ff  (run 55: pass)                         pass, deskew_lane_cycles 12
ring                       108    ss, ff  (run 68: pass, 6 in the windows)       pass, the same 6 in the windows
=========================  =====  ======  =====================================  =====================================

The frame probe gave a release-to-first-word latency of 68 cycles in all
24 frames of marker_loss_ring_counters at ss before and after the change,
at ff and in RTL simulation::

  ss: release to first word 68 cycles over 24 frames; frame_probe: 24 frames, 1028 releases without a swap, 0 closing releases without a first word; 1 BENCH lines, last 'BENCH PASS'
  RTL: release to first word 68 cycles over 24 frames; frame_probe: 24 frames, 1028 releases without a swap, 0 closing releases without a first word; 1 BENCH lines, last 'BENCH PASS'
  frame_probe: pass

In run 70 at ss the release came one edge before the RTL's in the 13
failing frames (14946 against 14947 for the frame at word 4112). In run 71
every release edge equals the RTL's.

4 Reset window rule and bad copies
==================================

The rule now reads the register list of the four-state runs. On the final
netlist all 9,812 flops without reset match a register bit, and no bit is
left without a flop. The saved runs excuse the following violations with
the narrowed rule (run 72), and fail none but for the testbench's own
failures of run 70.

======================================  ========  ===============================================
Run                                     Excused   Flops
======================================  ========  ===============================================
61, ring 108 ss (release 3.0.3)         4         queue[314], queue[6], queue[7], event_data[41]
68, ring 108 ss                         6         the same and event_data[9], event_data[52]
70, core_reset 125 ss                   2         queue[0], queue[12]
70 and 71, marker_loss_ring_counters    1         event_data[40]
125 ss
61, 68, 70, 71, every other run         0
======================================  ========  ===============================================

The three new bad inputs each fail with their own line::

  timed_sim_outside_set: fails as expected on the bad input
  timed_sim_unmatched: fails as expected on the bad input
  timed_sim_no_registers: fails as expected on the bad input

``make bench-unknown`` passes its 12 runs as before, and
``make bench-unknown-bad`` gives::

  unknown-bad: lane_pending: 108 lane_reset without the injection: BENCH PASS
  unknown-bad: lane_pending: 108_lane_reset_0: BENCH FAIL core edge 4940: output word 1024 expected f747007f00c80000 got f74700Xf00c80000
  unknown-bad: ring_resend: 108_ring_0: BENCH FAIL core edge 22510: output word 7192 expected d000007f00b40002 got xxxx007f00b40002
  unknown-bad: entry_valid_lost: 108_lane_reset_0 with the injection: BENCH PASS
  unknown-bad: entry_valid_lost: 108_lane_reset_1: BENCH FAIL core edge 4931: output word 1024 expected f747007f00c80000 got f74700Xf00c80000
  unknown-bad: fails as expected on all four bad copies

A first lane copy, with only the reset of the decoder's pending flag taken
out, passed with the injection: the decoder tests the flag in an if, which
takes its else branch on an unknown. The copy also writes entry_valid as
next_valid or the flag, and that gap of the four-state runs is listed.

5 Head-flag bypass of the deskew
================================

The bad deskew whose bypass compares with the read pointer failed the
bench of release 3.0.4 in 4 checks, all through a stale marker that an
earlier case happened to leave in the slot. The new cases fail it 16 times
by design (run 69)::

  deskew-bad: lane_deskew_bypass_bad: BENCH FAIL lane 0, marker over a stale event, stored as a lone event leaves: the new marker was taken without a window, expected held to a decision in s+28
  deskew-bad: lane_deskew_bypass_bad: BENCH FAIL lane 0, event over a stale marker, stored as a lone event leaves: the new event was counted, leaving in s+2, expected counted, leaving in s+1
  deskew-bad: fails as expected on all six bad deskews

6 Sign-off
==========

Run 73 rebuilt the layout from a clean checkout of commit 912463d in 73
minutes, with both configurations of the sign-off command and the project's
own checks at each grade::

  SIGNOFF PASS peebles_hist_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peebles_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF has the SHA-256 of runs 48 to 66 (04a91524...), and the GDS
digest with the dates cleared is the same (8e3916c6534e...). Every figure
of the record equals run 66's (setup +0.491 ns at 125 MHz and +1.664 ns in
shift at 108 MHz, hold +0.105 ns, power 104.48 and 101.53 mW), so
runs/signoff.csv is unchanged. The release runs (run 74) gave::

  SIGNOFF PASS peebles_hist_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS peebles_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record of 20 figures, 29 of 30 mutants and 20 of 20 in control
logic, 100% of the lines and 98.6% of the branches at each grade.

7 Not done
==========

The hand-off views were not rebuilt, since the layout is unchanged, and
those of run 55 stand, with their timed simulation of release 3.0.1. The
register query of the four-state runs stays on Yosys. The timed runs were
made on the layout of run 66, which run 73 rebuilt.
