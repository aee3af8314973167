====================================
Midships-SVD integration notes
====================================

1 Views
=======

Both levels are handed off as hardened blocks, as frozen and after the late
change of the basis write-back (specification, section 14). ``make views``
builds the following files for each level from its final layouts, under
``build/views/frozen`` for the frozen design and ``build/views/eco`` for
the design after the ECO. The figures in these notes are of release
1.0.2 on the build of run signoff-clean-6, on which both levels are signed
off, frozen and after the late change; each names the run that gave it.

=====================  ===========================================================
View                   Contents
=====================  ===========================================================
GDS                    the final layout; the top's GDS holds the node's
LEF                    outline, pins and obstructions
Liberty                node at SS, TT and FF; top at SS and FF; each corner
                       written in a session of its own, without driving cells
Netlist                the final Verilog netlist
SPEF                   extracted parasitics of the final layout
SDC                    one file for each mode (func, shift) and corner (ss, ff),
                       standing alone, with the port budgets as numbers
=====================  ===========================================================

The SDC of a mode sets its port budgets against the mean clock arrival of
the level's registers. The standalone files carry that arrival as a number
for the layout and corner they were written from, and each was proved in an
sta session of its own to give every endpoint's slack within 0.001 ps of
the mode SDC's (``make views``, run signoff-clean-6). A file is valid
only for the layout it was written from.

2 Clocks
========

The core clock ``clk`` enters at the south-west corner of the top. A trunk
on M6 and M7 branches in equal halves to a buffer beside each node's clock
pin, and a further branch feeds the tree of the top's own registers. The
late arrivals below come from flat timing across both levels with each
level's extracted parasitics, on the frozen layouts (``make flat-timing``,
run signoff-clean-6). Each node's clock pin ``u_node_N/clk`` is read as
the arrival at its root buffer's input less the Elmore delay of the node's
wire between the two, which flat timing prints. After the late change
(``make flat-timing-late``, same run) the nodes' sinks arrive 469.3 to
535.9 ps at SS and 321.5 to 362.2 ps at FF, the skew at SS is 76.8 ps, and
the rest of the table is unchanged.

=================================  =================  =================
Arrival (late)                     SS                 FF
=================================  =================  =================
Node clock pins                    289.7 to 291.1 ps  202.2 to 203.2 ps
Node sinks                         468.0 to 535.3 ps  320.2 to 361.7 ps
Top sinks                          468.1 to 545.0 ps  316.4 to 380.1 ps
Insertion delay, both levels       545.0 ps           380.1 ps
Skew, both levels                  77.0 ps            63.7 ps
=================================  =================  =================

The specification's targets are the insertion delay from the corner pin
to every flop and SRAM clock pin (at most 595 ps) and the skew across
every sink of the core clock in both levels (at most 100 ps); both are met
at both corners, with 23.0 ps of skew margin at SS. The sinks of the
AHB-Lite clock ``hclk``, which has a tree of its own in the top and enters
from its own pin, are left out of both figures.

Inside a node the latest sink lies 244.2 ps after the node's clock pin at
SS (244.8 ps after the late change), and its sinks span 65.9 ps (65.2 ps),
within the floorplan's allocation of 70 ps; the trunk reaches the eight
clock pins within 1.4 ps at SS and 1.0 ps at FF, against its allocation of
15 ps. The top's first sinks arrive 0.1 ps after the nodes' first at SS
and 3.8 ps before it at FF; its last arrive 9.7 ps after the nodes' last
at SS and 18.4 ps after it at FF (9.1 and 17.9 ps after the late change).
The multiply-accumulate's operand registers run 30 ps ahead of the top's
other registers by design, and the skew above counts every sink. An
integrator who clocks other logic against these blocks should take the
windows in the table, not the allocations.

3 Port budgets
==============

The top's budgets are given against the mean arrival of its registers.
Drivers are BUFx2_ASAP7_75t_R (BUFx4_ASAP7_75t_R on the clocks) and loads
5 fF.

===========================  ========  ==========  ==========
Ports                        Clock     Input max   Output max
===========================  ========  ==========  ==========
``chan_*``                   clk       400 ps      400 ps
``basis_*``                  clk       360 ps      360 ps
``scan_*``, ``test_mode``    clk       400 ps      400 ps
AHB-Lite                     hclk      1,000 ps    1,000 ps
===========================  ========  ==========  ==========

