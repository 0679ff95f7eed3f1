-F common.f
../../rtl/axil_regs.sv
tb_axil_regs.sv
