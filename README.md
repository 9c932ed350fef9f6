# peebles-hist

peebles_hist is the dual-wavelength photon-timing histogrammer of an airborne
bathymetric SPAD lidar receiver, in sky130hd, with its core clock at 125 MHz
or 108 MHz. Four 8b/10b lanes of photon events enter on the west edge, are
counted into 1064 nm and 532 nm histograms held in eight 512x32 SRAMs and
ping-ponged per frame, and each closed frame is sent out on the east edge as
raw histograms followed by one result record with the water surface, the
seabed and the tracked depth. Two more SRAMs hold the filtered 532 nm
waveform for the seabed search.

![routed layout of release 3.1](runs/routed.png)

## Targets and results

Release 3.1 is the current release. It repairs five faults of release
3.0.5's RTL (the lane latency at word offset 0, event loss in the burst
after a release at 108 MHz, running disparity after special sub-blocks,
alignment on words sampled in a lane reset, and a use before declaration)
in a new layout with the outline, pins, macros, met5 straps and scan ports
of release 3.0. One layout, built at 8.0 ns, serves both grades. The
following table gives each target against the release's figures and the run
that gave them (runs/README.rst). SRAM timing, power and IR drop are
estimates.

| Target | Limit | 125 MHz | 108 MHz | Run/Source |
|---|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV | slack at least 0 | +0.535 ns func, +2.557 ns shift | +1.794 ns func, +2.557 ns shift | runs 82 and 83, sign-off |
| Hold at ss and ff | slack at least 0 | +0.087 ns func and shift (ff) | +0.087 ns func and shift (ff) | runs 82 and 83, sign-off |
| Core clock skew / insertion, macro pins included | 0.6 / 4.5 ns | 0.31 / 3.51 ns ss, 0.17 / 1.38 ns ff | the same | run 83, report_clocks |
| Lane clock skew / insertion | 0.5 / 3.5 ns | at most 0.18 / 1.68 ns ss | the same | run 83, report_clocks |
| Gray buses, spread / delay | 1.5 / 6 ns | at most 0.44 / 1.33 ns ss | the same | run 83, report_gray_buses |
| Gray buses in timed netlist simulation | 1.5 / 6 ns | at most 0.49 / 1.29 ns ss, 0.18 / 0.44 ns ff | the same | run 84, timed_sim of every timed case at both grades |
| Deskew | 12 lane cycles | 12 on RTL, both netlists and the timed netlist at ss and ff; a waiting marker's window 13 at its worst phase | 12 on RTL, both netlists and the timed netlist at ss and ff; a waiting marker's window 15.2 at its worst phase | run 83, test=skew and gate-level runs; run 84, timed_sim; run 78, bench-probe |
| Lane at word offset 0 | joins a window up to 27 T behind | joins 26.9 T behind, over 15 drifting frames | joins 26.9 T behind | run 78 and CI, test=offset0_lag_125, offset0_sweep, offset0_lag (make bench-extra) |
| Outline | at most 6,180,000 um2, 1.5:1 | 3,043.82 x 2,029.12 um, 6,176,276 um2 | the same | run 83, sign-off goal |
| Utilization | 56% | 56.81% at the floorplan, 58.21% routed | the same | run 83, check_floorplan |
| Pins, macros, layers | the specification's | pass | pass | run 83, check_floorplan |
| Static IR drop | 2.5% per rail | 0.33% (5 mW per SRAM) | 0.31% | run 82, sign-off |
| Power, sustained workload (goal) | at most 110 mW at 125 MHz, 105 mW at 108 MHz | 105.6 mW | 102.9 mW | run 82, sign-off power |
| Events per 1,000 core cycles | at least 994 at 125 MHz, 1,150 at 108 MHz | 998.8 | 1,154.9 | run 83, test=workload |
| Events lost | 0 | 0 | 0, also with 32-bin returns after every release | run 83, test=workload; CI, test=release_burst |
| Event latency | at most 10 cycles | 7 | 7 | run 83, test=latency |
| First output word | fixed, at most 1,200 cycles | 68 after the release, 109 from the pins in every case | 68 after the release, 108 from the pins in every case | run 83, every bench run; run 84, frame probe |
| Cells | at most 82,000 (about 85,000 estimated) | 43,217 after synthesis, 53,640 placed | the same | run 83, synthesis and sign-off |
| Decap cells | in the free rows | 196,355, about 7.9 nF (estimate) | the same | run 82, ECO stage |
| Spare cells | every standard-cell region | 52 groups | the same | run 82, ECO stage |
| Queue and buffer overflow | DROPS counted, saturating at 255 | held rows overflow the queues, DROPS 8 and 7 after two rows, then DROPS and MARKER_REJECTS 255 on every lane, buffer overflow on every lane | DROPS 49 to 50 per lane, then 255, buffer overflow on every lane | run 83, test=saturation_frame_limit and test=marker_loss_ring_counters (125 MHz), test=saturation and test=marker_loss (108 MHz) |
| Status counters | 8 bits, saturating at 255 | CODE_ERRORS, MISALIGN, FRAME_ERRORS, DROPS and MARKER_REJECTS at 255 on every lane; after the lane reset sweep FRAME_ERRORS 69, MISALIGN 30, MARKER_REJECTS 10 within the model's bounds; one code error a word after special sub-blocks, none from words sampled in a lane reset | the same; after the sweep 67, 27 and 13 | run 83, the same tests, test=lane_reset (125 MHz), test=ring (108 MHz); CI, test=disparity and test=reset_sampling |
| Each reset alone in mid-traffic | the specification's reset behaviour | every case passes in four states with the registers that a reset can disturb unknown after its first two edges; lane_reset passes in timed simulation at ss and ff, and core_reset at ff, with violations only inside their reset's window; core_reset at ss misses the first-word check in one frame (below) | every case in four states; core_reset and lane_reset pass in timed simulation at ss and ff | CI, bench-unknown; run 84, timed_sim |
| Mutants caught, coverage | the specification's | 28 of 30, 20 of 20 control, 100% lines, 98.6% branches | the same | runs 82 and 83 |

