# Layout settings of release 1.3

# Floorplan
# Release 1.x's outline stays, so that release 1.3 is a drop-in.
set outline_fixed_from 1.0

# Pins
# Every pin takes its place from release 1.2's abstract.
set pins_from_lef views/release_1.2/ingot_rtmr.lef

# Placement
# The repaired netlist fills 53.8% of release 1.x's core where release 1.1's filled 51.9%, because the TX FIFO
# grows from 48 to 64 words. Release 1.0's density of 0.62 left one horizontal edge over by a track at global route,
# under the deinterleave banks at (97.5, 82.7) um, so the cells are spread to 0.60.
set place_density 0.60

# Clock tree
# Release 1.2's trunk rule, a 32 nm wire with one free track each side on M6 and M7, taken at the tree stage
set trunk_rule {-spacing {M6:M7 0.096}}
# The TX FIFO has 64 entries where release 1.1 had 48, so each entry's flops spread over a taller FIFO. With four
# bands the host branch, which holds the TX FIFO, reached 345.0 ps at SS here (run repair_01) and 351.7 ps in
# release 2.2, against the 350 ps limit, so each entry's gate is split into six bands.
set tx_entry_bands 6

# Routing
# At 0.60 two M6 edges were over by a track at the top west corner of the decoder's delay regfile (71.5, 11.0) um,
# where its write data nets come down from the north to the pins on its west edge and the M6 straps leave 7 tracks.
# M6 keeps 15% of its capacity back instead of 20%, which routed with no overflow (trial route_05).
set route_layer_adjustment {M2 0.40 M3 0.30 M4-M5 0.20 M6 0.15 M7 0.20}

