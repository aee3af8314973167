===========================================================
Run top-tree-2: the top's groups on the nodes' middle again
===========================================================

1 Cause
=======

Flat timing of the release build (run signoff-clean-3) read 109.6 ps of
skew across both levels at SS, 437.4 to 547.0 ps. Run top-tree-1 found
two causes in the top's column tree. The target, 12 ps past the nodes'
middle since commit d691712, moved the latest top groups past the nodes'
last sinks (539.9 ps), and the multiply-accumulate's early group, held
45 ps ahead of the others for the 18 x 9 partial products, stayed 3.8 ps
short of its target and got no pad, since a pad moves a group by a whole
step of 27 ps at SS.

2 Change
========

Commit e242796 changes the tree in three ways:

- the target is the nodes' middle again (the offset of 12 ps is gone);
- ``::column_early_skew`` is 30 ps in place of 45 ps;
- after the pads, every column head takes the size of its own kind (ICG
  from x8DC to x3, BUF from x24 to x4f) that brings its registers' middle
  nearest its target (``flow/top/post_cts.tcl``, section "Head sizes"),
  trial B of run top-tree-1.

Run top-tree-2 is the top of the clean build of run signoff-clean-4 at
that commit, on the same node as the release.

3 Figures
=========

The tree's figures are nominal arrivals at SS from the tree step's log;
global routing gives the trunk script's arrivals on estimated parasitics.

::

  post_cts: node pins 280.3 to 281.3 ps, internal latency 194.4 ps, target 475.2 ps
  post_cts: 81 heads sized, the farthest 15.9 ps from its target
  post_cts: u_ortho/u_cmac/u_operand_gate/u_icg                    161   440.8  452.0  445.1
  post_cts: all 8203 registers 440.8 to 492.1 ps, mean 475.7 ps, step 27.0 ps, 139 pad buffers, 1 shared
  trunk_arrivals: node pins 276.0 to 278.3 ps, spread 2.3 ps
  trunk_arrivals: top registers 442.0 to 505.6 ps

The following table sets the build of run signoff-clean-4 beside the
release build of run signoff-clean-3 (commit 695a07a). The flow's figures
are its own reports at SS (hold at FF); the flat figures come from
``make flat-timing`` on the final layouts of each build, late arrivals of
the rising edge with the derates of sign-off.

=========================================  ===============  ===============
Figure                                     signoff-clean-3  signoff-clean-4
=========================================  ===============  ===============
Top registers, tree, nominal               434.2 to 504.1   440.8 to 492.1
Setup WNS after the tree's repair          +19.5 ps         +16.1 ps
Top registers, global routes               435.1 to 508.9   442.0 to 505.6
Setup WNS at global routing                +5.6 ps          -0.6 ps
Detailed routing                           34 min 10 s      37 min 5 s
Routing violations                         0                0
Setup WNS, final report                    +16.2 ps         +15.1 ps
Setup WNS after the ECO                    +24.6 ps         +21.3 ps
Hold buffers of the ECO                    428              23, and 1 delay cell
Nets rerouted by the ECO                   7,114            7,159
Threshold swaps                            none             none
Flat: top sinks, SS                        437.4 to 547.0   442.8 to 525.7
Flat: node sinks, SS                       463.5 to 539.9   463.5 to 539.9
Flat: skew across both levels, SS          109.6 ps         97.0 ps
Flat: insertion delay, SS                  547.0 ps         539.9 ps
Flat: top sinks, FF                        292.1 to 371.4   294.6 to 357.3
Flat: skew across both levels, FF          79.3 ps          71.3 ps
Flat: setup WNS, SS func                   +24.6 ps         +21.3 ps
Flat: hold WNS, FF func / shift            +0.1 / -1.4 ps   +4.2 / +4.2 ps
=========================================  ===============  ===============

The global-routing repair ended 0.6 ps short on 8 endpoints of
``u_ortho/u_cmac/partial_low``, the partial products that the early group
launches, since 30 ps of useful skew leaves them 15 ps less than 45 ps
did. Detailed routing gave the usual gain, and the ECO ended at +21.3 ps.

4 Result
========

The skew across both levels is met at both corners: 97.0 ps at SS and
71.3 ps at FF, against 100 ps. The top's latest sinks now lie 14.2 ps
inside the nodes' last ones, so the nodes set the insertion delay
(539.9 ps). Flat hold at FF is met in both modes on the frozen layouts
(+4.2 ps), where the release build missed it by 1.4 ps in shift mode.

The top's first sinks still lie before the nodes' first, by 20.7 ps at SS
(442.8 against 463.5 ps) and by 22.2 ps at FF, so the top's registers do
not lie inside the nodes' window. Those sinks are the early group's, which
is held 30 ps ahead of the others for the multiply-accumulate's partial
products. Putting them inside the window takes the useful skew down to
about 10 ps, which the partial products' paths would have to meet
otherwise; that was not tried.

5 Trial: less useful skew (run top-tree-3)
==========================================

Run top-tree-3 rebuilt the top's tree and global routing from the
placement of run signoff-clean-4, in a folder of its own, with
``::column_early_skew`` at 10 ps in place of 30 ps (not committed). The
early group then lies inside the nodes' window, but its partial products
lose the useful skew.

=========================================  ===============  ===============
Figure                                     top-tree-2       top-tree-3
=========================================  ===============  ===============
Early gate's registers, tree, nominal      440.8 to 452.0   468.1 to 479.2
Top registers, tree, nominal               440.8 to 492.1   464.6 to 492.1
Setup WNS after the tree's repair          +16.1 ps         -5.7 ps
Top registers, global routes               442.0 to 505.6   464.8 to 505.6
Setup WNS at global routing                -0.6 ps          -23.7 ps
Endpoints under the repair's margin        8                14
=========================================  ===============  ===============

Every endpoint left at global routing is a ``u_ortho/u_cmac/partial_low``
register. Detailed routing gained 15.7 ps of setup over global routing in
signoff-clean-4, which would leave this trial about 8 ps short, so it was
not routed. The useful skew of 30 ps stays, and with it the top's first
sinks before the nodes' window.