## Status and commit

Release 3.1 is built from a clean checkout of commit fbb4a6f. Both release
runs of the sign-off command gave SIGNOFF PASS, 30 passed, record 20 of 20 (run 83), with the own
checks of `make signoff` passing at both grades, on the layout that the
recorded run of the same sources made (run 82, commit ed9ce92 with every
check but DRC and LVS, whose figures run 83 compares). Later commits change
only the equivalence job of CI, which now pairs registers one to one with
the tree's copies of clock gates, and documents, none of which `make
signoff` reads. The hand-off views are
rebuilt from that layout (run 84). signoff/pending lists one miss. These
items stay open:

- In the timed netlist simulation at 125 MHz and ss, core_reset reads its second frame's first word 108 cycles after the closing marker at the pins, against 109 before it, and fails that check. The frame probe gives 68 cycles from the release to the first word in both frames, so the release itself came one cycle earlier against the pins. This fits the listed fault of the timed model, whose synchronizer first stages sample at their clock pins, 0.32 to 0.76 ns after the cell's window (specification, section 18.2), but it was not traced (signoff/pending).
- At both grades two drawn mutants survive that no test at the pins can catch: the ring's status copy (specification, section 9.1) and the reset of lane 3's aligner shift register, which locked resets with it and the next comma loads.
- Since the repair of the offset-0 latency, the ring case's left-out lanes' events at 108 MHz no longer reach cycles d-1 and d+1 of an empty-FIFO window and d and d+1 of a waiting marker's window (`make bench-probe`, run 78). The unit testbench of the deskew still covers every cycle on every lane, and skew_sweep at 125 MHz covers them all.
- IDENT still reads 0xB0, as the locked cases require, so firmware cannot tell release 3.1 from release 3.0.
- SRAM timing, power and IR drop rest on the typical-only model (estimates), metal density is not checked, and the IR-drop share of block and chip needs the chip's agreement ([integration notes](doc/integration.rst), sections 4.2 and 10).
- FRAME_COUNT is not driven to its end. Old-set and new-set events for one word in one cycle at a swap cannot be forced from the pins, and only the Murphi model, cut down as the [specification](doc/specification.rst) says in section 9.1, covers them.
- The counters after the lane reset sweep are checked against bounds 22 and 26 wide, which a model test, not the testbench, ties together. The bound of 34 on lane 1's DROPS lies two below the 36 read at 125 MHz.
- The timed simulation's first stages sample at their clock pins (above). The four-state runs with unknowns at resets miss an unknown read only through an if or a case condition, and the register query for them runs on Yosys ([tools](tools/README.rst), section 4.1).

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
| `make bench-extra` | the cases of the five faults of release 3.0.5 beside the sign-off runs, each at its grade's period |
| `make bench-deskew`, `make bench-probe` | the unit testbench of the deskew, and the testbench with a probe on the deskew on ring and skew_sweep, printing the cycles its markers and events reach (the probe runs outside CI) |
| `make bench-reset-probe` | lane 0 with the deskew and the ring node on the RTL across clock phases and reset times, printing which entries are counted around a lane reset and after a core reset, when the core takes a set after a core reset and the ring cycle of the status copy (outside CI, run 85) |
| `make bench-unknown`, `make bench-unknown-bad`, `make bench-counters-bad` | the testbench in four states with the registers that each reset can disturb set unknown after its first two edges, on every case with a reset after power-up at both grades, with a faulty copy for each kind of injection, and the status counters' faulty copies against the counters read after the lane reset sweep |
| `make gds` | synthesis, floorplan, placement with spare cells, clock trees, routing, clock and hold ECO with decap fill, and GDS |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, the functional SDC at each grade and the shift SDC, the Gray-bus, clock and spare-cell reports, with their checks and the timed netlist simulation at 8.0 ns and 9.259 ns |
| `make endpoints`, `make gds_digest` | core endpoints of the placed design under 0.4 ns of slack at 8.0 ns and under 1.66 ns at 108 MHz, by class, and the GDS's SHA-256 with record dates cleared, compared with GDS_REFERENCE (a GDS file or a digest) when given |
| `make pictures`, `make model` | the placed, congestion, routed and clock-gate pictures under runs/, and the Murphi models (outside CI) |

CI runs `.ci/run`, which installs pytest and calls `make ci`. Its script,
tests/ci.sh, stops a step after 45 minutes and fails if any step fails:

- sign-off function checks at 108 MHz (`signoff run signoff/peebles_hist.toml --only lock,design,bench,coverage,mutants`) beside the flow, and at 125 MHz (`--only lock,design,bench`) after it
- the model tests, the check that the re-timed cases keep the locked stimulus, the self-tests of that check and of the GDS digest, and the flow at full size through routing and the ECO (`make eco`), its gate (`make flow_checks`), early sign-off of both configurations on the placed DEF, equivalence of the final netlist and the floorplan check
- the own checks and the testbench on their bad inputs, the cases beyond the sign-off runs (`make bench-extra`), the unit benches of the deskew and of the events-lost bit with their faulty copies, the counters' faulty copies, and the four-state runs with unknowns at resets with their four faulty copies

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
