=================================================================
Run node-late-4: late ECO with two new nets beside the clock spine
=================================================================

1 Run
=====

Run node-late-4 ran the late ECO stage and the views of the patched node
(``make node-late-abstract-check`` at commit 7f25f2a, 4 threads) on the
frozen node. The changed registers were timed on the global routes and
needed no hold repair. Detailed routing took 6 min 49 s to no violation,
the DEF kept the router's min-area patches (62,505), and the LEF was the
frozen one byte for byte. The stage took 19 minutes with its views.

The partial sign-off (run node-late-signoff-2, ``--only timing,layout,logic``)
passed 19 checks, with
setup and hold as on the frozen node, and failed routing on two markers:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 546 s
           fail rules/Metal_Spacing/M5: 2 in .../routing/violations.txt: clock_root_out and net6446 at 25.428 78.660 um, clock_root_out and net6511 at 26.004 56.964 um
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

2 Cause and fix
===============

``net6446`` and ``net6511`` carry accumulator bits from the lane to the
write-back, so the ECO routed them again to reach the new cones. Each ran
on M5 for several microns 24 nm from the wire of ``clock_root_out``, the
clock spine, which is 120 nm wide under its non-default rule. M5's
spacing table asks 72 nm beside a wire wider than 25 nm. The router ended
with no violation, so it did not hold the spine's existing wire to that
spacing, while it had kept every net clear of the spine when it routed the
spine itself in the frozen run.

The script now takes the wires off every net with a non-default rule
(only the spine has one) and routes them again with the changed nets.
