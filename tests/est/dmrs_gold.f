../../rtl/sine_table_pkg.sv
../../model/sincos_model_pkg.sv
../../model/dmrs_model_pkg.sv
../../rtl/dmrs_gold.sv
dmrs_gold_tb.sv
