# Midships-SVD

Midships-SVD is the subspace-iteration SVD tracker of a 32-antenna massive-MIMO
downlink chip. For each of 32 subcarrier groups per slot it refines the four
dominant right singular vectors of the 32 x 8 channel, warm-started from the
previous slot. Eight identical node partitions (`svd_node`, four antennas each,
seven SRAMs each) form a reduce and a broadcast chain, and the top level
(`svd_top`) holds the orthonormalizer, the sequencer, the stream interfaces and
an AHB-Lite register port. The target is ASAP7 at 1.125 GHz (889 ps).

![Routed top level](runs/svd_top_route.png)

The picture shows the routed top level of release 1.0.2 (run
signoff-clean-6) without its filler and tap cells: the eight nodes in one
row as their abstracts, node 0 at the west end, and the top's own logic in
the strip east of node 7, at a die of 671 by 327 um.
`runs/svd_top_trunk.png` draws the clock trunk on M6 and M7 in red over the
same layout, and `runs/svd_node_route.png` shows the routed node, 65.2 by
311.0 um, with its channel SRAMs at the north end, the basis SRAMs and the
summed-result buffer at the south end and the logic between them.

## Release 1.0.2

**Release 1.0.2 is signed off on the build of run signoff-clean-6**
(commit dd0701f, from an empty build folder): both levels, frozen and after
the late change, ended in SIGNOFF PASS, flat timing met every target of
the specification on the same layouts, the reset bounds on `chan_ready`
and `basis_valid` among them, and every own check passed
(`runs/signoff-clean-6.rst`). The build ran the targets of `make signoff`
in five `make` commands rather than one, and `svd_top_eco` ran as a record
run, since its record in `runs/signoff.csv` was still that of release
1.0.1; its release bars have not yet run against the new record. Release 1.0.1 (commit c69fa61) was the last release
signed off before it.

Release 1.0.2 repairs three faults of release 1.0.1, which change the RTL of
both levels and the top's flow constraints:

- A load under way was lost when `rst_n` fell after the core had
  acknowledged it. LOAD_BUSY is now a fabric register that falls when the
  acknowledge of its request is seen, and the core's acknowledge and
  shadow are cleared by the fabric reset only, so a core reset keeps an
  open load and applies it once the reset ends. `hresetn`'s minimum
  length is five `hclk` cycles (specification, sections 9.1 and 9.2;
  interface, section 3.2).
- A deficient basis column was written back as the unit vector that it had
  started from, so on a static channel a failed start repeated for good.
  Each group now keeps a restart offset that moves on at every factor with
  a deficient column, which restarts from the next unit vector
  (specification, sections 3.4 and 3.6). The late change of the basis
  write-back keeps the rule.
- The fall of `chan_ready` and `basis_valid` at `rst_n` was not timed. The
  top's flow constraints enable the timer's preset arcs and bound both
  paths, and `make flat-timing` checks them at SS and FF (interface,
  section 1.1).

The node keeps the outline, pins, floorplan and clock tree of release
1.0.1. The top keeps its outline, pins and trunk; soft placement
blockages keep its logic out of the channels between the nodes and out of
the die's margins, the flow sets its reset exceptions again after the
floorplan's scan swap (`flow/top/reset_paths.tcl`), the top's ECO routes
again every net on a pin with a bar on M2 (`flow/top/pin_bar_nets.tcl`),
and the top's ECO after the late change runs its setup repair only where
an endpoint misses (`eco/top_late_eco.tcl`). Every ECO script and patch of
release 1.0.1 runs in the build of this release, so none is left outside
it. Run signoff-clean-6 (`runs/signoff-clean-6.rst`) built both levels
from an empty build folder, and its runs are these:

| Configuration | Run on the build of run signoff-clean-6 |
|---|---|
| `signoff/svd_node.toml` | SIGNOFF PASS, 29 checks, with the release bars |
| `signoff/svd_node_eco.toml` | SIGNOFF PASS, 30 checks, with the release bars |
| `signoff/svd_top.toml` | SIGNOFF PASS, 30 checks, with the release bars |
| `signoff/svd_top_eco.toml` | SIGNOFF PASS, 30 checks, as a record run: 114 cells added and 241 nets rerouted on the frozen top, whose ports, logic, clock tree, pins and outline are kept |

## Release 1.0.1

Release 1.0.1 is commit c69fa61 with the build of run signoff-clean-5. It
was signed off: inside one `make signoff` from a fresh clone with an empty
build folder, the release runs of all four configurations ended in SIGNOFF
PASS, flat timing met every target of the specification, every own check
passed, and `make` exited 0 (`runs/signoff-clean-5.rst`). Its RTL holds the
three faults that release 1.0.2 repairs.

