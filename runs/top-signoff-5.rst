===========================================
Run top-signoff-5: sign-off of the final top
===========================================

1 Result
========

Run top-signoff-5 ran ``signoff run signoff/svd_top.toml -j 14 --record``
at commit 4aa2893 on the layout of run top-vt-1, the nodes timed by the
views of run node-eco-4. It took 1 h 41 min, most of it in DRC on 578
of the die's 2,888 windows, and ended in SIGNOFF FAIL with 26 checks
passing. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  size, design, structure, crossings, bench, equiv, coverage, gatesim
   PASS  parasitics, electrical, slack, power, corners, grid, macros
   PASS  placement, rtl, mutants, exceptions, constrained, sdc, lvs, ir
   PASS  levels, goals
   OPEN  clocks       14 of 16 items passed, 1048 s
                      fail slew/func/TT: 60.156 ps (at most 60), u_reset/u_reset_sync/u_stage1/CLK; 2 of 8259 pins over
   FAIL  drc          3 of 6 items passed, 5636 s
                      fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (611.08, 128.02) in svd_top, ...
                      fail rule/M4.W.3: 5 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                      fail rule/M5.W.3: 6 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
   FAIL  routing      5 of 7 items passed, 5957 s
                      fail rules/Rect_Only/M4: 27 ... clock_node_0_out at 10.080 190.278 um ...
                      fail rules/Short/M4: 16 ... clock_node_0_out and inst:u_node_0 at 10.086 190.266 um ...
   figures: setup_slack_ns=0.009593 hold_slack_ns=0.010334 power_mw=433.03 port_skew_ns=0.0396
            clock_slew_ps=60.156 utilisation_pct=62.8 ir_drop_pct=2.21

2 Timing
========

Setup and hold are met in both modes at every corner, with the node timed
by its views, as the following table shows.

======  =========  ========  =========  ========
Corner  Setup      Hold      Setup      Hold
        func       func      shift      shift
======  =========  ========  =========  ========
SS      +9.6 ps    +20.2 ps  met        +20.2 ps
TT      +141.3 ps  +19.8 ps  met        +19.8 ps
FF      +210.9 ps  +10.3 ps  met        +10.3 ps
======  =========  ========  =========  ========

The worst setup path runs from ``chan_data[20]`` into its input register,
and the worst hold path from ``u_ortho/u_echo/z_data[35]`` to
``u_reduce_port/basis_push_data[54]``.

3 Other findings
================

The clock slew at TT is 0.156 ps over its limit of 60 ps at the two flops
of the reset synchronizer, which sit at the far end of the leaf wire of
``clock_leaf_384`` (pending row svd_top:clocks). The scan inputs into the
nodes pass the crossings check as static inputs of mode func. Static IR
drop reads 1.75% on VDD and 2.21% on VSS at the 513 bump points. LVS by
trace passes. Power at the workload is 433.0 mW at TT, each node counting
with the 52.7 mW of its own run.

4 Routing and DRC
=================

Both failures lie on the trunk's wide rule. Each node's clock net
(``clock_node_0_out`` to ``clock_node_7_out``) carries the rule into the
node's clock pin on M4, where the router's checker finds two shorts with
the node and three Rect Only markers at every pin. The rule doubles the
minimum width, which ASAP7 forbids on vertical M4 and horizontal M5
(M4.W.3, M5.W.3), and the junction of ``clock_trunk_36_out`` bends on M4
(M4.AUX.3) where detailed routing of run top-route-7 had left its three
markers. Run top-signoff-1, on the stock tree without the rule, passed
both checks. The next build of the top needs a rule of an odd multiple of
the width, and no wide rule on the last span into a node pin.
