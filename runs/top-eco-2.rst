==================================
Runs top-eco-1 and top-eco-2: ECO
==================================

1 Run
=====

Run top-eco-2 patched the routed top of run top-route-7 with
``flow/common/eco.tcl`` at commit 1abcb69 (the stage ``top-eco``), with a
hold margin of 15 ps and the flow's cap of 12 detailed-routing passes, and
wrote its report and merged GDS in the same variant. The first attempt
(run top-eco-1) was stopped by the kernel for memory in detailed routing,
at 26 GB beside a sign-off run of 17 GB.

The stage changed the following.

================================================  =======
Change                                            Count
================================================  =======
Inverters on a constant, replaced by tie cells    2 (15 ties)
Hold buffers from ``repair_timing``               14
Delay cells on hold endpoints (two rounds)        50
Delay cells made smaller on setup endpoints       2
Nets rerouted                                     6,180
================================================  =======

Detailed routing took 1 h 18 min on 8 threads and ended with no violation
(4,140, 180, 141, 2 and 0 after its passes), at a peak of 30.3 GB. The
antenna check found no violation.

2 Timing
========

The flow's view, with the node's views and the flow's constraints, is given
in the following table.

=========================  ===========  ===========
Figure                     top-route-7  top-eco-2
=========================  ===========  ===========
Setup WNS, SS              +22.8 ps     -16.3 ps
Setup TNS, SS              0            -79.0 ps
Hold WNS, FF               -27.7 ps     +9.6 ps
Slew over 224 ps           0 pins       10 pins
IR drop, flow's analysis   2.60%        2.59% (VDD)
=========================  ===========  ===========

The new setup miss is one of the ECO's own hold buffers. ``repair_timing``
put ``u_basis_fifo/hold20581`` (HB4xp67) ahead of nine loads of
``basis_ready``, and with the wire it drives it takes 195 ps and gives a
256 ps edge.

.. code-block:: text

   9   10.86  193.72  195.40 1273.07 v u_basis_fifo/hold20581/Y (HB4xp67_ASAP7_75t_R)
   ...
                                -16.30   slack (VIOLATED)

The stage repaired with no parasitics at all (EST-0027, wire-load models),
so the buffer's load and the wire to its nine pins did not count. The
stage's own estimate before routing read setup +22.8 ps and hold +15.0 ps.
