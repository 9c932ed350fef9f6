# peebles-hist

peebles_hist is the dual-wavelength photon-timing histogrammer of an airborne
bathymetric SPAD lidar receiver, in sky130hd at a 108 MHz core clock. Four
8b/10b lanes of photon events enter on the west edge, are counted into 1064 nm
and 532 nm histograms held in eight 512x32 SRAMs and ping-ponged per frame,
and each closed frame is sent out on the east edge as raw histograms followed
by one result record with the water surface, the seabed and the tracked depth.
Two more SRAMs hold the filtered 532 nm waveform for the seabed search.

![routed layout](runs/routed.png)

Release 1.0 of the block is the layout of run 23 in the table of runs under
runs/, built from a clean checkout of commit 8d80b18 and rebuilt unchanged
from the release commit 17ed247. It passed the whole sign-off (SIGNOFF PASS,
29 checks passed, 4 not applicable) and the release run of the sign-off
command (SIGNOFF PASS, 30 passed), and the project's own checks passed on
the same layout (runs/release_1_0.rst). The layout carries decap cells in its free
rows and spare gate groups for changes by metal masks alone. SRAM timing,
power and IR drop rest on the macro's typical-only model and are estimates.
The table gives each target against its figure from run 23.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +0.482 ns func, +0.387 ns shift | sign-off, run 23 |
| Hold at ss and ff | slack >= 0 | +0.135 ns func, +0.142 ns shift (ff) | sign-off, run 23 |
| Core clock skew / insertion | 0.6 / 4.5 ns | 0.48 / 4.19 ns ss, 0.18 / 1.47 ns ff | report_clocks, run 23 |
| Lane clock skew / insertion | 0.5 / 3.5 ns | at most 0.18 / 2.08 ns ss | report_clocks, run 23 |
| Gray buses, spread / delay | 1.5 / 6 ns | at most 0.28 / 1.20 ns ss | report_gray_buses, run 23 |
| Gray buses in timed netlist simulation | 1.5 / 6 ns | at most 0.29 / 1.14 ns ss, 0.08 / 0.34 ns ff | timed_sim, hand-off run 25 |
| Deskew | 12 lane cycles | 12, on RTL, both netlists and the timed netlist at ss and ff | bench test=skew, gate-level runs, timed_sim |
| Outline | at most 6,180,000 um2, 1.5:1 | 3,043.82 x 2,029.12 um, 6,176,276 um2 | sign-off goal, run 23 |
| Utilization | 56% | 55.94% at the floorplan, 57.4% routed (without decap and fill) | floorplan; sign-off |
| Pins, macros, layers | as the specification | pass | check_floorplan, run 23 |
| Static IR drop | 2.5% per rail | 0.43% (5 mW per SRAM) | sign-off, run 23 |
| Events per 1,000 core cycles | at least 1,150 | 1,154.9 | bench test=workload |
| Events lost | 0 | 0 | bench test=workload |
| Event latency | at most 10 cycles | 7 | bench test=latency |
| First output word | fixed, at most 1,200 cycles | 68 after the release, 104 to 106 from the pins | bench, every run |
| Cells | planned 82,000 (sign-off bound 1.5 times) | 40,608 after synthesis; 53,063 placed logic cells | synthesis at ss; run 23 |
| Decap cells | in the free rows | 198,918 cells, about 8.1 nF (estimate) | run 23 |
| Spare cells | every standard-cell region | 52 groups, 572 cells | run 23 |
| Queue and buffer overflow | DROPS counted, saturating at 255 | DROPS 51 to 52 per lane, then 255 | bench test=saturation, test=marker_loss |

The design needs about half the cells of the requirements' estimate because
its matched filter came out at 15,000 cells against a planned 40,000
(specification, section 6.1). The outline is the one that 56% gives for that
area, and the limits hold it as the frozen outline.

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

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface (ports, protocols, registers), design review, model checking, integration notes |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level self-checking testbench and the SRAM simulation model |
| model/ | Python reference model and its checks |
| tests/ | case generator, generated cases, own checks and their bad inputs |
| formal/ | Murphi models of the update pipeline and the frame protocol |
| constraints/ | timing constraints of the functional and scan shift modes |
| flow/ | layout stages (Tcl in OpenROAD commands, Python for floorplan, pins and scan) |
| tools/ | tool command lines, synthesis script and tool versions (see tools/) |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | table of runs, run records, layout pictures and recorded figures |

## Building and testing

The flow needs the tools named in the notes under tools/, the sky130A PDK at
$PDK_ROOT, the sky130hd platform of OpenROAD-flow-scripts at $FLOW_HOME,
OpenROAD, Verilator, Yosys, KLayout, Python 3 with pytest, rumur for the
Murphi models, and the machine's sign-off command `signoff`, which is the
project's sign-off. Only a SIGNOFF PASS from it counts as signed off.

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, sign-off of the function (lock, design, bench, coverage, mutants), the flow at full size through routing with its gate, early sign-off, equivalence of the final netlist, floorplan check, the own checks on bad inputs and the deskew unit bench |
| `make bench` | the twelve testbench runs |
| `make gds` | synthesis, floorplan, placement with spare cells, clock trees, routing, clock and hold ECO with decap fill, and GDS |
| `make signoff` | the whole sign-off and the own checks (clock trees, Gray buses, four-state reset, scan shift, floorplan, worst paths by class) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, both modes' SDC, the Gray-bus, clock and spare-cell reports, with their checks and the timed netlist simulation |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs pytest and calls `make ci`.
