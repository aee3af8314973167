=====================================
Run node-eco-1: ECO on the routed node
=====================================

1 Repair
========

Run node-eco-1 (flow/node/eco.tcl as of commit 4912e75, 4 threads) read the
routed node of run node-route-1 with its extracted parasitics and repaired
it in place. Its first report equals the sign-off figures of run
node-signoff-2.

.. code-block:: text

   eco: before
   worst slack max -7.45
   worst slack min -1.01
   eco: slew violations 75
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   final | 0 | 1 | 0 | 0 | 3 | +0.0% | 0.341 | ... | g_lane[0].u_lane/u_cmul18/...partial[22]/D
   [INFO RSZ-0046] Found 158 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 136 hold buffers.
   eco: 283 nets to reroute (3 from markers), 146 wires removed

Setup took one threshold-voltage swap and three pin swaps. Hold repair,
with the flow's 8 ps margin, put 136 buffers mostly on chain inputs. Only
the new and resized cells moved (138 cells, at most 6.5 um).

2 Detailed routing
==================

Detailed routing of the patched node took 1 h 59 min on 4 threads, since
every pass of the router visits the whole block. The markers fell from 984
to 546, 540, 16 and 3 by iteration 4, and the same three M4 spacing
markers of run node-route-1 stayed until iteration 64. Rerouting their
nets from scratch does not clear them, so they come from the pin access at
the SRAM edge rather than from the routed path.

3 Results
=========

The flow's final report (OpenRCX parasitics, SS) compares as in the
following table.

===================  ==============  ==============
Figure               node-route-1    node-eco-1
===================  ==============  ==============
Worst setup          -7.45 ps        -2.09 ps
Setup TNS            -20.22 ps       -2.09 ps
Worst hold           -1.01 ps        +3.80 ps
Slew violations      75              69
Routing markers      3               3
Utilization          52%             52%
===================  ==============  ==============

The slew misses that remain are the 68 loads of one INVx1 in lane 0,
whose input is a tie-low cell. The net is constant, so the timer of the
flow computes no slew on it and repair_design leaves it, while sign-off
holds it to the 320 ps limit. Tie cells in place of the inverter would
clear it, and that patch is not in this run.
