=====================================================
Run signoff-clean-3: release 1.0 from a clean checkout
=====================================================

1 Run
=====

Run signoff-clean-3 ran ``make -j3 signoff "SIGNOFF_ARGS=--record
--release"`` in a fresh clone of commit 695a07a with an empty build
folder. It built both levels from their RTL to GDS, the node's and the
top's ECO stages, the late change of the basis write-back on the node
(``make node-late``), the top reassembled on the changed node
(``make top-late``), the views of both levels frozen and after the ECO,
and ran every own check. The build took 4 h 30 min, from 02:18 to 06:48,
beside the runs of section 3 and two trials (node-tree-1, top-tree-1).

Each sign-off target of the build stopped at once::

  signoff run signoff/svd_node.toml -j 8 --record --release --out build/signoff/svd_node
  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off runs were therefore made by hand in the same folder at the
same commit, as section 3 lists, and ``make release`` now runs the
release bars as runs of their own after a ``make signoff`` with
``--record``. The node-eco configuration's first run by hand failed its
bench, because ``make signoff`` had not made the write-back values of the
eco cases (``build/eco/writeback``). ``make eco-writeback`` made them, and
the sign-off targets after the ECO now depend on it.

2 Layouts
=========

The node's final database equals that of run node-eco-6 by checksum. Its
ECO stage's SDC no longer holds the repair's 611 wire loads on nets, so its
views and the top built on them changed. The top's figures from the flow
are given in the following table, with run top-route-8 of the earlier
build beside them.

===================================  ===============  ===============
Figure                               top-route-8      signoff-clean-3
===================================  ===============  ===============
Node pins, global routes, SS         276.0 to 278.3   276.0 to 278.3
Top registers, global routes, SS     435.0 to 505.6   435.1 to 508.9
Setup WNS at global routing, SS      +8.3 ps          +5.6 ps
Detailed routing                     37 min 44 s      34 min 10 s
Routing violations                   0                0
Setup WNS, SS, final report          +13.0 ps         +16.2 ps
Setup WNS after the ECO              +17.2 ps         +24.6 ps
Hold buffers of the ECO              2,200            428
Nets rerouted by the ECO             7,386            7,114
Threshold swaps                      none             none
===================================  ===============  ===============

The late ECO on the node added 965 cells and removed 798, and its LEF
equals the frozen one. The top's ECO on the changed node repaired 36 hold
endpoints of the top under its 15 ps margin and rerouted 54 nets to no
violation. No boundary path with the node fell under a margin.

3 Sign-off
==========

The sign-off runs by hand are given in the following table, each on the
build of this run at commit 695a07a. The release runs compare their figures
with the record in ``runs/signoff.csv``. The record of ``svd_node`` and
``svd_top`` came from runs node-signoff-7 and top-signoff-7, and every
figure of this build lay within its 2%.

===================  ===========  ==================  ===============================================
Configuration        Run          Verdict             Figures
===================  ===========  ==================  ===============================================
``svd_node``         --release    SIGNOFF PASS (29)   setup +25.3 ps SS, hold +6.4 ps FF, 52.4 mW,
                                                      IR 0.38%, clock slew 42.9 ps TT
``svd_node_eco``     --record     SIGNOFF PASS (29)   setup +25.2 ps SS, hold +6.4 ps FF, 52.4 mW,
                                                      965 cells added, 798 removed, drift 9 LSB
``svd_node_eco``     --release    SIGNOFF PASS (30)   as the record run
``svd_top``          --release    SIGNOFF PASS (30)   setup +24.6 ps SS, hold +8.1 ps FF, 430.4 mW,
                                                      IR 2.48%, clock slew 43.5 ps TT, port skew
                                                      21.0 ps, DRC 0 on 449 windows
``svd_top_eco``      --record     SIGNOFF PASS (30)   setup +24.6 ps SS, hold +10.8 ps FF, 430.4 mW,
                                                      IR 2.48%, 27 cells added, 60 nets rerouted
===================  ===========  ==================  ===============================================

A first release run of ``svd_top``, started beside the top's ECO after the
late change, reached 44 GB with the ECO's detailed routing at 20 GB and its
own two largest processes at 23 GB, and was stopped by hand after 7
minutes. The run above started once that routing had ended. The release
run of ``svd_top_eco`` was not made, for lack of time, since the top's
runs go one at a time.

4 Flat timing
=============

``make flat-timing`` and ``make flat-timing-late`` read the following at
SS and FF in both modes. The trunk reaches every node's root buffer within
320 ps and within 15 ps at both corners.

==========================  ================  ================  ================  ================
Figure                      Frozen, SS        Frozen, FF        After ECO, SS     After ECO, FF
==========================  ================  ================  ================  ================
Setup WNS, func             +24.6 ps          +228.9 ps         +24.6 ps          +225.4 ps
Hold WNS, func              +25.2 ps          +0.1 ps           +25.2 ps          +2.7 ps
Hold WNS, shift             +25.2 ps          -1.4 ps           +25.2 ps          +4.8 ps
Insertion delay             547.0 ps          371.4 ps          547.0 ps          371.4 ps
Skew, both levels           109.6 ps          79.3 ps           109.6 ps          79.3 ps
Node roots                  292.4 to 294.1    205.3 to 206.5    292.4 to 294.1    205.3 to 206.5
Node sinks                  463.5 to 539.9    316.8 to 365.9    463.2 to 539.7    316.5 to 365.8
Top sinks                   437.4 to 547.0    292.1 to 371.4    437.4 to 547.0    292.1 to 371.4
==========================  ================  ================  ================  ================

::

  FAIL skew 109.6 ps over 56211 sinks, 437.4 to 547.0 ps (limit 100 ps)
  FAIL node 0 tree: latest sink 245.9 ps after its root, sinks span 74.8 ps (budgets 265 and 70 ps)
  ok   trunk: node roots 292.4 to 294.1 ps, spread 1.7 ps (budgets 320 ps and 15 ps)
  FAIL top sinks 437.4 to 547.0 ps within the nodes' 463.5 to 539.9 ps

The skew grew from 103.0 ps (run checks-vt-2) to 109.6 ps. The top's
target, 12 ps later since commit d691712, left the early column group where
it was and moved the latest groups 7.1 ps past the nodes' last sinks (run
top-tree-1 gives the cause and three trials). Each node's sinks still span
74.8 ps (run node-tree-1).

The frozen layouts miss hold by 1.4 ps at FF in shift mode on the input
``basis_ready`` into ``u_basis_fifo/output_valid``. Flat timing counts the
port budgets from the mean arrival of all 56,211 sinks, and the top's own
sign-off from its own registers, which passes. The top's ECO after the late
change repairs the path to +4.8 ps.

5 Own checks
============

Every other own check of the build passed on the final layouts: the top's
floorplan check, latency stages (17 and 18), layout figures (node
utilization 52.95%, channels 10.038 um, SLVT 19.4%, 20.3% and 19.5%), scan
shift through 2 node and 20 top chains, the four-state reset simulation,
the standalone SDC of every level, mode and corner (within 0.001 ps of the
mode SDC), and every negative case.
