# peebles-hist

peebles_hist is the dual-wavelength photon-timing histogrammer of an airborne
bathymetric SPAD lidar receiver, in sky130hd at a 108 MHz core clock. Four
8b/10b lanes of photon events enter on the west edge, are counted into 1064 nm
and 532 nm histograms held in eight 512x32 SRAMs and ping-ponged per frame,
and each closed frame is sent out on the east edge as raw histograms followed
by one result record with the water surface, the seabed and the tracked depth.
Two more SRAMs hold the filtered 532 nm waveform for the seabed search.

![placed layout](runs/placed.png)

The layout above is the placed design. **The block is not signed off.** The
table gives each target against its measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 108 MHz, ss 1.60 V 100 C | WNS -0.197 ns at placement | runs/placement.rst |
| Cells | about 85,000 (ceiling 170,000) | 39,126 | synthesis at ss |
| Outline | under 7 mm2, 1.5:1 | 3,039.68 x 2,026.40 um (6.16 mm2) | floorplan |
| Utilization | 56% | 56.0% | floorplan |
| Core clock skew / insertion | 0.6 / 4.5 ns | 0.36 / 3.61 ns (probe tree) | clock tree probe |
| Lane clock skew / insertion | 0.5 / 3.5 ns | 0.24 / 1.95 ns (probe tree) | clock tree probe |
| Gray buses, spread / delay | 1.5 / 6 ns | 0.29 / 1.07 ns (placed, estimated wires) | report_gray_buses |
| Events per 1,000 core cycles | at least 1,150 | 1,154.9 | bench test=workload |
| Events lost | 0 | 0 | bench test=workload |
| Event latency | at most 10 cycles | 7 | bench test=latency |
| First output word | at most 1,200 cycles, fixed | 68 after the release (104 to 106 from the pins) | bench, every run |
| Deskew | 12 lane cycles | 12 | bench test=skew |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface (ports, protocols, registers), design review, model checking |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level self-checking testbench and the SRAM simulation model |
| model/ | Python reference model and its checks |
| tests/ | case generator, generated cases, own checks and their bad inputs |
| formal/ | Murphi models of the update pipeline and the frame protocol |
| constraints/ | timing constraints of the functional and scan shift modes |
| flow/ | layout stages (Tcl in OpenROAD commands, Python for floorplan, pins and scan) |
| tools/ | tool command lines, synthesis script and tool versions (see tools/README.rst) |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | table of runs, run records, layout pictures and report excerpts |

## Building and testing

The flow needs the installed tools named in tools/README.rst, the sky130A PDK
at $PDK_ROOT, OpenROAD-flow-scripts' sky130hd platform at $FLOW_HOME, Verilator,
Yosys, KLayout, Python 3 with pytest, rumur for the Murphi models, and the
machine's sign-off command `signoff`, which is the project's sign-off. Only a
SIGNOFF PASS from it counts as signed off.

| Command | Does |
|---|---|
| `make ci` | the CI steps: model checks, sign-off of function (lock, design, bench, mutants), the flow at full size, its own checks, early sign-off, equivalence, floorplan check |
| `make bench` | the twelve testbench runs in Verilator |
| `make place` / `make route` / `make gds` | the layout stages |
| `make signoff` | the whole sign-off and the own checks, from a clean checkout |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs pytest and calls `make ci`.
