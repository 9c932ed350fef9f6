.. ===========================================================================
.. reset_trunks_hold.rst : reset trunks and hold buffers at 8.0 ns
.. ===========================================================================

##########################################
Reset trunks and hold buffers at 8.0 ns
##########################################

1 Runs
======

The layout of release 3.0 is built at the 8.0 ns core period. Each of its
six reset pins now reaches its loads through a trunk of sized repeaters on
met3 and met4, and the hold repair adds buffers only where an end needs
them. The runs that measured the change are given in the following table.
All of them start from one netlist, synthesized from the RTL of commit
5bdf6ef, which equals release 2.0's (``git diff --stat rtl`` was empty when
it was taken): 43,161 cells and 10,655 registers. Each took the flow through
the ECO stage with six threads on 22 December 2026. The pipeline registers
of release 3.0 are not in this RTL.

======  ===================================================  ==========================================
Run     Flow                                                 Outcome
======  ===================================================  ==========================================
42      release 2.0's flow, constraints at 8.0 ns            setup -0.523 ns at ss on the shift-mode
                                                             reset bypass, 2,241 hold buffers
43      reset trunks built at placement                      every reset path keeps 1.5 ns of its
                                                             bound, 2,065 hold buffers
44      run 43 with the hold changes of section 3            578 hold buffers, hold 0.099 ns at ff,
                                                             sign-off slack and electrical pass at
                                                             8.0 and 9.259 ns
45      run 44 with the repair told to pad no end (trial)    see section 3.4
======  ===================================================  ==========================================

Slacks in this record are from the flow's own timer on the final database
with its sign-off extraction, and from the sign-off command where it ran.
The reset figures of each mode were read from each pin with
find_timing_paths, in a session of the timer with that mode's constraints
and the ss extraction. That script is not part of the flow. The ECO
stage's summary gives each pin's worst path of either mode, with scan_mode
free.

2 Reset distribution
====================

2.1 Cause
---------

Release 2.0's flow left each reset net to the buffering of placement and
repair on placement estimates, and then rebuilt the chains in the clock
tree stage to a 5.4 ns bound. In shift mode the core's bypass
multiplexer passes rst_core_n to 684 registers across the die, and
placement had put the core's synchronizer and multiplexer at x = 640 um, in
the channel between the 1064 nm banks and 0.8 mm west of its loads'
centroid. The path ran 1.9 mm from the pin down to the multiplexer and 2.3
mm back east to the output register. At 8.0 ns the routing stage of trunk
run 42 read -1.233 ns on global routes from rst_core_n to
u_output.out_valid, and ended as follows.

::

      Detailed route, extracted parasitics
        Setup slack ss   -0.523 ns   TNS    -8.001 ns

The same layout also read 0.282 ns on the shift-mode path from rst_lane3_n,
and 0.735 ns in the functional mode from rst_core_n to lane 3's elastic
buffer. These paths do not depend on the core period.

2.2 Trunks
----------

``flow/reset_trunks.tcl`` runs in the placement stage right after the port
buffers, before any electrical repair. ``flow/reset_nets.tcl`` finds, for
each reset port, the net behind its port buffer and, through every cell on
it whose output reaches a RESET_B or SET_B pin, the nets behind the bypass
multiplexers and behind the gate that merges rst_ring_n and rst_core_n for
the ring's power reset. That gives 18 nets, from which the 156 buffers of
synthesis are taken out.

A bypass multiplexer with at least as many loads as one leaf takes, and
more than half the pitch from their centroid, is placed at that centroid
together with the synchronizer registers ahead of it and their tie cell. The core's
moved from (640, 1031) um to (1429, 1042) um, the ring's and the ring power
reset's to (1971, 1360) and (1978, 1361) um.

The loads of each net are grouped in tiles of 200 um, at most 24 under one
leaf buffer (buf_8 for more than 8 loads, else buf_4) at their centroid. A
tree from the driver joins the leaves, each where the path from the driver
and the added wire cost least. Repeaters (buf_16) are put where the wire
that one driver sees would pass 1,000 um, on the route at points moved
clear of the macros and their halos, and legalization places them on
sites. A port buffer becomes the first repeater, and a bypass multiplexer
gets a repeater beside it. The trunk cells, their nets, the port buffers and
the bypass multiplexers are kept from repair, and the routing stage holds
the trunk nets to met3 and met4. The clock tree and routing stages repair
the leaves to 5.0 ns (RESET_REPAIR_BOUND, which was 5.4 ns), so that every
path keeps 1 ns of the constraints' 6 ns.

