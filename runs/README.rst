.. ===========================================================================
.. README.rst : layout runs of peebles_hist
.. ===========================================================================

########################
Layout runs
########################

1 Runs
======

Every layout run that decided something is listed in the following table,
with the stage it reached. Slacks are in ns at the slow corner (ss, 1.60 V,
100 C) for setup and the worse of ss and ff for hold, from the flow's own
extraction after routing and from the sign-off command where it ran. The
overflow is counted against the full routing capacity. Global routing runs
with reduced capacities, and the number of gcells that its congestion report
lists over those is given in brackets. Area is cell and macro area, with utilization of the core.

===  ==========================  ========  =======  ======  ======  ======  =======  ===  ===============
Run  Change                      Cells     Stage    WNS     TNS     Hold    Over-    DRC  Area (um2)
                                 (synth.)                                   flow
===  ==========================  ========  =======  ======  ======  ======  =======  ===  ===============
1    Placement handed over       39,744    place    -0.197  -0.269  n/a     (861)    n/a  3,467,001 (57%)
2    Tree probe with repair,     earlier   cts      0.350   0       0.100   n/a      n/a  3,492,646 (57%)
     scan ports free
3    Leaf clusters (3 variants)  39,382    cts      n/a     n/a     n/a     n/a      n/a  n/a
4    First route                 39,112    route    0.441   0       0.094   0        0    3,492,021 (57%)
                                                                            (811)
5    Run 4 without trunk rule    39,112    route    0.448   0       0.092   0        0    3,493,302 (57%)
6    Run 4 with the clock ECO    39,112    eco      0.542   0       0.084   0        0    3,491,687 (57%)
7    Sign-off of run 4           39,112    signoff  0.622   0       0.108   0        1    3,492,021 (57%)
8    New RTL, reset chains kept  40,693    route    -0.530  -2.960  0.084   0        0    3,523,444 (57%)
9    Reset chains rebuilt,       39,796    eco      0.145   0       0.079   0        0    3,503,600 (57%)
     and2_0 barred                                                          (1,555)
10   Sign-off of run 9           39,796    signoff  0.196   0       0.069   0        0    3,503,600 (57%)
11   RTL mid-change (netlist A)  39,499    eco      -1.245  -14.11  0.100   0        0    3,499,438 (57%)
                                                                            (1,984)
12   RTL mid-change (netlist B)  39,534    eco      -0.546  -0.893  0.084   0        0    3,502,774 (57%)
13   RTL timing changes landed   40,608    eco      0.250   0       0.101   0        0    3,501,410 (57%)
                                                                            (562)
14   Sign-off of run 13          40,608    signoff  0.253   0       0.105   0        0    3,501,410 (57%)
15   Reset port nets kept        40,608    eco      0.341   0       0.106   0        0    3,510,774 (57%)
                                                                            (630)
16   Sign-off of run 15          40,608    signoff  0.345   0       0.108   0        0    3,510,774 (57%)
17   Clean checkout, CI landed   40,608    signoff  0.345   0       0.108   0        0    3,510,774 (57%)
18   Spare and decap cells       40,608    signoff  0.602   0       -0.009  0        0    3,509,623 (57%)
                                                                            (558)
19   Cut resistances set         40,608    signoff  0.484   0       0.086   0        0    3,512,555 (57%)
                                                                            (921)
20   Hold repair after the ECO   40,608    eco      0.085   0       0.115   0        0    3,526,428 (58%)
                                                                            (720)
21   Sign-off of run 20          40,608    signoff  0.106   0       0.113   0        0    3,526,428 (58%)
22   Spare flops on leaf nets    40,608    eco      0.320   0       0.140   0        0    3,511,635 (57%)
                                                                            (493)
23   Clean checkout, sign-off    40,608    signoff  0.387   0       0.135   0        0    3,511,635 (57%)
24   Hand-off of run 23          40,608    handoff  n/a     n/a     n/a     n/a      n/a  n/a
25   Hand-off, synchronizer      40,608    handoff  n/a     n/a     n/a     n/a      n/a  n/a
     checks taken off
26   Release run of run 23       40,608    release  0.387   0       0.135   0        0    3,511,635 (57%)
27   Release commit rebuilt      40,608    signoff  0.387   0       0.135   0        0    3,511,635 (57%)
     from a clean checkout
28   Release 1.0 rebuilt on a    40,608    signoff  0.387   0       0.135   0        0    3,511,635 (57%)
     replaced build machine
29   ECO of release 1.1, layout  40,261    signoff  0.233   0       0.135   0        0    3,511,635 (57%)
     and timing checks only
