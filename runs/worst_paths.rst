.. ===========================================================================
.. worst_paths.rst : worst paths by class and the typical-only SRAM
.. ===========================================================================

#################################################
Worst paths by class and the typical-only SRAM
#################################################

1 Run
=====

The worst paths of the layout of run 23, the sign-off layout built from a
clean checkout, were taken by class, to see what limits each part of the
design and how much the SRAM's typical-only timing view hides. This layout
contains decap cells (198,918 cells, 8,135 pF) and 52 spare gate groups, and
a hold repair follows the clock tree ECO (1,618 cells added). The figures
come from the final database of the ECO stage (eco.odb) with the flow's own
extraction, maximum RC at ss (1.60 V, 100 C) and minimum RC at ff (1.95 V,
-40 C), with propagated clocks and the constraints of each mode. The flow's
extraction now carries the kit's resistance of every cut layer, as the
sign-off command's does.

::

    make worst_paths THREADS=2 CHECKS_DIR=<folder>
    make test_worst_paths THREADS=2 CHECKS_DIR=<folder>

``make worst_paths`` runs flow/report_worst_paths.tcl once per mode and
corner, each session with a single corner: setup by class in ``func`` at
ss, the worst setup path in ``shift`` at ss, and the three worst hold paths
of each mode at ff. It then runs flow/report_sram_scaling.tcl once per mode
at ss. The classes are found by query on the netlist's instance names
(u_bank*, u_filter*, u_crossbar*, u_steer*, the lane and output ports, and
the launching and capturing registers of every crossing that the
constraints bound), and a class whose query matches nothing fails the run.
Each session writes a short report with the terms of every path and a file
with the paths in full. ``make test_worst_paths`` shows that the run fails
on a filter pattern that matches nothing and on a missing typical library.
It passed on an earlier layout and was not run again for run 23. On run 23
the six sessions took less than a minute.

The sign-off command extracts the layout on its own. On run 23 it gave
0.482 ns of setup slack in ``func`` at ss, on the steering path of section
2, against 0.320 ns here on a filter adder path. The command gives that
filter path 0.486 ns, so the flow reads the same path 0.165 ns worse. On
that path the flow has 0.19 ns more launch clock latency, 0.13 ns more data
path delay and 0.15 ns more capture clock latency than the command. The
other figures agree more closely. Setup in ``shift`` at ss was 0.387 ns in
the command against 0.347 ns here, and hold at ff 0.135 ns against
0.140 ns here. The command's worst hold path is the removal path of section
4, which the flow gives 0.144 ns, and the command gives the flow's worst
hold path 0.143 ns. The slacks below are therefore the flow's figures and
not the sign-off figures, and for setup in ``func`` they are the more
pessimistic.

2 Setup by class
================

The worst setup path of each class in ``func`` at ss is given in the
following table. Register names are given without the suffix that synthesis
adds to their cells. The limiting terms are the largest items of the path's
budget: cell and wire delay of the data path, clock skew (launch latency
less capture latency), setup time and the external or bounded delays. Wire
terms are the RC delay of the nets alone, and the load of a long net shows
in the delay of its driver.

=====================  ==============================  ======================================  ======  ====================================
Class                  Startpoint                      Endpoint                                Slack   Limiting terms (ns)
                                                                                               (ns)
=====================  ==============================  ======================================  ======  ====================================
Bank update            u_bank_532_0.pick_previous[1]   u_bank_532_0.u_set0.u_macro/din0[26]    1.083   cells 7.52 (select, 16-bit add,
                                                                                                       saturation, three rebuffers),
                                                                                                       skew 0.41
SRAM read data         u_bank_1064_1.u_set1.u_macro    u_bank_1064_1.scan_word[5]/D            1.177   half cycle from the falling edge,
                       (dout1[5])                                                                      cells 2.45 (macro 0.44, a22o 0.68),
                                                                                                       skew 0.68
Filter adder tree      u_filter.booth[103]             u_filter.g_output[3].cut_bits[72]/D     0.320   cells 7.83 (four rebuffers 2.19,
                                                                                                       fa_1 up to 1.36 each), skew 0.50,
                                                                                                       setup 0.42
Crossbar and steering  u_frame.opening_gate_start[0]   u_steer1.steer_valid/D                  0.365   cells 7.59 (range gate compare,
                                                                                                       fa carries up to 1.07), setup 0.63