The 18 nets took 142 leaf buffers and 48 repeaters, 12 of them beside
bypass multiplexers. Their 54 trunk nets were routed with 15.6 mm of wire,
42.2% on met3, 57.6% on met4 and 20 um on met2 at pins.

2.3 Pitch
---------

The pitch is derived from the slow-corner Liberty of the repeater and the
platform's wire values for met3 and met4 (0.157 ohm/um, 0.18 fF/um on
average), with the slew of each stage fed to the next. The steady-state
figures are given in the following table.

=========  ==========  ===========  ========  =============
Repeater   Pitch (um)  Stage (ns)   ns/mm     Slew out (ns)
=========  ==========  ===========  ========  =============
buf_8      800         0.541        0.676     0.386
buf_12     800         0.443        0.554     0.285
buf_12     1,000       0.513        0.513     0.345
buf_16     800         0.422        0.528     0.264
buf_16     1,000       0.477        0.477     0.317
buf_16     1,200       0.539        0.449     0.369
=========  ==========  ===========  ========  =============

The wire resistance on these layers adds under 0.02 ns a stage, so the
delay is set by the load that the repeater drives, and a longer pitch
costs only slew. buf_16 at 1,000 um keeps the slew near a third of the 1.0
ns limit, which leaves room for the detours round the macros and for the
taps of the leaves. A trial on the placed design of run 42 also tried
buf_12 at 800 um and trees closer to a star, and found 0.2 to 0.6 ns less
slack on the core path. On the routed layout the trunk stages take 0.43 to
0.52 ns, and 0.69 ns with a slew of 0.58 ns on one net of rst_core_n's own
tree, which carries four taps.

2.4 Figures
-----------

The worst path of each reset pin at ss, as slack against the 6 ns bound,
is given in the following table for release 2.0's signed-off layout (run
39, timed at 9.259 ns), run 42 and run 44. Run 43 read within
0.05 ns of run 44 on every pin.

============  ============  ===========  ===========  ============  ===========  ===========
Pin           Functional                              Shift
------------  --------------------------------------  --------------------------------------
              Release 2.0   Run 42        Run 44        Release 2.0   Run 42        Run 44
============  ============  ===========  ===========  ============  ===========  ===========
rst_core_n    2.122         0.735        3.365        1.083         -0.523       1.516
rst_ring_n    4.491         3.416        3.536        2.529         1.992        2.578
rst_lane0_n   5.204         5.562        5.163        3.239         3.880        3.380
rst_lane1_n   4.155         4.553        5.047        2.407         3.249        3.469
rst_lane2_n   3.536         2.584        4.617        1.815         1.999        2.664
rst_lane3_n   1.304         1.560        4.498        0.041         0.282        2.602
============  ============  ===========  ===========  ============  ===========  ===========

In the functional mode the worst paths end at the synchronizers'
asynchronous resets or at the pin's input of a bypass multiplexer, and in
shift mode at the farthest register of the domain. The worst shift path of
run 44 runs from rst_core_n to the deskew of lane 1, through the core
trunk.

::

     3    0.192    0.310    0.366    0.430 ^ rebuffer961/X (sky130_fd_sc_hd__buf_16)
     1    0.211    0.338    0.516    0.946 ^ rst_core_n_1_repeater_15/X (sky130_fd_sc_hd__buf_16)
     3    0.020    0.110    0.419    1.365 ^ rst_core_n_1_leaf_9/X (sky130_fd_sc_hd__buf_4)
     1    0.015    0.231    0.402    1.767 ^ _39611_/X (sky130_fd_sc_hd__mux2_1)
     2    0.033    0.081    0.273    2.041 ^ rst_core_n_4_root/X (sky130_fd_sc_hd__buf_16)
     6    0.260    0.406    0.434    2.474 ^ rst_core_n_4_repeater_76/X (sky130_fd_sc_hd__buf_16)
     ...
    24    0.126    0.321    0.466    4.779 ^ rst_core_n_4_leaf_6/X (sky130_fd_sc_hd__buf_8)
                   0.321    0.007    4.786 ^ u_deskew.g_lane[1].read_pointer[2]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
                                     1.516   slack (MET)

The sign-off command read the same layout a little better in shift mode
and equal in the functional one.