30   Release 1.1 from a clean    40,261    signoff  0.233   0       0.135   0        0    3,511,635 (57%)
     checkout, recorded
31   Release run of run 30       40,261    release  0.233   0       0.135   0        0    3,511,635 (57%)
32   Hand-off of release 1.1     40,261    handoff  n/a     n/a     n/a     n/a      n/a  n/a
33   Power of release 1.0's      40,608    power    n/a     n/a     n/a     n/a      n/a  n/a
     layout
34   Release 2.0, first layout   40,344    signoff  -0.090  -0.090  0.108   0        0    3,506,197 (57%)
                                                                            (2,004)
35   Flow on the sign-off        40,344    eco      -0.090  -0.090  0.107   0        0    n/a
     extraction
36   Reset chains to 5.4 ns,     40,344    slack    0.046   0       0.087   0        0    3,507,999 (57%)
     slew after antennas                                                    (1,859)
37   Slew repair on extracted    40,344    slack    0.041   0       0.124   0        0    3,507,999 (57%)
     wires                                                                  (1,859)
38   Trunk nets held to their    40,344    eco      0.039   0       0.105   0        0    3,508,055 (57%)
     span                                                                   (1,921)
39   Release 2.0 from a clean    40,344    signoff  0.040   0       0.106   0        0    3,508,055 (57%)
     checkout, recorded                                                     (1,921)
40   Release run of run 39       40,344    release  0.040   0       0.106   0        0    3,508,055 (57%)
41   Hand-off of release 2.0     40,344    handoff  n/a     n/a     n/a     n/a      n/a  n/a
42   Release 2.0 at 8.0 ns       43,161    eco      -0.523  -8.030  0.110   0        0    3,517,134 (57%)
                                                                            (1,403)
43   Reset trunks                43,161    eco      0.326   0       0.134   0        0    n/a
44   Trunks, hold changes        43,161    slack    0.302   0       0.099   0        0    n/a
45   Hold repair of missed       43,161    eco      0.293   0       0.098   0        0    n/a
     ends only (trial)
46   Release 3.0 RTL, release    40,924    eco      0.042   0       0.106   0        0    3,532,610 (58%)
     2.0 flow                                                               (1,653)
47   Release 3.0, clean          40,924    signoff  0.491   0       0.105   0        0    3,528,934 (58%)
     checkout, failed
48   Release 3.0 from a clean    40,924    signoff  0.491   0       0.105   0        0    3,528,934 (58%)
     checkout, recorded                                                     (1,626)
49   Release runs of run 48      40,924    release  0.491   0       0.105   0        0    3,528,934 (58%)
50   Hand-off of release 3.0     40,924    handoff  n/a     n/a     n/a     n/a      n/a  n/a
51   Checks on release 3.0's     40,924    checks   n/a     n/a     n/a     n/a      n/a  n/a
     layout, 30 gates, 9.259 ns
     timed simulation
52   New cases, function checks  n/a       bench    n/a     n/a     n/a     n/a      n/a  n/a
53   Release 3.0.1 from a clean  40,924    signoff  0.491   0       0.105   0        0    3,528,934 (58%)
     checkout, recorded                                                     (1,626)
54   Release runs of run 53      40,924    release  0.491   0       0.105   0        0    3,528,934 (58%)
55   Hand-off of release 3.0.1   40,924    handoff  n/a     n/a     n/a     n/a      n/a  n/a
56   Busy bit and waiting        n/a       bench    n/a     n/a     n/a     n/a      n/a  n/a
     window cases, function
     checks
57   Timed simulation of the     40,924    checks   n/a     n/a     n/a     n/a      n/a  n/a
     new skew_sweep, 8.0 ns
58   Release 3.0.2 from a clean  40,924    signoff  0.491   0       0.105   0        0    3,528,934 (58%)
     checkout, recorded                                                     (1,626)
59   Release runs of run 58      40,924    release  0.491   0       0.105   0        0    3,528,934 (58%)
60   Left-out events traced,     n/a       bench    n/a     n/a     n/a     n/a      n/a  n/a
     new cases, deskew probe
61   Timed simulation of the     40,924    checks   n/a     n/a     n/a     n/a      n/a  n/a
     new ring and skew_sweep
62   Release 3.0.3 from a clean  40,924    signoff  0.491   0       0.105   0        0    3,528,934 (58%)
     checkout, recorded                                                     (1,626)
63   Release runs of run 62      40,924    release  0.491   0       0.105   0        0    3,528,934 (58%)
64   Reset violations traced,    40,924    checks   n/a     n/a     n/a     n/a      n/a  n/a
     timed ring runs
