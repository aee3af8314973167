==================================================================
Run top-signoff-6: the top at its frozen outline, full sign-off
==================================================================

Run top-signoff-6 ran the whole sign-off of the top (commit f4b3034 for
the layout, the configuration of commit fd0f33a) on the layout of run
top-vt-2, with 8 jobs, in 48 minutes, DRC on 449 sampled windows taking
most of it.

It ended in SIGNOFF FAIL with 25 checks passing, and every failing item
was a row of the pending list that no longer had anything failing under
it:

    FAIL  clocks       16 of 17 items passed, 438 s
            fail pending/*: nothing fails under the pending row svd_top:clocks: remove the row
    FAIL  routing      6 of 7 items passed, 1052 s
    FAIL  drc          3 of 4 items passed, 2888 s
    FAIL  goals        5 of 6 items passed, 0 s

Those rows (clocks, routing, DRC, the outline goal) stood for the misses
of run top-signoff-5 at the first outline. The rows go, and run
top-signoff-7 runs the same layout again with ``--record``.

==========================  ================  ================
Figure                      top-signoff-5     top-signoff-6
==========================  ================  ================
Die                         282,752 um2       219,417 um2
Setup slack at SS           +9.6 ps           +15.3 ps
Hold slack at FF            +10.3 ps          +9.8 ps
Clock slew at TT            60.156 ps         35.4 ps
Port skew                   39.6 ps           15.7 ps
Routing markers             43                0
DRC violations              17                0
IR drop (worst rail)        2.21%             2.48%
Power at TT                 433.0 mW          430.3 mW
==========================  ================  ================

The static IR drop of 2.48% lies 0.02 points under the top's share of
2.5%. The die is 15% smaller over the same bumps, so each bump strap feeds
more of the nodes' current.

Run top-signoff-7 ran the same layout again with ``--record`` (commit
efb90a8, 10 jobs, 45 minutes) and ended in SIGNOFF PASS with 29 checks
passing, the outline goal among them:

    SIGNOFF PASS svd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

