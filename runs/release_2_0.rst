.. ===========================================================================
.. release_2_0.rst : release 2.0 with gated SRAM port clocks
.. ===========================================================================

###########################################
Release 2.0 with gated SRAM port clocks
###########################################

1 Runs
======

Release 2.0 carries the events-lost bit of release 1.1 in its RTL and gates
the clock of every SRAM port by the enable that drives its chip select. The
runs that measured, built and judged it are given in the following table.
All ran on 22 December 2026.

===  ==================================================================  ==============================================
Run  What                                                                Outcome
===  ==================================================================  ==============================================
33   ``signoff run --only power`` on release 1.0's layout (commit        power_mw 147.61, of which the macros' clock
     2b0cbb4)                                                            pins 59.71 mW
34   First layout of the 2.0 RTL, whole sign-off run                     FAIL: slack (reset chains, -0.090 ns func,
                                                                         -0.040 ns shift), electrical (5 pins, 1.44 ns
                                                                         slew behind an antenna repeater); power
                                                                         101.32 mW
35   Flow on the sign-off extraction, same netlist                       flow gate -0.090 ns on the same reset chain;
                                                                         core setup group 0.152 to 0.269 ns
36   Reset chains repaired to 5.4 ns, slew repair after antenna          slack passes (+0.046 / +0.087 ns); electrical
     repair (``--only slack,electrical``)                                fails on one pin (din0[10], 1.096 ns)
37   Slew repair on the extracted wires ahead of the hold ECO            slack, electrical and clocks pass; the own
     (``--only slack,electrical,clocks``)                                clock report fails: core insertion 4.563 ns
38   Trunk nets held to 1.3 times their pins' span                       flow gate passes; core insertion 4.139 ns,
                                                                         skew 0.364 ns at ss
39   ``make signoff`` from a clean checkout of commit 9f1dd9e, with      SIGNOFF PASS, 29 passed, figures recorded;
     ``--record``                                                        every own check passes
40   Release run of the sign-off command on the layout of run 39         SIGNOFF PASS, 30 passed, record 20 of 20
41   ``make handoff`` on the layout of run 39                            every view check passes, timed netlist
                                                                         simulation passes at ss and ff
===  ==================================================================  ==============================================

Runs 34 to 38 each took the flow from synthesis or from the clock tree stage
with its database saved after each stage. Run 39 built everything from an
empty build folder with eight threads, and took 30 minutes, the sign-off
command 23 of them. Its flow figures equal those of run 38 to the last digit.

2 Power
=======

Run 33 measured the split of release 1.0 on its own layout, with the
workload run and window of its sign-off (the whole 169.3 us run). The macro
share of 109.98 mW is 10 x 5.971 mW of Liberty internal power at the clock
pins, 0.27 mW of pin switching and leakage, and the 50 mW that the limits
add as 5 mW per SRAM. The shares before and after are given in the
following table. All rest on the SRAM's typical-only model and are
estimates.

===============================  ===========  ===========  =========================
Share (mW)                       Release 1.0  Release 2.0  Source
                                 (run 33)     (run 39)
===============================  ===========  ===========  =========================
Block (power_mw)                 147.61       101.61       sign-off power
Macros                           109.98       62.50        sign-off power
Macros, Liberty power            59.98        12.50        instances.tsv
Macros, fixed 5 mW per SRAM      50.00        50.00        limits
Clock network                    13.87        14.81        sign-off power
Sequential cells                 17.85        17.84        sign-off power
Combinational cells              5.92         6.46         sign-off power
===============================  ===========  ===========  =========================

The goal of at most 105 mW is met with 3.4 mW to spare. The clock network
grew by 0.94 mW. The 20 gates take 0.09 mW of it, and the rest lies in a
tree that differs in detail, which was not traced further. The Liberty
power of the macros is that of their clock pins, with 0.27 mW of pin
switching and leakage in both releases. The estimate of the specification
(section 12.3) was 100.4 mW.

3 Port duty
===========

The duty of each port was read from the activity of the power run with
``make port_duty`` (flow/port_duty.py), as the toggle rate of the gated
clock pin over the core clock's. The groups are given in the following
table. On release 1.0's activity the same script reads 20.00 fully clocked
ports.

================  =====  ==========  ===================
Port group        Ports  Mean duty   Estimate, window
================  =====  ==========  ===================
Bank, port 0      8      0.230       at most 0.234
Bank, port 1      8      0.199       at most 0.205
Waveform, port 0  2      0.168       0.168
Waveform, port 1  2      0.168       0.168
All 20 ports             4.10        at most 4.18
================  =====  ==========  ===================

