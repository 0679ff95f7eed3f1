-F common.f
tb_wrappers.sv
sram_check.sv
