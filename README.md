# Midships-SVD

Midships-SVD is the subspace-iteration SVD tracker of a 32-antenna massive-MIMO
downlink chip. For each of 32 subcarrier groups per slot it refines the four
dominant right singular vectors of the 32 x 8 channel, warm-started from the
previous slot. Eight identical node partitions (`svd_node`, four antennas each,
seven SRAMs each) form a reduce and a broadcast chain, and the top level
(`svd_top`) holds the orthonormalizer, the sequencer, the stream interfaces and
an AHB-Lite register port. The target is ASAP7 at 1.125 GHz (889 ps).

![Routed node partition](runs/svd_node_route.png)

The picture shows the routed node partition (run node-route-1), 58.2 um by
360.5 um, with its channel SRAMs at the north end, the basis SRAMs and the
summed-result buffer at the south end and the logic between them.
`runs/svd_top_place.png` shows an earlier placement of the top level (run
top-place-1): the eight nodes in one row, node 0 at the west end, and the
top's own logic in the column east of node 7.

**Status: not signed off.** The RTL is frozen (specification, section 13).
The node partition is routed to GDS, and its full sign-off run ends in
SIGNOFF OPEN (run node-signoff-2, commit c8459c8): 24 checks pass, and small setup, hold and
slew misses and three routing markers stay open.
The top level is placed and has had a first clock tree, but is not routed,
so it has no GDS and no sign-off run yet. The open items are listed below and
in `signoff/pending`.

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Testbench, 11 runs on RTL | all pass | all pass | `signoff --only lock,design,bench`, commit 2562862 and later |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants`, commit 2562862 |
| Mutants caught, node | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff --only mutants`, commit a0a41a6 |
| Line and branch coverage, top | 90%, 90% | 99.68%, 99.65% | `signoff --only coverage`, commit 2562862 |
| Line and branch coverage, node | 90%, 90% | 100%, 100% | `signoff --only coverage`, commit 2562862 |
| Lane cycles per group-iteration | at most 384 | 384 (one lane) | bench `test=workload` in run node-signoff-2, commit c8459c8 |
| Round trip, one group in flight | at most 600 (one lane) | 568 cycles | bench `test=round_trip` in run node-signoff-2, commit c8459c8 |
| Node setup WNS at SS, routed, extracted | 0 | -7.4 ps (6 endpoints) | node-signoff-1 (commit 24327ad) and node-signoff-2 (commit c8459c8), layout of node-route-1 (commit c4fbf2e) |
| Node hold WNS at FF, routed, extracted | 0 | -1.2 ps (2 endpoints) | node-signoff-1 and node-signoff-2 |
| Node slew | 0.32 ns | 75 pins over, worst 0.658 ns | node-signoff-1 and node-signoff-2 |
| Node routing markers | none | 3 (M4 at SRAM pin edges) | node-route-1 (commit c4fbf2e), node-signoff-2 |
| Node DRC, LVS, IR drop, equivalence, gate-level simulation | pass | pass (DRC on 45 sampled windows; LVS by trace, no LVS deck for the kit) | node-signoff-2 (commit c8459c8) |
| Node power at the workload, TT | estimate | 53.6 mW (SRAMs at their stated 2.0 and 1.0 mW) | node-signoff-2 (commit c8459c8) |
| Node utilization | 53% | 52.0% after global routing | node-route-1 (commit c4fbf2e); not yet measured on the final layout |
| Node cells | planned 25,000 | 36,835 after flow synthesis | node-signoff-2 (synthesis of commit c4fbf2e) |
| Top cells (own logic) | at most 51,000 | 39,988 | top synthesis for run top-place-3 (RTL of commit 2562862, frozen since) |
| Top setup WNS at SS | 0 | -752.9 ps placed, before the tree and repair | top-place-8 (commit 7db9f67) |
| Channels between nodes | at most 12 um | 10.0 um | `scripts/check_floorplan.tcl` on top-place-5 (commit 2cd845a) |
| SLVT share | at most 35% | node 20.0%, top 21.9% | `scripts/layout_figures.tcl`, development run on node-cts-4 (commit c4fbf2e) and top-place-5 (commit 2cd845a) |
| Reduce latency | 17 stages | 17 | `scripts/latency_stages.tcl`, development run on node-cts-4 and top-place-5 |
| Broadcast latency into node 0's SRAM | 18 stages | 18 | `scripts/latency_stages.tcl`, development run on node-cts-4 and top-place-5 |
| Insertion delay from the corner pin | at most 595 ps | not met: node 300 to 435 ps alone, top registers 700 to 910 ps | node-cts-4 (commit c4fbf2e), top-cts-3 (commit a76ddee) |
| Scan shift, every chain | all pass | 2 node and 20 top chains pass | `scripts/scan_shift`, node of node-route-1 (commit c4fbf2e), top of top-place-3 (commit c4fbf2e); not yet on a final top |
| Four-state reset simulation | no unknown control output | passes | `scripts/reset_four_state`, CI dry run of commit 4e01c2c |

Not yet run: the top's routing, GDS and sign-off, flat timing across the
levels on extracted parasitics, and the late change of the basis write-back.
Paths that touch the SRAMs rest on their typical-only views and are
estimates.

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
| `runs/` | run table, run records, layout pictures, and `signoff.csv`, which `signoff run --record` writes |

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
`-final`) build each level, and `make node-abstract` writes the node's LEF
and its Liberty views, one corner a session. Each stage reruns only when the
content of its inputs changes. `make signoff` builds both levels to GDS and
runs the whole sign-off of each level and the project's own checks, which
are also targets of their own.

| Target | Check |
|---|---|
| `flat-timing` | setup, hold, insertion delay, skew and clock slew across both levels in sta, at SS and FF in both modes |
| `latency-stages` | register stages of the reduce and broadcast chains |
| `layout-figures` | node utilization, channel widths, SLVT share |
| `scan-shift-node`, `scan-shift-top` | a random pattern through every scan chain of the final netlists |
| `reset-four-state` | no unknown control output after both resets, in Icarus |

## Open items

Every miss stands in `signoff/pending` with its figure. Beyond those rows:

- The node's routing took 2 h 33 min on 8 threads and left three markers
  where M4 wires meet SRAM pin edges in the central channel. The node's
  setup, hold and slew misses and the markers need an ECO on the routed
  database, which is not yet written.
- The node's clock tree alone takes 300 to 435 ps at SS, and the top's
  tree balanced its registers to the nodes' internal arrival, about 800 ps,
  so the 595 ps insertion limit is not met. The top's planned equal-branch
  trunk along the south margin and up the channels is not built; the stock
  tree builder was used.
- The top's clock-tree runs ended in repair (runs/top-cts.rst): top-cts-1
  at -907.6 ps on scan enable pins of the hclk registers, top-cts-2 at
  -1,074.7 ps in a placement that reset fences had spread out, and top-cts-3
  at -954.0 ps on node 0's reset pin behind a buffered scan hop. Each cause
  is fixed in the scripts. The last placement (run top-place-8) still misses
  by 752.9 ps on the reset synchronizer's output net before repair, and no
  tree has been built on it.
- The top was implemented against the node's clock-tree views (4_cts). A
  clean build uses the routed node's views.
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
- The group fields of Z and factor beats, and the top logic that fills
  them, affect no output.
- With a cold start, a basis column whose singular value is below about an
  eighth of the largest stays at its unit vector (specification, section
  3.4).
- `make ci` took 23 min 55 s in a dry run of `.ci/run` in a fresh clone,
  against an aim of 20 minutes.