Lane inputs            lane0_rxd[7]                    u_lane0.u_align.rxd_captured[7]/D       6.006   input delay 6.40, delay cells 4.33,
                                                                                                       skew -1.81
Output ports           u_output.out_data[57]           out_data[57]                            1.524   output delay 4.20, cells 3.01
                                                                                                       (delay cell 1.58)
Gray pointer buses     u_lane3.u_buffer.write_gray[3]  u_lane3.u_buffer.u_write_gray_sync      4.084   bound 6.0, clock to Q 1.19,
                                                       .capture[3]/D                                   setup 0.72
Other crossings        u_lane1.u_reset_sync.settled    u_lane1.u_running_sync.capture/D        2.695   bound 6.0, cells 2.59 (bypass
                                                                                                       mux 0.93), setup 0.69
Reset pins             rst_core_n                      _52134_/A0                              1.238   bound 6.0, buffer chain 4.67
All paths              u_filter.booth[103]             u_filter.g_output[3].cut_bits[72]/D     0.320   as the filter adder tree
=====================  ==============================  ======================================  ======  ====================================

The bank update is the path that the requirements name as a risk. It meets
setup with 1.083 ns. Against the budget of the peebles_hist specification
(section 8), which totals 6.51 ns of the 9.259 ns cycle, the path takes
8.18 ns, because its data path needs 7.63 ns where the budget gives 5.25 ns
to the read register, the forwarding select, the add and the wire to din0.
Its skew less the CRPR credit (0.16 ns) and its setup time (0.10 ns) stay
within their budgeted 0.60 and 0.11 ns. The add and saturation take most of
the data path (4.49 ns from the select's output to the first rebuffer,
against 2.50 ns budgeted), and the 1.2 ns budgeted for the wire appears as
three rebuffers (1.41 ns) rather than as wire delay. Two of them (0.98 ns)
carry the new word towards din0, and one (0.42 ns) drives the select from
the read register. The excerpt below gives its largest arcs.

::

    bank update: u_bank_532_0.pick_previous[1]$_DFF_PP0_ to u_bank_532_0.u_set0.u_macro/din0[26]
      group core_clk, slack 1.0827 ns
      terms cells 7.522, wires 0.109, skew 0.409, CRPR credit -0.246, uncertainty 0.280, setup 0.103
        0.9687 cell _34081_/COUT (sky130_fd_sc_hd__fa_1)
        0.9181 cell _34082_/COUT (sky130_fd_sc_hd__fa_1)
        0.8122 cell u_bank_532_0.pick_previous[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)

The read data path starts at the falling edge, so the macro's output delay,
the set select and the capture share half a cycle. The macro's read clock
(clk1) arrives 0.68 ns after the capture register's clock, or 0.39 ns after
the CRPR credit, which costs about as much as the macro's own delay.

::

    SRAM read data: u_bank_1064_1.u_set1.u_macro to u_bank_1064_1.scan_word[5]$_DFF_P_/D
      group core_clk, slack 1.1773 ns
      terms cells 2.445, wires 0.017, skew 0.683, CRPR credit -0.296, uncertainty 0.280, setup 0.323
        0.6803 cell _38591_/X (sky130_fd_sc_hd__a22o_2)
        0.5731 cell rebuffer9239/X (sky130_fd_sc_hd__buf_2)
        0.4403 cell u_bank_1064_1.u_set1.u_macro/dout1[5] (sky130_sram_2kbyte_1rw1r_32x512_8)

The filter's adder tree still sets the design's worst setup path in the
flow's timing. Its three full adders take 3.83 ns, and four rebuffers that
carry booth[103] to its loads take 2.19 ns ahead of them. The steering path
follows about 45 ps behind, and the sign-off command ranks it first.

::

    filter adder tree: u_filter.booth[103]$_DFF_P_ to u_filter.g_output[3].cut_bits[72]$_DFF_P_/D
      group core_clk, slack 0.3205 ns
      terms cells 7.828, wires 0.082, skew 0.500, CRPR credit -0.170, uncertainty 0.280, setup 0.420
        1.3616 cell _53544_/SUM (sky130_fd_sc_hd__fa_1)
        1.3414 cell _53547_/SUM (sky130_fd_sc_hd__fa_1)
        1.1272 cell _53373_/COUT (sky130_fd_sc_hd__fa_1)

