.. ===========================================================================
.. interface_timing_3_1.rst : reset windows and ring timing of release 3.1
.. ===========================================================================

######################################################################
Reset windows and ring timing of release 3.1
######################################################################

1 Run
=====

Run 85 gave the figures that the interface document states for entries in
flight around a lane reset and after a core reset, for the core's take of
a set after a core reset, and for the ring_clk cycle of the status copy. It
ran ``make bench-reset-probe THREADS=8`` on the RTL of release 3.1 on
24 December 2026, 27 s in all. The RTL, the layout and the testbench are
unchanged.

The probes drive lane 0 with the deskew, and the ring node, with the
reset synchronizers of the top level. The lane probe locks the aligner on
idle words and then sends error words, one code error entry per laneK_clk
cycle, so the entries counted are a run of sampling edges. It moves the
fall of rst_laneK_n, or the rise of rst_core_n, in steps of 0.25 ns over
160 ns at five core_clk phases, 3,200 runs per case and grade. The ring
probe draws 3,300 runs per grade: power-up with either pin released first,
a core reset pulse of 0.5 to 500 ns around a commit, overlapping core and
ring reset pulses, and a status snapshot at a random phase.

2 Results
=========

The probe printed the following lines.

.. code-block:: text

   Grade     fall of rst_laneK_n, before it                rise of rst_core_n, after it
   108 MHz   nearest counted 82.75, farthest dropped 91.50  first taken -32.00 to -16.25, latest lost -32.25
   125 MHz   nearest counted 80.50, farthest dropped 87.50  first taken -32.00 to -16.25, latest lost -32.25

   Configuration taken after the later reset release, largest time in ns (ring_clk cycles)
   108 MHz   power 224.4 (5.61)  core 145.6 (3.64)  both 226.5 (5.66)
   125 MHz   power 222.5 (5.56)  core 140.5 (3.51)  both 222.0 (5.55)

   Ring cycle of the status copy, counted from the cycle of record word 0
   108 MHz   2, 3
   125 MHz   2, 3

3 Derivation and comparison
===========================

The bounds stated in the interface document are derived from the RTL, and
the probe's figures are compared with them in the following table.

==============================  ====================================  ==========================
Statement                       Derived bound                         Probe, both grades
==============================  ====================================  ==========================
Entry before a lane reset       counted at 64 ns + 3 *T* or more,     within the bounds
                                dropped under 64 ns + 2 *T*
Entry after a core reset        taken from 16 ns before the rise,     within the bounds
                                lost more than 32 ns before it
Set taken after a core reset    seven ring_clk cycles (280 ns)        at most 226.5 ns
Status copy                     cycle 2 or 3, certain from cycle 4    cycle 2 or 3
==============================  ====================================  ==========================

An entry whose last word is sampled at laneK_clk edge *L* reaches the
decoder's output register at *L* + 3 cycles and the elastic buffer at
*L* + 4 cycles (64 ns). The write pointer needs two core_clk edges to cross,
one more edge loads the buffer's output register and one more the deskew
FIFO, from which the entry leaves in the next cycle. The lane reset reaches
the deskew through a two-flop synchronizer. An entry is therefore counted
when the first core_clk edge after its write comes at least 2 *T* before the
reset falls, which gives the window of one core_clk period between 64 ns
+ 2 *T* and 64 ns + 3 *T*. After a core reset, the write half of the buffer
runs from the third laneK_clk edge after the rise, and the entry that it
takes first is the one whose word was sampled two laneK_clk cycles earlier.
The -32.00 ns entries fall where the rise meets a laneK_clk edge. The take
of a set comes at most five ring_clk cycles after the later release in RTL
(two for the reset synchronizer, two for the need-config synchronizer and
one to raise the request), and three core_clk cycles later. The stated
seven cycles leave one more cycle for the synchronizers on silicon.

4 What was not run
==================

The probes run the RTL only, not the netlists, and the bounds on silicon
rest on the derivation. The lane probe uses code error entries, which
take the same path as events and markers.
