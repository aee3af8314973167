=======================================================
Run top-vt-3: the repaired top and its clock-path swaps
=======================================================

1 Build
=======

The repaired RTL and the top's flow constraints with the preset arcs and
the two bounds from ``rst_n`` (commits d26a030 and 94cf458) were built from
synthesis to GDS on 8 threads on the views of the repaired node (run
node-eco-9), as run top-route-9. The top's outline, pins, floorplan and
clock tree are those of release 1.0.1. Detailed routing ended with 0
violations after 6 passes.

==============  =========  ==============================================  ==============
Run             Commit     Stage                                           Setup at SS
==============  =========  ==============================================  ==============
top-route-9     fff2f0f    synthesis to GDS                                -58.1 ps
top-eco-4       fff2f0f    ECO, stopped in its hold step                   n/a
top-eco-5       545d419    ECO: 2,177 hold buffers, 7,607 nets rerouted    -19.7 ps
                           to 0 violations in 7 passes
top-vt-3        085fc0b    threshold swaps: none on data paths, 15 clock   +3.1 ps
                           cells
==============  =========  ==============================================  ==============

The figures are those of the flow's reports with the flow's constraints,
setup at SS and hold over its corners. The worst hold slack after the ECO
and after the swaps is +8.8 ps.

2 The ECO's null path
=====================

Run top-eco-4 stopped in the ECO's hold step with ``get_property object is
null``. The SI pin of ``u_channel/input_data[45]``, fed from ``scan_in[17]``,
had a hold path at +2.3 ps and no setup path in the functional mode, and
the step read the setup slack that bounds the extra margin of scan inputs
from the path that was not there. Commit 545d419 gives such an endpoint the
delay cells that the base margin needs and no more. The node's ECO has no
such endpoint, so its results are unchanged (run node-eco-10 repeated
node-eco-9 and gave the same views, so the top's floorplan stage did not
run again).

3 Setup after the ECO
=====================

Before the ECO, the worst path ran from ``u_ortho/u_rsqrt/partial_seed[1]``
through the reciprocal square root into
``u_ortho/u_register_file/g_root[3].root_data[15]``: 804 ps of data path,
of which about 100 ps is the wire from the reciprocal square root to the
register file, and a capture clock 87 ps earlier than the launch clock with
the derates (550.9 against 424.3 ps, 39.2 ps of it given back by clock
reconvergence pessimism removal). After the ECO, nine endpoints stayed
below zero: the four root words' bit 15 (-19.7 to -12.6 ps) and the
reciprocal square root's own ``partial_low[21]`` to ``[25]`` (-18.7 to
-1.4 ps). Every data cell on their paths was SLVT already, so the swap
stage of release 1.0.1 swapped nothing.

The registers of each root word hang on a branch of their own, a leaf
buffer under a clock gate under one or two pad buffers, which serves no
other register, and the root words' launched paths had more than 275 ps of
setup slack. The reciprocal square root's partial sums hang on one leaf
buffer of 14 registers, launched from ``lookup_normalized[0]`` on another.
Commit 085fc0b swaps such single-branch clock cells, RVT on the capturing
side and SLVT on the launching side, while the endpoint gains, the total
negative slack does not grow and the worst hold slack stays above its
floor. In run top-vt-3 it swapped 15 clock cells (the root words' leaf
buffers, clock gates and pad buffers, the partial sums' leaf buffer to RVT,
and ``lookup_normalized``'s leaf buffer to SLVT), and no swap was undone.
The root words reached +6.3 to +7.9 ps and the partial sums +3.1 to
+20.2 ps; the worst hold slack stayed at +8.8 ps.

4 Cause
=======

The RTL of the reciprocal square root and of the register file did not
change. The root words' path was met on the top of release 1.0.1 (setup
+20.9 ps at SS in sign-off), so the miss comes from the placement of this
build, which put the register file's root words about 100 ps of wire away
from the reciprocal square root. The placement was not changed, since a new
placement of the top and its tree takes about two hours before any sign-off
can start.

5 Late change
=============

Run node-late-7 took the late change of the basis write-back again on the
repaired node (997 cells added, 738 removed, none resized or moved, 1,175
nets rerouted to 0 violations), and run top-late-2 reassembled the top of
top-vt-3 on it with the top's ECO script: 28 hold buffers, 73 nets
rerouted to 0 violations, setup +6.7 ps and hold +15.0 ps in the flow's
final report. The clock cells of section 3 kept their swaps.

