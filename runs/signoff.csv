name,figure,value
ingot_rtmr,bench_cycles_per_flit,17
ingot_rtmr,bench_decoder_latency_cycles,15
ingot_rtmr,bench_hunt_lock_cycles,74606
ingot_rtmr,bench_idle_end_ns,7890
ingot_rtmr,bench_idle_start_ns,2692
ingot_rtmr,bench_rx_start_margin_ns,3.283
ingot_rtmr,bench_slip_relock_cycles,57638
ingot_rtmr,bench_sustained_end_ns,7496
ingot_rtmr,bench_sustained_start_ns,2120
ingot_rtmr,bench_tx_fifo_peak_level,45
ingot_rtmr,cell_area_um2,14687.9
ingot_rtmr,core_area_um2,44612.6
ingot_rtmr,die_area_um2,45079.5
ingot_rtmr,excepted_endpoints,23720
ingot_rtmr,exceptions,27
ingot_rtmr,hold_slack_ns,0.008102
ingot_rtmr,max_delays_ns,11.941
ingot_rtmr,period_ns,0.941176
ingot_rtmr,power_mw,120.922
ingot_rtmr,setup_slack_ns,0.134966
ingot_rtmr,synth_cells,69909
ingot_rtmr,timed_endpoints,66102
ingot_rtmr,wire_length_um,591180
ingot_rtmr_d48,bench_burst_bytes_corrected,192
ingot_rtmr_d48,bench_cycles_per_flit,17
ingot_rtmr_d48,bench_decoder_latency_cycles,15
ingot_rtmr_d48,bench_hunt_lock_cycles,168588
ingot_rtmr_d48,bench_idle_end_ns,8810
ingot_rtmr_d48,bench_idle_start_ns,3614
ingot_rtmr_d48,bench_rx_start_margin_ns,3.141
ingot_rtmr_d48,bench_slip_relock_cycles,139741
ingot_rtmr_d48,bench_sustained_end_ns,10832
ingot_rtmr_d48,bench_sustained_start_ns,2768
ingot_rtmr_d48,bench_tx_fifo_peak_level,45
ingot_rtmr_d48,cell_area_um2,16137.5
ingot_rtmr_d48,core_area_um2,46727.8
ingot_rtmr_d48,die_area_um2,47205.6
ingot_rtmr_d48,excepted_endpoints,25800
ingot_rtmr_d48,exceptions,27
ingot_rtmr_d48,hold_slack_ns,0.008192
ingot_rtmr_d48,max_delays_ns,11.941
ingot_rtmr_d48,period_ns,0.941176
ingot_rtmr_d48,power_mw,124.922
ingot_rtmr_d48,setup_slack_ns,0.095461
ingot_rtmr_d48,synth_cells,77770
ingot_rtmr_d48,timed_endpoints,72332
ingot_rtmr_d48,wire_length_um,629423
ingot_rtmr_d48_power,bench_burst_bytes_corrected,192
ingot_rtmr_d48_power,bench_cycles_per_flit,17
ingot_rtmr_d48_power,bench_decoder_latency_cycles,15
ingot_rtmr_d48_power,bench_hunt_lock_cycles,168588
ingot_rtmr_d48_power,bench_idle_end_ns,8810
ingot_rtmr_d48_power,bench_idle_start_ns,3614
ingot_rtmr_d48_power,bench_rx_start_margin_ns,3.141
ingot_rtmr_d48_power,bench_slip_relock_cycles,139741
ingot_rtmr_d48_power,bench_sustained_end_ns,10832
ingot_rtmr_d48_power,bench_sustained_start_ns,2768
ingot_rtmr_d48_power,bench_tx_fifo_peak_level,45
ingot_rtmr_d48_power,cell_area_um2,15425.5
ingot_rtmr_d48_power,core_area_um2,46727.8
ingot_rtmr_d48_power,die_area_um2,47205.6
ingot_rtmr_d48_power,excepted_endpoints,25800
ingot_rtmr_d48_power,exceptions,27
ingot_rtmr_d48_power,hold_slack_ns,0.007683
ingot_rtmr_d48_power,max_delays_ns,11.941
ingot_rtmr_d48_power,period_ns,0.941176
ingot_rtmr_d48_power,power_mw,115.369
ingot_rtmr_d48_power,setup_slack_ns,0.031549
ingot_rtmr_d48_power,standard_cell_power_mw,44.2836
ingot_rtmr_d48_power,synth_cells,65857
ingot_rtmr_d48_power,timed_endpoints,72364
ingot_rtmr_d48_power,wire_length_um,601434
ingot_rtmr_d48_repair,bench_burst_bytes_corrected,192
ingot_rtmr_d48_repair,bench_cycles_per_flit,17
ingot_rtmr_d48_repair,bench_decoder_latency_cycles,15
ingot_rtmr_d48_repair,bench_hunt_lock_cycles,168588
ingot_rtmr_d48_repair,bench_idle_end_ns,8810
ingot_rtmr_d48_repair,bench_idle_start_ns,3614
ingot_rtmr_d48_repair,bench_rx_start_margin_ns,3.141
ingot_rtmr_d48_repair,bench_slip_relock_cycles,139741
ingot_rtmr_d48_repair,bench_sustained_end_ns,10832
ingot_rtmr_d48_repair,bench_sustained_start_ns,2768
ingot_rtmr_d48_repair,bench_tx_fifo_peak_level,45
ingot_rtmr_d48_repair,cell_area_um2,16219.2
ingot_rtmr_d48_repair,core_area_um2,46727.8
ingot_rtmr_d48_repair,die_area_um2,47205.6
ingot_rtmr_d48_repair,excepted_endpoints,25959
ingot_rtmr_d48_repair,exceptions,31
ingot_rtmr_d48_repair,hold_slack_ns,0.0082
ingot_rtmr_d48_repair,max_delays_ns,12.541
ingot_rtmr_d48_repair,period_ns,0.941176
ingot_rtmr_d48_repair,power_mw,113.802
ingot_rtmr_d48_repair,setup_slack_ns,0.03171
ingot_rtmr_d48_repair,standard_cell_power_mw,42.5882
ingot_rtmr_d48_repair,synth_cells,67954
ingot_rtmr_d48_repair,timed_endpoints,76758
ingot_rtmr_d48_repair,wire_length_um,639847
ingot_rtmr_eco,bench_cycles_per_flit,17
ingot_rtmr_eco,bench_decoder_latency_cycles,15
ingot_rtmr_eco,bench_hunt_lock_cycles,74606
ingot_rtmr_eco,bench_idle_end_ns,7890
ingot_rtmr_eco,bench_idle_start_ns,2692
ingot_rtmr_eco,bench_rx_start_margin_ns,3.283
ingot_rtmr_eco,bench_slip_relock_cycles,57638
ingot_rtmr_eco,bench_sustained_end_ns,7496
ingot_rtmr_eco,bench_sustained_start_ns,2120
ingot_rtmr_eco,bench_tx_fifo_peak_level,45
ingot_rtmr_eco,cell_area_um2,14706.8
ingot_rtmr_eco,core_area_um2,44612.6
ingot_rtmr_eco,die_area_um2,45079.5
ingot_rtmr_eco,excepted_endpoints,23743
ingot_rtmr_eco,exceptions,27
ingot_rtmr_eco,hold_slack_ns,0.006427
ingot_rtmr_eco,max_delays_ns,11.941
ingot_rtmr_eco,period_ns,0.941176
ingot_rtmr_eco,power_mw,121.009
ingot_rtmr_eco,setup_slack_ns,0.134966
ingot_rtmr_eco,synth_cells,70088
ingot_rtmr_eco,timed_endpoints,66161
ingot_rtmr_eco,wire_length_um,596213
ingot_rtmr_repair,bench_cycles_per_flit,17
ingot_rtmr_repair,bench_decoder_latency_cycles,15
ingot_rtmr_repair,bench_hunt_lock_cycles,74606
ingot_rtmr_repair,bench_idle_end_ns,7890
ingot_rtmr_repair,bench_idle_start_ns,2692
ingot_rtmr_repair,bench_rx_start_margin_ns,3.283
ingot_rtmr_repair,bench_slip_relock_cycles,57638
ingot_rtmr_repair,bench_sustained_end_ns,7496
ingot_rtmr_repair,bench_sustained_start_ns,2120
ingot_rtmr_repair,bench_tx_fifo_peak_level,45
ingot_rtmr_repair,cell_area_um2,16131.7
ingot_rtmr_repair,core_area_um2,44612.6
ingot_rtmr_repair,die_area_um2,45079.5
ingot_rtmr_repair,excepted_endpoints,26611
ingot_rtmr_repair,exceptions,31
ingot_rtmr_repair,hold_slack_ns,0.005933
ingot_rtmr_repair,max_delays_ns,12.541
ingot_rtmr_repair,period_ns,0.941176
ingot_rtmr_repair,power_mw,123.74
ingot_rtmr_repair,setup_slack_ns,0.109731
ingot_rtmr_repair,synth_cells,73793
ingot_rtmr_repair,timed_endpoints,73520
ingot_rtmr_repair,wire_length_um,641311
ingot_rtmr_trunk,bench_cycles_per_flit,17
ingot_rtmr_trunk,bench_decoder_latency_cycles,15
ingot_rtmr_trunk,bench_hunt_lock_cycles,74606
ingot_rtmr_trunk,bench_idle_end_ns,7890
ingot_rtmr_trunk,bench_idle_start_ns,2692
ingot_rtmr_trunk,bench_rx_start_margin_ns,3.283
ingot_rtmr_trunk,bench_slip_relock_cycles,57638
ingot_rtmr_trunk,bench_sustained_end_ns,7496
ingot_rtmr_trunk,bench_sustained_start_ns,2120
ingot_rtmr_trunk,bench_tx_fifo_peak_level,45
ingot_rtmr_trunk,cell_area_um2,14706.8
ingot_rtmr_trunk,core_area_um2,44612.6
ingot_rtmr_trunk,die_area_um2,45079.5
ingot_rtmr_trunk,excepted_endpoints,23743
ingot_rtmr_trunk,exceptions,27
ingot_rtmr_trunk,hold_slack_ns,0.00646
ingot_rtmr_trunk,max_delays_ns,11.941
ingot_rtmr_trunk,period_ns,0.941176
ingot_rtmr_trunk,power_mw,121.01
ingot_rtmr_trunk,setup_slack_ns,0.134966
ingot_rtmr_trunk,synth_cells,70088
ingot_rtmr_trunk,timed_endpoints,66161
ingot_rtmr_trunk,wire_length_um,596214
