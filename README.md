# peebles-hist

peebles_hist is the dual-wavelength photon-timing histogrammer of an airborne
bathymetric SPAD lidar receiver, in sky130hd, with its core clock at 125 MHz
or 108 MHz. Four 8b/10b lanes of photon events enter on the west edge, are
counted into 1064 nm and 532 nm histograms held in eight 512x32 SRAMs and
ping-ponged per frame, and each closed frame is sent out on the east edge as
raw histograms followed by one result record with the water surface, the
seabed and the tracked depth. Two more SRAMs hold the filtered 532 nm
waveform for the seabed search.

![routed layout of release 3.0, kept in releases 3.0.1 to 3.0.5](runs/routed.png)

## Targets and results

Release 3.0.5 is the current release. One layout, built at 8.0 ns, serves both
grades, and at 125 MHz a frame's scan ends in 8.2 us instead of 9.5 us. The
following table gives each target against the release's figures and the run
that gave them (runs/README.rst). Run 73 rebuilt release 3.0's layout (run 48,
commit 54422b0) with the same DEF and GDS digest, and the release replaces
release 2.0 in the chip unchanged, apart from IDENT (0xB0). SRAM timing,
power and IR drop are estimates.

| Target | Limit | 125 MHz | 108 MHz | Run/Source |
|---|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV | slack at least 0 | +0.491 ns func, +1.664 ns shift | +1.750 ns func, +1.664 ns shift | run 73, sign-off |
| Hold at ss and ff | slack at least 0 | +0.105 ns func and shift (ff) | +0.105 ns func and shift (ff) | run 73, sign-off |
| Core clock skew / insertion, macro pins included | 0.6 / 4.5 ns | 0.38 / 3.77 ns ss, 0.19 / 1.40 ns ff | the same | run 73, report_clocks |
| Lane clock skew / insertion | 0.5 / 3.5 ns | at most 0.13 / 1.99 ns ss | the same | run 73, report_clocks |
| Gray buses, spread / delay | 1.5 / 6 ns | at most 0.53 / 1.41 ns ss | at most 0.53 / 1.41 ns ss | run 73, report_gray_buses |
| Gray buses in timed netlist simulation | 1.5 / 6 ns | at most 0.61 / 1.42 ns ss, 0.19 / 0.45 ns ff | at most 0.61 / 1.42 ns ss, 0.19 / 0.45 ns ff | run 71, timed_sim of every timed case at both grades, marker_loss_ring_counters (8.0 ns) and ring (9.259 ns) |
| Deskew | 12 lane cycles | 12 on RTL, both netlists and the timed netlist at ss and ff; a waiting marker's window 13 at its worst phase | 12 on RTL, both netlists and the timed netlist at ss and ff; a waiting marker's window 15 at its worst phase | run 73, test=skew, test=skew_sweep, test=ring and gate-level runs; run 71, timed_sim |
| Outline | at most 6,180,000 um2, 1.5:1 | 3,043.82 x 2,029.12 um, 6,176,276 um2 | the same | run 73, sign-off goal |
| Utilization | 56% | 56% at the floorplan, 57.64% routed | the same | run 73, check_floorplan |
| Pins, macros, layers | the specification's | pass | pass | run 73, check_floorplan |
| Static IR drop | 2.5% per rail | 0.30% (5 mW per SRAM) | 0.28% | run 73, sign-off |
| Power, sustained workload (goal) | at most 110 mW at 125 MHz, 105 mW at 108 MHz | 104.5 mW | 101.5 mW | run 73, sign-off power |
| Events per 1,000 core cycles | at least 994 at 125 MHz, 1,150 at 108 MHz | 998.8 | 1,154.9 | run 73, test=workload |
| Events lost | 0 | 0 | 0 | run 73, test=workload |
| Event latency | at most 10 cycles | 7 | 7 | run 73, test=latency |
| First output word | fixed, at most 1,200 cycles | 68 after the release, 109 to 111 from the pins, 68 after the release in every frame of the timed netlist at ss and ff | 68 after the release, 108 to 110 from the pins | run 73, every bench run; run 71, frame probe |
| Cells | at most 82,000 (about 85,000 estimated) | 40,924 after synthesis, 50,955 placed | the same | run 73, synthesis and sign-off |
| Decap cells | in the free rows | 198,344, about 8.1 nF (estimate) | the same | run 73, ECO stage |
| Spare cells | every standard-cell region | 52 groups, 572 cells | the same | run 73, ECO stage |
| Queue and buffer overflow | DROPS counted, saturating at 255 | held rows overflow the queues, DROPS 12 per lane after two rows, then DROPS and MARKER_REJECTS 255 on every lane, buffer overflow on every lane | DROPS 51 to 52 per lane, then 255, buffer overflow on every lane | run 73, test=saturation_frame_limit and test=marker_loss_ring_counters (125 MHz), test=saturation and test=marker_loss (108 MHz) |
| Status counters | 8 bits, saturating at 255 | CODE_ERRORS, MISALIGN, FRAME_ERRORS, DROPS and MARKER_REJECTS at 255 on every lane; after the lane reset sweep FRAME_ERRORS 68, MISALIGN 29, MARKER_REJECTS 11 within the model's bounds | the same; after the sweep 65, 25 and 15 | run 73, the same tests and test=lane_reset (125 MHz), test=ring (108 MHz) |
| RING_STATUS busy bit | 1 during a transfer, 0 after it | read at 1 in the first packet after a commit, at 0 after 20 cycles | the same | run 73, test=marker_loss_ring_counters (125 MHz), test=ring (108 MHz) |
| Events of a lane left out at a decision | the interface's section 3.1 | counted up to the one reaching its head 2 cycles before the decision, later ones dropped, at both kinds of window, from an empty FIFO and queued; bins of the last few checked as bounds | the same | runs 60, 65 and 69, bench-deskew and bench-probe; run 73, test=skew_sweep (125 MHz), test=ring (108 MHz) |
| Each reset alone in mid-traffic | the specification's reset behaviour | every case passes in four states with the registers that a reset can disturb unknown after its first two edges, and a bad copy for each kind of injection fails; core_reset and the ring scenario pass in timed simulation at ss and ff, with violations only at flops that the four-state runs disturb, inside their reset's window | the same, with core_reset and ring in timed simulation | run 72, bench-unknown; run 71, timed_sim |
| Mutants caught, coverage | the specification's | 29 of 30, 20 of 20 control, 100% lines, 98.6% branches | the same | runs 73 and 74 |

