=================================================================
Run top-route-4: top with its column tree, to global routing
=================================================================

1 Build
=======

Run top-route-4 built the top with ``make top-route`` at commit 5f5f89b
from the views of run node-route-4: the trunk to the node pins, the column
tree of ``flow/top/clock_trunk.tcl`` built like the node's, and the useful
skew on the multiply-accumulate's launching registers. Each stage ran on 8
threads.

==========================  ============  ================================================
Stage                       Time          Result
==========================  ============  ================================================
Floorplan                   3 min 28 s    grid built without warning
Placement                   22 min        setup -4.2 ps (TNS -25.5 ps), ideal clocks,
                                          after the placement's setup repair
Clock tree and repair       11 min 39 s   setup +15.7 ps, hold +8.0 ps on estimates
Global routing and repair   26 min 16 s   no overflow, 3.60% used, 464,223 um;
                                          setup +3.2 ps, hold +8.0 ps, 132 hold buffers
Detailed routing, pass 1    34 min 53 s   14,839 markers, 25.6 GB at the peak; stopped
==========================  ============  ================================================

2 Clock tree
============

The trunk reaches the node pins at 311.5 to 312.7 ps at SS on placement
estimates, and the node's slow view gives an internal latency of 214.5 ps
(179.1 to 249.8 ps), so the target for the top's registers is 526.6 ps.
Below the column buffer, 72 heads (55 clock gates, 16 pass buffers and one
pass buffer for the early registers) drive 513 leaves through 16 taps and
8 branches; the two gates of 1,024 registers each drive eight BUFx24 of
their own and hang on branches, as do the early groups.

.. code-block:: text

   post_cts: node pins 311.5 to 312.7 ps, internal latency 214.5 ps, target 526.6 ps
   post_cts: u_ortho/u_cmac/u_operand_gate/u_icg     161   459.6  487.5  466.7
   post_cts: clock_pass_early_0                        5   483.6  485.5  484.0
   post_cts: u_basis_fifo/g_entry[9].u_gate/u_icg    134   544.8  560.0  551.9
   post_cts: all 8203 registers 459.6 to 560.0 ps, mean 528.6 ps, 206 pad buffers

Against run top-cts-8, whose builder trees put the operand gate at 625.2 to
639.4 ps and left setup at -97.9 ps after the tree's repair, the column's
registers now spread over 100.4 ps, of which the early groups take 45 ps
by design.

3 Detailed routing
==================

The first pass left 14,839 markers, against 18,886 after 47 minutes in run
top-route-1 at a placement density of 0.60. Most lie on M2 and M3 and at
the cells' pins rather than on the clock nets:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0    317      0     14      0      0
   EOL                  0    748      0    119      0     36      0      0      0
   Metal Spacing       83    573      0   1063      0    312      0      4      0
   Recheck             15   2359      0   1366      0    278      0     13      0
   Rect Only            0     96      0     63      0    351      0      3      0
   Short                0   1521     66    319     12    239      4     10      1
   eolKeepOut           0   4155      0    364      0    334      0      0      0

The run was stopped after this pass, since the node's next ECO had changed
its views and the top is built again on them (run top-route-5).

4 Open
======

The top's registers spread over 100.4 ps on estimates and the node's view
over 70.7 ps, so the skew over both levels stands at about the
specification's 100 ps before routing: the operand gate's own registers
spread over 27.9 ps, and the basis FIFO's gates end 25 to 33 ps after the
target. The pads come in steps of 26.5 ps, too coarse to move one group by
less. Which nets carry the first pass's markers has not been read.
