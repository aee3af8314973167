=========================================================================
Runs node-tree-2 and node-tree-3: the later SRAM clock with slew repaired
=========================================================================

1 Cause
=======

Run node-tree-1 narrowed the span of each node's sinks from 74.8 ps to
58.0 ps at SS with one more BUFx12f ahead of each SRAM's pass buffer, and
its sign-off failed electrical on 8 data pins over the 0.32 ns slew limit
at SS (11 at TT, 19 at FF). Every one of them is an ``A2`` pin of an
AOI21 cell in ``u_operands``, on a net that one BUFx10 from the
placement's repair drives to 40 loads::

  fail slew/func/SS: 8 pins over; worst u_operands/_19355_/A2 0.325 ns (at most 0.32)
  fail slew/func/FF: 19 pins over; worst u_operands/_19355_/A2 0.3546 ns (at most 0.32)

The net is an unchanged net of the routed layout, so the ECO stage reads
it with its extracted parasitics. Its own count found these 8 pins before
its repair and after it (77 and 8, where 69 of the 77 were the loads of a
constant inverter that the stage replaces by tie cells).

2 Trials
========

Both trials rebuilt the node from its RTL in a build folder of their own,
with the change of node-tree-1 in ``flow/node/clock_tree.tcl``. Neither
change was committed, since the top of the clean build of run
signoff-clean-4 stands on the frozen node.

- **node-tree-2.** A second ``repair_design`` in the ECO stage, after the
  wire loads of the nets that hold repair reconnects are set. The
  resizer found one net over its slew limit, reported it repaired with
  no cell resized and no buffer added, and the stage's count stayed at 8.
  The resizer judges that net on its own wire estimate, not on the
  extracted parasitics that the count reads, so repair in the ECO stage
  cannot see the miss. The sign-off run failed electrical exactly as
  node-tree-1 did.
- **node-tree-3.** In place of the ECO change, ``SLEW_MARGIN = 10`` in
  ``flow/node/config.mk``, so that the flow's repairs on placement and
  global-routing estimates keep 10% of the slew limit in hand. The ECO
  stage then counted no pin over the limit before its repair.

=========================================  ==============  ==============  ==============
Figure                                     node-eco-6      node-tree-2     node-tree-3
=========================================  ==============  ==============  ==============
Sinks after the root buffer, SS            174.9 to 249.7  190.9 to 248.9  187.7 to 244.3
Span of the sinks, SS                      74.8 ps         58.0 ps         56.7 ps
Pins over the slew limit, SS / FF          0 / 0           8 / 19          0 / 0
Setup WNS, SS, sign-off                    +25.3 ps        +20.6 ps        +20.5 ps
Hold WNS, FF, sign-off                     +6.4 ps         +5.1 ps         -3.2 ps
Cell area at sign-off                      5,718.3 um2     5,724.1 um2     5,722.2 um2
Power at the workload, TT                  52.4 mW         52.5 mW         52.5 mW
Verdict of ``signoff/svd_node.toml``       SIGNOFF PASS    FAIL            FAIL
                                                           (electrical)    (slack)
=========================================  ==============  ==============  ==============

The span is read by sta on each trial's final netlist, its flow SDC and
the SS parasitics that its sign-off run extracted, from the rising edge at
``clock_root/A`` to every register clock pin and SRAM clock pin (late
arrivals). The figures of node-eco-6 are those of run node-tree-1, and its
cell area that of its record in ``runs/signoff.csv``.

The sign-off run of node-tree-3 (not recorded) passed 28 checks and failed
slack on a single endpoint at FF, in both modes::

  fail hold/func/FF: -0.003202 ns (at least 0), scan_in[0] to u_operands/g_basis_row[1].g_basis_pair[1].entries[57]$_SDFF_PP0_/SI; 1 of 12526 endpoints miss, by 0.003202 ns in all

That endpoint was the worst hold path of the ECO stage's input
(-15.9 ps), and the stage ended with its hold at +8.0 ps on its own
estimates, so the ECO misjudged this path by 11.2 ps, against about 1.6 ps
on the frozen node. The path runs from the port through three hold
buffers of the flow and one delay cell of the ECO to the scan input. Why
the estimate differs this much on this path was not found.

3 Result
========

The later SRAM clock meets the node's span budget (56.7 ps against 70 ps)
and, with the flow's slew margin, the slew limit at every corner, but the
third trial misses hold by 3.2 ps at FF on one input path. The frozen tree
therefore stays in the release, and the span stays in ``signoff/pending``
(row ``node_clock_spread``) with the figure of the release build and the
three trials.
