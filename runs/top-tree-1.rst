==========================================================
Run top-tree-1: the early column group sized to its target
==========================================================

1 Cause
=======

The top's column tree puts the multiply-accumulate's operand registers
(``u_ortho/u_cmac/u_operand_gate`` and ``clock_pass_early_0``) ahead of its
other groups by ``::column_early_skew``, and ``post_cts.tcl`` pads each
group with BUFx4 buffers towards its target. A pad moves a group by 27 ps
at SS, so a group less than 13.5 ps short of its target gets none. The
clean build of run signoff-clean-3 moved the target 12 ps later (commit
d691712) to lift the early group off the bottom of the nodes' window, but
the early group was 3.8 ps short of its new target and stayed where it was,
while every other group moved 12 ps later.

::

  post_cts: node pins 280.3 to 281.3 ps, internal latency 194.4 ps, target 487.2 ps
  post_cts: u_ortho/u_cmac/u_operand_gate/u_icg                    161   434.2  445.2  438.4
  post_cts: all 8203 registers 434.2 to 504.1 ps, mean 488.2 ps, step 27.0 ps, 179 pad buffers, 1 shared

The early gate's own registers span 11 ps, so aiming its middle at the
target leaves its first register 5.5 ps before it.

2 Trial
=======

Run top-tree-1 rebuilt the tree and global routes of the top from the
placement of run signoff-clean-3, in a build folder of its own, with two
changes that were not taken into that build:

- ``::column_early_skew`` 37 ps in place of 45 ps, which puts the early
  gate's first register about 444 ps, nominal, at SS, and
- after the pads, each early head takes the size of its own kind (ICG
  from x8DC to x3, BUF from x24 to x4f) whose registers come nearest their
  target.

::

  post_cts: early head u_ortho/u_cmac/u_operand_gate/u_icg is a ICGx6p67DC_ASAP7_75t_L, 3.8 ps from its target
  post_cts: early head clock_pass_early_0 is a BUFx24_ASAP7_75t_L, 2.2 ps from its target
  post_cts: all 8203 registers 440.8 to 504.1 ps, mean 488.3 ps, step 27.0 ps, 179 pad buffers, 1 shared
  trunk_arrivals: top registers 441.8 to 508.9 ps

The following table compares the two at the tree and at global routing.

=====================================  ==================  ==================
Figure                                 signoff-clean-3     top-tree-1
=====================================  ==================  ==================
Early gate's registers, nominal, tree  434.2 to 445.2 ps   440.8 to 452.0 ps
Top registers, global routes, SS       435.1 to 508.9 ps   441.8 to 508.9 ps
Node pins, global routes, SS           276.0 to 278.3 ps   276.0 to 278.3 ps
Setup WNS after the tree's repair      +19.5 ps            +18.0 ps
Setup WNS at global routing, SS        +5.6 ps             -1.9 ps
=====================================  ==================  ==================

The worst path at global routing runs from ``u_ortho/u_cmac/operand_x[1][5]``
to ``partial_low[1][25]`` (-1.93 ps), the partial products that the useful
skew serves. With the early registers 6.7 ps later and the nodes' window
unchanged, the skew across both levels at SS would fall from about 103 ps
to about 96 ps. Detailed routing, the ECO stages, sign-off and flat timing
were not run on this trial.
