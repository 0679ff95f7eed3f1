../../rtl/sine_table_pkg.sv
../../rtl/sincos.sv
../../model/sincos_model_pkg.sv
sincos_tb.sv
