.. ===========================================================================
.. shift_reset_paths.rst : reset bypass paths on two interim netlists
.. ===========================================================================

##############################################
Reset bypass paths on two interim netlists
##############################################

1 Failure
=========

Two netlists taken while the RTL's timing changes were under way (39,499 and
39,534 cells) missed setup at the slow corner after routing, although the
clock tree stage met timing on estimated wires. Two kinds of path failed.

- A functional path from the frame control's gate start to the steering
  registers (u_frame.gate_start[0] to u_steer1.steer_valid, -1.22 ns), which
  crosses the bank array through the macro channels.
- The shift-mode reset bypass from the lane and core reset pins to the far
  lane bands (rst_lane3_n to u_lane3.u_running_sync.capture, -0.55 ns, and
  rst_core_n to lane 3's elastic buffer, -0.78 ns).

::

    [INFO RSZ-9930] The repair is taken back (WNS -1.487, TNS -17.4, area +0.9%): timed in full, it ended worse than it began.
    [WARNING RSZ-0062] Unable to repair all setup violations.

2 Diagnosis
===========

Repair on global routes gave up on the first path, which is set by the RTL,
and left the reset bypass paths as they were. With the first path excluded
in a trial the reset paths still missed by 0.4 ns. Their chains hold runs of
clkbuf_1 and clkbuf_2 cells with loads of 2 to 7 fF close to the pin, added
by the repair on global routes to nets into reset pins (RSZ-9970), each
costing about 0.18 ns.

3 Attempts
==========

Each attempt changed one thing in the routing stage and was judged on global
routes, except the last, which ran on the routed design. Netlist A is the
39,499-cell one, B the 39,534-cell one. None was kept.

===============================================  =======  ==========  ===========  ================================
Attempt                                          Netlist  Worst (ns)  Reset (ns)   Outcome
===============================================  =======  ==========  ===========  ================================
Routing stage as it stands, global routes        A        -1.46       n/a          reference
Functional path excluded (trial only)            A        n/a         -1.29        reset paths still miss
Reset chains rebuilt again on global routes      A        -1.34       -1.19        worse, din0 paths fail too
Repair asked to close the ends within reach      A        -1.43       -1.11        no gain
Routing stage as it stands, global routes        B        -1.11       n/a          reference
Timing aimed at sign-off by tables alone         B        -0.82       -0.78        no gain on the reset paths
No electrical repair on global routes            B        n/a         n/a          slews up to 2.4 ns against 1.0
Repair of the routed design on extraction        A        -1.22       -0.77        rounds taken back, no gain
===============================================  =======  ==========  ===========  ================================

4 Outcome
=========

The RTL then registered the deskew decision inputs, rewrote the range gate
with a borrow and split the bank selects. On that netlist (40,608 cells) the
placed slack went from -0.109 to +0.575 ns, the repair on global routes no
longer gave up, and the routed design met setup with 0.250 ns and hold with
0.101 ns, the reset bypass paths included. The reset chains are still
rebuilt in the clock tree stage only. The short buffers that repair puts on
nets into reset pins remain a risk for the shift-mode bound, and the runs
above were not carried to sign-off.
