# Layout settings of release 2.2

# Release 2.1's outline, pins, grid, trunk, gates and power recovery
source $flow_dir/settings_d48_power.tcl

# Clock tree
# The TX FIFO has 64 entries where release 2.1 had 48, and the host branch, which holds it, reached 351.7 ps at SS
# with release 2.1's trunk budget of 110 ps (run d48_repair_01). The far pair of regional gates stands east of its
# regions, so the regional trees cover the rest of the way with buffers, which are faster than the trunk's unbuffered
# wire. With the far pair pulled in to 90 ps of trunk, the latest host leaf at the tree stage came 19 ps earlier
# than at 110 or 100 ps (trials cts_05a to cts_05c), and the near pair at 100 ps stays within the 15 ps spread.
# Six bands for each TX FIFO entry gained nothing there and left an M2 edge over at global route.
set trunk_arrival_budget 90.0

# Routing
# Two M6 edges were over by a track at the top west corner of the decoder's delay regfile (77.5 to 78.7, 11.4) um,
# where its write data nets reach the pins on its west edge and the M6 straps leave 3 tracks, as in release 1.3. M6
# keeps 15% of its capacity back instead of 20%, as there.
set route_layer_adjustment {M2 0.40 M3 0.30 M4-M5 0.20 M6 0.15 M7 0.20}
