======================================================
Run node-eco-9: the repaired node and its hold at scan
======================================================

1 Build
=======

The repaired RTL (restart offset in factor beat 0, commit d26a030) was built
from synthesis to GDS on 8 threads in run node-route-6, and its ECO stage
ran three times on that routed node. The node's outline, pins and floorplan
are those of release 1.0.1.

==============  =========  ==========================================  ============
Run             Commit     ECO change                                  Result
==============  =========  ==========================================  ============
node-route-6    d26a030    none (flow final report before the ECO)     setup +16.2 ps,
                                                                       hold -14.6 ps
node-eco-7      d26a030    as in release 1.0.1                         sign-off hold
                                                                       -10.6 ps at FF
node-eco-8      b17b468    every input port's path 25 ps more margin   stopped
node-eco-9      888a8b8    scan-input paths up to 24 ps more margin    setup +20.6 ps,
                                                                       hold +5.1 ps
==============  =========  ==========================================  ============

The figures of the flow's final reports are at SS for setup and over its
corners for hold. node-route-6 took 36 minutes from synthesis to GDS, and
each ECO run about 20 minutes with the node's three views.

2 Cause and fix
===============

A run of sign-off's timing checks alone on the layout of node-eco-7
(``--only slack,clocks,electrical``) found one miss, in both modes:

    fail hold/func/FF: -0.010625 ns (at least 0), scan_in[0] to
    u_operands/g_basis_row[6].g_basis_pair[1].entries[48]$_SDFF_PP0_/SI

The path enters at a minimum input delay of -60 ps and runs through an
HB4xp67 that the ECO's hold repair added and a BUFx4 that it had resized
from the routed node's HB4xp67. The ECO's hold step read +8.0 ps there, its
margin, on the estimated loads of the new nets, and the final extraction
read -10.5 ps. The same input was the one miss of an earlier layout of the
node (run node-tree-3, -3.2 ps).

Run node-eco-8 held every path from an input port to 25 ps more margin.
Its delay cells could not reach that margin on the chain ports' registers,
whose setup slack of about 100 ps carries three HB1xp67 at most, so 208
endpoints were left under it and setup fell to -62.7 ps on the estimates.
It was stopped before routing. Run node-eco-9 gives the extra margin, up to
24 ps, to paths from the scan inputs only, with as many delay cells as the
endpoint's setup slack allows, and repairs every other endpoint as before:
253 delay cells in the first round against 250, and setup at +20.6 ps in
the final report.

3 Not checked here
==================

The sign-off of the node on node-eco-9 is recorded with the sign-off runs,
in the run table. The top built on node-route-6 and node-eco-7 was stopped
during global routing, since its node views were to change.
