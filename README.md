# peebles-hist

peebles_hist is the dual-wavelength photon-timing histogrammer of an airborne
bathymetric SPAD lidar receiver, in sky130hd, with its core clock at 125 MHz
or 108 MHz. Four 8b/10b lanes of photon events enter on the west edge, are
counted into 1064 nm and 532 nm histograms held in eight 512x32 SRAMs and
ping-ponged per frame, and each closed frame is sent out on the east edge as
raw histograms followed by one result record with the water surface, the
seabed and the tracked depth. Two more SRAMs hold the filtered 532 nm
waveform for the seabed search.

![routed layout of release 3.0](runs/routed.png)

Release 3.0.1 is the current release. Release 3.0 is a 125 MHz core speed
grade on the outline, pins and function of release 2.0, so that a frame's
scan ends in 8.2 us instead of 9.5 us. One layout, built at 8.0 ns, is
signed off at both grades: by signoff/peebles_hist_125.toml at 125 MHz,
with the locked cases re-timed to 8.0 ns, and by signoff/peebles_hist.toml
at 108 MHz, with the locked cases as they are. It is the layout of run 48
in the table of runs under runs/, built from a clean checkout of commit
54422b0. Release 3.0.1 keeps that layout and verifies the 125 MHz grade as
fully as the 108 MHz grade. Built again from a clean checkout of commit
d99eaea (run 53), the layout equals run 48's, and it passed the whole
sign-off at both grades with the project's own checks and both release
runs of the sign-off command (run 54). It replaces release 2.0 in the chip
unchanged, apart from IDENT (0xB0). SRAM timing, power and IR drop rest on the macro's
typical-only model and are estimates. The following table gives each
target against its figure in release 1.0 (run 23) and release 2.0 (run 39),
both at 108 MHz, and in release 3.0.1 at each grade, on release 3.0's
layout (run 53, hand-off run 55).

