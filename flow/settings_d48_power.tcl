# Layout settings of release 2.1

# Release 2.0's outline, pins, grid and trunk
source $flow_dir/settings_d48.tcl

# Floorplan
# The outline stays release 2.0's, so that release 2.1 is a drop-in. The gated RTL has fewer cells, so its netlist
# fills about 50% of that core where release 2.0's filled 52%.
set outline_fixed_from 2.0

# Pins
# Every pin takes its place from release 2.0's abstract.
set pins_from_lef views/release_2.0/ingot_rtmr_d48.lef

# Placement
# On release 2.0's pins the gated netlist left 7 horizontal edges one or two tracks over at global route, all in a
# strip 8 um deep under the deinterleave bank (x 97 to 111 um), at release 2.0's placement density (trial
# power_03). The gated netlist fills 50% of the core where release 2.0's filled 52%, so a lower density has room:
# 0.58 and 0.60 both routed with no overflow, and 0.58 gave the earlier latest leaf on global routes (342 against
# 352 ps), where 0.56 spread the deinterleave region and its leaves reached 393 ps (trials power_04 and power_05).
set place_density 0.58

# Clock tree
# Clock gates below the regional gates and on the pclk and ring_clk trees: one per corner turn sub-block and one per
# gated bank of the ring node, the decoder and the RX adapter. Each stands at the centroid of its registers, gets its
# own tree before the regional trees are built, and is taken to SLVT with the regional gates.
set fine_gate_patterns {*u_corner_turn.g_sub*.u_gate.* *u_ring_node.u_gate_* *u_decoder.*u_gate_*
                        *u_rx_adapter.u_gate_write_word.*}

# Power recovery on the global routes
# Logic cells off the clock networks and off the clock gates' enable paths take a smaller size while the setup slack
# at SS stays at this margin (ps) or more. It keeps 30 ps above the round after routing, because the SRAM enable path
# read 26 ps worse once extracted than on the global routes.
set recover_size_setup_margin 60.0

# Power recovery after routing
# Logic cells off the clock networks and off the clock gates' enable paths go to a slower threshold while the setup
# slack at SS stays at this margin (ps) or more.
set recover_setup_margin 30.0
# The last round takes only cells with this much slack above the margin, so that few swaps need taking back.
set recover_setup_headroom 5.0
