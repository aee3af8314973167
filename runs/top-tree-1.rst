====================================================
Run top-tree-1: column groups sized to their targets
====================================================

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

2 Trials
========

Run top-tree-1 rebuilt the top's tree from the placement of run
signoff-clean-3 three times, in a build folder of its own, with the
target of that build (487.2 ps). None of the changes was taken into the
release. The release itself then read 109.6 ps of skew in flat timing at
SS (437.4 to 547.0 ps): the 12 ps later target had pushed the latest top
groups over a rounding edge, 7.1 ps past the nodes' last sinks at
539.9 ps, while the early group stayed put.

- **A.** ``::column_early_skew`` 37 ps in place of 45 ps, and after the
  pads each early head takes the size of its own kind (ICG from x8DC to
  x3, BUF from x24 to x4f) whose registers come nearest their target.
  Global routing was run on this tree too.
- **B.** As A, with every head sized that way.
- **C.** As B, with the pads counted down to the target (floor) in place
  of to the nearest step, so that no group passes its target and the sizes
  take up the rest.

::

  A  post_cts: early head u_ortho/u_cmac/u_operand_gate/u_icg is a ICGx6p67DC_ASAP7_75t_L, 3.8 ps from its target
  A  trunk_arrivals: top registers 441.8 to 508.9 ps
  B  post_cts: 81 heads sized, the farthest 14.6 ps from its target
  C  post_cts: 81 heads sized, the farthest 20.7 ps from its target
  C  post_cts: all 8203 registers 440.8 to 496.1 ps, mean 484.4 ps, step 27.0 ps, 138 pad buffers, 1 shared

The following table compares them at the tree (nominal arrivals, SS) and,
for A, at global routing.

=====================================  ===============  ===============  ===============  ===============
Figure                                 signoff-clean-3  A                B                C
=====================================  ===============  ===============  ===============  ===============
Early gate's registers, tree           434.2 to 445.2   440.8 to 452.0   440.8 to 452.0   440.8 to 452.0
Top registers, tree                    434.2 to 504.1   440.8 to 504.1   440.8 to 504.1   440.8 to 496.1
Setup WNS after the tree's repair      +19.5 ps         +18.0 ps         +16.9 ps         +6.5 ps
Top registers, global routes, SS       435.1 to 508.9   441.8 to 508.9   n/a              n/a
Setup WNS at global routing, SS        +5.6 ps          -1.9 ps          n/a              n/a
=====================================  ===============  ===============  ===============  ===============

A moves the early registers 6.7 ps later, and its worst path at global
routing runs from ``u_ortho/u_cmac/operand_x[1][5]`` to
``partial_low[1][25]`` (-1.93 ps), the partial products that the useful
skew serves. It leaves the latest groups where they are, and sizing cannot
pull them back (B), because their heads are ICGx8DC gates already. Only C
narrows the top's registers at both ends, by 8 ps at the top, but the
groups that the floor leaves short cost 13 ps of setup after the tree's
repair. Skew across both levels then needs the target and the useful skew
chosen together, with the pads counted down to the target, at a setup
cost that detailed routing has to show. Detailed routing, the ECO stages,
sign-off and flat timing were not run on these trials.
