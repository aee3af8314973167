=====================================================
Runs top-place-9 to top-route-1: first routed top
=====================================================

1 Placement
===========

Run top-place-9 placed the top of commit 4912e75 against the views of the
routed node of run node-route-1 (the ECO's views came later, see section 5).
Two causes of the reset misses of run top-place-8 were taken out after
global placement.

The reset synchronizer's output fed the eight node reset copies along the
south margin and the gates of ``chan_ready`` and ``basis_valid`` in the
top's column. Placement buffered it as one line through the copies, so the
output gates came last.

.. code-block:: text

   u_reset/u_reset_sync/_08_/Y (AO21x2)   138.6
   wire16049 ... wire16046, place14587 ... place14582, wire16040
   u_basis_fifo/_5541_/B (AND2x2)        1072.4
   basis_valid (out)                     1254.9    slack -752.9

The copies now hang on a branch buffer of their own beside the
synchronizer. A first try then read -450.6 ps on node 0's reset pin, whose
copy stood under the pin while the inverter behind it had stayed in the
middle of the die, with 18 buffers between them. Each copy's inverter now
moves with it, and the buffers that timing-driven placement had put on
these nets (18 in this run) are taken out before the cells move.

The orthonormalizer's multiply stages then left -59.9 ps with ideal clocks
(TNS -919.4 ps). A setup repair after detailed placement (new in
flow/top/post_detail_place.tcl) took the top to -6.1 ps (TNS -11.7 ps),
with 98 cells resized, mostly to a faster threshold voltage. The design
area is 174,894 um2, 62% of the core.

2 Clock tree
============

Run top-cts-4 built the stock tree on that placement. Before repair the
worst path was -128.2 ps over 791 endpoints. Its cause is the tree itself.
The orthonormalizer's gated operand registers are clocked through their
ICG on the builder's macro tree, behind 13 delay buffers, and their ungated
products on the register tree, so the launch comes about 140 ps after the
capture.

.. code-block:: text

   u_ortho/u_cmac/u_operand_gate/u_icg/GCLK          977.8
   u_ortho/u_cmac/operand_x[1][1]$_DFF_P_/CLK       1083.9   launch
   clkbuf_leaf_23_clk_regs/Y                         940.5   capture (next edge less 889)
   slack -120.5 ps (tree checkpoint, placement estimates)

Setup repair stalled near -94 ps for over half an hour, so the top's
repair after the tree is now bounded (CTS_SETUP_MAX_ITERATIONS). It ended
at -94.1 ps with 73 failing endpoints, and hold repair took the 5,101 hold
endpoints (-127.1 ps, mostly scan inputs) to +8.0 ps. With the M5 clock
wire model, the node clock pins are reached at 222 to 338 ps and the top's
registers at 550 to 770 ps, most of them between 700 and 750 ps, still over
the 595 ps limit once the node's own tree is added.

3 Global routing
================

Global routing found no overflow, with 2.9% of the track capacity used.
Repair on global-route parasitics took 21 minutes and left the following.

.. code-block:: text

   final | 15 | 1801 | 336 | 25 | 237 | +0.0% | -113.310 | ... | 87 | u_node_1/rst_n
   [INFO RSZ-0032] Inserted 712 hold buffers.
   Design area 175837 um^2 63% utilization.

The worst path now runs from node 1's reset copy into the node. The copies
hang on the register tree, which reaches them about 300 ps after the node's
own flops, so the launch comes late. Clocking each copy from the net that
clocks its node would remove this miss. It is not in this run.

4 Detailed routing
==================

Detailed routing of run top-route-1 left 18,886 markers after its first pass
of 47 minutes on 8 threads, with a peak of 25.6 GB. Most lie on M2 and M3.

.. code-block:: text

   Viol/Layer       M2     V2     M3     V3     M4     V4     M5
   EOL             812      0    206      0    127      0      8
   Metal Spacing   597      0   1669      0    513      0     68
   Recheck        3061      0   1990      0    516      0     45
   Short          1692     74    527     11    346     11     46
   eolKeepOut     4461      0    626      0    641      0     36

The second pass stood at 14,417 markers at 40% after 19 minutes. At that
rate the routing would not have ended in the time available, so the run was
stopped there, and the top has no routed database. Global routing used only
2.9% of the tracks, which points to pin access rather than congestion. The
markers' places were not written before the stop (the router writes them
every fifth pass), so this is not yet confirmed. The node's routing also
took far longer than its size suggests.

5 Figures
==========

The runs compare as in the following table (SS).

=============  ===========  ===========  ============================================
Run            Worst setup  Worst hold   Note
=============  ===========  ===========  ============================================
top-place-8    -752.9 ps    n/a          reset synchronizer output, before repair
top-place-9    -59.9 ps     n/a          before the repair after placement
top-place-9    -6.1 ps      n/a          after it, ideal clocks
top-cts-4      -94.3 ps     +7.3 ps      TNS -4,751 ps, placement estimates
top-route-1    -113.3 ps    +8.0 ps      global-route estimates, TNS -3,242.6 ps
=============  ===========  ===========  ============================================

6 Trial on the reset copies
===========================

Run top-cts-5 repeated the tree of run top-cts-4 with each reset copy
clocked from the net that clocks its node. The miss moved to the copies'
own inputs and grew, so the change was not kept.

.. code-block:: text

   final | 3 | 1641 | 157 | 5 | 91 | +0.0% | -141.380 | ... | 118 | u_reset/g_node[0].node_reset_q$_DFF_P_/D
   worst slack max -141.38
   tns max -7424.28

The synchronizer's branch now starts at the register tree's late arrival,
about 700 ps, and must reach a copy clocked with the node, about 300 ps
after the next edge, so it has about 490 ps for up to 550 um of wire.
