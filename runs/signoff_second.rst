.. ===========================================================================
.. signoff_second.rst : second full sign-off run
.. ===========================================================================

############################
Second full sign-off run
############################

1 Run
=====

The second run judged run 9 (39,796 cells, reset chains rebuilt, and2_0
barred, clock tree ECO) and wrote the first ``runs/signoff.csv``. It took
23 minutes with four cores.

::

    PASS  drc          3 of 3 items passed, 1348 s
    FAIL  mutants      1 of 2 items passed, 965 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    ERROR rtl          0 of 1 items passed, 68 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    SIGNOFF FAIL peebles_hist (not signed off): 27 passed; failed: mutants, rtl

The npc.2 marker of the first run was gone. The figures of the run are given
in the following table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, func, ss                  0.196 ns
Hold slack, func and shift, ff         0.069 ns
Power, workload at tt                  148.6 mW
IR drop                                under 0.5 %
Router violations                      0
DRC markers                            0
Cell area                              607,416 um2
Wire length                            3.74 m
=====================================  ===============

2 Open items
============

The rtl check failed as in the first run, on the storage arrays that its
reader takes for memories. The RTL then declared each entry as a register of
its own, and the crossing constraint on the buffer entries followed the new
names. The mutant score fell below 85% on a netlist of that day, with five
survivors in the lane deskew, the ring's status handshake, the frame clear,
the lane aligner's shift and a waveform macro's read enable. Both belong to
the RTL and the bench, not to the layout.

3 Not checked
=============

The RTL changed during the run again, and the project's own checks after
the command rebuilt the flow. The Gray bus, reset and scan checks therefore
judged a later netlist. The signoff target now holds the stage databases as
they stand while its checks run, so that they judge the layout that the
command judged.
