# Midships-SVD

Midships-SVD is the subspace-iteration SVD tracker of a 32-antenna massive-MIMO
downlink chip. For each of 32 subcarrier groups per slot it refines the four
dominant right singular vectors of the 32 x 8 channel, warm-started from the
previous slot. Eight identical node partitions (`svd_node`, four antennas each,
seven SRAMs each) form a reduce and a broadcast chain, and the top level
(`svd_top`) holds the orthonormalizer, the sequencer, the stream interfaces and
an AHB-Lite register port. The target is ASAP7 at 1.125 GHz (889 ps).

![Routed top level](runs/svd_top_route.png)

The picture shows the routed top level of release 1.0.2 (run top-vt-3)
without its filler and tap cells: the eight nodes in one row as their
abstracts, node 0 at the west end, and the top's own logic in the strip
east of node 7 and, in its south half, in the channel west of node 7, at a
die of 671 by 327 um.
`runs/svd_top_trunk.png` draws the clock trunk on M6 and M7 in red over the
same layout, and `runs/svd_node_route.png` shows the routed node, 65.2 by
311.0 um, with its channel SRAMs at the north end, the basis SRAMs and the
summed-result buffer at the south end and the logic between them.

## Release 1.0.2

**Release 1.0.2 is not signed off.** Its node passes sign-off in record
runs, frozen and after the late change (runs node-signoff-9 and
node-late-signoff-8). Its top fails the sign-off's clock slew check at TT on
three register clock pins of the reciprocal square root (136.6 ps against
60 ps), its electrical check on two pins over the 320 ps slew limit at
SS on one scan net (430.3 ps), and its routing check on four spacing
markers between a trunk net and a signal net (run top-signoff-8), and its clock trunk leaves M6 and
M7 in five segments beyond the reach of the own trunk wire check, so
`make flat-timing` fails on that item while every other flat target is
met (run checks-vt-3). The slews and the spacing markers come from the top's placement, which
put 3,738 of the orthonormalizer's cells into the channel west of node 7,
among them a register 69 um from the leaf buffer in the strip that
clocks it, and signal wires beside the trunk's climb in that channel
(`runs/top-vt-3.rst`); the cause of the trunk's segments off M6 and M7
was not found. Release 1.0.1 (commit c69fa61) stays signed off for
its own RTL.