The measured bank duties lie under their bounds because merged updates and
forwarded reads take no access. The clock pins then take 12.24 mW, as the
script computes from the duty, against the 12.50 mW of Liberty power at the
macros, which adds the pins' own switching and leakage.

4 Failures and fixes
====================

Run 34 failed setup on the reset pins and slew on one net.

::

    fail setup/func/ss_100C_1v60: -0.090461 ns (at least 0), rst_core_n to _51646_/A0
    fail setup/shift/ss_100C_1v60: -0.040026 ns (at least 0), rst_lane3_n to u_lane3.u_running_sync.capture$_DFF_PP0_/D
    fail slew/func/ss_100C_1v60: 5 pins over; worst antbuf13671/A 1.442 ns (at most 1)

The reset path ran from rst_core_n on the north edge to lane 3's elastic
buffer at the south-west corner through 24 buffers of about 0.25 ns each,
6.09 ns against the 6 ns bound. Release 1.0 reached the same mux input in
4.77 ns through 19 buffers. The tree stage had repaired it to 0.03 ns of
slack on placement estimates, which the routed wires did not keep. The
flow on the sign-off extraction (run 35) read the same path 14 ps worse,
so the extraction was not the cause. The clock tree and routing stages now
repair the reset pins to 5.4 ns (RESET_REPAIR_BOUND) and report against the
constraints' 6 ns. A trial that also kept the routing stage's repair off
the reset nets left slews of 0.3 ns at the far end and missed by 0.45 ns on
the flow's figures, and was dropped.

The slew fault was a net from the deskew that antenna repair had split with
a repeater 1 mm from its driver. The routing stage now repairs slew after
antenna repair, and the ECO stage mends the slew and load misses on the
extracted wires ahead of the hold repair (run 36 left one at 1.096 ns on an
SRAM din0 pin, run 37 none).

Run 37 met every sign-off check, but the project's clock report read a core
insertion delay of 4.563 ns at ss. Before the clock ECO the routed tree had
0.638 ns of skew at 4.436 ns, and the ECO balanced the skew to 0.38 ns by
delaying the other branches. The late branch was the deskew's. Its trunk
net from clkbuf_8_7_0_core_clk in the 1064 nm column to the lane strip had
1.97 mm of wire (571 um of it on met1) for a span of 0.87 mm, routed over
the north edge round a crowded macro channel, and its load's input slew was
0.486 ns. The routing stage now holds each trunk net to 1.3 times its pins'
span plus 50 um (the router's per-net length bound, TRUNK_LENGTH_FACTOR), which
routes the trunks first. The figures before and after are given in the
following table.

=========================================  =======  =======  =======
Figure (ss, sign-off extraction)           Run 34   Run 37   Run 39
=========================================  =======  =======  =======
Setup slack, func (ns)                     -0.090   +0.489   +0.437
Setup slack, shift (ns)                    -0.040   +0.041   +0.040
Hold slack at ff, both modes (ns)          +0.108   +0.124   +0.106
Slew misses                                5        0        0
Core insertion delay (ns)                  n/a      4.563    4.139
Core skew (ns)                             n/a      0.380    0.364
Power (mW)                                 101.32   n/a      101.61
=========================================  =======  =======  =======

5 Flow on the sign-off extraction
=================================

From run 35 on, the routing and ECO stages, the clock ECO's rounds, the
flow gate and the hand-off SPEF files read parasitics that openroad
extracts from the routed DEF, one corner a session, as the sign-off command
does. On the same layout the hand-off SPEF files of run 41 equal the sign-off
command's own extraction of run 39 in every net's capacitance and resistance
(flow/spef_loads.py, ratios 1.0000 at all three corners). On run 35's
layout the router's extraction read the core insertion delay at ss as 4.258
ns against the sign-off extraction's 4.145 ns. Scaled per net to the
sign-off capacitance it read 4.122 ns, so the router's resistor network
still gives clock paths 23 to 34 ps less latency than sign-off's (3 ps at
ff), against about 18 ps on release 1.0's layout.

The less pessimistic figures saved no cells in that run. The repairs before
routing read placement and global-route estimates and did not change, the
hold ECO added no cell with either extraction, and the clock ECO kept one
round on the router's figures and none on the sign-off ones. Logic cells
were 51,018 and 51,017. In run 39 the ECO's slew repair triggered the hold
repair, which added 1,965 hold buffers near the 0.1 ns margin (release 1.0's
ECO added 1,618).

6 Clock trees and gates
=======================

The tree builder balanced the macro pins, not the gates, with the registers,
without a setting of the project's: each gate's clock pin is reached 0.343
to 0.372 ns ahead of its macro pin. The gates were placed 13.4 to 18.9 um
from their pins. The figures of the final layout of run 39 are given in the
following table, from the project's clock report on the sign-off
extraction.

