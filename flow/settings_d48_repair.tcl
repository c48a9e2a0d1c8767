# Layout settings of release 2.2

# Release 2.1's outline, pins, grid, trunk, gates and power recovery
source $flow_dir/settings_d48_power.tcl

# Clock tree
# The TX FIFO has 64 entries where release 2.1 had 48, so each entry's flops spread over a taller FIFO. With four
# bands the host branch, which holds the TX FIFO, reached 351.7 ps at SS (run d48_repair_01), over the 350 ps limit,
# so each entry's gate is split into six bands.
set tx_entry_bands 6
