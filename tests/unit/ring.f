rtl/ingot_pkg.sv
rtl/ingot_sync.sv
rtl/ingot_reset_sync.sv
rtl/ingot_ring_node.sv
tests/unit/ring_tb.sv