==============================  ==============  ==============  =========
Figure (ns)                     ss              ff              Limit
==============================  ==============  ==============  =========
Core insertion delay            4.139           1.526           4.5
Core skew, macro pins included  0.364           0.132           0.6
Macro clock pins, latency       3.823 to 4.117
Gate clock pins, lead           0.343 to 0.372
Lane insertion delay, worst     1.903           0.674           3.5
Lane skew, worst                0.235           0.092           0.5
Gray buses, delay / spread      1.023 / 0.163   0.319 / 0.052   6 / 1.5
==============================  ==============  ==============  =========

The clock-gating checks at the 20 gates (``make gate_checks``) have at least
2.411 ns of setup slack at ss and 0.324 ns of hold slack at ff in the
functional mode, and 33.2 ns of setup in shift. The plan had estimated 4.7
ns for the bank update's write enable. The report was seen to fail on
release 1.0's database, which has no such gates.

The picture ``clock_gates.png`` shows the clock wiring over the die with the
20 gates marked, each beside its macro's clk0 or clk1 pin.

7 Sign-off and release run
==========================

Run 39 ended as follows.

::

    PASS  slack        45 of 45 items passed, 163 s
    PASS  power        8 of 8 items passed, 367 s
    PASS  ir           2 of 2 items passed, 451 s
    PASS  lvs          10 of 10 items passed, 803 s
    PASS  drc          3 of 3 items passed, 1363 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=101.61 period_ns=9.259 setup_slack_ns=0.039502 hold_slack_ns=0.10576 ...
    SIGNOFF PASS peebles_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run 40 (``signoff run signoff/peebles_hist.toml --release``) took 23
minutes on the same build folder and ended as follows.

::

    PASS  drc          3 of 3 items passed, 1365 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS peebles_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

Coverage was 100% of lines and 98.6% of branches, and the mutants 29 of 30
and 20 of 20 in control logic, with the survivor in the ring's status copy
that the specification lists (section 9.1). IR drop was 0.30% (5.3 mV).
The own checks passed: clock trees at ss and ff on the tree database and on
the final one, Gray buses at ss and ff, the four-state reset simulation
(0 unknown), the scan shift through all 12 chains, the floorplan check
(57.41% utilization, 10 macros, 203 pins, 10,707 scan flops) and the worst
paths by class.

The worst paths by class of run 39 (``make worst_paths``, the flow's timer
on the final database with the ss extraction, functional mode at 9.259 ns)
are given in the following table, with the SRAM classes also timed with the
macro scaled to ss (the project's estimate of the typical-only view). In
shift mode the worst path of all was the reset bypass from rst_lane3_n to
u_lane3.u_running_sync.capture, at +0.0409 ns.

=====================  ===========  ===========  ===================================================
Class                  Slack (ns)   Scaled (ns)  Endpoint
=====================  ===========  ===========  ===================================================
bank update            +0.8309      +0.7358      u_bank_1064_0.u_set0.u_macro/din0[28]
SRAM read data         +1.4286      +0.9849      u_bank_1064_0.scan_word[0]
filter adder tree      +0.4360                   u_filter.g_output[3].cut_bits[130]
crossbar and steering  +0.6910                   u_crossbar.queue[80]
lane inputs            +6.6035                   u_lane0.u_align.rxd_captured[17]
output ports           +1.4039                   out_data[14]
Gray pointer buses     +4.2017                   u_lane0.u_buffer.u_write_gray_sync.capture[3]
other crossings        +1.9719                   u_lane0.u_running_sync.capture
reset pins             +1.3039                   from rst_lane3_n
=====================  ===========  ===========  ===================================================

The write address and enables kept +2.2030 ns (+2.1080 ns scaled), and the
read address and enable +5.7501 ns (+5.6551 ns scaled).

8 Hand-off
==========

Run 41 (``make handoff``, 6 minutes) wrote the GDS, LEF, Liberty at ss, tt
and ff (759 arcs a corner, every arc within the 10 ps or 0.25% of flat
timing), the netlist, SPEF at three corners, both modes' SDC, and the
Gray-bus, clock, scan chain and spare cell reports. The abstract routed in
a test top with no DRC fault, the SDC check passed in both modes, and the
timed netlist simulation passed at ss and ff with deskew 12 lane cycles and
no Gray-bus edge that changed more than one bit (spread at most 0.204 ns
and delay at most 0.987 ns at ss).

9 Not checked
=============

- SRAM timing, power and IR drop rest on the macro's typical-only model.
- Metal density is not checked.
- The shift-mode reset bypass from rst_lane3_n has 0.040 ns of setup slack
  at ss, the thinnest margin of the layout.
