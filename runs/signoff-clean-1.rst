===============================================================
Run signoff-clean-1: make signoff from a clean checkout
===============================================================

1 Build
=======

Run signoff-clean-1 ran ``make signoff`` in a fresh clone of commit 23283df
with an empty build folder and an empty HOME, at a lowered priority beside
the top's detailed routing of run top-route-6. Every flow stage ran on 8
threads, as the flow pins it.

2 Result
========

The node was rebuilt from its RTL to its final layout in 1 h 25 min
(synthesis to the fill of its routed layout). Every database it wrote is
bit for bit the one of the layout that was signed off, by the checksums
that the flow prints after each step:

==================  =====================  ==========
Step                Checksum of the .odb   Equal
==================  =====================  ==========
1_synth             3692f0aa54e018e5c78c   yes
2_floorplan         e436f441f0cb626e09e0   yes
3_place             ee6588ad58f646249a4e   yes
4_cts               66e3411e3617200e0083   yes
5_1_grt             14671d6d129e9fb53e59   yes
5_route, 6_final    5809d3239bf1fef0e006,  yes
                    987edaf9a2e8de12dfff
==================  =====================  ==========

The top's synthesis wrote the same netlist as the build of run top-route-6
(``1_2_yosys.v`` of equal checksum), and the four-state reset simulation
passed.

The ECO stage then stopped with a segmentation fault in its delay-cell
step, after its setup and hold repair had reached the same figures as run
node-eco-4 (setup +1.9 ps, hold +8.0 ps on its estimates). The step read
timing paths that it had found before it changed a cell, after the change;
in the build of run node-eco-4 the stale paths had happened to hold the
same endpoints. Since ``make -k`` goes on past a failed target, the top's
stages, the node's sign-off and the own checks that depend on the ECO were
not made.

3 Fix
=====

Commit 341f935 names the endpoints before any cell changes and moves the
script to ``flow/common/eco.tcl``. Run again on the routed node of this
build (run node-eco-5), the stage wrote the same database
(``6_final.odb``), the same netlist and DEF, and a GDS that differs from
that of run node-eco-4 only in the dates of its library and structure
records, and the same three views. The signed-off GDS was kept in place,
so the node's sign-off run node-signoff-6 still names its inputs.

4 Open
======

``make signoff`` has not yet run to its end from a clean checkout: the top's
stages, both sign-off runs and the own checks follow the ECO in that run.
