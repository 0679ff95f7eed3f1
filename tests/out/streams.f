rtl/pucch_pkg.sv
rtl/sine_table_pkg.sv
model/sincos_model_pkg.sv
model/out_model_pkg.sv
rtl/despread.sv
rtl/sym_out.sv
rtl/rpt_out.sv
tests/out/streams_tb.sv
