===================================================================
Run top-route-7: the top routed to GDS with its trunk and column tree
===================================================================

1 Build
=======

Run top-route-7 routed the global routing of run top-route-6 (clock tree of
run top-route-5, views of the signed-off node) with the flow of commit
872b536: the trunk's wide rule off M1 to M3 and a cap of 12 passes. The
final stage (``make top-final``, flow of commit d555284) filled, extracted
and reported the layout and merged the node's GDS. Every stage ran on 8
threads.

==========================  ============  ================================================
Step                        Time          Result
==========================  ============  ================================================
Detailed routing            1 h 45 min    3 markers after 12 passes, 34.4 GB at the peak
Final stage                 about 35 min  setup +22.8 ps at SS, TNS 0, no slew or
                                          capacitance violation (flow's final report)
==========================  ============  ================================================

====  ================
Pass  Markers after it
====  ================
0     14,689
1     2,071
2     1,229
3     75
4     7
5     7
6     3
7-11  3
====  ================

The three markers are Rect Only markers at one place of ``clock_trunk_36``
on M4 (x 611.1 um, y 128.0 um), in the top's column, where the trunk's
wide wires meet. No antenna violation was found.

2 Final stage
=============

The trunk named each buffer's output net as the buffer, and the timer read
the SPEF nodes of those 259 nets as pins of the buffers and dropped them.
The final stage now renames them (commit d555284), and the report of the
layout reads:

.. code-block:: text

   worst slack max 22.82
   clk period_min = 866.18 fmax = 1154.49
    600.63 source latency u_bcast/bcast_valid$_SDFF_PN0_/CLK ^
   -322.67 target latency u_node_7/clk ^
   Design area 175554 um^2 63% utilization.

The flow's own drop analysis at the slow corner reads 2.60% on VDD and
2.26% on VSS; it is not sign-off's, whose check with the bump points has
not run on this layout.

3 Own checks
============

On this layout and the node of run node-eco-4: ``make latency-stages``
passes (reduce 17 stages, broadcast 18), ``make layout-figures`` passes
(node 51.4%, channels 10.0 um, SLVT 19.5%, 22.1% and 19.8%), ``make
scan-shift-top`` passes on all 20 chains of the top, 16 of them through
the nodes' chains, and ``make flat-timing`` fails (runs/top-signoff-2.rst
gives its figures).
