=====================================
Run node-place-1: first placed node
=====================================

1 Setup
=======

The node was synthesized at full size with one lane (commit 606fd30's RTL of
the node), swapped to scan flops, placed in the 58.2 x 338.9 um outline of the
floorplan derivation and timed at SS on the placed database. Clocks were
ideal, parasitics were estimated from placement, and the 5% derates, the
10% macro derate and the 27 ps setup uncertainty were in.

2 Result
========

The timer reported the following lines.

.. code-block:: text

   wns max -92.93
   tns max -8114.77
   worst slack min -53.48
   g_lane[0].u_lane/u_cmul18/partial_low[2][25]$_DFF_P_/D  833.82  926.75  -92.93 (VIOLATED)

The worst path runs from the operand register ``u_operands/y_operand[23]``
through 27 cells of the first multiplier stage (an 18 x 9 partial product
with its carry-propagate adder) to ``partial_low``. The next groups are the
unregistered ``node_index`` strap into the sequencer and the channel store
(down to -50 ps) and the sequencer's phase register into the lane (-36 ps).

A check of the placed database with ``scripts/check_placed.tcl`` then found
9,938 supply pins of placement-repair buffers on no net.

3 Fix
=====

The multiplier gets a carry-save stage before its final adder, and the strap
is registered on entry as every node port is. The flow now applies the global
connections after every detailed placement and after the repair that follows
the clock tree.

4 Figures
=========

The figures of this run are compared with the target in the following
table.

===================  ===========  ==============
Figure               Target       node-place-1
===================  ===========  ==============
Setup WNS at SS      -45 ps       -92.9 ps
Setup TNS at SS      n/a          -8,115 ps
Hold WNS at SS       n/a          -53.5 ps (not yet repaired)
Cells                25,000       35,405
Utilization          53%          52.3%
===================  ===========  ==============
