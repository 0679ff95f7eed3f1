module streams_tb;
  import pucch_pkg::*;
  import out_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // despread into sym_out
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_last;
  block_info_t in_info;
  logic        desp_valid;
  logic        desp_ready;
  logic [31:0] desp_data;
  logic        desp_last;
  logic [7:0]  desp_tag;
  logic        m_sym_tvalid;
  logic        m_sym_tready = 1'b0;
  logic [31:0] m_sym_tdata;
  logic [7:0]  m_sym_tuser;
  logic        m_sym_tlast;
  logic        job_done;
  logic [7:0]  job_tag;

  despread u_despread (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_info   (in_info),
    .out_valid (desp_valid),
    .out_ready (desp_ready),
    .out_data  (desp_data),
    .out_last  (desp_last),
    .out_tag   (desp_tag)
  );

  sym_out u_sym_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (desp_valid),
    .in_ready     (desp_ready),
    .in_data      (desp_data),
    .in_last      (desp_last),
    .in_tag       (desp_tag),
    .m_sym_tvalid (m_sym_tvalid),
    .m_sym_tready (m_sym_tready),
    .m_sym_tdata  (m_sym_tdata),
    .m_sym_tuser  (m_sym_tuser),
    .m_sym_tlast  (m_sym_tlast),
    .job_done     (job_done),
    .job_tag      (job_tag)
  );

  // reports
  logic    report_valid = 1'b0;
  logic    report_ready;
  report_t report;
  logic        m_rpt_tvalid;
  logic        m_rpt_tready = 1'b0;
  logic [31:0] m_rpt_tdata;
  logic        m_rpt_tuser;
  logic        m_rpt_tlast;

  rpt_out u_rpt_out (.*);

  int ready_percent = 50;
  int report_ready_percent = 50;

  always @(posedge clk) begin
    m_sym_tready <= $urandom_range(0, 99) < ready_percent;
    m_rpt_tready <= $urandom_range(0, 99) < report_ready_percent;
  end

  logic [40:0] expected_symbols [$];
  logic [7:0]  expected_jobs [$];
  logic [33:0] expected_beats [$];
  int passed = 0;
  int failed = 0;
  int reset_checked = 0;

  // a beat that is not taken stays on the pins unchanged
  logic        sym_stalled = 1'b0;
  logic [40:0] sym_held;
  logic        rpt_stalled = 1'b0;
  logic [33:0] rpt_held;

  always @(posedge clk) begin
    if (rst_n && sym_stalled && (m_sym_tvalid !== 1'b1 || {m_sym_tlast, m_sym_tuser, m_sym_tdata} !== sym_held)) begin
      failed++;
      if (failed < 10) $display("m_sym_ changed while stalled");
    end
    if (rst_n && rpt_stalled && (m_rpt_tvalid !== 1'b1 || {m_rpt_tlast, m_rpt_tuser, m_rpt_tdata} !== rpt_held)) begin
      failed++;
      if (failed < 10) $display("m_rpt_ changed while stalled");
    end
    sym_stalled <= rst_n && m_sym_tvalid && !m_sym_tready;
    sym_held <= {m_sym_tlast, m_sym_tuser, m_sym_tdata};
    rpt_stalled <= rst_n && m_rpt_tvalid && !m_rpt_tready;
    rpt_held <= {m_rpt_tlast, m_rpt_tuser, m_rpt_tdata};
  end

  // output checks
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_checked > 0 && (m_sym_tvalid !== 1'b0 || m_rpt_tvalid !== 1'b0)) failed++;
      reset_checked++;
    end
    if (rst_n && m_sym_tvalid && m_sym_tready) begin
      logic [40:0] want;
      want = expected_symbols.pop_front();
      if ({m_sym_tlast, m_sym_tuser, m_sym_tdata} !== want) begin
        failed++;
        if (failed < 10) $display("symbol mismatch: got %h want %h", {m_sym_tlast, m_sym_tuser, m_sym_tdata}, want);
      end else begin
        passed++;
      end
      if (m_sym_tlast) expected_jobs.push_back(m_sym_tuser);
    end
    if (rst_n && job_done) begin
      if (expected_jobs.size() == 0 || job_tag !== expected_jobs.pop_front()) begin
        failed++;
        $display("job_done without a matching last point");
      end
    end
    if (rst_n && m_rpt_tvalid && m_rpt_tready) begin
      logic [33:0] want;
      want = expected_beats.pop_front();
      if ({m_rpt_tlast, m_rpt_tuser, m_rpt_tdata} !== want) begin
        failed++;
        if (failed < 10) $display("report mismatch: got %h want %h", {m_rpt_tlast, m_rpt_tuser, m_rpt_tdata}, want);
      end else begin
        passed++;
      end
    end
  end

  // blocks of both formats, every cover length and index
  task automatic send_block(input int prb_count, input logic format4, input logic occ_len4, input logic [1:0] occ_idx,
      input logic [7:0] tag, input logic last_block);
    logic [31:0] y [192];
    logic [31:0] d [192];
    int m;
    int count;
    m = 12 * prb_count;
    for (int k = 0; k < 192; k++) y[k] = '0;
    for (int k = 0; k < m; k++) y[k] = $urandom();
    if (format4) begin
      despread_block(occ_len4, occ_idx, y, d, count);
      for (int i = 0; i < count; i++) expected_symbols.push_back({last_block && i == count - 1, tag, d[i]});
    end else begin
      for (int k = 0; k < m; k++) expected_symbols.push_back({last_block && k == m - 1, tag, y[k]});
    end
    for (int k = 0; k < m; k++) begin
      in_valid <= $urandom_range(0, 3) != 0;
      in_data <= y[k];
      in_first <= k == 0;
      in_last <= k == m - 1;
      in_info.tag <= tag;
      in_info.prb_count <= 5'(prb_count);
      in_info.format4 <= format4;
      in_info.occ_len4 <= occ_len4;
      in_info.occ_idx <= occ_idx;
      in_info.last_block <= last_block;
      @(negedge clk);
      while (!(in_valid && in_ready)) begin
        @(posedge clk);
        in_valid <= 1'b1;
        @(negedge clk);
      end
      @(posedge clk);
      in_valid <= 1'b0;
    end
  endtask

  task automatic send_report(input report_t value);
    expected_beats.push_back({2'b01, 17'd0, value.parity_error, value.pivot_clamped, value.tuser_mismatch,
                              value.tlast_late, value.tlast_early, value.missing_data, value.desc_error, value.tag});
    expected_beats.push_back({2'b10, value.sinr1, value.sinr0});
    report <= value;
    report_valid <= 1'b1;
    @(negedge clk);
    while (!report_ready) @(negedge clk);
    @(posedge clk);
    report_valid <= 1'b0;
  endtask

  initial begin
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        int tag;
        tag = 0;
        for (int round = 0; round < 3; round++) begin
          ready_percent = round == 0 ? 100 : 40;
          for (int length = 0; length < 2; length++) begin
            for (int index = 0; index < (length ? 4 : 2); index++) begin
              send_block(1, 1'b1, 1'(length), 2'(index), 8'(tag), 1'b0);
              send_block(1, 1'b1, 1'(length), 2'(index), 8'(tag), 1'b1);
              tag++;
            end
          end
          send_block(4, 1'b0, 1'b0, 2'd0, 8'(tag), 1'b0);
          send_block(4, 1'b0, 1'b0, 2'd0, 8'(tag), 1'b1);
          tag++;
        end
      end
      begin
        for (int r = 0; r < 60; r++) begin
          report_t value;
          value = report_t'({$urandom(), $urandom()});
          send_report(value);
          repeat ($urandom_range(0, 3)) @(posedge clk);
        end
      end
    join
    ready_percent = 100;
    report_ready_percent = 100;
    while (expected_symbols.size() != 0 || expected_beats.size() != 0) @(posedge clk);
    repeat (4) @(posedge clk);
    if (expected_jobs.size() != 0) begin
      failed++;
      $display("%0d jobs without job_done", expected_jobs.size());
    end
    $display("despread, sym_out, rpt_out: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("output streams differ from the model");
    $finish;
  end

  initial begin
    #400000;
    $error("stream test timed out");
    $finish;
  end

endmodule
