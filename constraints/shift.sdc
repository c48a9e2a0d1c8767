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
# Time the functional data ports against scan_clk, because the registers behind them are on scan_clk while
# shifting and must not be left unconstrained. The tester neither drives nor strobes them then, so the outputs
# take a minimum delay of half a scan period: they are held only against a change in the far half cycle, since
# the specification gives these ports no budget in this mode.
set data_in [get_ports {fiber_rx_data[*] fiber_rx_valid pipe_rx_data[*] pipe_rx_valid pipe_rx_start_block
  pipe_rx_sync_header[*] ring_in_data[*] ring_in_valid ring_node_id[*]}]
set data_out [get_ports {fiber_tx_data[*] fiber_tx_valid pipe_tx_data[*] pipe_tx_valid pipe_tx_start_block
  pipe_tx_sync_header[*] pipe_tx_elec_idle ring_out_data[*] ring_out_valid}]
set_input_delay {*}$outside -max 5000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 5000 $data_out
set_output_delay {*}$outside -min 5000 $data_out

# Scan flop data inputs
# Cut the D pins of every scan flop while shifting. With scan_en held at 1 the SDFH cell takes SI (its Liberty
# function selects SI whenever SE is 1), so nothing launched into D is captured in this mode. The shift
# simulation of every chain shows each chain shifting with scan_en at 1.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set scan_data_pins [list]
foreach flop $scan_flops {
  lappend scan_data_pins [get_pins "[get_full_name $flop]/D"]
}
set_false_path -to $scan_data_pins

# Synchronizer first stages
# Release the hold check into the first stage of every synchronizer. These flops are not scanned, they take a
# signal of another functional domain that only scan_clk relates here, and what they hold while shifting
# reaches no chain.
set_false_path -hold -to [get_pins {*u_sync*.meta*/D}]

# Reset synchronizers
# Release the removal check of the reset synchronizers that a synchronized reset of another domain clears. The
# tester holds every reset inactive while it shifts, so no reset edge reaches these pins.
set_false_path -hold -to [get_pins {*u_reset_sync*/RESETN}]

# Asynchronous inputs
# Bound the raw resets and RxElecIdle to one scan_clk period into their synchronizers, which scan_clk clocks while
# shifting. They have no clock relation, so the removal and hold checks at the first stage are not needed.
set async_in [get_ports {core_rst_n pclk_rst_n ring_rst_n pipe_rx_elec_idle}]
set_max_delay 10000 -ignore_clock_latency -from $async_in
set_false_path -hold -from $async_in
