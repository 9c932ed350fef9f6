.. ===========================================================================
.. releases.rst : releases of peebles_hist and their figures
.. ===========================================================================

########################
peebles_hist releases
########################

peebles_hist is released as one hardened sky130hd block, the
dual-wavelength photon-timing histogrammer of an airborne bathymetric SPAD
lidar receiver. Every release is built from a clean checkout of its commit,
judged by the sign-off command and handed off with its views. The sections
below give each release as it was released, newest first. The runs that
they name are those of the table of runs (Layout runs, section 1), and
their figures stand in ``runs/signoff.csv`` and in the run records.

1 Documents after release 3.1
=============================

The interface document now states twelve outcomes of release 3.1 that a
reader had to infer, and gives the lane queues of release 3.1 (two of 10
events per lane, one for each value of bin bit 1) in place of those of a
superseded layout. The specification's section 2.3 names the status copy
beside the transfer register as reset only when both reset pins are low.
This is a change of the documents only. The RTL, the layout, the hand-off
views, the testbench and its cases and the sign-off figures are those of
release 3.1, and IDENT reads 0xB0. The bounds that the new statements give
are derived from the RTL, and two probes of the RTL, new and outside CI
(``make bench-reset-probe``), gave figures inside them (run 85). The
statements are listed in the following table by section of the interface
document.

=======  ====================================================================
Section  Outcome now stated
=======  ====================================================================
2.1      the word in which the boundary moves is dropped uncounted, the word
         before it is decoded at the old boundary
3.1      a frame marker that ends a half event is written one laneK_clk cycle
         later, and that cycle counts against the skew
3.2      entries of a lane are counted if sampled at least 64 ns + 3 *T*
         before rst_laneK_n falls, and dropped under 64 ns + 2 *T*
5        an accepted window before frame 0 can open changes only the lanes'
         alignment and adds nothing to FRAME_ERRORS
7        entries after the rise of rst_core_n, and the status copy kept by a
         core or ring reset alone
8.1      a cut-short packet for this block leaves with done set, unserved
8.2      the core takes a set when it raises its acknowledge, and when bit 0
         of RING_STATUS reads 1
8.3      the ring_clk cycle from which a read sees a frame's status copy, and
         the status registers after a reset of one domain
8.4      the core takes a set within seven ring_clk cycles after the later
         reset release
8.5      CONTROL reads 0, RING_STATUS bit 2 shows whether the core holds a
         set now, and the Reset column holds after both resets
=======  ====================================================================

2 Release 3.1
=============

Release 3.1 repairs five faults of release 3.0.5's RTL in a new layout
with the outline, pins, pin order, macro placement, met5 straps and scan
ports of release 3.0 (peebles_hist specification, section 19). A lane whose
word boundary is at bit 0 reaches the deskew in the same cycle as at any
other offset, words sampled in a lane reset are never searched for a comma,
the running disparity follows the standard after 000111, 111000, 0011 and
1100, each lane has two queues of 10 events, one per bank index, on gated
clocks, so that the burst after a release loses nothing at 108 MHz, and the
top level declares frame_lost ahead of its use. Each fault has a testbench
case that fails on release 3.0.5 and passes on release 3.1. IDENT still
reads 0xB0.

Built from a clean checkout of commit ed9ce92 with the figures recorded
(run 82), the layout passed both release runs of the sign-off command on a
clean checkout of commit fbb4a6f, with the project's own checks (run 83). It replaces release 3.0 in the chip with new
views and the same floorplan, pins and constraints. SRAM timing, power and
IR drop rest on the macro's typical-only model and are estimates.

The runs and figures of the release are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.1
   * - Commit
     - Release runs on a clean checkout of commit fbb4a6f (run 83), layout
       built from a clean checkout of commit ed9ce92 (run 82).
   * - Sign-off
     - Every check but DRC and LVS with ``--record`` at both grades, run
       82, 25 passed each.
   * - Release runs
     - ``signoff run ... --release`` with each configuration, run 83.
       SIGNOFF PASS, 30 passed, record 20 of 20, mutants 28 of 30 and 20
       of 20 in control logic, at each grade.
   * - Hand-off views
     - Written from the final database of the layout (run 84).
   * - Layout
     - Setup +0.535 ns at 125 MHz and +1.794 ns at 108 MHz, hold
       +0.087 ns, power 105.59 mW at 125 MHz and 102.95 mW at 108 MHz,
       43,217 cells after synthesis, core skew 0.314 ns at ss.
   * - Timed simulation
     - skew, skew_sweep, lane_reset and core_reset at 125 MHz and skew,
       lane_reset and core_reset at 108 MHz pass at ss and ff, but for
       core_reset at 125 MHz and ss, whose second frame's first word comes
       one cycle early from the pins (run 84, listed in signoff/pending).
   * - Mutants and coverage
     - 28 of 30 and 20 of 20 in control logic at both grades. 100% lines
       and 98.6% branches (runs 82 and 83).
   * - What changed
     - lane_align, lane_decode, rmw_crossbar, frame_control and the top
       level; the placement script; six new testbench cases run by
       ``make bench-extra``; saturation_frame_limit; the model's queue
       depth and disparity reading; the specification's section 19, the
       interface's sections 2.1, 2.2 and 4.2, the design review's R6-1 and
       R6-2, the integration notes' section 19.
   * - Open
     - SRAM timing, power and IR drop on the typical-only model
       (estimates). Metal density unchecked. FRAME_COUNT is not driven to
       its end. Two mutants at 125 MHz that no test at the pins can catch.
       The ring case's left-out events at 108 MHz no longer reach cycles
       d-1 and d+1 of an empty-FIFO window and d and d+1 of a waiting
       marker's window. The timed run's first stages sample at their clock
       pins.

3 Release 3.0.5
===============