6 Flat timing and own checks
============================

``make flat-timing`` on top-vt-3 and node-eco-10 (run checks-vt-3) and
``make flat-timing-late`` on top-late-2 and node-late-7 (run
checks-late-1), at SS and FF in both modes:

=============================  ===================  ===================
Figure                         Frozen               After the ECO
=============================  ===================  ===================
Setup, SS / FF                 +3.1 / +252.6 ps     +6.7 / +250.8 ps
Hold, SS / FF (func)           +25.4 / +6.3 ps      +25.9 / +6.7 ps
Insertion delay, SS / FF       553.3 / 381.5 ps     553.2 / 381.5 ps
Skew, SS / FF                  89.7 / 69.7 ps       89.6 / 69.7 ps
``rst_n`` to ``chan_ready``    696.3 ps SS          the same
``rst_n`` to ``basis_valid``   767.1 ps SS          the same
Trunk wires                    FAIL                 FAIL
=============================  ===================  ===================

The two resets' bounds are one core period, 889 ps; at FF the arrivals are
485.2 and 549.3 ps. The trunk wire check failed on two segments on M4:

    FAIL trunk_wires: 2 wire segments of trunk nets leave M6 and M7 for
    more than 1.14 um and more than 5.70 um from their pins, first:
    clock_column_out runs 1.92 um on M4 from (623.38, 83.24) to
    (625.31, 83.24)

The second is 1.20 um of ``clock_trunk_20_out`` on M4 from (455.53, 5.48)
to (456.73, 5.48) um. Both lie on the routed top of top-route-9; the ECO
leaves the trunk as routed. Their cause was not looked into. Reading the
DEF also showed segments that the check passed although they are no pin
access, among them 39.37 um of ``clock_column_out`` on M5 that ends at a
branch buffer's pin and so came within the check's reach of that pin.

``make negative`` then failed on the global-route check of the trunk
(``flow/top/trunk_layers.tcl``):

    FAIL trunk-layers passed on its bad input (3 s): trunk_layers: 28 trunk
    nets on M6 and M7 but for their pin access

Its bad input copies the longest M6 or M7 guide of a trunk net onto M4,
here 160.74 um of ``clock_trunk_24``, which ends at the net's pin, and the
check took any guide that touched a pin as pin access. Every other case
of the harness, the slow ones included, failed as expected. Commit
66befe2 asks, in both trunk checks, that a segment off M6 and M7 lie
wholly within ten routing cells of a pin of its net. On the layout of
this run the global-route check then passes the real trunk and fails its
negative case, and the routed-DEF check finds five segments:

    clock_column_out runs 1.92 um on M4 from (623.38, 83.24) to (625.31, 83.24)
    clock_column_out runs 7.41 um on M4 from (629.29, 83.24) to (636.71, 83.24)
    clock_column_out runs 39.37 um on M5 from (640.67, 146.45) to (640.67, 185.82)
    clock_column_out runs 3.26 um on M5 from (621.52, 84.43) to (621.52, 87.70)
    clock_trunk_20_out runs 1.20 um on M4 from (455.53, 5.48) to (456.73, 5.48)

The allocation lines put the node trees at 244.3 ps and a span of 65.9 ps
(65.2 ps after the ECO), the trunk at 287.0 to 294.2 ps (spread 7.2 ps),
and the top's registers from 1.6 ps before the nodes' first sink to
14.7 ps after their last. The latency, layout figure, floorplan, scan
shift and four-state reset checks passed; the node's utilization is
53.01% and the SLVT shares 19.5% (node), 21.1% (top) and 19.7% (both).

7 Sign-off
==========

Record runs (``--record``) in this checkout, one at a time for the top,
with four jobs each:

=====================  ===================  ==============================================
Run                    Verdict              Figures
=====================  ===================  ==============================================
node-signoff-9         SIGNOFF PASS (28)    ``svd_node`` on node-eco-10: setup +20.6 ps SS,
                                            hold +6.6 ps FF, 52.46 mW, IR 0.38%
node-late-signoff-5    SIGNOFF PASS (29)    ``svd_node_eco`` on node-late-7: setup +20.3 ps,
                                            hold +6.7 ps, 997 cells added, drift 9 LSB
node-late-signoff-6    SIGNOFF FAIL         the same with a thirteenth bench run, restart:
                                            ``fail bench/runs: 13 runs (at most 12)``
