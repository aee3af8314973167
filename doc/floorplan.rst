===================================
Midships-SVD floorplan derivation
===================================

1 Node outline
==============

The node outline was fixed at RTL freeze from the signed-off node of run
node-signoff-6 (layout node-eco-4) and from the 53% utilization target,
counted as cells, taps and macros over the core after routing. The outline
goal of the specification's limits is 20,300 um2 of die.

=========================================  =============
Quantity                                   Value
=========================================  =============
Cells, taps and macros after routing       10,313 um2
Core needed at 53%                         19,458 um2
SRAM column width                          16.72 um
Central channel                            29.58 um
Core width (1,167 sites)                   63.018 um
Core height (1,144 rows)                   308.88 um
Core area                                  19,465 um2
Utilization at the signed-off count        52.98%
Die                                        65.178 x 311.040 um
Die area                                   20,273 um2
=========================================  =============

The width is set by the SRAM columns. Two 16.72 um columns stand flush with
the west and east core edges, and the central channel between them carries
the SRAM pins, their hold buffers and a band of logic. The channel of the
first routed node was 22.56 um wide at a core of 358.29 um height. The frozen
outline widens it to 29.58 um and takes the height down to the rows that the
signed-off cells need at 53%. The SRAM stacks take 84.1 um at the north end
and 75.7 um at the south end, so the lanes keep a middle band of about
149 um.

A margin of 1.08 um (4 rows, 20 sites) on every side holds the pins and the
row end caps. The rebuilt node is held to 53% within half a point by the
layout figures of the final layout: 53.01% in run signoff-clean-6
(``make layout-figures``). The late change adds its cells inside the
frozen outline, and that node's utilization is not held to the target.

2 Node placement
================

2.1 Macros
----------

The four channel SRAMs stand in two rows of two at the north end, and the
two basis SRAMs at the south end. Each west SRAM is mirrored (MY) and each
east SRAM is in R0, so that every M4 pin edge faces the central channel. The
summed-result buffer (128x64) stands in R0 against the east edge, above the
east basis SRAM. Stacked macros stand 0.096 um apart, because a macro's M4
obstruction counts as wide metal (0.072 um spacing) and the lowest pin of
the macro above lies 0.048 um over its bottom edge. Every macro's y lies on
a multiple of 0.048 um, which puts its pins on M4 tracks. Rows keep 1 um from each macro, and every
row segment beside a macro starts and ends with a tap cell.

2.2 Basis write-back
--------------------

The basis write-back is placed in an exclusive region between the basis
SRAMs, at the south core edge. The region spans the channel between the
SRAMs and is as many rows tall as its cells need at a fill of 70%, so that
about 30% of it stays free for the later change of the rounding. The
late change adds 997 cells and removes 738, and moves or resizes no frozen
cell (``frozen`` check of ``svd_node_eco``, run signoff-clean-6).

2.3 Pins
--------

The node's pins are placed so that node k's east pins face node k+1's west
pins at equal heights. The pin groups are given in the following table.

===========================================  ======  ==========================
Pins                                         Edge    Place
===========================================  ======  ==========================
``clk``                                      west    mid-height, M4
``bcast_out_*``                              west    above ``clk``, M4
``reduce_in_*``                              west    below ``clk``, M4
``bcast_in_*``                               east    heights of ``bcast_out_*``
``reduce_out_*``                             east    heights of ``reduce_in_*``
``rst_n``, ``node_index``, ``test_mode``,    south   middle, M5
``scan_en``, ``scan_in``, ``scan_out``
===========================================  ======  ==========================

Chain pins stand on every eighth M4 track (0.384 um), starting five tracks
from ``clk``. Each chain bus of 130 or 131 pins then spans about 50 um.

2.4 Power grid
--------------

The node has M1 and M2 rails and M5 straps of 0.12 um at a pitch of 2.7 um.
The M5 straps are the node's supply pins, which the top joins from M6. The
SRAMs' M4 supply bars are connected to the M5 straps that cross them.

3 Top outline
=============

The eight nodes stand in one row in R0, from node 0 at the west end. The
south and west margins of 10.08 um hold the clock trunk and the corner pins.
The node pitch is the node width plus a channel of about 10 um, rounded up
to the 0.048 um grid of the pin tracks, which gives a pitch of 75.216 um and
a channel of 10.038 um. Node 7 then ends at x = 601.77 um.

The top's own cells (7,282 um2 in run top-signoff-5) are placed in the
strip east of node 7, beside the basis output pins on the east edge. At a
placement density of 0.35 they spread over the strip's whole height of
325 um, and the reciprocal square root's paths missed setup by 131 ps after
the tree. The placement density is 0.50, which leaves them about two thirds
of the strip.

