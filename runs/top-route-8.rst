=============================================================
Run top-route-8: the top at its frozen outline with its trunk
=============================================================

1 Build
=======

Run top-route-8 built the top on the views of the node signed off at its
frozen outline (run node-signoff-7): a die of 671 x 327 um with the nodes
at a pitch of 75.216 um, the top's cells in the strip east of node 7, and
the trunk on M6 and M7. Placement, the tree and global routing ran at
commit f4b3034, detailed routing, the final stage, the ECO (run top-eco-3),
the threshold swaps (run top-vt-2) and the views at the same commit. Every
stage ran on 8 threads.

=====================  ==================================================
Stage                  Result
=====================  ==================================================
Placement              density 0.50, the strip's cells fill 28% of it,
                       the floorplan check passes
Clock tree             26 trunk buffers, column tree of 73 heads and 514
                       leaves, node pins 280.3 to 281.3 ps, setup +12.9
                       ps and hold +7.6 ps (placement estimates)
Global routing         no overflow, 4.9% of the tracks used, setup +8.3 ps
Detailed routing       0 violations after 7 passes, 37 min 44 s, 20.2 GB
Final report           setup +13.0 ps at SS, TNS 0
ECO                    2,200 hold buffers, 15 tie cells, 7,386 nets
                       rerouted, 0 violations after 5 passes
Threshold swaps        none needed, setup +15.8 ps at SS
=====================  ==================================================

2 Trunk
=======

Global routing held the trunk to M6 and M7 (``flow/top/pre_global_route.tcl``)
and the layer check after it passed:

    trunk_layers: M6     1689.5 um of guides
    trunk_layers: M7     1609.1 um of guides
    trunk_layers: 28 trunk nets on M6 and M7 but for their pin access
    trunk_arrivals: node pins 276.0 to 278.3 ps, spread 2.3 ps
    trunk_arrivals: top registers 435.0 to 505.6 ps

Three faults were found and fixed on the way, each at the tree stage.

=======================================  =====================================
Finding                                  Fix
=======================================  =====================================
The wide rule on the column's 41 nets    The rule on the trunk's own nets
between buffers stalled global routing   only (commit b679a49)
in the strip, which dropped it from one
net after each 30 rounds
The builder's clock net repair buffered  Trunk nets dont_touch and the
the left half's first branch and not     builder's net repair off; the
the right half's, so nodes 0 to 3 read   reset copies' pads connect across
303 ps and nodes 4 to 7 291 ps on        the hold (commit b679a49)
global routes
At 140 um spans and the minimum width    Spans of 250 um on the 0.160 um
the node pins read 350 ps on placement   rule: 280 ps
estimates
=======================================  =====================================

3 Placement density
===================

At a density of 0.35 the top's cells spread over the whole height of the
strip (325 um), and the reciprocal square root's paths read -131 ps after
the tree and -299 ps on global routes, with a launch clock 150 ps after
its capture clock in the column tree. At 0.50, with taps of four heads
and a BUFx24 at the column's entry, the tree stage ended at +12.9 ps and
detailed routing met no congestion.
