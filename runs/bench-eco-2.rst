===============================================================
Run bench-eco-2: bench of the late change on the patched RTL
===============================================================

1 Run
=====

Run bench-eco-2 ran the function groups lock, design and bench of
``signoff/svd_top_eco.toml`` and ``signoff/svd_node_eco.toml`` at commit
a383208, with the RTL patch of the late change and the testbench patch
applied by ``eco-sources``:

.. code-block:: text

   make -f Makefile -f eco/eco.mk -f eco/bench.mk bench-eco bench-node-eco \
        FUNCTION_CHECKS=lock,design,bench JOBS=4

2 Results
=========

Both levels passed all 12 runs. The results are given in the following
table, with those of run bench-eco-1 on the frozen RTL.

============================  ==================  ==================
Figure                        bench-eco-1         bench-eco-2
============================  ==================  ==================
Runs passed, top              0 of 12             12 of 12
Runs passed, node             0 of 12             12 of 12
writeback_drift_lsb           not reached         9
iteration_cycles              not reached         384
round_trip_cycles             not reached         568
Simulation time, top          3.7 s               18.9 s
============================  ==================  ==================

.. code-block:: text

   PASS  bench        16 of 16 items passed, 26 s
   figures: bench_lanes=1 bench_iteration_cycles=384 bench_round_trip_cycles=568 bench_writeback_drift_lsb=9
   SIGNOFF PARTIAL svd_top_eco (not signed off): 3 passed

Test writeback reached every write-back event of the directed cases. The
counts over ties, saturation and most_negative are given in the following
table.

========================  ====  ====
Event                     I     Q
========================  ====  ====
tie_positive_even         2     1
tie_positive_odd          6     2
tie_negative_even         2     2
tie_negative_odd          1     2
rounded_into_saturation   8     0
tie_at_positive_limit     4     0
above_positive_limit      7     0
most_negative_rounded     3     3
tie_at_negative_limit     0     1
below_negative_limit      1     0
========================  ====  ====

The drift after slots 0 to 7 was 0, 5, 5, 8, 8, 10, 9 and 9 LSB, as the
specification's section 14.3 gives it.

Coverage, mutants and gate-level simulation of the patched RTL were not
run, and the layouts that both configurations name (``base_late``) are not
yet built.
