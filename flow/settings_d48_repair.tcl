# Layout settings of release 2.2

# Release 2.1's outline, pins, grid, trunk, gates and power recovery
source $flow_dir/settings_d48_power.tcl
