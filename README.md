# Midships-SVD

Midships-SVD is the subspace-iteration SVD tracker of a 32-antenna massive-MIMO
downlink chip. For each of 32 subcarrier groups per slot it refines the four
dominant right singular vectors of the 32 x 8 channel, warm-started from the
previous slot. Eight identical node partitions (`svd_node`, four antennas each,
seven SRAMs each) form a reduce and a broadcast chain, and the top level
(`svd_top`) holds the orthonormalizer, the sequencer, the stream interfaces and
an AHB-Lite register port. The target is ASAP7 at 1.125 GHz (889 ps).

![Routed node partition](runs/svd_node_route.png)

The picture shows the routed node partition after its ECO (run node-eco-4)
without filler and tap cells, 58.2 um by 360.5 um, with its channel SRAMs at
the north end, the basis SRAMs and the summed-result buffer at the south end
and the logic between them.
`runs/svd_top_route.png` shows the routed top level after its ECO (run
top-eco-2) without its filler and tap cells: the eight nodes in one row as their
abstracts, node 0 at the west end, and the top's own logic in the column
east of node 7.

**Status: not signed off.** The RTL is frozen (specification, section 13).
The node partition, rebuilt with its own clock tree and leaves of 24
registers (run node-route-4) and patched by its ECO stage (run node-eco-4,
commit 97df9b1), passes its full sign-off run: SIGNOFF PASS with 27 checks
passing (run node-signoff-6). A clean checkout rebuilds that layout, its
database bit for bit and its GDS but for the record dates, and signs it off
again (runs signoff-clean-1 and signoff-clean-2). The top level, with its
clock trunk and its own column tree on the signed-off node, is routed to
GDS (run top-route-7), patched by its ECO stage (run top-eco-2) and by
threshold swaps on two cells (run top-vt-1). Its sign-off run on that
layout (run top-signoff-5) meets setup (+9.6 ps at SS) and hold (+10.3 ps
at FF) in both modes. It fails routing and DRC where the trunk's wide rule
reaches the node clock pins and where its width is an even multiple of the
minimum, and misses the clock slew limit at TT by 0.156 ps at the two
flops of the reset synchronizer. Flat timing across both levels
meets setup and hold at every corner and mode, but the routed trunk
reaches the nodes unequally: 648.8 ps of insertion and 132.2 ps of skew at
SS against 595 and 100 ps (run checks-vt-1). The open items are listed
below and in `signoff/pending`.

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
| Node setup WNS at SS, routed, extracted | 0 | +18.0 ps (bcast_in_data[8] into beat_data[8]) | node-signoff-6, layout of node-eco-4 (commit 97df9b1, sign-off at commit 28fc4a2); -6.6 ps on one input before the delay-cell step (node-signoff-5) |
| Node hold WNS, routed, extracted | 0 | +6.2 ps (FF, a scan hop) | node-signoff-6, layout of node-eco-4 (commit 97df9b1, sign-off at commit 28fc4a2) |
| Node slew | 0.32 ns | no pin over | node-signoff-6, layout of node-eco-4 (commit 97df9b1, sign-off at commit 28fc4a2) |
| Node clock slew at the registers, TT | 60 ps | 38.2 ps, no pin over | node-signoff-6, layout of node-eco-4 (commit 97df9b1, sign-off at commit 28fc4a2); 86.7 ps with leaves of 48 registers (node-signoff-4) |
| Node routing | no marker, no open | 0 violations, 0 shorts, 0 opens | node-signoff-6, layout of node-eco-4 (commit 97df9b1, sign-off at commit 28fc4a2) |
| Node DRC, LVS, IR drop, equivalence, gate-level simulation | pass | all pass (DRC on 45 sampled windows, LVS by trace) | node-signoff-6, layout of node-eco-4 (commit 97df9b1, sign-off at commit 28fc4a2) |
| Node power at the workload, TT | estimate | 52.7 mW (SRAMs at their stated 2.0 and 1.0 mW) | node-signoff-6, layout of node-eco-4 (commit 97df9b1, sign-off at commit 28fc4a2) |
| Top power at the workload, TT | estimate | 433.0 mW, each node at 52.7 mW | top-signoff-5 (commit 4aa2893) of top-vt-1 |
| Top static IR drop at the bumps | 2.5% | 1.75% (VDD), 2.21% (VSS) | top-signoff-5 (commit 4aa2893) of top-vt-1; 7.8% and 9.5% on the grid before commit b27dbec (top-route-2) |
| Top DRC, LVS | pass | DRC fails: 17 markers in 3 rules (M4.AUX.3, M4.W.3, M5.W.3) on the trunk's wide wires, on 578 sampled windows; LVS by trace passes | top-signoff-5 (commit 4aa2893) of top-vt-1; both passed with the stock tree (top-signoff-1) |
| Node utilization | 53% | 51.4% | run checks-vt-1, own checks of commit 5eefff0 on the final layouts of top-vt-1 and node-eco-4 |
| Node cells | planned 25,000 | 36,835 after flow synthesis | node-signoff-2 (synthesis of commit c4fbf2e) |
| Top cells (own logic) | at most 51,000 | 39,988 | top synthesis for run top-place-3 (RTL of commit 2562862, frozen since) |
| Top setup WNS at SS, routed, extracted | 0 | +9.6 ps (chan_data[20] into its input register); +8.1 ps in the flow's report | top-signoff-5 (commit 4aa2893) of top-vt-1; -14.9 ps before the threshold swaps (top-signoff-4), -102.8 ps before the ECO and the scan inputs' false paths (top-signoff-2) |
| Top hold WNS, routed, extracted | 0 | +10.3 ps at FF, +19.8 ps at TT, +20.2 ps at SS | top-signoff-5 (commit 4aa2893) of top-vt-1; -28.9 ps at FF before the ECO (top-signoff-2) |
| Top clocks: port skew, clock slew at TT | 44.45 ps, 60 ps | 39.6 ps; clock slew 60.156 ps at the reset synchronizer's two flops (2 of 8,259 pins), 59.9 ps before the ECO (top-signoff-2) | top-signoff-5 (commit 4aa2893) of top-vt-1 |
| Top routing markers | none | 27 Rect Only markers and 16 shorts on M4 where the node clock nets, with the trunk's wide rule, meet the node clock pins and at clock_trunk_36_out | top-signoff-5 (commit 4aa2893) of top-vt-1; detailed routing of the ECO ended with none (top-eco-2); none with the stock tree (top-signoff-1) |
| Channels between nodes | at most 12 um | 10.0 um | run checks-vt-1, own checks of commit 5eefff0 on the final layouts of top-vt-1 and node-eco-4 |
| SLVT share | at most 35% | node 19.5%, top 20.7%, both levels 19.6% | run checks-vt-1, own checks of commit 5eefff0 on the final layouts of top-vt-1 and node-eco-4 |
| Reduce latency | 17 stages | 17, every node 2 | run checks-vt-1, own checks of commit 5eefff0 on the final layouts of top-vt-1 and node-eco-4 |
| Broadcast latency into node 0's SRAM | 18 stages | 18, every node 2 | run checks-vt-1, own checks of commit 5eefff0 on the final layouts of top-vt-1 and node-eco-4 |
| Insertion delay from the corner pin | at most 595 ps, skew at most 100 ps | not met: 648.8 ps at SS, skew 132.2 ps (516.6 to 648.8 ps over 56,211 sinks; node means 553.5 to 618.9 ps); at FF 469.9 ps and 103.5 ps | run checks-vt-1, own checks of commit 5eefff0 on the final layouts of top-vt-1 and node-eco-4; 1088.7 ps and 402.9 ps with the stock tree (top-route-2) |
| Scan shift, every chain | all pass | 2 node and 20 top chains pass | make scan-shift-node on node-eco-4 (commit 97df9b1); run checks-vt-1, own checks of commit 5eefff0 on the final layouts of top-vt-1 and node-eco-4 |
| Flat timing across both levels | 0 | setup +13.4 ps at SS func, +215.7 ps at FF; hold +20.2 ps at SS, +6.2 ps at FF, in both modes | run checks-vt-1, own checks of commit 5eefff0 on the final layouts of top-vt-1 and node-eco-4; -11.1 ps of setup before the threshold swaps (checks-eco-2), and setup -96.0 ps and hold -28.9 ps before the ECO (layouts of top-route-7, commit d555284) |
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
`-final`) build each level. `make node-eco` and `make top-eco` patch each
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
nets. `make node-late-abstract` writes that node's views. `make views`
collects the hand-off views of both levels (GDS, LEF, Liberty, netlist,
SPEF and the SDC of each mode) in `build/views`. Each stage reruns only
when the content of its inputs changes. `make signoff` builds both levels
to GDS and their views, and runs the whole sign-off of each level and the
project's own checks, which are also targets of their own.

