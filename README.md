# Midships-SVD

Midships-SVD is the subspace-iteration SVD tracker of a 32-antenna massive-MIMO
downlink chip. For each of 32 subcarrier groups per slot it refines the four
dominant right singular vectors of the 32 x 8 channel, warm-started from the
previous slot. Eight identical node partitions (`svd_node`, four antennas each,
seven SRAMs each) form a reduce and a broadcast chain, and the top level
(`svd_top`) holds the orthonormalizer, the sequencer, the stream interfaces and
an AHB-Lite register port. The target is ASAP7 at 1.125 GHz (889 ps).

![Placed top level](runs/svd_top_place.png)

The picture shows the placed top (run top-place-1): the eight nodes in one
row, node 0 at the west end, and the top's own logic in the column east of
node 7. `runs/svd_node_place.png` shows the placed node (run node-place-4)
with its channel SRAMs at the north end and basis SRAMs at the south end.

**Status: not signed off.** The RTL, the reference model and the testbench
are complete and pass the function checks at both levels. Both levels are
placed at full size. The node meets the placement bar (within 5% of the
period at SS), the top's own paths meet it, and the paths into the node's
timing views do not yet. Clock trees, routing and GDS have not been built.

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Testbench, 11 runs on RTL | all pass | all pass | `signoff --only lock,design,bench`, CI dry runs of commits 1e5881f and abf2cd2 |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff --only mutants`, CI dry run of commit abf2cd2 |
| Mutants caught, node | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants`, CI dry run of commit abf2cd2 |
| Line and branch coverage (top) | 90%, 90% | 99.2%, 94.7% | `signoff --only coverage`, commit fda23bc |
| Lane cycles per group-iteration | at most 384 | 384 (one lane) | bench `test=workload` |
| Round trip, one group in flight | at most 600 (one lane) | 568 cycles | bench `test=round_trip`, commit c3b7072 |
| Node cells | planned 25,000 | 36,842 | node-place-5 |
| Top cells (own logic) | at most 51,000 (1.5 x 34,000) | 40,044 | top-synth-2 |
| Node setup WNS at SS, placed | within 45 ps of 889 ps | +4.5 ps (hold -50.7 ps, not yet repaired) | node-place-5 |
| Top setup WNS at SS, placed | within 45 ps of 889 ps | own paths +43.3 ps; into node views -1103.0 ps (scan_in), -756.6 ps (rst_n) | top-place-2 |
| Node utilization | 53% after routing | 52.0% after placement | node-place-5 |
| Channels between nodes | at most 12 um | 10.0 um | top-place-1 |
| SLVT share | at most 35% | 19.1% of the node's cells | node-place-1 |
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

Every miss stands in `signoff/pending` with its figure. Beyond those rows:

- Mutant survivors of the top (draw of commit abf2cd2): 4 and 17 in the
  orthonormalizer's schedule and saturation, 25 and 108 in the group fields
  of broadcast beats that no node reads, 93 (a repeated write of the same
  word) and 100 (an upstream beat kind that no legal schedule presents). Of
  the node: 2 and 6 (bits that the truncation and the unreachable sat18
  discard), 100 and 106 in the lane sequencer. Those not yet shown to be
  unobservable need better tests.
- Coverage is measured by hand and not yet in CI. The uncovered branches are
  mostly multiplexer arms of the orthonormalizer that its fixed schedule
  never selects, and they need written exclusions.
- The top's chain 17 does not reach its scan output after stitching, and
  the floorplan check does not trace chains through the node views.
- With a cold start, a basis column whose singular value is below about an
  eighth of the largest stays at its unit vector (specification, section
  3.4).
- `make ci` took 41 minutes in a dry run on this machine, against an aim of
  20 minutes. The mutant runs take 14 of them.
