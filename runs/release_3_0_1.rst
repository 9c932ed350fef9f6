.. ===========================================================================
.. release_3_0_1.rst : release 3.0.1, the 125 MHz grade fully verified
.. ===========================================================================

###########################################################
Release 3.0.1, the 125 MHz grade verified on release 3.0
###########################################################

1 Runs
======

Release 3.0.1 keeps release 3.0's RTL, constraints, floorplan and flow, and
changes the cases, the reference model, the hand-off's timed simulation and
the project's clock gate report. The runs that decided it are given in the
following table. All ran on 23 December 2026 with eight threads, except
runs 51 and 52 (two to four threads).

===  ==================================================================  ==============================================
Run  What                                                                Outcome
===  ==================================================================  ==============================================
51   Release 3.0's working build (the layout of run 48): timed netlist   timed simulation at 9.259 ns passes at ss
     simulation at 9.259 ns, gate report of the 30 SRAM gates, trace     and ff; gate report passes at both grades
     of lane 0's write-pointer Gray bus, GDS digest against run 48       and fails on both bad copies; GDS equal
52   Function checks of both configurations with the new cases           29 of 30 mutants and 20 of 20 in control
     (lock, design, bench, coverage, mutants)                            logic at each grade, coverage 100% and
                                                                         98.6% at each
53   ``make signoff`` from a clean checkout of commit d99eaea, with      SIGNOFF PASS at 125 MHz and at 108 MHz,
     ``--record``                                                        29 passed each; every own check passes;
                                                                         the layout of run 48
54   Release runs of the sign-off command on the layout of run 53        SIGNOFF PASS, 30 passed, record 20 of 20,
                                                                         mutants 29 of 30, at each grade
55   ``make handoff`` on the layout of run 53                            every view check passes; timed netlist
                                                                         simulation passes at ss and ff at 8.0 ns
                                                                         and at 9.259 ns
===  ==================================================================  ==============================================

2 Cases
=======

The 125 MHz configuration had no ring and no saturation case among its
twelve runs. The unlocked cases are merged so that every 108 MHz case has a
counterpart, as the specification's section 14.1 describes. The cases that
changed are given in the following table.

============================  ======  =====================================================
Case                          Grade   Change
============================  ======  =====================================================
marker_loss                   108     the counters part follows, from all six pins low
                                      (48,750 to 94,410 cycles)
marker_loss_ring_counters     125     new: marker_loss, ring and the counters part at
                                      8.0 ns (125,642 cycles); replaces marker_loss, and
                                      ring, which ran as an extra bench
saturation_frame_limit        125     new: the saturation case's first two frames, held
                                      rows of false markers that overflow the queues at
                                      8.0 ns, then the short_frame_limit windows (127,607
                                      cycles); replaces short_frame_limit
============================  ======  =====================================================

The testbench reads at most 65,536 lines of each lane file. The merged cases
hold 62,826 and 63,808, and the 108 MHz saturation case 57,953, which is why
the counters part follows marker_loss there. The nine locked cases, ring,
saturation and skew_sweep came out of the generator unchanged.

Each rule that a merged case was written for was checked on a copy of the
RTL without it. Every copy failed the case, with the first failing line of
the testbench given in the following table.

==========================  ==========================  ============================================================
Faulty copy                 Case                        First failure
==========================  ==========================  ============================================================
commit never taken          marker_loss_ring_counters   output word 3 expected 0000000000010000 got 0000000000000000
hop count kept              marker_loss_ring_counters   ring byte 636 expected 82, got 83 (in the ring part)
hop count kept              ring (108 MHz)              ring byte 0 expected 82, got 83
DROPS wraps                 saturation_frame_limit      ring byte 299 expected ff, got 38
DROPS wraps                 marker_loss_ring_counters   ring byte 335 expected ff, got 22
queue drop not counted      saturation_frame_limit      ring byte 239 expected 10 to 14, got 0
short-frame rule removed    saturation_frame_limit      output word 5144 expected 0001000000000000 got 0000000000000000
bins wrap                   saturation_frame_limit      output word 175 expected 000000000000ffff got 000000000000052a
MARKER_REJECTS wraps        saturation_frame_limit      ring byte 287 expected ff, got 38
MARKER_REJECTS wraps        marker_loss_ring_counters   ring byte 323 expected ff, got 44
buffer loss not counted     marker_loss_ring_counters   ring byte 275 expected 34 to 255, got 0
CODE_ERRORS wraps           marker_loss (108 MHz)       ring byte 647 expected ff, got 0e
CODE_ERRORS wraps           marker_loss_ring_counters   ring byte 1568 expected ff, got 0e
MISALIGN wraps              marker_loss (108 MHz)       ring byte 659 expected ff, got 01
MISALIGN wraps              marker_loss_ring_counters   ring byte 1580 expected ff, got 01
FRAME_ERRORS wraps          marker_loss (108 MHz)       ring byte 644 expected ff, got 26
FRAME_ERRORS wraps          marker_loss_ring_counters   ring byte 1565 expected ff, got 26
==========================  ==========================  ============================================================

