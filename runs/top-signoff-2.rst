==========================================================
Run top-signoff-2: timing of the routed top, and flat timing
==========================================================

1 Sign-off, timing and levels
=============================

Run top-signoff-2 ran ``signoff run signoff/svd_top.toml --only
timing,levels -j 8`` at commit d555284 on the layout of run top-route-7,
the nodes timed by the views of run node-eco-4. It took 15 minutes.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   fail pending/*: nothing fails under the pending row svd_top:electrical: remove the row
   OPEN  slack        fail setup/func/SS: -0.10283 ns, scan_in[16] to u_reset/g_node[0].node_reset_q$_DFF_P_/SI; 5 of 18549 endpoints miss
                      fail hold/func/TT: -0.016545 ns, u_reset/g_node[3].node_reset_q$_DFF_P_/QN to u_reset/g_node[4].node_reset_q$_DFF_P_/SI
                      fail hold/func/FF: -0.028914 ns, the same hop; 10 of 18538 endpoints miss
                      fail hold/shift/TT: -0.015022 ns, fail hold/shift/FF: -0.025096 ns, the same hop
   PASS  corners, exceptions, constrained, sdc
   FAIL  clocks       fail pending/*: nothing fails under the pending row svd_top:clocks: remove the row
   FAIL  levels       fail pending/*: nothing fails under the pending row svd_top:levels: remove the row
   figures: setup_slack_ns=-0.10283 hold_slack_ns=-0.028914 clock_latency_ns=0.5512 clock_skew_ns=0.1127
            port_skew_ns=0.0395 clock_slew_ps=59.876

The electrical limits, the clocks (port skew 39.5 ps against 44.45 ps,
clock slew 59.9 ps at TT against 60 ps) and the levels check pass, so
their pending rows are removed. The other checks did not run.

Setup misses only on scan inputs into the nodes in the functional mode,
whose budgets start from the top registers' mean arrival; hold misses on
the scan hop between two reset copies in the top's reset column.

2 Flat timing
=============

``make flat-timing`` at commit d555284 on the final layouts of runs
top-route-7 and node-eco-4, one session a corner and mode, each node's
SPEF by instance path (every driver with loads annotated):

.. code-block:: text

   ss func   FAIL setup -96.0 ps, TNS -204.0 ps; hold +1.9 ps
             FAIL insertion 648.8 ps at u_node_4/.../u_cmul18/g_product[1].g_slice[3].partial[10] (limit 595 ps)
             FAIL skew 132.2 ps over 56211 sinks, 516.6 to 648.8 ps (limit 100 ps)
             worst clock-path slew 168.3 ps at clock_trunk_26/A (the SDC sets no limit)
   ss shift  setup met, hold +3.3 ps; insertion and skew as in ss func
   ff func   setup +63.0 ps; FAIL hold -28.9 ps, TNS -136.4 ps (28 endpoints)
             insertion 469.9 ps; FAIL skew 103.5 ps, 366.4 to 469.9 ps
   ff shift  setup met; FAIL hold -25.1 ps, TNS -81.7 ps; insertion and skew as in ff func

The hold misses at FF are the scan hop into node 4's reset copy and the
top's channel input registers and basis FIFO registers behind their input
ports (-2.7 to -12.2 ps).

At SS the nodes' sinks average 586.3 ps and the top's registers span 516.6
to 633.6 ps (mean 594.0 ps); on placement estimates (run top-route-4) the
top's registers sat at 459.6 to 560.0 ps and the node pins at about
312 ps, against 322.7 ps at node 7's pin in the flow's final report. The
extracted trunk is slower than its estimate and drives a slow edge into
some of its buffers.
