================================================================
Run node-eco-4: the node's ECO with smaller delay cells on setup
================================================================

1 Build
=======

Run node-eco-4 ran the node's ECO stage again (``make node-abstract`` at
commit 97df9b1) on the routed node of run node-route-4, with the step that
makes the delay cells on setup endpoints smaller, and wrote the three views
from it. It ran on 8 threads.

==========================  ================================================
Step                        Result
==========================  ================================================
Before                      setup -22.8 ps, hold -3.7 ps (flow parasitics)
Tie cells                   68 loads of a tie-fed INVx1 moved to tie cells
Setup repair                139 cells resized (137 by threshold voltage),
                            +20.1 ps on the ECO's estimates
Hold endpoints              242 HB1xp67 in two rounds; setup +1.9 ps
Delay cells on setup        3 delay cells made smaller; setup +20.1 ps,
                            hold +8.0 ps
Rerouting                   981 nets, 0 markers after the last pass
Final report                setup +19.0 ps, TNS 0
==========================  ================================================

2 Cause and effect
==================

In run node-signoff-5 the one miss was the input ``node_index[1]``, whose
path carried three HB4xp67 cells from the global-route repair for the
input's hold budget: -6.6 ps of setup at SS with 24.8 ps of hold to spare
at FF. A trial of the ECO with a setup margin of 30 ps in place of 20 ps
left -5.9 ps on 6 endpoints. Stepping the delay cells down one size while
the endpoint's hold keeps the 8 ps margin removed the miss: the sign-off
run of this layout passes its slack check.
