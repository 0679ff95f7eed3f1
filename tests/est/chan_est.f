../../rtl/pucch_pkg.sv
../../model/est_model_pkg.sv
../../rtl/fakeram7_64x256.sv
../../rtl/sram_64x256.sv
../../rtl/est_derotate.sv
../../rtl/chan_est.sv
clock_gate.sv
chan_est_tb.sv