The top is being laid out again. Soft placement blockages now keep its
logic out of the channels and margins, and the flow sets the reset
exceptions again after the scan swap (`runs/top-place-17.rst`). The new
layout is routed with no violation (run top-route-10, setup -6.2 ps and
hold -17.8 ps in the flow's report before its ECO), and its trunk passes
the own wire check by hand. Its ECO, both top sign-offs and flat timing
have not yet run, so the figures below are still those of run top-vt-3.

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

Both levels were laid out anew from their repaired RTL, on the outlines,
pins, floorplans and clock trees of release 1.0.1: the node in runs
node-route-6 and node-eco-10 (`runs/node-eco-9.rst`), the late change on it
in run node-late-7, the top in runs top-route-9, top-eco-5 and top-vt-3 and
reassembled on the changed node in run top-late-2 (`runs/top-vt-3.rst`).
After the top's ECO, nine paths of the reciprocal square root missed setup
by up to 19.7 ps with every data cell SLVT already; the threshold swap stage
now also moves the clock of such a path's own register branch, and met them
with 15 clock cells swapped and no wire changed. Each stage ran at the
commit named in the run table (`runs/runs.csv`: the node at d26a030 and
545d419, the top at fff2f0f, 545d419 and 085fc0b), and stages are hashed
by the content of their inputs. Commit 66befe2 has since changed one input of the top's
global routing stage, its check of the trunk's global routes, so a build
of the current commit lays the top out again from global routing; the
node's stages stand. The ECO scripts of release 1.0.1 all run on the new layouts, so none
is left outside the build.

| Configuration | Record run on the layouts above |
|---|---|
| `signoff/svd_node.toml` | SIGNOFF PASS, 28 checks (run node-signoff-9) |
| `signoff/svd_node_eco.toml` | SIGNOFF PASS, 29 checks (run node-late-signoff-8) |
| `signoff/svd_top.toml` | SIGNOFF FAIL, 26 checks passed; routing, clocks and electrical failed (run top-signoff-8) |
| `signoff/svd_top_eco.toml` | not run on release 1.0.2: the late change leaves the top's tree and trunk as they fail in `svd_top` |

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
and described in `runs/*.rst`. The figures are of release 1.0.2: those of
sign-off from the record runs node-signoff-9 (`svd_node`),
node-late-signoff-8 (`svd_node_eco`) and top-signoff-8 (`svd_top`, which
failed), whose figures are the rows of `runs/signoff.csv` (the rows of
`svd_top_eco` are still those of release 1.0.1), and the rest from the own checks on the same layouts,
run checks-vt-3 (frozen) and run checks-late-1 (after the late change).

| Target | Limit | Result | Run |
|---|---|---|---|
| Testbench runs on RTL | all pass | 12 runs each, every bench item passes: 16 of 16 (top), 15 of 15 (node in place), 15 of 15 (node after the ECO); the top after the ECO not run | runs top-signoff-8, node-signoff-9, node-late-signoff-8 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | run top-signoff-8 |
| Mutants caught, node | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (30 of 30, 18 of 20 after the ECO) | runs node-signoff-9, node-late-signoff-8 |
| Line and branch coverage, top | 90%, 90% | 99.68%, 99.66% | run top-signoff-8 |
| Line and branch coverage, node | 90%, 90% | 100%, 100% (the same after the ECO) | runs node-signoff-9, node-late-signoff-8 |
| Lane cycles per group-iteration | at most 384 | 384 (one lane) | bench `test=workload`, record runs |
| Round trip, one group in flight | at most 600 (one lane) | 568 cycles | bench `test=round_trip`, record runs |
| Write-back drift after the ECO | truncation bias gone | 9 LSB, against 90 LSB with truncation | `FIGURE writeback_drift_lsb`, run node-late-signoff-8 |
| Node setup WNS at SS, routed, extracted | 0 | +20.6 ps (+20.3 ps after the ECO) | runs node-signoff-9, node-late-signoff-8 |
| Node hold WNS, routed, extracted | 0 | +6.6 ps at FF, +13.7 ps at TT, +25.4 ps at SS (+6.7 ps at FF after the ECO) | runs node-signoff-9, node-late-signoff-8 |
| Node slew, clock slew at TT | 0.32 ns, 60 ps | no pin over; 41.8 ps | runs node-signoff-9, node-late-signoff-8 |
| Node port skew | 44.45 ps | 17.2 ps (16.5 ps after the ECO) | runs node-signoff-9, node-late-signoff-8 |
| Node routing, DRC, LVS, IR drop, equivalence, gate-level simulation | pass | all pass; IR drop 0.38% against 0.5% | runs node-signoff-9, node-late-signoff-8 |
| Node power at the workload, TT | estimate | 52.5 mW, of which 38.1 mW is SRAM power: the SRAM views' own figures plus the 2.0 mW per SRAM and 1.0 mW for the register file that sign-off adds; logic and clock tree 14.3 mW | runs node-signoff-9, node-late-signoff-8 |
| Node die area | at most 20,300 um2 | 20,273 um2 (65.178 x 311.040 um) | runs node-signoff-9, node-late-signoff-8 |
| Node utilization | 53% within half a point | 53.01% (frozen) | `make layout-figures`, run checks-vt-3 |
| Late ECO on the frozen node | outline and pins kept | 997 cells added, 738 removed, none resized or moved; outline, pins, ports and clock tree unchanged | `frozen` check, run node-late-signoff-8 |
| Top setup WNS at SS, routed, extracted | 0 | +3.1 ps; after the ECO not signed off (+6.7 ps in the flow's report of run top-late-2) | run top-signoff-8 |
| Top hold WNS, routed, extracted | 0 | +11.7 ps at FF, +21.7 ps at TT, +34.0 ps at SS | run top-signoff-8 |
| Top clocks: port skew, clock slew at TT | 44.45 ps, 60 ps | 15.9 ps; **not met**: 136.6 ps at `u_ortho/u_rsqrt/lookup_normalized[6]`, 3 pins over | run top-signoff-8 |
| Top routing markers, DRC, LVS | none, pass | **not met**: 4 spacing markers on M6 and M7 between `clock_trunk_24_out` and a signal net; DRC 0 on 449 sampled windows; LVS by trace passes | run top-signoff-8 |
| Top static IR drop at the bumps | 2.5% | 2.49% (VSS; VDD 2.34%) | run top-signoff-8 |
| Top power at the workload, TT | estimate | 431.4 mW, each node at its signed-off figure, which sign-off adds as the blocks' figure (419.7 mW), and 11.7 mW of the top's own logic and clock tree | run top-signoff-8 |
| Top die area | at most 220,000 um2 | 219,417 um2 (671 x 327 um, 2.05) | run top-signoff-8, `make check-floorplan-top` |
| Node cells | planned 25,000 | 36,811 after flow synthesis, 36,981 after the ECO | runs node-signoff-9, node-late-signoff-8 |
| Top cells (own logic) | at most 51,000 | 41,299 after flow synthesis | run top-signoff-8 |
| Insertion delay from the corner pin to every flop and SRAM clock pin | at most 595 ps | 553.3 ps at SS, 381.5 ps at FF (553.2 and 381.5 ps after the ECO) | `make flat-timing`, `make flat-timing-late` |
| Skew across every sink of the core clock in both levels | at most 100 ps | 89.7 ps at SS (463.5 to 553.3 ps over 56,430 sinks), 69.7 ps at FF (89.6 and 69.7 ps after the ECO); the fabric clock's sinks enter from their own pin and are left out | `make flat-timing`, `make flat-timing-late` |
| Clock slew under the SDC's clock-path limits | where set | no clock-path limit is set by the SDCs, so none is checked | `make flat-timing` |
| Trunk routed on M6 and M7 | all trunk nets | **not met**: five segments off M6 and M7 beyond the check's jogs and pin access, on M4 1.92 and 7.41 um of `clock_column_out` and 1.20 um of `clock_trunk_20_out`, on M5 39.37 and 3.26 um of `clock_column_out`; 3,037 um on M6 and M7 and 89 um on M2 to M5 in all (`signoff/pending`, row trunk_wires) | `scripts/trunk_wires.py` of this commit on the layouts of runs top-vt-3 and top-late-2; `make flat-timing` and `make flat-timing-late` with the earlier reach rule found the two on M4 |
| Reset to `chan_ready` and `basis_valid` | one core period | 696.3 and 767.1 ps at SS, 485.2 and 549.3 ps at FF, through the synchronizer's preset, against 889 ps | `make flat-timing` |
| Flat setup and hold across both levels | 0 | setup +3.1 ps at SS, +252.6 ps at FF; hold +25.4 ps at SS and +6.3 ps at FF (func), +6.7 ps at FF (shift) (after the ECO: setup +6.7 ps at SS, hold +6.7 ps at FF) | `make flat-timing`, `make flat-timing-late` |
| Allocation: trunk to the node clock pins at SS | 320 ps, within 15 ps | 287.0 to 294.2 ps, spread 7.2 ps, within the allocation | `make flat-timing` |
| Allocation: node tree at SS | latest 265 ps after the pin, span 70 ps | 244.3 ps, span 65.9 ps, within the allocation | `make flat-timing`, `make flat-timing-late` |
| Allocation: top registers in the nodes' window | within the nodes' sinks | 463.5 to 553.3 ps against the nodes' 465.1 to 538.5 ps at SS: first sinks 1.6 ps early, last sinks 14.7 ps late, a known weakness | `make flat-timing` |
| Channels between nodes | at most 12 um | 10.038 um | `make layout-figures` |
| SLVT share | at most 35% | node 19.5%, top 21.1%, both levels 19.7% | `make layout-figures` |
| Reduce latency | 17 stages | 17 | `make latency-stages` |
| Broadcast latency into node 0's SRAM | 18 stages | 18 | `make latency-stages` |
| Scan shift, every chain | all pass | 2 node and 20 top chains pass | `make scan-shift-node scan-shift-top` |
| Four-state reset simulation | no unknown control output | passes | `make reset-four-state` |
| Own checks on bad inputs | each fails | 37 of the 38 cases failed as expected, the slow cases of flat timing included; trunk-layers passed its bad input on this layout, and with commit 66befe2 it and trunk-wires fail as expected (run by hand) | `make negative`, run checks-vt-3 |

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
  wraps). Record runs: top-signoff-8 27 of 30 and 18 of 20, node-signoff-9
  29 of 30 and 18 of 20, node-late-signoff-8 30 of 30 and 18 of 20. The
  top's bench after the late change reads the case too; svd_top_eco has
  not run with it.
- The clock trunk of release 1.0.2 leaves M6 and M7 in five segments
  beyond the own check's jogs of 1.14 um and pin access wholly within
  5.70 um: 1.92 and 7.41 um on M4 and 39.37 and 3.26 um on M5 of
  `clock_column_out` in the strip, and 1.20 um on M4 of
  `clock_trunk_20_out` in the south margin (`scripts/trunk_wires.py` on
  the layout of run top-vt-3). `make flat-timing` and
  `make flat-timing-late` fail on it. The top's new layout passes the
  check on its routed DEF, run by hand (run top-route-10, commit
  12ac445), but flat timing has not run on it, since its ECO is not made.
- The top's clock slew at TT is over 60 ps on three register clock pins,
  worst 136.6 ps at `u_ortho/u_rsqrt/lookup_normalized[6]`, which the
  placement put in the channel west of node 7, 69 um from the leaf buffer
  that clocks it, and the top's routing has four metal spacing markers on
  M6 and M7 between the trunk net `clock_trunk_24_out` and a signal net in
  that channel (run top-signoff-8). Two pins of a scan net whose buffer
  stands in that channel are over the 320 ps slew limit at SS, worst
  430.3 ps at the SI pin of `u_ortho/u_cmac/partial_low[0][14]`. The
  new placement keeps the top's logic out of the channels (run
  top-place-17) and is routed (run top-route-10), but is not yet signed
  off.
