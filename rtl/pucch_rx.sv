module pucch_rx
  import pucch_pkg::*;
#(
  parameter int MATRIX_LANES = 4
) (
  input  logic        clk_core,
  input  logic        aclk,
  input  logic        rst_core_n,
  input  logic        aresetn,

  // job descriptors
  input  logic        s_desc_valid,
  output logic        s_desc_ready,
  input  logic [63:0] s_desc_data,

  // resource elements
  input  logic        s_re_tvalid,
  output logic        s_re_tready,
  input  logic [63:0] s_re_tdata,
  input  logic [20:0] s_re_tuser,
  input  logic        s_re_tlast,

  // despread symbols
  output logic        m_sym_tvalid,
  input  logic        m_sym_tready,
  output logic [31:0] m_sym_tdata,
  output logic [7:0]  m_sym_tuser,
  output logic        m_sym_tlast,

  // reports
  output logic        m_rpt_tvalid,
  input  logic        m_rpt_tready,
  output logic [31:0] m_rpt_tdata,
  output logic        m_rpt_tuser,
  output logic        m_rpt_tlast,

  // configuration
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset trees
  logic [7:0] core_rst_n;
  logic [1:0] axil_rst_n;

  reset_tree #(.OUTPUTS(8)) u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .rst_n    (core_rst_n)
  );

  reset_tree #(.OUTPUTS(2)) u_axil_reset (
    .clk      (aclk),
    .rst_n_in (aresetn),
    .rst_n    (axil_rst_n)
  );

  // configuration and tables
  logic        core_busy;
  logic        core_in_reset;
  logic [31:0] drop_count;
  logic [31:0] parity_count;
  logic [31:0] job_count;
  logic [2:0]  count_clear;
  logic [23:0] diag_load;
  logic        parity_invert;
  logic [6:0]  phase_rd_sel;
  logic [23:0] phase_rd_data;
  logic [5:0]  dmrs_rd_idx;
  logic [13:0] dmrs_rd_mask;

  assign core_in_reset = ~core_rst_n[0];

  axil_regs u_axil_regs (
    .aclk           (aclk),
    .rst_n          (axil_rst_n[0]),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .core_busy      (core_busy),
    .core_in_reset  (core_in_reset),
    .drop_count     (drop_count),
    .parity_count   (parity_count),
    .job_count      (job_count),
    .count_clear    (count_clear),
    .diag_load      (diag_load),
    .parity_invert  (parity_invert),
    .phase_rd_sel   (phase_rd_sel),
    .phase_rd_data  (phase_rd_data),
    .dmrs_rd_idx    (dmrs_rd_idx),
    .dmrs_rd_mask   (dmrs_rd_mask)
  );

  // descriptor queue
  logic  queue_valid;
  logic  queue_ready;
  desc_t queue_desc;
  logic  queue_error;
  logic  queue_more;

  desc_queue u_desc_queue (
    .clk          (clk_core),
    .rst_n        (core_rst_n[1]),
    .s_desc_valid (s_desc_valid),
    .s_desc_ready (s_desc_ready),
    .s_desc_data  (s_desc_data),
    .queue_valid  (queue_valid),
    .queue_ready  (queue_ready),
    .queue_desc   (queue_desc),
    .queue_error  (queue_error),
    .queue_more   (queue_more)
  );

  // ingest and its job lookup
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
  logic                   ring_wr_valid;
  logic                   ring_wr_ready;
  logic [RING_ADDR_W-1:0] ring_wr_addr;
  logic [RING_WORD_W-1:0] ring_wr_data;

  re_ingest u_re_ingest (
    .clk               (clk_core),
    .rst_n             (core_rst_n[1]),
    .s_re_tvalid       (s_re_tvalid),
    .s_re_tready       (s_re_tready),
    .s_re_tdata        (s_re_tdata),
    .s_re_tuser        (s_re_tuser),
    .s_re_tlast        (s_re_tlast),
    .parity_invert     (parity_invert),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_done       (lookup_done),
    .lookup_hit        (lookup_hit),
    .lookup_slot       (lookup_slot),
    .lookup_desc       (lookup_desc),
    .lookup_base       (lookup_base),
    .reserve_valid     (reserve_valid),
    .reserve_slot      (reserve_slot),
    .reserve_done      (reserve_done),
    .hop_done          (ingest_hop_done),
    .hop_slot          (ingest_hop_slot),
    .hop_index         (ingest_hop_index),
    .symbol_done       (ingest_symbol_done),
    .symbol_offset     (ingest_symbol_offset),
    .res_done          (ingest_res_done),
    .res_slot          (ingest_res_slot),
    .res_tlast_early   (ingest_tlast_early),
    .res_tlast_late    (ingest_tlast_late),
    .res_tuser_mismatch(ingest_tuser_mismatch),
    .ring_wr_valid     (ring_wr_valid),
    .ring_wr_ready     (ring_wr_ready),
    .ring_wr_addr      (ring_wr_addr),
    .ring_wr_data      (ring_wr_data),
    .drop_count        (drop_count),
    .drop_clear        (count_clear[0])
  );

  // job control
  logic              dmrs_job_valid;
  logic              dmrs_job_ready;
  logic [SLOT_W-1:0] dmrs_job_slot;
  desc_t             dmrs_job_desc;
  logic              est_cmd_valid;
  logic              est_cmd_ready;
  hop_cmd_t          est_cmd;
  logic              est_done;
  logic              mtx_cmd_valid;
  logic              mtx_cmd_ready;
  hop_cmd_t          mtx_cmd;
  logic              mtx_done;
  logic [15:0]       mtx_sinr;
  logic              mtx_pivot_clamped;
  logic              comb_cmd_valid;
  logic              comb_cmd_ready;
  hop_cmd_t          comb_cmd;
  logic              comb_done;
  logic              sym_job_done;
  logic [TAG_W-1:0]  sym_job_tag;
  logic              report_valid;
  logic              report_ready;
  report_t           report;
  logic [1:0]        ring_parity_error;

  job_ctrl u_job_ctrl (
    .clk                 (clk_core),
    .rst_n               (core_rst_n[2]),
    .queue_valid         (queue_valid),
    .queue_ready         (queue_ready),
    .queue_desc          (queue_desc),
    .queue_error         (queue_error),
    .queue_more          (queue_more),
    .diag_load           (diag_load),
    .dmrs_rd_idx         (dmrs_rd_idx),
    .dmrs_rd_mask        (dmrs_rd_mask),
    .lookup_valid        (lookup_valid),
    .lookup_tag          (lookup_tag),
    .lookup_done         (lookup_done),
    .lookup_hit          (lookup_hit),
    .lookup_slot         (lookup_slot),
    .lookup_desc         (lookup_desc),
    .lookup_base         (lookup_base),
    .reserve_valid       (reserve_valid),
    .reserve_slot        (reserve_slot),
    .reserve_done        (reserve_done),
    .ingest_hop_done     (ingest_hop_done),
    .ingest_hop_slot     (ingest_hop_slot),
    .ingest_hop_index    (ingest_hop_index),
    .ingest_symbol_done  (ingest_symbol_done),
    .ingest_symbol_offset(ingest_symbol_offset),
    .ingest_res_done     (ingest_res_done),
    .ingest_res_slot     (ingest_res_slot),
    .ingest_tlast_early  (ingest_tlast_early),
    .ingest_tlast_late   (ingest_tlast_late),
    .ingest_tuser_mismatch(ingest_tuser_mismatch),
    .ring_parity_error   (ring_parity_error),
    .dmrs_job_valid      (dmrs_job_valid),
    .dmrs_job_ready      (dmrs_job_ready),
    .dmrs_job_slot       (dmrs_job_slot),
    .dmrs_job_desc       (dmrs_job_desc),
    .est_cmd_valid       (est_cmd_valid),
    .est_cmd_ready       (est_cmd_ready),
    .est_cmd             (est_cmd),
    .est_done            (est_done),
    .mtx_cmd_valid       (mtx_cmd_valid),
    .mtx_cmd_ready       (mtx_cmd_ready),
    .mtx_cmd             (mtx_cmd),
    .mtx_done            (mtx_done),
    .mtx_sinr            (mtx_sinr),
    .mtx_pivot_clamped   (mtx_pivot_clamped),
    .comb_cmd_valid      (comb_cmd_valid),
    .comb_cmd_ready      (comb_cmd_ready),
    .comb_cmd            (comb_cmd),
    .comb_done           (comb_done),
    .sym_job_done        (sym_job_done),
    .sym_job_tag         (sym_job_tag),
    .report_valid        (report_valid),
    .report_ready        (report_ready),
    .report              (report),
    .core_busy           (core_busy),
    .job_count           (job_count),
    .job_count_clear     (count_clear[2])
  );

  // RE ring
  logic                   ring_rd0_req;
  logic [RING_ADDR_W-1:0] ring_rd0_addr;
  logic                   ring_rd0_grant;
  logic                   ring_rd0_valid;
  logic [VEC_W-1:0]       ring_rd0_data;
  logic                   ring_rd1_req;
  logic [RING_ADDR_W-1:0] ring_rd1_addr;
  logic                   ring_rd1_grant;
  logic                   ring_rd1_valid;
  logic [VEC_W-1:0]       ring_rd1_data;

  re_ring u_re_ring (
    .clk          (clk_core),
    .rst_n        (core_rst_n[3]),
    .scan_en      (scan_en),
    .wr_valid     (ring_wr_valid),
    .wr_ready     (ring_wr_ready),
    .wr_addr      (ring_wr_addr),
    .wr_data      (ring_wr_data),
    .rd0_req      (ring_rd0_req),
    .rd0_addr     (ring_rd0_addr),
    .rd0_grant    (ring_rd0_grant),
    .rd0_valid    (ring_rd0_valid),
    .rd0_data     (ring_rd0_data),
    .rd1_req      (ring_rd1_req),
    .rd1_addr     (ring_rd1_addr),
    .rd1_grant    (ring_rd1_grant),
    .rd1_valid    (ring_rd1_valid),
    .rd1_data     (ring_rd1_data),
    .parity_error (ring_parity_error),
    .parity_count (parity_count),
    .parity_clear (count_clear[1])
  );

  // DMRS sequences
  logic              seq_req_valid;
  logic              seq_req_ready;
  logic [SLOT_W-1:0] seq_req_slot;
  logic              seq_req_hop;
  logic [13:0]       seq_req_mask;
  logic              seq_valid;
  logic              seq_ready;
  logic [31:0]       seq_data;

  dmrs_gen u_dmrs_gen (
    .clk            (clk_core),
    .rst_n          (core_rst_n[4]),
    .job_valid      (dmrs_job_valid),
    .job_ready      (dmrs_job_ready),
    .job_slot       (dmrs_job_slot),
    .job_desc       (dmrs_job_desc),
    .phase_rd_sel   (phase_rd_sel),
    .phase_rd_data  (phase_rd_data),
    .seq_req_valid  (seq_req_valid),
    .seq_req_ready  (seq_req_ready),
    .seq_req_slot   (seq_req_slot),
    .seq_req_hop    (seq_req_hop),
    .seq_req_mask   (seq_req_mask),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_data       (seq_data)
  );

  // channel estimation
  logic             res_valid;
  logic             res_ready;
  logic [RES_W-1:0] res_data;
  logic             res_last;
  logic             h_rd_req;
  logic [5:0]       h_rd_addr;
  logic             h_rd_grant;
  logic             h_rd_valid;
  logic [VEC_W-1:0] h_rd_data;

  chan_est u_chan_est (
    .clk            (clk_core),
    .rst_n          (core_rst_n[4]),
    .scan_en        (scan_en),
    .cmd_valid      (est_cmd_valid),
    .cmd_ready      (est_cmd_ready),
    .cmd            (est_cmd),
    .done           (est_done),
    .ring_rd_req    (ring_rd0_req),
    .ring_rd_addr   (ring_rd0_addr),
    .ring_rd_grant  (ring_rd0_grant),
    .ring_rd_valid  (ring_rd0_valid),
    .ring_rd_data   (ring_rd0_data),
    .seq_req_valid  (seq_req_valid),
    .seq_req_ready  (seq_req_ready),
    .seq_req_slot   (seq_req_slot),
    .seq_req_hop    (seq_req_hop),
    .seq_req_mask   (seq_req_mask),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_data       (seq_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .h_rd_req       (h_rd_req),
    .h_rd_addr      (h_rd_addr),
    .h_rd_grant     (h_rd_grant),
    .h_rd_valid     (h_rd_valid),
    .h_rd_data      (h_rd_data)
  );

  // matrix engine
  logic             w_rd_req;
  logic [5:0]       w_rd_addr;
  logic             w_rd_grant;
  logic             w_rd_valid;
  logic [VEC_W-1:0] w_rd_data;
  logic [5:0]       w_rd_exponent;

  mtx_engine #(.LANES(MATRIX_LANES)) u_mtx_engine (
    .clk           (clk_core),
    .rst_n         (core_rst_n[5]),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .cmd_valid     (mtx_cmd_valid),
    .cmd_ready     (mtx_cmd_ready),
    .cmd           (mtx_cmd),
    .done          (mtx_done),
    .sinr          (mtx_sinr),
    .pivot_clamped (mtx_pivot_clamped),
    .h_rd_req      (h_rd_req),
    .h_rd_addr     (h_rd_addr),
    .h_rd_grant    (h_rd_grant),
    .h_rd_valid    (h_rd_valid),
    .h_rd_data     (h_rd_data),
    .w_rd_req      (w_rd_req),
    .w_rd_addr     (w_rd_addr),
    .w_rd_grant    (w_rd_grant),
    .w_rd_valid    (w_rd_valid),
    .w_rd_data     (w_rd_data),
    .w_rd_exponent (w_rd_exponent)
  );

  // combiner
  logic        comb_out_valid;
  logic        comb_out_ready;
  logic [31:0] comb_out_data;
  logic        comb_out_first;
  logic        comb_out_last;
  block_info_t comb_out_info;

  combiner u_combiner (
    .clk           (clk_core),
    .rst_n         (core_rst_n[6]),
    .cmd_valid     (comb_cmd_valid),
    .cmd_ready     (comb_cmd_ready),
    .cmd           (comb_cmd),
    .done          (comb_done),
    .ring_rd_req   (ring_rd1_req),
    .ring_rd_addr  (ring_rd1_addr),
    .ring_rd_grant (ring_rd1_grant),
    .ring_rd_valid (ring_rd1_valid),
    .ring_rd_data  (ring_rd1_data),
    .w_rd_req      (w_rd_req),
    .w_rd_addr     (w_rd_addr),
    .w_rd_grant    (w_rd_grant),
    .w_rd_valid    (w_rd_valid),
    .w_rd_data     (w_rd_data),
    .w_rd_exponent (w_rd_exponent),
    .out_valid     (comb_out_valid),
    .out_ready     (comb_out_ready),
    .out_data      (comb_out_data),
    .out_first     (comb_out_first),
    .out_last      (comb_out_last),
    .out_info      (comb_out_info)
  );

  // transform and despreading
  logic        idft_out_valid;
  logic        idft_out_ready;
  logic [31:0] idft_out_data;
  logic        idft_out_first;
  logic        idft_out_last;
  block_info_t idft_out_info;

  idft u_idft (
    .clk       (clk_core),
    .rst_n     (core_rst_n[6]),
    .scan_en   (scan_en),
    .in_valid  (comb_out_valid),
    .in_ready  (comb_out_ready),
    .in_data   (comb_out_data),
    .in_first  (comb_out_first),
    .in_last   (comb_out_last),
    .in_info   (comb_out_info),
    .out_valid (idft_out_valid),
    .out_ready (idft_out_ready),
    .out_data  (idft_out_data),
    .out_first (idft_out_first),
    .out_last  (idft_out_last),
    .out_info  (idft_out_info)
  );

  logic        desp_out_valid;
  logic        desp_out_ready;
  logic [31:0] desp_out_data;
  logic        desp_out_last;
  logic [7:0]  desp_out_tag;

  despread u_despread (
    .clk       (clk_core),
    .rst_n     (core_rst_n[7]),
    .in_valid  (idft_out_valid),
    .in_ready  (idft_out_ready),
    .in_data   (idft_out_data),
    .in_first  (idft_out_first),
    .in_last   (idft_out_last),
    .in_info   (idft_out_info),
    .out_valid (desp_out_valid),
    .out_ready (desp_out_ready),
    .out_data  (desp_out_data),
    .out_last  (desp_out_last),
    .out_tag   (desp_out_tag)
  );

  // output streams
  sym_out u_sym_out (
    .clk          (clk_core),
    .rst_n        (core_rst_n[7]),
    .in_valid     (desp_out_valid),
    .in_ready     (desp_out_ready),
    .in_data      (desp_out_data),
    .in_last      (desp_out_last),
    .in_tag       (desp_out_tag),
    .m_sym_tvalid (m_sym_tvalid),
    .m_sym_tready (m_sym_tready),
    .m_sym_tdata  (m_sym_tdata),
    .m_sym_tuser  (m_sym_tuser),
    .m_sym_tlast  (m_sym_tlast),
    .job_done     (sym_job_done),
    .job_tag      (sym_job_tag)
  );

  rpt_out u_rpt_out (
    .clk          (clk_core),
    .rst_n        (core_rst_n[7]),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report       (report),
    .m_rpt_tvalid (m_rpt_tvalid),
    .m_rpt_tready (m_rpt_tready),
    .m_rpt_tdata  (m_rpt_tdata),
    .m_rpt_tuser  (m_rpt_tuser),
    .m_rpt_tlast  (m_rpt_tlast)
  );

endmodule