The worst reset pin path in ``func`` ends at the A0 input of a reset bypass
multiplexer, where the mode's case analysis on scan_mode stops it, so the
timer reports it as an internal endpoint of the 6 ns bound.

3 Shift mode
============

In ``shift`` at ss the worst setup path is the recovery check from
rst_core_n to the reset pin of u_deskew.buffer_lost[2], with 0.347 ns of
slack against the 6 ns bound. Its terms are 5.68 ns of cells, a chain of
18 buffers across the die and the scan_mode multiplexer (0.35 ns), and
0.17 ns of wire. The flop's recovery time is negative and gives back
0.23 ns. The largest arcs are the last two rebuffers and the buffer ahead of
them, which drives 16 loads.

::

    all paths: rst_core_n to u_deskew.buffer_lost[2]$_DFF_PP0_/RESET_B
      group asynchronous, slack 0.3473 ns, bound 6.000 ns
      terms cells 5.682, wires 0.172, recovery -0.234, input delay 0.033
        0.5752 cell rebuffer6451/X (sky130_fd_sc_hd__buf_2)
        0.4854 cell rebuffer6427/X (sky130_fd_sc_hd__buf_4)
        0.3876 cell load_slew10147/X (sky130_fd_sc_hd__buf_12)

4 Hold
======

The three worst hold paths of each mode at ff are given in the following
table. The first two are the same in ``func`` and ``shift``. Each is a
direct connection between two registers of a bank's sweep_address whose
capture clock arrives later than the launch clock. The third in ``func`` is
a removal check from the write-side reset synchronizer of lane 1 through the
scan_mode reset multiplexer. In ``shift`` the mode's case analysis selects
the other input of that multiplexer, so a third sweep_address connection
takes its place. All of them keep more than the 0.1 ns margin of the hold
repair.

====  ===========  ===========================================  ==============================================  ======  ======================================
Rank  Mode         Startpoint                                   Endpoint                                        Slack   Limiting terms (ns)
                                                                                                                (ns)
====  ===========  ===========================================  ==============================================  ======  ======================================
1     func, shift  u_bank_532_0.sweep_address[6]                u_bank_532_0.sweep_address[15]/D                0.1404  skew 0.16 against clock to Q 0.20
2     func, shift  u_bank_532_0.sweep_address[16]               u_bank_532_0.sweep_address[25]/D                0.1416  skew 0.16 against clock to Q 0.20
3     func         u_lane1.u_buffer.u_write_reset_sync.settled  u_lane1.u_buffer.write_gray[3]/RESET_B          0.1444  removal 0.21, skew 0.07 against
                                                                                                                        cells 0.45 (multiplexer 0.17)
3     shift        u_bank_1064_0.sweep_address[7]               u_bank_1064_0.sweep_address[16]/D               0.1455  skew 0.14 against clock to Q 0.19
====  ===========  ===========================================  ==============================================  ======  ======================================

5 SRAM typical-only view
========================

The SRAM macro has a Liberty view at typical only (TT, 1.8 V, 25 C), which
the flow uses at every corner with the constraints' 10% late derate. To
estimate what that hides at ss, the standard cells' own ss-to-tt delay ratio
was measured on the design and applied to the macro.

The ratio comes from the same paths timed at both corners. The ten worst
endpoints of each SRAM class were timed at ss, and each path was then timed
at tt through the same pins with the same edges, using
sky130_fd_sc_hd__tt_025C_1v80 and the same ss extraction, so that the
corners differ by their libraries alone. Every standard-cell arc of the data
paths counts at its own slew and load at each corner, and the ratio is the
summed ss delay over the summed tt delay. The derated arc and check of the
macro were then multiplied by the ratio with set_timing_derate -late
(-cell_delay for the clock-to-output arcs, -cell_check for the setup
checks), so the constraints' own derate is kept under the scaling. The
resulting figures are given in the following table. The timer warns that
the arc derate is over 2, which is expected here.