node-late-signoff-7    SIGNOFF PASS (29)    node-late-signoff-5 repeated with twelve runs
top-signoff-8          SIGNOFF FAIL (26)    ``svd_top`` on top-vt-3: routing, clocks and
                                            electrical failed (section 8); setup +3.1 ps
                                            SS, hold +11.7 ps FF, 431.4 mW, IR 2.49%, DRC 0
                                            on 449 windows, mutants 27 of 30 and 18 of 20
=====================  ===================  ==============================================

``svd_top_eco`` was not run: top-late-2 keeps the tree and the trunk's
wires that fail in top-signoff-8.

8 The top's sign-off failures
=============================

The clocks check of run top-signoff-8 failed at TT in both modes:

    fail slew/func/TT: 136.62 ps (at most 60),
    u_ortho/u_rsqrt/lookup_normalized[6]$_DFF_P_/CLK; 3 of 8359 pins over

``lookup_normalized[6]`` stands at x = 534.1 um, in the channel west of
node 7, and its clock comes from ``clock_leaf_397`` at x = 602.9 um in the
strip, 69 um away, with the leaf's other 13 registers within 4 um of it;
the wire to it adds 41.7 ps at SS. The leaf's own swap to SLVT (section 3)
changed its drive, not that wire. The top's placement put 3,738 cells,
448 um2, into that channel between y = 20 and 193 um, nearly all of the
orthonormalizer; the channels between the other nodes hold 13 to 19 cells
each. The same placement set the 100 ps of wire on the root words' path of
section 3. No placement blockage keeps the top's logic out of the
channels, which hold the trunk's feeds, the reset copies and the scan hop
buffers beside each node.

The routing check of the same run failed on four metal spacing markers
on M6 and M7 between the trunk net ``clock_trunk_24_out``, which climbs
that channel to node 7's clock pin, and the signal net ``net17552``, at
x = 531.4 to 531.7 um.

Its electrical check failed on two pins over the 320 ps slew limit at SS
in both modes:

    fail slew/func/SS: 2 pins over; worst
    u_ortho/u_cmac/partial_low[0][14]$_DFF_P_/SI 0.4303 ns (at most 0.32),
    wire18428/Y 0.4249 ns (at most 0.32)

The buffer ``wire18428`` stands in the same channel.

Two placement trials of the top, uncommitted, in folders of their own:

- Run top-place-13 closed the seven channels to standard cells with hard placement
  blockages over the nodes' height. Global placement then left channel 6
  to 7 empty, but detailed placement stopped on the row-end cells that
  the floorplan had put in the channels (DPL-0033).
- Run top-place-14 set the false path from ``rst_n`` into the register data pins
  again after the scan swap (section 9). Global placement put 3,431 cells
  into channel 6 to 7, as the build's own placement had put 3,434, so the
  lost exception is not the cause of the spill.

The repair is a new placement of the top that keeps its logic out of the
channels while leaving their row-end cells, the trunk's feeds, the reset
copies and the scan hop buffers in place, or a clock buffer beside the far
registers as an ECO; neither was run here, and both need the top's
sign-off and flat timing again.

9 The flow's reset exceptions
=============================

The top's flow constraints enable the timer's preset and clear arcs and
make the paths from ``rst_n`` into the register data pins false. The
false path names the pins that ``all_registers -data_pins`` returns when
the constraints are first read, before the floorplan's scan swap, which
deletes each flop and creates its scan twin. The exception is lost with
the old pins: the written constraints of every later stage keep it only
for the nodes' input pins. From placement on, the paths from ``rst_n``
through the synchronizer's preset into the top's registers were timed
against the one-core-period bound on ``rst_n`` of the functional
constraints. On the placed top of top-route-9 the worst path was such a
path, -152.9 ps into ``u_sequencer/fifo_committed[4]``, and repair had
buffered the reset wires of the synchronizer for it. At global routing,
repair also chased the path into the enable of the basis FIFO's output
clock gate, which the false path never named (-81.1 ps in run top-grt-2,
a global-route run with the inputs of commit 66befe2, stopped). In run
top-place-14, with the false path set again, the placed top's worst path
was -6.0 ps on the estimates. Neither path is timed in sign-off, which enables
no preset arcs. Setting the false path again after the scan swap, and on
the clock gates' enables, is left to the next layout of the top.
