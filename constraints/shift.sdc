# Scan shift constraints

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan_mode high because the three clock muxes must pass scan_clk to every register, and the clock gates
# must stay open through their test enables.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high because every scan flop must take its chain input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Hold the functional clocks low because the tester stops them while it shifts, and the muxes pass scan_clk.
set_case_analysis 0 [get_ports {core_clk pclk ring_clk}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Widen the SRAM macros to 10% because their Liberty has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 5000 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 5000 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# Functional ports while shifting
# Time the functional data ports against scan_clk with the scan budget. They carry nothing while shifting, but the
# registers behind them are on scan_clk and must not be left unconstrained.
set data_in [get_ports {fiber_rx_data[*] fiber_rx_valid pipe_rx_data[*] pipe_rx_valid pipe_rx_start_block
  pipe_rx_sync_header[*] ring_in_data[*] ring_in_valid ring_node_id[*]}]
set data_out [get_ports {fiber_tx_data[*] fiber_tx_valid pipe_tx_data[*] pipe_tx_valid pipe_tx_start_block
  pipe_tx_sync_header[*] pipe_tx_elec_idle ring_out_data[*] ring_out_valid}]
set_input_delay {*}$outside -max 5000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 5000 $data_out
set_output_delay {*}$outside -min 0 $data_out

# Asynchronous inputs
# Bound the raw resets and RxElecIdle to one scan_clk period into their synchronizers, which scan_clk clocks while
# shifting. They have no clock relation, so the removal and hold checks at the first stage are not needed.
set async_in [get_ports {core_rst_n pclk_rst_n ring_rst_n pipe_rx_elec_idle}]
set_max_delay 10000 -ignore_clock_latency -from $async_in
set_false_path -hold -from $async_in
