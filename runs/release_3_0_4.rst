.. ===========================================================================
.. release_3_0_4.rst : release 3.0.4, counters, resets and queued entries
.. ===========================================================================

######################################################################
Release 3.0.4, counters after the sweep, resets and queued entries
######################################################################

1 Runs
======

Release 3.0.4 keeps release 3.0's RTL, constraints, floorplan and flow. It
changes the reference model, the 108 MHz ring case and the 125 MHz
lane_reset case, the unit testbench of the deskew, the timed simulation's
comparison and the documents, and adds four-state runs with unknowns at
each reset's assertion. The runs that decided it are given in the following
table. All ran on 23 December 2026 with two to eight threads.

===  ==================================================================  ==============================================
Run  What                                                                Outcome
===  ==================================================================  ==============================================
64   Trace of run 61's four violations through the final netlist and     four paths from flops that the core reset
     SDF; timed simulation of ring (as in release 3.0.3) at 108 MHz      clears; ring passes at ff, at ss only with the
     and of marker_loss_ring_counters at 125 MHz, ss and ff, on the      reset window rule; marker_loss_ring_counters
     build of run 62                                                     passes at ff and fails the bench at ss
65   Bench runs of the new ring and lane_reset cases, the counters'      every run as expected (section 3 to 5)
     bad copies, the four-state runs with unknowns at resets and its
     bad copy, the unit testbench of the deskew and its five bad copies
66   ``make signoff`` from a clean checkout of commit 68e07df, with      SIGNOFF PASS at 125 MHz and at 108 MHz,
     ``--record``                                                        29 passed each; every own check passes;
                                                                         the layout of run 48
67   Release runs of the sign-off command on the layout of run 66        SIGNOFF PASS, 30 passed, record 20 of 20,
                                                                         mutants 29 of 30 and 20 of 20, at each
                                                                         grade
68   Timed netlist simulation of the new ring case at 108 MHz, ss and    passes at both corners with the rule on, after
     ff, on the layout of run 66                                         the pointer clears of a held reset are told
                                                                         from launches
===  ==================================================================  ==============================================

2 Counters after the sweep
==========================

The locked lane_reset case does not read FRAME_ERRORS, MISALIGN of lane 1
and MARKER_REJECTS of lane 2 after its decision sweep, since they depend on
the crossing latency. The model now gives reads of those counters from a
time that the case sets as bounds over its latency corners. A first try put
the whole lane_reset case behind ring at 108 MHz, which the testbench
refused::

  BENCH FAIL expected_out.hex has more than 32768 lines

The second part of ring is therefore one frame and the sweep alone (29,812
output words). The bench reads, on the RTL::

  ring edge 18338: ring byte 1097 is 65, within 48 to 70          (108 MHz, FRAME_ERRORS)
  ring edge 18362: ring byte 1115 is 25, within 8 to 30           (MISALIGN of lane 1)
  ring edge 18382: ring byte 1130 is 15, within 10 to 32          (MARKER_REJECTS of lane 2)
  ring edge 5669: ring byte 173 is 68, within 46 to 72            (125 MHz lane_reset)
  ring edge 5693: ring byte 191 is 29, within 7 to 33
  ring edge 5713: ring byte 206 is 11, within 7 to 33

At every one of the model's corners MISALIGN of lane 1 and MARKER_REJECTS of
lane 2 add up to 40, and the RTL's values do too. Every other case of both
grades regenerates byte for byte, and the ring part of the 108 MHz ring
case keeps its expected files as the first lines of the new ones. The
counters' bad copies fail at the reads, and the locked lane_reset passes
both::

  counters-bad: frame_error_uncounted: tests/cases/ring: BENCH FAIL ring edge 18338: ring byte 1097 expected 48 to 70 at edge 18338, got 0
  counters-bad: misalign_uncounted: tests/cases_125/lane_reset: BENCH FAIL ring edge 5693: ring byte 191 expected 7 to 33 at edge 5693, got 0

The frame-error copy also fails an exact FRAME_ERRORS read in the ring part,
so the bad-copy runs take every failure of a run, not its first.

3 The violations at a core reset's assertion
============================================

Run 64 wrote the SDF of run 62's layout at ss again (byte for byte that of
run 61) and probed every pin in the input cones of the four flops between
115,596 and 115,615 ns. Each D change was followed back cell by cell, and
every delay matched the SDF's maximum to the picosecond. The reset's second
synchronizer stage clears at 2.152 ns, the root of the reset trunk is
reached at 3.439 ns, and the launching flops clear at 5.0 to 5.4 ns::

  u_crossbar.queue[314]    from u_steer3.steer_valid            8.729 ns, 25 ps short of setup
  u_crossbar.queue[6]      from u_steer0.steer_valid            8.761 ns, 66 ps short
  u_crossbar.queue[7]      from u_steer0.steer_valid            8.749 ns, 35 ps short
  u_deskew.event_data[41]  from u_deskew.g_lane[2].read_pointer 8.749 ns, 26 ps short

Each violation toggled the flop's notifier, and the kit's flop table, whose
notifier row is left out, then makes the flop unknown. The three queue
flops stayed unknown until their entries were next written, at core edge
689 after the release, and event_data[41] for one cycle. The run did set
them unknown and the bench passed.

4 Unknowns at each reset's assertion
====================================