| Target | Limit | Release 1.0, 108 MHz | Release 2.0, 108 MHz | Release 3.0.1, 125 MHz | Release 3.0.1, 108 MHz | Source |
|---|---|---|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +0.482 ns func, +0.387 ns shift | +0.437 ns func, +0.040 ns shift | +0.491 ns func, +1.664 ns shift | +1.750 ns func, +1.664 ns shift | sign-off |
| Hold at ss and ff | slack >= 0 | +0.135 ns func, +0.142 ns shift (ff) | +0.106 ns func and shift (ff) | +0.105 ns func and shift (ff) | the same | sign-off |
| Core clock skew / insertion, macro pins included | 0.6 / 4.5 ns | 0.48 / 4.19 ns ss, 0.18 / 1.47 ns ff | 0.36 / 4.14 ns ss, 0.13 / 1.53 ns ff | 0.38 / 3.77 ns ss, 0.19 / 1.40 ns ff | the same layout | report_clocks |
| Lane clock skew / insertion | 0.5 / 3.5 ns | at most 0.18 / 2.08 ns ss | at most 0.24 / 1.90 ns ss | at most 0.13 / 1.99 ns ss | the same layout | report_clocks |
| Gray buses, spread / delay | 1.5 / 6 ns | at most 0.28 / 1.20 ns ss | at most 0.16 / 1.02 ns ss | at most 0.53 / 1.41 ns ss | the same layout | report_gray_buses |
| Gray buses in timed netlist simulation | 1.5 / 6 ns | at most 0.29 / 1.14 ns ss, 0.08 / 0.34 ns ff | at most 0.20 / 0.99 ns ss, 0.09 / 0.34 ns ff | at most 0.61 / 1.42 ns ss, 0.19 / 0.45 ns ff (8.0 ns) | at most 0.61 / 1.42 ns ss, 0.19 / 0.45 ns ff (9.259 ns) | timed_sim, hand-off |
| Deskew | 12 lane cycles | 12, on RTL, both netlists and the timed netlist at ss and ff | 12, the same | 12, on RTL, both netlists and the timed netlist at ss and ff (skew and skew_sweep) | 12, on RTL, both netlists and the timed netlist at ss and ff | bench test=skew, gate-level runs, timed_sim |
| Outline | at most 6,180,000 um2, 1.5:1 | 3,043.82 x 2,029.12 um, 6,176,276 um2 | the same | the same | the same | sign-off goal |
| Utilization | 56% | 55.94% at the floorplan, 57.4% routed (without decap and fill) | 56% at the floorplan, 57.41% routed | 56% at the floorplan, 57.64% routed | the same layout | floorplan; check_floorplan |
| Pins, macros, layers | as the specification | pass | pass | pass | pass | check_floorplan |
| Static IR drop | 2.5% per rail | 0.43% (5 mW per SRAM) | 0.30% (5 mW per SRAM) | 0.30% (5 mW per SRAM) | 0.28% | sign-off |
| Power on the sustained workload (goals of 2.0 and 3.0) | at most 105 mW at 108 MHz, 110 mW at 125 MHz | 147.6 mW (run 33) | 101.6 mW | 104.5 mW | 101.5 mW | sign-off power, estimate |
| Events per 1,000 core cycles | at least 1,150 at 108 MHz, 994 at 125 MHz | 1,154.9 | 1,154.9 | 998.8 | 1,154.9 | bench test=workload |
| Events lost | 0 | 0 | 0 | 0 | 0 | bench test=workload |
| Event latency | at most 10 cycles | 7 | 7 | 7 | 7 | bench test=latency |
| First output word | fixed, at most 1,200 cycles | 68 after the release, 104 to 106 from the pins | the same | 68 after the release, 109 to 111 from the pins | 68 after the release, 108 to 110 from the pins | bench, every run |
| Cells | about 85,000 estimated by the requirements; 82,000 in the sign-off limits | 40,608 after synthesis; 53,063 placed logic cells | 40,344 after synthesis; 53,126 placed logic cells | 40,924 after synthesis; 50,955 placed cells | the same | synthesis at ss; sign-off |
| Decap cells | in the free rows | 198,918 cells, about 8.1 nF (estimate) | 199,051 cells, about 8.1 nF (estimate) | 198,344 cells, about 8.1 nF (estimate) | the same | ECO stage |
| Spare cells | every standard-cell region | 52 groups, 572 cells | 52 groups, 572 cells | 52 groups, 572 cells | the same | ECO stage |
| Queue and buffer overflow | DROPS counted, saturating at 255 | DROPS 51 to 52 per lane, then 255 | the same, and buffer overflow on every lane | queue overflow of held rows, DROPS 12 per lane after two rows, then DROPS and MARKER_REJECTS 255 on every lane; buffer overflow on every lane | the same as release 2.0 | bench test=saturation, test=saturation_frame_limit, test=marker_loss, test=marker_loss_ring_counters |
| Status counters | 8 bits, saturating at 255 | DROPS and MARKER_REJECTS at 255 | the same | CODE_ERRORS, MISALIGN, FRAME_ERRORS, DROPS and MARKER_REJECTS at 255 on every lane | the same | bench test=marker_loss_ring_counters, test=saturation_frame_limit (125 MHz), test=marker_loss, test=saturation (108 MHz) |
| Mutants caught / coverage | as the sign-off limits | 29 of 30, 20 of 20 control; 100% lines, 98.6% branches | 29 of 30, 20 of 20 control; 100% lines, 98.6% branches | 29 of 30, 20 of 20 control; 100% lines, 98.6% branches | the same | sign-off mutants and coverage |

The design needs about half the cells of the requirements' estimate because
its matched filter came out at 15,000 cells against a planned 40,000
(specification, section 6.1). The outline is the one that 56% gives for that
area, and the limits hold it as the frozen outline.

## Release 3.0.1

Release 3.0.1 verifies the 125 MHz grade on release 3.0's layout as fully
as the 108 MHz grade (specification, section 14). The RTL, the constraints,
the floorplan and the flow are those of release 3.0, and the rebuilt layout
equals run 48's. Its twelve cases at 8.0 ns now hold a counterpart of every
108 MHz case, ring and saturation included, and every 8-bit status counter
is read at 255 at both grades. The hand-off runs the timed netlist
simulation at both grades, and the gate report covers all 30 SRAM clock
gates.

