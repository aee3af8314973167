===========================================================
Run node-route-5: the node rebuilt at its frozen outline
===========================================================

1 Build
=======

Run node-route-5 built the node from its RTL at the outline fixed at RTL
freeze (commit b9b321f): a die of 65.178 x 311.040 um (20,273 um2) with a
central channel of 29.58 um between the SRAM columns, in place of
58.158 x 360.450 um (20,963 um2) and 22.56 um. The SRAM arrangement, the
pin sides and order and the write-back region are unchanged. Its ECO stage
ran as run node-eco-6 (commit 105aef6), and its views were written from the
ECO's layout, one corner a session and without driving cells. Every stage
ran on 8 threads.

=====================  ========================================================
Stage                  Result
=====================  ========================================================
Placement              50.2% utilization, the floorplan check passes
Clock tree             79 heads, 371 leaves, 15 pass buffers
Global routing         no overflow, 25.5% of the tracks used
Detailed routing       0 violations
Final report           setup -10.5 ps at SS before the ECO
ECO                    68 tie cells, 124 hold buffers, 153 delay cells on hold
                       endpoints, 14 delay cells made smaller, 671 nets
                       rerouted, 0 violations, setup +20.5 ps (flow report)
Views                  clock tree path 156.0 to 232.8 ps (slow), 103.0 to
                       152.6 ps (fast)
=====================  ========================================================

2 The ECO's two runs
====================

The first run of the ECO stage stopped in detailed routing with

    [ERROR DRT-1231] Pin u_operands/g_basis_row\[5\].g_basis_pair\[0\].entries\[5\]$_SDFF_PP0_/SE does not have access point

on a flop whose nets the ECO had not touched. Routing again in the same
session, after the wires of that flop's nets were removed, left 122 markers
(57 shorts, 49 end-of-line keep-outs) that 64 passes did not remove. The
stage now writes the cell to ``eco_access.txt`` and runs a second time from
the routed source, with that cell's nets among those to reroute. The second
run routed clean after 4 passes.

The ECO now also sets a wire load on every net that it adds or reconnects,
from the half perimeter of its pins at 0.34 fF/um. With those loads the
setup slack after hold repair read -29.7 ps where it had read no miss, and
the repair that follows took it to +20.5 ps.

3 Figures
=========

The sign-off run of this layout is run node-signoff-7.

==========================  ================  ================
Figure                      node-signoff-6    node-signoff-7
==========================  ================  ================
Die                         20,963 um2        20,273 um2
Core                        20,064 um2        19,465 um2
Utilization (own count)     51.4%             52.95%
Setup slack at SS           +18.0 ps          +25.3 ps
Hold slack                  +6.2 ps           +6.4 ps
Power at TT                 52.7 mW           52.4 mW
Write-back region filled    not measured      69% (143.1 of 208.5 um2)
==========================  ================  ================