The first version of the four-state runs set every register without reset
of a domain unknown at the fall of its reset pin, and with a lane reset
also the core registers that hold that lane's entries. Every core reset
passed, and every lane reset failed, first on lane_reset at 108 MHz::

  BENCH FAIL ... output word 1024 expected f747007f00c80000 got f74700Xf00c80000

That injection set unknown what a lane reset cannot touch: entries that
the core still reads and drops through the reset, and entry_valid, whose
unknown made the elastic buffer's write pointer unknown for good, which no
flop can hold. The runs now set unknown only the registers whose input can
be moved by a clear of that pin, after each of the first two edges of their
own clock, and force entry_valid to 0 in one run and to 1 in another. All
twelve runs pass (run 65)::

  unknown 108 ring 1: 116 injections for 50 reset falls after time 0 (rst_core_n 2, rst_lane0_n 2, rst_lane1_n 1, rst_lane2_n 1, rst_lane3_n 41, rst_ring_n 3), two-valued 1, BENCH PASS, exit 0, 8 s
  unknown 125 marker_loss_ring_counters 1: 58 injections for 17 reset falls after time 0 (rst_core_n 3, rst_lane0_n 2, rst_lane1_n 2, rst_lane2_n 3, rst_lane3_n 3, rst_ring_n 4), two-valued 1, BENCH PASS, exit 0, 9 s
  unknown: PASS on 12 runs
  unknown-bad: 108 core_reset without the injection: BENCH PASS
  unknown-bad: BENCH FAIL core edge 9233: output word 1028 expected 0000000000020001 got 0000000000000000

5 Timed simulation of the ring scenario
=======================================

With the four-state runs as the reason, the timed run's rule now lists a
violation at a flop without reset inside its domain's reset window and does
not fail on it. The first run of the new ring case at ss (run 68) still
failed, on the Gray buses::

  FAIL ring: lane0 write: 2 bits changed by launching edge 35891, 0.443 ns apart

The core reset that starts the second part reached lane 0's write pointer
flops at 574,244.265 ns and the lane0_clk edge at 574,244.889 ns, and bits 1
and 3 cleared 25 ps and 466 ps after the edge. The comparison took a change
as one by reset only if the reset came after the flop's last edge. It now
also takes a change while the core reset that reached the flop before the
edge is still held at the pin. Reading the same logs again::

  ring         bench pass, 0 timing check violations after the resets (42 before 127000 ps, 6 in reset windows), 0 unknown first-stage values, 40 changes by reset, 0 negative SDF delays clamped
  timed_sim ss: pass
  timed_sim ff: pass

The outcomes at both grades are given in the following table.

=========================  =====  ======  ======  =====================================================
Case                       Grade  Corner  Time    Outcome
=========================  =====  ======  ======  =====================================================
ring (release 3.0.3)       108    ss      149 s   bench pass, 4 violations in the rst_core_n window
ring (release 3.0.3)       108    ff      138 s   pass, no violation after the first release
ring                       108    ss      202 s   pass, 6 violations in rst_core_n windows
ring                       108    ff      168 s   pass, no violation after the first release
marker_loss_ring_counters  125    ss      28 s    BENCH FAIL frame 4: first word 110 cycles after its
                                                  marker, earlier frames 111
marker_loss_ring_counters  125    ff      173 s   pass, no violation after the first release
=========================  =====  ======  ======  =====================================================

marker_loss_ring_counters at ss stops at 120 us, before its mid-run
resets. Its lane 0 edges come 1 ns after core_clk's at the pins, and at ss
lane 0's pointer bits reach the first synchronizer stages 2.91 to 4.32 ns
after a core_clk pin edge, around the 3.57 ns at which that edge reaches
them, so one frame's marker crossed a cycle early. It is not a timing check
and the case is not one of the timed run's cases, so it stays a listed
miss. The mid-run resets of that case were not simulated at ss.

6 Deskew decisions behind queued entries
========================================

The unit testbench now also checks queued events at accepted decisions,
the waiting marker's lane and rejected windows with an unaligned lane, on
every lane and for both kinds of window (specification, section 17.4)::

  deskew: events at a decision, queued, waiting marker, lane 3: counted at d-2 (leaving in d-1), dropped at d-1 d+1, none reaching its head in d
  deskew: events at a rejected decision, unaligned lane, empty FIFO, lane 0: from an empty FIFO dropped at d-1 d, queued dropped at d-2 d-1 d+1, behind its own marker dropped at d d+1 d+2 d+3, the marker counted, the lane left unaligned
  deskew-bad: fails as expected on all five bad deskews

7 Sign-off
==========

Run 66 rebuilt the layout from a clean checkout of commit 68e07df in 56
minutes, with both configurations of the sign-off command and the project's
own checks at each grade::

  SIGNOFF PASS peebles_hist_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peebles_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF has the SHA-256 of runs 48 to 62 (04a91524...), and the GDS
digest with the dates cleared is the same (8e3916c6534e...). The release
runs (run 67) gave::

  SIGNOFF PASS peebles_hist_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS peebles_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record of 20 figures, 29 of 30 mutants and 20 of 20 in control
logic, 100% of the lines and 98.6% of the branches at each grade. The
figures equal release 3.0.3's, so runs/signoff.csv is unchanged. The
hand-off views were not rebuilt, since the layout is the same, and those of
run 55 stand.
