===================================================================
Run node-route-4: node routed with leaves of 24 registers, and its ECO
===================================================================

1 Build
=======

Run node-route-4 rebuilt the node from its clock tree with ``make
node-abstract`` (commit b9809db) on the placement of run node-route-2: the
tree of run node-route-3 (twelve taps behind three branches) with leaves of
at most 24 registers on BUFx12f in place of 48 on BUFx24, then routing, the
ECO stage and the three views. Each stage ran on 8 threads.

==========================  ============  ================================================
Stage                       Time          Result
==========================  ============  ================================================
Clock tree and repair       3 min 50 s    79 heads, 371 leaves; setup -2.2 ps, hold -11.9 ps
                                          on estimates
Global routing and repair   13 min 39 s   no overflow, 25.9% used, setup +0.02 ps,
                                          496 hold buffers
Detailed routing            35 min 51 s   0 markers, 265,622 um
Final report, before ECO                  setup -22.8 ps (TNS -98.8 ps)
ECO                         about 25 min  68 tie cells, 139 cells resized for setup,
                                          242 delay cells at hold endpoints, 977 nets
                                          rerouted, 0 markers
Final report, after ECO                   setup -5.6 ps (TNS -5.6 ps)
Views                       about 4 min   clock tree path 179.1 to 249.8 ps (slow view)
==========================  ============  ================================================

2 Leaves
========

In run node-route-3 the leaves of 48 registers were routed as one chain
around registers that the placer had set in a ring, so that the far end of
the chain saw up to 103.9 ps of slew at SS with 20.6 ps at the leaf's
output (``clock_leaf_57``, 36 registers, 4.8 kOhm along the chain). A leaf
of at most 24 registers halves that chain. On the global routing of the
same placement, the register clock pins over 60 ps at SS fell from 360 to
none; one clock gate's input reads 62.5 ps.

3 Open
======

The ECO's setup repair reached +20.1 ps on its own estimates, in which the
resized cells' nets fall back to wire-load models, and the routed node
reads -5.6 ps in the flow's final report. The sign-off run of this layout
is node-signoff-5.
