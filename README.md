# Midships-SVD

Midships-SVD is the subspace-iteration SVD tracker of a 32-antenna massive-MIMO
downlink chip. For each of 32 subcarrier groups per slot it refines the four
dominant right singular vectors of the 32 x 8 channel, warm-started from the
previous slot. Eight identical node partitions (`svd_node`, four antennas each,
seven SRAMs each) form a reduce and a broadcast chain, and the top level
(`svd_top`) holds the orthonormalizer, the sequencer, the stream interfaces and
an AHB-Lite register port. The target is ASAP7 at 1.125 GHz (889 ps).

![Placed node partition](runs/svd_node_place.png)

The picture shows the placed node (run node-place-1): channel SRAMs at the
north end, basis SRAMs and the summed-result buffer at the south end, all
facing the central channel.

**Status: not signed off.** The RTL, the reference model and the testbench
are complete and pass the function checks at both levels. The implementation
has reached placement of the node; its setup timing and the top's size still
miss their targets (see below).

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Testbench, 11 runs on RTL | all pass | all pass | `signoff --only lock,design,bench`, commit fda23bc |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | same |
| Line and branch coverage | 90%, 90% | 99.2%, 94.7% | `signoff --only coverage`, commit fda23bc |
| Lane cycles per group-iteration | at most 384 | 384 (one lane) | bench `test=workload` |
| Round trip, one group in flight | at most 600 (one lane) | 535 cycles | bench `test=round_trip` |
| Node cells | planned 25,000 | 35,405 | node-place-1 |
| Top cells (own logic) | at most 51,000 (1.5 x 34,000) | 62,074 | top-synth-1 |
| Node setup WNS at SS, placed | within 45 ps of 889 ps | -92.9 ps | node-place-1 |
| Node utilization | 53% after routing | 52.3% after placement | node-place-1 |
| Reduce latency | 17 stages | 17 by construction | specification, section 10 |
| Broadcast latency into node 0's SRAM | 18 stages | 18 by construction | specification, section 10 |

Not yet run: clock tree, routing, GDS, extracted timing at SS and FF, IR drop,
DRC and LVS, flat timing across the levels, insertion delay and skew, scan
shift simulation, and the late change of the basis write-back.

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
| `scripts/` | own checks of the placed layout |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, OpenROAD, Python 3 with NumPy, and the `signoff`
command, which is the project's sign-off tool. Only a run of `signoff` that
ends in SIGNOFF PASS signs a level off.

## Building and testing

The test command is

    make ci

which regenerates and compares the test cases, runs the model's self-test,
runs `signoff` with the lock, design, bench and mutant checks at both levels,
takes the node through placement with `scripts/check_floorplan.tcl` and
`scripts/check_placed.tcl`, synthesizes the top against the placed node's
views, and runs `signoff --early` on both levels. `.ci/run` installs what is
missing and calls it.

`make node-place`, `make top-place` and the later stages (`-cts`, `-route`,
`-final`) build each level. Each stage reruns only when the content of its
inputs changes. `make signoff` builds both levels to GDS and runs the whole
sign-off.

## Open items

Every miss stands in `signoff/pending` with its figure.