## Status and commit

Release 3.0.5, built from a clean checkout of commit 912463d, is signed off
at both grades. `make signoff` gave SIGNOFF PASS, 29 passed, at 125 MHz
(signoff/peebles_hist_125.toml) and at 108 MHz (signoff/peebles_hist.toml)
with the own checks passing (run 73). Both release runs gave SIGNOFF PASS,
30 passed, record 20 of 20 (run 74). Later commits change only the reset
window rule's comparison, the four-state runs' bad copies and the
documents, which `make signoff` does not read. The layout is release 3.0's,
so the hand-off views of run 55 stand. signoff/pending lists no miss.
These items stay open:

- SRAM timing, power and IR drop rest on the typical-only model (estimates), metal density is not checked, and the IR-drop share of block and chip needs the chip's agreement ([integration notes](doc/integration.rst), sections 4.2 and 10).
- FRAME_COUNT is not driven to its end. A mutant that reloads the ring's status copy survives, because no test at the pins can see it. Old-set and new-set events for one word in one cycle at a swap cannot be forced from the pins, and only the Murphi model, cut down as the [specification](doc/specification.rst) says in section 9.1, covers them.
- The counters after the lane reset sweep are checked against bounds 22 and 26 wide, which a model test, not the testbench, ties together. The bound of 34 on lane 1's DROPS lies two below the 36 read.
- The ring and skew_sweep cases are built with no extra latency between lanes, and the cycles that their left-out lanes' events reach at a decision were set against the RTL with the deskew probe (`make bench-probe`), which alone shows if they move. skew_sweep no longer gives the deskew figure, which comes from the skew case.
- The timed simulation's synchronizer first stages sample at their clock pins, 0.32 to 0.76 ns after the cell's window at ss, so at some phases a pointer change can cross a cycle earlier there than in the part (specification, section 18.2). The four-state runs with unknowns at resets miss an unknown read only through an if or a case condition, and the register query for them runs on Yosys, since the synthesis tool names no member of a packed struct ([tools](tools/README.rst), section 4.1).

## Building, testing and sign-off

