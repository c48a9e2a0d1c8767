name,figure,value
ingot_rtmr,bench_cycles_per_flit,17
ingot_rtmr,bench_decoder_latency_cycles,15
ingot_rtmr,bench_idle_end_ns,7890
ingot_rtmr,bench_idle_start_ns,2692
ingot_rtmr,bench_sustained_end_ns,7496
ingot_rtmr,bench_sustained_start_ns,2120
ingot_rtmr,cell_area_um2,14741.6
ingot_rtmr,core_area_um2,44612.6
ingot_rtmr,die_area_um2,45079.5
ingot_rtmr,excepted_endpoints,23720
ingot_rtmr,exceptions,27
ingot_rtmr,hold_slack_ns,0.004875
ingot_rtmr,max_delays_ns,11.941
ingot_rtmr,period_ns,0.941176
ingot_rtmr,power_mw,121.358
ingot_rtmr,setup_slack_ns,0.095641
ingot_rtmr,synth_cells,69909
ingot_rtmr,timed_endpoints,66102
ingot_rtmr,wire_length_um,608944