::

    recovery/func/ss_100C_1v60 | 3.6648 ns (at least 0), rst_core_n to u_lane1.u_buffer.u_write_reset_sync.capture$_DFF_PN0_/RESET_B
    setup/shift/ss_100C_1v60 | 1.7003 ns (at least 0), rst_core_n to u_seabed.u_tracker.u_track_gate.u_cell/GATE
    recovery/shift/ss_100C_1v60 | 1.7138 ns (at least 0), rst_core_n to u_deskew.g_lane[1].read_pointer[2]$_DFF_PP0_/RESET_B

The trunks also carry the recovery paths of the functional mode inside each
domain. At placement, the worst recovery of the 686 core registers from
the core synchronizer at 8.0 ns went from -0.437 ns (34 ends failing) to
3.033 ns, and the placed total negative slack fell from 12.804 to 0.470
ns.

3 Hold buffers
==============

3.1 Count by class
------------------

``flow/hold_classes.tcl`` counts the cells that the hold repair inserted
(named hold<N>) on a database, by the endpoints each of them reaches through
buffers and logic: lane inputs (driven from a lane*_rxd port), scan paths
(SCD pins, scan ports), output ports (out_*), crossings (the capture
registers that the constraints bound as crossings), SRAM inputs and core
logic. A buffer ahead of ends of several classes counts in the first of
them in that order. The ECO stage writes the count to
``hold_classes.rpt``. The script stops when a hold buffer reaches no
endpoint or a class has no ports, and was seen to do so on copies of trunk
run 44's database with one buffer's output cut and with the out_* ports
taken away.

The buffers on each final database are given in the following table.

================  ============  ===========  ===========  ===========
Class             Release 2.0   Run 42        Run 43        Run 44
================  ============  ===========  ===========  ===========
Lane inputs       221           203          162          86
Scan paths        1,180         814          852          186
Output ports      41            79           50           80
Crossings         1             0            0            0
SRAM inputs       52            32           3            0
Core logic        1,379         1,113        998          226
Total             2,874         2,241        2,065        578
Added by the ECO  1,965         1,525        1,437        0
================  ============  ===========  ===========  ===========

The totals after the clock tree and routing stages were 261 and 716 in
run 42, and 141 and 578 in run 44.

3.2 Causes and fixes
--------------------

The ECO stage repaired hold on the sign-off extraction to a 0.1 ns margin.
The routing stage repairs to 0.12 ns on global-route estimates, which read
hold about 0.02 ns high, so it hands over 0.099 to 0.100 ns at ff, and the
ECO's repair ran on every layout. Each call of the repair also pads the
ends that meet its margin narrowly, so one or two ends that missed cost
1,525 buffers in run 42 and 1,437 in run 43. In release 2.0 a slew
repair of one net had started the same call with no end under the margin,
and it added 1,965. The ECO margin is now 0.05 ns (ECO_HOLD_MARGIN), which
covers the wires of the ECO's own changes and the fill after it, since that
repair reads the extraction that sign-off reads. The hold repair also runs
only if an end misses the margin after the slew repair, not whenever a slew
repair runs. In run 44 the ECO added no cell.

::

    hold_eco: worst hold 0.099 ns and 0 slew or load misses before, 0 cells added or resized

The lane inputs are timed from laneK_clk at the pin, against a lane tree
insertion of 0.63 to 0.69 ns at ff, so each needs about 0.5 ns at ff beyond
its port buffer. That takes two delay cells, because the largest
(dlygate4sd3_1) gives 0.37 ns at ff. The repair had chained two to four
cells behind each port. The clock tree stage now sizes each port buffer to
the first of HOLD_PORT_CELLS that meets the hold margin at ff, so every lane
input's port buffer is a dlygate4sd3_1, and 86 hold cells serve 74 of the
80 inputs. The need itself comes from the constraint and stays.

The output registers are clocked about 0.22 ns ahead of the tree's mean
arrival at ff (1.173 against 1.390 ns in run 44), from which the
output budget counts. They are the core tree's earliest sinks. The worst port of run 44 keeps 0.10 ns without
its fix, a clkbuf_1 of 0.071 ns, under the repair's 0.12 ns margin. In
release 2.0 the repair had turned 15 output port buffers into
dlygate4sd3_1 cells, 1.58 ns at ss, and 8 into clkdlybuf4s50_1 cells. The
clock tree stage now keeps every output port buffer as sized there, which
allows only a cell that leaves 0.4 ns of setup at ss
(HOLD_PORT_SETUP_MARGIN), and none was needed on the placement
estimates. The routing stage's repair then added clkbuf_1 and
buf_2 cells and, on 16 ports, a dlygate4sd1_1 (0.13 ns at ff, 0.47 ns at
ss).