| Item | Release 3.0.1 |
|---|---|
| Commit | built from a clean checkout of commit d99eaea (run 53); the figures that both configurations recorded with that run equal run 48's, so runs/signoff.csv is unchanged |
| Sign-off | `make signoff`, run 53: SIGNOFF PASS at 125 MHz (signoff/peebles_hist_125.toml) and at 108 MHz (signoff/peebles_hist.toml), 29 passed each, with the project's own checks passing at both grades |
| Release runs | `signoff run ... --release` with each configuration, run 54: SIGNOFF PASS, 30 passed, record 20 of 20, mutants 29 of 30 and 20 of 20 in control logic, at each grade (runs/release_3_0_1.rst) |
| Hand-off views | `make handoff`, run 55: every view check passes (759 arcs a corner, no fault), and the timed netlist simulation passes at ss and ff at 8.0 ns and at 9.259 ns |
| Layout | equal to run 48's: the same final DEF (SHA-256), GDS digest with the dates cleared 8e3916c6534e..., and flow figures (`make gds_digest GDS_REFERENCE=...`) |
| Cases at 8.0 ns | marker_loss_ring_counters (marker loss, the ring case, the counters part) and saturation_frame_limit (bin and word saturation, queue overflow of held rows, the frame-length windows) replace marker_loss, short_frame_limit and the extra ring bench; at 108 MHz the counters part follows marker_loss; each merged case fails on a faulty copy of the RTL for every rule it was written for |
| Mutants and coverage | 29 of 30 and 20 of 20 in control logic at both grades (125 MHz release run: 27 of 30 in release 3.0); 100% lines and 98.6% branches at both grades |
| Timed netlist simulation | 8.0 ns (skew, skew_sweep, lane_reset) and 9.259 ns (skew, lane_reset), each at ss and ff: pass, deskew 12 lane cycles, Gray buses at most 0.61 / 1.42 ns spread / delay at ss |
| Clock gates | 20 port gates 14 to 20 um from their macro pins and 0.30 to 0.34 ns ahead; 10 capture gates up to 371 um from their registers and 0.64 to 0.68 ns ahead; worst clock-gating slack +2.58 ns setup at 125 MHz (ss), +0.250 ns hold (ff, a capture gate) |
| Gray bus of lane 0's write pointer | 0.528 ns of spread from one buf_1 that the timing repair after the clock tree put on bit 3; within the 1.5 ns bound, layout kept |
| What changed | cases and their generator, the reference model (a window opened by a marker that waited in its FIFO is decided a cycle earlier, as the RTL does; both resets low clear the transfer register), interface section 3.1, the hand-off's timed simulation at both grades, the 30-gate report with its test, the GDS digest |
| Open | SRAM timing, power and IR drop on the typical-only model (estimates); metal density unchecked; the busy bit of RING_STATUS is never read at 1; FRAME_COUNT is not driven to its end; a window opened by a waiting marker absorbs 27 cycles of skew, one less than others, and no case puts a frame marker there |

Release 3.0 is built from commit 54422b0 (`make signoff` there, run 48),
and its section below describes it as it was released.

## Release 3.0

Release 3.0 closes the core clock at 8.0 ns (specification, section 13).
The filter's adder tree takes one more pipeline register, the range gate's
borrow comes from a prefix in the same cycle, the bank update adds with a
parallel-prefix adder whose carry-out selects the saturated value, and each
SRAM's read data is registered beside its pins with the set select in the
next cycle. No access, output word or record moves by a cycle, and the
event latency stays 7 cycles. The marker window is 28 core cycles at both
grades. In the layout, each reset pin drives a trunk of sized repeaters on
met3 and met4, and the hold repair pads only the ends that miss its margin.

