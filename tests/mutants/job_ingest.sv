module job_ingest
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   s_re_tvalid,
  output logic                   s_re_tready,
  input  logic [63:0]            s_re_tdata,
  input  logic [20:0]            s_re_tuser,
  input  logic                   s_re_tlast,
  input  logic                   parity_invert,
  output logic                   ring_wr_valid,
  input  logic                   ring_wr_ready,
  output logic [RING_ADDR_W-1:0] ring_wr_addr,
  output logic [RING_WORD_W-1:0] ring_wr_data,
  output logic [31:0]            drop_count,
  input  logic                   drop_clear,
  input  logic                   queue_valid,
  output logic                   queue_ready,
  input  desc_t                  queue_desc,
  input  logic                   queue_error,
  input  logic                   queue_more,
  input  logic [23:0]            diag_load,
  output logic [5:0]             dmrs_rd_idx,
  input  logic [13:0]            dmrs_rd_mask,
  input  logic [1:0]             ring_parity_error,
  output logic                   dmrs_job_valid,
  input  logic                   dmrs_job_ready,
  output logic [SLOT_W-1:0]      dmrs_job_slot,
  output desc_t                  dmrs_job_desc,
  output logic                   est_cmd_valid,
  input  logic                   est_cmd_ready,
  output hop_cmd_t               est_cmd,
  input  logic                   est_done,
  output logic                   mtx_cmd_valid,
  input  logic                   mtx_cmd_ready,
  output hop_cmd_t               mtx_cmd,
  input  logic                   mtx_done,
  input  logic [15:0]            mtx_sinr,
  input  logic                   mtx_pivot_clamped,
  output logic                   comb_cmd_valid,
  input  logic                   comb_cmd_ready,
  output hop_cmd_t               comb_cmd,
  input  logic                   comb_done,
  input  logic                   sym_job_done,
  input  logic [TAG_W-1:0]       sym_job_tag,
  output logic                   report_valid,
  input  logic                   report_ready,
  output report_t                report,
  output logic                   core_busy,
  output logic [31:0]            job_count,
  input  logic                   job_count_clear
);

  // the core reset tree of the chip, which releases ingest two cycles ahead of job control
  logic [7:0] core_rst_n;

  reset_tree #(.OUTPUTS(8)) u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n    (core_rst_n)
  );

  logic                   lookup_valid;
  logic [TAG_W-1:0]       lookup_tag;
  logic                   lookup_done;
  logic                   lookup_hit;
  logic [SLOT_W-1:0]      lookup_slot;
  desc_t                  lookup_desc;
  logic [RING_ADDR_W-1:0] lookup_base;
  logic                   reserve_valid;
  logic [SLOT_W-1:0]      reserve_slot;
  logic                   reserve_done;
  logic                   ingest_hop_done;
  logic [SLOT_W-1:0]      ingest_hop_slot;
  logic                   ingest_hop_index;
  logic                   ingest_symbol_done;
  logic [2:0]             ingest_symbol_offset;
  logic                   ingest_res_done;
  logic [SLOT_W-1:0]      ingest_res_slot;
  logic                   ingest_tlast_early;
  logic                   ingest_tlast_late;
  logic                   ingest_tuser_mismatch;

  re_ingest u_re_ingest (
    .clk                (clk),
    .rst_n              (core_rst_n[1]),
    .hop_done           (ingest_hop_done),
    .hop_slot           (ingest_hop_slot),
    .hop_index          (ingest_hop_index),
    .symbol_done        (ingest_symbol_done),
    .symbol_offset      (ingest_symbol_offset),
    .res_done           (ingest_res_done),
    .res_slot           (ingest_res_slot),
    .res_tlast_early    (ingest_tlast_early),
    .res_tlast_late     (ingest_tlast_late),
    .res_tuser_mismatch (ingest_tuser_mismatch),
    .*
  );

  job_ctrl u_job_ctrl (
    .clk   (clk),
    .rst_n (core_rst_n[2]),
    .*
  );

endmodule
