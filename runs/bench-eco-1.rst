===============================================================
Run bench-eco-1: bench of the late change on the frozen RTL
===============================================================

1 Run
=====

Run bench-eco-1 ran the function groups lock, design and bench of
``signoff/svd_top_eco.toml`` and ``signoff/svd_node_eco.toml`` at commit
a383208 on the frozen, truncating RTL, with only the testbench patch
applied:

.. code-block:: text

   make -f Makefile -f eco/eco.mk -f eco/bench.mk bench-eco bench-node-eco \
        ECO_PATCHES=eco/tb/svd_tb.patch FUNCTION_CHECKS=lock,design,bench JOBS=4

The bench reads the cases of the late change (Midships-SVD test cases of
the late change) and the write-back values before rounding that
``eco/tb/writeback_parts.py`` takes from the model. It is meant to fail
here, since the stored basis words are truncated.

2 Results
=========

Both levels failed in every run, 0 of 12 at each. Every run stops at its
first basis, and in test writeback both the beat comparison and the rule
check report the same words.

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 19 s
   ERROR 2755.311 ns clk cycle 3099 [writeback] ties beat 3 (slot 0, group 0, row 3):
         column 3 I stored as 7ffc, the rule gives 7ffd (x >>> sh 32764, bit sh - 1 1, lower bits 1)
   ERROR 2756.200 ns clk cycle 3100 [writeback] ties beat 4 (slot 0, group 0, row 4):
         column 0 I stored as f355, the rule gives f356 (x >>> sh -3243, bit sh - 1 1, lower bits 0)
   SIGNOFF FAIL svd_top_eco (not signed off): 2 passed; failed: bench

The second line is a negative tie with odd q, which the new rule takes up
to the even code and truncation leaves down.

The coverage check of test writeback was seen to fail as well, on the same
RTL with truncation expectations of the four directed cases and no rounded
part marked. Every write-back event then reads zero and each of the ten is
reported short of its goal. That run gave a drift of 0, 13, 24, 38, 47,
60, 73 and 90 LSB after slots 0 to 7, the truncation figures of the
specification's section 14.3, so the bench's drift figure follows the
basis as read out.

Coverage, mutants and every later group were not run.
