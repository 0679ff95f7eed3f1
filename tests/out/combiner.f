rtl/pucch_pkg.sv
rtl/sine_table_pkg.sv
model/sincos_model_pkg.sv
model/out_model_pkg.sv
rtl/comb_multiplier.sv
rtl/combiner.sv
tests/out/combiner_tb.sv
