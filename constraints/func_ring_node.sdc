# Ring node request and settings bounds

# Ring node crossings into core_clk
# Bound the snapshot request (toggle and clear), the bypass bit and PREAMBLE_LEN to 600 ps from their ring_clk
# registers, where the ring crossing in the functional constraints allows a whole ring_clk period. The core side
# reads the clear two cycles after it sees the toggle, and takes PREAMBLE_LEN only once two successive samples agree,
# so every bit launched at one ring_clk edge must reach its synchronizer within one core_clk period (941 ps) of the
# others. 600 ps leaves room for the core_clk skew between the synchronizers and their sampling window.
set ring_node_requests [get_cells {u_ring_node.request_toggle* u_ring_node.request_clear*}]
set ring_node_settings [get_cells {u_ring_node.control_bypass* u_ring_node.preamble_words*}]
set_max_delay 600 -ignore_clock_latency -from $ring_node_requests -to [get_clocks core_clk]
set_max_delay 600 -ignore_clock_latency -from $ring_node_settings -to [get_clocks core_clk]

# Ring reset into the core side of the ring node
# Bound ring_rst_n to one core_clk period on its way to the ring reset synchronizer, and that synchronizer's output
# to one core_clk period on its way to the ring node's core-side synchronizer, where the reset inputs and the ring
# crossing allow a ring_clk period each. The core-side synchronizer holds the core copies of bypass and
# PREAMBLE_LEN at their reset values, and its assertion must arrive before a core reset released 6 ns after
# ring_rst_n falls has ended.
set ring_reset_pins [get_pins -of_objects [get_cells u_reset_sync_ring.*] -filter "direction==input"]
set ring_reset_core_pins [get_pins -of_objects [get_cells u_ring_node.u_reset_sync_ring_core.*] -filter "direction==input"]
set_max_delay 941 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_pins
set_max_delay 941 -ignore_clock_latency -from [get_cells u_reset_sync_ring.rst_n_out*] -to $ring_reset_core_pins
