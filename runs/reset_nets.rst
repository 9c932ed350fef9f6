.. ===========================================================================
.. reset_nets.rst : reset nets rebuilt for the shift-mode bound
.. ===========================================================================

###########################################
Reset nets rebuilt for the shift-mode bound
###########################################

1 Failure
=========

A netlist with the lane resets extended to more registers (40,693 cells)
met timing through the clock tree stage but missed setup at the slow corner
after routing. All failing ends lay behind rst_lane3_n, whose pin is at the
west end of the north edge, about 1.8 mm from lane 3.

::

    Startpoint: rst_lane3_n (input port)
    Endpoint: u_lane3.u_running_sync.capture$_DFF_PP0_
         2    0.017    0.115    0.544    5.868 v _61511_/X (sky130_fd_sc_hd__mux2_4)
                                     5.339   data required time
                                    -0.530   slack (VIOLATED)

2 Cause
=======

The path passes 25 buffers before the reset bypass multiplexer. They run
down the channel at x = 305 to 320 um, but in clusters of two to six at one
place, each cluster from another repair call. Placement buffered the net
for slew alone, because the functional mode holds scan_mode at 0 and times no
path through the bypass, and later repairs added buffers beside the ones
that stood. The repair on global routes could not undo the chain.

3 Fix
=====

Once the clock tree stage takes the case analysis off scan_mode, it removes
the buffers on every reset net, the port buffers aside, and repairs the nets
afresh. In the next run 46 such buffers were taken out.

4 Figures
=========

Both runs come from netlists of the same RTL changes, except that the second
also bars and2_0 (39,796 cells). Slacks are from the flow's own extraction
at the slow corner.

==========================  ==============  ===========  ==============  ===========
Run                         Setup, global   Setup,       TNS, routed     Hold ff,
                            route (ns)      routed (ns)  (ns)            routed (ns)
==========================  ==============  ===========  ==============  ===========
Chains kept                 -0.453          -0.530       -2.960          0.084
Chains rebuilt              0.164           0.039        0               0.079
Rebuilt, after the ECO      n/a             0.145        0               0.079
==========================  ==============  ===========  ==============  ===========