| Item | Release 3.0 |
|---|---|
| Commit | built from a clean checkout of commit 54422b0 (run 48); figures of both configurations recorded in runs/signoff.csv with that run |
| Sign-off at 125 MHz | `make signoff`, run 48: SIGNOFF PASS, 29 passed (signoff/peebles_hist_125.toml), with the project's own checks passing at 8.0 ns |
| Sign-off at 108 MHz | the same run: SIGNOFF PASS, 29 passed (signoff/peebles_hist.toml), with the project's own checks passing at 9.259 ns |
| Release runs | `signoff run ... --release` with each configuration, run 49: SIGNOFF PASS, 30 passed, record 20 of 20, at each grade (runs/release_3_0.rst) |
| Hand-off views | `make handoff`, run 50: GDS, LEF, Liberty at ss, tt and ff (759 arcs a corner, all within 10 ps or 0.25% of flat timing), netlist, SPEF at three corners, the functional SDC at 8.0 ns and at 9.259 ns and the shift SDC; every view check passes, and the timed netlist simulation at 8.0 ns passes at ss and ff in the skew, skew_sweep and lane_reset cases with deskew 12 lane cycles |
| Setup and hold | func +0.491 ns at 125 MHz and +1.750 ns at 108 MHz, shift +1.664 ns (ss); hold +0.105 ns (ff) at both |
| Worst paths by class at 8.0 ns | bank update +0.672 ns, SRAM read data +1.946 ns (+1.537 ns with the macro scaled to ss), filter +0.496 ns, crossbar and steering +0.569 ns, output ports +1.269 ns; every SRAM class keeps at least 0.577 ns scaled |
| Power against release 2.0 | 104.5 mW at 125 MHz and 101.5 mW at 108 MHz, against 101.6 mW: macros 62.5 mW at both grades, clock network 15.9 and 14.4, sequential 20.2 and 18.8, combinational 5.9 and 5.9 mW |
| SRAM port duty at 8.0 ns | bank ports 0.199 (write) and 0.173 (read), waveform ports 0.145; 3.56 fully clocked ports of 20 (4.10 at 108 MHz) |
| Reset paths | every reset pin keeps at least 1.66 ns of its 6 ns bound in both modes (rst_core_n, shift), against 0.040 ns in release 2.0 |
| Hold buffers | 857 (lane inputs 87, scan paths 360, output ports 20, core logic 390), none from the ECO, against 2,874 in release 2.0 |
| Clock gates | 30 at the SRAMs: 20 port gates, each 14 to 20 um from its macro pin and 0.30 to 0.34 ns ahead of it, and 10 gates of the read-data registers; worst clock-gating slack of the port gates +2.58 ns setup at 125 MHz (ss), +0.36 ns hold (ff); a capture gate has +0.250 ns hold (ff), first reported in release 3.0.1 |
| What changed | RTL (28-cycle window, IDENT 0xB0, filter register, range gate prefix, prefix adder in the bank update, read data registered beside each SRAM); reset trunks; port buffers sized for hold; hold repair of missed ends only; constraints take the core period per configuration; cases re-timed to 8.0 ns with two extra cases and a check of their stimulus |
| Open | SRAM timing, power and IR drop on the typical-only model (estimates); metal density unchecked; at 125 MHz the release run counts the mutants without the ring case (27 of 30); saturation runs at 108 MHz only; the gate report covers the 20 port gates, not the 10 capture gates |

Release 2.0 is built from commit 9f1dd9e (`make signoff` there, figures of
runs 33 to 41), and its section below describes it as it was released.

## Release 2.0

Release 2.0 gates the clock of each SRAM port through its own clock gate,
enabled by the signal that drives the port's chip select, so that a port
draws its clock-pin energy only in the cycles that select it
(specification, section 12). It also carries release 1.1's events-lost bit
(record word 0 bit 39) in the RTL and reads 0xA0 in IDENT.

