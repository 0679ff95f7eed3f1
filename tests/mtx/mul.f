rtl/mtx_mul.sv
rtl/mtx_cmul.sv
tests/mtx/mtx_mul_tb.sv