The scan paths have no logic between Q and SCD. On 157 of the 166 SCD ends
with hold buffers in run 44 the capturing register is clocked 0.10 to
0.24 ns after the launching one at ff (median 0.144 ns), where the chain,
stitched by location, passes between leaf clusters of the tree. These are
real needs and stay, since the chains are not changed. The core logic
buffers are those of the routing stage's repair at its 0.12 ns margin,
padding included. The crossings need none, because their hold is a false
path. The SRAM inputs need none in run 44, and 18 of run 42's 32
came from the ECO.

3.3 Hold and setup slack
------------------------

The worst slacks of each final database at 8.0 ns are given in the
following table.

==============================  ===========  ===========  ===========  ===========
Figure (ns)                     Release 2.0  Run 42        Run 43        Run 44
==============================  ===========  ===========  ===========  ===========
Hold, ss                        0.490        0.418        0.473        0.431
Hold, ff                        0.106        0.110        0.134        0.099
Setup, ss                       n/a          -0.523       0.326        0.302
Output ports, setup at ss       n/a          0.640        0.755        1.456
Output ports, hold at ff        n/a          0.185        0.179        0.172
Lane inputs, hold at ff         n/a          0.314        0.319        0.310
==============================  ===========  ===========  ===========  ===========

Release 2.0's figures are those of its own ECO at 9.259 ns. Run 44's
equal the sign-off command's (setup 0.3021 ns at 8.0 ns, hold 0.098535 ns
at ff).

3.4 Padding in the earlier stages
---------------------------------

The clock tree and routing stages still pad narrow ends at every hold
repair. The place-and-route tool has an option of its own that stops this,
which the flow can take only through ``tools/``. Run 45 passed it to
every hold repair of run 44's flow as a trial.

The counts of run 44 and of the trial are given in the following
table. Hold stays 0.098 ns at ff and setup 0.293 ns at ss.

================  ===========  ===========
Class             Run 44        Run 45
================  ===========  ===========
Lane inputs       86           92
Scan paths        186          120
Output ports      80           37
Core logic        226          172
Total             578          421
================  ===========  ===========

Crossings and SRAM inputs took none in either. The routing stage inserted
280 hold buffers in place of 437, and none of the output ports took a
delay cell. The option was then taken into the flow for every hold repair
(HOLD_REPAIR_ARGS, set in ``tools/``), from run 46 on.

4 Sign-off
==========

``signoff run --only slack,electrical`` ran on run 44's layout with
each configuration, and both passed.

::

    PASS  electrical   19 of 19 items passed, 117 s
    PASS  slack        45 of 45 items passed, 118 s
    figures: period_ns=8 setup_slack_ns=0.3021 hold_slack_ns=0.098535
    PASS  electrical   19 of 19 items passed, 136 s
    PASS  slack        45 of 45 items passed, 136 s
    figures: period_ns=9.259 setup_slack_ns=1.5595 hold_slack_ns=0.098535

The project's clock report (``make report_clocks``) passed at ss and ff on
the tree stage's database and on the final one. On the final one at ss the
core tree has 3.809 ns of insertion and 0.467 ns of skew, against 4.5 and
0.6 ns.

5 Not checked
=============

- The rest of sign-off (DRC, LVS, antennas, routing, clocks, power, IR drop,
  crossings, equivalence and the benches) and the project's other checks
  (Gray buses, worst paths by class, scan shift and four-state reset
  simulation) did not run on these layouts. The router reported no DRC or
  antenna fault.
- The figures rest on release 2.0's RTL. The pipeline registers of release
  3.0 change the netlist and the placement, and the trunks are built anew
  from it.
- The flow's timer read the worst shift-mode reset path 0.2 ns worse than
  the sign-off command did. The per-pin figures above are the flow's.
- The output ports' 0.4 ns setup margin is held only at the clock tree
  stage. The routing stage's hold repair is not bound by it, and kept 1.456
  ns in run 44.
- The trunk nets are held to met3 and met4 with the router's own net
  setting, as the trunk length bound of the clock nets already is. Both
  are called through procedures that ``tools/`` defines.
- A hold buffer ahead of ends of several classes counts in one (20 in run 44).
