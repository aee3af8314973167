==============================================
Run top-signoff-4: sign-off of the top's ECO
==============================================

1 Result
========

Run top-signoff-4 ran ``signoff run signoff/svd_top.toml -j 10 --record``
at commit 28b5fd9 on the layout of run top-eco-2. It was stopped after
42 minutes, in DRC at 95 of 578 windows, once the threshold swaps of run
top-vt-1 had made a layout that supersedes it. The checks that ended are
given below.

.. code-block:: text

   PASS  lock, size, design, structure, bench, equiv, coverage, gatesim
   PASS  parasitics, electrical, placement, power, corners, grid, rtl
   PASS  mutants, macros, exceptions, constrained, sdc, ir, lvs
   FAIL  crossings    7 of 8 items passed, 277 s
                      fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_node_7.scan_in[1] (clk)
   OPEN  slack        32 of 33 items passed, 670 s
                      fail setup/func/SS: -0.014912 ns, basis_ready to u_basis_fifo/basis_group[1]$_SDFFE_PN0P_/D; 6 of 18530 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1366 s
                      fail slew/func/TT: 60.156 ps (at most 60), u_reset/u_reset_sync/u_stage1/CLK; 2 of 8259 pins over

2 Causes
========

Hold is met at every corner and mode, so the ECO's delay cells did what
they were for. The setup miss is the ECO's own hold buffer on
``basis_ready`` (run top-eco-2), which run top-vt-1 mends.

With their setup paths false in mode func, sign-off takes the scan inputs
as asynchronous, and those into the nodes had no ``[[crossing]]`` entry.
Commit 9f79b33 lists them as static, and ``signoff --only crossings`` then
passes 9 of 9 on this layout.

The clock slew at TT is 0.156 ps over its limit at the two flops of the
reset synchronizer, which sit at the far end of the leaf wire of
``clock_leaf_384``: at SS its driver reads 30.2 ps and the two pins
65.3 ps. It read 59.9 ps before the ECO rerouted the nets around them.
