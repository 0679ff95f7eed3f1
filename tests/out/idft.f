rtl/pucch_pkg.sv
rtl/sine_table_pkg.sv
rtl/idft_plan_pkg.sv
model/sincos_model_pkg.sv
model/out_model_pkg.sv
rtl/comb_multiplier.sv
rtl/sincos.sv
rtl/idft_butterfly.sv
rtl/idft_pass.sv
rtl/idft.sv
tests/out/sram_256x32.sv
tests/out/idft_tb.sv
