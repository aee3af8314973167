=================================================================
Run top-route-5: top on the signed-off node's views, to global routing
=================================================================

Run top-route-5 built the top again with ``make top-cts`` and ``make
top-route`` at commit 762aac0 from the views of run node-eco-4, the node
that run node-signoff-6 signed off. Each stage ran on 8 threads, beside a
CI dry run during the placement and the tree.

==========================  ============  ================================================
Stage                       Time          Result
==========================  ============  ================================================
Placement                   about 20 min  setup -4.2 ps (TNS -25.5 ps), ideal clocks
Clock tree and repair       11 min 51 s   node pins 311.5 to 312.7 ps, target 526.6 ps,
                                          registers 459.6 to 560.0 ps; setup +15.7 ps,
                                          hold +8.0 ps on estimates
Global routing and repair   23 min 33 s   no overflow, 3.60% used; setup +3.2 ps,
                                          hold +8.0 ps, 132 hold buffers
==========================  ============  ================================================

Every figure equals that of run top-route-4: the node's last ECO changed
only arcs that the top's placement and tree do not reach. Detailed routing
was started and stopped after a minute, before the session's end, so the
top has no GDS on the signed-off node yet; run top-route-4 gives its first
pass (14,839 markers in 34 min 53 s).

The project's layout figures in development mode (``make
layout-figures-dev`` with the signed-off node and this run's global
routing) read:

.. code-block:: text

   ok   node utilization 51.4%, 10317 of 20064 um2 (limit 53%)
   ok   channels between the nodes 10.002 um each (limit 12 um)
   ok   SLVT share of svd_node 19.5%, of svd_top 22.1%,
        of eight nodes and the top 19.8% (limit 35%)
