=====================================================
Run node-tree-1: a later SRAM clock in the node tree
=====================================================

1 Cause
=======

Flat timing of run checks-vt-2 found each node's sinks spanning 74.8 ps
at SS against the node's budget of 70 ps. The node alone, timed on the
final layout of run node-eco-6 with its extracted parasitics, gives the
same span and shows where it comes from. The registers span 58.8 ps, and
the SRAM clock pins arrive first, because each SRAM hangs on a pass buffer
and a leaf that drive one pin, while a register group's head is a clock
gate driving up to twelve leaves of 24 registers.

==========================================  =======================
Sinks after the root buffer, SS, late       node-eco-6
==========================================  =======================
Registers                                   190.9 to 249.7 ps
Channel SRAMs (``u_chan_ram_0`` to ``3``)   174.9 to 187.1 ps
Basis SRAMs                                 200.3 to 202.4 ps
Result SRAM (``wclk``, ``rclk``)            212.8 to 213.8 ps
All sinks                                   174.9 to 249.7 ps (74.8)
==========================================  =======================

2 Trial
=======

Run node-tree-1 put one more BUFx12f ahead of each SRAM's pass buffer in
``flow/node/clock_tree.tcl`` and rebuilt the node from its placement of
run node-route-5 through the tree, routing and the ECO stage, in a build
folder of its own. The change was not committed, since the release build
of run signoff-clean-3 had already started on the frozen tree.

==========================================  ==============  ==============
Figure                                      node-eco-6      node-tree-1
==========================================  ==============  ==============
Sinks after the root buffer, SS             174.9 to 249.7  190.9 to 248.9
Span of the sinks, SS                       74.8 ps         58.0 ps
Setup WNS, SS, sign-off                     +25.3 ps        +20.6 ps
Hold WNS, FF, sign-off                      +6.4 ps         +5.1 ps
Power at the workload, TT                   52.4 mW         52.5 mW
Slew, sign-off                              no pin over     8 pins over
==========================================  ==============  ==============

The sign-off run of the trial (``signoff/svd_node.toml``, not recorded)
passed 28 checks and failed electrical. Eight data pins at SS, 11 at TT
and 19 at FF were over the 0.32 ns slew limit, the worst
``u_operands/_19355_/A2`` at 0.325 ns at SS and 0.355 ns at FF::

  fail slew/func/SS: 8 pins over; worst u_operands/_19355_/A2 0.325 ns (at most 0.32)

These are data pins in ``u_operands``, off the clock tree. The trial's ECO
stage read 77 slew violations before its repair and 8 after it, where the
frozen node's read 69 and 0, and its last count, on global-routing
estimates, showed none. The tree change therefore needs a slew repair that
holds on the extracted wires before it is taken into a build.