Minimum delays are 0 ps. Each standalone SDC gives the reference
register's arrival, early and late, as a number for its layout and corner
(section 1).

The node has one set of budgets for all eight placements. Its outputs
leave 600 ps to the neighbour, and its inputs arrive at most 450 ps and at
least -60 ps after the node's mean clock arrival, so that two nodes that
each pass their own sign-off also close the hop between them.

4 Power and IR drop
===================

Power is the sign-off figure at TT with the workload's activity. Static IR
drop is the worst rail's.

=====================  ============  ========  ========  ===================
Level                  Power         IR drop   Limit     Run
=====================  ============  ========  ========  ===================
Node, frozen           52.5 mW       0.38%     0.5%      signoff-clean-6
Top, frozen            431.1 mW      2.49%     2.5%      signoff-clean-6
Top, after the ECO     431.3 mW      2.49%     2.5%      signoff-clean-6
=====================  ============  ========  ========  ===================

The node after the late change ends its sign-off run of the same build in
SIGNOFF PASS, its IR drop check included; that run's power and IR drop
figures were not recorded, so none is given here.

Of the node's 52.5 mW, 38.1 mW is SRAM power: the SRAM views' own power
at the workload over the six 256 x 64 SRAMs and the 128 x 64 register file
plus the 2.0 mW per SRAM and 1.0 mW for the register file that sign-off
adds as their stated figures (13.0 mW). The rest, 14.3 mW, is the node's
logic and clock tree. The top's 431.1 mW holds the eight nodes at their
signed-off figure, which sign-off adds as the blocks' figure (419.7 mW),
and 11.4 mW of the top's own logic and clock tree.

The top's drop is measured from bump pads on M9 at a pitch of 40 um for
each rail.

5 Resets and test
=================

``rst_n`` resets the core. It is asserted asynchronously and released
through the reset synchronizer, whose output reaches each node through a
register beside the node's reset pin. ``hresetn`` resets the AHB-Lite
fabric and is synchronous to ``hclk``. ``test_mode`` bypasses the reset
synchronizer, and ``scan_en`` selects the scan path of every flop.

Each node has two scan chains on ``scan_in[1:0]`` and ``scan_out[1:0]``.
At the top, node k's chains are on ``scan_in[2k+1:2k]`` and
``scan_out[2k+1:2k]``, and the top's own flops form chains 16 to 19, three
on ``clk`` and one on ``hclk``. A random pattern shifts through the node's
2 chains and the top's 20 in the final netlists with none failed, over
6,520 cycles: twice the longest chain, of 3,004 flops, and a window of
512 cycles (``make scan-shift-node scan-shift-top``, run
signoff-clean-6). Both targets print each chain's length. The chains invert, since the scan flops
have only QN.

6 Estimates
===========

The SRAM macros have typical views only. Both corners read those views
with a cell derate of 0.90 and 1.10 in place of 0.95 and 1.05, so every
path that starts or ends at an SRAM is an estimate, at SS and at FF alike.

Each level is extracted on its own, and flat timing reads the top's SPEF
with each node's beneath it. Coupling between the top's M6 and M7 wiring
over the nodes, the trunk's and the top's signal nets, and the nodes' own
wiring up to M5 is in neither file, so the flat figures leave it out. The
thinnest flat margin is hold at FF in the functional mode, +0.9 ps frozen
and +3.0 ps after the late change, and it is the one that coupling would
touch first; setup at SS is +11.5 ps and +11.6 ps (``make flat-timing``,
``make flat-timing-late``, run signoff-clean-6).

The shift SDCs of both levels take their port budgets from the mean clock
arrival with ``scan_en`` held at 1. OpenSTA then passes no rising edge
through a clock gate whose test enable is held at 1, so the registers
behind the gates are left out of that mean. On the final layouts of run
signoff-clean-5 (``scripts/shift_mean.tcl``, the commands of ``make
shift-mean`` run on that build) the mean that the shift SDC takes
counts 1,040 of the node's 6,000 registers and 1,821 of the top's 8,211
on ``clk``. With every gate passing the edge, the node's mean moves by
-1.1 ps at SS and -1.8 ps at FF, and the top's by +3.8 ps at SS and
+2.7 ps at FF. These figures are of release 1.0.1's layouts and were not
taken again on release 1.0.2. The shift budgets are counted from the
ungated registers until the next change of the constraints corrects it.
