==========================================================
Run top-eco-8: the top's ECO routed through its pin bars
==========================================================

1 Runs
======

The top's new layout (run top-route-10, detailed routing with 0
violations) was repaired by the ECO stage and the threshold swap stage on
8 threads. The first two ECO runs stopped in detailed routing; the third
ran through.

==============  =========  ==============================================  ==============
Run             Commit     ECO and detailed routing                        Result
==============  =========  ==============================================  ==============
top-eco-6       12ac445    6,757 nets rerouted; the stage's second run     DRT-1231 twice
                           rerouted the first stop's cell as well
top-eco-7       701cfdc    as top-eco-6 and the 305 scan enable nets       DRT-1231 on an
                           (7,048 nets)                                    SI pin
top-eco-8       b345d11    as top-eco-6 and the 14,301 nets on pins with   0 violations
                           a bar on M2 (18,084 nets)                       after 5 passes
top-vt-4        b345d11    threshold swaps on top-eco-8                    no cell swapped
==============  =========  ==============================================  ==============

2 Cause
=======

Detailed routing stopped with DRT-1231, a pin without an access point, on
the SE pin of ``u_basis_fifo/g_entry[14].word[20]`` in the first pass of
run top-eco-6, on the SE pin of ``u_ortho/u_echo/z_data[39]`` in the third
pass of its second run, and on the SI pin of
``u_channel/g_entry[1].word[4]`` in the second pass of run top-eco-7. Each
stop ends the run, and the stage's second run reroutes only the cell of the
first stop, so one cell came out of each hour of routing.

All three pins are pins of the scan flop SDFHx1, whose D, SI and SE pins
carry a bar of about 1 um on M2, the lowest routing layer, besides their M1
shapes. A wire of the pin's net can end anywhere on that bar. The router
of an ECO keeps the wires of the nets that did not change and finds the
pins of such a net from those wires. Where a kept wire meets the bar inside
the router's window and every access point of the pin lies outside it, the
router has no way into the pin and stops. The ECO of the top inserts 3,264
hold buffers over the whole strip, so later passes open windows nearly
everywhere. The node's ECO, with far fewer changes, met the case once, and
the stage's second run ran through (run node-eco-6).

3 Fix
=====

``flow/top/pin_bar_nets.tcl`` lists every net on a pin with a shape on the
lowest routing layer, clock nets excepted, from the routed top: 14,301 nets
on 25,486 pins of 33 kinds, with 84 clock pins left. The ECO reads the
list as it reads routing markers and takes the wires off those nets with
the nets that it changed, so no kept wire ends on a bar. Those nets were
routed from nothing in the routed stage. The ECO script itself is
unchanged, so the node's ECO and views did not run again.

4 Results
=========

In run top-eco-8 the ECO inserted 3,264 hold buffers to a margin of 15 ps
and two delay cells, and rerouted 18,084 nets. Detailed routing went from
12,158 violations after its first pass to 663, 312, 3 and 0. The flow's
final report of the ECO reads setup +11.5 ps and hold +10.4 ps with no
setup or hold endpoint below zero and no slew or capacitance violation,
75,749 cells without filler. Run top-vt-4 found no setup endpoint below
zero and swapped nothing, so its figures are those of the ECO.

The flow's figures are read with the flow's constraints. Sign-off, flat
timing and the trunk wire check read the final layout of run top-vt-4 in
runs of their own (``runs/runs.csv``).
