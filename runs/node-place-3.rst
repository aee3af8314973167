=============================================
Runs node-place-2 and node-place-3: multiplier
=============================================

1 Cause
=======

Run node-place-1 missed by 92.9 ps in the first stage of the lane
multiplier, an 18 x 9 partial product with its carry-propagate adder. ABC
maps each kept module for its own worst path, and in the multiplier that path
included the heavily loaded operand registers, so every stage received slow
adder structures.

2 Changes and results
=====================

Run node-place-2 (commit adaeb22) cut the second operand into four slices
whose products are registered, loaded the conjugate of the channel entry
once instead of selecting the sign in the lanes, and registered the
``node_index`` strap on entry. Run node-place-3 (commit b441a8b) added Booth
encoding to the node's synthesis. The timer reported the following.

.. code-block:: text

   node-place-2   worst slack max -81.9   tns max -4556.9   worst slack min -55.4
   node-place-3   worst slack max -78.8   tns max -2622.4   worst slack min -54.7

   node-place-3   u_sequencer/issue_i[1] -> u_operands/x_operand[30]   -78.8 (VIOLATED)
                  issue_i[1]/QN 103.6 ps, then four buffers to 30 + 15 + 14 loads

The worst path of node-place-3 is no longer in the multiplier. It starts at
the sequencer's issue index, which drives every operand multiplexer through
a buffer tree, and passes the variable shift of Z by its column exponent.
The operand unit now keeps its own issue registers and looks the shift up a
cycle early.

3 Figures
=========

The runs compare as in the following table. Hold is not repaired before the
clock tree.

==============  ===========  ==========  ==========  ======
Run             Setup WNS    Setup TNS   Hold WNS    Cells
==============  ===========  ==========  ==========  ======
node-place-1    -92.9 ps     -8,115 ps   -53.5 ps    35,405
node-place-2    -81.9 ps     -4,557 ps   -55.4 ps    35,956
node-place-3    -78.8 ps     -2,622 ps   -54.7 ps    36,016
==============  ===========  ==========  ==========  ======

4 Run node-place-4
==================

With the operand unit's own issue registers (commit 90c9f00), the node met
the placement bar of the specification's period less 5%.

.. code-block:: text

   node-place-4   worst slack max -13.9   tns max -44.5   worst slack min -50.7
   u_operands/y_operand[10] -> g_lane[0].u_lane/u_cmul18/g_product[3].g_slice[2].partial[19]

The node holds 36,840 cells after synthesis, and utilization is 52.0% after
placement. ``scripts/check_floorplan.tcl`` and ``scripts/check_placed.tcl``
pass on the placed database.

5 Run node-place-5
==================

With the reset registered on entry (commit abf2cd2), setup at SS is met at
placement.

.. code-block:: text

   node-place-5   worst slack max 4.5   tns max 0.0   worst slack min -50.7

Hold is repaired after the clock tree, which has not been built yet.