The tools for synthesis, place and route, simulation and equivalence, their
versions and steps are described in [tools/](tools/README.rst). The flow also
needs the sky130A PDK at $PDK_ROOT, the sky130hd platform of
OpenROAD-flow-scripts at $FLOW_HOME, Python 3 with pytest, rumur and the
`signoff` command, the project's sign-off. Only its SIGNOFF PASS counts.

| Command | Does |
|---|---|
| `make signoff` | the flow once, the whole sign-off with both configurations (125 MHz, then 108 MHz), and the own checks at each grade (clock trees with the SRAM port gates, Gray buses, four-state reset, scan shift, floorplan, worst paths by class with the scaled-SRAM estimate) with the SRAM port duty and 30-gate reports. `GRADE=125` or `GRADE=108` picks the grade of a single check |
| `make bench`, `make bench-NAME` | the twelve testbench runs at 108 MHz, or one case (for example `make bench-skew`) |
| `make bench-deskew`, `make bench-probe` | the unit testbench of the deskew, and the testbench with a probe on the deskew on ring and skew_sweep, printing the cycles its markers and events reach (the probe runs outside CI) |
| `make bench-unknown`, `make bench-unknown-bad`, `make bench-counters-bad` | the testbench in four states with the registers that each reset can disturb set unknown after its first two edges, on every case with a reset after power-up at both grades, with a faulty copy for each kind of injection, and the status counters' faulty copies against the counters read after the lane reset sweep |
| `make gds` | synthesis, floorplan, placement with spare cells, clock trees, routing, clock and hold ECO with decap fill, and GDS |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, the functional SDC at each grade and the shift SDC, the Gray-bus, clock and spare-cell reports, with their checks and the timed netlist simulation at 8.0 ns and 9.259 ns |
| `make endpoints`, `make gds_digest` | core endpoints of the placed design under 0.4 ns of slack at 8.0 ns and under 1.66 ns at 108 MHz, by class, and the GDS's SHA-256 with record dates cleared, compared with GDS_REFERENCE (a GDS file or a digest) when given |
| `make pictures`, `make model` | the placed, congestion, routed and clock-gate pictures under runs/, and the Murphi models (outside CI) |

CI runs `.ci/run`, which installs pytest and calls `make ci`. Its script,
tests/ci.sh, stops a step after 45 minutes and fails if any step fails:

- sign-off function checks at 108 MHz (`signoff run signoff/peebles_hist.toml --only lock,design,bench,coverage,mutants`) beside the flow, and at 125 MHz (`--only lock,design,bench`) after it
- the model tests, the check that the re-timed cases keep the locked stimulus, the self-tests of that check and of the GDS digest, and the flow at full size through routing and the ECO (`make eco`), its gate (`make flow_checks`), early sign-off of both configurations on the placed DEF, equivalence of the final netlist and the floorplan check
- the own checks and the testbench on their bad inputs, the unit benches of the deskew and of the events-lost bit with their faulty copies, the counters' faulty copies, and the four-state runs with unknowns at resets with their four faulty copies

## Repository

| Folder | Contents |
|---|---|
| rtl/, tb/ | SystemVerilog of the block (one module per file), the top-level self-checking testbench, SRAM simulation model, unit benches and timed simulation |
| tests/ | case generator, cases (tests/cases at 108 MHz, tests/cases_125 at 8.0 ns), own checks, bad inputs, CI script |
| model/, formal/ | Python reference model and its tests, Murphi models of the update pipeline and the frame protocol |
| constraints/, flow/ | timing constraints of the functional and scan shift modes, layout stages (Tcl in OpenROAD commands, Python for floorplan, pins and scan) |
| signoff/ | sign-off configurations of both grades and their shared part, locked limits, pending misses |
| doc/ | specification, interface (ports, protocols, registers), design review, model checking, integration notes (outline, pins, clocks, port budgets, power, decap and spare cells, scan, reset sequence, what was not checked), releases |
| runs/ | table of runs, run records, layout pictures and recorded figures |
| tools/ | tool command lines, synthesis script, hooks and tool versions |
| top level | Makefile with checks.mk (own checks), ci.mk (CI targets) and handoff.mk (hand-off views), design.json and design_125.json (sources and bench runs of each grade) |

Earlier releases are described in [doc/releases.rst](doc/releases.rst).
