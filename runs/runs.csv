run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
node-place-1,606fd30,svd_node,3_place,-92.9,-8115,-53,n/a,n/a,19706,35405,first full-size node; SS; ideal clocks; no repair
top-synth-1,606fd30,svd_top,1_synth,n/a,n/a,n/a,n/a,n/a,n/a,62074,top's own logic; nodes as black boxes
node-place-2,adaeb22,svd_node,3_place,-81.9,-4557,-55.4,n/a,n/a,19706,35956,four slice products; registered strap; conjugate loaded once
node-place-3,b441a8b,svd_node,3_place,-78.8,-2622,-54.7,n/a,n/a,19706,36016,Booth encoding in synthesis; worst path now the issue index fanout
node-place-4,90c9f00,svd_node,3_place,-13.9,-44.5,-50.7,n/a,n/a,19706,36840,operand unit keeps its own issue registers; within 45 ps of the period
top-synth-2,c3b7072,svd_top,1_synth,n/a,n/a,n/a,n/a,n/a,n/a,40044,orthonormalizer on one unit
top-place-1,90c9f00,svd_top,3_place,-1107.9,-62315,-903.7,n/a,n/a,250632,40044,worst paths into node views (scan_in; rst_n -918.9); top's own paths +56.8
node-place-5,abf2cd2,svd_node,3_place,4.5,0,-50.7,n/a,n/a,19706,36842,reset registered on entry; setup met at placement
top-place-2,abf2cd2,svd_top,3_place,-1103.0,-62466,-909.0,n/a,n/a,250632,n/a,node reset registered; hresetn bound fixed; misses at node views remain (scan_in -1103; rst_n -756.6); own paths +43.3
node-cts-1,8b241fa,svd_node,4_cts,-265.8,-231612,n/a,n/a,n/a,19706,n/a,stopped in setup repair; 4850 endpoints mostly scan enable pins timed at 889 ps
node-cts-2,95b8e85,svd_node,4_cts,0.1,0,-63.5,n/a,n/a,20963,n/a,core 1327 rows; stopped by RSZ-0060 after 8323 hold buffers
node-cts-3,c4fbf2e,svd_node,4_cts,-0.1,n/a,-20.2,n/a,n/a,20963,n/a,HB hold buffers freed; hold margin 8 ps; run without the SRAM clock buffers of c4fbf2e; stopped before routing
node-cts-4,c4fbf2e,svd_node,4_cts,-2.8,-10.4,-19.1,n/a,n/a,20963,n/a,SRAM clock pins on own buffers; remaining hold misses on chain inputs
node-route-1,c4fbf2e,svd_node,6_final,-7.4,-24.8,-1.2,0,3,20963,n/a,routed 2 h 33 min; 3 M4 markers at SRAM pin edges; 75 pins over the 0.32 ns slew limit; figures from run node-signoff-1 (commit 24327ad)
top-place-3,c4fbf2e,svd_top,3_place,-350.6,-2856,-0.6,n/a,n/a,282752,39988,die 752 x 376; views of node-cts-4; worst rst_n to basis_valid through the reset bypass that the flow left free
top-cts-1,c4fbf2e,svd_top,4_cts,-907.6,n/a,n/a,n/a,n/a,282752,n/a,stopped in repair; scan enable into hclk registers held to the crossing bound
top-place-5,2cd845a,svd_top,3_place,-1633.4,-1047459,14.7,n/a,n/a,282752,n/a,reset fences spread the placement; run top-place-4 failed the region check
top-cts-2,2cd845a,svd_top,4_cts,-1074.7,n/a,n/a,n/a,n/a,282752,n/a,stopped in repair; own paths of the spread placement; registers balanced to about 800 ps
top-place-7,a76ddee,svd_top,3_place,-751.8,-25614,16.9,n/a,n/a,282752,n/a,reset cells moved by script; worst from the reset synchronizer's long output net before repair
top-cts-3,a76ddee,svd_top,4_cts,-954.0,n/a,n/a,n/a,n/a,282752,n/a,stopped in repair; node 0 reset pin at the end of a buffered scan hop
node-signoff-1,24327ad,svd_node,signoff,-7.4,-24.8,-1.2,0,3,20963,36835,"full sign-off of node-route-1: FAIL on structure (test_mode now allowed), slew (75 pins) and record; DRC LVS IR power equivalence gatesim pass; 53.6 mW"
node-signoff-2,c8459c8,svd_node,signoff,-7.4,-24.8,-1.2,0,3,20963,36835,same database with --record; SIGNOFF OPEN: 24 checks pass; routing slack and electrical open
top-place-8,7db9f67,svd_top,3_place,-752.9,-25714,16.9,n/a,n/a,282752,n/a,scan hop buffer beside each reset copy; worst still the reset synchronizer's output net before repair
node-eco-1,4912e75,svd_node,6_final,-2.1,-2.1,3.8,0,3,20963,n/a,ECO on the routed node of node-route-1: 1 slew buffer; 1 VT swap; 136 hold buffers; 283 nets rerouted in 1 h 59 min on 4 threads; flow's final report
node-signoff-3,6431adb,svd_node,signoff,-17.6,-24.5,7.1,0,3,20963,36835,full sign-off of node-eco-1 with --record: SIGNOFF OPEN; 24 pass; setup on scan_in through ECO hold buffers; 69 slew pins on one constant net; 3 markers
top-place-9,4912e75,svd_top,3_place,-6.1,-11.7,n/a,n/a,n/a,282752,n/a,reset copies on their own branch with their inverters; -59.9 before the setup repair after placement; views of node-route-1
top-cts-4,4912e75,svd_top,4_cts,-94.3,-4751,7.3,n/a,n/a,282752,n/a,stock tree; gated orthonormalizer registers 140 ps late; setup repair bounded; 5101 hold endpoints repaired
top-route-1,4912e75,svd_top,5_1_grt,-113.3,-3242.6,8.0,0,n/a,282752,n/a,global routing 2.9% used and no overflow; worst node 1 reset copy into its node; detailed routing 18886 markers after its first pass; stopped in the second pass
top-cts-5,4912e75,svd_top,4_cts,-141.4,-7424.3,2.8,n/a,n/a,282752,n/a,trial: reset copies clocked from their nodes' clock nets; miss moves to the copies' inputs; not kept
node-cts-5,f27af0a,svd_node,4_cts,0.7,0.0,-16.9,n/a,n/a,20963,n/a,trial: own tree of five cells to every sink; 231 to 287 ps at SS on placement estimates; skew 55.7 ps; not routed
top-cts-6,fc02e55,svd_top,4_cts,-25.1,-221.2,-6.4,n/a,n/a,282752,n/a,trial: own trunk to the node pins (311 to 312 ps) and padded column taps (613 to 644 ps); not routed
top-route-2,4912e75,svd_top,6_final,-85.0,-1325.1,-0.6,0,0,282752,n/a,detailed routing of top-route-1's global routing: 5 passes 2 h 27 min on 8 threads; 0 markers; GDS with node-eco-1's node; flow final report
top-place-10,2354a99,svd_top,3_place,-3.1,-13.8,n/a,n/a,n/a,282752,n/a,trial: placement density 0.35 (on the command line); highest 20 um bin 38% in place of 62%
top-cts-7,2354a99,svd_top,4_cts,-25.3,-311.2,7.8,n/a,n/a,282752,n/a,trial: trunk on top-place-10; registers 605 to 650 ps; 299 hold buffers
top-route-3,2354a99,svd_top,5_1_grt,-46.4,-401.5,8.0,0,n/a,282752,n/a,trial: global routing of top-cts-7; 3.3% used; 228 hold buffers; detailed routing not run
top-signoff-1,08ce0d4,svd_top,signoff,-203.6,-4157.0,0.8,0,0,282752,39980,full sign-off of top-route-2: SIGNOFF FAIL; 21 pass; structure and crossings fixed in the configuration (3af4f61); IR 7.8%/9.5% at the bumps; power 441.1 mW
node-route-2,326e393,svd_node,6_final,-23.3,-78.5,-23.0,0,0,10298,n/a,node rebuilt from synthesis: SRAMs 0.096 um apart; own tree of four cells with six taps and 0.12 um root and tap nets; 0 markers after 7 passes in 32 min; hold as the ECO reads it
node-eco-3,7349316,svd_node,6_final,-11.9,-40.8,7.2,0,0,10343,n/a,ECO of node-route-2: 68 tie cells; 292 HB1xp67 at hold endpoints left by repair; setup repaired to 20 ps on estimates; -18.6 ps with a 0 ps margin (commit 5e651af)
top-cts-8,f902e77,svd_top,4_cts,-97.9,n/a,8.0,n/a,n/a,n/a,n/a,"top on the views of node-eco-3 with the denser grid, slew repair, shared padding chain and 20 ps margin; target 523 ps; operand gate 80 ps late; -83.1 ps at detailed placement; not routed"
node-signoff-4,e1d8881,svd_node,signoff,-11.9,-27.6,1.7,0,n/a,5748,n/a,full sign-off of node-eco-3: SIGNOFF FAIL; 21 pass; open and 9 markers on NDR tap nets; clock slew 86.7 ps at TT; power 52.5 mW
node-cts-6,39f2cb9,svd_node,4_cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial on estimates: 12 taps behind 3 branches; sinks 223.8 to 272.2 ps (spread 48.4 against 60.7); gate clock-pin slew 62.2 ps against 117.9; not routed
node-route-3,39f2cb9,svd_node,6_final,-13.9,-94.0,-12.4,0,0,10256,n/a,"twelve taps behind three branches, 0.12 um rule on the root net only; taps within 18.6 ps (44.3 before); 269 register clock pins over 60 ps at SS; flow final report; no ECO yet"
node-route-4,b9809db,svd_node,6_final,-5.6,-5.6,n/a,0,0,n/a,n/a,leaves of 24 registers on BUFx12f; 0 markers after routing and after the ECO; -22.8 ps before the ECO; flow final report
node-signoff-5,5f5f89b,svd_node,signoff,-6.6,-6.6,6.2,0,0,5722,n/a,"full sign-off of node-route-4 with --record: SIGNOFF FAIL on one input's setup (-6.6 ps at SS); routing, LVS, parasitics and clocks (38.2 ps at TT) pass; power 52.7 mW"
node-eco-4,97df9b1,svd_node,6_final,19.0,0.0,n/a,0,0,n/a,n/a,ECO of node-route-4 with 3 delay cells made smaller on setup endpoints; 242 HB1xp67; 981 nets rerouted; 0 markers; flow final report
node-signoff-6,28fc4a2,svd_node,signoff,18.0,0.0,6.2,0,0,5722,n/a,full sign-off of node-eco-4 with --record: SIGNOFF PASS; 27 checks pass; clock slew 38.2 ps at TT; power 52.7 mW
top-route-4,5f5f89b,svd_top,5_1_grt,3.2,n/a,8.0,0,14839,n/a,n/a,"trunk and column tree on the views of node-route-4; registers 459.6 to 560.0 ps on estimates; 132 hold buffers at global routing; detailed routing stopped after its first pass (14,839 markers)"
top-route-5,762aac0,svd_top,5_1_grt,3.2,n/a,8.0,0,n/a,n/a,n/a,top on the views of node-eco-4 (signed off); figures equal to top-route-4 up to global routing; detailed routing stopped at its start
signoff-clean-1,23283df,both,make signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make signoff in a fresh clone: the node's databases equal those of the signed-off build through its final layout; the ECO stopped with a segmentation fault in its delay-cell step; the rest not made
node-eco-5,341f935,svd_node,6_final,19.0,0.0,n/a,0,0,n/a,n/a,"ECO stage with its setup endpoints named first, on the routed node of node-route-4: the same database and views as node-eco-4 and the same GDS but for its dates"
top-route-6,23283df,svd_top,5_2_route,3.2,n/a,8.0,0,24,n/a,n/a,make top-route on the signed-off node's views; global routing as in top-route-5; detailed routing stalled at 24 Rect Only markers on the clock trunk's wide wires after nine passes and was stopped
top-route-7,d555284,svd_top,6_final,22.8,0.0,n/a,0,3,175554,n/a,detailed routing of top-route-6's global routing with the trunk's wide rule off M1 to M3 (commit 872b536): 3 Rect Only markers on clock_trunk_36 after the cap of 12 passes; trunk nets renamed before extraction; flow final report at SS
top-signoff-2,d555284,svd_top,signoff,-102.8,-131.0,-28.9,n/a,n/a,n/a,n/a,"--only timing,levels on top-route-7: setup misses on 5 scan inputs (SS func); hold on one scan hop of the reset copies (FF); clocks (port skew 39.5 ps; slew 59.9 ps at TT); electrical and levels pass; flat timing at SS: insertion 648.8 ps; skew 132.2 ps"
signoff-clean-2,341f935,svd_node,signoff,18.0,0.0,6.2,0,0,5722,n/a,make signoff in a fresh clone: the node rebuilt bit for bit and SIGNOFF PASS with 28 checks; the top's stages stopped unfinished
top-signoff-3,16ddd37,svd_top,signoff,-102.8,n/a,-28.9,n/a,n/a,n/a,n/a,full sign-off of top-route-7 stopped in DRC (37 of 578 windows) to free memory for the top's ECO; 23 checks pass; LVS passes; IR drop 1.75% (VDD) and 2.21% (VSS); slack open as in top-signoff-2
top-eco-1,1abcb69,svd_top,5_eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,top ECO killed by the kernel for memory in its detailed routing (26 GB) while top-signoff-3 held 17 GB
top-eco-2,1abcb69,svd_top,6_final,-16.3,-79.0,n/a,0,0,n/a,n/a,ECO on top-route-7 alone on the machine: 64 hold cells and 15 ties; 6180 nets rerouted; detailed routing 1 h 18 min to no violation; flow final report at SS; setup miss behind the ECO's own hold buffer on basis_ready
checks-eco-2,5eefff0,both,checks,-11.1,-51.2,6.2,n/a,n/a,n/a,n/a,own checks on top-eco-2 and node-eco-4: flat hold met everywhere; setup -11.1 ps at SS func behind one ECO hold buffer; insertion 648.8 ps and skew 132.2 ps at SS; latency 17 and 18; figures and top scan chains pass
top-signoff-4,28b5fd9,svd_top,signoff,-14.9,n/a,n/a,n/a,n/a,n/a,n/a,full sign-off of top-eco-2 stopped in DRC (95 of 578 windows) once top-vt-1 superseded it; hold met everywhere; setup -14.9 ps at SS on 6 endpoints; crossings failed on the scan inputs; clock slew 60.156 ps at TT; IR and LVS pass
top-vt-1,63b6bc5,svd_top,6_final,8.1,0.0,9.6,n/a,0,n/a,n/a,SLVT twins for 2 cells on the basis_ready paths of top-eco-2; no wire changed; flow report at SS
checks-vt-1,5eefff0,both,checks,13.4,0.0,6.2,n/a,n/a,n/a,n/a,own checks on top-vt-1 and node-eco-4: flat setup and hold met at every corner and mode; insertion 648.8 ps and skew 132.2 ps at SS; latency 17 and 18; figures and all top chains pass
top-signoff-5,4aa2893,svd_top,signoff,9.6,0.0,10.3,n/a,17,7282,n/a,full sign-off of top-vt-1 (--record): SIGNOFF FAIL with 26 checks passing; routing fails (27 Rect Only and 16 shorts at the node clock pins on the trunk's wide rule); DRC fails (17 markers in M4.AUX.3 and M4.W.3 and M5.W.3); clock slew 60.156 ps at TT open; setup +9.6 ps; hold +10.3 ps; power 433.0 mW; IR 2.21%
bench-eco-1,a383208,both,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a,bench of the late change on the frozen RTL with the testbench patch alone: 0 of 12 runs pass at each level; first miss ties beat 3 where 7ffc is stored and the rule gives 7ffd
bench-eco-2,a383208,both,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a,bench of the late change on the patched RTL: 12 of 12 runs pass at each level; writeback_drift_lsb 9; every write-back event of the directed cases reached; coverage and mutants not run
node-route-5,b9b321f,svd_node,6_final,-10.5,-10.5,n/a,0,0,19465,n/a,node rebuilt at the frozen outline (65.178 x 311.040 um die); 0 violations after detailed routing; flow final report at SS before the ECO
node-eco-6,105aef6,svd_node,6_final,20.5,0.0,n/a,0,0,19465,n/a,ECO of node-route-5 with wire loads on new nets; first run stopped on DRT-1231 and named its cell; second run 671 nets rerouted and 0 violations; flow final report at SS
node-signoff-7,105aef6,svd_node,signoff,25.3,0.0,6.4,0,0,5718,n/a,full sign-off of node-eco-6 with --record: SIGNOFF PASS with 28 checks passing and the die area goal met (20273 um2); utilization 52.95%; power 52.4 mW
node-late-1,35c5a46,svd_node,5_late,n/a,n/a,n/a,n/a,n/a,n/a,n/a,late ECO script on the routed node before its timing ECO while the frozen node was finished: 965 cone cells built in and 798 dead cells removed; signal 11 in global_route -end_incremental with the edits made after the incremental router started
node-late-2,8d6dfda,svd_node,5_late,n/a,n/a,n/a,n/a,0,n/a,n/a,late ECO on the frozen node with the edits before the incremental router and the new cells starting mid-region: 1164 nets routed to no violation in 6 min 17 s but late_0179_ (D of word[32]) had no guide and no wire
node-late-3,8d6dfda,svd_node,6_final,25.2,0.0,7.6,n/a,0,10320,n/a,late ECO complete with new cells from the core's corner; in-session OpenRCX ordered every wire and dropped the router's 62197 min-area patches; LEF equal to the frozen one
node-late-signoff-1,8d6dfda,svd_node,signoff,25.2,n/a,6.4,n/a,18064,5733,n/a,partial sign-off (timing layout logic) of node-late-3: 19 pass; routing fails on 18064 markers over the whole node (13182 Min_Area on M2) from the lost patches
node-late-4,7f25f2a,svd_node,6_final,25.2,0.0,7.6,n/a,0,10320,n/a,late ECO timed on global routes before detailed routing; no hold repair needed; 62505 patches kept; 6 min 49 s of detailed routing; LEF equal to the frozen one
node-late-signoff-2,7f25f2a,svd_node,signoff,25.2,n/a,6.4,n/a,2,5733,n/a,partial sign-off of node-late-4: 19 pass; routing fails on 2 M5 spacing markers where net6446 and net6511 pass 24 nm from the clock spine's 120 nm wire
node-late-5,c35d061,svd_node,6_final,25.2,0.0,7.6,n/a,0,10320,n/a,late ECO with the clock spine routed again: 965 cells added; 798 removed; none resized or moved; 1165 nets rerouted; region 66.2% to 73.6%; utilization 53.02%; 16 min 43 s with views; LEF equal to the frozen one
node-late-signoff-3,c35d061,svd_node,signoff,25.2,n/a,6.4,n/a,0,5733,n/a,partial sign-off (timing layout logic) of node-late-5: SIGNOFF PARTIAL with 20 passing; frozen passes with no exception; setup +25.2 ps at SS; hold +6.4 ps at FF; power 52.43 mW; IR 0.38%
top-place-11,12f6340,svd_top,3_place,-186.3,-38318.6,n/a,n/a,n/a,219417,n/a,top at the frozen outline on early node views; placement density 0.35 spread the top's cells over the whole strip; trial
top-cts-9,177449d,svd_top,4_cts,-131.5,-1597.2,7.0,n/a,n/a,219417,n/a,trial at density 0.35 on the node's final views: reciprocal square root paths 150 ps of column skew; -299 ps on global routes; stopped
top-grt-1,f4b3034,svd_top,5_1_grt,8.3,0.0,n/a,0,n/a,219417,n/a,density 0.50 and the trunk on the 0.160 um rule with 250 um spans; layer check passes (28 trunk nets on M6 and M7); node pins 276.0 to 278.3 ps; top registers 435.0 to 505.6 ps
top-route-8,f4b3034,svd_top,6_final,13.0,0.0,n/a,0,0,219417,n/a,detailed routing of top-grt-1: 0 violations after 7 passes in 37 min 44 s (20.2 GB); flow final report at SS
top-eco-3,f4b3034,svd_top,6_final,17.2,0.0,n/a,0,0,219417,n/a,ECO of top-route-8 with wire loads on new nets: 2200 hold buffers and 15 ties; 7386 nets rerouted to 0 violations in 5 passes
top-vt-2,f4b3034,svd_top,6_final,15.8,0.0,n/a,n/a,0,219417,n/a,threshold swap stage on top-eco-3: no setup miss and no swap; flow report at SS
checks-vt-2,f4b3034,both,checks,15.9,0.0,4.4,n/a,n/a,n/a,n/a,own checks on top-vt-2 and node-eco-6: flat setup and hold met at SS and FF in both modes; insertion 539.9 ps; skew 103.0 ps at SS (74.2 at FF); node spans 74.8 ps; figures latency floorplan scan pass
top-signoff-6,fd0f33a,svd_top,signoff,15.3,0.0,9.8,0,0,n/a,n/a,full sign-off of top-vt-2: SIGNOFF FAIL with 25 checks passing; the only failures were four pending rows with nothing failing under them (clocks routing drc goals); DRC 0 on 449 windows; IR 2.48%; power 430.3 mW
top-signoff-7,efb90a8,svd_top,signoff,15.3,0.0,9.8,0,0,n/a,n/a,full sign-off of top-vt-2 with --record after the stale pending rows went: SIGNOFF PASS with 29 checks and the die area goal (219417 um2); DRC 0 on 449 windows; IR 2.48%; power 430.3 mW
top-late-1,d691712,svd_top,6_final,24.4,0.0,15.0,n/a,0,219417,n/a,top-vt-2 reassembled on node-late-5 by the top's ECO script: 36 hold endpoints under 15 ps inside the top; 34 cells placed; 72 nets rerouted to 0 violations; flow report at SS
node-tree-1,d691712,svd_node,signoff,20.6,0.0,5.1,n/a,0,20273,n/a,trial of one more BUFx12f ahead of each SRAM's pass buffer (uncommitted): sinks span 58.0 ps after the root at SS (74.8 in node-eco-6); sign-off fails electrical with 8 data pins over 0.32 ns slew at SS
top-tree-1,695a07a,svd_top,5_1_grt,-1.9,-1.9,n/a,0,n/a,219417,n/a,trials on the placement of signoff-clean-3 (uncommitted): A early skew 37 ps with early heads sized moves the early registers 6.7 ps later (global routes 441.8 to 508.9 ps) for -1.9 ps on cmac partial products; B every head sized leaves the latest groups; C pads to the floor narrows both ends but costs 13 ps of setup after the tree
signoff-clean-3,695a07a,svd_node,signoff,25.3,0.0,6.4,n/a,0,20273,40996,make -j3 signoff in a fresh clone with an empty build folder; node database equal to node-eco-6 by checksum; release run by hand SIGNOFF PASS with 29 checks; IR 0.38%; 52.4 mW
signoff-clean-3,695a07a,svd_node_eco,signoff,25.2,0.0,6.4,n/a,0,20273,n/a,late ECO on the node (965 cells added and 798 removed); record run SIGNOFF PASS with 29 checks and release run SIGNOFF PASS with 30; drift 9 LSB
signoff-clean-3,695a07a,svd_top,signoff,24.6,0.0,8.1,0,0,219417,50296,top at the 12 ps later target: GRT +5.6 ps; DRT 0 violations in 34 min; ECO 428 hold buffers and 7114 nets rerouted; release run by hand SIGNOFF PASS with 30 checks; IR 2.48%; 430.4 mW
signoff-clean-3,695a07a,both,checks,24.6,0.0,-1.4,n/a,n/a,n/a,n/a,flat timing frozen: skew 109.6 ps at SS (not met) and 79.3 at FF; insertion 547.0 ps; node spans 74.8 ps (not met); hold -1.4 ps at FF shift (not met); after the ECO hold +2.7 and +4.8 ps at FF; other own checks pass
signoff-clean-3,695a07a,svd_top_eco,signoff,24.6,0.0,10.8,0,0,219417,n/a,top reassembled on the late node (make top-late: 36 hold endpoints repaired; frozen keeps pass with 27 cells added and 60 nets rerouted); record run SIGNOFF PASS with 30 checks; release run not made
node-tree-2,e242796,svd_node,signoff,20.6,0.0,5.1,n/a,0,20273,41038,trial of node-tree-1's SRAM clock buffer with a second slew repair in the ECO stage (uncommitted): the resizer judged the net on its own estimate and changed nothing; sinks span 58.0 ps after the root at SS; sign-off fails electrical with 8 pins over at SS as in node-tree-1
node-tree-3,e242796,svd_node,signoff,20.5,0.0,-3.2,n/a,0,20273,41009,trial of the SRAM clock buffer with SLEW_MARGIN = 10 in the flow (uncommitted): no pin over the slew limit; sinks span 56.7 ps after the root at SS; sign-off fails slack on one hold endpoint at FF (scan_in[0] into a basis entry's scan input; +8.0 ps on the ECO's estimate)
top-tree-3,e242796,svd_top,5_1_grt,-23.7,-60.7,n/a,0,n/a,219417,n/a,trial on the placement of signoff-clean-4 with the early group 10 ps ahead in place of 30 ps (uncommitted): top registers 464.6 to 492.1 ps at the tree and 464.8 to 505.6 ps on global routes; 14 partial product endpoints short after the global-route repair; not routed
top-tree-2,e242796,svd_top,5_1_grt,-0.6,-0.6,n/a,0,n/a,219417,n/a,the top's tree of commit e242796 in the clean build of signoff-clean-4: target on the nodes' middle; early group 30 ps ahead; 81 heads sized (farthest 15.9 ps from its target); top registers 440.8 to 492.1 ps at the tree and 442.0 to 505.6 ps on global routes; 8 partial product endpoints 0.6 ps short after the global-route repair
signoff-clean-4,e242796,svd_node,signoff,25.3,0.0,6.4,n/a,0,20273,40996,make -j3 signoff SIGNOFF_ARGS=--record in a fresh clone with an empty build folder; record run SIGNOFF PASS with 28 checks (runs/signoff.csv unchanged for the node); release run by hand SIGNOFF PASS with 29; IR 0.38%; 52.4 mW
signoff-clean-4,e242796,svd_node_eco,signoff,25.2,0.0,6.4,n/a,0,20273,n/a,late ECO on the node (965 cells added and 798 removed; 1165 nets rerouted); record run SIGNOFF PASS with 29 checks and release run SIGNOFF PASS with 30; drift 9 LSB
signoff-clean-4,e242796,svd_top,signoff,20.9,0.0,12.4,0,0,219417,50295,top of run top-tree-2: detailed routing 0 violations in 37 min 5 s (24.0 GB); ECO 23 hold buffers and 1 delay cell with 7159 nets rerouted; no threshold swap; record run SIGNOFF PASS with 29 checks and release run by hand SIGNOFF PASS with 30; DRC 0 on 449 windows; IR 2.48%; 430.3 mW; port skew 13.8 ps
signoff-clean-4,e242796,svd_top_eco,signoff,20.9,0.0,13.0,0,0,219417,50351,top reassembled on the late node (make top-late: 3 hold buffers and 112 nets rerouted to 0 violations); record run SIGNOFF PASS with 30 checks; frozen keeps ports logic clock tree pins and outline with 56 cells added and 119 nets rerouted; release run not made
signoff-clean-4,e242796,both,checks,21.3,0.0,4.2,n/a,n/a,n/a,n/a,flat timing frozen: setup and hold met at SS and FF in both modes (hold +4.2 ps at FF); insertion 539.9 ps; skew 97.0 ps at SS and 71.3 at FF; node spans 74.8 ps (not met); top sinks 442.8 to 525.7 ps outside the nodes' 463.5 to 539.9 ps (not met); after the ECO hold +5.2 ps and skew 96.9 ps; other own checks pass
signoff-clean-5,c69fa61,svd_node,signoff,25.3,0.0,6.4,n/a,0,20273,40996,make -j3 signoff in a fresh clone (started at febd390; moved to c69fa61 before the second step); release run inside make SIGNOFF PASS with 29 checks; figures equal the record of signoff-clean-4; 52.4 mW of which 38.1 mW SRAM power
signoff-clean-5,c69fa61,svd_node_eco,signoff,25.2,0.0,6.4,n/a,0,20273,n/a,late ECO on the node repeated (965 cells added and 798 removed); release run inside make SIGNOFF PASS with 30 checks
signoff-clean-5,c69fa61,svd_top,signoff,20.9,0.0,12.4,0,0,219417,50295,layouts of signoff-clean-4 repeated; release run inside make SIGNOFF PASS with 30 checks; DRC 0 on 449 windows; IR 2.48%; 430.3 mW
signoff-clean-5,c69fa61,svd_top_eco,signoff,20.9,0.0,13.0,0,0,219417,50351,top reassembled on the late node repeated (56 cells added and 119 nets rerouted); release run inside make SIGNOFF PASS with 31 checks; make signoff exited 0 after 6 h 17 min
signoff-clean-5,c69fa61,both,checks,21.3,0.0,4.2,n/a,n/a,n/a,n/a,flat timing on the specification's targets passes at SS and FF in both modes frozen and after the ECO: insertion 539.9 ps; skew 97.0 ps SS and 71.3 FF; allocations printed: trunk 289.6 to 291.3 ps at the node pins; node span 74.8 ps (75.0 after ECO) over its 70; top's first sinks 20.6 ps early; trunk wires on M6 and M7; every own check and 36 negative cases pass
node-route-6,d26a030,svd_node,6_final,16.2,0.0,-14.6,0,0,20273,n/a,the repaired node (restart offset in factor beat 0) from synthesis to GDS in 36 min on 8 threads; outline and pins of release 1.0.1; flow final report at SS for setup and over its corners for hold
node-eco-7,d26a030,svd_node,signoff,n/a,n/a,-10.6,0,0,20273,n/a,ECO of node-route-6 as in release 1.0.1; sign-off timing checks alone (--only slack clocks electrical): hold -10.6 ps at FF from scan_in[0] to an SI pin of u_operands through a hold buffer whose new net the ECO had estimated
node-eco-8,b17b468,svd_node,6_final,-62.7,n/a,n/a,n/a,n/a,20273,n/a,ECO with 25 ps more hold margin on every path from an input port: 208 endpoints left under it on the chain ports' registers and setup -62.7 ps on the estimates; stopped before routing
node-eco-9,888a8b8,svd_node,6_final,20.6,0.0,5.1,0,0,20273,n/a,ECO with up to 24 ps more hold margin on paths from the scan inputs where setup allows: 253 delay cells in the first round; flow final report
top-route-9,fff2f0f,svd_top,6_final,-58.1,n/a,-7.1,0,0,219417,n/a,the repaired top with the preset arcs and reset bounds of its flow SDC on node-eco-9's views: detailed routing 0 violations after 6 passes; flow report before the ECO: setup -58.1 ps at SS on u_ortho/u_register_file/g_root[3].root_data[15] from the reciprocal square root's partial_seed
top-eco-4,fff2f0f,svd_top,6_final,-40.0,n/a,15.0,n/a,n/a,219417,n/a,ECO of top-route-9: stopped in its hold step on a null setup path at the SI pin of u_channel/input_data[45] fed from scan_in[17]; repaired in commit 545d419
node-eco-10,545d419,svd_node,6_final,20.6,0.0,5.1,0,0,20273,44333,node-eco-9 repeated after the ECO script's fix for endpoints with no setup path (no such endpoint in the node); views equal to node-eco-9's so the top's floorplan stage did not run again; flow final report
node-late-7,545d419,svd_node,6_final,20.3,0.0,6.5,n/a,0,20273,44592,late change on node-eco-10: 997 cells added; 738 removed; none resized or moved; 1175 nets rerouted to 0 violations; utilization 53.0%; flow final report
top-eco-5,545d419,svd_top,6_final,-19.7,-90.5,8.9,0,0,219417,75413,ECO of top-route-9: 2177 hold buffers and 3 delay cells; 7607 nets rerouted to 0 violations in 7 passes; nine setup endpoints of the reciprocal square root left below zero with every data cell SLVT
top-vt-3,085fc0b,svd_top,6_final,3.1,0.0,8.8,n/a,0,219417,75413,threshold swaps on top-eco-5: no data cell to swap; 15 clock cells of the registers' own branches swapped (RVT on the capturing side; SLVT on the launching side); no wire changed
top-late-2,085fc0b,svd_top,6_final,6.7,0.0,15.0,n/a,0,219417,75442,top-vt-3 reassembled on node-late-7 by the top's ECO script: 28 hold buffers; 73 nets rerouted to 0 violations
node-signoff-9,545d419,svd_node,signoff,20.6,0.0,6.6,0,0,20273,36811,record run on node-eco-10: SIGNOFF PASS with 28 checks; die area goal met; hold +6.6 ps at FF on bcast_in_data[40]; power 52.46 mW; IR 0.38%; mutants 29 of 30 and 18 of 20; coverage 100% and 100%; same figures as an earlier record run on node-eco-9
checks-vt-3,085fc0b,both,checks,3.1,0.0,6.3,n/a,n/a,n/a,n/a,own checks on top-vt-3 and node-eco-10: flat setup +3.1 ps SS and hold +6.3 ps FF; insertion 553.3 ps; skew 89.7 ps SS and 69.7 ps FF; reset to chan_ready and basis_valid met; trunk wires FAIL (1.92 um of clock_column_out and 1.20 um of clock_trunk_20_out on M4); latency; layout figures; scan shift; four-state reset; floorplan pass
checks-late-1,085fc0b,both,checks,6.7,0.0,6.7,n/a,n/a,n/a,n/a,flat timing on top-late-2 and node-late-7: setup +6.7 ps SS; hold +6.7 ps FF; insertion 553.2 ps; skew 89.6 ps SS and 69.7 ps FF; trunk wires FAIL as in checks-vt-3
node-late-signoff-5,545d419,svd_node_eco,signoff,20.3,0.0,6.7,0,0,20273,36981,record run on node-late-7: SIGNOFF PASS with 29 checks; frozen check 0 changes; drift 9 LSB; mutants 29 of 30 and 18 of 20 (survivors 6 100 106)
node-late-signoff-6,19a0b2f,svd_node_eco,signoff,n/a,n/a,n/a,n/a,n/a,20273,n/a,record run with the restart test as a thirteenth bench run: design check failed (bench/runs: 13 runs at most 12); stopped; commit reverted in 42f040a
node-late-signoff-7,42f040a,svd_node_eco,signoff,20.3,0.0,6.7,0,0,20273,36981,node-late-signoff-5 repeated with the twelve bench runs: SIGNOFF PASS with 29 checks; coverage 100% and 100%
top-signoff-8,085fc0b,svd_top,signoff,3.1,0.0,11.7,4,0,219417,41299,record run on top-vt-3: SIGNOFF FAIL with 26 checks passing; clocks (136.6 ps at TT on lookup_normalized[6]; 3 pins over 60 ps); electrical (2 pins over 320 ps at SS; 430.3 ps); routing (4 spacing markers between clock_trunk_24_out and net17552 in the channel west of node 7); IR 2.49%; 431.4 mW; mutants 27 of 30 and 18 of 20
top-place-13,085fc0b,svd_top,3_place,n/a,n/a,n/a,n/a,n/a,219417,n/a,trial (uncommitted) with hard placement blockages over the seven channels: global placement kept channel 6 to 7 empty; detailed placement stopped on the channels' row-end cells (DPL-0033)
top-place-14,085fc0b,svd_top,3_place,-6.0,-35.9,n/a,n/a,n/a,219417,n/a,trial (uncommitted) with the false path from rst_n into register data pins set again after the scan swap: 3431 cells still in channel 6 to 7 at global placement (3434 in the build); placed worst path -6.0 ps on the estimates against -152.9 ps on a reset path in the build
top-grt-2,66befe2,svd_top,5_1_grt,-81.1,n/a,n/a,n/a,n/a,219417,n/a,global routing rerun started by make negative after the trunk check changed; repair chased rst_n to the output clock gate's enable at -81.1 ps; stopped
node-late-signoff-8,f6b677c,svd_node_eco,signoff,20.3,0.0,6.7,0,0,20273,36981,record run on node-late-7 with the directed case ym_clamp in the writeback run: SIGNOFF PASS with 29 checks; mutants 30 of 30 and 18 of 20; coverage 100% and 100%; 37.2 s of bench simulation with the top's routing beside it
top-place-15,f2deed7,svd_top,3_place,-47.3,-133.4,n/a,n/a,n/a,219417,n/a,soft blockages over the seven channels and the reset false paths set again after the scan swap: no top cell in a channel; 27221 data pins and 55 clock gate enables excepted; three product_imag bits of the multiply-accumulate worst
top-grt-3,f2deed7,svd_top,5_1_grt,n/a,n/a,n/a,n/a,n/a,219417,n/a,on top-place-15: -20.1 ps after the tree; global routing stopped (GRT-0228) on an edge of the south margin under node 7; where placement had put 157 AHB-Lite register cells and the hclk tree's root
top-place-16,12ac445,svd_top,3_place,-193.2,-452.3,n/a,n/a,n/a,219417,n/a,margins closed as well (uncommitted then): the inverters behind the reset copies of nodes 2 and 3 stayed in the strip and repair strung 10 buffers to each; stopped
top-place-17,12ac445,svd_top,3_place,-3.9,-19.5,n/a,n/a,n/a,219417,n/a,reset inverters placed with their copies: no top cell in a channel or margin but the scripted ones
top-grt-4,12ac445,svd_top,5_1_grt,-2.7,-2.7,n/a,0,n/a,219417,n/a,on top-place-17: +4.1 ps after the tree; global routes with no overflow; trunk guides on M6 and M7 but for pin access; node clock pins 276.1 to 278.4 ps (spread 2.3 ps); top registers 431.1 to 505.9 ps
top-route-10,12ac445,svd_top,6_final,-6.2,-6.2,-17.8,0,0,219417,72467,detailed routing of top-grt-4: 0 violations after 5 passes; flow final report before the ECO: setup -6.2 ps at SS on u_ortho/u_cmac/partial_low[1][25]; 115 hold endpoints below zero; scripts/trunk_wires.py on its DEF by hand: pass (M2 to M5 2.8; 9.2; 15.7; 12.3 um of pin access and jogs)
top-eco-6,12ac445,svd_top,5_eco,n/a,n/a,n/a,n/a,159,219417,n/a,ECO of top-route-10 started by make top-vt: hold to +15.0 ps and setup -16.6 ps on estimates; 6757 nets to reroute; the first run stopped in detailed routing with DRT-1231 on the SE pin of u_basis_fifo/g_entry[14].word[20] and named its cell; the second run rerouted that cell's nets too and stopped at 159 violations with DRT-1231 on the SE pin of u_ortho/u_echo/z_data[39]; no figure recorded
top-eco-7,701cfdc,svd_top,5_eco,n/a,n/a,n/a,n/a,6719,219417,n/a,as top-eco-6 with the 305 scan enable nets routed again (a list not committed; replaced by pin_bar_nets.tcl): 7048 nets to reroute; the first run passed the 0th pass at 6719 violations and stopped in the 1st with DRT-1231 on the SI pin of u_channel/g_entry[1].word[4]; stopped by hand in the second run; no figure recorded
top-eco-8,b345d11,svd_top,6_final,11.5,0.0,10.4,0,0,219417,75749,ECO of top-route-10 with the 14301 nets on pins with an M2 bar routed again (pin_bar_nets.tcl): 3264 hold buffers and 2 delay cells; 18084 nets rerouted to 0 violations in 5 passes in its first run; flow final report with no slew or capacitance violation
top-vt-4,b345d11,svd_top,6_final,11.5,0.0,10.4,n/a,0,219417,75749,threshold swaps on top-eco-8: no setup endpoint below zero; no cell swapped; no wire changed
top-late-3,b345d11,svd_top,5_eco,n/a,n/a,n/a,n/a,n/a,219417,n/a,the top reassembled on node-late-7 from top-vt-4 with eco.tcl as it is: both runs of the stage stopped in the setup repair with RSZ-0074 on net1240 (from u_ortho/u_cmac/operand_y[1][0]) before any change; no figure recorded
top-late-4,b345d11,svd_top,5_eco,n/a,n/a,n/a,n/a,n/a,219417,n/a,as top-late-3 with the setup repair by sizing and swaps alone (eco/top_late_eco.tcl then; uncommitted): RSZ-0074 on net1240 again; the node's late ECO ran again on the split of eco/late.mk and gave the same database (6_final.odb sha1 b11ecc2); no figure recorded
checks-vt-4,b345d11,both,checks,11.5,0.0,0.9,n/a,n/a,n/a,n/a,"own checks on top-vt-4 and node-eco-10 (make flat-timing, the light checks, make negative NEGATIVE_SLOW=1): flat setup +11.5 ps SS, +247.1 ps FF; hold +25.4 ps SS, +0.9 ps FF (func), +3.7 ps FF (shift); insertion 545.0 ps SS, 380.1 ps FF; skew 77.0 ps SS (468.0 to 545.0 ps over 56430 sinks), 63.7 ps FF; reset to chan_ready and basis_valid 668.5 and 692.0 ps SS, 467.0 and 494.5 ps FF; trunk wires pass (M6 1589.8 um, M7 1557.7 um; M2 to M5 5.6, 9.2, 15.7, 12.3 um); node clock pins 289.7 to 291.1 ps; latency 17 and 18; node utilization 53.01%; channels 10.038 um; SLVT 19.5% node, 19.8% top; every negative case failed as expected"
top-signoff-9,b345d11,svd_top,signoff,11.5,0.0,n/a,n/a,n/a,219417,n/a,record run on top-vt-4 with the pending rows of the old layout: every group passed but electrical; clocks and routing; which failed only on those rows (nothing fails under them); stopped
top-signoff-10,b345d11,svd_top,signoff,11.5,0.0,13.7,n/a,n/a,219417,41299,record run on top-vt-4 after those rows went: it wrote the svd_top rows of runs/signoff.csv (setup +11.5 ps SS; hold +13.7 ps FF; 431.1 mW); it ended when the session ended and its verdict was not read
top-late-5,3fea77b,svd_top,5_eco,n/a,n/a,n/a,n/a,n/a,219417,n/a,top-vt-4 reassembled on node-late-7 under eco/top_late_eco.tcl: setup repair skipped (no endpoint below zero); 1 hold buffer; 228 nets to reroute; the first run was killed for memory beside a sign-off run and make negative; the second was in detailed routing when the session ended; no figure recorded
signoff-clean-6,dd0701f,svd_node,signoff,20.6,0.0,6.6,n/a,0,20273,36811,"build of dd0701f from an empty build folder, the targets of make signoff in five make commands; release run: SIGNOFF PASS with 29 checks; IR 0.38%; 52.46 mW; mutants 29 of 30 and 18 of 20"
signoff-clean-6,dd0701f,svd_node_eco,signoff,20.3,0.0,6.7,n/a,0,20273,36981,"release run on the late node of the same build: SIGNOFF PASS with 30 checks; 997 cells added; 738 removed; drift 9 LSB; bench 31.1 s; mutants 30 of 30 and 18 of 20"
signoff-clean-6,dd0701f,svd_top,signoff,11.5,0.0,13.7,0,0,219417,41299,"release run on the top of the same build (ECO 18084 nets rerouted to 0 violations; no cell swapped): SIGNOFF PASS with 30 checks; clock slew 56.2 ps at TT; port skew 24.1 ps; IR 2.49%; 431.1 mW; DRC 0 on 449 windows; mutants 27 of 30 and 18 of 20"
signoff-clean-6,dd0701f,svd_top_eco,signoff,11.6,0.0,14.4,0,0,219417,41299,"record run on the top reassembled on the late node (1 hold buffer; 228 nets rerouted): SIGNOFF PASS with 30 checks; 114 cells added; 241 nets rerouted; IR 2.49%; 431.3 mW"
signoff-clean-6,dd0701f,both,checks,11.5,0.0,0.9,n/a,n/a,n/a,n/a,"flat timing frozen and after the late change: setup +11.5 and +11.6 ps SS; hold +0.9 and +3.0 ps FF; reset 668.5 and 692.0 ps SS; insertion 545.0 ps; skew 77.0 and 76.8 ps SS; trunk wires pass; every own check passed; make negative: all 39 cases failed as expected"