The copies were run again on the final case files, after the model change
of section 4, with the same first failures. A seventeenth copy, with the
busy bit of RING_STATUS stuck at 0, passed both ring runs (BENCH PASS), and
stands as a gap in the specification's section 9.1.

The counters read at the end of the counters part at both grades are
CODE_ERRORS, MISALIGN and FRAME_ERRORS 255 on every lane, FRAME_COUNT 7 and
LANE_ALIGNED 0xF. After frame 3 of saturation_frame_limit, DROPS and
MARKER_REJECTS read 255 on every lane, and after frame 2 DROPS reads 12 on
lanes 0 and 1, which with the bins accounts for all 2,124 events sent.

3 Mutants and coverage
======================

The function checks of the sign-off command (run 52) give the figures in
the following table.

==========================  ==============================  ==============================
Figure                      Release 3.0 (runs 48 and 49)    Release 3.0.1 (run 52)
==========================  ==============================  ==============================
Mutants, 125 MHz            27 of 30 (release run)          29 of 30, 20 of 20 control
Mutants, 108 MHz            29 of 30, 20 of 20 control      29 of 30, 20 of 20 control
Lines, 125 MHz              99.9%                           100% (1,150 of 1,150)
Branches, 125 MHz           98.4%                           98.6% (419 of 425)
Lines and branches, 108     100%, 98.6%                     100%, 98.6% (419 of 425)
==========================  ==============================  ==============================

::

    PASS  mutants      2 of 2 items passed, 316 s
            note: survivor 3 (all): rtl/config_ring.sv:350: u_ring.status_acknowledge stuck at 0 in '!status_acknowledge', in the logic of u_ring.status_load

The six branches not covered are the same at both grades: config_ring.sv
line 99, reset_synchronizer.sv line 26, seabed_search.sv lines 158, 364 and
365, and tracker.sv line 87.

4 Window of a waiting marker
============================

The first bound on the held rows failed on the RTL: the rows' windows were
decided 224 ns (28 cycles) apart, at 718,781, 719,005 and 719,229 ns and so
on, where the model gave 29 cycles. The deskew flags a marker at the head
from a register, one cycle after it enters an empty FIFO, but in the very
cycle that it reaches the head from behind another entry. The window
counter then decides 27 cycles after the flag. For a marker that arrives in
an empty FIFO this is the interface's cycle *t0* + *W*, and the model's
crossing latencies covered the cycle of the flag, so no earlier case saw a
difference. A marker that waited behind a discarded one is flagged a cycle
sooner against the rule, and its window is decided in cycle *t0* + *W* - 1.

The RTL stays as it is. The interface's section 3.1 and the model now give
that timing. With the change every case came out of the generator
unchanged except the bounds on DROPS after frame 2 of
saturation_frame_limit, which narrowed from 10 to 16 to 10 to 14 (12 read).
A model test requires the held rows' decisions 28 cycles apart, and it
failed on the model before the change (29 found).

5 Timed netlist simulation at both grades
=========================================

``make handoff`` runs the timed netlist simulation at each grade, each at
ss and ff. At 9.259 ns it runs the locked skew and lane_reset cases, at
8.0 ns the re-timed skew, skew_sweep and lane_reset cases. Run 51 ran it
at 9.259 ns on release 3.0's working build in 2 minutes 19 seconds, and
hand-off run 55 at both grades on the layout of run 53, with the same
figures as run 51 at 9.259 ns and as run 50 at 8.0 ns. Run 55 took 12
minutes with six threads, and every view check passed (759 arcs a corner,
no fault).

::

    skew         bench pass, deskew_lane_cycles 12, 0 timing check violations after the resets (41 before 120000 ps), 0 unknown first-stage values, 0 changes by reset, 0 negative SDF delays clamped
    lane_reset   bench pass, 0 timing check violations after the resets (42 before 127000 ps), 0 unknown first-stage values, 0 changes by reset, 0 negative SDF delays clamped
    timed_sim ss: pass
    timed_sim ff: pass

