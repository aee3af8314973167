=====================================================
Run signoff-clean-4: release 1.0 from a clean checkout
=====================================================

1 Run
=====

Run signoff-clean-4 ran ``make -j3 signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit e242796 with an empty build folder, starting at
09:25. It built both levels from their RTL to GDS, the node's and the
top's ECO stages, the late change of the basis write-back on the node
(``make node-late``), the top reassembled on the changed node
(``make top-late``), the views of both levels frozen and after the ECO,
ran the record run of each of the four sign-off configurations inside the
build, and ran every own check. The build ended at 14:22, after 4 h 58 min, and
``make`` exited with an error only where ``make flat-timing`` and
``make flat-timing-late`` report the misses of section 4.

Beside it ran a dry run of ``.ci/run`` (17 min 58 s, passed), the node
trials of runs node-tree-2 and node-tree-3 and the top trial of run
top-tree-3, each in a folder of its own.

2 Layouts
=========

The node's sign-off figures equal those of its record (run
node-signoff-7 on the layout of node-eco-6), and its record runs left
``runs/signoff.csv`` unchanged. The late ECO on the node added 965 cells
and removed 798, none resized or moved, and rerouted 1,165 nets.

The top is that of run top-tree-2, which gives its figures from the tree
to the ECO beside those of run signoff-clean-3. The threshold swap stage
found no setup miss and swapped no cell. The top's ECO on the changed node
added 3 hold buffers and rerouted 112 nets to no violation; its flow
report read +21.0 ps of setup at SS and +13.8 ps of hold at FF.

3 Sign-off
==========

Each sign-off target of the build ran with ``--record``. The node's
figures equalled its record, so ``runs/signoff.csv`` changed only in the
top's rows. The release runs were made by hand afterwards in the same
folder, each comparing its figures with that record.

===================  ===========  ==================  ===============================================
Configuration        Run          Verdict             Figures
===================  ===========  ==================  ===============================================
``svd_node``         --record     SIGNOFF PASS (28)   setup +25.3 ps SS, hold +6.4 ps FF, 52.4 mW,
                                                      IR 0.38%, clock slew 42.9 ps TT
``svd_node``         --release    SIGNOFF PASS (29)   as the record run
``svd_node_eco``     --record     SIGNOFF PASS (29)   setup +25.2 ps SS, hold +6.4 ps FF, 52.4 mW,
                                                      965 cells added, 798 removed, drift 9 LSB
``svd_node_eco``     --release    SIGNOFF PASS (30)   as the record run
``svd_top``          --record     SIGNOFF PASS (29)   setup +20.9 ps SS, hold +12.4 ps FF, 430.3 mW,
                                                      IR 2.48%, clock slew 44.9 ps TT, port skew
                                                      13.8 ps, DRC 0 on 449 windows
``svd_top``          --release    SIGNOFF PASS (30)   as the record run
``svd_top_eco``      --record     SIGNOFF PASS (30)   setup +20.9 ps SS, hold +13.0 ps FF, 430.3 mW,
                                                      IR 2.48%, 56 cells added, 119 nets rerouted
===================  ===========  ==================  ===============================================

The top's runs went one at a time. The release run of ``svd_top_eco``
was started after that of ``svd_top`` and was stopped before its end, so
it has not been made. A first release run of ``svd_top`` at
4 jobs beside the record run of ``svd_top_eco`` kept the machine above
5.7 GB free, but had checked only 92 of its 449 DRC windows after 40
minutes and was stopped; the release run above used 14 jobs once the
record run had ended.

4 Flat timing
=============

``make flat-timing`` and ``make flat-timing-late`` read the following at
SS and FF in both modes. The trunk reaches every node's root buffer within
320 ps and within 15 ps at both corners.

==========================  ================  ================  ================  ================
Figure                      Frozen, SS        Frozen, FF        After ECO, SS     After ECO, FF
==========================  ================  ================  ================  ================
Setup WNS, func             +21.3 ps          +220.1 ps         +21.3 ps          +220.3 ps
Hold WNS, func              +25.2 ps          +4.2 ps           +25.2 ps          +5.2 ps
Hold WNS, shift             +25.2 ps          +4.2 ps           +25.2 ps          +5.2 ps
Insertion delay             539.9 ps          365.9 ps          539.7 ps          365.8 ps
Skew, both levels           97.0 ps           71.3 ps           96.9 ps           71.2 ps
Node roots                  292.4 to 294.1    205.3 to 206.5    292.4 to 294.1    205.3 to 206.5
Node sinks                  463.5 to 539.9    316.8 to 365.9    463.2 to 539.7    316.5 to 365.8
Top sinks                   442.8 to 525.7    294.6 to 357.3    442.8 to 525.7    294.6 to 357.3
==========================  ================  ================  ================  ================

::

  ok   skew 97.0 ps over 56211 sinks, 442.8 to 539.9 ps (limit 100 ps)
  FAIL node 0 tree: latest sink 245.9 ps after its root, sinks span 74.8 ps (budgets 265 and 70 ps)
  ok   trunk: node roots 292.4 to 294.1 ps, spread 1.7 ps (budgets 320 ps and 15 ps)
  FAIL top sinks 442.8 to 525.7 ps within the nodes' 463.5 to 539.9 ps

After the late ECO each node's sinks span 75.0 ps. The earliest top sinks
are the multiply-accumulate's operand registers
(``u_ortho/u_cmac/operand_x`` and ``operand_y``), which run ahead of the
others by design; the latest sinks of both levels are a node's partial
product registers (``u_node_2/g_lane[0].u_lane/u_cmul18``).

5 Own checks
============

Every other own check of the build passed on the final layouts: the top's
floorplan check (die 671 x 327 um, 2.05; channels 10.038 um; strip
68.10 um wide, its cells at 28%), latency stages (17 and 18, every node
2), layout figures (node utilization 52.95%, channels 10.038 um, SLVT
19.4%, 20.5% and 19.5%), scan shift through 2 node and 20 top chains
(6,506 cycles, none failed), the four-state reset simulation, the
standalone SDC of every level, mode and corner (within 0.001 ps of the
mode SDC), and every negative case. ``make signoff`` fails because
``flat-timing`` and ``flat-timing-late`` report the two misses of
section 4, and for no other reason.