The RTL changes only as section 13 of the specification allows, and both
outlines are fixed by the goals of the specification's limits. Paths that
touch the SRAMs rest on their typical-only views and are estimates.

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`. Every figure below is of release 1.0.2 on
the build of run signoff-clean-6: those of sign-off from its runs of the
four configurations, and the rest from the own checks on the same
layouts, frozen and after the late change. The sign-off figures of
`svd_node`, `svd_node_eco` and `svd_top` equal their record rows in
`runs/signoff.csv` within the release bars, and the rows of `svd_top_eco`
are the figures of its run in this build.

| Target | Limit | Result | Run |
|---|---|---|---|
| Testbench runs on RTL | all pass | 12 runs each, every bench item passes: 16 of 16 (top), 15 of 15 (node), 15 of 15 (node after the ECO), 16 of 16 (top after the ECO) | run signoff-clean-6 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (the same after the ECO) | run signoff-clean-6 |
| Mutants caught, node | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (30 of 30, 18 of 20 after the ECO) | run signoff-clean-6 |
| Line and branch coverage, top | 90%, 90% | 99.68%, 99.66% (99.68%, 99.66% after the ECO) | run signoff-clean-6 |
| Line and branch coverage, node | 90%, 90% | 100%, 100% (the same after the ECO) | run signoff-clean-6 |
| Lane cycles per group-iteration | at most 384 | 384 (one lane) | bench `test=workload`, run signoff-clean-6 |
| Round trip, one group in flight | at most 600 (one lane) | 568 cycles | bench `test=round_trip`, run signoff-clean-6 |
| Write-back drift after the ECO | truncation bias gone | 9 LSB, against 90 LSB with truncation | `FIGURE writeback_drift_lsb`, run signoff-clean-6 |
| Node setup WNS at SS, routed, extracted | 0 | +20.6 ps (+20.3 ps after the ECO) | run signoff-clean-6 |
| Node hold WNS, routed, extracted | 0 | +6.6 ps at FF, +13.7 ps at TT, +25.4 ps at SS (+6.7 ps at FF after the ECO) | run signoff-clean-6 |
| Node slew, clock slew at TT | 0.32 ns, 60 ps | no pin over; 41.8 ps | run signoff-clean-6 |
| Node port skew | 44.45 ps | 17.2 ps (16.5 ps after the ECO) | run signoff-clean-6 |
| Node routing, DRC, LVS, IR drop, equivalence, gate-level simulation | pass | all pass; IR drop 0.38% against 0.5% | run signoff-clean-6 |
| Node power at the workload, TT | estimate | 52.5 mW, of which 38.1 mW is SRAM power: the SRAM views' own figures plus the 2.0 mW per SRAM and 1.0 mW for the register file that sign-off adds; logic and clock tree 14.3 mW | run signoff-clean-6 |
| Node die area | at most 20,300 um2 | 20,273 um2 (65.178 x 311.040 um) | run signoff-clean-6 |
| Node utilization | 53% within half a point | 53.01% (frozen) | `make layout-figures`, run signoff-clean-6 |
| Late ECO on the frozen node | outline and pins kept | 997 cells added, 738 removed, none resized or moved; outline, pins, ports and clock tree unchanged | `frozen` check, run signoff-clean-6 |
| Top setup WNS at SS, routed, extracted | 0 | +11.5 ps (+11.6 ps after the ECO) | run signoff-clean-6 |
| Top hold WNS, routed, extracted | 0 | +13.7 ps at FF, +21.1 ps at TT, +31.3 ps at SS (+14.4 ps at FF after the ECO) | run signoff-clean-6 |
| Top clocks: port skew, clock slew at TT | 44.45 ps, 60 ps | 24.1 ps; 56.2 ps (24.1 ps and 56.2 ps after the ECO) | run signoff-clean-6 |
| Top routing markers, DRC, LVS | none, pass | no marker; DRC 0 on 449 sampled windows; LVS by trace passes (the same after the ECO) | run signoff-clean-6 |
| Top static IR drop at the bumps | 2.5% | 2.49% (2.49% after the ECO) | run signoff-clean-6 |
| Top power at the workload, TT | estimate | 431.1 mW, each node at its signed-off figure, which sign-off adds as the blocks' figure (419.7 mW), and 11.4 mW of the top's own logic and clock tree (431.3 mW after the ECO) | run signoff-clean-6 |
| Top die area | at most 220,000 um2 | 219,417 um2 (671 x 327 um, 2.05) | run signoff-clean-6, `make check-floorplan-top` |
| Node cells | planned 25,000 | 36,811 after flow synthesis, 36,981 after the ECO | run signoff-clean-6 |
| Top cells (own logic) | at most 51,000 | 41,299 after flow synthesis | run signoff-clean-6 |
| Insertion delay from the corner pin to every flop and SRAM clock pin | at most 595 ps | 545.0 ps at SS, 380.1 ps at FF (the same after the ECO) | `make flat-timing`, `make flat-timing-late`, run signoff-clean-6 |
| Skew across every sink of the core clock in both levels | at most 100 ps | 77.0 ps at SS (468.0 to 545.0 ps over 56,430 sinks), 63.7 ps at FF (76.8 and 63.7 ps after the ECO); the fabric clock's sinks enter from their own pin and are left out | `make flat-timing`, `make flat-timing-late`, run signoff-clean-6 |
| Clock slew under the SDC's clock-path limits | where set | no clock-path limit is set by the SDCs, so none is checked | `make flat-timing` |
| Trunk routed on M6 and M7 | all trunk nets | 28 trunk nets, 1,589.8 um on M6 and 1,557.7 um on M7; 5.6, 9.2, 15.7 and 12.3 um on M2 to M5, each a jog of at most 1.14 um or pin access within 5.70 um (the same after the ECO) | `make flat-timing`, `make flat-timing-late`, run signoff-clean-6 |
| Reset to `chan_ready` and `basis_valid` | one core period | 668.5 and 692.0 ps at SS, 467.0 and 494.5 ps at FF, through the synchronizer's preset, against 889 ps (the same after the ECO) | `make flat-timing`, `make flat-timing-late`, run signoff-clean-6 |
| Flat setup and hold across both levels | 0 | setup +11.5 ps at SS, +247.1 ps at FF; hold +25.4 ps at SS and +0.9 ps at FF (func), +3.7 ps at FF (shift) (after the ECO: setup +11.6 ps at SS, hold +3.0 ps at FF (func), +3.6 ps (shift)) | `make flat-timing`, `make flat-timing-late`, run signoff-clean-6 |
| Allocation: trunk to the node clock pins at SS | 320 ps, within 15 ps | 289.7 to 291.1 ps, spread 1.4 ps, within the allocation | `make flat-timing`, run signoff-clean-6 |
| Allocation: node tree at SS | latest 265 ps after the pin, span 70 ps | 244.2 ps, span 65.9 ps (244.8 ps, span 65.2 ps after the ECO), within the allocation | `make flat-timing`, `make flat-timing-late`, run signoff-clean-6 |
| Allocation: top registers in the nodes' window | within the nodes' sinks | 468.1 to 545.0 ps against the nodes' 468.0 to 535.3 ps at SS: last sinks 9.7 ps late, a known weakness | `make flat-timing`, run signoff-clean-6 |
| Channels between nodes | at most 12 um | 10.038 um | `make layout-figures`, run signoff-clean-6 |
| SLVT share | at most 35% | node 19.5%, top 19.8%, both levels 19.5% | `make layout-figures`, run signoff-clean-6 |
| Reduce latency | 17 stages | 17 | `make latency-stages`, run signoff-clean-6 |
| Broadcast latency into node 0's SRAM | 18 stages | 18 | `make latency-stages`, run signoff-clean-6 |
| Scan shift, every chain | all pass | 2 node and 20 top chains pass (6,520 cycles) | `make scan-shift-node scan-shift-top`, run signoff-clean-6 |
| Four-state reset simulation | no unknown control output | passes | `make reset-four-state`, run signoff-clean-6 |
| Own checks on bad inputs | each fails | all 39 cases failed as expected, the slow cases of flat timing included | `make negative`, run signoff-clean-6 |

## Hand-off views

`make views` writes the views of both levels, frozen under
`build/views/frozen` and after the late ECO under `build/views/eco`: GDS
(the top's holds the node's), LEF, Liberty (node at SS, TT and FF, top at
SS and FF, each corner written in a session of its own without driving
cells), the netlist, SPEF, and a standalone SDC of each mode at SS and FF
with the port budgets written as numbers. `doc/integration.rst` gives the
port budgets, the clock arrivals, power and IR drop, resets and test
controls and the scan chains.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan derivation, design review record |
| `rtl/` | SystemVerilog: `common/` wrappers, `node/`, `top/` |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated testbench cases (do not edit, see their README) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts by level |
| `scripts/` | own checks of the layout, the netlists and the RTL |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records, layout pictures, which `make pictures` draws, and `signoff.csv`, which `signoff run --record` writes |

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, OpenROAD, Python 3 with NumPy, and the `signoff`
command, which is the project's sign-off tool. Only a run of `signoff` that
ends in SIGNOFF PASS signs a level off.

## Building and testing

The test command is

    make ci

which regenerates and compares the test cases, runs the model's self-test
and the four-state reset simulation, and runs `signoff` with the lock,
design, bench, coverage and mutant checks at both levels. Beside these it
takes the node through placement with `scripts/check_floorplan.tcl` and
`scripts/check_placed.tcl`, synthesizes the top against the placed node's
views, and runs `signoff --early` on both levels. `.ci/run` installs what is
missing and calls it.

`make node-place`, `make top-place` and the later stages (`-cts`, `-route`,
`-final`, and `top-grt` between the top's tree and its detailed routing)
build each level. `make node-eco` and `make top-eco` patch each
routed level in a run of its own (`flow/common/eco.tcl`); the top's ECO
also routes again every net on a pin with a bar on M2
(`flow/top/pin_bar_nets.tcl`). `make top-vt` then gives the cells on
the top's remaining setup misses their SLVT twins, which have the same
footprint, so no wire changes, and where the data cells are SLVT already,
slows the capturing register's own clock branch with RVT twins or speeds
the launching register's with SLVT twins (`flow/common/vt_swap.tcl`).
`make node-abstract` and `make top-abstract` write each level's LEF and its Liberty views from the final layout, one
corner a session. `make node-late` applies the late change to the frozen
node's final layout (`eco/late.mk`, `eco/late.tcl`): it synthesizes the
patched RTL, copies the fan-in cones of the changed registers from that
netlist into the database (`eco/late_cones.py`), places them in the
write-back region with every other cell locked and routes the changed
nets. `make node-late-abstract` writes that node's views. `make top-late`
reassembles the top on the patched node (`eco/top_late.mk`): the top's ECO
script times the frozen top's final layout against the patched node's
views, repairs what falls under its margins with setup repaired by sizing
and swaps alone (`eco/top_late_eco.tcl`) and merges the patched node's
GDS, and
`make top-late-abstract` writes its views. `make views` collects the
hand-off views of both levels, frozen in `build/views/frozen` and after the
ECO in `build/views/eco` (GDS, LEF, Liberty, netlist, SPEF, and a
standalone SDC of each mode at SS and FF with the port budgets written as
numbers, `scripts/handoff_sdc.tcl`). Each stage reruns only when the
content of its inputs changes. `make signoff` builds both levels to GDS,
frozen and after the ECO, with their views, and runs the whole sign-off of
each of the four configurations in `signoff/` and the project's own checks,
which are also targets of their own. The top's detailed routing, its ECO
after the late change and its two sign-off runs take about 20 GB each, so
`make signoff` finishes the ECO before the top's sign-off runs start, and
runs those one after the other. By default each of those runs has the
release bars (`--release`) and compares its figures with the record in
`runs/signoff.csv`; `make signoff SIGNOFF_ARGS=--record` writes a new
record instead. `make release` runs the four release bars alone on a build
that is already made.

| Target | Check |
|---|---|
| `flat-timing` | setup and hold across both levels in sta, at SS and FF in both modes; insertion delay from the corner pin to every flop and SRAM clock pin (at most 595 ps) and skew across every sink of the core clock in both levels (at most 100 ps); clock slew under any clock-path limit of the SDC; the trunk's routed wires on M6 and M7 (`scripts/trunk_wires.py`); in the functional mode, that every path from the core clock's scan inputs ends on a scan input whose enable is held low; the fall of `chan_ready` and `basis_valid` from `rst_n` through the reset synchronizer's preset within one core period, at SS and FF in the functional mode (the shift mode holds `rst_n` at 1). The floorplan's allocations of the clock budget are printed beside their figures as allocation lines and not counted |
| `shift-mean` | a measurement without a limit: the mean clock arrival of scan shift at each level and corner, with the clock gates held as the mode holds them and with every gate passing the edge |
| `flat-timing-late` | the same on the top reassembled on the patched node |
| `latency-stages` | register stages of the reduce and broadcast chains |
| `layout-figures` | node utilization, channel widths, SLVT share |
| `node-late-abstract-check` | the patched node's LEF against the frozen one: outline, pins and obstructions (`scripts/check_abstract.py`) |
| `scan-shift-node`, `scan-shift-top` | a random pattern through every scan chain of the final netlists |
| `reset-four-state` | no unknown control output after both resets, in Icarus |
| `negative` | every check above on genuine bad inputs, each expected to fail (`tests/negative/README.rst`) |

## Open items and known weaknesses

These items stay open in `signoff/pending`:

- Three lanes are not built. The specification accepts one and two.
- The design's mutant survivors that are not caught are argued unobservable
  at the top's ports in the one-lane build: the top's 4 (row reads after the
  last Gram pass rotate an exact sum), 10 (a basis register loaded from the
  write-back bypass early and rewritten before phase A reads it), 25 (a
  group field of the echo, which no node reads), 94 (a repeated write of
  the same word) and 101 (an upstream beat kind that no schedule presents),
  and the node's 2 (a sum bit above the largest write-back shift), 100 (a
  valid stage whose stale value lasts one cycle inside reset) and 106
  (channel reads that reload unchanged rows). After the late change the
  node's 6, the clamp of Ym's Q part, survived until the directed case
  ym_clamp of the late-change bench reached the clamp (its basis column
  saturates to -1-1j, since with the rounded write-back it no longer
  wraps). Run signoff-clean-6: `svd_top` 27 of 30 and 18 of 20,
  `svd_top_eco` 27 of 30 and 18 of 20, `svd_node` 29 of 30 and 18 of 20, `svd_node_eco`
  30 of 30 and 18 of 20.
- `make signoff` has not run as one command from a fresh clone on release
  1.0.2. Run signoff-clean-6 ran its targets from an empty build folder in
  five `make` commands, with `svd_top_eco` as a record run, since its
  record was that of release 1.0.1; the release bars of `svd_top_eco` have not run against its new record.

Known weaknesses, none of them a miss of the specification:

- The thinnest flat margin is hold at FF in the functional mode, +0.9 ps
  (+3.7 ps in the shift mode; +3.0 ps after the late change), against
  +10.4 ps in the top's own flow report (run signoff-clean-6). Neither level's own sign-off sees it. Flat
  timing, frozen and after the late change, reruns after any change to
  either level's netlist, routing or views, and no such change is signed
  off before that run (`make signoff` runs both).
- The top's registers arrive up to 9.7 ps after the nodes' last sinks at
  SS and 18.4 ps at FF, and at FF from 3.8 ps before their first,
  outside the floorplan's allocation of the nodes' window; the skew
  across both levels, which the specification limits, is 77.0 ps at SS
  and 63.7 ps at FF (run signoff-clean-6).
- Each level is extracted on its own, so coupling between the top's M6 and
  M7 wiring over the nodes and the nodes' own wiring is not in the flat
  figures.
- The shift SDCs take their port budgets from the mean clock arrival with
  `scan_en` held at 1, when OpenSTA passes no rising edge through a clock
  gate whose test enable is held, so the mean counts only the ungated
  registers. On the layouts of release 1.0.1 the mean would move by -1.1
  ps at SS and -1.8 ps at FF at the node, and by +3.8 ps and +2.7 ps at
  the top, with every gate passing the edge (`scripts/shift_mean.tcl`, run
  signoff-clean-5); it was not measured again on release 1.0.2. The next
  change of the constraints corrects it.
- After a cold start or a restart, a basis column is tracked for sure only
  where the largest singular value of its group is at most about 3.4 times
  its own (up to 4.8 where the column's energy is high); beyond that it can
  stay deficient, moving from one unit vector to the next. In the model no
  random channel of rank four up to a spread of 8 kept a deficient column
  (specification, section 3.4).
- `rst_n` clears the restart offsets, but a core reset also drops the
  applied configuration, and the next applied configuration clears them
  again, so the testbench cannot tell the clear at `rst_n` from none.
- The testbench's sweep of `rst_n` against the end of a LOAD write (0 to
  12 ns in steps of 0.5 ns) runs with one seed.
- The sign-off benches after the late change (`svd_node_eco`,
  `svd_top_eco`) have the twelve runs that sign-off allows, with the
  write-back test in place of the restart test, so the restart rule after
  the late change is checked there only through the deficient cases. The
  restart test passes on the patched RTL in a run of the bench alone (run
  node-late-signoff-6 with both tests failed the twelve-run limit).
- The top's cells are placed at a density of 0.50. At 0.35 they spread
  over the whole 325 um of the strip, and the reciprocal square root's
  paths missed by 131 ps after the tree (runs top-place-11 and top-cts-9).
- The top's detailed routing, its ECO after the late change and its
  sign-off runs take about 20 GB each. A sign-off run of the top beside the
  ECO's detailed routing filled the 47 GB of the build machine and was
  stopped. `eco-sources` rebuilds `build/eco/src` from scratch, so two
  `make` commands that both reach it must not run at once.
- `make ci` passed in 24 min 6 s in a dry run of `.ci/run` with an empty
  HOME in a fresh clone of commit dd0701f, beside the top's detailed
  routing of run signoff-clean-6.
