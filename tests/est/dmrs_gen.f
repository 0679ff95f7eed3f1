../../rtl/pucch_pkg.sv
../../rtl/sine_table_pkg.sv
../../model/sincos_model_pkg.sv
../../model/dmrs_model_pkg.sv
../../rtl/dmrs_gold.sv
../../rtl/dmrs_params.sv
../../rtl/dmrs_stream.sv
../../rtl/dmrs_gen.sv
../../tb/case_file_pkg.sv
dmrs_gen_tb.sv
