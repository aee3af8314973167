# Midships-SVD

Midships-SVD is the subspace-iteration SVD tracker of a 32-antenna massive-MIMO
downlink chip. For each of 32 subcarrier groups per slot it refines the four
dominant right singular vectors of the 32 x 8 channel, warm-started from the
previous slot. Eight identical node partitions (`svd_node`, four antennas each,
seven SRAMs each) form a reduce and a broadcast chain, and the top level
(`svd_top`) holds the orthonormalizer, the sequencer, the stream interfaces and
an AHB-Lite register port. The target is ASAP7 at 1.125 GHz (889 ps).

![Routed top level](runs/svd_top_route.png)

The picture shows the routed top level of release 1.0 (run
signoff-clean-4) without its filler and tap cells: the eight nodes in one
row as their abstracts, node 0 at the west end, and the top's own logic in
the strip east of node 7, at a die of 671 by 327 um.
`runs/svd_top_trunk.png` draws the clock trunk on M6 and M7 in red over the
same layout, and `runs/svd_node_route.png` shows the routed node, 65.2 by
311.0 um, with its channel SRAMs at the north end, the basis SRAMs and the
summed-result buffer at the south end and the logic between them.

## Release 1.0

**Release 1.0 is commit e242796. It is not signed off**, because flat
timing across both levels misses two of the specification's clock
targets: each node's sinks span 74.8 ps against the node's budget of
70 ps, and the top's first registers, the multiply-accumulate's operand
registers that run ahead of the others by design, arrive 20.7 ps before
the nodes' first sinks at SS, so the top's registers do not lie inside
the nodes' window. Both stand in `signoff/pending` with their figures and
causes. The skew across both levels (97.0 ps at SS), the insertion delay
and flat setup and hold are met, frozen and after the ECO. Every `signoff`
run of the release ended in SIGNOFF PASS.

The release was built by `make -j3 signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit e242796 with an empty build folder (run
signoff-clean-4): both levels from their RTL to GDS, their ECO stages, the
late change of the basis write-back as an ECO on the signed-off node, the
top reassembled on the changed node, the hand-off views frozen and after
the ECO, the record run of each of the four sign-off configurations and
the project's own checks. The release runs were then made by hand in the
same folder, as follows.

| Configuration | Record run (`make signoff`) | Release run (`--release`) |
|---|---|---|
| `signoff/svd_node.toml` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `signoff/svd_node_eco.toml` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `signoff/svd_top.toml` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `signoff/svd_top_eco.toml` | SIGNOFF PASS, 30 checks | not made |

The build took 4 h 58 min. Each run of the top takes about 45 minutes and
23 GB, so the top's runs go one at a time. The release run of
`signoff/svd_top_eco.toml` was started after that of `svd_top` and was
stopped before its end, so it has not been made.

An earlier build of commit 695a07a (run signoff-clean-3) read 109.6 ps of
skew across both levels and missed flat hold by 1.4 ps at FF in shift
mode on the frozen layouts. The top's clock tree of commit e242796 (run
top-tree-2) brought them to 97.0 ps and +4.2 ps. The node is the same in
both builds, with the same sign-off figures.

The RTL is frozen (specification, section 13), and both outlines are fixed
by the goals of the specification's limits. Paths that touch the SRAMs
rest on their typical-only views and are estimates.

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`. Unless the row says otherwise, the figures
come from release 1.0 (run signoff-clean-4, commit e242796).

