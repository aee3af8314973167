===============================================================
Run top-late-1: the top reassembled on the node of the late ECO
===============================================================

1 Run
=====

Run top-late-1 was the first run of ``make top-late`` (commit d691712). It
read the final layout of the frozen top (run top-vt-2) and the views and
GDS of the node after the late ECO (run node-late-5), whose abstract equals
the frozen one. The top's ECO script (``flow/common/eco.tcl``, hold margin
15 ps) then timed the top against the new views, repaired it, rerouted the
changed nets and wrote the final report and the merged GDS. The script took
7 min 18 s with 4.9 GB, and detailed routing of the changed nets peaked at
20 GB.

2 Repair
========

The repair found 2 setup endpoints under its margin and 36 hold endpoints
under 15 ps, all inside the top (the worst ``u_ortho/u_entry_buffer``
slots at 13.8 ps). No boundary path with the node moved below a margin.

::

  eco: before
  worst slack max 15.83
  worst slack min 13.82
  [INFO RSZ-0046] Found 36 endpoints with hold violations.
  eco: after hold repair, new nets loaded
  worst slack max 24.03
  worst slack min 15.00
  eco: 72 nets to reroute (0 from markers, 0 for pin access), 0 wires removed
  [INFO DRT-0199]   Number of violations = 0.

The following table gives the flow's figures before and after the stage.

==========================  ==============  ==============
Figure                      top-vt-2        top-late-1
==========================  ==============  ==============
Setup WNS, SS, flow         +15.8 ps        +24.4 ps
Hold WNS, flow              +13.8 ps        +15.0 ps
Cells placed by the ECO     n/a             34
Nets rerouted               n/a             72
Routing violations          0               0
==========================  ==============  ==============

The setup figure rose because the frozen node's views of run node-eco-6
carried the wire loads of the node's ECO repair (pending row node_views),
while the late node's views were written without them.

3 Not run
=========

The sign-off of ``signoff/svd_top_eco.toml`` and flat timing were not run
on this layout. Both run on the clean build of run signoff-clean-3.
