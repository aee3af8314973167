# Midships-SVD

Midships-SVD is the subspace-iteration SVD tracker of a 32-antenna massive-MIMO
downlink chip. For each of 32 subcarrier groups per slot it refines the four
dominant right singular vectors of the 32 x 8 channel, warm-started from the
previous slot. Eight identical node partitions (`svd_node`, four antennas each,
seven SRAMs each) form a reduce and a broadcast chain, and the top level
(`svd_top`) holds the orthonormalizer, the sequencer, the stream interfaces and
an AHB-Lite register port. The target is ASAP7 at 1.125 GHz (889 ps).

![Routed top level](runs/svd_top_route.png)

The picture shows the routed top level (run top-vt-2) without its filler
and tap cells: the eight nodes in one row as their abstracts, node 0 at
the west end, and the top's own logic in the strip east of node 7, at a die
of 671 by 327 um. `runs/svd_node_route.png` shows the routed node (run
node-eco-6), 65.2 by 311.0 um, with its channel SRAMs at the north end, the
basis SRAMs and the summed-result buffer at the south end and the logic
between them.

**Status: both levels signed off at their frozen outlines; skew across
both levels open.** The RTL is frozen (specification, section 13),
and both outlines are fixed by the goals of the specification's limits. The
node partition, rebuilt at its frozen outline (run node-route-5) and
patched by its ECO stage (run node-eco-6), passes its full sign-off run
with its outline goal: SIGNOFF PASS with 28 checks (run node-signoff-7,
commit 105aef6). The top level, rebuilt at its outline on that node with
its clock trunk on M6 and M7, is routed to GDS with no violation (run
top-route-8), patched by its ECO stage (run top-eco-3) and written out
with its views (run top-vt-2). Flat timing across both levels meets setup
and hold at SS and FF in both modes and the insertion delay (539.9 ps at
SS), and misses the skew at SS by 3.0 ps (103.0 ps), where the top's
multiply-accumulate registers run 45 ps early by design (run checks-vt-2).
Its full sign-off run on that layout passes with its outline goal:
SIGNOFF PASS with 29 checks (run top-signoff-7, commit efb90a8), setup
+15.3 ps at SS, hold +9.8 ps at FF, no routing marker, no DRC violation and
2.48% of IR drop.
The open items are listed below and in `signoff/pending`.

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Testbench runs on RTL | all pass | 15 of 15 (top), 14 of 14 (node in place) | `signoff --only bench`, commit a0a41a6; node-signoff-6 (commit 28fc4a2) |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants`, commit 2562862 |
| Mutants caught, node | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff --only mutants`, commit a0a41a6 |
| Line and branch coverage, top | 90%, 90% | 99.68%, 99.65% | `signoff --only coverage`, commit 2562862 |
| Line and branch coverage, node | 90%, 90% | 100%, 100% | `signoff --only coverage`, commit 2562862 |
| Lane cycles per group-iteration | at most 384 | 384 (one lane) | bench `test=workload` in run node-signoff-4, commit e1d8881 |
| Round trip, one group in flight | at most 600 (one lane) | 568 cycles | bench `test=round_trip` in run node-signoff-4, commit e1d8881 |
| Node setup WNS at SS, routed, extracted | 0 | +25.3 ps | node-signoff-7, layout of node-eco-6 (commit 105aef6); +18.0 ps at the first outline (node-signoff-6) |
| Node hold WNS, routed, extracted | 0 | +6.4 ps (FF) | node-signoff-7, layout of node-eco-6 (commit 105aef6) |
| Node slew | 0.32 ns | no pin over | node-signoff-7, layout of node-eco-6 (commit 105aef6) |
| Node clock slew at the registers, TT | 60 ps | 42.9 ps, no pin over | node-signoff-7, layout of node-eco-6 (commit 105aef6) |
| Node routing | no marker, no open | 0 violations, 0 shorts, 0 opens | node-signoff-7, layout of node-eco-6 (commit 105aef6) |
| Node DRC, LVS, IR drop, equivalence, gate-level simulation | pass | all pass (IR drop 0.38%) | node-signoff-7, layout of node-eco-6 (commit 105aef6) |
| Node power at the workload, TT | estimate | 52.4 mW (SRAMs at their stated 2.0 and 1.0 mW) | node-signoff-7, layout of node-eco-6 (commit 105aef6) |
| Top power at the workload, TT | estimate | 430.3 mW, each node at 52.4 mW | top-signoff-7 (commit efb90a8) of top-vt-2 (commit f4b3034) |
| Top static IR drop at the bumps | 2.5% | 2.48% | top-signoff-7 (commit efb90a8) of top-vt-2 (commit f4b3034); 2.21% at the first outline (top-signoff-5) |
| Top DRC, LVS | pass | both pass (DRC on 449 sampled windows, LVS by trace) | top-signoff-7 (commit efb90a8) of top-vt-2 (commit f4b3034); 17 DRC markers on the trunk's wide wires at the first outline (top-signoff-5) |
| Node die area | at most 20,300 um2 | 20,273 um2 (65.178 x 311.040 um) | node-signoff-7, layout of node-eco-6 (commit 105aef6) |
| Top die area | at most 220,000 um2 | 219,417 um2 (671 x 327 um, 2.05) | run top-route-8 (commit f4b3034), floorplan check in run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| Trunk to the node pins at SS | at most 320 ps, within 15 ps | 292.4 to 294.1 ps (1.7 ps); 205.3 to 206.5 ps at FF | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| Node tree at SS | latest at most 265 ps, span at most 70 ps | 245.9 ps, span 74.8 ps, not met | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| Node utilization | 53% within half a point | 52.95% | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| Node cells | planned 25,000 | 36,835 after flow synthesis | node-signoff-2 (synthesis of commit c4fbf2e) |
| Top cells (own logic) | at most 51,000 | 39,988 | top synthesis for run top-place-3 (RTL of commit 2562862, frozen since) |
| Top setup WNS at SS, routed, extracted | 0 | +15.3 ps | top-signoff-7 (commit efb90a8) of top-vt-2 (commit f4b3034) |
| Top hold WNS, routed, extracted | 0 | +9.8 ps at FF, +20.3 ps at TT, +35.6 ps at SS | top-signoff-7 (commit efb90a8) of top-vt-2 (commit f4b3034) |
| Top clocks: port skew, clock slew at TT | 44.45 ps, 60 ps | 15.7 ps; 35.4 ps | top-signoff-7 (commit efb90a8) of top-vt-2 (commit f4b3034) |
| Top routing markers | none | none | top-signoff-7 (commit efb90a8) of top-vt-2 (commit f4b3034); 43 at the first outline (top-signoff-5) |
| Channels between nodes | at most 12 um | 10.038 um | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| SLVT share | at most 35% | node 19.4%, top 20.6%, both levels 19.5% | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| Reduce latency | 17 stages | 17, every node 2 | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| Broadcast latency into node 0's SRAM | 18 stages | 18, every node 2 | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| Insertion delay from the corner pin | at most 595 ps, skew at most 100 ps | 539.9 ps; skew 103.0 ps at SS, not met (436.8 to 539.9 ps over 56,211 sinks); at FF 365.9 ps and 74.2 ps | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6; 648.8 and 132.2 ps at the first outline (checks-vt-1) |
| Scan shift, every chain | all pass | 2 node and 20 top chains pass | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| Flat timing across both levels | 0 | setup +15.9 ps at SS func, +212.5 ps at FF; hold +25.2 ps at SS, +4.4 ps at FF, in both modes | run checks-vt-2, own checks of commit f4b3034 on the final layouts of top-vt-2 and node-eco-6 |
| Four-state reset simulation | no unknown control output | passes | `scripts/reset_four_state`, CI dry run of commit c254256 |