| Item | Release 2.0 |
|---|---|
| Commit | built from a clean checkout of commit 9f1dd9e (run 39); figures recorded in runs/signoff.csv with that run |
| Sign-off | `make signoff`, run 39: SIGNOFF PASS, 29 passed, with the project's own checks passing |
| Release run | `signoff run signoff/peebles_hist.toml --release`, run 40: SIGNOFF PASS, 30 passed, record 20 of 20 (runs/release_2_0.rst) |
| Hand-off views | `make handoff`, run 41: every view check passes, timed netlist simulation passes at ss and ff |
| Power | 101.6 mW against 147.6 mW in release 1.0: macros 62.5 mW (clock pins 12.5, fixed 50), clock network 14.8, sequential 17.8, combinational 6.5 |
| SRAM port duty | bank ports 0.230 (write) and 0.199 (read), waveform ports 0.168; 4.10 fully clocked ports of 20 |
| Clock gates | 20, each 13 to 19 um from its macro pin and reached 0.34 to 0.37 ns ahead of it; worst clock-gating slack +2.41 ns setup (ss), +0.32 ns hold (ff) |
| What changed | RTL (bit 39, IDENT, gated SRAM ports); flow times, repairs and writes the hand-off SPEF and models on the sign-off extraction; reset chains repaired to 5.4 ns; slew repair after antenna repair and on extracted wires; trunk nets held to their span |
| Open | SRAM timing, power and IR drop on the typical-only model (estimates); metal density unchecked; the shift-mode reset bypass from rst_lane3_n has only 0.040 ns of setup slack |

Releases 1.0 and 1.1 are built from commit 2b0cbb4, whose files equal the
locked bench files of this release (`make signoff` and `make eco1_signoff`
there, figures of runs 23 to 32). Their sections below describe them as
they were released.

## Release 1.0

| Item | State |
|---|---|
| Layout | run 23, from a clean checkout of commit 8d80b18, SIGNOFF PASS; the same layout from the release commit 17ed247 (run 27) |
| Release run of the sign-off command | SIGNOFF PASS, 30 passed, 4 not applicable (run 26, and run 27 on the release commit; runs/release_1_0.rst) |
| Hand-off views | `make handoff`, run 25: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF at three corners, both modes' SDC, Gray-bus and clock reports, scan chains, spare cells; all view checks pass |
| Closed | every target of the table above; the verification gaps of the specification's section 9.1 that are marked closed |
| Open | SRAM timing, power and IR drop on the typical-only model (estimates); metal density unchecked; the IR-drop share of block and chip to be agreed; the items of the integration notes' section 10 |

The integration notes (doc/integration.rst) give the chip team the outline,
pins, clocks, port budgets, power hookup, decap and spare cells, scan chains,
reset sequence and what was not checked.

## Release 1.1

Release 1.1 adds the events-lost bit to the result record (word 0 bit 39,
interface document section 6.5) and reads 0x92 in IDENT. It is release 1.0's
layout changed by the metal masks alone: a patch in eco/ changes a copy of
the RTL, the model and the bench, and a script on the released routed
database builds the change from 37 of the 572 spare cells and routes again
only the nets that it touches (specification, section 11). At its release
commit, release 1.0's sources and scripts were unchanged, and `make signoff`
there still rebuilt it (run 28, SIGNOFF PASS with the recorded figures).
From release 2.0 on, eco/ and the ECO targets are no longer on main.

| Item | Release 1.1 |
|---|---|
| Commit | built from a clean checkout of commit faed597 (run 30); its figures recorded in commit 2cb03d5 |
| Sign-off | `make eco1_signoff` from a clean checkout, run 30: SIGNOFF PASS, with the project's own checks passing |
| Release run | `signoff run signoff/peebles_hist_eco1.toml --release`, run 31: SIGNOFF PASS, 31 passed, record 20 of 20 (runs/eco1_release_1_1.rst) |
| Frozen layout | 0 cells added, removed, moved or resized; base layers, placement, pins, outline and clock trees unchanged; 181 nets rerouted (84 touched by the change) |
| Setup at ss | +0.233 ns func (a path of the change), +0.384 ns shift |
| Hold at ff | +0.135 ns func, +0.142 ns shift |
| Spare cells used | 10 nor2_2, 5 nand2_2, 5 inv_2, 2 mux2_2, 13 buf_4, 2 sdfrtp_1; 535 left |
| Hand-off | `make eco1_handoff`, run 32: GDS, LEF, Liberty at ss, tt and ff (759 arcs a corner, worst 11.2 ps from flat timing), netlist, SPEF at three corners, both modes' SDC; every view check passes, and the timed netlist simulation passes at ss and ff |
| Clocks and Gray buses | core 4.09 / 0.53 ns insertion / skew at ss, 1.48 / 0.20 ns at ff; lanes at most 2.04 / 0.18 ns at ss; Gray buses at most 1.17 ns delay and 0.28 ns spread at ss, read on the sign-off extraction (run 30) |
| What changed | record word 0 bit 39 and IDENT; scan chain 8 has 1,169 flops; setup (func +0.482 to +0.233 ns, shift +0.387 to +0.384 ns); the bench figures, power (147.6 mW), IR drop (0.43%), outline, pins and placed cells of the table above are those of release 1.0; the patched RTL synthesizes to 40,261 cells, which the sign-off's size check reads |

