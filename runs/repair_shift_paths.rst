.. ===========================================================================
.. repair_shift_paths.rst : timing repair with scan_en and scan_mode free
.. ===========================================================================

#################################################
Timing repair with scan_en and scan_mode free
#################################################

1 Cause
=======

The functional constraints hold scan_en and scan_mode at 0, so placement
repaired only the functional paths. In shift mode scan_mode bypasses the
reset synchronizers, and each reset pin then drives the resets of its whole
domain through the bypass multiplexer, bounded by the same 6 ns
set_max_delay. These paths were never timed in the flow. With both ports
left free after the first clock tree, the worst one ran from rst_core_n on
the north edge to the output register on the east edge:

::

    Startpoint: rst_core_n (input port)
    Endpoint: u_output.out_valid$_DFF_PP0_
              (recovery check against rising-edge clock core_clk)
         9    0.612    2.248 ^ _35631_/X (sky130_fd_sc_hd__mux2_4)
                       9.031   data arrival time
                       6.422   data required time

2 Fix
=====

The clock tree stage, the repair on global routes and the ECO read the
functional constraints and then take the case analysis off scan_en and
scan_mode, so that the reset bypass and the shift paths (Q to SCD) are
repaired for setup and hold together with the functional paths. The
sign-off modes keep their case analysis.

3 Figures
=========

The figures below are from the slow corner on estimated wires, after the
first clock tree and before any repair, and then after repair.

==========================  ==============  ===========  ================
Constraints                 Worst setup     Setup TNS    Worst hold (ss)
==========================  ==============  ===========  ================
Functional, ports held      0.037 ns        0            -0.990 ns
Ports free, before repair   -2.609 ns       -229.4 ns    -0.990 ns
Ports free, after repair    0.350 ns        0            0.100 ns
==========================  ==============  ===========  ================

Setup repair added 936 buffers and removed 1,658, and hold repair added 222
cells, most of them delay cells behind the lane inputs. The run used an
earlier netlist than the routed runs, and its clock tree was the probe's.
