../../rtl/pucch_pkg.sv
../../model/mtx_model_pkg.sv
./mtx_stimulus_pkg.sv
./clock_gate.sv
./sram_64x256.sv
../../rtl/mtx_mul.sv
../../rtl/mtx_cmul.sv
../../rtl/rsqrt.sv
../../rtl/mtx_scale.sv
../../rtl/mtx_lane.sv
../../rtl/mtx_solve.sv
../../rtl/mtx_engine.sv
./mtx_engine_tb.sv
