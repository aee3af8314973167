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
1.0.2; each names the run that gave it.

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
the mode SDC's (``make views`` on the layouts of release 1.0.2). A file is
valid only for the layout it was written from.

2 Clocks
========

The core clock ``clk`` enters at the south-west corner of the top. A trunk
on M6 and M7 branches in equal halves to a buffer beside each node's clock
pin, and a further branch feeds the tree of the top's own registers. The
late arrivals below come from flat timing across both levels with each
level's extracted parasitics, on the frozen layouts of release 1.0.2 (run
checks-vt-3). Each node's clock pin ``u_node_N/clk`` is read as the
arrival at its root buffer's input less the node's wire between the two
(2.92 ps at SS and 3.27 ps at FF by Elmore). After the late ECO (run
checks-late-1), the nodes' sinks arrive 466.5 to 539.1 ps at SS and 319.0
to 365.0 ps at FF, the top's last sink 0.1 ps earlier at SS, and the rest
is unchanged.

=================================  =================  =================
Arrival (late)                     SS                 FF
=================================  =================  =================
Node clock pins                    287.0 to 294.2 ps  199.8 to 205.9 ps
Node sinks                         465.1 to 538.5 ps  317.7 to 364.5 ps
Top sinks                          463.5 to 553.3 ps  311.8 to 381.5 ps
Insertion delay, both levels       553.3 ps           381.5 ps
Skew, both levels                  89.7 ps            69.7 ps
=================================  =================  =================

The specification's targets are the insertion delay from the corner pin
to every flop and SRAM clock pin (at most 595 ps) and the skew across
every sink of the core clock in both levels (at most 100 ps); both are met
at both corners, with 10.3 ps of skew margin at SS. The sinks of the
AHB-Lite clock ``hclk``, which has a tree of its own in the top and enters
from its own pin, are left out of both figures.

Inside a node the latest sink lies 244.3 ps after the node's clock pin at
SS, and its sinks span 65.9 ps, within the floorplan's allocation of
70 ps; the trunk reaches the eight clock pins within 7.2 ps, against its
allocation of 15 ps. The node's views give a clock tree path of 160.1 to
228.4 ps at SS and 106.2 to 148.6 ps at FF. The top's sinks reach from
1.6 ps before the nodes' first to 14.7 ps after their last at SS (5.9 and
17.1 ps at FF): the multiply-accumulate's operand registers run 30 ps
ahead of the top's other registers by design, the latest are registers of
the reciprocal square root under one pass buffer, and the register file's
root words and the reciprocal square root's partial sums hang on clock
cells given RVT or SLVT twins as useful skew; the skew above counts them
all. An integrator who clocks other logic against these blocks should take
the windows in the table, not the allocations.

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

Minimum delays are 0 ps. In the standalone SDC of the frozen top (``make
views`` on the layouts of runs checks-vt-3 and checks-late-1) the reference
register of ``clk`` arrives at 433.4 to 507.1 ps at SS (early to late) and
at 295.1 to 342.8 ps at FF in the functional mode, and after the late ECO
at 434.2 to 506.2 ps and 295.2 to 342.8 ps.

The node has one set of budgets for all eight placements. Its outputs
leave 600 ps to the neighbour, and its inputs arrive at most 450 ps and at
least -60 ps after the node's mean clock arrival, so that two nodes that
each pass their own sign-off also close the hop between them. In the
standalone SDC the node's reference register arrives at 186.0 to 222.6 ps
at SS and 118.7 to 140.5 ps at FF, and after the late ECO at 187.3 to
223.8 ps and 120.0 to 141.4 ps.

4 Power and IR drop
===================

Power is the sign-off figure at TT with the workload's activity. Static IR
drop is the worst rail's.

=========  ============  ========  =========  =================================================
Level      Power         IR drop   Limit      Run
=========  ============  ========  =========  =================================================
Node       52.5 mW       0.38%     0.5%       node-signoff-9, node-late-signoff-7 (after ECO)
Top        431.4 mW      2.49%     2.5%       top-signoff-8, frozen only
=========  ============  ========  =========  =================================================

Of the node's 52.5 mW, 38.1 mW is SRAM power: the SRAM views' own power
at the workload over the six 256 x 64 SRAMs and the 128 x 64 register file
plus the 2.0 mW per SRAM and 1.0 mW for the register file that sign-off
adds as their stated figures (13.0 mW). The rest, 14.3 mW, is the node's
logic and clock tree. The top's 431.4 mW holds the eight nodes at their
signed-off figure, which sign-off adds as the blocks' figure (419.7 mW),
and 11.7 mW of the top's own logic and clock tree. The top of release
1.0.2 is not signed off (README).

The top's drop is measured from bump pads on M9 at a pitch of 40 um for
each rail.

5 Resets and test
=================

``rst_n`` resets the core. It is asserted asynchronously and released
through the reset synchronizer, whose output reaches each node through a
register beside the node's reset pin. ``hresetn`` resets the AHB-Lite
fabric and is synchronous to ``hclk``. ``test_mode`` bypasses the reset
synchronizer, and ``scan_en`` selects the scan path of every flop.

Each node has two scan chains on ``scan_in[1:0]`` and ``scan_out[1:0]``
(3,004 flops each). At the top, node k's chains are on
``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]``, and the top's own flops
form chains 16 to 19 (2,766, 2,767 and 2,767 flops on ``clk``, 57 on
``hclk``). Every chain shifts a random pattern through the final netlists
(run checks-vt-3). The chains invert, since the scan flops have only QN.

6 Estimates
===========

The SRAM macros have typical views only. Both corners read those views
with a cell derate of 0.90 and 1.10 in place of 0.95 and 1.05, so every
path that starts or ends at an SRAM is an estimate, at SS and at FF alike.

Each level is extracted on its own, and flat timing reads the top's SPEF
with each node's beneath it. Coupling between the top's M6 and M7 wiring
over the nodes, the trunk's and the top's signal nets, and the nodes' own
wiring up to M5 is in neither file, so the flat figures leave it out. The
thinnest flat margins (setup at SS, +3.1 ps, and hold at FF, +6.3 ps, in
run checks-vt-3) are the ones it would touch first.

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
