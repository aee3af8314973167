===========================================================
Run node-late-1: late ECO stopped in the incremental router
===========================================================

1 Run
=====

Run node-late-1 ran the late ECO script (``eco/late.tcl`` of commit
35c5a46, 4 threads) on the routed node before its timing ECO (variant
``base``), while the frozen node was still being finished. The cone script found
the cones of the 64 changed registers in the patched netlist: 965 cells,
86 write-back inputs and 73 register outputs at their edge. The script then
built them into the database, removed 798 dead cells and placed the new
cells in the write-back region. It stopped when the incremental global
router ended:

.. code-block:: text

   late: 1164 nets to route
   Signal 11 received
    2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
    3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

2 Cause and fix
===============

The script had started the incremental router before the netlist edits,
as the timing ECO does before its repairs. The crash did not depend on
global placement, on the loaded parasitics or on detailed placement, and a
cut-down script with a few new cells, a reconnected D pin and a swept cone
of 22 cells ended the router cleanly. It came back with the full cones
and the first 100 dead cells swept. The binary has no symbols, so the
cause inside the router was not found.

The script now makes every netlist edit first and starts the incremental
router just before placement. The router refuses an unplaced cell at its
start (GRT-0010), so the new cells are given a location and the status
PLACED before it starts. A net that has only lost pins is not marked by
the router, keeps its guides from the frozen run, and is routed from them.
