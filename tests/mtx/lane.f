tests/mtx/clock_gate.sv
rtl/mtx_mul.sv
rtl/mtx_cmul.sv
rtl/pucch_pkg.sv
rtl/mtx_lane.sv
tests/mtx/mtx_lane_tb.sv
