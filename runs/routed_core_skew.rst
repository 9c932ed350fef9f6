.. ===========================================================================
.. routed_core_skew.rst : core tree skew after routing
.. ===========================================================================

################################
Core tree skew after routing
################################

1 Failure
=========

The first routed design met setup and hold at both corners, but its core
tree, measured on the routed wires with the slow corner's maximum RC, missed
the 0.6 ns skew limit. On the tree stage's estimated wires the same tree had
0.22 ns.

::

    core_clk     8130     20     3.931   0.629    0.990     4.500   0.600  fail
    core_clk   earliest   3.302 u_bank_532_1.u_set0.u_macro/clk1
    core_clk   latest     3.931 u_deskew.g_lane[2].slots[14][18]$_DFF_P_/CLK

2 Cause
=======

The late sinks are the deskew registers in the lane strip. Their branch runs
down the channel between the lane strip and the 1064 nm column, next to the
macros' pins and the met4 straps, and the tree builder slowed it with small
inverters (clkinvlp_4, inv_1, inv_2) to match the far south-east sinks.
The routes follow their estimates closely in length (641 um against an HPWL of
590 um for the longest), but the extracted capacitance is far above the
estimate, and the small inverters turn that into delay.

======================  ==================  ===========  ===========
Net of the branch       Driver              Estimate     Extracted
======================  ==================  ===========  ===========
clknet_5_0_0_core_clk   clkinvlp_4          0.017 pF     0.029 pF
clknet_7_0_0_core_clk   inv_2               0.029 pF     0.050 pF
clknet_8_0_0_core_clk   buf_12              0.102 pF     0.152 pF
clknet_9_1__f_core_clk  buf_12              0.091 pF     0.150 pF
======================  ==================  ===========  ===========

A route of the same placement without the trunk rule (double width and
spacing on met3 and met4) reached 0.586 ns, so the wider trunk adds only part
of the error.

3 Fix
=====

A clock tree ECO stage (``make eco``) follows the route. It takes out the
fill, balances the trees again on the extracted wires with the routing
tool's own tree repair, routes the changed clock nets again, puts the fill
back and extracts both corners once more. The repair keeps a round only if
skew and slack do not get worse.

4 Figures
=========

Insertion delay and skew of core_clk are nominal latencies from the project's
clock check. Slacks are from the flow's own extraction.

==========================  ==========  =========  ==========  =========  ==========  ===========  ===
Layout                      Insertion   Skew ss    Insertion   Skew ff    Setup ss    Hold ff      DRC
                            ss (ns)     (ns)       ff (ns)     (ns)       (ns)        (ns)
==========================  ==========  =========  ==========  =========  ==========  ===========  ===
Tree stage, estimated       3.399       0.223      1.356       0.116      0.424       0.120        n/a
Routed, trunk rule          3.931       0.629      1.333       0.137      0.441       0.094        0
Routed, no trunk rule       3.777       0.586      1.294       0.120      0.448       0.092        0
Routed, after the ECO       3.876       0.367      1.338       0.109      0.542       0.084        0
==========================  ==========  =========  ==========  =========  ==========  ===========  ===

The lane trees stayed between 0.08 and 0.16 ns of skew and under 1.8 ns of
insertion throughout. The full sign-off run that preceded the ECO was made on
the routed layout without it (First full sign-off run).