65   Sweep counters, unknowns    n/a       bench    n/a     n/a     n/a     n/a      n/a  n/a
     at resets, queued deskew
     decisions
66   Release 3.0.4 from a clean  40,924    signoff  0.491   0       0.105   0        0    3,528,934 (58%)
     checkout, recorded                                                     (1,626)
67   Release runs of run 66      40,924    release  0.491   0       0.105   0        0    3,528,934 (58%)
68   Timed simulation of the     40,924    checks   n/a     n/a     n/a     n/a      n/a  n/a
     new ring, reset window
     rule
69   Simulation steps on the     n/a       bench    n/a     n/a     n/a     n/a      n/a  n/a
     simulator's Verilator
     build, deskew bypass test
70   Timed core_reset at both    40,924    checks   n/a     n/a     n/a     n/a      n/a  n/a
     grades, ring scenario at
     125 MHz with frame probe
71   Timed runs with the first   40,924    checks   n/a     n/a     n/a     n/a      n/a  n/a
     stages sampling at their
     clock pins
72   Reset window rule held to   n/a       bench    n/a     n/a     n/a     n/a      n/a  n/a
     the four-state runs, bad
     copies of each injection
73   Release 3.0.5 from a clean  40,924    signoff  0.491   0       0.105   0        0    3,528,934 (58%)
     checkout, recorded                                                     (1,626)
74   Release runs of run 73      40,924    release  0.491   0       0.105   0        0    3,528,934 (58%)
75   Release 3.1 RTL, queues     45,670    eco      -0.094  -0.094  0.094   0        0    3,589,929 (59%)
     per lane and bank                                                      (2,523)
76   Run 75 with the steering    45,821    eco      -1.247  -13.85  0.074   0        0    3,590,123 (59%)
     copy of the gate start                                                 (2,219)
77   Queues per bank index, 10   43,092    eco      0.186   0       0.102   0        0    3,567,457 (58%)
     deep                                                                   (2,511)
78   New cases on 3.0.5's and    n/a       bench    n/a     n/a     n/a     n/a      n/a  n/a
     3.1's RTL, deskew probe
79   Sign-off of run 77 at       43,092    signoff  0.188   0       0.102   0        0    3,567,457 (58%)
     125 MHz, power over goal
80   Mutants at 125 MHz, held    n/a       bench    n/a     n/a     n/a     n/a      n/a  n/a
     rows into both indices
81   Gated lane queues           43,217    eco      0.610   0       0.100   0        0    3,570,249 (58%)
                                                                            (2,162)
82   Gate copies in the tree,    43,217    signoff  0.535   0       0.087   0        0    3,564,112 (58%)
     clean checkout, recorded                                               (2,107)
83   Release runs of run 82      43,217    release  0.535   0       0.087   0        0    3,564,112 (58%)
84   Hand-off of release 3.1,    43,217    handoff  n/a     n/a     n/a     n/a      n/a  n/a
     timed simulation
85   Reset windows and ring      n/a       bench    n/a     n/a     n/a     n/a      n/a  n/a
     timing probes on 3.1's RTL
===  ==========================  ========  =======  ======  ======  ======  =======  ===  ===============

From run 18 on, the area leaves out the decap and fill cells (about
198,000 decap cells, 2.3 mm2), so that it compares with the earlier runs.
From run 42 on, the layout is built at the 8.0 ns core period of release
3.0, and setup slack is given at 8.0 ns. Runs 42 to 45 synthesize release
2.0's RTL at 8.0 ns (43,161 cells), runs 46 to 50 release 3.0's RTL, and
runs 47 to 74 are judged by both sign-off configurations, whose setup at
108 MHz is +1.750 ns. Runs 51 to 74 are release 3.0's layout, rebuilt
unchanged from a clean checkout in runs 53, 58, 62, 66 and 73. Runs 75 to
84 synthesize release 3.1's RTL. From run 29 on, the synthesized cells are those of the patched RTL of
release 1.1 (files.synth of its sign-off), and the layout keeps every cell
of run 23. From run 33 on, the synthesized cells are those of release
2.0's RTL, and the slacks of runs 36 to 41 are the sign-off command's where
it ran and the flow's, on the sign-off extraction, for run 38.

The records of the runs that decided something are the following.

