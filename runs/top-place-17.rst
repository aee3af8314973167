====================================================
Run top-place-17: the top's logic kept in its strip
====================================================

1 Cause
=======

In the layout of release 1.0.2 (run top-vt-3) global placement put 3,738
of the orthonormalizer's cells into the 10 um channel west of node 7. The
root word's paths ran about 100 ps of wire between the channel and the
strip, a register in the channel was clocked from a leaf buffer 69 um
away, one scan net broke the slew limit, and signal wires crowded the
trunk's climb to node 7 (run top-signoff-8). The placement density was not
the cause, since the strip was only two thirds full.

The top's floorplan also lost the false path from ``rst_n`` into the
register data pins. The scan swap, which runs in the floorplan's hook,
recreates every flop, and an exception that names a flop's pins goes with
it. From placement to the tree the flow then repaired reset paths that
sign-off does not time (-152.9 ps at placement, run top-place-14), and at
global routing it chased the path from ``rst_n`` to the enable of the
basis FIFO's output clock gate (-81.1 ps, run top-grt-2), which no
exception had named.

2 Fix
=====

Soft placement blockages cover the seven channels and the south, north
and west margins around the nodes (``flow/top/macros.tcl``). Global
placement stays out of them, while detailed placement and repair do not
see them, so the cells that scripts put there stay legal: the trunk's
buffers, the node reset copies, the scan hops and the row-end cells. A
hard blockage over the channels stopped detailed placement on the row-end
cells (run top-place-13).

The top's floorplan hook runs the scan swap and then sources
``flow/top/reset_paths.tcl``, which ``flow.sdc`` sources as well. It sets
the false paths from ``rst_n`` to the register data pins and to the 55
clock gate enables, with the reason written there.

Two steps were needed on the way, as the following table shows. With only
the channels closed, 157 cells of the AHB-Lite registers moved into the
south margin under node 7, whose wires can leave only along the margin,
and global routing stopped on an edge there. With the margins closed too,
the inverter behind each node reset copy stayed where global placement had
put it, in the strip, and repair strung ten buffers from the copy to it.
The reset placement now takes the placement buffers off both nets, so the
inverter is placed beside its copy.

===============  ==============================  ==========  ===============
Run              Blockages and reset placement   Placed WNS  Global routing
===============  ==============================  ==========  ===============
top-place-14     none, false path set again      -6.0 ps     not run
top-place-15     channels                        -47.3 ps    stopped
top-place-16     channels and margins            -193.2 ps   not run
top-place-17     as top-place-16, inverters      -3.9 ps     -2.7 ps, no
                 placed with their copies                    overflow
===============  ==============================  ==========  ===============

The slacks are the flow's, at SS on placement and global-route estimates.
The three worst placed paths of top-place-15 ended at bits of
``u_ortho/u_cmac/product_imag``, where a buffer of the partial products'
sign register stood 123 um from its loads. After the tree of run
top-place-17 the flow read +4.1 ps.

3 Global routing
================

Run top-grt-4 routed with no overflow. The trunk's guides lie on M6 and M7
but for their pin access (43.9 um on each of M1 to M4, 51.3 um on M5), the
eight node clock pins arrive within 2.3 ps of each other (276.1 to
278.4 ps), and the top's registers from 431.1 to 505.9 ps, on global-route
parasitics at SS. In the release 1.0.2 layout the node pins spread over
7.2 ps in flat timing.
