# Layout settings of release 2.0

# Floorplan
# The floorplan step sized this outline from the derivative's synthesized netlist (12,629 um2 of cells and
# 11,704 um2 of macros, 52.07% of the core), and it is fixed from here on.
set die_outline_width 266.112
set die_outline_height 177.390

# Placement
# Setup is repaired before the tree, so that placed timing is judged on the logic and not on unbuffered nets.
set place_repair_setup 1

# Clock tree
# Release 1.2's trunk rule, a 32 nm wire with one free track each side on M6 and M7, taken at the tree stage
set trunk_rule {-spacing {M6:M7 0.096}}
