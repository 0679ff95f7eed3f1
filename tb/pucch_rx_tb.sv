`timescale 1ns / 1ps

module pucch_rx_tb;

  import pucch_pkg::*;
  import pucch_model_pkg::*;
  import pucch_bench_pkg::*;
  import case_file_pkg::*;

  // reset figures of the specification, section Resets
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int PORT_READY_EDGE = 2;
  localparam int MASTER_QUIET_EDGE = 4;
  localparam int PROBE_NONE = 0;
  localparam int PROBE_SHORT = 1;
  localparam int PROBE_JOB = 2;
  localparam logic [23:0] DIAG_LOAD_DEFAULT = 24'd0;

  localparam int WATCHDOG_CYCLES = 60000;

  logic        clk_core;
  logic        aclk;
  logic        rst_core_n;
  logic        aresetn;
  logic        s_desc_valid;
  logic        s_desc_ready;
  logic [63:0] s_desc_data;
  logic        s_re_tvalid;
  logic        s_re_tready;
  logic [63:0] s_re_tdata;
  logic [20:0] s_re_tuser;
  logic        s_re_tlast;
  logic        m_sym_tvalid;
  logic        m_sym_tready;
  logic [31:0] m_sym_tdata;
  logic [7:0]  m_sym_tuser;
  logic        m_sym_tlast;
  logic        m_rpt_tvalid;
  logic        m_rpt_tready;
  logic [31:0] m_rpt_tdata;
  logic        m_rpt_tuser;
  logic        m_rpt_tlast;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pucch_rx dut (
    .clk_core       (clk_core),
    .aclk           (aclk),
    .rst_core_n     (rst_core_n),
    .aresetn        (aresetn),
    .s_desc_valid   (s_desc_valid),
    .s_desc_ready   (s_desc_ready),
    .s_desc_data    (s_desc_data),
    .s_re_tvalid    (s_re_tvalid),
    .s_re_tready    (s_re_tready),
    .s_re_tdata     (s_re_tdata),
    .s_re_tuser     (s_re_tuser),
    .s_re_tlast     (s_re_tlast),
    .m_sym_tvalid   (m_sym_tvalid),
    .m_sym_tready   (m_sym_tready),
    .m_sym_tdata    (m_sym_tdata),
    .m_sym_tuser    (m_sym_tuser),
    .m_sym_tlast    (m_sym_tlast),
    .m_rpt_tvalid   (m_rpt_tvalid),
    .m_rpt_tready   (m_rpt_tready),
    .m_rpt_tdata    (m_rpt_tdata),
    .m_rpt_tuser    (m_rpt_tuser),
    .m_rpt_tlast    (m_rpt_tlast),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks from one process so that aclk stays phase aligned at half rate
  real period_ns;
  longint cycle;

  initial begin
    period_ns = 0.678168;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk_core);
      cycle++;
    end
  end

  // run state
  string test_name;
  int errors;
  int messages;
  int message_limit;
  bit judge;
  longint last_progress;
  longint cycle_limit;
  real figure_limit;

  logic [13:0] dmrs_table [44];
  logic [23:0] phase_table [90];
  logic [23:0] diag_load_now;

  bench_job desc_send [$];
  bench_job re_send [$];
  bench_job sym_expect [$];
  bench_job rpt_expect [$];
  bench_job all_jobs [$];
  int job_number;
  int next_tag;

  bit desc_pause;
  bit desc_holding;
  int desc_max_outstanding;
  bit re_pause;
  bit re_active;
  longint re_stall_cycles;
  longint re_beats;
  bench_job re_job;
  int re_beat;
  int sym_stall_percent;
  int rpt_stall_percent;
  bit rpt_hold_second;
  bit rpt_second_held;

  int core_low_edges;
  int core_high_edges;
  int axil_low_edges;
  int axil_high_edges;
  bit core_first_desc;
  bit core_first_re;
  bit axil_first_write;
  bit axil_first_read;
  bit status_probe;
  int reports_since_clear;
  int drops_since_clear;
  int parity_reads_expected;

  int unsigned timing_state;

  // Reset edges are counted as the specification's port table counts them: edge 1 is the first rising edge that
  // samples the pin low, and after the reset the first that samples it high.
  initial begin : core_reset_edges
    core_low_edges = 0;
    core_high_edges = 0;
    forever begin
      @(posedge clk_core);
      if (rst_core_n !== 1'b1) begin
        core_low_edges++;
        core_high_edges = 0;
      end else if (core_low_edges > 0 || core_high_edges > 0) begin
        core_low_edges = 0;
        if (core_high_edges < 1000) core_high_edges++;
      end
      if (core_low_edges == MASTER_QUIET_EDGE) begin
        flush_expectations();
        judge = 1;
      end
    end
  end

  initial begin : axil_reset_edges
    axil_low_edges = 0;
    axil_high_edges = 0;
    forever begin
      @(posedge aclk);
      if (aresetn !== 1'b1) begin
        axil_low_edges++;
        axil_high_edges = 0;
      end else if (axil_low_edges > 0 || axil_high_edges > 0) begin
        axil_low_edges = 0;
        if (axil_high_edges < 1000) axil_high_edges++;
      end
    end
  end

  // handshake outputs low from edge 1 of the reset until edge 2 after it
  function automatic bit core_ports_quiet();
    return core_low_edges > 0 || (core_high_edges > 0 && core_high_edges < PORT_READY_EDGE);
  endfunction

  function automatic bit axil_ports_quiet();
    return axil_low_edges > 0 || (axil_high_edges > 0 && axil_high_edges < PORT_READY_EDGE);
  endfunction

  // master outputs low from edge 4 of the reset until the leaf resets have released the output units
  function automatic bit core_outputs_quiet();
    return core_low_edges >= MASTER_QUIET_EDGE || (core_high_edges > 0 && core_high_edges < MASTER_QUIET_EDGE);
  endfunction

  function automatic int unsigned timing_random();
    timing_state ^= timing_state << 13;
    timing_state ^= timing_state >> 17;
    timing_state ^= timing_state << 5;
    return timing_state;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (messages < message_limit) $display("ERROR cycle %0d test=%s: %s", cycle, test_name, text);
    messages++;
  endfunction

  function automatic void note(input string text);
    $display("NOTE cycle %0d test=%s: %s", cycle, test_name, text);
  endfunction

  function automatic string job_name(input bench_job job);
    return $sformatf("job=%0d tag=0x%02h (P=%0d N=%0d start=%0d hopping=%0d add_dmrs=%0d format4=%0d occ_len4=%0d occ_idx=%0d hop_mode=%0d)",
                     job.number, job.desc.tag, prb_count_of(job.desc), job.desc.symbol_count, job.desc.start_symbol,
                     job.desc.hopping, job.desc.add_dmrs, job.desc.format4, job.desc.occ_len4, job.desc.occ_idx,
                     job.desc.hop_mode);
  endfunction

  // descriptor source
  task automatic desc_handshake(input bench_job job);
    job.desc_done = 1;
    job.desc_cycle = cycle + 1;
    last_progress = cycle;
    job.expect_results(dmrs_table, phase_table, diag_load_now);
    rpt_expect.push_back(job);
    if (job.has_symbols) sym_expect.push_back(job);
  endtask

  initial begin : desc_source
    bench_job job;
    desc_holding = 0;
    s_desc_valid = 1'b0;
    s_desc_data = '0;
    forever begin
      @(negedge clk_core);
      if (!desc_holding && desc_send.size() > 0 && !desc_pause && rpt_expect.size() < desc_max_outstanding) begin
        job = desc_send.pop_front();
        desc_holding = 1;
      end
      if (desc_holding) begin
        s_desc_valid = 1'b1;
        s_desc_data = 64'(job.desc);
        if (s_desc_ready === 1'b1) begin
          desc_handshake(job);
          desc_holding = 0;
        end
      end else begin
        s_desc_valid = 1'b0;
      end
    end
  end

  // RE source
  initial begin : re_source
    bench_job job;
    int beat;
    int total;
    bit offered;
    bit skip;
    re_active = 0;
    offered = 0;
    s_re_tvalid = 1'b0;
    s_re_tdata = '0;
    s_re_tuser = '0;
    s_re_tlast = 1'b0;
    forever begin
      @(negedge clk_core);
      if (!re_active && re_send.size() > 0 && !re_pause) begin
        if (!re_send[0].send_desc || (re_send[0].desc_done && cycle >= re_send[0].desc_cycle)) begin
          job = re_send.pop_front();
          re_job = job;
          re_active = 1;
          beat = 0;
          re_beat = 0;
          total = job.beat_count();
          offered = 0;
        end
      end
      skip = 0;
      if (re_active && !offered)
        if (job.gap_percent > 0) skip = int'(timing_random() % 100) < job.gap_percent;
      if (skip) begin
        s_re_tvalid = 1'b0;
      end else if (re_active) begin
        s_re_tvalid = 1'b1;
        s_re_tdata = job.tdata_of(beat);
        s_re_tuser = job.tuser_of(beat);
        s_re_tlast = (beat == total - 1);
        offered = 1;
        if (s_re_tready !== 1'b1) begin
          if (job.first_stall_beat < 0) job.first_stall_beat = beat;
          job.stall_cycles++;
          re_stall_cycles++;
        end
        if (s_re_tready === 1'b1) begin
          re_beats++;
          last_progress = cycle;
          if (!job.send_desc || job.lost) drops_since_clear++;
          beat++;
          re_beat = beat;
          offered = 0;
          if (beat == total) begin
            re_active = 0;
            job.re_done = 1;
            job.re_done_cycle = cycle + 1;
          end
        end
      end else begin
        s_re_tvalid = 1'b0;
      end
    end
  end

  // symbol sink
  task automatic check_symbol();
    bench_job job;
    int index;
    logic [31:0] expected;
    bit last_expected;
    if (sym_expect.size() == 0) begin
      fail($sformatf("symbol with no job expecting one: tuser=0x%02h tdata=0x%08h tlast=%0d", m_sym_tuser, m_sym_tdata,
                     m_sym_tlast));
      return;
    end
    job = sym_expect[0];
    index = job.points_seen;
    expected = job.points[index];
    job.received[index] = m_sym_tdata;
    if (m_sym_tuser !== job.desc.tag)
      fail($sformatf("%s field=m_sym_tuser point=%0d got=0x%02h expected=0x%02h", job_name(job), index, m_sym_tuser,
                     job.desc.tag));
    if (m_sym_tdata !== expected) begin
      if (job.point_errors < 3)
        fail($sformatf("%s field=point point=%0d of %0d (block %0d, index %0d) got I=%0d Q=%0d expected I=%0d Q=%0d",
                       job_name(job), index, job.point_count, index / block_points(job), index % block_points(job),
                       $signed(m_sym_tdata[15:0]), $signed(m_sym_tdata[31:16]), $signed(expected[15:0]),
                       $signed(expected[31:16])));
      else
        errors++;
      job.point_errors++;
    end
    last_expected = (index == job.point_count - 1);
    if (m_sym_tlast !== last_expected)
      fail($sformatf("%s field=m_sym_tlast point=%0d of %0d got=%0d", job_name(job), index, job.point_count,
                     m_sym_tlast));
    job.points_seen++;
    if (job.points_seen == job.point_count || m_sym_tlast === 1'b1) begin
      if (job.point_errors > 0)
        $display("ERROR test=%s: %s has %0d of %0d points different from the model", test_name, job_name(job),
                 job.point_errors, job.point_count);
      if (job.points_seen != job.point_count)
        fail($sformatf("%s ended after %0d of %0d points", job_name(job), job.points_seen, job.point_count));
      job.symbols_done = 1;
      void'(sym_expect.pop_front());
    end
  endtask

  function automatic int block_points(input bench_job job);
    if (job.desc.format4) return job.desc.occ_len4 ? 3 : 6;
    return 12 * prb_count_of(job.desc);
  endfunction

  initial begin : symbol_sink
    bit held;
    logic [40:0] held_beat;
    held = 0;
    held_beat = '0;
    m_sym_tready = 1'b0;
    forever begin
      @(negedge clk_core);
      m_sym_tready = (sym_stall_percent == 0) || (int'(timing_random() % 100) >= sym_stall_percent);
      if (judge && !core_outputs_quiet()) begin
        if (held && !(m_sym_tvalid === 1'b1 && {m_sym_tlast, m_sym_tuser, m_sym_tdata} === held_beat))
          fail("m_sym_ changed or dropped tvalid before its transfer");
        if (m_sym_tvalid === 1'b1 && m_sym_tready) begin
          last_progress = cycle;
          check_symbol();
          held = 0;
        end else begin
          held = (m_sym_tvalid === 1'b1);
          held_beat = {m_sym_tlast, m_sym_tuser, m_sym_tdata};
        end
      end else begin
        held = 0;
      end
    end
  end

  // report sink
  function automatic void compare_field(input bench_job job, input string field, input logic [31:0] got,
      input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s field=%s got=0x%0h expected=0x%0h", job_name(job), field, got, expected));
  endfunction

  task automatic check_report_beat(input int beat);
    bench_job job;
    logic [31:0] data;
    data = m_rpt_tdata;
    if (m_rpt_tuser !== (beat == 0)) fail($sformatf("m_rpt_tuser=%0d on report beat %0d", m_rpt_tuser, beat));
    if (m_rpt_tlast !== (beat == 1)) fail($sformatf("m_rpt_tlast=%0d on report beat %0d", m_rpt_tlast, beat));
    if (rpt_expect.size() == 0) begin
      fail($sformatf("report beat %0d with no job expecting one: tdata=0x%08h", beat, data));
      return;
    end
    job = rpt_expect[0];
    if (beat == 0) begin
      if (job.has_symbols && !job.symbols_done)
        fail($sformatf("%s reported before its last symbol (%0d of %0d seen)", job_name(job), job.points_seen,
                       job.point_count));
      job.report_cycle = cycle + 1;
      job.reported0 = data;
      compare_field(job, "tag", 32'(data[7:0]), 32'(job.report0[7:0]));
      compare_field(job, "desc_error", 32'(data[8]), 32'(job.report0[8]));
      compare_field(job, "missing_data", 32'(data[9]), 32'(job.report0[9]));
      compare_field(job, "tlast_early", 32'(data[10]), 32'(job.report0[10]));
      compare_field(job, "tlast_late", 32'(data[11]), 32'(job.report0[11]));
      compare_field(job, "tuser_mismatch", 32'(data[12]), 32'(job.report0[12]));
      compare_field(job, "pivot_clamped", 32'(data[13]), 32'(job.report0[13]));
      compare_field(job, "parity_error", 32'(data[14]), 32'(job.report0[14]));
      compare_field(job, "report bits 31:15", 32'(data[31:15]), 32'd0);
    end else begin
      job.reported1 = data;
      compare_field(job, "sinr0", 32'(data[15:0]), 32'(job.report1[15:0]));
      compare_field(job, "sinr1", 32'(data[31:16]), 32'(job.report1[31:16]));
      void'(rpt_expect.pop_front());
      reports_since_clear++;
      if (job.has_symbols && !job.symbols_done) begin
        // resynchronize the symbol check on a job that never completed
        for (int i = 0; i < sym_expect.size(); i++)
          if (sym_expect[i] == job) begin
            sym_expect.delete(i);
            break;
          end
      end
    end
  endtask

  initial begin : report_sink
    bit held;
    logic [33:0] held_beat;
    int beat;
    held = 0;
    held_beat = '0;
    beat = 0;
    m_rpt_tready = 1'b0;
    forever begin
      @(negedge clk_core);
      m_rpt_tready = (rpt_stall_percent == 0) || (int'(timing_random() % 100) >= rpt_stall_percent);
      if (rpt_hold_second && beat == 1) m_rpt_tready = 1'b0;
      rpt_second_held = rpt_hold_second && beat == 1 && m_rpt_tvalid === 1'b1;
      if (judge && !core_outputs_quiet()) begin
        if (held && !(m_rpt_tvalid === 1'b1 && {m_rpt_tlast, m_rpt_tuser, m_rpt_tdata} === held_beat))
          fail("m_rpt_ changed or dropped tvalid before its transfer");
        if (m_rpt_tvalid === 1'b1 && m_rpt_tready) begin
          last_progress = cycle;
          check_report_beat(beat);
          beat = 1 - beat;
          held = 0;
        end else begin
          held = (m_rpt_tvalid === 1'b1);
          held_beat = {m_rpt_tlast, m_rpt_tuser, m_rpt_tdata};
        end
      end else begin
        held = 0;
        beat = 0;
      end
    end
  end

  // watchdog
  initial begin : watchdog
    last_progress = 0;
    forever begin
      @(negedge clk_core);
      if (cycle - last_progress > WATCHDOG_CYCLES || cycle > cycle_limit) begin
        $display("ERROR cycle %0d test=%s: watchdog, no progress since cycle %0d", cycle, test_name, last_progress);
        $display("ERROR pending: %0d descriptors to send, %0d resources to send, %0d jobs awaiting symbols, %0d awaiting reports",
                 desc_send.size(), re_send.size(), sym_expect.size(), rpt_expect.size());
        if (rpt_expect.size() > 0)
          $display("ERROR oldest job awaiting its report: %s, %0d of %0d points seen", job_name(rpt_expect[0]),
                   rpt_expect[0].points_seen, rpt_expect[0].point_count);
        $display("ERROR ports: s_desc_valid=%b s_desc_ready=%b s_re_tvalid=%b s_re_tready=%b m_sym_tvalid=%b m_rpt_tvalid=%b",
                 s_desc_valid, s_desc_ready, s_re_tvalid, s_re_tready, m_sym_tvalid, m_rpt_tvalid);
        if (re_active)
          $display("ERROR RE source in %s at beat %0d of %0d", job_name(re_job), re_beat, re_job.beat_count());
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // configuration port, driven and sampled half a clk_core period before each aclk rising edge

  task automatic axil_edge();
    do @(negedge clk_core); while (aclk !== 1'b0);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
      output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    waited = 0;
    response = 2'bxx;
    axil_edge();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    forever begin
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1;
      axil_edge();
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
      if (address_done && data_done) break;
      waited++;
      if (aresetn !== 1'b1 || waited > 400) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        if (aresetn === 1'b1) fail($sformatf("AXI4-Lite write to 0x%03h not accepted", address));
        return;
      end
    end
    while (s_axil_bvalid !== 1'b1) begin
      axil_edge();
      waited++;
      if (aresetn !== 1'b1 || waited > 400) begin
        if (aresetn === 1'b1) fail($sformatf("AXI4-Lite write to 0x%03h got no response", address));
        return;
      end
    end
    response = s_axil_bresp;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    axil_edge();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    while (s_axil_arready !== 1'b1) begin
      axil_edge();
      waited++;
      if (aresetn !== 1'b1 || waited > 400) begin
        s_axil_arvalid = 1'b0;
        if (aresetn === 1'b1) fail($sformatf("AXI4-Lite read of 0x%03h not accepted", address));
        return;
      end
    end
    axil_edge();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) begin
      axil_edge();
      waited++;
      if (aresetn !== 1'b1 || waited > 400) begin
        if (aresetn === 1'b1) fail($sformatf("AXI4-Lite read of 0x%03h got no response", address));
        return;
      end
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
      input logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write of 0x%08h to 0x%03h (wstrb %b) answered %b, expected %b", data, address, strobe, response,
                     expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read of 0x%03h answered %b, expected %b", address, response, expected_response));
    if (data !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("read of 0x%03h answered %b", address, response));
  endtask

  // tables and configuration
  task automatic load_tables();
    for (int u = 0; u < 30; u++) write_expect(REG_PHASE12 + 12'(4 * u), 32'(phase_table[u]), 4'hF, RESP_OKAY);
    for (int i = 0; i < 60; i++) write_expect(REG_PHASE24 + 12'(4 * i), 32'(phase_table[30 + i]), 4'hF, RESP_OKAY);
    for (int i = 0; i < 44; i++) write_expect(REG_DMRS + 12'(4 * i), 32'(dmrs_table[i]), 4'hF, RESP_OKAY);
  endtask

  task automatic check_tables();
    for (int u = 0; u < 30; u++) read_expect(REG_PHASE12 + 12'(4 * u), 32'(phase_table[u]), RESP_OKAY);
    for (int i = 0; i < 60; i++) read_expect(REG_PHASE24 + 12'(4 * i), 32'(phase_table[30 + i]), RESP_OKAY);
    for (int i = 0; i < 44; i++) read_expect(REG_DMRS + 12'(4 * i), 32'(dmrs_table[i]), RESP_OKAY);
  endtask

  task automatic set_diag_load(input logic [23:0] value);
    write_expect(REG_DIAG_LOAD, 32'(value), 4'hF, RESP_OKAY);
    diag_load_now = value;
  endtask

  // resets
  task automatic flush_expectations();
    foreach (rpt_expect[i]) rpt_expect[i].lost = 1;
    rpt_expect.delete();
    sym_expect.delete();
    reports_since_clear = 0;
    drops_since_clear = 0;
    parity_reads_expected = 0;
  endtask

  // port windows of the reset table, sampled a quarter cycle after the bench drives
  initial begin : core_port_watch
    forever begin
      @(negedge clk_core);
      #(period_ns / 4.0);
      if (core_ports_quiet()) begin
        if (s_desc_ready !== 1'b0) fail("s_desc_ready high while rst_core_n acts");
        if (s_re_tready !== 1'b0) fail("s_re_tready high while rst_core_n acts");
      end
      if (core_high_edges == PORT_READY_EDGE) begin
        if (s_desc_ready !== 1'b1) fail("s_desc_ready not high after edge 2 of the rst_core_n release");
        if (s_re_tready !== 1'b1) fail("s_re_tready not high after edge 2 of the rst_core_n release");
        core_first_desc = s_desc_valid === 1'b1 && s_desc_ready === 1'b1;
        core_first_re = s_re_tvalid === 1'b1 && s_re_tready === 1'b1;
      end
      if (core_outputs_quiet()) begin
        if (m_sym_tvalid !== 1'b0) fail("m_sym_tvalid high while rst_core_n acts");
        if (m_rpt_tvalid !== 1'b0) fail("m_rpt_tvalid high while rst_core_n acts");
      end
    end
  end

  initial begin : axil_port_watch
    forever begin
      axil_edge();
      #(period_ns / 4.0);
      if (axil_ports_quiet()) begin
        if (s_axil_awready !== 1'b0) fail("awready high while aresetn acts");
        if (s_axil_wready !== 1'b0) fail("wready high while aresetn acts");
        if (s_axil_arready !== 1'b0) fail("arready high while aresetn acts");
        if (s_axil_bvalid !== 1'b0) fail("bvalid high while aresetn acts");
        if (s_axil_rvalid !== 1'b0) fail("rvalid high while aresetn acts");
      end
      if (axil_high_edges == PORT_READY_EDGE) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b111)
          fail($sformatf("awready, wready, arready = %b%b%b after edge 2 of the aresetn release", s_axil_awready,
                         s_axil_wready, s_axil_arready));
        axil_first_write = s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1;
        axil_first_read = s_axil_arvalid === 1'b1;
      end
    end
  end

  // a descriptor that breaks a field rule, with a resource of one beat, is reported without datapath work
  function automatic bench_job error_job();
    bench_job job;
    job = new_job(make_desc(take_tag(), 1'b0, 1, 0, 0, 0, 14, 1'b0, 1'b0, 0, 0, 3, 1'b0, 0), 6000);
    job.tlast_beat = 0;
    return job;
  endfunction

  // A descriptor and a resource waiting at the ports when a core reset ends, where the sources have none. A short
  // probe is an erroneous job and resources of one beat.
  task automatic offer_probes(input int probe);
    bench_job job;
    if (!desc_holding && desc_send.size() == 0) begin
      if (probe == PROBE_SHORT) job = error_job();
      else job = new_job(plain_desc(1, 4), 6000);
      queue_job(job);
    end
    if (!re_active && (re_send.size() == 0 || (re_send[0].send_desc && !re_send[0].desc_done))) begin
      job = new_job(plain_desc(1, 4), 6000);
      job.send_desc = 0;
      if (probe == PROBE_SHORT) job.tlast_beat = 0;
      re_send.push_front(job);
    end
  endtask

  task automatic check_first_core_access();
    while (core_high_edges <= PORT_READY_EDGE) @(negedge clk_core);
    if (!core_first_desc) fail("no descriptor taken at edge 3 after rst_core_n");
    if (!core_first_re) fail("no RE beat taken at edge 3 after rst_core_n");
  endtask

  // STATUS read from the start of a core reset and again once it has ended
  initial begin : status_watch
    logic [31:0] value;
    status_probe = 0;
    forever begin
      @(negedge clk_core);
      if (status_probe) begin
        read_register(REG_STATUS, value);
        if (value[1] !== 1'b1) fail($sformatf("STATUS reads 0x%08h during rst_core_n, core in reset not shown", value));
        while (rst_core_n !== 1'b1) @(negedge clk_core);
        read_register(REG_STATUS, value);
        if (value[1] !== 1'b0) fail($sformatf("STATUS reads 0x%08h after rst_core_n ended", value));
        status_probe = 0;
      end
    end
  end

  // rst_core_n for length cycles, with a descriptor and a resource offered when it ends unless probe is clear,
  // and with read_status set a STATUS read during it and right after it
  task automatic core_reset(input int length, input bit read_status = 0, input int probe = PROBE_SHORT);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    status_probe = read_status;
    core_first_desc = 0;
    core_first_re = 0;
    repeat (length - 1) @(negedge clk_core);
    if (probe != PROBE_NONE) offer_probes(probe);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    if (probe != PROBE_NONE) check_first_core_access();
    while (status_probe) @(negedge clk_core);
  endtask

  // aresetn for length aclk cycles, then an access offered from the first cycle after it
  task automatic axil_reset(input int length, input bit table_write_first = 0);
    axil_edge();
    aresetn = 1'b0;
    diag_load_now = DIAG_LOAD_DEFAULT;
    axil_first_write = 0;
    axil_first_read = 0;
    repeat (length) axil_edge();
    aresetn = 1'b1;
    if (table_write_first) begin
      write_expect(REG_DMRS + 12'(4 * 40), 32'h0000_0001, 4'hF, RESP_SLVERR);
      if (!axil_first_write) fail("first write after aresetn not taken at edge 3");
    end else begin
      read_expect(REG_ID, ID_VALUE, RESP_OKAY);
      if (!axil_first_read) fail("first read after aresetn not taken at edge 3");
    end
  endtask

  // jobs
  function automatic bench_job new_job(input desc_t desc, input int level);
    bench_job job;
    job = new(job_number, desc);
    job_number++;
    job.fill_vectors(dmrs_table, phase_table, level);
    all_jobs.push_back(job);
    return job;
  endfunction

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    return tag;
  endfunction

  function automatic void queue_job(input bench_job job);
    if (job.send_desc) desc_send.push_back(job);
    if (job.send_re) re_send.push_back(job);
  endfunction

  task automatic wait_sent();
    while (desc_send.size() > 0 || re_send.size() > 0 || re_active) @(negedge clk_core);
  endtask

  task automatic wait_idle();
    wait_sent();
    while (rpt_expect.size() > 0 || sym_expect.size() > 0) @(negedge clk_core);
    repeat (16) @(negedge clk_core);
  endtask

  // a negative start takes the drawn one
  function automatic desc_t stream_desc(input int prb_count, input int index, input int start0, input int start1,
                                        input bit add_dmrs);
    draw_t fields;
    fields = draw(prb_count, 0);
    if (start0 >= 0) fields.start0 = start0;
    if (start1 >= 0) fields.start1 = start1;
    return make_desc(take_tag(), 1'b0, prb_count, fields.start0, fields.start1, 0, 14, 1'b1, add_dmrs,
                     fields.identity, fields.slot, index % 3, 1'b0, 0);
  endfunction

  // back-to-back resources of one size and the throughput figure, from the report of resource first to the last
  task automatic test_stream(input int prb_count, input int count, input int first, input string figure,
                             input int start0 = -1, input int start1 = -1, input bit add_dmrs = 1'b0);
    bench_job jobs [$];
    longint first_cycle;
    longint last_cycle;
    int vectors;
    for (int i = 0; i < count; i++) begin
      jobs.push_back(new_job(stream_desc(prb_count, i, start0, start1, add_dmrs), 6000));
      queue_job(jobs[i]);
    end
    wait_idle();
    note($sformatf("RE port: %0d beats, %0d cycles with s_re_tvalid high and s_re_tready low", re_beats,
                   re_stall_cycles));
    for (int i = first; i < count && i < first + 4; i++)
      note($sformatf("RE port: resource %0d stalled %0d cycles, the first at beat %0d", i, jobs[i].stall_cycles,
                     jobs[i].first_stall_beat));

    // once the first resource is paired, back-to-back resources stream in without a stall
    // A limit above the input rate of 4 cycles per vector means the input is held off on purpose.
    for (int i = 1; i < count && figure_limit <= 4.0; i++)
      if (jobs[i].stall_cycles > 0)
        fail($sformatf("%s stalled the RE port for %0d cycles, the first at beat %0d", job_name(jobs[i]),
                       jobs[i].stall_cycles, jobs[i].first_stall_beat));
    first_cycle = jobs[first].report_cycle;
    last_cycle = jobs[count - 1].report_cycle;
    vectors = 0;
    for (int i = first + 1; i < count; i++) vectors += jobs[i].vector_count;
    if (first_cycle > 0 && last_cycle > first_cycle) begin
      note($sformatf("%s: %0d cycles for %0d vectors, %0.4f", figure, last_cycle - first_cycle, vectors,
                     real'(last_cycle - first_cycle) / real'(vectors)));
      $display("FIGURE %s %0.2f", figure, real'(last_cycle - first_cycle) / real'(vectors));
      if (real'(last_cycle - first_cycle) / real'(vectors) > figure_limit)
        fail($sformatf("%s above the limit of %0.1f", figure, figure_limit));
    end else
      fail("no throughput figure: reports missing");
  endtask

  // Random descriptors over every field, with source gaps and output back-pressure. Format 3 takes half of the
  // PRB counts, one half for odd seeds and the other for even ones, and format 4 every cover.
  task automatic test_random(input int count, input int seed);
    bench_job job;
    desc_t desc;
    int order [6];
    int prb_count;
    int symbol_count;
    int start_symbol;
    bit format4;
    bit occ_len4;
    int occ_index;
    int format3_count;
    int format4_count;
    draw_t fields;
    int levels [4] = '{300, 2500, 9000, 16000};
    for (int i = 0; i < 6; i++) order[i] = PRB_COUNTS[2 * i + seed % 2];
    for (int i = 5; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    sym_stall_percent = 30;
    rpt_stall_percent = 60;
    format3_count = 0;
    format4_count = 0;
    for (int i = 0; i < count; i++) begin
      format4 = (i % 2 == 1);
      if (format4) begin
        prb_count = 1;
        occ_len4 = (format4_count % 6) >= 2;
        occ_index = occ_len4 ? (format4_count % 6) - 2 : format4_count % 6;
        format4_count++;
      end else begin
        prb_count = order[format3_count % 6];
        occ_len4 = random_range(0, 1);
        occ_index = random_range(0, 3);
        format3_count++;
      end
      symbol_count = 4 + (i + random_range(0, 1)) % 11;
      if (prb_count >= 12 && symbol_count > 8) symbol_count = symbol_count - 4;
      fields = draw(prb_count, 14 - symbol_count);
      desc = make_desc(take_tag(), format4, prb_count, fields.start0, fields.start1, fields.symbol, symbol_count,
                       fields.flag0, fields.flag1, fields.identity, fields.slot, fields.mode, occ_len4, occ_index);
      job = new_job(desc, levels[random_range(0, 3)]);
      job.gap_percent = 10;
      queue_job(job);
      if (i == count / 2) begin
        wait_sent();
        desc_pause = 1;
        repeat (40) @(negedge clk_core);
        set_diag_load(24'(random_range(0, 1 << 16)));
        repeat (40) @(negedge clk_core);
        desc_pause = 0;
      end
    end
    wait_idle();
    sym_stall_percent = 0;
    rpt_stall_percent = 0;
  endtask

  // 4-symbol resources: without hopping hop 1 has no DMRS and borrows hop 0's weights
  task automatic test_short();
    bench_job job;
    draw_t fields;
    int prb_counts [5] = '{1, 2, 4, 9, 16};
    foreach (prb_counts[i]) begin
      fields = draw(prb_counts[i], 10);
      job = new_job(make_desc(take_tag(), 1'b0, prb_counts[i], fields.start0, 0, fields.symbol, 4, 1'b0, i % 2,
                              fields.identity, fields.slot, i % 3, 1'b0, 0), 6000);
      queue_job(job);
    end
    for (int length4 = 0; length4 < 2; length4++)
      for (int index = 0; index < (length4 ? 4 : 2); index++) begin
        fields = draw(1, 10);
        job = new_job(make_desc(take_tag(), 1'b1, 1, fields.start0, 0, fields.symbol, 4, 1'b0, index % 2,
                                fields.identity, fields.slot, index % 3, length4, index), 6000);
        queue_job(job);
      end
    for (int i = 0; i < 4; i++) begin
      fields = draw(1, 0);
      job = new_job(make_desc(take_tag(), i % 2, 1, fields.start0, fields.start1, 0, 4, 1'b1, 1'b0, fields.identity,
                              fields.slot, 1, 1'b1, i), 6000);
      queue_job(job);
    end
    for (int i = 0; i < 9; i++) begin
      fields = draw(1, 0);
      job = new_job(make_desc(take_tag(), 1'b0, 1, fields.start0, 0, 10, 4, 1'b0, 1'b0, fields.identity, fields.slot,
                              i % 3, 1'b0, 0), 6000);
      queue_job(job);
    end
    wait_idle();

    // every data symbol in one hop: symbol 0 alone with hop 1 all DMRS, in format 3 and format 4, and symbols 2
    // and 3 with hop 0 all DMRS, then an ordinary resource
    write_dmrs_entry(2, 14'b00_0000_0000_1110);
    write_dmrs_entry(3, 14'b00_0000_0000_0011);
    for (int i = 0; i < 3; i++) begin
      fields = draw(2, 10);
      queue_job(new_job(make_desc(take_tag(), i == 2, i == 1 ? 2 : 1, fields.start0, fields.start1, fields.symbol, 4,
                                  1'b1, i == 1, fields.identity, fields.slot, i, 1'b1, 3), 6000));
    end
    queue_plain(1, 1, 7);
    wait_idle();
    write_dmrs_entry(2, standard_dmrs_entry(2));
    write_dmrs_entry(3, standard_dmrs_entry(3));
  endtask

  function automatic bench_job edge_job(input desc_t desc, input int level, input int channel_branches,
      input bit full_scale);
    bench_job job;
    job = new(job_number, desc);
    job_number++;
    job.full_scale = full_scale;
    job.channel_branches = channel_branches;
    job.fill_vectors(dmrs_table, phase_table, level);
    all_jobs.push_back(job);
    return job;
  endfunction

  function automatic bench_job shaped_job(input desc_t desc, input int targets [8], input int swing [8]);
    bench_job job;
    job = new(job_number, desc);
    job_number++;
    job.full_scale = 1;
    job.targets = targets;
    job.swing = swing;
    job.fill_vectors(dmrs_table, phase_table, 0);
    all_jobs.push_back(job);
    return job;
  endfunction

  // Full-scale resources whose DMRS samples de-rotate to the ends of the 16-bit range and just past them, the last
  // at the largest diagonal load. At that load a channel on one branch alone gives a g below 1, which takes a
  // small exponent in its reciprocal.
  // Then, at a light load, two estimates near zero. An estimate of 2 on branch 0, beside an interferer on branches
  // 0 and 1, gives weights of about 2 and -12 at a normalization shift of 13, so the block exponent falls below
  // zero and is clamped. An estimate of zero gives zero weights and a SINR of 0.
  task automatic test_edge();
    bench_job job;
    draw_t fields;
    desc_t descs [$];
    fields = draw(1, 0);
    descs.push_back(make_desc(take_tag(), 1'b0, 1, fields.start0, fields.start1, 0, 14, 1'b1, 1'b0, fields.identity,
                              fields.slot, 0, 1'b0, 0));
    fields = draw(2, 0);
    descs.push_back(make_desc(take_tag(), 1'b0, 2, fields.start0, fields.start1, 0, 12, 1'b1, 1'b1, fields.identity,
                              fields.slot, 1, 1'b0, 0));
    fields = draw(1, 0);
    descs.push_back(make_desc(take_tag(), 1'b1, 1, fields.start0, fields.start1, 0, 14, 1'b1, 1'b0, fields.identity,
                              fields.slot, 1, 1'b1, 2));
    foreach (descs[i]) begin
      job = edge_job(descs[i], 16000, 8, 1);
      queue_job(job);
      if (i == 1) begin
        while (!job.re_done) @(negedge clk_core);
        set_diag_load(24'hFF_FFFF);
      end
    end
    queue_job(edge_job(plain_desc(1, 14), 16000, 1, 0));
    wait_idle();

    set_diag_load(24'd16);
    queue_job(shaped_job(plain_desc(1, 14), '{2, 0, 0, 0, 0, 0, 0, 0}, '{1024, 128, 0, 0, 0, 0, 0, 0}));
    queue_job(shaped_job(plain_desc(2, 10), '{default: 0}, '{default: 0}));
    wait_idle();
  endtask

  // Interference rejection at a light load: six format 3 jobs of 14 symbols with an additional DMRS, hopping in
  // every other one, the channel 3,000 LSB per component, noise 150 LSB and an interferer 10 to 20 dB above the
  // noise. No job may be clamped, and the symbols must come out within -10 dB EVM of the QPSK sent.
  task automatic test_interferer();
    int prb_counts [6] = '{4, 6, 8, 16, 5, 10};
    real interferer_db [6] = '{10.0, 12.0, 14.0, 16.0, 18.0, 20.0};
    bench_job jobs [$];
    bench_job job;
    desc_t desc;
    draw_t fields;
    real evm;
    set_diag_load(24'd4);
    foreach (prb_counts[i]) begin
      fields = draw(prb_counts[i], 0);
      desc = make_desc(take_tag(), 1'b0, prb_counts[i], fields.start0, fields.start1, 0, 14, 1'(i % 2), 1'b1,
                       fields.identity, fields.slot, fields.mode, 1'b0, 0);
      job = new(job_number, desc);
      job_number++;
      job.fill_interferer(dmrs_table, phase_table, 3000.0, 150.0 * 10.0 ** (interferer_db[i] / 20.0), 150.0);
      all_jobs.push_back(job);
      jobs.push_back(job);
      queue_job(job);
    end
    wait_idle();
    foreach (jobs[i]) begin
      evm = jobs[i].evm_db();
      note($sformatf("%s interferer %0.0f dB above the noise: pivot_clamped %0d, sinr %0d and %0d, EVM %0.1f dB",
                     job_name(jobs[i]), interferer_db[i], jobs[i].reported0[13], jobs[i].reported1[15:0],
                     jobs[i].reported1[31:16], evm));
      if (jobs[i].reported0[13] !== 1'b0) fail($sformatf("%s reported pivot_clamped", job_name(jobs[i])));
      if (!(evm < -10.0)) fail($sformatf("%s has an EVM of %0.1f dB, above -10 dB", job_name(jobs[i]), evm));
    end
  endtask

  // Interference rejection at a light load: five jobs with a strong interferer over little noise, where g is
  // large, and three with a weak wanted signal under a weaker interferer. No job may be clamped, and each job's
  // symbols must come out below its EVM limit against the QPSK sent.
  task automatic test_strong();
    int prb_counts [8] = '{6, 4, 16, 10, 8, 4, 6, 12};
    bit hopping [8] = '{0, 1, 0, 1, 1, 0, 1, 0};
    real channel [8] = '{3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 300.0, 300.0, 300.0};
    real noise [8] = '{20.0, 8.0, 12.0, 16.0, 20.0, 8.0, 20.0, 12.0};
    real interferer_db [8] = '{50.0, 52.0, 51.0, 50.0, 52.0, 40.0, 44.0, 42.0};
    real evm_limit [8] = '{-20.0, -20.0, -20.0, -20.0, -20.0, -15.0, -15.0, -15.0};
    bench_job jobs [$];
    bench_job job;
    desc_t desc;
    draw_t fields;
    real evm;
    set_diag_load(24'd4);
    foreach (prb_counts[i]) begin
      fields = draw(prb_counts[i], 0);
      desc = make_desc(take_tag(), 1'b0, prb_counts[i], fields.start0, fields.start1, 0, 14, hopping[i], 1'b1,
                       fields.identity, fields.slot, fields.mode, 1'b0, 0);
      job = new(job_number, desc);
      job_number++;
      job.fill_interferer(dmrs_table, phase_table, channel[i], noise[i] * 10.0 ** (interferer_db[i] / 20.0),
                          noise[i]);
      all_jobs.push_back(job);
      jobs.push_back(job);
      queue_job(job);
    end
    wait_idle();
    foreach (jobs[i]) begin
      evm = jobs[i].evm_db();
      note($sformatf("%s channel %0.0f, noise %0.0f, interferer %0.0f dB above the noise: pivot_clamped %0d, sinr %0d and %0d, EVM %0.1f dB",
                     job_name(jobs[i]), channel[i], noise[i], interferer_db[i], jobs[i].reported0[13],
                     jobs[i].reported1[15:0], jobs[i].reported1[31:16], evm));
      if (jobs[i].reported0[13] !== 1'b0) fail($sformatf("%s reported pivot_clamped", job_name(jobs[i])));
      if (!(evm < evm_limit[i]))
        fail($sformatf("%s has an EVM of %0.1f dB, above %0.0f dB", job_name(jobs[i]), evm, evm_limit[i]));
    end
  endtask

  // An estimate whose largest component is 1, which takes the largest normalization shift, 14.
  task automatic test_weak();
    queue_job(shaped_job(plain_desc(1, 14), '{1, 0, 0, 0, 0, 0, 0, 0}, '{default: 0}));
    queue_job(shaped_job(plain_desc(2, 10), '{0, 0, -1, 0, 0, 0, 1, 0}, '{default: 0}));
    wait_idle();
  endtask

  // typed rows of the low-PAPR tables, written over AXI4-Lite as software packs them
  task automatic load_papr_rows(input string path, input int length);
    int groups [$];
    logic [47:0] rows [$];
    words_t problems;
    if (!read_phase_rows(path, length, groups, rows, problems)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    foreach (problems[i]) fail($sformatf("%s: not a row of %0d phases: %s", path, length, problems[i]));
    if (rows.size() == 0) fail($sformatf("%s holds no row", path));
    foreach (rows[i]) begin
      if (length == 12) begin
        write_expect(REG_PHASE12 + 12'(4 * groups[i]), 32'(rows[i][23:0]), 4'hF, RESP_OKAY);
        phase_table[groups[i]] = rows[i][23:0];
      end else begin
        write_expect(REG_PHASE24 + 12'(8 * groups[i]), 32'(rows[i][23:0]), 4'hF, RESP_OKAY);
        write_expect(REG_PHASE24 + 12'(8 * groups[i] + 4), 32'(rows[i][47:24]), 4'hF, RESP_OKAY);
        phase_table[30 + 2 * groups[i]] = rows[i][23:0];
        phase_table[31 + 2 * groups[i]] = rows[i][47:24];
      end
    end
    note($sformatf("%0d rows of length %0d from %s", rows.size(), length, path));
  endtask

  // Each known-answer job of a case file: the model's DMRS against the expected samples, then the job itself
  // against the model, which covers the design's DMRS.
  task automatic run_papr_jobs(input string path, input int length);
    known_answer jobs [$];
    words_t problems;
    desc_t desc;
    draw_t fields;
    logic [13:0] mask [2];
    logic error;
    logic [31:0] seq [MAX_HOP_DMRS];
    logic [31:0] expected [$];
    int count;
    int distance;
    int worst;
    if (!read_known_answers(path, length, jobs, problems)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    foreach (problems[i]) fail($sformatf("%s: line not understood: %s", path, problems[i]));
    if (jobs.size() == 0) fail($sformatf("%s holds no job of length %0d", path, length));
    foreach (jobs[j]) begin
      fields = draw(jobs[j].fields[1], 0);
      desc = make_desc(take_tag(), 1'(jobs[j].fields[0]), jobs[j].fields[1], fields.start0, fields.start1,
                       jobs[j].fields[3], jobs[j].fields[2], 1'(jobs[j].fields[4]), 1'(jobs[j].fields[5]),
                       jobs[j].fields[6], jobs[j].fields[7], jobs[j].fields[8], 1'(jobs[j].fields[9]),
                       jobs[j].fields[10]);
      hop_masks(desc, dmrs_table, mask[0], mask[1], error);
      if (error || mask[0] != jobs[j].mask[0] || mask[1] != jobs[j].mask[1])
        fail($sformatf("%s: job %0d has DMRS masks %b and %b, the DMRS position table gives %b and %b", path, j,
                       jobs[j].mask[0], jobs[j].mask[1], mask[0], mask[1]));
      worst = 0;
      for (int hop = 0; hop < 2; hop++) begin
        if (mask[hop] == '0) continue;
        dmrs_model_pkg::dmrs_hop(64'(desc), hop, mask[hop], phase_table, seq, count);
        jobs[j].expected(hop, expected);
        if (expected.size() != count)
          fail($sformatf("%s: job %0d hop %0d has %0d expected samples, the model %0d", path, j, hop, expected.size(),
                         count));
        for (int i = 0; i < count && i < expected.size(); i++) begin
          distance = sample_distance(seq[i], expected[i]);
          if (distance > worst) worst = distance;
          if (distance > DMRS_TOLERANCE)
            fail($sformatf("%s: job %0d hop %0d sample %0d: model I=%0d Q=%0d, expected I=%0d Q=%0d", path, j, hop,
                           i, $signed(seq[i][15:0]), $signed(seq[i][31:16]), $signed(expected[i][15:0]),
                           $signed(expected[i][31:16])));
        end
      end
      note($sformatf("%s: job %0d (n_ID=%0d, P=%0d), model DMRS within %0d LSB of the expected samples", path, j,
                     desc.hopping_id, prb_count_of(desc), worst));
      queue_job(new_job(desc, 6000));
      wait_idle();
    end
  endtask

  task automatic test_papr();
    string folder;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    load_papr_rows({folder, "/low_papr_12.txt"}, 12);
    load_papr_rows({folder, "/low_papr_24.txt"}, 24);
    check_tables();
    run_papr_jobs({folder, "/papr_job_12.txt"}, 12);
    run_papr_jobs({folder, "/papr_job_24.txt"}, 24);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_register(REG_JOB_COUNT, value);
    if (value !== 32'(reports_since_clear))
      fail($sformatf("JOB_COUNT reads %0d, %0d reports were sent", value, reports_since_clear));
    read_register(REG_DROP_COUNT, value);
    if (value !== 32'(drops_since_clear))
      fail($sformatf("DROP_COUNT reads %0d, %0d beats were dropped as unmatched", value, drops_since_clear));
    read_register(REG_PARITY_COUNT, value);
    if (value !== 32'(parity_reads_expected))
      fail($sformatf("PARITY_COUNT reads %0d, expected %0d", value, parity_reads_expected));
  endtask

  task automatic check_idle_status();
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[1:0] !== 2'b01) fail($sformatf("STATUS reads 0x%08h when idle, expected idle = 1, core in reset = 0", value));
  endtask

  // ring reads of a job with symbols: both estimator passes over the DMRS vectors and one combiner pass
  function automatic int ring_reads(input bench_job job);
    logic [13:0] mask [2];
    logic error;
    int count;
    int reads;
    hop_masks(job.desc, dmrs_table, mask[0], mask[1], error);
    count = prb_count_of(job.desc);
    reads = 0;
    for (int r = 0; r < int'(job.desc.symbol_count); r++) reads += (mask[0][r] || mask[1][r]) ? 24 * count : 12 * count;
    return reads;
  endfunction

  function automatic desc_t plain_desc(input int prb_count, input int symbol_count);
    draw_t fields;
    fields = draw(prb_count, 0);
    return make_desc(take_tag(), 1'b0, prb_count, fields.start0, fields.start1, 0, symbol_count, 1'b1, 1'b0,
                     fields.identity, fields.slot, fields.mode, 1'b0, 0);
  endfunction

  task automatic queue_plain(input int count, input int prb_count, input int symbol_count);
    for (int i = 0; i < count; i++) queue_job(new_job(plain_desc(prb_count, symbol_count), 6000));
  endtask

  // until the RE source is the given number of beats into the resource of job number
  task automatic wait_into_resource(input int number, input int beats);
    while (re_job == null || re_job.number < number || (re_job.number == number && re_beat < beats))
      @(negedge clk_core);
  endtask

  task automatic write_dmrs_entry(input int index, input logic [13:0] mask);
    write_expect(REG_DMRS + 12'(4 * index), 32'(mask), 4'hF, RESP_OKAY);
    dmrs_table[index] = mask;
  endtask

  // every field rule broken once, each bad descriptor followed by a good one
  task automatic test_malformed();
    desc_t bad [$];
    desc_t good [$];
    desc_t desc;
    bench_job job;
    bench_job unmatched;
    logic [31:0] value;

    desc = plain_desc(1, 14); desc.prb_count_m1 = 4'd6; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.prb_count_m1 = 4'd10; bad.push_back(desc);
    desc = plain_desc(1, 6); desc.prb_count_m1 = 4'd12; bad.push_back(desc);
    desc = plain_desc(1, 4); desc.prb_count_m1 = 4'd13; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.symbol_count = 4'd3; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.symbol_count = 4'd15; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.symbol_count = 4'd0; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.start_symbol = 4'd1; bad.push_back(desc);
    desc = plain_desc(1, 9); desc.start_symbol = 4'd6; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.hop_mode = 2'd3; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.slot = 8'd160; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.slot = 8'd255; bad.push_back(desc);
    desc = plain_desc(4, 14); desc.prb_start0 = 9'd272; bad.push_back(desc);
    desc = plain_desc(6, 8); desc.prb_start1 = 9'd270; bad.push_back(desc);
    desc = plain_desc(2, 14); desc.format4 = 1'b1; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.format4 = 1'b1; desc.occ_idx = 2'd2; bad.push_back(desc);
    desc = plain_desc(1, 14); desc.format4 = 1'b1; desc.occ_idx = 2'd3; bad.push_back(desc);

    // the same limits just met
    desc = plain_desc(4, 14); desc.prb_start0 = 9'd271; good.push_back(desc);
    desc = plain_desc(6, 8); desc.prb_start1 = 9'd269; good.push_back(desc);
    desc = plain_desc(4, 14); desc.hopping = 1'b0; desc.prb_start1 = 9'd500; good.push_back(desc);
    desc = plain_desc(1, 9); desc.start_symbol = 4'd5; good.push_back(desc);
    desc = plain_desc(1, 14); desc.slot = 8'd159; good.push_back(desc);
    desc = plain_desc(1, 14); desc.format4 = 1'b1; desc.occ_len4 = 1'b1; desc.occ_idx = 2'd3; good.push_back(desc);

    // a bad descriptor's resource is discarded to its TLAST, so the long ones end after 24 vectors
    foreach (bad[i]) begin
      job = new_job(bad[i], 6000);
      if (job.expect_error_check(dmrs_table) == 0) fail($sformatf("bench: descriptor %0d of the error list is legal", i));
      if (job.beat_count() > 96) job.tlast_beat = 95;
      queue_job(job);
      if (i < good.size()) queue_job(new_job(good[i], 6000));
      else queue_plain(1, 1, 4 + i % 11);
    end
    wait_idle();

    check_counters();

    // DMRS rule: no DMRS symbol in the resource, three in one hop, and no data symbol
    write_dmrs_entry(8, 14'b00_0000_0000_0000);
    write_dmrs_entry(12, 14'b11_0000_0000_0000);
    write_dmrs_entry(16, 14'b00_0000_0000_0111);
    write_dmrs_entry(0, 14'b00_0000_0000_1111);
    queue_job(new_job(make_desc(take_tag(), 1'b0, 2, 10, 20, 0, 6, 1'b0, 1'b0, 5, 6, 0, 1'b0, 0), 6000));
    queue_job(new_job(make_desc(take_tag(), 1'b0, 1, 10, 20, 1, 7, 1'b0, 1'b0, 5, 6, 0, 1'b0, 0), 6000));
    queue_job(new_job(make_desc(take_tag(), 1'b0, 1, 10, 20, 2, 8, 1'b0, 1'b0, 5, 6, 0, 1'b0, 0), 6000));
    job = new_job(make_desc(take_tag(), 1'b0, 1, 10, 20, 3, 4, 1'b0, 1'b0, 5, 6, 0, 1'b0, 0), 6000);
    if (job.expect_error_check(dmrs_table) == 0) fail("bench: a resource without data symbols passes the DMRS rule");
    queue_job(job);
    queue_plain(1, 1, 6);
    wait_idle();
    for (int i = 0; i < 44; i++)
      if (dmrs_table[i] !== standard_dmrs_entry(i)) write_dmrs_entry(i, standard_dmrs_entry(i));

    // REs whose tag has no waiting descriptor
    job = new_job(plain_desc(1, 4), 6000);
    job.send_desc = 0;
    queue_job(job);
    queue_plain(1, 1, 14);
    job = new_job(plain_desc(2, 5), 6000);
    job.send_desc = 0;
    queue_job(job);
    queue_plain(1, 2, 7);
    wait_idle();

    // An unknown tag that comes once both descriptors ahead of it are in the table, while the second still waits
    // for the DMRS generator, is answered at once, so its beats are dropped without a stall. Both descriptors are
    // accepted within 24 cycles of the second handshake.
    re_pause = 1;
    unmatched = new_job(plain_desc(1, 4), 6000);
    unmatched.send_desc = 0;
    queue_job(unmatched);
    queue_plain(2, 1, 4);
    job = all_jobs[$];
    while (!job.desc_done) @(negedge clk_core);
    repeat (24) @(negedge clk_core);
    re_pause = 0;
    wait_idle();
    if (unmatched.stall_cycles > 0)
      fail($sformatf("unknown tag behind accepted jobs stalled the RE port for %0d cycles, the first at beat %0d",
                     unmatched.stall_cycles, unmatched.first_stall_beat));
    check_counters();
    write_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    drops_since_clear = 0;
    read_expect(REG_DROP_COUNT, 32'd0, RESP_OKAY);

    // a descriptor passed over by a later tag
    job = new_job(plain_desc(1, 14), 6000);
    job.send_re = 0;
    job.passed_over = 1;
    queue_job(job);
    queue_plain(1, 1, 14);
    job = new_job(plain_desc(2, 10), 6000);
    job.send_re = 0;
    job.passed_over = 1;
    queue_job(job);
    job = new_job(plain_desc(3, 5), 6000);
    job.send_re = 0;
    job.passed_over = 1;
    queue_job(job);
    queue_plain(2, 1, 8);

    // job table and queue full with REs held back, so later descriptors wait at the port; three in four are
    // erroneous, whose resources of one beat are quickly done once the REs flow again
    re_pause = 1;
    for (int i = 0; i < 16; i++)
      if (i % 4 == 0) queue_plain(1, 1, 6);
      else queue_job(error_job());
    repeat (200) @(negedge clk_core);
    if (desc_send.size() == 0 || s_desc_ready !== 1'b0)
      fail("descriptors still accepted with REs held back and the job table full");
    re_pause = 0;
    wait_idle();

    // Each resource starts in the cycle after its descriptor's handshake, behind one to four passed-over
    // descriptors, so its lookup comes while an older job waits at the queue head for the DMRS generator.
    for (int ahead = 1; ahead <= 4; ahead++) begin
      for (int i = 0; i < ahead; i++) begin
        job = new_job(plain_desc(1, 4), 6000);
        job.send_re = 0;
        job.passed_over = 1;
        queue_job(job);
      end
      queue_plain(1, 1, 4);
      wait_sent();
      repeat (40) @(negedge clk_core);
      read_register(REG_DROP_COUNT, value);
      if (value !== 32'(drops_since_clear))
        fail($sformatf("DROP_COUNT reads %0d after a resource behind %0d passed-over descriptors", value, ahead));
    end
    wait_idle();

    // TLAST early, at the first beat and in the middle, then realignment
    job = new_job(plain_desc(1, 14), 6000);
    job.tlast_beat = 0;
    queue_job(job);
    queue_plain(1, 1, 14);
    job = new_job(plain_desc(2, 9), 6000);
    job.tlast_beat = random_range(4, 4 * job.vector_count - 2);
    queue_job(job);
    queue_plain(1, 1, 14);
    job = new_job(plain_desc(1, 14), 6000);
    job.tlast_beat = 4 * job.vector_count - 2;
    queue_job(job);
    queue_plain(1, 3, 6);

    // TLAST late
    job = new_job(plain_desc(1, 14), 6000);
    job.extra_beats = 1;
    queue_job(job);
    job = new_job(plain_desc(2, 7), 6000);
    job.extra_beats = 9;
    queue_job(job);
    queue_plain(1, 1, 14);

    // TUSER mismatch in the PRB, the symbol and the tag of one vector
    for (int field = 0; field < 3; field++) begin
      job = new_job(plain_desc(2, 12), 6000);
      job.tuser_bad_vector = random_range(1, job.vector_count - 1);
      job.tuser_bad_field = field;
      queue_job(job);
    end
    queue_plain(1, 1, 14);
    wait_idle();

    // parity error through CTRL.parity_invert
    // enough failing reads to carry PARITY_COUNT past 1,024
    job = new_job(plain_desc(6, 14), 6000);
    job.parity_invert = 1;
    re_pause = 1;
    queue_job(job);
    while (!job.desc_done) @(negedge clk_core);
    write_expect(REG_CTRL, 32'd1, 4'hF, RESP_OKAY);
    read_expect(REG_CTRL, 32'd1, RESP_OKAY);
    re_pause = 0;
    while (!job.re_done) @(negedge clk_core);
    repeat (64) @(negedge clk_core);
    write_expect(REG_CTRL, 32'd0, 4'hF, RESP_OKAY);
    parity_reads_expected += ring_reads(job);
    wait_idle();
    check_counters();
    queue_plain(1, 1, 14);
    wait_idle();
    check_counters();
    write_expect(REG_PARITY_COUNT, 32'd1, 4'hF, RESP_OKAY);
    parity_reads_expected = 0;
    read_expect(REG_PARITY_COUNT, 32'd0, RESP_OKAY);
  endtask

  // resets alone and together, in mid-traffic and across a transfer between the clocks
  task automatic test_resets();
    int first;
    int target;
    logic [31:0] value;
    logic [31:0] count_before;
    logic [1:0] response;
    int survivors;
    logic [23:0] load;

    // rst_core_n alone in mid-resource, both sources running on
    first = job_number;
    target = job_number + 3;
    queue_plain(18, 1, 4);
    wait_into_resource(target, 100);
    core_reset(CORE_RESET_CYCLES, 1, PROBE_JOB);
    wait_idle();
    survivors = 0;
    foreach (all_jobs[i])
      if (all_jobs[i].number >= first && !all_jobs[i].lost && all_jobs[i].report_cycle > 0) survivors++;
    note($sformatf("%0d jobs lost to rst_core_n, %0d matched after it", job_number - first - survivors, survivors));
    if (survivors < 4) fail("too few resources paired after rst_core_n");
    check_counters();

    // a longer rst_core_n
    core_reset(40, 1, PROBE_JOB);
    wait_idle();
    check_counters();

    // rst_core_n between the two beats of a report
    queue_plain(2, 1, 4);
    rpt_hold_second = 1;
    while (!rpt_second_held) @(negedge clk_core);
    fork
      core_reset(CORE_RESET_CYCLES, 1, PROBE_JOB);
      begin
        while (core_low_edges < MASTER_QUIET_EDGE) @(negedge clk_core);
        rpt_hold_second = 0;
      end
    join
    queue_plain(1, 1, 4);
    wait_idle();
    check_counters();

    // aresetn alone in mid-traffic: jobs keep the diag_load of their acceptance
    set_diag_load(24'h00_0321);
    write_expect(REG_CTRL, 32'd0, 4'hF, RESP_OKAY);
    desc_max_outstanding = 4;
    target = job_number + 1;
    queue_plain(6, 1, 14);
    wait_into_resource(target, 100);
    desc_pause = 1;
    repeat (40) @(negedge clk_core);
    if (rpt_expect.size() == 0) fail("bench: no job in flight at aresetn");
    axil_reset(AXIL_RESET_CYCLES, 1);
    repeat (40) @(negedge clk_core);
    desc_pause = 0;
    read_expect(REG_DIAG_LOAD, 32'(DIAG_LOAD_DEFAULT), RESP_OKAY);
    read_expect(REG_CTRL, 32'd0, RESP_OKAY);
    wait_idle();
    desc_max_outstanding = 1000;
    check_counters();

    // Both together in mid-traffic, falling together, with the core released first and with the configuration
    // released first. The core can leave reset before the slave has cleared DIAG_LOAD, so the load is set to its
    // reset value first and every job sees one value.
    set_diag_load(DIAG_LOAD_DEFAULT);
    for (int order = 0; order < 3; order++) begin
      target = job_number + 1;
      queue_plain(3, 1, 14);
      wait_into_resource(target, 300);
      fork
        begin
          if (order == 2) repeat (CORE_RESET_CYCLES / 2) @(negedge clk_core);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          if (order == 1) repeat (AXIL_RESET_CYCLES / 2) axil_edge();
          axil_reset(AXIL_RESET_CYCLES);
        end
      join
      read_expect(REG_DIAG_LOAD, 32'(DIAG_LOAD_DEFAULT), RESP_OKAY);
      wait_idle();
      check_counters();
    end
    check_idle_status();

    // rst_core_n in each cycle of a counter clear crossing from aclk to clk_core
    for (int offset = 0; offset < 12; offset++) begin
      fork
        write_expect(REG_JOB_COUNT, 32'd0, 4'hF, RESP_OKAY);
        begin
          repeat (offset) @(negedge clk_core);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      read_expect(REG_JOB_COUNT, 32'd0, RESP_OKAY);
      wait_idle();
      check_counters();
    end

    // rst_core_n in each cycle of a DIAG_LOAD write, which the next job must carry
    for (int offset = 0; offset < 12; offset++) begin
      load = 24'(random_range(1, 1 << 20));
      fork
        set_diag_load(load);
        begin
          repeat (offset) @(negedge clk_core);
          core_reset(CORE_RESET_CYCLES, 0, offset < 8 ? PROBE_JOB : PROBE_SHORT);
        end
      join
      read_expect(REG_DIAG_LOAD, 32'(load), RESP_OKAY);
      wait_idle();
    end

    // rst_core_n in each cycle of a read of a core counter, which gives the count before or after the clear
    for (int offset = 0; offset < 12; offset++) begin
      count_before = 32'(reports_since_clear);
      fork
        axil_read(REG_JOB_COUNT, value, response);
        begin
          repeat (offset) @(negedge clk_core);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (response !== RESP_OKAY || (value !== count_before && value !== 32'd0))
        fail($sformatf("JOB_COUNT read across rst_core_n gave 0x%08h (%b), expected %0d or 0", value, response, count_before));
      wait_idle();
      check_counters();
    end

    // rst_core_n in each cycle of a table write, which the core reset must not disturb
    for (int offset = 0; offset < 12; offset++) begin
      fork
        write_dmrs_entry(43, 14'(random_range(1, 16383)));
        begin
          repeat (offset) @(negedge clk_core);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      read_expect(REG_DMRS + 12'(4 * 43), 32'(dmrs_table[43]), RESP_OKAY);
      wait_idle();
    end
    write_dmrs_entry(43, standard_dmrs_entry(43));

    // aresetn in each cycle of a read of a core counter
    for (int offset = 0; offset < 8; offset++) begin
      fork
        axil_read(REG_JOB_COUNT, value, response);
        begin
          repeat (offset) axil_edge();
          axil_reset(AXIL_RESET_CYCLES);
        end
      join
      read_expect(REG_JOB_COUNT, 32'(reports_since_clear), RESP_OKAY);
    end

    // aresetn in each cycle of a counter clear, which is either done or dropped with its access
    for (int offset = 0; offset < 8; offset++) begin
      count_before = 32'(reports_since_clear);
      fork
        axil_write(REG_JOB_COUNT, 32'd0, 4'hF, response);
        begin
          repeat (offset) axil_edge();
          axil_reset(AXIL_RESET_CYCLES);
        end
      join
      read_register(REG_JOB_COUNT, value);
      if (value !== count_before && value !== 32'd0)
        fail($sformatf("JOB_COUNT reads %0d after aresetn during its clear, expected %0d or 0", value, count_before));
      if (value === 32'd0) reports_since_clear = 0;
      queue_job(error_job());
      wait_idle();
      check_counters();
    end

    // aresetn in each cycle of a DIAG_LOAD write, after which the register and the next job have the reset value
    for (int offset = 0; offset < 8; offset++) begin
      load = 24'(random_range(1, 1 << 20));
      fork
        axil_write(REG_DIAG_LOAD, 32'(load), 4'hF, response);
        begin
          repeat (offset) axil_edge();
          axil_reset(AXIL_RESET_CYCLES);
        end
      join
      read_expect(REG_DIAG_LOAD, 32'(DIAG_LOAD_DEFAULT), RESP_OKAY);
    end
    queue_plain(1, 1, 4);
    wait_idle();

    // traffic after all of it, and the tables unchanged by every reset
    set_diag_load(24'h00_0100);
    queue_plain(2, 1, 14);
    wait_idle();
    check_tables();
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) value[8 * i +: 8] = strobe[i] ? data[8 * i +: 8] : old[8 * i +: 8];
    return value;
  endfunction

  // every register, byte strobes, unmapped addresses and the table rules
  task automatic test_axil();
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [3:0] strobe;
    logic [11:0] unmapped [10] = '{12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h478, 12'h4FC, 12'h5F0, 12'h6B0, 12'h800,
                                  12'hFFC};
    bench_job job;
    draw_t fields;
    int group;

    // reset values, after both resets with the core ports left idle
    fork
      core_reset(CORE_RESET_CYCLES, 0, PROBE_NONE);
      axil_reset(AXIL_RESET_CYCLES);
    join
    read_expect(REG_ID, ID_VALUE, RESP_OKAY);
    read_expect(REG_CTRL, 32'd0, RESP_OKAY);
    read_expect(REG_STATUS, 32'd1, RESP_OKAY);
    read_expect(REG_DIAG_LOAD, 32'(DIAG_LOAD_DEFAULT), RESP_OKAY);
    read_expect(REG_DROP_COUNT, 32'd0, RESP_OKAY);
    read_expect(REG_PARITY_COUNT, 32'd0, RESP_OKAY);
    read_expect(REG_JOB_COUNT, 32'd0, RESP_OKAY);
    check_tables();

    // read-write registers with every byte strobe
    expected = 32'(DIAG_LOAD_DEFAULT);
    for (int i = 0; i < 16; i++) begin
      strobe = 4'(i);
      data = random32();
      axil_write(REG_DIAG_LOAD, data, strobe, response);
      if (response !== RESP_OKAY) fail($sformatf("DIAG_LOAD write answered %b", response));
      expected = merge_bytes(expected, data, strobe) & 32'h00FF_FFFF;
      read_expect(REG_DIAG_LOAD, expected, RESP_OKAY);
    end
    diag_load_now = expected[23:0];
    expected = 0;
    for (int i = 0; i < 16; i++) begin
      strobe = 4'(i);
      data = random32();
      write_expect(REG_CTRL, data, strobe, RESP_OKAY);
      expected = merge_bytes(expected, data, strobe) & 32'h0000_0001;
      read_expect(REG_CTRL, expected, RESP_OKAY);
    end
    write_expect(REG_CTRL, 32'd0, 4'hF, RESP_OKAY);

    // read-only registers keep their value
    write_expect(REG_ID, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_expect(REG_ID, ID_VALUE, RESP_OKAY);
    write_expect(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_expect(REG_STATUS, 32'd1, RESP_OKAY);

    // address bits 1 and 0 are ignored
    write_expect(REG_DIAG_LOAD | 12'h003, 32'h0000_1234, 4'hF, RESP_OKAY);
    read_expect(REG_DIAG_LOAD | 12'h002, 32'h0000_1234, RESP_OKAY);
    diag_load_now = 24'h00_1234;

    // unmapped addresses
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0, RESP_SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    read_expect(REG_DIAG_LOAD, 32'(diag_load_now), RESP_OKAY);
    check_tables();

    // table words with byte strobes, when idle
    for (int i = 0; i < 6; i++) begin
      int word;
      word = random_range(0, 89);
      strobe = 4'(random_range(1, 15));
      data = random32();
      write_expect(word < 30 ? REG_PHASE12 + 12'(4 * word) : REG_PHASE24 + 12'(4 * (word - 30)), data, strobe,
                   RESP_OKAY);
      phase_table[word] = 24'(merge_bytes(32'(phase_table[word]), data, strobe));
    end
    for (int i = 0; i < 4; i++) begin
      int index;
      index = random_range(0, 43);
      strobe = 4'(random_range(1, 15));
      data = random32();
      old_value = 32'(dmrs_table[index]);
      axil_write(REG_DMRS + 12'(4 * index), data, strobe, response);
      if (response !== RESP_OKAY) fail($sformatf("DMRS entry write answered %b", response));
      read_expect(REG_DMRS + 12'(4 * index), merge_bytes(old_value, data, strobe) & 32'h3FFF, RESP_OKAY);
      write_dmrs_entry(index, standard_dmrs_entry(index));
    end
    check_tables();

    // counters clear on a write
    job = new_job(plain_desc(1, 4), 6000);
    job.send_desc = 0;
    queue_job(job);
    queue_plain(2, 1, 14);
    wait_idle();
    check_counters();
    write_expect(REG_DROP_COUNT, 32'h0, 4'hF, RESP_OKAY);
    drops_since_clear = 0;
    write_expect(REG_JOB_COUNT, 32'h5A5A_5A5A, 4'h0, RESP_OKAY);
    reports_since_clear = 0;
    check_counters();

    // a table write during traffic is refused and changes nothing
    queue_plain(3, 2, 14);
    while (rpt_expect.size() == 0) @(negedge clk_core);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS reads 0x%08h with jobs in flight", value));
    write_expect(REG_DMRS + 12'(4 * 42), 32'h0000_0204, 4'hF, RESP_SLVERR);
    write_expect(REG_PHASE12 + 12'(4 * 7), ~32'(phase_table[7]), 4'hF, RESP_SLVERR);
    write_expect(REG_PHASE24 + 12'(4 * 33), ~32'(phase_table[63]), 4'hF, RESP_SLVERR);

    // every table word refused once, each lane with new data
    for (int word = 0; word < 90; word++)
      write_expect(word < 30 ? REG_PHASE12 + 12'(4 * word) : REG_PHASE24 + 12'(4 * (word - 30)), ~32'(phase_table[word]),
                   4'hF, RESP_SLVERR);
    for (int index = 0; index < 44; index++)
      write_expect(REG_DMRS + 12'(4 * index), ~32'(dmrs_table[index]), 4'hF, RESP_SLVERR);
    check_tables();
    read_expect(REG_DMRS + 12'(4 * 42), 32'(dmrs_table[42]), RESP_OKAY);
    read_expect(REG_PHASE12 + 12'(4 * 7), 32'(phase_table[7]), RESP_OKAY);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0) fail("bench: the jobs ended before the last refused table write");
    wait_idle();

    // a table write when idle takes effect on the next jobs
    group = random_range(0, 29);
    write_dmrs_entry(42, 14'b00_0010_0000_0100);
    data = random32();
    write_expect(REG_PHASE12 + 12'(4 * group), data, 4'hF, RESP_OKAY);
    phase_table[group] = data[23:0];
    data = random32();
    write_expect(REG_PHASE24 + 12'(4 * (2 * group)), data, 4'hF, RESP_OKAY);
    phase_table[30 + 2 * group] = data[23:0];
    for (int prb_count = 1; prb_count <= 2; prb_count++) begin
      fields = draw(prb_count, 0);
      queue_job(new_job(make_desc(take_tag(), 1'b0, prb_count, 30, 200, 0, 14, 1'b1, 1'b0,
                                  30 * (fields.identity % 34) + group, fields.slot, 0, 1'b0, 0), 6000));
    end
    wait_idle();
    write_dmrs_entry(42, standard_dmrs_entry(42));

    // a write and a read of one register in the same cycle: the read returns the old value
    old_value = 32'(diag_load_now);
    data = 32'(24'(random32()));
    fork
      set_diag_load(data[23:0]);
      axil_read(REG_DIAG_LOAD, value, response);
    join
    if (value !== old_value)
      fail($sformatf("read of DIAG_LOAD in the cycle of its write gave 0x%08h, old value 0x%08h, new 0x%08h", value,
                     old_value, data));
    read_expect(REG_DIAG_LOAD, data, RESP_OKAY);
    queue_plain(1, 1, 14);
    wait_idle();

    // every table word inverted, each with a read of it taken in the cycle of the write
    for (int word = 0; word < 90; word++) begin
      table_write_read(word < 30 ? REG_PHASE12 + 12'(4 * word) : REG_PHASE24 + 12'(4 * (word - 30)),
                       32'(phase_table[word]), ~32'(phase_table[word]));
      phase_table[word] = ~phase_table[word];
    end
    for (int index = 0; index < 44; index++) begin
      table_write_read(REG_DMRS + 12'(4 * index), 32'(dmrs_table[index]), ~32'(dmrs_table[index]));
      dmrs_table[index] = ~dmrs_table[index];
    end
    check_tables();
  endtask

  // A table write and a read of its word taken in one cycle, with the read performed a cycle after the write
  // because the data of an earlier read is still held. The word changes a cycle after the write, so the read
  // returns the old word.
  task automatic table_write_read(input logic [11:0] address, input logic [31:0] old_word, input logic [31:0] data);
    logic [31:0] value;
    logic [1:0] response;
    s_axil_rready = 1'b0;
    axil_read(address, value, response);
    if (value !== old_word) fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, value, old_word));
    fork
      write_expect(address, data, 4'hF, RESP_OKAY);
      begin
        axil_edge();
        s_axil_arvalid = 1'b1;
        s_axil_araddr = address;
        while (s_axil_arready !== 1'b1) axil_edge();
        axil_edge();
        s_axil_arvalid = 1'b0;
        axil_edge();
        s_axil_rready = 1'b1;
        axil_edge();
        if (s_axil_rvalid !== 1'b0) fail($sformatf("rvalid still high after the read data of 0x%03h was taken", address));
        while (s_axil_rvalid !== 1'b1) axil_edge();
        value = s_axil_rdata;
        axil_edge();
      end
    join
    if (value !== old_word)
      fail($sformatf("read of 0x%03h taken with its write gave 0x%08h, old word 0x%08h, written 0x%08h", address, value,
                     old_word, data));
  endtask

  // start of every run
  task automatic start_up(input int order);
    rst_core_n = order == 2;
    aresetn = order == 1;
    scan_en = 1'b0;
    scan_in = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_rready = 1'b1;

    // Both resets at their minimum length from the start state, then an access on every port in the first cycle
    // that takes one. Order 0 releases both in one cycle, order 1 resets the core while the slave runs on from its
    // start state and then the slave, and order 2 the other way round. The tables are not loaded yet, so the
    // first descriptor breaks a field rule.
    case (order)
      1: begin
        // the pin is already low for the edge before the task's first cycle
        core_reset(CORE_RESET_CYCLES - 1);
        axil_reset(AXIL_RESET_CYCLES);
      end
      2: begin
        // the pin is already low for the edge before the task's first cycle
        axil_reset(AXIL_RESET_CYCLES - 1);
        core_reset(CORE_RESET_CYCLES);
      end
      default: begin
        repeat (CORE_RESET_CYCLES - 1) @(negedge clk_core);
        offer_probes(PROBE_SHORT);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        aresetn = 1'b1;
        read_expect(REG_ID, ID_VALUE, RESP_OKAY);
        if (!axil_first_read) fail("first read after aresetn not taken at edge 3");
        check_first_core_access();
      end
    endcase
    wait_idle();
    load_tables();
  endtask

  initial begin : main
    int seed;
    int start_order;
    logic [31:0] value;
    errors = 0;
    messages = 0;
    judge = 0;
    job_number = 0;
    next_tag = 1;
    desc_pause = 0;
    desc_max_outstanding = 1000;
    re_pause = 0;
    re_stall_cycles = 0;
    re_beats = 0;
    sym_stall_percent = 0;
    rpt_stall_percent = 0;
    core_first_desc = 0;
    core_first_re = 0;
    axil_first_write = 0;
    axil_first_read = 0;
    rpt_hold_second = 0;
    rpt_second_held = 0;
    reports_since_clear = 0;
    drops_since_clear = 0;
    parity_reads_expected = 0;
    diag_load_now = DIAG_LOAD_DEFAULT;
    cycle_limit = 400000;
    rst_core_n = 1'b0;
    aresetn = 1'b0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    start_order = 0;
    void'($value$plusargs("start=%d", start_order));
    message_limit = 60;
    void'($value$plusargs("messages=%d", message_limit));
    figure_limit = 4.0;
    void'($value$plusargs("limit=%f", figure_limit));
    random_seed(32'(seed));
    timing_state = 32'(seed) * 32'h2545_F491 + 32'd77;
    bench_phase_table(phase_table);
    for (int i = 0; i < 44; i++) dmrs_table[i] = standard_dmrs_entry(i);

    start_up(start_order);
    set_diag_load(24'(random_range(64, 4096)));

    case (test_name)
      "workload": test_stream(1, 40, 4, "cycles_per_vector");
      "prb4": test_stream(4, 5, 1, "cycles_per_vector_prb4");
      "prb16": begin
        test_stream(16, 3, 1, "cycles_per_vector_prb16");
        test_stream(15, 4, 1, "cycles_per_vector_prb15", 260, 0);
      end
      // +limit applies to the 1-PRB stream alone; the wider streams hold 4 cycles per vector at every lane count
      "dmrs": begin
        set_diag_load(24'd8);
        test_stream(1, 40, 4, "cycles_per_vector_dmrs", 3, 250, 1'b1);
        figure_limit = 4.0;
        test_stream(4, 5, 1, "cycles_per_vector_dmrs_prb4", 3, 250, 1'b1);
        test_stream(15, 4, 1, "cycles_per_vector_dmrs_prb15", 3, 250, 1'b1);
        test_stream(16, 5, 1, "cycles_per_vector_dmrs_prb16", 3, 250, 1'b1);
      end
      "random": test_random(12, seed);
      "short": test_short();
      "malformed": test_malformed();
      "resets": test_resets();
      "axil": test_axil();
      "edge": begin
        test_weak();
        test_edge();
        test_interferer();
        test_strong();
      end
      "interferer": test_interferer();
      "weak": test_weak();
      "strong": test_strong();
      "papr": test_papr();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check_idle_status();
    check_counters();
    repeat (100) @(negedge clk_core);
    if (sym_expect.size() != 0 || rpt_expect.size() != 0) fail("outputs still expected at the end");
    begin
      int with_symbols;
      int clamped;
      with_symbols = 0;
      clamped = 0;
      foreach (all_jobs[i])
        if (all_jobs[i].has_symbols && !all_jobs[i].lost) begin
          with_symbols++;
          clamped += int'(all_jobs[i].report0[13]);
        end
      $display("test=%s: %0d jobs, %0d with symbols, %0d of them with pivot_clamped expected, %0d errors, %0d cycles",
               test_name, all_jobs.size(), with_symbols, clamped, errors, cycle);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
