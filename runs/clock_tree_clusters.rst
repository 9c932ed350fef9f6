.. ===========================================================================
.. clock_tree_clusters.rst : leaf clusters of the core tree
.. ===========================================================================

#################################
Leaf clusters of the core tree
#################################

1 Question
==========

The first clock tree stage limited each leaf cluster to 20 sinks and 60 um,
the width of the narrowest macro channel, so that no leaf net would have to
cross a macro. The core tree came out with a skew of 0.37 ns and register
clock slews of 340 ps, against 0.24 ns and 200 ps in the clock tree probe of
the same placement, which left the leaves to the tree builder.

2 Runs
======

The trees were built on one placed database with the same skew bound
(0.4 ns), first with the builder's own clusters and then with two cluster
limits. The figures below are the tree builder's own for core_clk at the slow
corner, on wires estimated from the placement.

==============================  =========  =======  ==========  ============  ========
Leaf clusters                   Latency    Skew     Worst slew  Leaf buffers  Wire
==============================  =========  =======  ==========  ============  ========
Builder's own                   3.62-3.86  0.240    198 ps      566           194 mm
20 sinks, 60 um                 3.27-3.64  0.366    341 ps      n/a           245 mm
12 sinks, 60 um                 3.15-3.50  0.355    337 ps      1,829         239 mm
30 sinks, 120 um                3.92-4.14  0.218    293 ps      1,019         213 mm
==============================  =========  =======  ==========  ============  ========

The tree builder reported for the first limited run::

    [WARNING CTS-0912] The tree of core_clk has a skew of 365.8 ps, and routing may add 204.0 ps.
    [INFO CTS-0901]  Latency 3272.6 - 3638.4 ps, skew 365.8 ps, largest slew at a register 340.5 ps, wire 244679 um

3 Outcome
=========

Small clusters cut the insertion delay by about 0.35 ns but spread it by half
as much again, and their leaf nets are weakly driven. Large clusters balance
slightly better but come within 0.4 ns of the 4.5 ns insertion limit before
routing. The builder's own clusters are kept, and the cluster options were
taken out of the flow.

The runs were made on one placement and one seed, and only the tree
builder's estimates were compared. The leaf nets were not routed.
