rtl/ingot_pkg.sv
rtl/ingot_gf_inverse.sv
rtl/ingot_syndrome.sv
rtl/ingot_key_solver.sv
rtl/ingot_chien_forney.sv
rtl/ingot_rf_64x64.sv
rtl/ingot_rs_decoder.sv
models/fakeregfile_64x64.sv
tests/unit/decoder_tb.sv
