# Layout settings of release 2.1

# Release 2.0's outline, pins, grid and trunk
source $flow_dir/settings_d48.tcl

# Clock tree
# Clock gates below the regional gates: one per corner turn sub-block and one per gated bank of the ring node and the
# decoder. Each stands at the centroid of its registers, gets its own tree before the regional trees are built, and
# is taken to SLVT with the regional gates.
set fine_gate_patterns {*u_corner_turn.g_sub*.u_gate.* *u_ring_node.u_gate_* *u_decoder.*u_gate_*}

# Power recovery after routing
# Logic cells off the clock networks and off the clock gates' enable paths go to a slower threshold while the setup
# slack at SS stays at this margin (ps) or more.
set recover_setup_margin 30.0
# The repair aims this much above the margin, because it takes all its work back when it ends a fraction under its
# own aim (29.6 ps against 30 ps in trial recover_01).
set recover_setup_headroom 5.0
