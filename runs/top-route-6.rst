==================================================================
Run top-route-6: detailed routing stalls on the trunk's wide wires
==================================================================

1 Build
=======

Run top-route-6 ran ``make top-route`` at commit 23283df on the clock tree
of run top-route-5 (views of the signed-off node of run node-eco-4), on 8
threads. Global routing and its repair repeated run top-route-5: no
overflow, 3.60% of the resources used, 464,223 um, setup +3.2 ps and hold
+8.0 ps after 132 hold buffers, in 23 min 46 s.

2 Detailed routing
==================

==========  =================  ===========
Pass        Markers after it   Time
==========  =================  ===========
0           14,839             35 min 51 s
1           2,272              39 min 33 s
2           1,378              12 min 12 s
3           142                5 min 22 s
4           81                 1 min 44 s
5           33                 7 min 44 s
6           27                 5 min 10 s
7           24                 4 min 39 s
8           24                 5 min 52 s
==========  =================  ===========

After pass 5 all 33 markers were Rect Only markers on four nets of the
clock trunk, at nine places: on M2 beside trunk buffers
on the south margin (``clock_trunk_2`` at x 243.1 um, ``clock_trunk_23``
at x 345.3 um), and on M4 and M5 where the trunk's via stacks meet
(``clock_trunk_2`` at x 126.0 and 209.7 um, ``clock_trunk_33`` at x 276.4
and 367.9 um, ``clock_trunk_36`` at x 611.1 um in the top's column). The
trunk's non-default rule doubles width and spacing on every layer, and
global routing put the trunk on M4 and M5; on M1 to M3 it only reaches
the buffers' pins. The later passes took about five minutes each on one
thread with the count flat, so the run would have needed some four more
hours to reach its 64th pass. It was stopped after the ninth pass.

3 Change
========

``flow/top/pre_detail_route.tcl`` gives the rule the default width and
spacing on M1 to M3 before detailed routing, and the flow ends detailed
routing after 12 passes (``DETAILED_ROUTE_END_ITERATION``), so that a run
that does not converge leaves its markers to sign-off. Run top-route-7
routes the same global routing with both.