The late change of the basis write-back (specification, section 14) is
built as an ECO of the frozen node (run node-late-5) and passes the timing,
layout and logic checks of its sign-off configuration (run
node-late-signoff-3). The top is not yet reassembled on the patched node.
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

Every miss stands in `signoff/pending` with its figure. Beyond those rows:

- The skew across both levels misses by 3.0 ps at SS (run checks-vt-2).
  The trunk reaches the eight node roots within 1.7 ps, and the nodes'
  sinks span 463.5 to 539.9 ps, but the column tree of the top puts the
  multiply-accumulate's operand registers 45 ps ahead of its other groups
  for the 18 x 9 partial products, at 436.8 ps. A column target about
  10 ps later, or 40 ps of useful skew, would bring the skew under 100 ps.
  Each node's tree spans 74.8 ps against its budget of 70 ps.
- The top's cells are placed at a density of 0.50. At 0.35 they spread
  over the whole 325 um of the strip, and the reciprocal square root's
  paths missed by 131 ps after the tree (runs top-place-11 and top-cts-9).
  At 0.50 detailed routing ended with no violation after 7 passes.
- The trunk's 0.160 um rule holds only the trunk's own nets. On the
  column's nets between buffers it stalled global routing in the strip.
  The worst clock slew on the tree, which no SDC limits, is 104.6 ps at SS
  at the input of the buffer midway on the trunk's 460 um branch to the
  strip (run checks-vt-2).
- The ECO stage sets a wire load from each new net's half perimeter during
  its repair, so that a new buffer's wire counts in setup. The ECO runs of
  this build (node-eco-6, top-eco-3) also wrote those loads into their SDC,
  which entered the node's views on which the top was built. Commit 868bb0e
  leaves them out, and the next build writes the views again.
- A first ECO run that stops on a pin without an access point (DRT-1231)
  names its cell, and a second run reroutes that cell's nets (run
  node-eco-6). Routing again in the same session had left 122 markers.
- The top's ECO added 2,200 hold buffers at a margin of 15 ps and rerouted
  7,386 nets, to no violation in 5 passes. Its detailed routing peaks at
  about 20 GB.
- The late change (specification, section 14) is built as an ECO of the
  frozen node (run node-late-5) and passes the timing, layout and logic
  groups of its configuration (run node-late-signoff-3). The node's whole
  sign-off after the change and the top reassembled on it are not yet run.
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
- `make ci` passed in 19 min 16 s in a dry run of `.ci/run` with an empty
  HOME in a fresh clone of commit b679a49, beside the top's global routing.
- `make signoff` has not yet run to its end from a clean checkout (pending
  row clean_build). This build began in an empty build folder, and the
  node went from synthesis to SIGNOFF PASS in it, but the top's stages
  were rerun as its flow changed. The layouts and sign-off runs above were
  made stage by stage with the flow of the commits they name.
