=================================================================
Run node-late-3: late ECO routed, min-area patches lost to OpenRCX
=================================================================

1 Run
=====

Run node-late-3 ran the late ECO stage (``make node-late`` at commit
8d6dfda, 4 threads) on the frozen node, with the new cells starting at the
core's corner. Every net routed. Detailed routing took 6 min 33 s, its
violations falling from 1,407 to 133, 103, 30 and 0, and no pin lacked
access. The script then extracted the routed node with OpenRCX in its own
session to time the changed registers, filled the rows and wrote the
database. The flow's final report, the views and the abstract check
followed, and the LEF was the frozen one byte for byte.

The partial sign-off of the layout (run node-late-signoff-1, ``signoff run
signoff/svd_node_eco.toml --only timing,layout,logic``) passed 19 checks, frozen and equiv among
them, and failed routing on 18,000 markers all over the node:

.. code-block:: text

   FAIL  routing      5 of 15 items passed, 453 s
           fail rules/Corner_Spacing/M3: 2617 in .../routing/violations.txt: _01_ and net6519 at 18.855 98.106 um, ...
           fail rules/Min_Area/M2: 13182 in .../routing/violations.txt: _02_ at 31.005 14.625 um, ...
   SIGNOFF FAIL svd_node_eco (not signed off): 19 passed; failed: routing; ...

The frozen node had passed the same check.

2 Cause and fix
===============

The frozen node's DEF holds 62,197 ``RECT`` patches in its routed nets,
the router's fixes for minimum area. The patched node's DEF held none. A
run of the script that wrote the database at each step still found
60,273 patches just before detailed routing, the rest having gone with
the rerouted nets. In the patched DEF every wire is written as one ordered
path, where the router writes separate segments. OpenRCX orders the wires
of the whole block when it extracts, and the ordering keeps only paths, so
the in-session extraction had rewritten every wire without its patches.

The script no longer extracts. It times the changed registers on
parasitics from the global routes after the incremental router has
routed them, and decides hold repair there, before detailed routing. The
flow's final report extracts the written database, as for every stage. On
the global routes the changed registers read setup 169.5 ps and hold
26.4 ps at FF, against 131.3 ps and 23.6 ps extracted in this run.
