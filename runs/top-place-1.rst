================================
Run top-place-1: first placed top
================================

1 Setup
=======

The top was synthesized with the nodes as black boxes (40,044 cells of its
own logic), floorplanned as eight nodes in R0 in one row with channels of
10.0 um and the top's column east of node 7 (die 708 x 354 um), and placed
against the timing views of the node from run node-place-3. Timing is at SS
with ideal clocks and placement parasitics (``scripts/placed_timing.tcl``).

2 Result
========

The timer reported the following lines.

.. code-block:: text

   worst slack max -1107.9   tns max -62314.5   worst slack min -903.7
   scan_in[0]        -> u_node_0 (scan_in pin of the node view)     -1107.9
   top register      -> u_node_0/rst_n                              -918.9
   hresetn           -> u_config_cdc/u_fabric_sync/stage1            -223.9
   top registers     -> top registers (worst, fifo_committed[3])      +56.8
   top registers     -> outputs (worst, basis_valid)                 +135.9

The top's own paths meet the period. The misses lie at the node views and
in one constraint.

- The node view of the placed node requires the reset 431 ps before the
  clock edge, because the reset fanned out unbuffered to every control
  register of the node. The node now registers its reset on entry.
- The node view keeps the scan input arcs, which run unbuffered from the
  south-edge pins to the first scan flop before the tree and repair. They
  are shift-mode paths, and the repair after the tree buffers them.
- The bound on the crossing from ``hresetn`` into the fabric-reset
  synchronizer was one core period, which its own 1,000 ps input delay
  already exceeded. The bound now counts one core period after that delay.

``scripts/check_floorplan.tcl`` on this placement finds the eight nodes in
one row with 10.0 um channels, a tap in every row and every flop a scan flop.
It fails on the following points, which stay open.

- Utilization is 66.4% against the check's own 60% for the top (the
  specification gives no top figure).
- The chain check does not trace chains through the node views, so chains 0
  to 15 read as ending after 0 flops.
- Top chain 17 ends after 2,731 flops without reaching its scan output, so
  the top's chain stitching needs repair.

``scripts/check_placed.tcl`` passes (69,640 instances).

3 Run top-place-2
=================

Run top-place-2 (commit abf2cd2) placed the top against the views of run
node-place-5. The bound on hresetn now holds (+775.0 ps), and the top's
own paths keep +43.3 ps. The timer reported the following.

.. code-block:: text

   worst slack max -1103.0   tns max -62465.6   worst slack min -909.0
   scan_in[0]   -> u_node_0 (scan_in pin of the node view)   -1103.0
   top register -> u_node_0/rst_n                            -756.6
   top register -> u_sequencer/fifo_committed[3]               +43.3

The node view now asks for the reset 232 ps before the clock edge, and the
top's fan-out register in the east column reaches node 0, about 600 um away,
after 525 ps without buffering. The reset fan-out and the scan inputs into
the nodes need the repair that follows the clock tree, or a fan-out register
placed near each node, which stays open.