- The top's ECO on the new layout stopped in detailed routing with
  DRT-1231 on pins of scan flops whose nets it kept (runs top-eco-6 and
  top-eco-7). It now routes again every net on a pin with a bar on M2 and
  ran through (run top-eco-8, `runs/top-eco-8.rst`); `make` has not yet
  rebuilt the top from a fresh clone with this stage.
- The sign-off of the top after the late change (`svd_top_eco`) has not
  run on release 1.0.2: run top-late-2 keeps the tree and trunk wires that
  fail in run top-signoff-8, and the top is to be laid out again first.
- `make signoff` with the release bars has not run from a fresh clone on
  release 1.0.2, and `make negative` has not run whole since commit
  66befe2 (its two trunk cases were run by hand and fail as expected).

Known weaknesses, none of them a miss of the specification:

- The nine paths from the reciprocal square root into the register file's
  root words and its own partial sums meet setup through 15 clock cells
  swapped to RVT or SLVT on their registers' own branches, with the
  worst at +3.1 ps at SS in flat timing. The top's placement of release
  1.0.2 put 3,738 of the orthonormalizer's cells into the channel west of
  node 7 and about 100 ps of wire between the reciprocal square root and
  the root words (`runs/top-vt-3.rst`). The new placement reads -6.2 ps
  before its ECO (run top-route-10); its final figures are not yet made.