| Target | Limit | Result | Run |
|---|---|---|---|
| Testbench runs on RTL | all pass | 15 of 15 (top), 14 of 14 (node in place), 15 of 15 (node after the ECO) | record run of `svd_top`, release runs of `svd_node`, `svd_node_eco` |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | record run of `svd_top` |
| Mutants caught, node | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (the same after the ECO) | release runs of `svd_node`, `svd_node_eco` |
| Line and branch coverage, top | 90%, 90% | 99.68%, 99.65% | record run of `svd_top` |
| Line and branch coverage, node | 90%, 90% | 100%, 100% (the same after the ECO) | release runs of `svd_node`, `svd_node_eco` |
| Lane cycles per group-iteration | at most 384 | 384 (one lane) | bench `test=workload`, release runs |
| Round trip, one group in flight | at most 600 (one lane) | 568 cycles | bench `test=round_trip`, release runs |
| Write-back drift after the ECO | truncation bias gone | 9 LSB, against 90 LSB with truncation | `FIGURE writeback_drift_lsb`, release run of `svd_node_eco` |
| Node setup WNS at SS, routed, extracted | 0 | +25.3 ps (+25.2 ps after the ECO) | release runs of `svd_node`, `svd_node_eco` |
| Node hold WNS, routed, extracted | 0 | +6.4 ps at FF (the same after the ECO) | release runs of `svd_node`, `svd_node_eco` |
| Node slew, clock slew at TT | 0.32 ns, 60 ps | no pin over; 42.9 ps | release runs of `svd_node`, `svd_node_eco` |
| Node port skew | 44.45 ps | 16.5 ps | release run of `svd_node` |
| Node routing, DRC, LVS, IR drop, equivalence, gate-level simulation | pass | all pass; IR drop 0.38% against 0.5% | release runs of `svd_node`, `svd_node_eco` |
| Node power at the workload, TT | estimate | 52.4 mW (SRAMs at their stated 2.0 and 1.0 mW) | release runs of `svd_node`, `svd_node_eco` |
| Node die area | at most 20,300 um2 | 20,273 um2 (65.178 x 311.040 um) | release runs of `svd_node`, `svd_node_eco` |
| Node utilization | 53% within half a point | 52.95% (frozen) | `make layout-figures`, run signoff-clean-4 |
| Late ECO on the frozen node | outline and pins kept | 965 cells added, 798 removed, none resized or moved; outline, pins, ports and clock tree unchanged | `frozen` check, release run of `svd_node_eco` |
| Top setup WNS at SS, routed, extracted | 0 | +20.9 ps | record run of `svd_top`; +20.9 ps after the ECO |
| Top hold WNS, routed, extracted | 0 | +12.4 ps at FF, +21.6 ps at TT, +32.2 ps at SS | record run of `svd_top`; +13.0 ps at FF after the ECO |
| Top clocks: port skew, clock slew at TT | 44.45 ps, 60 ps | 13.8 ps; 44.9 ps | record run of `svd_top` |
| Top routing markers, DRC, LVS | none, pass | none; DRC 0 on 449 sampled windows; LVS by trace passes | record runs of `svd_top`, `svd_top_eco` |
| Top static IR drop at the bumps | 2.5% | 2.48% (VSS; VDD 2.34%) | record run of `svd_top`; 2.48% after the ECO |
| Top power at the workload, TT | estimate | 430.3 mW, each node at 52.4 mW | record run of `svd_top` |
| Top die area | at most 220,000 um2 | 219,417 um2 (671 x 327 um, 2.05) | record run of `svd_top`, `make check-floorplan-top` |
| Node cells | planned 25,000 | 36,835 after flow synthesis, 36,901 after the ECO | release runs of `svd_node`, `svd_node_eco` |
| Top cells (own logic) | at most 51,000 | 39,980 after flow synthesis | record run of `svd_top` |
| Trunk to the node pins at SS | at most 320 ps, within 15 ps | 292.4 to 294.1 ps (1.7 ps); 205.3 to 206.5 ps at FF | `make flat-timing`, run signoff-clean-4 |
| Node tree at SS | latest at most 265 ps, span at most 70 ps | 245.9 ps, span 74.8 ps (75.0 ps after the ECO), not met | `make flat-timing`, `make flat-timing-late`, run signoff-clean-4 |
| Insertion delay from the corner pin | at most 595 ps | 539.9 ps at SS, 365.9 ps at FF (539.7 and 365.8 ps after the ECO) | `make flat-timing`, `make flat-timing-late`, run signoff-clean-4 |
| Skew across both levels | at most 100 ps | 97.0 ps at SS (442.8 to 539.9 ps over 56,211 sinks), 71.3 ps at FF (96.9 and 71.2 ps after the ECO) | `make flat-timing`, `make flat-timing-late`, run signoff-clean-4 |
| Top registers inside the nodes' window | within the nodes' sinks | 442.8 to 525.7 ps against 463.5 to 539.9 ps at SS, 294.6 to 357.3 ps against 316.8 to 365.9 ps at FF, not met (the same after the ECO) | `make flat-timing`, `make flat-timing-late`, run signoff-clean-4 |
| Flat timing across both levels | 0 | setup +21.3 ps at SS, +220.1 ps at FF; hold +25.2 ps at SS and +4.2 ps at FF in both modes (+5.2 ps after the ECO) | `make flat-timing`, `make flat-timing-late`, run signoff-clean-4 |
| Channels between nodes | at most 12 um | 10.038 um | `make layout-figures`, run signoff-clean-4 |
| SLVT share | at most 35% | node 19.4%, top 20.5%, both levels 19.5% | `make layout-figures`, run signoff-clean-4 |
| Reduce latency | 17 stages | 17, every node 2 | `make latency-stages`, run signoff-clean-4 |
| Broadcast latency into node 0's SRAM | 18 stages | 18, every node 2 | `make latency-stages`, run signoff-clean-4 |
| Scan shift, every chain | all pass | 2 node and 20 top chains pass | `make scan-shift-node scan-shift-top`, run signoff-clean-4 |
| Four-state reset simulation | no unknown control output | passes | `make reset-four-state`, run signoff-clean-4 |
| Own checks on bad inputs | each fails | every case fails as expected | `make negative`, run signoff-clean-4 |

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
routed level in a run of its own (`flow/common/eco.tcl`). `make top-vt`
then gives the cells on the top's remaining setup misses their SLVT twins,
which have the same footprint, so no wire changes
(`flow/common/vt_swap.tcl`). `make node-abstract` and `make top-abstract`
write each level's LEF and its Liberty views from the final layout, one
corner a session. `make node-late` applies the late change to the frozen
node's final layout (`eco/late.mk`, `eco/late.tcl`): it synthesizes the
patched RTL, copies the fan-in cones of the changed registers from that
netlist into the database (`eco/late_cones.py`), places them in the
write-back region with every other cell locked and routes the changed
nets. `make node-late-abstract` writes that node's views. `make top-late`
reassembles the top on the patched node: the top's ECO script times the
frozen top's final layout against the patched node's views, repairs what
falls under its margins and merges the patched node's GDS, and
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
runs those one after the other. The release run is
`make -j3 signoff SIGNOFF_ARGS=--record` followed by `make release`, which
runs each configuration again with the release bars and compares its
figures with the record that the first run wrote to `runs/signoff.csv`.

