================================================
Run top-signoff-3: full sign-off of top-route-7
================================================

1 Result
========

Run top-signoff-3 ran ``signoff run signoff/svd_top.toml -j 7 --record``
at commit 16ddd37 on the layout of run top-route-7, the nodes timed by the
views of run node-eco-4. It was stopped after 41 minutes, in its DRC check
at 37 of 578 windows, to free the machine's memory for the top's ECO
(run top-eco-2). The checks that had ended are listed below.

.. code-block:: text

   PASS  size, design, structure, crossings, bench, equiv, coverage
   PASS  placement, grid, parasitics, electrical, corners, gatesim
   PASS  power, macros, rtl, exceptions, constrained, clocks, mutants, sdc
   PASS  lvs          7 of 7 items passed, 2194 s
   OPEN  slack        28 of 33 items passed, 879 s
                      fail setup/func/SS: -0.10283 ns, scan_in[16] to u_reset/g_node[0].node_reset_q$_DFF_P_/SI
                      fail hold/func/FF: -0.028914 ns, u_reset/g_node[3].node_reset_q$_DFF_P_/QN to u_reset/g_node[4].node_reset_q$_DFF_P_/SI
   FAIL  ir           2 of 3 items passed, 2482 s
                      fail pending/*: nothing fails under the pending row svd_top:ir: remove the row

DRC, routing, levels and the record did not end, so the run gives no
verdict and wrote no row to ``runs/signoff.csv``.

2 Findings
==========

Static IR drop on the grid of commit b27dbec, fed at the 513 bump points
of ``signoff/svd_top.power.toml``, is within the limit of 2.5%, so the
pending row svd_top:ir is removed.

=====  ====================  ==================
Rail   Worst drop            Share of 0.7 V
=====  ====================  ==================
VDD    12.2 mV               1.75%
VSS    15.5 mV               2.21%
=====  ====================  ==================

LVS by trace passes on the layout with its trunk and column tree. Slack
reads as in run top-signoff-2. The setup misses are on scan inputs in the
functional mode, whose setup paths are false there (commit ea1b046), and
the hold misses are left to the ECO stage.
