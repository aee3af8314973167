================================================================
Run node-signoff-5: node with leaves of 24 registers, after its ECO
================================================================

1 Result
========

The full sign-off run of the node (``make signoff-node SIGNOFF_ARGS=--record
JOBS=6`` at commit 5f5f89b, layout of run node-route-4) took 36 minutes on
six jobs and ended in SIGNOFF FAIL. Every check passes but one: routing,
LVS by trace, parasitics and clocks pass and failed only on their pending
rows, which are now removed, and record wrote the run's figures to
``runs/signoff.csv``. DRC ran on 45 sampled windows.

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.006603 ns, node_index[1] to index[1]$_DFF_P_/D;
                      1 of 12526 endpoints miss
                      setup/func/TT +0.142 ns, setup/func/FF +0.220 ns on the same path
                      hold/func/SS +0.024 ns, hold/func/TT +0.014 ns
   PASS  clocks       slew/func/TT: 38.219 ps (at most 60); 0 of 5993 pins over
                      port_skew/func/SS/clk: 0.018651 ns (at most 0.04445)
   PASS  routing      0 violations, 0 shorts, 0 of 41900 signal nets open
   PASS  lvs          0 of 41902 nets open, 0 shorts
   PASS  power        52.7 mW on the run test=workload, mode func, corner TT
   figures: cell_area_um2=5721.9 wire_length_um=2.6584e+05 power_mw=52.704
            setup_slack_ns=-0.006603 hold_slack_ns=0.006172 timed_endpoints=25564

2 Cause
=======

The one miss is an input: ``node_index[1]`` enters at its budget of 450 ps
after the port registers' clock and passes three HB4xp67 delay cells
(about 320 ps), which the global-route repair put in for the input's hold
budget, before ``index[1]``. The internal paths that the flow's final
report names (``u_operands/y_operand[30]`` into a partial product, -5.6 ps)
meet setup in sign-off's extraction.

3 Next
======

An ECO round whose setup repair aims at 30 ps (``flow/node/eco.tcl`` aims
at 20 ps, and the routed node read 25.7 ps below its estimate) is tried on
the same routed node.