==================================  ==========================
Figure                              Value
==================================  ==========================
Paths timed at both corners         40 per mode
Standard-cell arcs                  373
Summed cell delay, ss and tt        163.968 ns, 85.215 ns
Ratio ss to tt                      1.924
Ratio of single paths               1.829 to 1.991, median 1.896
Macro arc derate                    1.100, scaled to 2.116
Macro check derate                  1.000, scaled to 1.924
==================================  ==========================

The slack of the worst path of each SRAM class with the typical view and
with the scaled macro is given in the following table. The scaled figures
are estimates. The worst paths are the same with and without the scaling.

=======================  ========================================  ==========  ========  ========  =========
Class                    Worst path                                Mode        Typical   Scaled    Change
                                                                               (ns)      (ns)      (ns)
=======================  ========================================  ==========  ========  ========  =========
Read data                u_bank_1064_1.u_set1.u_macro/dout1[5]     func        1.1773    0.7704    -0.4069
                         to u_bank_1064_1.scan_word[5]             shift       16.5478   16.1409   -0.4069
Write data               u_bank_532_0.pick_previous[1] to          func        1.0827    0.9875    -0.0952
                         u_bank_532_0.u_set0.u_macro/din0[26]      shift       31.8237   31.7285   -0.0952
Write address, enables   u_bank_1064_0.write_to[1] to              func        2.3769    2.2817    -0.0952
                         u_bank_1064_0.u_set1.u_macro/addr0[4]     shift       33.1179   33.0227   -0.0952
Read address, enable     u_bank_532_0.read_address[17] to          func        5.2811    5.1859    -0.0952
                         u_bank_532_0.u_set1.u_macro/addr1[8]      shift       36.0220   35.9269   -0.0951
=======================  ========================================  ==========  ========  ========  =========

Every class keeps positive slack with the scaled macro. The read data now
has both the largest change and the least slack, 0.770 ns in ``func``,
because its macro arc grows from 0.440 to 0.847 ns. The bank write data
follows with 0.988 ns.

::

    ==== read data, typical view, ss
       0.4403    9.4365 ^ u_bank_1064_1.u_set1.u_macro/dout1[5] (sky130_sram_2kbyte_1rw1r_32x512_8)
                 1.1773   slack (MET)
    ==== read data, scaled, ss
       0.8471    9.8433 ^ u_bank_1064_1.u_set1.u_macro/dout1[5] (sky130_sram_2kbyte_1rw1r_32x512_8)
                 0.7704   slack (MET)
    ==== write data, scaled, ss
      -0.1982   12.6342   library setup time
                 0.9875   slack (MET)

6 If a class went negative
==========================

No class is negative, with or without the scaling. Should a later layout
lose this margin, the following measures fit this design.

- Bank write data. The requirements fix the update to one cycle, so no
  register can be added. The bank macros' port-0 clock (clk0) serves writes
  only and can arrive later than the update registers, which gives the add
  more time at the cost of hold margin on port 0. The core skew limit of
  0.6 ns leaves only about 0.12 ns for this on run 23, where the project's
  clock check measured 0.482 ns of core skew at ss on the final extracted
  wires. Beyond that, the 0.98 ns of rebuffers that carry the new word to
  din0 can be shortened by placing the add at the write pins, or by giving
  each macro of the pair its own copy of the add and saturation.
- Read data. This is the tightest SRAM class with the scaled macro. The
  read capture can move ahead of the set select, with one register per
  macro beside its read data pins, which takes the two buffers after the
  macro, the select and its buffer (2.00 ns) out of the half cycle. For the
  readout register (scan_word) the select then moves to the next cycle and
  the fixed readout latency grows by one cycle, which the interface's frame
  schedule would have to state. For the update's read register the select
  would move into the write cycle, which already runs 1.67 ns over its
  budget, so the readout is the one to change first.
- A multicycle path does not fit any SRAM class, because the bank and the
  readout present a new address and new write data in every cycle at full
  rate, so no proof of a held value is possible.

7 Not checked
=============

The scaling covers the macro's delay and setup check. Its output
transition stays at the typical value, so the slowdown of the first cell
after the macro is not estimated. Hold into and out of the macros was not
estimated at ff, where the typical view hides a faster macro. The tt
corner used the ss extraction, so the ratio leaves out any difference of
wire RC between the corners. The sign-off command's own extraction was not
used for these figures, and the cause of the 0.165 ns by which the flow
reads the filter path worse than the command was not traced.