The flow now times the ECO on parasitics extracted as the sign-off command
extracts them. The router's own extraction, which the release 1.0 flow
used, gives the median net about 20% more capacitance, which made the flow
read the filter path 0.165 ns worse than sign-off
(runs/flow_signoff_timing.rst).

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface (ports, protocols, registers), design review, model checking, integration notes |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level self-checking testbench and the SRAM simulation model |
| model/ | Python reference model and its checks |
| tests/ | case generator, generated cases (tests/cases at 108 MHz, tests/cases_125 at 8.0 ns), own checks and their bad inputs |
| formal/ | Murphi models of the update pipeline and the frame protocol |
| constraints/ | timing constraints of the functional and scan shift modes |
| flow/ | layout stages (Tcl in OpenROAD commands, Python for floorplan, pins and scan) |
| tools/ | tool command lines, synthesis script and tool versions (see tools/) |
| signoff/ | sign-off configurations of both grades and their shared part, locked limits and the list of open items |
| runs/ | table of runs, run records, layout pictures and recorded figures |

## Building and testing

The flow needs the tools named in the notes under tools/, the sky130A PDK at
$PDK_ROOT, the sky130hd platform of OpenROAD-flow-scripts at $FLOW_HOME,
OpenROAD, Verilator, Yosys, KLayout, Python 3 with pytest, rumur for the
Murphi models, and the machine's sign-off command `signoff`, which is the
project's sign-off. Only a SIGNOFF PASS from it counts as signed off.

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, the check that the re-timed cases keep the locked stimulus (and its self-test), sign-off of the function at 108 MHz (lock, design, bench, coverage, mutants) and at 125 MHz (lock, design, bench), the flow at full size through routing with its gate, early sign-off of both configurations, equivalence of the final netlist, floorplan check, the own checks on bad inputs (the gate report and the GDS digest among them), and the unit benches of the deskew and of the events-lost bit with their faulty copies |
| `make bench` | the twelve testbench runs at 108 MHz |
| `make endpoints` | the core endpoints of the placed design under 0.4 ns of slack at 8.0 ns and under 1.66 ns at 108 MHz, by class |
| `make gds` | synthesis, floorplan, placement with spare cells, clock trees, routing, clock and hold ECO with decap fill, and GDS |
| `make signoff` | the flow once, the whole sign-off with both configurations (125 MHz, then 108 MHz), and the own checks at each grade (clock trees with the SRAM port gates, Gray buses, four-state reset, scan shift, floorplan, worst paths by class with the scaled-SRAM estimate) and reports (SRAM port duty, the 30 SRAM clock gates with their slack); `GRADE=125` or `GRADE=108` picks the grade of a single check |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, the SDC of the functional mode at each grade and of the shift mode, the Gray-bus, clock and spare-cell reports, with their checks and the timed netlist simulation at 8.0 ns and 9.259 ns |
| `make gds_digest` | the GDS's SHA-256 with the dates of its records cleared, compared with GDS_REFERENCE (a GDS file or a digest) when given |
| `make pictures` | the placed, congestion, routed and clock-gate pictures under runs/ |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs pytest and calls `make ci`.
