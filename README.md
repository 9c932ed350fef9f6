# peebles-hist

peebles_hist is the dual-wavelength photon-timing histogrammer of an airborne
bathymetric SPAD lidar receiver, in sky130hd at a 108 MHz core clock. Four
8b/10b lanes of photon events enter on the west edge, are counted into 1064 nm
and 532 nm histograms held in eight 512x32 SRAMs and ping-ponged per frame,
and each closed frame is sent out on the east edge as raw histograms followed
by one result record with the water surface, the seabed and the tracked depth.
Two more SRAMs hold the filtered 532 nm waveform for the seabed search.

![routed layout](runs/routed.png)

The routed layout of the frozen RTL passed the whole sign-off (SIGNOFF PASS,
run 16 in the table of runs under runs/), and the project's own checks passed on the same
layout. SRAM timing, power and IR drop rest on the macro's typical-only model
and are estimates. The table gives each target against its figure from that
run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +0.770 ns func, +0.345 ns shift | sign-off, run 16 |
| Hold at ss and ff | slack >= 0 | +0.108 ns (ff) | sign-off, run 16 |
| Core clock skew / insertion | 0.6 / 4.5 ns | 0.36 / 3.82 ns ss, 0.18 / 1.40 ns ff | report_clocks, run 16 |
| Lane clock skew / insertion | 0.5 / 3.5 ns | at most 0.19 / 1.71 ns ss | report_clocks, run 16 |
| Gray buses, spread / delay | 1.5 / 6 ns | at most 0.21 / 1.06 ns ss | report_gray_buses, run 16 |
| Outline | under 7 mm2, 1.5:1 | 3,043.82 x 2,029.12 um, 6.18 mm2 | sign-off, run 16 |
| Utilization | 56% | 55.94% at the floorplan, 57.3% routed | floorplan; sign-off |
| Pins, macros, layers | as the specification | pass | check_floorplan, run 16 |
| Static IR drop | 2.5% per rail | 0.43% (5 mW per SRAM) | sign-off, run 16 |
| Events per 1,000 core cycles | at least 1,150 | 1,154.9 | bench test=workload |
| Events lost | 0 | 0 | bench test=workload |
| Event latency | at most 10 cycles | 7 | bench test=latency |
| First output word | fixed, at most 1,200 cycles | 68 after the release, 104 to 106 from the pins | bench, every run |
| Deskew | 12 lane cycles | 12, on RTL and both netlists | bench test=skew, gate-level runs |
| Cells | about 85,000, at most 170,000 | 40,608 | synthesis at ss |

The design needs about half the planned cells because its matched filter came
out at 15,000 cells against a planned 40,000 (specification, section 6.1). The outline is the one that 56% gives for that area.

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
| `make ci` | the test command: model checks, sign-off of the function (lock, design, bench, coverage, mutants), the flow at full size through routing with its gate, early sign-off, equivalence of the final netlist, floorplan check |
| `make bench` | the twelve testbench runs |
| `make gds` | synthesis, floorplan, placement, clock trees, routing, clock ECO and GDS |
| `make signoff` | the whole sign-off and the own checks (clock trees, Gray buses, four-state reset, scan shift, floorplan) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, both modes' SDC and the Gray-bus report |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs pytest and calls `make ci`.
