-F common.f
../../rtl/desc_queue.sv
../../rtl/re_ingest.sv
../../rtl/job_ctrl.sv
../../rtl/re_ring.sv
tb_job_ingest.sv
