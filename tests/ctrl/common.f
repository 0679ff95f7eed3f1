../../rtl/pucch_pkg.sv
../../rtl/clock_gate.sv
../../rtl/reset_tree.sv
../../rtl/sram_2048x39.sv
../../rtl/sram_64x256.sv
../../rtl/sram_256x32.sv
../../rtl/fakeram7_64x256.sv
../../tb/models/fakeram7_2048x39.sv
../../tb/models/fakeram7_256x32.sv