Soft placement blockages cover the seven channels and the south, north and
west margins. Without them global placement put 3,434 of the
orthonormalizer's cells into the channel west of node 7 (run top-vt-3),
where they caused the root word's setup misses, a register clock pin
69 um from its leaf and a scan net over the slew limit. With the channels
alone closed it moved 157 cells of the AHB-Lite registers into the south
margin under node 7, where the node leaves the wires no way out but along
the margin, and global routing stopped (run top-grt-3). Detailed placement
and repair ignore a soft blockage, so the trunk's buffers, the node reset
copies and their inverters, the scan hops and the row-end cells are placed
there by script or by repair. In run top-place-17 no top cell stands in a
channel, and the placed worst path reads -3.9 ps on the estimates.

The outline goal of the specification's limits is 220,000 um2 of die, at
a width to height of 1.9 to 2.1. The sizes are given in the following
table; the strip's fill is that of ``make check-floorplan-top`` in run
signoff-clean-6.

=========================================  =============
Quantity                                   Value
=========================================  =============
Node row (8 nodes, 7 channels)             591.69 um
Die width                                  671.000 um
Die height (node, margins 10.08 and 5.88)  327.000 um
Die area                                   219,417 um2
Width to height                            2.05
Strip east of node 7 (to the core edge)    68.15 x 324.84 um
Top cells over the strip                   30% (placement density 0.50)
=========================================  =============

The pins of the two chains of each node stand on the south edge directly
below that node's own scan pins. The other south pins run westward from the
south-east corner in order of their budget. The channel input (400 ps)
stands under the strip, nearest the channel slice, then the test pins, then
AHB-Lite (1,000 ps), which runs on under nodes 7 and 6 and leaves a gap of
2 um either side of node 7's chain pins.

4 Clock trunk
=============

The core clock enters at the south-west corner. Its trunk runs along the
south margin to the middle of the node row and branches there into a tree
of equal halves, one branch up the west margin or the channel west of each
node to a buffer beside the node's clock pin. A further branch reaches the
tree of the top's strip. Trunk buffers are BUFx12f (LVT) at most 250 um
apart.

The trunk's nets between buffers are routed on M6 and M7 only. The global
router takes M6 and M7 as the layer range of clock nets that drive no
register or block clock pin, and a check after global routing stops the flow
where such a net has a guide on another layer away from its own pins. The
trunk's non-default rule gives these nets a width of 0.160 um on M6 and M7,
one of the two widths under 0.2 um that both the width table of the
technology LEF and the DRC deck allow, with the wide-metal spacing of
0.072 um. At that width a wire has about a fifth of the minimum width's
resistance (2.4 against 11.9 ohm/um on M6). The last span from the buffer
beside each node into the node's clock pin on M4 is an ordinary route.
Flat timing checks the routed trunk: in run signoff-clean-6 its 28 nets
have 1,589.8 um of wire on M6 and 1,557.7 um on M7, and 5.6, 9.2, 15.7
and 12.3 um on M2 to M5, each a jog of at most 1.14 um or pin access
within 5.70 um, frozen and after the late change.

The specification limits the insertion delay from the corner pin to every
flop and SRAM clock pin to 595 ps and the skew across every sink of both
levels to 100 ps. The floorplan splits these targets into allocations, at
SS, late-derated:

=========================================  ===================  =====================
Allocation                                 Planned              Measured (SS)
=========================================  ===================  =====================
Trunk, corner pin to each node clock pin   at most 320 ps       289.7 to 291.1 ps
Trunk spread over the eight nodes          at most 15 ps        1.4 ps (1.0 at FF)
Node, clock pin to its latest sink         at most 265 ps       244.2 ps
Node sinks' span                           at most 70 ps        65.9 ps
Top registers against the nodes' window    inside               first 0.1 ps late,
                                                                last 9.7 ps late
=========================================  ===================  =====================

Together the planned figures give at most 585 ps of insertion and about
85 ps of skew. They serve the two targets and are not targets of their
own, so flat timing prints each beside its figure and counts only the
targets as failures. The measured figures come from ``make flat-timing`` in
run signoff-clean-6, on the frozen layouts of release 1.0.2; each node's
clock pin is read as the arrival at its root buffer's input less the
Elmore delay of the node's own wire between the two on the node's
parasitics. After the late change the node's latest sink lies 244.8 ps
after its pin and its sinks span 65.2 ps, and the top's last registers
arrive 9.1 ps after the nodes' last (``make flat-timing-late``, same
run).

The top's column tree runs the multiply-accumulate's operand registers
30 ps ahead of its other registers as useful skew for the 18 x 9 partial
products. The top's registers span 468.1 to 545.0 ps at SS against the
nodes' 468.0 to 535.3 ps, so their last arrive outside the nodes' window;
the threshold swap stage gave no clock cell another threshold. The skew
across both levels counts every sink: 77.0 ps at SS, a margin of 23.0 ps,
with 545.0 ps of insertion delay.

The thinnest flat margins, hold at FF in the functional mode (+0.9 ps
frozen, +3.0 ps after the late change) and setup at SS (+11.5 ps frozen,
+11.6 ps after the late change), are seen by neither level's own sign-off
alone (run signoff-clean-6). Flat timing, frozen and after the late
change, in both modes at SS and FF, therefore reruns after any change to
either level's netlist, routing or views, and no such change is signed off
before that run is made. ``make signoff`` runs both.
