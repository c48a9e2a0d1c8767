# Functional mode constraints

# Clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan_mode low because all three clock muxes must pass the functional clocks and the gates' test enables must be off.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low because the scan flops must take their functional data. A flow may set ::scan_en_free to leave it
# free, so that shift paths get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}
# Hold scan_clk low because the tester stops it in functional mode, and the muxes deselect it.
set_case_analysis 0 [get_ports scan_clk]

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

# Fiber interface on core_clk
set fiber_in [get_ports {fiber_rx_data[*] fiber_rx_valid}]
set fiber_out [get_ports {fiber_tx_data[*] fiber_tx_valid}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 $fiber_in
set_input_delay {*}$outside -min 0 $fiber_in
set_output_delay {*}$outside -max 420 $fiber_out
set_output_delay {*}$outside -min 0 $fiber_out

# PIPE interface on pclk
set pipe_in [get_ports {pipe_rx_data[*] pipe_rx_valid pipe_rx_start_block pipe_rx_sync_header[*]}]
set pipe_out [get_ports {pipe_tx_data[*] pipe_tx_valid pipe_tx_start_block pipe_tx_sync_header[*] pipe_tx_elec_idle}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 400 $pipe_in
set_input_delay {*}$outside -min 0 $pipe_in
set_output_delay {*}$outside -max 400 $pipe_out
set_output_delay {*}$outside -min 0 $pipe_out

# Ring interface on ring_clk
# ring_node_id is a strap that only the ring node reads, so it takes the ring budget like the ring inputs.
set ring_in [get_ports {ring_in_data[*] ring_in_valid ring_node_id[*]}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 5000 $ring_in
set_input_delay {*}$outside -min 0 $ring_in
set_output_delay {*}$outside -max 5000 $ring_out
set_output_delay {*}$outside -min 0 $ring_out

# Scan ports, idle in this mode
# Time the chain ports against ring_clk, the slowest clock. The chains are stitched by clock domain, so the ports of
# a core_clk or pclk chain meet registers of that clock, and their paths are timed as crossings from ring_clk. The
# ports carry nothing in this mode.
set scan_in [get_ports {scan_in[*] scan_en}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 5000 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 5000 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# Asynchronous inputs
# Bound each raw reset to one period of its clock on the way to its reset synchronizers. The release is
# re-timed there, so the removal check at the first stage is not needed.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports pclk_rst_n]
set_false_path -hold -from [get_ports pclk_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
# Bound RxElecIdle to one pclk period into its synchronizers. The PHY drives it with no clock relation.
set_max_delay 1000 -ignore_clock_latency -from [get_ports pipe_rx_elec_idle]
set_false_path -hold -from [get_ports pipe_rx_elec_idle]

# Crossings between core_clk and pclk
# Bound the FIFO pointers and words to one source period, so that the Gray bits of a pointer stay within one code
# step of each other at the synchronizer. Hold between the asynchronous clocks is meaningless.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Crossings between core_clk and ring_clk
# Bound the handshake toggles, the quasi-static settings and the counter snapshots to one source period. Hold between
# the asynchronous clocks is meaningless.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
