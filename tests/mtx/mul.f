../../rtl/mtx_mul.sv
../../rtl/mtx_cmul.sv
./mtx_mul_tb.sv