=============================================  =====  ======================================================
Record                                         Runs   Decision
=============================================  =====  ======================================================
Timing repair with scan_en and scan_mode free  2      repair with scan_en and scan_mode free
Leaf clusters of the core tree                 3      the tree builder's own leaf clusters are kept
Core tree skew after routing                   4-6    clock tree ECO on the extracted wires
First full sign-off run                        7      and2_0 barred, conb_1 padded
Reset nets rebuilt for the shift-mode bound    8-9    reset chains rebuilt in the clock tree stage
Second full sign-off run                       10     checks after the command judge the same layout
Reset bypass paths on two interim netlists     11-13  no routing-stage change kept; RTL fix closed the paths
Sign-off of the frozen RTL                     14-16  reset port nets kept; SIGNOFF PASS
Sign-off rebuilt from a clean checkout         17     the layout rebuilds identically; SIGNOFF PASS
Decap and spare cells, frozen outline          18-22  cut resistances set, hold repair after the ECO,
                                                      spare flops joined to leaf nets
Sign-off under the frozen outline              23     SIGNOFF PASS from a clean checkout, recorded
Worst paths and the typical-only SRAM          23     no class negative, with the SRAM scaled to ss
Hand-off views of release 1.0                  24-25  synchronizer first stages untimed in simulation
Release 1.0                                    26-27  release run of the sign-off command; the release
                                                      commit rebuilds run 23 on a new build machine
Flow timing against the sign-off command       28     the ECO is timed on the sign-off extraction
Release 1.1 by a metal-only ECO                29-32  the change in 37 spare cells, taps by function,
                                                      buffers by driver reach; SIGNOFF PASS
Release 2.0 with gated SRAM port clocks        33-41  reset chains repaired to 5.4 ns, slew repair after
                                                      antennas and on extracted wires, trunk nets held
                                                      to their span; SIGNOFF PASS at 101.6 mW
Reset trunks and hold buffers at 8.0 ns        42-45  buf_16 trunks on met3 and met4 from each reset
                                                      pin; port buffers sized for hold; hold repair of
                                                      missed ends only
Release 3.0, the 125 MHz speed grade           42-50  RTL pipeline and adder changes; SIGNOFF PASS at
                                                      125 and 108 MHz from one layout
Release 3.0.1, the 125 MHz grade verified      51-55  merged cases at 8.0 ns, counters at 255, window
                                                      of a waiting marker in the model, 30-gate
                                                      report, timed simulation at both grades; the
                                                      layout of run 48 kept
Release 3.0.2, busy bit and waiting window     56-59  busy bit read during a transfer, waiting marker's
                                                      window taken over 28 cycles at both grades (13
                                                      and 15 lane cycles at its worst phase); RTL and
                                                      the layout of run 48 kept
Release 3.0.3, events at a decision            60-63  the model takes a deskew entry from the cycle after
                                                      its arrival, as the design does; left-out lanes'
                                                      events at a decision are bounds; the probe kept;
                                                      RTL and the layout of run 48 kept
Release 3.0.4, counters, resets, queued        64-68  counters after the sweep read as bounds; registers
entries                                               without reset unknown after each reset's first
                                                      edges in four states, and the timed run's reset
                                                      window rule; RTL and the layout of run 48 kept
Release 3.0.5, simulation steps, first stages  69-74  own simulation steps on the simulator's Verilator
and timed resets                                      build; first stages sample at their clock pins;
                                                      core_reset timed at both grades; window rule held
                                                      to the four-state runs; RTL and layout kept
Release 3.1, five RTL faults repaired in one   75-84  queues per bank index of 10 on gated clocks; copies
layout                                                of clock gates in the tree; new cases for the five
                                                      faults; new layout signed off at both grades
Reset windows and ring timing of release 3.1   85     the interface's bounds for entries around resets,
                                                      the take of a set and the status copy; RTL and
                                                      layout unchanged
=============================================  =====  ======================================================

2 Pictures
==========

``placed.png`` shows the cell density of the placed design and
``placed_congestion.png`` its estimated congestion. ``routed.png`` shows the
routed design with the macros, cells and signal wires, without fill and the
power grid. ``clock_gates.png`` shows the clock wiring over the die with the
30 SRAM clock gates marked, the 20 port gates as cyan squares and the 10
read data capture gates as white crosses (from release 3.0.1, run 53).
``make pictures`` draws all four again. From release 3.0 on, the pictures
are of its layout (run 48, rebuilt unchanged in runs 53, 58 and 62).

3 Run times
===========

The stages took the following wall times with eight threads on the build
machine, for run 48.

==================  ==========
Stage               Time
==================  ==========
Synthesis           9 s
Floorplan           2 s
Placement           20 s
Clock trees         30 s
Routing             83 s
Clock and hold ECO  231 s
GDS                 5 s
Sign-off, 125 MHz   27.6 min
Sign-off, 108 MHz   26.5 min
Own checks          4 min
==================  ==========

The sign-off command takes most of its time in DRC (about 26 minutes of
either run), so a whole ``make signoff`` from an empty build folder took
65 minutes.