Release 3.0.5 closes what a reading of release 3.0.4 before hand-off left
open, on release 3.0's layout (peebles_hist specification, section 18). The
unit testbenches, the deskew probe and the counters' faulty copies are
built by the team's simulator with the same outcome. The timed netlist
simulation had kept negative limits at the synchronizers' first stages
that made them sample up to 0.45 ns after their clock pins, which moved
lane 0's markers a cycle early at 125 MHz and ss. With every limit removed
there, core_reset, now a timed case at both grades, and the 125 MHz ring
scenario pass at ss and ff, and a frame probe shows 68 cycles from the
release of the closing markers to the first word in every frame. The timed
run excuses a violation at a reset's assertion only at a flop that the
four-state runs set unknown, and those runs have a faulty copy for each
kind of injection. A test of the deskew's head-flag bypass fails its bad
copy by design. The RTL is unchanged.

Built again from a clean checkout of commit 912463d (run 73), the layout
equals run 48's, and it passed the whole sign-off at both grades with the
project's own checks and both release runs (run 74). It replaces release
2.0 in the chip unchanged, apart from IDENT (0xB0). SRAM timing, power and
IR drop rest on the macro's typical-only model and are estimates.

The runs and figures of the release are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.0.5
   * - Commit
     - Built from a clean checkout of commit 912463d (run 73).
   * - Sign-off
     - ``make signoff``, run 73. SIGNOFF PASS at 125 MHz and at 108 MHz,
       29 passed each, with the project's own checks passing at both
       grades.
   * - Release runs
     - ``signoff run ... --release`` with each configuration, run 74.
       SIGNOFF PASS, 30 passed, record 20 of 20, mutants 29 of 30 and 20 of
       20 in control logic, at each grade.
   * - Hand-off views
     - Those of release 3.0.1 (run 55), since the layout is the same.
   * - Layout
     - Equal to run 48's, with the same final DEF (SHA-256 04a91524...) and
       the same GDS digest with the dates cleared (8e3916c6534e...).
   * - Timed simulation
     - skew, skew_sweep, lane_reset and core_reset at 125 MHz, skew,
       lane_reset and core_reset at 108 MHz, marker_loss_ring_counters at
       125 MHz and ring at 108 MHz pass at ss and ff, with violations only
       at flops that the four-state runs disturb inside their reset's
       window (runs 71 and 72).
   * - Mutants and coverage
     - 29 of 30 and 20 of 20 in control logic at both grades. 100% lines
       and 98.6% branches at both grades (run 73).
   * - What changed
     - The simulation steps' build (tools/), the timed simulation's SDF
       copy, cases, rule and frame probe, the four-state runs' faulty
       copies, the unit testbench of the deskew with a sixth bad input, the
       specification's section 18, the integration notes' section 18.
   * - Open
     - SRAM timing, power and IR drop on the typical-only model
       (estimates). Metal density unchecked. FRAME_COUNT is not driven to
       its end. The counters after the sweep are checked against bounds 22
       and 26 wide. The timed run's first stages sample at their clock
       pins, after the cell's window. The four-state runs miss an unknown
       read only through an if. The register query runs on Yosys.

4 Release 3.0.4
===============

Release 3.0.4 tests three things that release 3.0.3 left open, on release
3.0's layout (peebles_hist specification, section 17). FRAME_ERRORS,
MISALIGN and MARKER_REJECTS after the lane reset case's decision sweep are
read, at 108 MHz in a second part of the ring case and at 125 MHz in
lane_reset, as bounds that the model gives over its latency corners, and
copies of the status counters that miss a misalignment or a frame error
fail them. The four setup violations of the timed ring run at a core
reset's assertion are traced, four-state runs show that no register without
reset that a reset can disturb is read before it is written, and the timed
run's rule lists such violations inside their reset's window. The unit
testbench of the deskew checks decisions behind queued entries, on the
waiting marker's lane and with an unaligned lane. The RTL is unchanged.

Built again from a clean checkout of commit 68e07df (run 66), the layout
equals run 48's, and it passed the whole sign-off at both grades with the
project's own checks and both release runs (run 67). It replaces release
2.0 in the chip unchanged, apart from IDENT (0xB0). SRAM timing, power and
IR drop rest on the macro's typical-only model and are estimates.

The runs and figures of the release are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.0.4
   * - Commit
     - Built from a clean checkout of commit 68e07df (run 66).
   * - Sign-off
     - ``make signoff``, run 66. SIGNOFF PASS at 125 MHz and at 108 MHz,
       29 passed each, with the project's own checks passing at both
       grades.
   * - Release runs
     - ``signoff run ... --release`` with each configuration, run 67.
       SIGNOFF PASS, 30 passed, record 20 of 20, mutants 29 of 30 and 20 of
       20 in control logic, at each grade.
   * - Hand-off views
     - Those of release 3.0.1 (run 55), since the layout is the same.
   * - Layout
     - Equal to run 48's, with the same final DEF (SHA-256 04a91524...) and
       the same GDS digest with the dates cleared (8e3916c6534e...).
   * - Counters after the sweep
     - FRAME_ERRORS 65, MISALIGN of lane 1 25, MARKER_REJECTS of lane 2 15
       at 108 MHz (bounds 48 to 70, 8 to 30, 10 to 32), and 68, 29, 11 at
       125 MHz (46 to 72, 7 to 33, 7 to 33).
   * - Resets
     - Every case with a reset after power-up passes in four states at both
       grades with the registers that the reset can disturb unknown after
       its first two edges (run 65). ring passes the timed simulation at ss
       and ff at 108 MHz with six violations inside rst_core_n windows
       (run 68). marker_loss_ring_counters fails the testbench's first-word
       check at ss at 125 MHz (run 64).
   * - Mutants and coverage
     - 29 of 30 and 20 of 20 in control logic at both grades. 100% lines
       and 98.6% branches at both grades (run 66).
   * - What changed
     - The model and its tests, the cases ring (108 MHz) and lane_reset
       (125 MHz) and their generator, the check of the re-timed cases, the
       unit testbench of the deskew with a fifth bad input, the counters'
       bad copies, the four-state runs with unknowns at resets, the timed
       simulation's comparison, section 3.1 of the peebles_hist interface,
       the specification's section 17, the integration notes' section 17.
   * - Open
     - SRAM timing, power and IR drop on the typical-only model
       (estimates). Metal density unchecked. FRAME_COUNT is not driven to
       its end. The counters after the sweep are checked against bounds 22
       and 26 wide. marker_loss_ring_counters at ss in timed simulation.

