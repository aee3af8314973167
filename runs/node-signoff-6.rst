==================================================
Run node-signoff-6: the node signed off
==================================================

The full sign-off run of the node (``make signoff-node SIGNOFF_ARGS=--record
JOBS=6`` at commit 28fc4a2, layout of run node-eco-4, flow of commit
97df9b1) took 35 minutes on six jobs, beside the top's rebuild, and ended
in SIGNOFF PASS with 27 checks passing; frozen, antenna, rebuilt, levels,
goals and faults had nothing to judge, and record wrote the run's figures
to ``runs/signoff.csv``. DRC ran on 45 sampled windows of 222.

.. code-block:: text

   slack   setup/func/SS  +0.018035 ns, bcast_in_data[8] to u_chain_ports/beat_data[8]
           hold/func/FF   +0.006172 ns, u_result_store/g_slot[3].beat2[21] to ...beat2[29]/SI
           hold/func/SS   +0.024207 ns
   clocks  slew/func/TT   38.219 ps (at most 60); 0 of 5993 pins over
           port_skew/func/SS/clk  0.018651 ns (at most 0.04445)
   power   52.7 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS svd_node: 27 passed; not applicable: frozen, antenna, rebuilt,
           levels, goals, faults, record

An earlier full run of the same layout (stopped after its slack check)
found every slack item met and failed only on the pending row that still
named the input's miss; that row was removed before this run.