| Target | Check |
|---|---|
| `flat-timing` | setup, hold, insertion delay, skew and clock slew across both levels in sta, at SS and FF in both modes; in the functional mode, that every path from the core clock's scan inputs ends on a scan input whose enable is held low |
| `latency-stages` | register stages of the reduce and broadcast chains |
| `layout-figures` | node utilization, channel widths, SLVT share |
| `node-late-abstract-check` | the patched node's LEF against the frozen one: outline, pins and obstructions (`scripts/check_abstract.py`) |
| `scan-shift-node`, `scan-shift-top` | a random pattern through every scan chain of the final netlists |
| `reset-four-state` | no unknown control output after both resets, in Icarus |
| `negative` | every check above on genuine bad inputs, each expected to fail (`tests/negative/README.rst`) |

## Open items

Every miss stands in `signoff/pending` with its figure. Beyond those rows:

- The node's detailed routing now takes about 36 minutes on 8 threads with
  no marker (run node-route-4), and its ECO stage (`flow/common/eco.tcl`)
  reroutes only the nets it touches, in about 25 minutes. The ECO's own
  estimates read 19 to 26 ps better than the routed result, so it repairs
  setup to a margin of 20 ps, and it steps down the delay cells that the
  global-route repair put on inputs where they cost setup (run node-eco-4).
