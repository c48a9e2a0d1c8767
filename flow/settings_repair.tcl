# Layout settings of release 1.3

# Floorplan
# Release 1.x's outline stays, so that release 1.3 is a drop-in.
set outline_fixed_from 1.0

# Pins
# Every pin takes its place from release 1.2's abstract.
set pins_from_lef views/release_1.2/ingot_rtmr.lef

# Clock tree
# Release 1.2's trunk rule, a 32 nm wire with one free track each side on M6 and M7, taken at the tree stage
set trunk_rule {-spacing {M6:M7 0.096}}

# Placement
# The repaired netlist fills 53.8% of release 1.x's core where release 1.1's filled 51.9%, because the TX FIFO
# grows from 48 to 64 words. At release 1.0's density of 0.62 global routing left one horizontal edge over by a
# track at (97.5, 82.7) um, so the cells are spread to 0.60.
set place_density 0.60
