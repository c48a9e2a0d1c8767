run,commit,stage_reached,core_clk_wns_ps,core_clk_tns_ps,hold_wns_ps,overflow,drc,cells,std_cell_area_um2,setting,record
trial_synthesis_d48,dfbeb66,synthesis,-669,n/a,n/a,n/a,n/a,78063,12656.6,INTERLEAVE_DEPTH=48,runs/trial_synthesis.rst
trial_synthesis_d32,dfbeb66,synthesis,-681,n/a,n/a,n/a,n/a,70013,11476.9,INTERLEAVE_DEPTH=32,runs/trial_synthesis.rst
place_01_rvt_flops,b536daf,placement,8.2,0,n/a,n/a,n/a,86333,14704.4,flops free to RVT; local SDC with an input delay on pipe_rx_elec_idle,runs/place_01.rst
place_01_lvt_flops,f52376f,placement,90.2,0,n/a,n/a,n/a,86342,14710.4,flops LVT only; local SDC with an input delay on pipe_rx_elec_idle,runs/place_01.rst
place_02_region_host_units,cf9fc70,placement,-509.3,n/a,n/a,n/a,n/a,95810,15404.4,west-strip region for adapters ring node and encoder (dropped),runs/place_02.rst
place_02_region_adapters,cf9fc70,placement,-561.1,n/a,n/a,n/a,n/a,89186,14923.5,west-strip region for the two adapters (dropped),runs/place_02.rst
place_01_committed_sdc,94c7a53,placement,90.2,0,n/a,n/a,n/a,86342,14710.4,flops LVT only; committed constraints,runs/place_01.rst
place_03_back_gap_0216,5c64e27,placement,-215.7,-11378.0,n/a,n/a,n/a,86298,14717.8,0.216 um between SRAM backs (dropped),runs/place_03.rst
place_03_back_gap_216,5c64e27,placement,36.5,0,n/a,n/a,n/a,86452,14719.7,2.16 um between SRAM backs with the new rounding,runs/place_03.rst
place_04_marker_flag_per_macro,8b66b76,placement,-243.7,-356.5,n/a,n/a,n/a,75265,n/a,marker flag per macro (replaced),runs/place_04.rst
place_04_marker_in_enc_q,1498cb7,placement,-8.8,-10.9,n/a,n/a,n/a,75012,n/a,marker added at the interleaver input register,runs/place_04.rst
route_01_first,a2d7369,routing,-15.3,n/a,+2.0 (FF),0,0,n/a,n/a,clock tree of 4a7054b; global overflow 0 and tightest gcell 91%; router DRC 0; extracted FF hold +2.0 ps,runs/route_01.rst
route_02_shift_eco_all_paths,7e5d02e,eco,-253.5,n/a,n/a,n/a,n/a,n/a,n/a,shift-mode hold repaired on every path (dropped): 8030 hold buffers; SS pclk -470.4 ps,runs/route_02.rst
route_02_final,bd74af9,final,61.3,n/a,+5.1 (FF),0,0,104610,16689.8,183 port buffers; overflow 0; router DRC 0; FF hold +5.1 ps; shift hold -494 ps open; sign-off setup +74.3 ps,runs/route_02.rst
route_03_a_final,8e7d281,final,55.9,n/a,+8.1 (FF),1 edge,0,92409,14885.3,clock tree of a845384; clock port buffers; one M7 edge overflowed; router DRC 0; FF hold +8.1 ps; sign-off slew 48 SE pins over,runs/route_03.rst
route_03_b_final,9301651,final,118.7,n/a,+5.4 (FF),0,0,91383,14745.0,clock tree of dbbd112; overflow 0; router DRC 0; SS hold +7.7 ps; FF hold +5.4 ps; shift hold -391.7 ps open,runs/route_03.rst
route_04_final,fb310e1,final,55.4,n/a,+8.3 (FF),0,0,90689,14635.8,clock tree after dbbd112; overflow 0; router DRC 0; FF hold +8.3 ps; sign-off electrical 13 of 13 and func slack met; shift hold -320 ps open,runs/route_04.rst
cts_01,d12a5da,clock tree,n/a,n/a,n/a,n/a,n/a,n/a,n/a,DME trunk; gates 262 to 267 ps and core_clk 814 ps at SS (depth 48 placement),runs/cts_01.rst
cts_02,c85cc4b,clock tree,28.6,0,+7.6 (SS),n/a,n/a,n/a,n/a,gates beside the root; core_clk 315.6 to 375.7 ps at SS,runs/cts_02.rst
signoff_01,5525088,sign-off,119.2,0,+3.3 (FF func); -264.4 (SS shift),0,0,90791,14685.9,first complete sign-off; shift hold removal and output hold open; crossings 4 unlisted,runs/signoff_01.rst
signoff_02,20981ea,sign-off,118.9,0,+6.0 (FF func); -25.3 (FF shift),0,0,90555,14658.3,sign-off at RTL freeze; shift hold at one chain head and IR drop open,runs/signoff_02.rst
signoff_03,1077a80,sign-off (slack and routing),118.9,0,+6.0 (FF func); +6.4 (FF shift),0,0,90559,n/a,40 ps of shift hold at the 16 chain heads; slack 42 of 42,runs/signoff_03.rst
cts_03_extracted,1077a80,clock report,n/a,n/a,n/a,n/a,n/a,n/a,n/a,layout of signoff_03 on extracted parasitics: core_clk 379.1 ps and skew 97.6 ps at SS,runs/cts_03.rst
cts_03_trunk_1,efd6ff8,final,n/a,n/a,n/a,0,0,n/a,n/a,DME taps with gates at the two merge points; repair split the trunk; gates 118.9 to 189.7 ps (dropped),runs/cts_03.rst
cts_03_trunk_2,efd6ff8,final,23.7,0,-4.5 (FF; before ECO),0,0,90687,14650.3,trunk nets dont-touch on M6 and M7 at double width and spacing; gates 129.5 to 139.5 ps; core_clk 395.6 ps (dropped),runs/cts_03.rst
cts_03_entry_pull,efd6ff8,global route,n/a,n/a,n/a,2660,n/a,n/a,n/a,TX FIFO entry flops pulled 60% toward their centroids after global placement (dropped),runs/cts_03.rst
cts_03_split_gates,22af7cc,final,120.3,0,+8.1 (FF; before ECO),0,0,89140,14634.5,TX FIFO entry gates split in four; core_clk 334.5 ps and skew 72.0 ps at SS,runs/cts_03.rst
pdn_01_pads,efd6ff8,final,n/a,n/a,n/a,0,0,n/a,n/a,M8 and M9 2.0 um at 10 um aligned to the bumps; 16 um pads; IR VDD 3.90% VSS 5.08%,runs/pdn_01.rst
pdn_01_dense,efd6ff8,final,72.7,0,+3.4 (FF; before ECO),0,0,90326,14638.6,M8 and M9 2.0 um at 7.143 um; M7 at 10.8 um; edge bumps; IR VDD 1.97% VSS 1.76%,runs/pdn_01.rst
signoff_04,83d2daf,sign-off,90.0,0,+7.7 (FF func); +7.7 (FF shift),0,0,89212,14660.0,bump grid and split entry gates; one hold cell 326 ps of slew against 320 ps (electrical),runs/signoff_04.rst
signoff_05,9de0d34,sign-off,90.0,0,+7.7 (FF func); +7.7 (FF shift),0,0,89212,14660.1,second functional ECO round; SIGNOFF PASS; core_clk skew 78.4 ps at SS,runs/signoff_05.rst
signoff_06,4c7d746,sign-off,57.3,0,+7.9 (FF func); +7.9 (FF shift),0,0,89322,14641.7,trees balanced on global routes; ECO slews held to 256 ps; SIGNOFF PASS; recorded in runs/signoff.csv,runs/signoff_06.rst
cts_04,d25fff5,final,85.1,0,+7.6 (FF; flow view),0,0,90666,14740.4,trunk on M6 and M7 to the DME taps with the far pair 85 um from the mux; SLVT mux and core_clk gates; constraints read after the wires; gates 92.6 to 95.7 ps,runs/cts_04.rst
signoff_07,d25fff5,sign-off,95.6,0,+1.0 (FF func); +1.0 (FF shift),0,0,90666,14740.4,trunk built; SIGNOFF PASS; recorded in runs/signoff.csv,runs/signoff_07.rst
signoff_08,2067db6,sign-off,95.6,0,+4.9 (FF func); +4.9 (FF shift),0,0,90685,14741.6,16 ps of hold uncertainty at the macro clock pins in the ECO rounds; SIGNOFF PASS; recorded in runs/signoff.csv,runs/signoff_08.rst
views_01,d13c212,views,85.1,0,+8.1 (FF; flow view),n/a,n/a,n/a,n/a,abstract LEF and SS TT and FF models from the routed layout of 2067db6; supply pins on M8 and M9 and neither layer obstructed; read back with no failure,runs/views_01.rst
extract_01,af31cc8,final,134.2,0,+8.1 (FF; flow view on sign-off extraction),0,0,89683,14687.9,routed stages extracted as sign-off extracts; no macro pin hold uncertainty; SRAM clocks from BUFx16f fed from higher up within 35 ps of the latest register,runs/extract_01.rst
signoff_09,be4ea2b,sign-off,135.0,0,+8.1 (FF func); +8.1 (FF shift),0,0,89683,14687.9,release 1.0 on the fixed outline with the lock in place; SIGNOFF PASS with --record and then with --release,runs/signoff_09.rst
scan_02,0dde872,final,n/a,n/a,n/a,n/a,n/a,89683,n/a,scan shift and X check on the final netlist of release 1.0 (be4ea2b); 16 chains of 144 to 1385 flops shifted in 1585 cycles; both pass and both -bad targets fail; a trial on a release 1.1 netlist not yet signed off (chains up to 1397 flops) also passes,runs/scan_02.rst
views_02,561855a,views,134.2,0,+8.1 (FF; flow view),n/a,n/a,n/a,n/a,shift-mode models at SS and FF from the routed layout of be4ea2b; 48 scan arc sets at each corner; release 1.0 abstract and functional models rebuilt equal to views/; read back with no failure,runs/views_02.rst
eco_01,999f84d,eco,134.2,0,+6.4 (FF; flow view on sign-off extraction),0,0,89842,n/a,functional ECO of release 1.1 on release 1.0's final database; 159 cells added and none moved; six trials on clock leaves taps and placement,runs/eco_01.rst
signoff_10,67da7ec,sign-off,135.0,0,+6.4 (FF func); +6.4 (FF shift),0,0,89842,14706.8,release 1.1: functional ECO on release 1.0's layout with SIGNOFF PASS and --record; frozen 159 added 0 moved 287 nets rerouted; release 1.0 passed again in the same run,runs/signoff_10.rst
views_03,42b5c50,views,n/a,n/a,n/a,n/a,n/a,n/a,n/a,shift models against the flow on release 1.0's layout; committed 1.0 and 1.1 models fail make shift-model-check (2090 and 2088 of 2616 figures better by over 0.5 ps); VIEW_SHIFT_PORTS=flow trial passes (largest gain 0.01 ps); defaults rebuild the 1.0 and 1.1 views equal,runs/views_03.rst
trunk_01,f3c9d90,eco,134.2,0,+6.4 (FF; flow view on sign-off extraction),0,0,89842,n/a,metal-only ECO of release 1.2 on release 1.1's final database: trunk at 32 nm with 96 nm spacing on M6 and M7; four trials (released rule stopped at the judgement; 160 nm stopped when a held clock net moved); 3 signal nets and no clock net moved; gates 0.0 to 0.6 ps later,runs/trunk_01.rst
signoff_11,d5ee188,sign-off,135.0,0,+6.5 (FF func); +6.5 (FF shift),0,0,89842,14706.8,release 1.2: trunk rule ECO on release 1.1's layout with SIGNOFF PASS and --record; frozen 0 cells changed 4 nets rerouted; releases 1.0 and 1.1 passed again in the same make signoff,runs/signoff_11.rst
d48_01_place_b631c89,b631c89,placement,-264.2,-1191.3,n/a,n/a,n/a,87764,14864.4,release 2.0 first netlist on its fixed outline with release 1.x's placement (setup left to the repair after the tree),runs/d48_01.rst
d48_01_place_repaired,b631c89,placement,-23.8,-23.8,n/a,n/a,n/a,87701,14860.5,release 2.0 with setup repaired at placement (place_repair_setup),runs/d48_01.rst
d48_01,452d2d4,gds,94.6,0,+8.2 (FF; flow view),0,0,99430,16137.5,release 2.0 with the hunt confirmation: RTL to GDS on 266.112 x 177.390 um; trunk rule at the tree stage with 0 um of taper; placed +33.7 ps,runs/d48_01.rst
signoff_12,6e6b51d,sign-off,95.5,0,+8.2 (FF func); +8.2 (FF shift),0,0,99430,16137.5,release 2.0 first full pass: SIGNOFF FAIL 21 passed; bench coverage mutants gatesim power ir goals from the testbench copy that did not build; record,runs/signoff_12.rst
signoff_13,0b1a4ef,sign-off,95.5,0,+8.2 (FF func); +8.2 (FF shift),0,0,99430,16137.5,release 2.0 with --record: SIGNOFF PASS 29 passed; burst 192 bytes; IR 1.94%; idle power 12.74%,runs/signoff_13.rst
signoff_14,559b791,sign-off,95.5,0,+8.2 (FF func); +8.2 (FF shift),0,0,99430,16137.5,make signoff on a clean clone: releases 1.0 1.1 1.2 and 2.0 rebuilt and SIGNOFF PASS with every record compared; 1.x final DEFs as released; every project check passed on each layout,runs/signoff_14.rst
signoff_15,524d027,sign-off,95.5,0,+8.2 (FF func); +8.2 (FF shift),0,0,99430,16137.5,release run of 2.0: make signoff on a clean clone with --release for 2.0; all four releases SIGNOFF PASS with every record compared; die-area goal 47205.6 um2 met; lead check strict but for the idle-power netlist run; 2 h 36 min,runs/signoff_15.rst
power_baseline,524d027,sign-off power check alone,n/a,n/a,n/a,n/a,n/a,99430,16137.5,release 2.0's final layout: 53.701 mW standard cells at TT (124.92 less 71.219); idle 6.73 of 52.86 mW on the project's check; final DEF SHA-256 860e335b...,runs/power_baseline.rst
power_01,6b768aa,recover round,n/a,n/a,n/a,0,15,n/a,n/a,release 2.1 with sizes and buffers in the recover round: 15 M1 router markers,runs/power_01.rst
power_02,6b768aa,recover round,36.1,0,n/a,0,25,n/a,n/a,recover round with cells held in place: 25 M1 markers that routing the named nets again left; thresholds alone left none,runs/power_01.rst
power_03,6268eb7,global route,n/a,n/a,n/a,7,n/a,n/a,n/a,pins from release 2.0's abstract at density 0.62: 7 edges over under the deinterleave bank,runs/power_01.rst
power_04,6268eb7,detailed route,n/a,n/a,n/a,0,0,n/a,n/a,density 0.56: no overflow but core_clk leaves to 393 ps on global routes,runs/power_01.rst
power_05,6268eb7,global route,n/a,n/a,n/a,0,n/a,n/a,n/a,density 0.58 and 0.60: no overflow; 0.58 latest leaf 342 ps on global routes,runs/power_01.rst
power_06,6268eb7,final,31.4,0,+8.1 (FF),0,0,88480,n/a,resizer's threshold recovery kept nothing; the stage's own rounds moved 4298 cells with no clock cell changed,runs/power_01.rst
signoff_16,59285d8,sign-off,31.4,0,+8.0 (FF func); +8.0 (FF shift),0,0,88480,15468,release 2.1 with --record: SIGNOFF PASS 29 passed; standard-cell power 44.586 mW (goal 45.645); idle 10.27%; IR 1.93%,runs/signoff_16.rst
size_01,49236dc,final,n/a,n/a,n/a,0,0,n/a,15425,sizes recovered on the global routes at 60 ps (911 down and 646 up; 417 buffers out and 207 in); sign-off's power check 44.287 mW,runs/power_01.rst
signoff_17,49236dc,sign-off,31.2,0,+8.1 (FF),0,0,88008,15425,release 2.1 size_01 with --record: SIGNOFF FAIL 28 passed; electrical: three ports bare of their buffers,runs/signoff_18.rst
size_02,b2bb11b,final,n/a,n/a,n/a,0,0,88010,15426,as size_01 with every cell on a port's net kept (649 cells),runs/power_01.rst
signoff_18,b2bb11b,sign-off,31.5,0,+7.7 (FF func); +8.0 (FF shift),0,0,88010,15426,release 2.1 with --record: SIGNOFF PASS 29 passed; standard-cell power 44.284 mW (goal 45.645); idle 10.34%; IR 1.93%,runs/signoff_18.rst
signoff_19,f56fb0c,sign-off,31.5,0,+7.7 (FF func); +8.0 (FF shift),0,0,88010,15426,release run of 2.1: make signoff on a clean clone; 1.0 to 2.0 signed off with records compared and DEFs as released; 2.1 --release SIGNOFF PASS 30 passed (record 27 of 27),runs/release_2.1.rst
route_05a,b0a2d4e,global route,n/a,n/a,n/a,1,n/a,n/a,n/a,release 1.3 at placement density 0.62: one edge a track over at (97.5; 82.7) um,runs/layout_repair.rst
route_05b,b0a2d4e,global route,n/a,n/a,n/a,2,n/a,n/a,n/a,release 1.3 at 0.60: two M6 edges a track over at the decoder regfile's top west corner,runs/layout_repair.rst
route_05c,4859f36,global route,n/a,n/a,n/a,0,n/a,n/a,n/a,release 1.3 at 0.60 with 15% of M6 kept back: no overflow,runs/layout_repair.rst
route_05d,b0a2d4e,global route,n/a,n/a,n/a,1,n/a,n/a,n/a,release 1.3 at 0.60 with 15% of M4 to M7 kept back: one edge over,runs/layout_repair.rst
repair_01,4859f36,final,+129.2,0,+8.1 (FF),0,0,n/a,n/a,release 1.3 with four TX FIFO entry bands: core_clk insertion 345.0 ps at SS,runs/layout_repair.rst
repair_02,0b005fc,final,+108.7,0,+7.2 (FF),0,0,96726,n/a,release 1.3 with six entry bands: insertion 339.9 ps at SS; idle 14.17%,runs/layout_repair.rst
d48_repair_01,ddb1637,final,+32.0,0,+8.1 (FF),0,0,n/a,n/a,release 2.2 with release 2.1's settings: insertion 351.7 ps at SS (over 350),runs/layout_repair.rst
d48_repair_02,4859f36,global route,n/a,n/a,n/a,1,n/a,n/a,n/a,release 2.2 with six entry bands: one M2 edge over among the added gates,runs/layout_repair.rst
cts_05a,ae0c380,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release 2.2 trunk budget 110 ps: latest host leaf 370.3 ps late at the tree stage,runs/layout_repair.rst
cts_05b,ae0c380,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trunk budget 100 ps: 369.6 ps,runs/layout_repair.rst
cts_05c,ae0c380,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trunk budget 90 ps: 351.3 ps,runs/layout_repair.rst
d48_repair_03,ae0c380,global route,n/a,n/a,n/a,2,n/a,n/a,n/a,release 2.2 at budget 90 ps: two M6 edges over at the decoder regfile's top west corner,runs/layout_repair.rst
d48_repair_04,b0e98f6,final,+33.5,0,+8.1 (FF),0,0,93927,16764,release 2.2 with 15% of M6 kept back: insertion 337.9 ps at SS; standard-cell power 46.226 mW over the goal,runs/signoff_21.rst
signoff_20,668aeba,sign-off,+108.7,0,+7.2 (FF),0,0,96726,n/a,release 1.3 repair_02 with --record: crossings failed (ring reset synchronizer output unlisted); stopped after it,runs/signoff_22.rst
signoff_21,b0e98f6,sign-off,+33.5,0,+8.1 (FF),0,0,93927,16764,release 2.2 d48_repair_04 with --record: SIGNOFF FAIL 28 passed; goals: standard-cell power 46.226 mW over 45.645,runs/signoff_21.rst
d48_repair_05,6016fb1,final,+30.0,0,+7.5 (FF),0,0,n/a,n/a,release 2.2 with each FIFO read group register gated: core_clk insertion 442.3 ps and skew 118.8 ps at SS (the gates had no tree),runs/layout_repair.rst
d48_repair_06,6016fb1 with fine gate trees,final,n/a,n/a,n/a,0,0,n/a,n/a,as d48_repair_05 with trees for the group gates: insertion 346.1 ps but the regional gates 19.5 ps apart (limit 15),runs/layout_repair.rst
signoff_22,b0e98f6,sign-off,+109.7,0,+5.9 (FF),0,0,96726,16132,release 1.3 repair_02 with --record: SIGNOFF PASS 29 passed; idle 14.17%; IR 1.97%,runs/signoff_22.rst
signoff_23,ae744df,sign-off,+33.5,0,+8.1 (FF),0,0,93927,16764,release 2.2 d48_repair_04 rebuilt byte for byte with --record: SIGNOFF OPEN 28 passed; goals open (standard-cell power 46.226 mW in signoff/pending),runs/signoff_21.rst
d48_repair_07,9e03508,final,+29.8,0,+8.2 (FF),0,0,92292,16219,release 2.2 with one TX FIFO read register: standard-cell power 42.588 mW (goal 45.645); insertion 337.5 ps at SS,runs/layout_repair.rst
signoff_24,d23ee70,sign-off,+31.7,0,+8.2 (FF),0,0,92292,16219,release 2.2 d48_repair_07 with --record: SIGNOFF PASS 29 passed; standard-cell power 42.588 mW,runs/signoff_24.rst
signoff_25,f0b3cf7,sign-off,+109.7 / +31.7,0,+5.9 / +8.2 (FF),0,0,96726 / 92292,n/a,release run of releases 1.3 and 2.2 (make signoff on a clean clone with --release for both): five SIGNOFF PASS and every project check passed in 11037 s,runs/release_1.3_2.2.rst