- The routed top has the trunk (`flow/top/clock_trunk.tcl`) and a column
  tree for the top's own registers, built like the node's, with the
  multiply-accumulate's launching registers 45 ps early by design. On
  placement estimates the trunk reached the node pins at about 312 ps and
  the top's registers at 459.6 to 560.0 ps (run top-route-4). Routed and
  extracted it is slower and unequal: at SS each node's sinks span about
  67 ps, but the nodes' means spread from 553.5 ps (node 1) to 618.9 ps
  (node 4), and the top's registers span 516.8 to 633.6 ps (run
  checks-eco-2). Global routing put the trunk on M4 and M5 rather than the
  M6 of the floorplan. Equal arrival at the node pins, within about 15 ps,
  and a top tree inside the nodes' window would bring the skew under
  100 ps, and shorter spans on M6 the insertion under 595 ps. The trunk's
  wide rule, at twice the minimum width and carried into the node clock
  pins, fails sign-off's routing and DRC checks (run top-signoff-5), so the
  rule needs an odd multiple of the width and no last span into a pin.
  That is the next work on the top.
- The top's ECO (run top-eco-2) met hold in sign-off and in flat timing,
  but one of its hold buffers (`u_basis_fifo/hold20581`, HB4xp67) took
  nine loads of `basis_ready` and costs 14.9 ps of setup at SS. The stage
  repairs on the routed parasitics for the nets it keeps and on no
  parasitics for those it adds, so the load of a new buffer does not
  count. Estimates from global routing are no remedy: they read hold
  +8.0 ps where the extracted top reads -27.7 ps.
- The node's Liberty views of run node-eco-4, on which the top was placed,
  routed and timed, were written with the SDC's driving cells in place:
  `set_drive 0` leaves a driving cell as it is, so the clock port's BUFx4
  entered every arc (6.5 ps in the fast view's clock-to-output). Commit
  1abcb69 writes the views without the driving cells. The node's views and
  the top built on them are rewritten with the next build of the top.
  Flat timing reads both levels' netlists and is not affected.
- The SDC of each mode, as `make views` hands it off, sources the sign-off
  command's `sdc.tcl`, which sets the port budgets from the layout's mean
  clock arrival. `scripts/handoff_sdc.tcl` writes it with those budgets as
  numbers for one layout at one corner, and proves in a second sta session
  that the written SDC alone gives the same slack at every endpoint and
  input port. On the routed node before and after its ECO, with extracted
  parasitics, both modes agree within 0.001 ps. `make views` does not run
  it yet.
- The top's ECO reroutes about 3,000 nets, and its detailed routing peaks
  above 27 GB, so it must run alone on this machine. Its first attempt
  (run top-eco-1) was stopped by the kernel for memory beside a sign-off
  run.
- The stock tree of run top-route-2 clocked the top's registers at about
  0.9 to 1.1 ns at SS and the node pins at about 0.37 ns (1088.7 ps of
  insertion, sign-off run top-signoff-1).
- The top's detailed routing of run top-route-2 (stock tree) ended with no
  marker after 2 h 27 min on 8 threads; with the trunk's wide rule on
  every layer it stalled at 24 markers on the trunk (run top-route-6), and
  with the rule off M1 to M3 it ends at 3 after its cap of 12 passes
  (run top-route-7). Its markers had gathered where placement packed
  the top's cells to 50 to 62% local utilization, so the flow now places
  the top at a density of 0.35 (runs top-place-10 to top-route-3, global
  routing only).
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
- `make ci` took 17 min 8 s in a dry run of `.ci/run` with an empty HOME in
  a fresh clone of commit 0721898, within the aim of 20 minutes, now that
  the top's synthesis runs beside the node's placement. A dry run of commit
  7fdff85 passed in 24 min 26 s while eight DRC jobs of the top's sign-off
  shared the machine; its time without that load was not measured.
- `make signoff` has not yet run to its end from a clean checkout (pending
  row clean_build). In a fresh clone of commit 23283df (run
  signoff-clean-1) it rebuilt the node to its final layout with every
  database equal, bit for bit, to that of the signed-off build, and then
  stopped in the ECO stage on a stale timing path, which commit 341f935
  fixes; rerun on the same routed node, the fixed stage writes the
  signed-off layout again (run node-eco-5). In a fresh clone of commit
  341f935 (run signoff-clean-2) it rebuilt the node and signed it off
  (SIGNOFF PASS, 28 checks); its top stages were stopped unfinished.
  Continued in the same clone at commit 8383218, it reran the node's ECO
  stage with the script of commit 1abcb69 and wrote the signed-off node's
  database and netlist again, byte for byte. The
  other layouts and sign-off runs above were made stage by stage with the
  flow of the commits they name.

