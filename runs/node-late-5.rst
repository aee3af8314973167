========================================================
Run node-late-5: rounded write-back on the frozen node
========================================================

1 Build
=======

Run node-late-5 built the late change of the basis write-back (specification,
section 14) as an ECO of the frozen node and wrote its views (``make
node-late-abstract-check`` at commit c35d061, 4 threads). The frozen node
is the final layout of the node's timing ECO (variant ``base_eco``), taken
as built. With the Makefile of that commit, the stage runs as:

.. code-block:: text

   make -f Makefile -f eco/eco.mk -f eco/late.mk node-late-abstract-check NUM_CORES=4

The patched RTL was synthesized by the flow's own synthesis into variant
``base_late``. The script ``eco/late_cones.py`` found in it the fan-in
cones of the 64 changed registers (``g_one_lane.even_entry[31:0]`` and
``word[63:32]`` of the write-back), cut at register outputs and at the
write-back's inputs. The script ``eco/late.tcl`` then worked on the frozen
database as given in the following table.

==========================  ===================================================
Step                        Result
==========================  ===================================================
Cones                       965 cells, 86 inputs and 73 register outputs at
                            their edge, all registers kept by name
Dead cells                  798 removed, old cones and the hold buffers of
                            the old D nets
Placement                   104.1 um2 of new cells spread over the region's
                            155.8 um2 of free room at a density of 0.75, at
                            most 1.4 um moved by legalization, every other
                            cell locked
Changed registers, before   setup 216.9 ps at SS, hold 23.4 ps at FF (frozen
                            SPEF)
Changed registers, after    setup 169.5 ps, hold 26.4 ps at FF (global
                            routes), so no hold repair
Routing                     1,164 changed nets and the clock spine,
                            violations 1,412, 133, 105, 14 and 0 in
                            6 min 44 s, no pin without access
Stage time                  16 min 43 s with the final report, GDS and views
==========================  ===================================================

The change report of the script (``late_changes.rpt``) reads:

.. code-block:: text

   Changed registers            64
   Cells added                  965
   Cells removed                798
   Cells resized                0
   Cells moved                  0
   Nets rerouted                1165
   Region fill, frozen          138.1 of 208.5 um2 (66.2%)
   Region fill, patched         153.4 of 208.5 um2 (73.6%)

2 Results
=========

The frozen node and the patched node compare as in the following table.
The flow's final report of the frozen node counts 611 ``set_load`` lines
that its ECO's session left in ``6_final.sdc``, so its column gives both
that report and the frozen database timed with the patched node's SDC.

============================  ========================  ===================
Figure                        Frozen (base_eco)         Patched (base_late)
============================  ========================  ===================
Setup WNS at SS, flow report  +20.5 ps (+25.3 ps)       +25.2 ps
Hold WNS, flow report         +8.0 ps (+6.5 ps at FF)   +7.6 ps
Setup WNS at SS, sign-off     +25.3 ps                  +25.2 ps
Hold WNS at FF, sign-off      +6.4 ps                   +6.4 ps
TNS                           0                         0
Router and sign-off markers   0                         0
Utilization                   52.95%                    53.02%
Cell area                     5,718.3 um2               5,732.6 um2
SLVT share                    19.38%                    19.46%
Power at the workload, TT     52.43 mW                  52.43 mW
Static IR drop                0.38%                     0.38%
============================  ========================  ===================

The worst paths are those of the frozen node: setup in the lane's
multiplier, hold on a scan hop into the summed-result store. The LEF of the
patched node equals the frozen one byte for byte, and
``scripts/check_abstract.py`` passes it (535 pins, outline and 11
obstructions).

The partial sign-off (run node-late-signoff-3, ``signoff run
signoff/svd_node_eco.toml --only timing,layout,logic``) passed 20 checks,
the frozen table among them with no exception:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  slack        36 of 36 items passed, 154 s
   figures: ... setup_slack_ns=0.025225 hold_slack_ns=0.006421 ...
   SIGNOFF PARTIAL svd_node_eco (not signed off): 20 passed; not applicable: antenna; not run: ...

The frozen check counts 1,967 rerouted nets, the script 1,165. The router
also touched neighbours of the changed nets while it cleared its markers.

3 Not run
=========

The node's whole sign-off on this layout (bench and gate-level
simulation on the final netlist, coverage, mutants, DRC and LVS) and the
top reassembled on the patched node have not run.
