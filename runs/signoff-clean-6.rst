=============================================================
Run signoff-clean-6: release 1.0.2 built from an empty folder
=============================================================

1 Run
=====

Run signoff-clean-6 built commit dd0701f from an empty build folder on 8
threads for each layout stage and with four jobs for each sign-off run.
It ran the targets of ``make signoff`` in the order that the target runs
them, by hand and in five ``make`` commands, so that the top's two
sign-off runs, flat timing and the negative cases could overlap:

1. ``make -j4 -k signoff-node signoff-node-eco top-late
   top-late-abstract`` (the first step of ``make signoff``), 22:26 to
   02:20: both levels from RTL to GDS, the node's and the top's ECO, the
   threshold swap stage, the late change on the node, the top reassembled
   on the changed node, the views of both, and the node's two sign-off
   runs with the release bars.
2. ``make signoff-top`` with the release bars, from 02:08, after the
   top's threshold swap stage.
3. ``make signoff-top-eco SIGNOFF_ARGS=--record``, from 02:21: the
   record of ``svd_top_eco`` in ``runs/signoff.csv`` was still that of
   release 1.0.1, so this configuration ran as a record run, and its
   figures are the new rows of that file.
4. ``make flat-timing``, ``make flat-timing-late``, the light own checks
   and ``make views``.
5. ``make negative`` with the slow cases.

Commits after dd0701f change the run table and the documents only, no
input of any stage. The layout stages ran once each, with no stop.

2 Layouts
=========

================  ==========  =======================================================
Stage             Finished    Result
================  ==========  =======================================================
node route        22:54       0 violations
node ECO          23:05       views written by 23:10
node late change  23:21       the late change on the node's ECO
top placement     23:27       placed
top global route  23:47       no overflow; node clock pins 276.1 to 278.4 ps
top route         00:31       0 violations; flow report setup -6.2 ps at SS
top ECO           01:16       18,084 nets rerouted, 0 violations after 5 passes;
                              setup +11.5 ps, hold +10.4 ps in the flow's report
top swaps         01:25       no setup endpoint below zero, no cell swapped
top late          02:05       1 hold buffer, 228 nets rerouted to 0 violations;
                              setup +11.6 ps, hold +13.5 ps in the flow's report
================  ==========  =======================================================

The top's ECO found the figures of run top-eco-8 before its routing
(setup -16.6 ps and hold +15.0 ps on the estimates, 14,301 nets on pins
with a bar on M2 and 18,084 nets to reroute) and gave the same final
slacks. Its detailed routing went from 8,912 violations after the first
pass to 365, 151, 3 and 0. The top reassembled on the late node skipped
its setup repair (setup +11.5 ps before it) and inserted one hold buffer.

3 Sign-off
==========

===================  ======================  ===============================================
Configuration        Verdict                 Figures
===================  ======================  ===============================================
``svd_node``         SIGNOFF PASS (29),      setup +20.6 ps SS, hold +6.6 ps FF, 52.46 mW,
                     release bars            IR 0.38%, mutants 29 of 30, coverage 100%
``svd_node_eco``     SIGNOFF PASS (30),      setup +20.3 ps SS, hold +6.7 ps FF, drift
                     release bars            9 LSB, bench 31.1 s, mutants 30 of 30
``svd_top``          SIGNOFF PASS (30),      setup +11.5 ps SS, hold +13.7 ps FF, 431.1 mW,
                     release bars            IR 2.49%, port skew 24.1 ps, clock slew 56.2 ps
                                             at TT, DRC 0 on 449 windows, mutants 27 of 30
``svd_top_eco``      SIGNOFF PASS (30),      setup +11.6 ps SS, hold +14.4 ps FF, 431.3 mW,
                     record run              IR 2.49%, 114 cells added, 241 nets rerouted,
                                             frozen keeps ports, logic, tree, pins, outline
===================  ======================  ===============================================

The tool's last lines::

  SIGNOFF PASS svd_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS svd_node_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS svd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS svd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record run of ``svd_top_eco`` wrote its figures into
``runs/signoff.csv``; its release bars have not run against them. The
figures of ``svd_top`` equal its record rows, which the record run of
the same layout wrote in run top-signoff-10.

4 Flat timing
=============

``make flat-timing`` and ``make flat-timing-late`` passed every session,
at SS and FF in both modes.

=============================  ================  ================  ================  ================
Figure                         Frozen, SS        Frozen, FF        After ECO, SS     After ECO, FF
=============================  ================  ================  ================  ================
Setup WNS, func                +11.5 ps          +247.1 ps         +11.6 ps          +246.1 ps
Hold WNS, func                 +25.4 ps          +0.9 ps           +25.9 ps          +3.0 ps
Hold WNS, shift                +25.4 ps          +3.7 ps           +25.9 ps          +3.6 ps
``rst_n`` to ``chan_ready``    668.5 ps          467.0 ps          668.5 ps          467.0 ps
``rst_n`` to ``basis_valid``   692.0 ps          494.5 ps          692.0 ps          494.5 ps
Insertion delay (595 ps)       545.0 ps          380.1 ps          545.0 ps          380.1 ps
Skew, both levels (100 ps)     77.0 ps           63.7 ps           76.8 ps           63.7 ps
Node clock pins                289.7 to 291.1    202.2 to 203.2    289.7 to 291.1    202.2 to 203.2
Node sinks                     468.0 to 535.3    320.2 to 361.7    469.3 to 535.9    321.5 to 362.2
Top sinks                      468.1 to 545.0    316.4 to 380.1    468.1 to 545.0    316.4 to 380.1
=============================  ================  ================  ================  ================

Both reset paths run through the preset of the reset synchronizer's
second stage (``u_reset/u_reset_sync/u_stage2/SETN``) and are bounded by
one core period, 889 ps. The shift mode holds ``rst_n`` at 1, so it has
no such path. The trunk wire check found 28 trunk nets with 1,589.8 um on
M6 and 1,557.7 um on M7, and 5.6, 9.2, 15.7 and 12.3 um on M2 to M5, each
a jog or pin access, in the frozen top and after the ECO. The top's
registers arrive up to 9.7 ps after the nodes' last sinks at SS (9.1 ps
after the ECO) and up to 18.4 ps at FF (17.9 ps), outside the floorplan's
allocation, which is printed and not counted.

5 Own checks
============

The top's floorplan check (die 671 by 327 um, 219,417 um2, channels
10.038 um, strip 68.10 um wide and 30% filled), latency stages (17 and 18),
layout figures (node utilization 53.01%, channels 10.038 um, SLVT 19.5%,
19.8% and 19.5%), scan shift through 2 node and 20 top chains (6,520
cycles, none failed) and the four-state reset simulation passed.
``make negative`` with the slow cases ran from 02:46 to 03:32: all 39
cases failed as expected, among them the slow cases of flat timing
(``flat-trunk``: skew 104.1 ps; ``flat-insertion``: 645.0 ps;
``flat-reset`` and ``flat-reset-held``: the reset bound missed by
21,679.9 ps, and no reset path traced) and the scan-input proof
(``flat-scan-inputs``).

``make views`` wrote the views of both levels, frozen and after the
ECO; every standalone SDC stood alone. ``make pictures`` drew
``runs/svd_node_route.png``, ``runs/svd_top_route.png`` and
``runs/svd_top_trunk.png`` from this build's final layouts, equal byte for
byte to the committed pictures of run top-vt-4.

