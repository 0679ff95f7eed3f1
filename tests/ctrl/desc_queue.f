../../rtl/pucch_pkg.sv
../../rtl/desc_queue.sv
tb_desc_queue.sv
