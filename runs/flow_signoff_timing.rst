.. ===========================================================================
.. flow_signoff_timing.rst : flow timing traced against the sign-off command
.. ===========================================================================

##############################################
Flow timing against the sign-off command
##############################################

1 Path
======

The flow times the final layout in the ECO stage and in the worst-path
reports (Worst paths by class). On the filter adder path it read 0.165 ns
less setup slack than the sign-off command, which made the flow the wrong
basis for an ECO decision. The path runs from ``u_filter.booth[103]`` to
``u_filter.g_output[3].cut_bits[72]/D`` in ``func`` at ss (1.60 V, 100 C).
Its terms as the two read them are given in the following table.

==================  ==========  ==========  ==========
Term (ns)           Flow        Sign-off    Difference
==================  ==========  ==========  ==========
Launch latency      4.1596      3.9656      +0.1940
Data path           7.9096      7.7747      +0.1349
Capture latency     3.6600      3.5077      +0.1523
CRPR credit         0.1704      0.1617      +0.0087
Setup time          0.4197      0.4221      -0.0024
Slack               0.3205      0.4859      -0.1654
==================  ==========  ==========  ==========

2 Runs
======

The figures of this record come from two runs on the release 1.0 layout as
``make signoff`` rebuilt it on 22 December 2026 from commit 7527f20, whose
sign-off figures equal those of run 23. One hold figure of section 6 is the
only exception. The first run is that sign-off run itself (SIGNOFF PASS,
setup 0.4816 ns in ``func`` at ss, hold 0.1353 ns in ``func`` at ff), whose
setup report lists the filter path second in core_clk. The second is the
trace run:

::

    make timing_trace

It extracts the final DEF for both corners with flow/eco_extract.tcl in
OpenROAD, then times the path in four sessions of the place-and-route tool,
and compares each with the sign-off command's own report of the path, arc by
arc, with flow/compare_paths.py. The sessions are listed in the following
table. The run takes about 80 s and fails unless every term of the ``eco``
session is within 2 ps of the sign-off command's.

=========  ==============================================  =========================================
Session    Timing set-up                                   Parasitics
=========  ==============================================  =========================================
release    the ECO stage's set-up of release 1.0           the ECO stage's own ss.spef
router     the same                                        the router's extraction, redone with the
                                                           kit's cut resistances
scaled     the same                                        the router's extraction with each net's
                                                           capacitance scaled to the sign-off's
eco        flow/eco_timing.tcl                             flow/eco_extract.tcl, both corners
=========  ==============================================  =========================================

3 Candidates
============

Each candidate cause was measured on its own. The results are given in the
following table.

=============================  ===========================================  ==================================
Candidate                      Measurement                                  Result
=============================  ===========================================  ==================================
Timer, libraries, derates,     the eco session, whose SPEF files equal      slack 0.4858 against 0.4859 ns,
input slews, constraints       the sign-off command's                       every term within 0.4 ps
Extraction rules and corner    rules files and model of both extractions    the same calibre file at each
                                                                            corner, one model, index 0
Cut resistances                resistance of each cut in the database       setRC.tcl values, not the kit's
                               at extraction                                (section 4), 1.6 ps of slack
Clock nets                     drivers without parasitics in the release    the same 997 outputs without
                               and eco sessions                             loads in both, no clock net
Derates                        launch over capture delay of core_clk (in)   1.105 in the flow, 1.106 in
                                                                            sign-off, as 1.05 over 0.95
SRAM view, Liberty files       files read, and the macros on the path       same cell libraries, SRAM copy
                                                                            without three slew limits, no
                                                                            macro on the path
Extraction engine              net loads of both SPEF files, and the        20% more capacitance on the
                               scaled session                               median net (section 4)
=============================  ===========================================  ==================================

With the sign-off command's parasitics, a session of the flow reads the
path as the command does, so everything but the parasitics is cleared. The
two SPEF files hold the same 56,212 nets.

4 Cause
=======

The flow extracts with the router's own extraction, and the sign-off command
with OpenROAD's. From the same rules the router's extraction gives more
capacitance, and more so on the many nets of small load, since the median
net gains more than the total. The following lines come from the
trace run's comparison of the ECO stage's SPEF files with those of
flow/eco_extract.tcl, the flow's over the sign-off's.

::

    eco/ss.spef against timing_trace/ss.spef, 56212 nets, 1934 clock nets
      Ratio                      Median    Total
      capacitance, all nets      1.2001   1.0685
      capacitance, clock nets    1.1854   1.1338
      resistance, all nets       0.9672   0.9603
    eco/ff.spef against timing_trace/ff.spef
      capacitance, all nets      1.1597   1.0339
      capacitance, clock nets    1.1360   1.0859

On the filter path the nets driven along the clock paths carry about 7.6%
more load in the flow's extraction, and those of the data path 4.9% more.
The root inverters and the trunk take most of the difference. The following
lines of the trace run's comparison are the five largest arc differences up
to the endpoint. Each gives the delay of the flow, of the sign-off command
and their difference, then both slews in ns and both loads in fF.