The Gray-bus spreads and delays in simulation came out equal at the two
grades, to the picosecond, since the launching and capturing flops and the
wires between them do not depend on the core period. Only the number of
pointer changes differs (5,571 on lane 0 at 9.259 ns, 13,513 at 8.0 ns,
with the sweep case). The worst bus at each corner is given in the
following table in ns, simulation against the static report.

=======  =======================  =====================  =====================
Corner   Bus                      Spread                 Delay
=======  =======================  =====================  =====================
ss       lane0 write              0.613 / 0.528          1.424 / 1.414
ff       lane0 write              0.192 / 0.165          0.452 / 0.438
=======  =======================  =====================  =====================

6 Clock gates
=============

The gate report now covers the 30 gates at the SRAMs in both modes at both
grades, and fails unless it finds 20 port gates and 10 capture gates with a
path to every enable. ``make test_gate_checks`` builds two copies of the
final database, one without the capture gates and one with an enable cut,
and requires the report to fail on each.

::

    report_gate_checks func: 20 clock gates at the SRAMs (20 port, 0 capture), expected 30 (20 port, 10 capture)
    report_gate_checks func: no setup path to u_bank_1064_0.u_set0.u_capture_gate.u_cell/GATE at ss
    gate_checks_no_capture: fails as expected on the bad input
    gate_checks_cut_enable: fails as expected on the bad input

The func report at 125 MHz on the final layout follows. Distance is from the
gate to its macro pin, or to the farthest of its registers, and lead is the
nominal latency at ss from the gate's clock pin to its sinks, for a capture
gate to its latest register. Slacks are in ns.

::

    Gate                                   Kind    Sinks Distance   Lead    Setup     Hold    Setup     Hold
                                                             (um)   (ns)       ss       ss       ff       ff
    u_bank_1064_0.u_set0.u_capture_gate    capture    32    298.3  0.666    5.788    1.173    7.129    0.332
    u_bank_1064_0.u_set0.u_read_gate       port        1     16.5  0.314    5.655    1.416    7.056    0.439
    u_bank_1064_0.u_set0.u_write_gate      port        1     19.6  0.319    2.629    2.844    6.114    0.929
    u_bank_1064_0.u_set1.u_capture_gate    capture    32    291.8  0.648    5.816    1.142    7.124    0.338
    u_bank_1064_0.u_set1.u_read_gate       port        1     14.4  0.316    5.069    1.808    6.858    0.578
    u_bank_1064_0.u_set1.u_write_gate      port        1     15.3  0.310    3.044    3.120    6.140    1.014
    u_bank_1064_1.u_set0.u_capture_gate    capture    32    241.1  0.658    5.763    1.146    7.109    0.330
    u_bank_1064_1.u_set0.u_read_gate       port        1     15.6  0.310    5.626    1.266    7.051    0.387
    u_bank_1064_1.u_set0.u_write_gate      port        1     17.7  0.318    3.151    2.810    6.236    0.902
    u_bank_1064_1.u_set1.u_capture_gate    capture    32    117.9  0.659    5.332    1.602    6.942    0.504
    u_bank_1064_1.u_set1.u_read_gate       port        1     20.1  0.340    5.527    1.370    7.010    0.421
    u_bank_1064_1.u_set1.u_write_gate      port        1     14.6  0.311    2.576    2.973    6.099    0.995
    u_bank_532_0.u_set0.u_capture_gate     capture    32    371.3  0.681    5.712    1.482    7.090    0.456
    u_bank_532_0.u_set0.u_read_gate        port        1     14.7  0.319    5.291    1.688    6.900    0.545
    u_bank_532_0.u_set0.u_write_gate       port        1     16.4  0.316    3.576    1.763    6.419    0.596
    u_bank_532_0.u_set1.u_capture_gate     capture    32    331.2  0.667    5.879    1.305    7.145    0.394
    u_bank_532_0.u_set1.u_read_gate        port        1     15.3  0.339    5.344    1.957    6.974    0.599
    u_bank_532_0.u_set1.u_write_gate       port        1     19.4  0.323    3.786    2.093    6.448    0.728
    u_bank_532_1.u_set0.u_capture_gate     capture    32    316.9  0.639    5.636    1.544    7.067    0.471
    u_bank_532_1.u_set0.u_read_gate        port        1     14.7  0.312    5.161    1.511    6.942    0.404
    u_bank_532_1.u_set0.u_write_gate       port        1     15.9  0.312    3.126    2.312    6.200    0.770
    u_bank_532_1.u_set1.u_capture_gate     capture    33    334.2  0.658    5.691    1.026    7.115    0.250
    u_bank_532_1.u_set1.u_read_gate        port        1     17.8  0.325    5.733    1.431    7.090    0.454
    u_bank_532_1.u_set1.u_write_gate       port        1     14.6  0.322    3.702    2.102    6.407    0.675
    u_seabed.u_wave0.u_capture_gate        capture    32    338.3  0.667    5.997    1.200    7.196    0.349
    u_seabed.u_wave0.u_read_gate           port        1     15.6  0.299    5.863    1.278    7.155    0.371
    u_seabed.u_wave0.u_write_gate          port        1     15.0  0.309    5.996    1.175    7.183    0.357
    u_seabed.u_wave1.u_capture_gate        capture    32     74.4  0.646    5.688    1.527    7.101    0.455
    u_seabed.u_wave1.u_read_gate           port        1     15.3  0.297    5.864    1.277    7.156    0.371
    u_seabed.u_wave1.u_write_gate          port        1     17.9  0.314    4.312    2.414    6.644    0.741
  