| Target | Check |
|---|---|
| `flat-timing` | setup, hold, insertion delay, skew and clock slew across both levels in sta, at SS and FF in both modes; in the functional mode, that every path from the core clock's scan inputs ends on a scan input whose enable is held low |
| `flat-timing-late` | the same on the top reassembled on the patched node |
| `latency-stages` | register stages of the reduce and broadcast chains |
| `layout-figures` | node utilization, channel widths, SLVT share |
| `node-late-abstract-check` | the patched node's LEF against the frozen one: outline, pins and obstructions (`scripts/check_abstract.py`) |
| `scan-shift-node`, `scan-shift-top` | a random pattern through every scan chain of the final netlists |
| `reset-four-state` | no unknown control output after both resets, in Icarus |
| `negative` | every check above on genuine bad inputs, each expected to fail (`tests/negative/README.rst`) |

## Open items

Every miss stands in `signoff/pending` with its figure and cause. In short:

- The top's registers do not lie inside the nodes' window: its first
  sinks arrive at 442.8 ps at SS against the nodes' first at 463.5 ps
  (294.6 against 316.8 ps at FF), while its last lie 14.2 ps inside the
  nodes' last (run signoff-clean-4). They are the multiply-accumulate's
  operand registers, which the column tree runs 30 ps ahead of its other
  groups for the 18 x 9 partial products. The top's registers spread over
  82.9 ps at SS, more than the nodes' 76.4 ps, so no target puts them all
  inside. Run top-tree-3 (commit e242796 with the change uncommitted) held
  that group 10 ps ahead instead: the registers then lay at 464.6 to
  492.1 ps on the tree's estimates, but the partial products missed setup
  by 23.7 ps at global routing, so the useful skew stays.
- Each node's sinks span 74.8 ps against the node's budget of 70 ps. The
  SRAM clock pins arrive up to 16 ps before the first registers. One more
  buffer ahead of each SRAM narrows the span to 56.7 to 58.0 ps, but none
  of three trials passed sign-off (runs node-tree-1 to node-tree-3): the
  first two left 8 data pins over the slew limit, and the third, with a
  slew margin of 10% in the flow's repairs, cleared the slew and missed
  hold by 3.2 ps at FF on the input `scan_in[0]`.
- `make -j3 signoff SIGNOFF_ARGS=--record` ran to its end in a fresh
  clone with an empty build folder (run signoff-clean-4), its four record
  runs included, and fails only on the two clock misses above, which
  `make flat-timing` and `make flat-timing-late` report. `make release`
  has not run as a target: its runs were made by hand in that build, and
  the release run of `svd_top_eco` was not made.
- The design's mutant survivors that are not caught are argued unobservable
  at the top's ports in the one-lane build: the top's 4 (row reads after the
  last Gram pass rotate an exact sum), 11 (a basis register loaded early and
  rewritten before phase A reads it), 25 and 109 (group fields of Z and
  factor beats, which no node reads), 94 (a repeated write of the same word)
  and 101 (an upstream beat kind that no schedule presents), and the node's
  2 (a sum bit above the largest write-back shift), 100 (a valid stage whose
  stale value lasts one cycle inside reset) and 106 (channel reads that
  reload unchanged rows). The node's 6 (the clamp of Ym's Q part) is caught
  by the case ym_limit, whose basis column wraps to -1-1j in every row.
- Three lanes are not built. The specification accepts one and two.
- With a cold start, a basis column whose singular value is below about an
  eighth of the largest stays at its unit vector (specification, section
  3.4).
- The top's cells are placed at a density of 0.50. At 0.35 they spread
  over the whole 325 um of the strip, and the reciprocal square root's
  paths missed by 131 ps after the tree (runs top-place-11 and top-cts-9).
- The worst clock slew on the tree, which no SDC limits, is 104.6 ps at SS
  at the input of the buffer midway on the trunk's 460 um branch to the
  strip (run signoff-clean-4).
- Flat timing reads each node's root at its root buffer's input, a wire
  beyond the node's clock pin, so the trunk's figure includes that wire and
  the node tree's excludes it.
- The top's detailed routing, its ECO after the late change and its
  sign-off runs take about 20 GB each. A sign-off run of the top beside the
  ECO's detailed routing filled the 47 GB of the build machine and was
  stopped.
- `make ci` passed in 17 min 58 s in a dry run of `.ci/run` with an empty
  HOME in a fresh clone of commit e242796.
