run,commit,step,setting,cells,flops,std_cell_area_um2,core_clk_wns_ps,record
trial_synthesis_d48,dfbeb66,synthesis,INTERLEAVE_DEPTH=48,78063,22938,12656.6,-669,runs/trial_synthesis.rst
trial_synthesis_d32,dfbeb66,synthesis,INTERLEAVE_DEPTH=32,70013,20883,11476.9,-681,runs/trial_synthesis.rst
place_01_rvt_flops,b536daf,placement,flops free to RVT; local SDC with an input delay on pipe_rx_elec_idle,86333,22938,14704.4,8.2,runs/place_01.rst
place_01_lvt_flops,f52376f,placement,flops LVT only; local SDC with an input delay on pipe_rx_elec_idle,86342,22938,14710.4,90.2,runs/place_01.rst
place_02_region_host_units,cf9fc70,placement,west-strip region for adapters ring node and encoder (dropped),95810,22938,15404.4,-509.3,runs/place_02.rst
place_02_region_adapters,cf9fc70,placement,west-strip region for the two adapters (dropped),89186,22938,14923.5,-561.1,runs/place_02.rst
place_01_committed_sdc,94c7a53,placement,flops LVT only; committed constraints,86342,22938,14710.4,90.2,runs/place_01.rst
place_03_back_gap_0216,5c64e27,placement,0.216 um between SRAM backs (dropped),86298,22938,14717.8,-215.7,runs/place_03.rst
place_03_back_gap_216,5c64e27,placement,2.16 um between SRAM backs with the new rounding,86452,22938,14719.7,36.5,runs/place_03.rst
place_04_marker_flag_per_macro,8b66b76,placement,marker flag per macro (replaced),75265,,,-243.7,runs/place_04.rst
place_04_marker_in_enc_q,1498cb7,placement,marker added at the interleaver input register,75012,,,-8.8,runs/place_04.rst
route_01_first,a2d7369,routing,clock tree of 4a7054b; global overflow 0 and tightest gcell 91%; router DRC 0; extracted FF hold +2.0 ps,,,,-15.3,runs/route_01.rst
route_02_shift_eco_all_paths,7e5d02e,eco,shift-mode hold repaired on every path (dropped): 8030 hold buffers; SS pclk -470.4 ps,,,,-253.5,runs/route_02.rst
route_02_final,bd74af9,final,183 port buffers; overflow 0; router DRC 0; FF hold +5.1 ps; shift hold -494 ps open; sign-off setup +74.3 ps,104610,22938,16689.8,61.3,runs/route_02.rst
route_03_a_final,8e7d281,final,clock tree of a845384; clock port buffers; one M7 edge overflowed; router DRC 0; FF hold +8.1 ps; sign-off slew 48 SE pins over,92409,20891,14885.3,55.9,runs/route_03.rst
route_03_b_final,9301651,final,clock tree of dbbd112; overflow 0; router DRC 0; SS hold +7.7 ps; FF hold +5.4 ps; shift hold -391.7 ps open,91383,20891,14745.0,118.7,runs/route_03.rst
route_04_final,fb310e1,final,clock tree after dbbd112; overflow 0; router DRC 0; FF hold +8.3 ps; sign-off electrical 13 of 13 and func slack met; shift hold -320 ps open,90689,20889,14635.8,55.4,runs/route_04.rst
