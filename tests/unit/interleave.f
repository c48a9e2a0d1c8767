rtl/ingot_pkg.sv
rtl/ingot_sram_256x128.sv
rtl/ingot_corner_turn.sv
rtl/ingot_rs_encoder.sv
rtl/ingot_interleaver.sv
rtl/ingot_deinterleaver.sv
models/fakeram_256x128.sv
tests/unit/interleave_tb.sv
