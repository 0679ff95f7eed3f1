rtl/pucch_pkg.sv
model/mtx_model_pkg.sv
tests/mtx/mtx_stimulus_pkg.sv
tests/mtx/clock_gate.sv
tests/mtx/sram_64x256.sv
rtl/mtx_mul.sv
rtl/mtx_cmul.sv
rtl/rsqrt.sv
rtl/mtx_scale.sv
rtl/mtx_lane.sv
rtl/mtx_solve.sv
rtl/mtx_engine.sv
tests/mtx/mtx_engine_tb.sv
