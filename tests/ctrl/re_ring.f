-F common.f
../../rtl/re_ring.sv
tb_re_ring.sv