The worst entries of each mode and grade are given in the following table,
port gates against capture gates. Distance, lead and hold do not depend on
the grade or the mode.

==========================  =================  =================  =================  =================
Figure                      func, 125 MHz      func, 108 MHz      shift, 125 MHz     shift, 108 MHz
==========================  =================  =================  =================  =================
Distance, largest (um)      20.1 / 371.3       20.1 / 371.3       20.1 / 371.3       20.1 / 371.3
Lead, smallest (ns)         0.297 / 0.639      0.297 / 0.639      0.297 / 0.639      0.297 / 0.639
Setup at ss (ns)            2.576 / 5.332      3.835 / 6.591      34.576 / 37.332    34.576 / 37.332
Hold at ss (ns)             1.175 / 1.026      1.175 / 1.026      1.175 / 1.026      1.175 / 1.026
Setup at ff (ns)            6.099 / 6.942      7.358 / 8.201      38.099 / 38.942    38.099 / 38.942
Hold at ff (ns)             0.357 / 0.250      0.357 / 0.250      0.357 / 0.250      0.357 / 0.250
==========================  =================  =================  =================  =================

The capture registers lie along each macro's read-data pins, so a capture
gate reaches up to 371 um. The gate of u_bank_532_1.u_set1 also clocks a
spare register that the clock tree stage joined to its net (33 sinks), and
it has the worst clock-gating hold slack of the 30, +0.250 ns at ff.
Release 3.0's documents gave +0.357 ns, the worst of the port gates only.
The picture runs/clock_gates.png marks the port gates as cyan squares and
the capture gates as white crosses.

7 Gray bus of lane 0's write pointer
====================================

The spread of lane 0's write-pointer bus rose from 0.163 ns in release 2.0
to 0.528 ns in release 3.0 (report_gray_buses at ss, run 48), and to 0.613
ns in the timed netlist simulation. Bit 3 sets it. Its path at ss, from
the report's path file, is the following.

::

    0.000   0.000 ^ u_lane0.u_buffer.write_gray[3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
    0.989   0.989 v u_lane0.u_buffer.write_gray[3]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
    0.424   1.413 v rebuffer9636/X (sky130_fd_sc_hd__buf_1)
    0.001   1.414 v u_lane0.u_buffer.u_write_gray_sync.capture[3]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)

Bits 0 to 2 go from the launching flop straight to the first stage, in
1.028, 0.947 and 0.886 ns. Bit 3 alone passes a buf_1 (rebuffer9636),
which adds 0.423 ns. The buffer stands 11.5 um from the launching flop and
drives the first stage 80 um away (18 fF at a 0.351 ns input slew). It is
not in the placed netlist and is in the netlist after the clock tree, so
it comes from the timing repair after the clock tree, which sizes and
buffers cells on paths that meet as well as on those that fail. For that
repair the bit is one path with 3.9 ns of slack against its 6 ns bound,
and the spread has no constraint that it could see. It is the only buffer
on the 32 Gray bits of release 3.0, and release 2.0 had none. The
launching flops' clocks arrive within 0.037 ns of each other (1.983 to
2.019 ns at ss) and the first stages' within 0.005 ns, so neither the
clock arrival nor the placement sets the spread. The first stage of bit 3
is 80 um from its buffer, against 119 um for bit 0, which has no buffer.

