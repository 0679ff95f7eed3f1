./clock_gate.sv
../../rtl/mtx_mul.sv
../../rtl/mtx_cmul.sv
../../rtl/pucch_pkg.sv
../../rtl/mtx_lane.sv
./mtx_lane_tb.sv