::

  Term     Pin                                                     Delay      Ref     Diff    Slew     Ref     Load      Ref
  launch   clkbuf_0_core_clk/X                                    0.4721   0.4463   0.0258  0.3486  0.3210   129.78   117.17
  launch   clkbuf_1_0_0_core_clk/Y                                0.2977   0.2767   0.0210  0.1827  0.1879   140.36   131.74
  launch   clkbuf_4_1_0_core_clk/Y                                0.3124   0.2812   0.0312  0.2293  0.2128   209.85   188.99
  launch   clkbuf_6_4__f_core_clk/Y                               0.3540   0.3140   0.0400  0.3594  0.3186   118.99   105.42
  data     rebuffer2238/X                                         0.6012   0.5804   0.0208  0.4265  0.4078    96.79    92.27

The last line is on the data path, where the four rebuffers of booth[103]
take 0.070 ns of the 0.135 ns.

The cut resistances are a second and small cause. The floorplan sets the
kit's resistance of every cut in the database, but the later stages
source the platform's setRC.tcl, whose via values replace them there
(mcon 9.249, via 4.5, via2 3.369, via3 0.377 and via4 0.0058 ohm, against
9.3, 4.5, 3.41, 3.41 and 0.38). The ECO stage's extraction therefore read
via3 and via4 at a ninth and a sixty-fifth of their resistance, which made
the flow 1.6 ps optimistic on this path.

The sessions of section 2 split each term's difference between the causes,
as given in the following table. The router's resistor network, with the
capacitance spread along it as the router spreads it, gives each clock path
about 18 ps less latency than the sign-off's. Its cause within the router's
extraction was not traced further. The parts add up to the difference.

==================  ==========  ============  ============  ============
Term (ns)           Difference  Cut           Net           Resistor
                                resistances   capacitance   network
==================  ==========  ============  ============  ============
Launch latency      +0.1940     -0.0081       +0.2204       -0.0183
Data path           +0.1349     -0.0002       +0.1367       -0.0016
Capture latency     +0.1523     -0.0072       +0.1782       -0.0187
CRPR credit         +0.0087     +0.0005       +0.0084       -0.0002
Setup time          -0.0024     0.0000        -0.0024       0.0000
Slack               -0.1654     +0.0016       -0.1681       +0.0011
==================  ==========  ============  ============  ============

5 Fix
=====

The scripts of release 1.0 stay as they are, so that ``make signoff`` still
rebuilds its figures. The ECO stage that follows times the routed database
with flow/eco_timing.tcl in place of flow/corners.tcl and its own
extraction lines. Sourced after read_db, it defines the ss and ff corners
with the kit's cell libraries and the SRAM's typical view at both, sources
setRC.tcl for wire estimates and then sets the kit's cut resistances again,
reads the mode's constraints with their 5% derates, propagates the clocks
and reads the parasitics named by ECO_SPEF_SS and ECO_SPEF_FF. It stops when
either file is missing, because the nets would otherwise keep their
estimates.

The parasitics come from flow/eco_extract.tcl, which runs in OpenROAD on the
database's DEF, one corner a session, with the kit's cut resistances and the
calibre rules at maximum RC for ss and minimum RC for ff. OpenROAD stands in
for the router here because the router's extraction was seen to disagree
with the sign-off command by 0.17 ns on this path. The files that it wrote
in the trace run equal the sign-off command's parasitics of the same layout
line for line, but for the date in their header.

6 Figures
=========

The figures before and after the fix are given in the following table.
Before is the ECO stage's set-up with its own SPEF files and after is
flow/eco_timing.tcl, both from the trace run, except for the hold figure
before, which is that of run 23 (Worst paths by class). The sign-off figures
are from the sign-off run of section 2.

==================================  ==========  ==========  ==========
Figure (ns)                         Before      After       Sign-off
==================================  ==========  ==========  ==========
Filter path, launch latency         4.1596      3.9654      3.9656
Filter path, data path              7.9096      7.7746      7.7747
Filter path, capture latency        3.6600      3.5073      3.5077
Filter path, CRPR credit            0.1704      0.1617      0.1617
Filter path, setup time             0.4197      0.4221      0.4221
Filter path, slack                  0.3205      0.4858      0.4859
Worst setup, ``func`` at ss         0.3205      0.4810      0.4816
Worst hold, ``func`` at ff          0.1404      0.1351      0.1353
==================================  ==========  ==========  ==========

After the fix the filter path no longer sets the worst setup slack, and the
steering path of Worst paths by class takes its place, as in the sign-off
command. The ECO stage's summary and the worst-path reports of release 1.0
keep the router's extraction, so they read the filter path 0.165 ns low.

7 Not run
=========

The ECO stage that will source flow/eco_timing.tcl was not run, so the file
has been exercised only by the trace run, in ``func`` with both corners in
one session. Shift mode and the typical corner were not compared, and hold
was compared only as the worst figure at ff. Several settings of the
router's own extraction were tried by hand on the same layout, and none
brought the median net within 9% of the sign-off's capacitance, so none was
kept. After the fix the terms of the filter path stay within 0.4 ps of the
sign-off command's, the worst setup figure within 0.6 ps and the worst hold
figure within 0.2 ps. These small differences were not traced. Note that the
sign-off command times one corner a session, where flow/eco_timing.tcl loads
both.