This is a repair within the constraints and not a fault of the flow: the
spread keeps 0.97 ns of the 1.5 ns bound at ss (0.89 ns in the timed
simulation), and the project's own Gray-bus report checks it on every
layout. The layout therefore stays release 3.0's. A later layout could
keep the repair off the 32 Gray nets, so that their spread stays near
release 2.0's.

8 Layout against run 48
=======================

Run 53 rebuilt the layout from an empty build folder, and it is run 48's.
The synthesized, placed, clock-tree, routed and final netlists and the
final DEF have the same SHA-256 as run 48's build, so the placed cells and
nets are equal. Of the 66 reports of the flow stages, 65 are equal byte for
byte, and the synthesis report differs only in its CPU time (11.10 s
against 15.93 s) and peak memory (414 against 408 MB). The two GDS files
differ only in the dates of their library and cell records, and
``make gds_digest``, which clears them, gives the same digest for both.

::

    04a915243978ada07a7feba26cc5e03de1c7e525f114821db4a65f7ff5a08b96  final.def, runs 48 and 53
    8e3916c6534ebe5b82e68ede1746e7d60e2337ede475f75b874dfd74696b6c8a  GDS digest, runs 48 and 53

The digest script's self-test in CI requires it to ignore the dates, to see
a box widened by 2 nm and to refuse a cut file. On run 47's GDS, which came
from an earlier commit, it reports the files as different.

The flow's figures of the final layout are therefore those of run 48:
setup +0.490 ns at ss and hold +0.105 ns at ff at 8.0 ns, 857 hold buffers,
none from the ECO, 198,344 decap cells, no router DRC or antenna violation.

9 Sign-off and release runs
===========================

Run 53 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
checkout of commit d99eaea with an empty build folder, in 59 minutes. Both
configurations passed, and the project's own checks passed at both grades:
the clock trees, the Gray buses, the four-state reset simulation, the scan
shift through all 12 chains, the floorplan check, the worst paths by class
with the scaled-SRAM estimate, the port duty and the gate report with its
30 gates in both modes.

::

    PASS  mutants      2 of 2 items passed, 524 s
    PASS  drc          3 of 3 items passed, 1398 s
    SIGNOFF PASS peebles_hist_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 534 s
    PASS  drc          3 of 3 items passed, 1645 s
    SIGNOFF PASS peebles_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    report_gate_checks func: 30 gates (20 port, 10 capture)
    report_gate_checks shift: 30 gates (20 port, 10 capture)

The 18 figures that each configuration wrote to runs/signoff.csv equal run
48's, so the file did not change. The mutants and coverage, which the file
does not hold, are those of run 52 at both grades: 29 of 30 and 20 of 20 in
control logic, 100% of lines and 98.6% of branches.

Run 54 ran the sign-off command's release bars on the layout of run 53,
first with signoff/peebles_hist_125.toml and then with
signoff/peebles_hist.toml, each in its own folder (27 and 28 minutes).
Both passed, each configuration's record matched its 20 figures, and the
125 MHz release run counted the mutants of the design's own bench, 29 of
30, where release 3.0's read 27 of 30.

::

    PASS  mutants      2 of 2 items passed, 595 s
            note: survivor 3 (all): rtl/config_ring.sv:350: u_ring.status_acknowledge stuck at 0 in '!status_acknowledge', in the logic of u_ring.status_load
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS peebles_hist_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 623 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS peebles_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

10 What failed or went unchecked
================================

- The first bound on the held rows failed on the RTL, which led to the
  model change of section 4. The interface's section 3.1 had given the
  wrong cycle for a window opened by a marker that waited in its FIFO since
  release 1.0. The RTL stays as it is.
- A copy of the RTL with the busy bit of RING_STATUS stuck at 0 passes both
  ring runs. No case reads the bit at 1.
- FRAME_COUNT is not driven to the end of its 16 bits.
- A window opened by a waiting marker absorbs 27 cycles of skew between the
  other lanes' markers, one less than others, and no case puts a frame
  marker there with the other lanes that far behind.
- The gate report's distances and leads are figures, not limits. The
  capture gates reach registers up to 371 um away, and nothing bounds it.
- The Gray-bus buffer of section 7 stays in the layout. No flow setting
  was tried that keeps the timing repair off the Gray nets.
- The layout equality rests on the final DEF, the netlists, the flow's
  reports and the GDS digest. The GDS files themselves differ in their
  dates, as every build's do.
- SRAM timing, power and IR drop still rest on the macro's typical-only
  model and are estimates, and metal density is not checked.