5 Release 3.0.3
===============

Release 3.0.3 traces to its cause the one difference between the design
and the reference model that release 3.0.2 left open, on release 3.0's
layout (peebles_hist specification, section 16). An event of a lane that an
accepted marker window leaves out, reaching its head in the cycle before
the decision, was counted by the model and dropped by the design. The
design reads the deskew FIFO's head from registers, so an entry leaves one
cycle after it reaches an empty FIFO, and no entry leaves in a decision
cycle. The interface now states this (section 3.1), the model follows it,
and the RTL is unchanged. The openings of ring and skew_sweep carry events
on every lane through their decisions, the unit testbench of the deskew
offers events around every decision, and the probe of the deskew is kept
(``make bench-probe``).

Built again from a clean checkout of commit 04085c2 (run 62), the layout
equals run 48's, and it passed the whole sign-off at both grades with the
project's own checks and both release runs (run 63). It replaces release
2.0 in the chip unchanged, apart from IDENT (0xB0). SRAM timing, power and
IR drop rest on the macro's typical-only model and are estimates.

The runs and figures of the release are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.0.3
   * - Commit
     - Built from a clean checkout of commit 04085c2 (run 62).
   * - Sign-off
     - ``make signoff``, run 62. SIGNOFF PASS at 125 MHz and at 108 MHz,
       29 passed each, with the project's own checks passing at both
       grades.
   * - Release runs
     - ``signoff run ... --release`` with each configuration, run 63.
       SIGNOFF PASS, 30 passed, record 20 of 20, mutants 29 of 30 and 20 of
       20 in control logic, at each grade.
   * - Hand-off views
     - Those of release 3.0.1 (run 55), since the layout is the same. The
       timed netlist simulation of the new skew_sweep case passes at ss and
       ff at 8.0 ns (run 61).
   * - Layout
     - Equal to run 48's, with the same final DEF (SHA-256 04a91524...) and
       the same GDS digest with the dates cleared (8e3916c6534e...).
   * - Event at a decision
     - Reaches its head in the cycle before the decision in the design and
       the model. The design holds it in the decision cycle and drops it;
       the model of release 3.0.2 counted it. Before the correction, ring
       has no expected output (the model's corners differ) and skew_sweep
       fails at output word 21913; after it both pass (run 60).
   * - Unit testbench
     - On every lane, a left-out lane's event reaching its head two cycles
       before the decision is counted, and one reaching it in the cycle
       before, in or after the decision is dropped, at both kinds of
       window. Copies that drop the event one cycle early or let an event
       leave in the decision cycle fail it.
   * - Mutants and coverage
     - 29 of 30 and 20 of 20 in control logic at both grades. 100% lines
       and 98.6% branches at both grades (run 62).
   * - What changed
     - The model and its tests, the cases ring and skew_sweep and their
       generator, the unit testbench of the deskew with two more bad
       inputs, the deskew probe, section 3.1 of the peebles_hist interface,
       the specification's section 16, the integration notes' section 16.
   * - Open
     - SRAM timing, power and IR drop on the typical-only model
       (estimates). Metal density unchecked. FRAME_COUNT is not driven to
       its end. The cycles that the left-out lanes' events reach were set
       against the RTL with the probe. The ring case at ss in timed
       simulation gives four setup violations at a core reset's assertion
       (run 61).

6 Release 3.0.2
===============

Release 3.0.2 tests two behaviours at their limits that release 3.0.1 left
open, on release 3.0's layout (peebles_hist specification, section 15).
RING_STATUS is read during a transfer, with the busy bit at 1, and after
it. Openings by a frame marker that waited behind a false marker of its own
lane place the other lanes' markers before, in the first and the last
cycle of its window and after it, at phases spread over core_clk at both
grades. The window of a waiting marker absorbs 13 lane cycles at 125 MHz
and 15 at 108 MHz at its worst phase, so the RTL is unchanged. Release
3.0.1's open item, which gave such a window one cycle less than others,
counted one cycle too few.

Built again from a clean checkout of commit 6c1d7f6 (run 58), the layout
equals run 48's, and it passed the whole sign-off at both grades with the
project's own checks and both release runs (run 59). It replaces release
2.0 in the chip unchanged, apart from IDENT (0xB0). SRAM timing, power and
IR drop rest on the macro's typical-only model and are estimates.

The runs and figures of the release are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.0.2
   * - Commit
     - Built from a clean checkout of commit 6c1d7f6 (run 58).
   * - Sign-off
     - ``make signoff``, run 58. SIGNOFF PASS at 125 MHz and at 108 MHz,
       29 passed each, with the project's own checks passing at both
       grades.
   * - Release runs
     - ``signoff run ... --release`` with each configuration, run 59.
       SIGNOFF PASS, 30 passed, record 20 of 20, mutants 29 of 30 and 20 of
       20 in control logic, at each grade.
   * - Hand-off views
     - Those of release 3.0.1 (run 55), since the layout is the same. The
       timed netlist simulation of the new skew_sweep case passes at ss and
       ff at 8.0 ns (run 57).
   * - Layout
     - Equal to run 48's, with the same final DEF (SHA-256 04a91524...) and
       the same GDS digest with the dates cleared (8e3916c6534e...).
   * - Busy bit
     - Read at 1 (0x06) in the first packet after a commit and at 0 (0x04)
       20 cycles later, in ring and marker_loss_ring_counters. Copies with
       the bit stuck at 0 or 1 fail both runs.
   * - Window of a waiting marker
     - 16 openings in ring (108 MHz) and 15 in skew_sweep (125 MHz). The
       window takes markers over the same 28 cycles as any window (unit
       testbench of the deskew). A copy that decides it one cycle early
       fails the unit testbench and both runs.
   * - Mutants and coverage
     - 29 of 30 and 20 of 20 in control logic at both grades. 100% lines
       and 98.6% branches at both grades (run 56).
   * - What changed
     - Cases and their generator, the model test of skew_sweep, the unit
       testbench of the deskew with a second bad input, sections 3.1 and
       8.2 of the peebles_hist interface, the specification's section 15,
       the integration notes' section 15, and a short README with this
       document.
   * - Open
     - SRAM timing, power and IR drop on the typical-only model
       (estimates). Metal density unchecked. FRAME_COUNT is not driven to
       its end. The ring and skew_sweep cases are built with no extra
       latency between lanes, and an event that met a misaligning decision
       in a first version of the ring openings was counted differently by
       the design and the model, with the cause not traced.

7 Release 3.0.1
===============

Release 3.0.1 verifies the 125 MHz grade on release 3.0's layout as fully
as the 108 MHz grade (peebles_hist specification, section 14). The RTL, the
constraints, the floorplan and the flow are those of release 3.0, and the
rebuilt layout equals run 48's. Its twelve cases at 8.0 ns now hold a
counterpart of every 108 MHz case, ring and saturation included, and every
8-bit status counter is read at 255 at both grades. The hand-off runs the
timed netlist simulation at both grades, and the gate report covers all 30
SRAM clock gates.

Built again from a clean checkout of commit d99eaea (run 53), the layout
equals run 48's, and it passed the whole sign-off at both grades with the
project's own checks and both release runs of the sign-off command
(run 54). It replaces release 2.0 in the chip unchanged, apart from IDENT
(0xB0). SRAM timing, power and IR drop rest on the macro's typical-only
model and are estimates.

The runs and figures of the release are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.0.1
   * - Commit
     - Built from a clean checkout of commit d99eaea (run 53). The figures
       that both configurations recorded with that run equal run 48's, so
       ``runs/signoff.csv`` is unchanged.
   * - Sign-off
     - ``make signoff``, run 53. SIGNOFF PASS at 125 MHz
       (``signoff/peebles_hist_125.toml``) and at 108 MHz
       (``signoff/peebles_hist.toml``), 29 passed each, with the project's
       own checks passing at both grades.
   * - Release runs
     - ``signoff run ... --release`` with each configuration, run 54.
       SIGNOFF PASS, 30 passed, record 20 of 20, mutants 29 of 30 and 20 of
       20 in control logic, at each grade (run record *Release 3.0.1, the
       125 MHz grade verified on release 3.0*).
   * - Hand-off views
     - ``make handoff``, run 55. Every view check passes (759 arcs a
       corner, no fault), and the timed netlist simulation passes at ss and
       ff at 8.0 ns and at 9.259 ns.
   * - Layout
     - Equal to run 48's, with the same final DEF (SHA-256), the same GDS
       digest with the dates cleared (8e3916c6534e...) and the same flow
       figures (``make gds_digest GDS_REFERENCE=...``).
   * - Cases at 8.0 ns
     - marker_loss_ring_counters (marker loss, the ring case and the
       counters part) and saturation_frame_limit (bin and word saturation,
       queue overflow of held rows, the frame-length windows) replace
       marker_loss, short_frame_limit and the extra ring bench. At 108 MHz
       the counters part follows marker_loss. Each merged case fails on a
       faulty copy of the RTL for every rule it was written for.
   * - Mutants and coverage
     - 29 of 30 and 20 of 20 in control logic at both grades (125 MHz
       release run of release 3.0: 27 of 30). 100% lines and 98.6% branches
       at both grades.
   * - Timed netlist simulation
     - 8.0 ns (skew, skew_sweep, lane_reset) and 9.259 ns (skew,
       lane_reset), each at ss and ff. Pass, deskew 12 lane cycles, Gray
       buses at most 0.61 / 1.42 ns spread / delay at ss.
   * - Clock gates
     - 20 port gates 14 to 20 um from their macro pins and 0.30 to 0.34 ns
       ahead. 10 capture gates up to 371 um from their registers and 0.64
       to 0.68 ns ahead. Worst clock-gating slack +2.58 ns setup at 125 MHz
       (ss) and +0.250 ns hold (ff, a capture gate).
   * - Gray bus of lane 0's write pointer
     - 0.528 ns of spread from one buf_1 that the timing repair after the
       clock tree put on bit 3. It is within the 1.5 ns bound, and the
       layout is kept.
   * - What changed
     - Cases and their generator. The reference model (a window opened by
       a marker that waited in its FIFO is decided a cycle earlier, as the
       RTL does, and both resets low clear the transfer register). Section
       3.1 of the peebles_hist interface. The hand-off's timed simulation at
       both grades. The 30-gate report with its test. The GDS digest.
   * - Open
     - SRAM timing, power and IR drop on the typical-only model
       (estimates). Metal density unchecked. The busy bit of RING_STATUS is
       never read at 1. FRAME_COUNT is not driven to its end. A window
       opened by a waiting marker absorbs 27 cycles of skew, one less than
       others, and no case puts a frame marker there.

The targets against the figures of release 3.0.1 at each grade, on release
3.0's layout (run 53, hand-off run 55), are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 13 22 22 28

   * - Target
     - Limit
     - 125 MHz
     - 108 MHz
     - Source
   * - Setup at ss 1.60 V 100 C, 5% OCV
     - slack at least 0
     - +0.491 ns func, +1.664 ns shift
     - +1.750 ns func, +1.664 ns shift
     - sign-off
   * - Hold at ss and ff
     - slack at least 0
     - +0.105 ns func and shift (ff)
     - +0.105 ns func and shift (ff)
     - sign-off
   * - Core clock skew / insertion, macro pins included
     - 0.6 / 4.5 ns
     - 0.38 / 3.77 ns ss, 0.19 / 1.40 ns ff
     - the same layout
     - report_clocks
   * - Lane clock skew / insertion
     - 0.5 / 3.5 ns
     - at most 0.13 / 1.99 ns ss
     - the same layout
     - report_clocks
   * - Gray buses, spread / delay
     - 1.5 / 6 ns
     - at most 0.53 / 1.41 ns ss
     - the same layout
     - report_gray_buses
   * - Gray buses in timed netlist simulation
     - 1.5 / 6 ns
     - at most 0.61 / 1.42 ns ss, 0.19 / 0.45 ns ff (8.0 ns)
     - at most 0.61 / 1.42 ns ss, 0.19 / 0.45 ns ff (9.259 ns)
     - timed_sim, hand-off
   * - Deskew
     - 12 lane cycles
     - 12, on RTL, both netlists and the timed netlist at ss and ff (skew
       and skew_sweep)
     - 12, on RTL, both netlists and the timed netlist at ss and ff
     - bench test=skew, gate-level runs, timed_sim
   * - Outline
     - at most 6,180,000 um2, 1.5:1
     - 3,043.82 x 2,029.12 um, 6,176,276 um2
     - the same
     - sign-off goal
   * - Utilization
     - 56%
     - 56% at the floorplan, 57.64% routed
     - the same layout
     - floorplan, check_floorplan
   * - Pins, macros, layers
     - as the specification
     - pass
     - pass
     - check_floorplan
   * - Static IR drop
     - 2.5% per rail
     - 0.30% (5 mW per SRAM)
     - 0.28%
     - sign-off
   * - Power on the sustained workload
     - goal of at most 110 mW at 125 MHz, 105 mW at 108 MHz
     - 104.5 mW
     - 101.5 mW
     - sign-off power, estimate
   * - Events per 1,000 core cycles
     - at least 994 at 125 MHz, 1,150 at 108 MHz
     - 998.8
     - 1,154.9
     - bench test=workload
   * - Events lost
     - 0
     - 0
     - 0
     - bench test=workload
   * - Event latency
     - at most 10 cycles
     - 7
     - 7
     - bench test=latency
   * - First output word
     - fixed, at most 1,200 cycles
     - 68 after the release, 109 to 111 from the pins
     - 68 after the release, 108 to 110 from the pins
     - bench, every run
   * - Cells
     - at most 82,000 (the specification's limit), about 85,000 estimated
       by the requirements
     - 40,924 after synthesis, 50,955 placed cells
     - the same
     - synthesis at ss, sign-off
   * - Decap cells
     - in the free rows
     - 198,344 cells, about 8.1 nF (estimate)
     - the same
     - ECO stage
   * - Spare cells
     - every standard-cell region
     - 52 groups, 572 cells
     - the same
     - ECO stage
   * - Queue and buffer overflow
     - DROPS counted, saturating at 255
     - Queue overflow of held rows, DROPS 12 per lane after two rows, then
       DROPS and MARKER_REJECTS 255 on every lane. Buffer overflow on every
       lane.
     - As in release 2.0, DROPS 51 to 52 per lane, then 255, and buffer
       overflow on every lane.
     - bench test=saturation, test=saturation_frame_limit,
       test=marker_loss, test=marker_loss_ring_counters
   * - Status counters
     - 8 bits, saturating at 255
     - CODE_ERRORS, MISALIGN, FRAME_ERRORS, DROPS and MARKER_REJECTS at 255
       on every lane
     - the same
     - bench test=marker_loss_ring_counters, test=saturation_frame_limit
       (125 MHz), test=marker_loss, test=saturation (108 MHz)
   * - Mutants caught / coverage
     - the specification's
     - 29 of 30, 20 of 20 control, 100% lines, 98.6% branches
     - the same
     - sign-off mutants and coverage

The design needs about half the cells of the requirements' estimate because
its matched filter came out at 15,000 cells against a planned 40,000
(peebles_hist specification, section 6.1). The outline is the one that 56%
gives for that area, and the limits hold it as the frozen outline.

8 Release 3.0
=============

Release 3.0 is built from commit 54422b0 (``make signoff`` there, run 48),
and this section describes it as it was released. It is a 125 MHz core
speed grade on the outline, pins and function of release 2.0, so that a
frame's scan ends in 8.2 us instead of 9.5 us. One layout, built at
8.0 ns, is signed off at both grades, by ``signoff/peebles_hist_125.toml``
at 125 MHz with the locked cases re-timed to 8.0 ns and by
``signoff/peebles_hist.toml`` at 108 MHz with the locked cases as they are.
It is the layout of run 48, built from a clean checkout of commit 54422b0.

Release 3.0 closes the core clock at 8.0 ns (peebles_hist specification,
section 13). The filter's adder tree takes one more pipeline register, the
range gate's borrow comes from a prefix in the same cycle, the bank update
adds with a parallel-prefix adder whose carry-out selects the saturated
value, and each SRAM's read data is registered beside its pins with the set
select in the next cycle. No access, output word or record moves by a
cycle, and the event latency stays 7 cycles. The marker window is 28 core
cycles at both grades. In the layout, each reset pin drives a trunk of
sized repeaters on met3 and met4, and the hold repair pads only the ends
that miss its margin.

The runs and figures of the release are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.0
   * - Commit
     - Built from a clean checkout of commit 54422b0 (run 48). The figures
       of both configurations are recorded in ``runs/signoff.csv`` with
       that run.
   * - Sign-off at 125 MHz
     - ``make signoff``, run 48. SIGNOFF PASS, 29 passed
       (``signoff/peebles_hist_125.toml``), with the project's own checks
       passing at 8.0 ns.
   * - Sign-off at 108 MHz
     - The same run. SIGNOFF PASS, 29 passed
       (``signoff/peebles_hist.toml``), with the project's own checks
       passing at 9.259 ns.
   * - Release runs
     - ``signoff run ... --release`` with each configuration, run 49.
       SIGNOFF PASS, 30 passed, record 20 of 20, at each grade (run record
       *Release 3.0, the 125 MHz speed grade*).
   * - Hand-off views
     - ``make handoff``, run 50. GDS, LEF, Liberty at ss, tt and ff (759
       arcs a corner, all within 10 ps or 0.25% of flat timing), netlist,
       SPEF at three corners, the functional SDC at 8.0 ns and at 9.259 ns
       and the shift SDC. Every view check passes, and the timed netlist
       simulation at 8.0 ns passes at ss and ff in the skew, skew_sweep and
       lane_reset cases with deskew 12 lane cycles.
   * - Setup and hold
     - func +0.491 ns at 125 MHz and +1.750 ns at 108 MHz, shift +1.664 ns
       (ss). Hold +0.105 ns (ff) at both.
   * - Worst paths by class at 8.0 ns
     - Bank update +0.672 ns, SRAM read data +1.946 ns (+1.537 ns with the
       macro scaled to ss), filter +0.496 ns, crossbar and steering
       +0.569 ns, output ports +1.269 ns. Every SRAM class keeps at least
       0.577 ns scaled.
   * - Power against release 2.0
     - 104.5 mW at 125 MHz and 101.5 mW at 108 MHz, against 101.6 mW.
       Macros 62.5 mW at both grades, clock network 15.9 and 14.4,
       sequential 20.2 and 18.8, combinational 5.9 and 5.9 mW.
   * - SRAM port duty at 8.0 ns
     - Bank ports 0.199 (write) and 0.173 (read), waveform ports 0.145.
       3.56 fully clocked ports of 20 (4.10 at 108 MHz).
   * - Reset paths
     - Every reset pin keeps at least 1.66 ns of its 6 ns bound in both
       modes (rst_core_n, shift), against 0.040 ns in release 2.0.
   * - Hold buffers
     - 857 (lane inputs 87, scan paths 360, output ports 20, core logic
       390), none from the ECO, against 2,874 in release 2.0.
   * - Clock gates
     - 30 at the SRAMs, 20 port gates, each 14 to 20 um from its macro pin
       and 0.30 to 0.34 ns ahead of it, and 10 gates of the read-data
       registers. Worst clock-gating slack of the port gates +2.58 ns setup
       at 125 MHz (ss) and +0.36 ns hold (ff). A capture gate has
       +0.250 ns hold (ff), first reported in release 3.0.1.
   * - What changed
     - RTL (28-cycle window, IDENT 0xB0, filter register, range gate
       prefix, prefix adder in the bank update, read data registered beside
       each SRAM). Reset trunks. Port buffers sized for hold. Hold repair of
       missed ends only. Constraints take the core period per
       configuration. Cases re-timed to 8.0 ns with two extra cases and a
       check of their stimulus.
   * - Open
     - SRAM timing, power and IR drop on the typical-only model
       (estimates). Metal density unchecked. At 125 MHz the release run
       counts the mutants without the ring case (27 of 30). Saturation runs
       at 108 MHz only. The gate report covers the 20 port gates, not the
       10 capture gates.

9 Release 2.0
=============

Release 2.0 is built from commit 9f1dd9e (``make signoff`` there, figures
of runs 33 to 41), and this section describes it as it was released.

Release 2.0 gates the clock of each SRAM port through its own clock gate,
enabled by the signal that drives the port's chip select, so that a port
draws its clock-pin energy only in the cycles that select it (peebles_hist
specification, section 12). It also carries release 1.1's events-lost bit
(record word 0 bit 39) in the RTL and reads 0xA0 in IDENT.

The runs and figures of the release are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 2.0
   * - Commit
     - Built from a clean checkout of commit 9f1dd9e (run 39). The figures
       are recorded in ``runs/signoff.csv`` with that run.
   * - Sign-off
     - ``make signoff``, run 39. SIGNOFF PASS, 29 passed, with the
       project's own checks passing.
   * - Release run
     - ``signoff run signoff/peebles_hist.toml --release``, run 40. SIGNOFF
       PASS, 30 passed, record 20 of 20 (run record *Release 2.0 with gated
       SRAM port clocks*).
   * - Hand-off views
     - ``make handoff``, run 41. Every view check passes, and the timed
       netlist simulation passes at ss and ff.
   * - Power
     - 101.6 mW against 147.6 mW in release 1.0. Macros 62.5 mW (clock
       pins 12.5, fixed 50), clock network 14.8, sequential 17.8,
       combinational 6.5.
   * - SRAM port duty
     - Bank ports 0.230 (write) and 0.199 (read), waveform ports 0.168.
       4.10 fully clocked ports of 20.
   * - Clock gates
     - 20, each 13 to 19 um from its macro pin and reached 0.34 to 0.37 ns
       ahead of it. Worst clock-gating slack +2.41 ns setup (ss) and
       +0.32 ns hold (ff).
   * - What changed
     - RTL (bit 39, IDENT, gated SRAM ports). The flow times, repairs and
       writes the hand-off SPEF and models on the sign-off extraction.
       Reset chains repaired to 5.4 ns. Slew repair after antenna repair
       and on extracted wires. Trunk nets held to their span.
   * - Open
     - SRAM timing, power and IR drop on the typical-only model
       (estimates). Metal density unchecked. The shift-mode reset bypass
       from rst_lane3_n has only 0.040 ns of setup slack.

The targets against the figures of release 2.0 at 108 MHz (run 39) are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 36 28

   * - Target
     - Limit
     - Release 2.0, 108 MHz
     - Source
   * - Setup at ss 1.60 V 100 C, 5% OCV
     - slack at least 0
     - +0.437 ns func, +0.040 ns shift
     - sign-off
   * - Hold at ss and ff
     - slack at least 0
     - +0.106 ns func and shift (ff)
     - sign-off
   * - Core clock skew / insertion, macro pins included
     - 0.6 / 4.5 ns
     - 0.36 / 4.14 ns ss, 0.13 / 1.53 ns ff
     - report_clocks
   * - Lane clock skew / insertion
     - 0.5 / 3.5 ns
     - at most 0.24 / 1.90 ns ss
     - report_clocks
   * - Gray buses, spread / delay
     - 1.5 / 6 ns
     - at most 0.16 / 1.02 ns ss
     - report_gray_buses
   * - Gray buses in timed netlist simulation
     - 1.5 / 6 ns
     - at most 0.20 / 0.99 ns ss, 0.09 / 0.34 ns ff
     - timed_sim, hand-off
   * - Deskew
     - 12 lane cycles
     - 12, on RTL, both netlists and the timed netlist at ss and ff, as in
       release 1.0
     - bench test=skew, gate-level runs, timed_sim
   * - Outline
     - at most 6,180,000 um2, 1.5:1
     - 3,043.82 x 2,029.12 um, 6,176,276 um2, as in release 1.0
     - sign-off goal
   * - Utilization
     - 56%
     - 56% at the floorplan, 57.41% routed
     - floorplan, check_floorplan
   * - Pins, macros, layers
     - as the specification
     - pass
     - check_floorplan
   * - Static IR drop
     - 2.5% per rail
     - 0.30% (5 mW per SRAM)
     - sign-off
   * - Power on the sustained workload
     - goal of at most 105 mW at 108 MHz
     - 101.6 mW
     - sign-off power, estimate
   * - Events per 1,000 core cycles
     - at least 1,150 at 108 MHz
     - 1,154.9
     - bench test=workload
   * - Events lost
     - 0
     - 0
     - bench test=workload
   * - Event latency
     - at most 10 cycles
     - 7
     - bench test=latency
   * - First output word
     - fixed, at most 1,200 cycles
     - 68 after the release, 104 to 106 from the pins, as in release 1.0
     - bench, every run
   * - Cells
     - at most 82,000 (the specification's limit), about 85,000 estimated
       by the requirements
     - 40,344 after synthesis, 53,126 placed logic cells
     - synthesis at ss, sign-off
   * - Decap cells
     - in the free rows
     - 199,051 cells, about 8.1 nF (estimate)
     - ECO stage
   * - Spare cells
     - every standard-cell region
     - 52 groups, 572 cells
     - ECO stage
   * - Queue and buffer overflow
     - DROPS counted, saturating at 255
     - DROPS 51 to 52 per lane, then 255, as in release 1.0, and buffer
       overflow on every lane
     - bench test=saturation, test=marker_loss
   * - Status counters
     - 8 bits, saturating at 255
     - DROPS and MARKER_REJECTS at 255, as in release 1.0
     - bench test=marker_loss, test=saturation
   * - Mutants caught / coverage
     - the specification's
     - 29 of 30, 20 of 20 control, 100% lines, 98.6% branches
     - sign-off mutants and coverage

10 Release 1.1
==============

Releases 1.0 and 1.1 are built from commit 2b0cbb4, whose locked bench
files equal those of the current release (``make signoff`` and
``make eco1_signoff`` there, figures of runs 23 to 32). This section and
section 9 describe them as they were released.

Release 1.1 adds the events-lost bit to the result record (word 0 bit 39,
peebles_hist interface, section 6.5) and reads 0x92 in IDENT. It is release
1.0's layout changed by the metal masks alone. A patch in eco/ changes a
copy of the RTL, the model and the bench, and a script on the released
routed database builds the change from 37 of the 572 spare cells and routes
again only the nets that it touches (peebles_hist specification, section
11). At its release commit, release 1.0's sources and scripts were
unchanged, and ``make signoff`` there still rebuilt it (run 28, SIGNOFF
PASS with the recorded figures). From release 2.0 on, eco/ and the ECO
targets are no longer on main.

The runs and figures of the release are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 1.1
   * - Commit
     - Built from a clean checkout of commit faed597 (run 30). Its figures
       are recorded in commit 2cb03d5.
   * - Sign-off
     - ``make eco1_signoff`` from a clean checkout, run 30. SIGNOFF PASS,
       with the project's own checks passing.
   * - Release run
     - ``signoff run signoff/peebles_hist_eco1.toml --release``, run 31.
       SIGNOFF PASS, 31 passed, record 20 of 20 (run record *Release 1.1 by
       a metal-only ECO*).
   * - Frozen layout
     - 0 cells added, removed, moved or resized. Base layers, placement,
       pins, outline and clock trees unchanged. 181 nets rerouted (84
       touched by the change).
   * - Setup at ss
     - +0.233 ns func (a path of the change), +0.384 ns shift
   * - Hold at ff
     - +0.135 ns func, +0.142 ns shift
   * - Spare cells used
     - 10 nor2_2, 5 nand2_2, 5 inv_2, 2 mux2_2, 13 buf_4, 2 sdfrtp_1. 535
       left.
   * - Hand-off
     - ``make eco1_handoff``, run 32. GDS, LEF, Liberty at ss, tt and ff
       (759 arcs a corner, worst 11.2 ps from flat timing), netlist, SPEF at
       three corners, both modes' SDC. Every view check passes, and the
       timed netlist simulation passes at ss and ff.
   * - Clocks and Gray buses
     - Core 4.09 / 0.53 ns insertion / skew at ss, 1.48 / 0.20 ns at ff.
       Lanes at most 2.04 / 0.18 ns at ss. Gray buses at most 1.17 ns
       delay and 0.28 ns spread at ss, read on the sign-off extraction
       (run 30).
   * - What changed
     - Record word 0 bit 39 and IDENT. Scan chain 8 has 1,169 flops. Setup
       (func +0.482 to +0.233 ns, shift +0.387 to +0.384 ns). The bench
       figures, power (147.6 mW), IR drop (0.43%), outline, pins and placed
       cells are those of release 1.0 (section 9). The patched RTL
       synthesizes to 40,261 cells, which the sign-off's size check reads.

The flow now times the ECO on parasitics extracted as the sign-off command
extracts them. The router's own extraction, which the release 1.0 flow
used, gives the median net about 20% more capacitance, which made the flow
read the filter path 0.165 ns worse than sign-off (run record *Flow timing
against the sign-off command*).

11 Release 1.0
==============

The runs and state of release 1.0 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - Layout
     - Run 23, from a clean checkout of commit 8d80b18, SIGNOFF PASS. The
       same layout from the release commit 17ed247 (run 27).
   * - Release run of the sign-off command
     - SIGNOFF PASS, 30 passed, 4 not applicable (run 26, and run 27 on the
       release commit, run record *Release 1.0*).
   * - Hand-off views
     - ``make handoff``, run 25. GDS, LEF, Liberty at ss, tt and ff,
       netlist, SPEF at three corners, both modes' SDC, Gray-bus and clock
       reports, scan chains, spare cells. All view checks pass.
   * - Closed
     - Every target of the table below. The verification gaps of the
       peebles_hist specification, section 9.1, that are marked closed.
   * - Open
     - SRAM timing, power and IR drop on the typical-only model
       (estimates). Metal density unchecked. The IR-drop share of block and
       chip to be agreed. The items of the peebles_hist integration notes,
       section 10.

The targets against the figures of release 1.0 at 108 MHz (run 23) are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 36 28

   * - Target
     - Limit
     - Release 1.0, 108 MHz
     - Source
   * - Setup at ss 1.60 V 100 C, 5% OCV
     - slack at least 0
     - +0.482 ns func, +0.387 ns shift
     - sign-off
   * - Hold at ss and ff
     - slack at least 0
     - +0.135 ns func, +0.142 ns shift (ff)
     - sign-off
   * - Core clock skew / insertion, macro pins included
     - 0.6 / 4.5 ns
     - 0.48 / 4.19 ns ss, 0.18 / 1.47 ns ff
     - report_clocks
   * - Lane clock skew / insertion
     - 0.5 / 3.5 ns
     - at most 0.18 / 2.08 ns ss
     - report_clocks
   * - Gray buses, spread / delay
     - 1.5 / 6 ns
     - at most 0.28 / 1.20 ns ss
     - report_gray_buses
   * - Gray buses in timed netlist simulation
     - 1.5 / 6 ns
     - at most 0.29 / 1.14 ns ss, 0.08 / 0.34 ns ff
     - timed_sim, hand-off
   * - Deskew
     - 12 lane cycles
     - 12, on RTL, both netlists and the timed netlist at ss and ff
     - bench test=skew, gate-level runs, timed_sim
   * - Outline
     - at most 6,180,000 um2, 1.5:1
     - 3,043.82 x 2,029.12 um, 6,176,276 um2
     - sign-off goal
   * - Utilization
     - 56%
     - 55.94% at the floorplan, 57.4% routed (without decap and fill)
     - floorplan, check_floorplan
   * - Pins, macros, layers
     - as the specification
     - pass
     - check_floorplan
   * - Static IR drop
     - 2.5% per rail
     - 0.43% (5 mW per SRAM)
     - sign-off
   * - Power on the sustained workload
     - none in release 1.0 (goal of at most 105 mW at 108 MHz from release
       2.0)
     - 147.6 mW (run 33)
     - sign-off power, estimate
   * - Events per 1,000 core cycles
     - at least 1,150 at 108 MHz
     - 1,154.9
     - bench test=workload
   * - Events lost
     - 0
     - 0
     - bench test=workload
   * - Event latency
     - at most 10 cycles
     - 7
     - bench test=latency
   * - First output word
     - fixed, at most 1,200 cycles
     - 68 after the release, 104 to 106 from the pins
     - bench, every run
   * - Cells
     - at most 82,000 (the specification's limit), about 85,000 estimated
       by the requirements
     - 40,608 after synthesis, 53,063 placed logic cells
     - synthesis at ss, sign-off
   * - Decap cells
     - in the free rows
     - 198,918 cells, about 8.1 nF (estimate)
     - ECO stage
   * - Spare cells
     - every standard-cell region
     - 52 groups, 572 cells
     - ECO stage
   * - Queue and buffer overflow
     - DROPS counted, saturating at 255
     - DROPS 51 to 52 per lane, then 255
     - bench test=saturation, test=marker_loss
   * - Status counters
     - 8 bits, saturating at 255
     - DROPS and MARKER_REJECTS at 255
     - bench test=saturation, test=marker_loss
   * - Mutants caught / coverage
     - the specification's
     - 29 of 30, 20 of 20 control, 100% lines, 98.6% branches
     - sign-off mutants and coverage

The peebles_hist integration notes give the chip team the outline, pins,
clocks, port budgets, power hookup, decap and spare cells, scan chains,
reset sequence and what was not checked.
