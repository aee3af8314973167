=============================================
Run checks-eco-2: own checks after the top ECO
=============================================

1 Run
=====

Run checks-eco-2 ran the own checks with the scripts of commit 5eefff0 on
the final layouts of runs top-eco-2 and node-eco-4, as the targets
``flat-timing``, ``latency-stages``, ``layout-figures`` and
``scan-shift-top`` run them. Flat timing ran one sta session a corner and
mode, two at a time, in about 6 minutes each.

2 Results
=========

The flat timing results are given in the following table, with those on
the layouts of run top-route-7 for comparison.

========  ====================  ====================  =========================
Run       Setup WNS             Hold WNS              Insertion, skew
========  ====================  ====================  =========================
ss func   -11.1 ps (-96.0)      +20.2 ps (+1.9)       648.8 ps, 132.2 ps
ss shift  met                   +20.2 ps (+3.3)       648.8 ps, 132.2 ps
ff func   +215.7 ps (+63.0)     +6.2 ps (-28.9)       469.9 ps, 103.5 ps
ff shift  met                   +6.2 ps (-25.1)       469.9 ps, 103.5 ps
========  ====================  ====================  =========================

The scan inputs' setup paths are false in mode func (commit ea1b046). The
check of that claim passes.

.. code-block:: text

   ok   19 paths from scan_in[0] to scan_in[18] end on SI pins whose SE is held at 0
   FAIL setup worst slack -11.1 ps, TNS -51.2 ps (setup.rpt)
   ok   hold worst slack 20.2 ps, TNS 0.0 ps (hold.rpt)

The five setup misses end on ``u_basis_fifo/basis_group[1:4]`` and
``basis_first`` behind the ECO's hold buffer ``u_basis_fifo/hold20581``
(run top-eco-2). Hold is met at every corner and mode, the top's input
registers included.

The clock report now gives each node a row. At SS every node spans about
67 ps, and the nodes' means spread from 553.5 ps (node 1) to 618.9 ps
(node 4), so the trunk's unequal arrival at the node pins sets most of the
skew. The top's own registers span 516.8 to 633.6 ps.

=======  ========  ========  ========
Sinks    Earliest  Mean      Latest
=======  ========  ========  ========
Node 0   518.4     555.3     585.2
Node 1   516.6     553.5     583.4
Node 2   543.5     580.4     610.3
Node 3   540.7     577.6     607.5
Node 4   582.0     618.9     648.8
Node 5   575.7     612.7     642.5
Node 6   556.3     593.3     623.1
Node 7   561.9     598.9     628.7
Top      516.8     594.2     633.6
=======  ========  ========  ========

The other checks pass: reduce 17 stages and broadcast 18, every node
crossed in 2, node utilization 51.4%, channels of 10.0 um, SLVT shares of
19.5% (node), 20.7% (top) and 19.6% (both levels), and all 20 top chains
shift.
