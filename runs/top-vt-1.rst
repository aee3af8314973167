========================================
Run top-vt-1: threshold swaps on the top
========================================

1 Run
=====

Run top-vt-1 ran ``flow/common/vt_swap.tcl`` (commit 63b6bc5) on the
layout of run top-eco-2, with the node's views and the flow's constraints
at the slow and fast corners, and then the flow's report and the merged
GDS. It took 3 minutes, and the report and GDS 25 more.

Six endpoints were below zero, all behind ``basis_ready``. The script gave
two cells on their worst path their SLVT twins, and no swap had to be
undone for hold.

================================  ============================  ============================
Cell                              Before                        After
================================  ============================  ============================
``u_basis_fifo/hold20581``        HB4xp67_ASAP7_75t_R           HB4xp67_ASAP7_75t_SL
``u_basis_fifo/place14073``       BUFx6f_ASAP7_75t_L            BUFx6f_ASAP7_75t_SL
================================  ============================  ============================

2 Timing
========

The flow's view is given in the following table, with the flat timing of
both levels (run checks-vt-1) beside it.

========================  =============  =============
Figure                    top-eco-2      top-vt-1
========================  =============  =============
Setup WNS, SS, flow       -16.4 ps       +8.1 ps
Hold WNS, flow            +9.6 ps        +9.6 ps
Setup WNS, SS func, flat  -11.1 ps       +13.4 ps
Hold WNS, FF, flat        +6.2 ps        +6.2 ps
========================  =============  =============

The worst endpoint, ``basis_group[1]``, went from -16.4 to +66.9 ps. The
wires are those of run top-eco-2, so the stage needs no routing.
