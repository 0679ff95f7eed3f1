{
  "top": "pucch_rx",
  "files": [
    "rtl/pucch_pkg.sv",
    "rtl/sine_table_pkg.sv",
    "rtl/idft_plan_pkg.sv",
    "rtl/axil_regs.sv",
    "rtl/chan_est.sv",
    "rtl/clock_gate.sv",
    "rtl/comb_multiplier.sv",
    "rtl/combiner.sv",
    "rtl/desc_queue.sv",
    "rtl/despread.sv",
    "rtl/dmrs_gen.sv",
    "rtl/dmrs_gold.sv",
    "rtl/dmrs_params.sv",
    "rtl/dmrs_stream.sv",
    "rtl/est_derotate.sv",
    "rtl/idft.sv",
    "rtl/idft_butterfly.sv",
    "rtl/idft_pass.sv",
    "rtl/job_ctrl.sv",
    "rtl/mtx_cmul.sv",
    "rtl/mtx_engine.sv",
    "rtl/mtx_lane.sv",
    "rtl/mtx_mul.sv",
    "rtl/mtx_scale.sv",
    "rtl/mtx_solve.sv",
    "rtl/pucch_rx.sv",
    "rtl/re_ingest.sv",
    "rtl/re_ring.sv",
    "rtl/reset_tree.sv",
    "rtl/rpt_out.sv",
    "rtl/rsqrt.sv",
    "rtl/sincos.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/sym_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "aclk",
      "period_ns": 1.356336,
      "target_ns": 1.356336
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pucch_rx_tb",
    "files": [
      "model/sincos_model_pkg.sv",
      "model/dmrs_model_pkg.sv",
      "model/est_model_pkg.sv",
      "model/mtx_model_pkg.sv",
      "model/out_model_pkg.sv",
      "model/pucch_model_pkg.sv",
      "tb/case_file_pkg.sv",
      "tb/pucch_bench_pkg.sv",
      "tb/pucch_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/low_papr_12.txt",
      "tests/cases/low_papr_24.txt",
      "tests/cases/papr_job_12.txt",
      "tests/cases/papr_job_24.txt"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=prb4",
      "+test=prb16",
      "+test=dmrs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=short",
      "+test=malformed",
      "+test=resets",
      "+test=axil",
      "+test=edge",
      "+test=papr"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pucch_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
