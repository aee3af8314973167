=====================================================
Run node-late-2: late ECO with one new net unrouted
=====================================================

1 Run
=====

Run node-late-2 ran the late ECO stage (``make node-late``, 4 threads) on
the frozen node (variant ``base_eco``) with the netlist edits made before
the incremental router starts, and the new cells starting in the middle
of the write-back region. Global placement spread the 965 new cells over
the region's free room (104.1 um2 in 155.8 um2), and detailed placement
moved none by more than 1.4 um. Detailed routing of the 1,164 changed nets
ended with no violation after 6 min 17 s, but one net had no wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [WARNING ODB-0232] Net u_basis_store/u_writeback/late_0179_ is not routed.
   Error: late.tcl, 320 late: unrouted nets after detailed routing

2 Cause and fix
===============

The net drives the D pin of ``word[32]`` from the new OAI22 cell
``late_2169_``. It had no guide in the database. The incremental router
routes a net that it sees change while it runs, and it takes a net whose
pins stay in their routing cells as unchanged. The new cell started in the
middle of the region and was placed 0.46 um away, in the same routing
cell, and the register does not move. So the new net, which had no route
at all, was never given one.

The new cells now start at the core's corner, 17.7 um west of the region.
Placement then moves every pin of a new net into another routing cell, and
the router gives each new net a guide.