- The top's registers arrive from 1.6 ps before the nodes' first sinks to
  14.7 ps after their last at SS, outside the floorplan's allocation of
  the nodes' window (2.9 and 14.0 ps after the late change); the skew across both
  levels, which the specification limits, is 89.7 ps.
- The thinnest flat margins, setup at SS (+3.1 ps) and hold at FF
  (+6.3 ps), are seen by neither level's own sign-off alone. Flat timing,
  frozen and after the late change, reruns after any change to either
  level's netlist, routing or views, and no such change is signed off
  before that run (`make signoff` runs both).
- The two trunk checks, of the global routes in the flow and of the routed
  DEF in flat timing, took a segment off M6 and M7 as pin access when it
  merely came within reach of a pin of its net, whatever its length. On
  the layout of release 1.0.2 the negative case of the first, a 160.7 um
  guide copied onto M4 that ends at its net's pin, passed, and the second
  passed 39.37 um of `clock_column_out` on M5. Both now ask that such a
  segment lie wholly within ten routing cells of the pin; the flow's check
  is an input of the top's global routing, so the top's layout stages run
  again from there.
- The top's flow constraints make the paths from `rst_n` through the
  reset synchronizer's preset into the register data pins false, but the
  exception names the pins that exist before the floorplan's scan swap,
  which replaces every flop, so it is lost from placement on. The flow
  then timed such paths against the one-period bound on `rst_n` (-152.9
  ps at placement) and buffered the synchronizer's wires for them, and it
  also times the path into the basis FIFO's output clock gate enable,
  which the exception never named. Sign-off enables no preset arcs and
  does not see these paths. Setting the exception again after the scan
  swap is left to the next layout of the top (`runs/top-vt-3.rst`,
  section 9).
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
- `make ci` passed in 22 min 41 s in a dry run of `.ci/run` with an empty
  HOME in a fresh clone of commit 8ba15c8, beside the build of release
  1.0.2.
