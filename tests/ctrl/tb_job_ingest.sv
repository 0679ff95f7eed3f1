`timescale 1ps/1ps

module tb_job_ingest;
  import pucch_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #339 clk = ~clk;

  // ports of the units under test
  logic                   s_desc_valid = 1'b0;
  logic                   s_desc_ready;
  logic [63:0]            s_desc_data = '0;
  logic                   s_re_tvalid = 1'b0;
  logic                   s_re_tready;
  logic [63:0]            s_re_tdata = '0;
  logic [20:0]            s_re_tuser = '0;
  logic                   s_re_tlast = 1'b0;
  logic                   parity_invert = 1'b0;
  logic                   queue_valid;
  logic                   queue_ready;
  desc_t                  queue_desc;
  logic                   queue_error;
  logic                   queue_more;
  logic [5:0]             dmrs_rd_idx;
  logic [13:0]            dmrs_rd_mask;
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
  logic                   hop_done;
  logic [SLOT_W-1:0]      hop_slot;
  logic                   hop_index;
  logic                   symbol_done;
  logic [2:0]             symbol_offset;
  logic                   res_done;
  logic [SLOT_W-1:0]      res_slot;
  logic                   res_tlast_early;
  logic                   res_tlast_late;
  logic                   res_tuser_mismatch;
  logic                   ring_wr_valid;
  logic                   ring_wr_ready;
  logic [RING_ADDR_W-1:0] ring_wr_addr;
  logic [RING_WORD_W-1:0] ring_wr_data;
  logic [31:0]            drop_count;
  logic                   drop_clear = 1'b0;
  logic                   rd0_req = 1'b0;
  logic [RING_ADDR_W-1:0] rd0_addr = '0;
  logic                   rd0_grant;
  logic                   rd0_valid;
  logic [VEC_W-1:0]       rd0_data;
  logic                   rd1_req = 1'b0;
  logic [RING_ADDR_W-1:0] rd1_addr = '0;
  logic                   rd1_grant;
  logic                   rd1_valid;
  logic [VEC_W-1:0]       rd1_data;
  logic [1:0]             ring_parity_error;
  logic [31:0]            parity_count;
  logic                   dmrs_job_valid;
  logic                   dmrs_job_ready = 1'b1;
  logic [SLOT_W-1:0]      dmrs_job_slot;
  desc_t                  dmrs_job_desc;
  logic                   est_cmd_valid;
  logic                   est_cmd_ready = 1'b0;
  hop_cmd_t               est_cmd;
  logic                   est_done = 1'b0;
  logic                   mtx_cmd_valid;
  logic                   mtx_cmd_ready = 1'b0;
  hop_cmd_t               mtx_cmd;
  logic                   mtx_done = 1'b0;
  logic [15:0]            mtx_sinr = '0;
  logic                   mtx_pivot_clamped = 1'b0;
  logic                   comb_cmd_valid;
  logic                   comb_cmd_ready = 1'b0;
  hop_cmd_t               comb_cmd;
  logic                   comb_done = 1'b0;
  logic                   sym_job_done = 1'b0;
  logic [TAG_W-1:0]       sym_job_tag = '0;
  logic                   report_valid;
  logic                   report_ready = 1'b1;
  report_t                report;
  logic                   core_busy;
  logic [31:0]            job_count;

  desc_queue u_desc_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_desc_valid (s_desc_valid),
    .s_desc_ready (s_desc_ready),
    .s_desc_data  (s_desc_data),
    .queue_valid  (queue_valid),
    .queue_ready  (queue_ready),
    .queue_desc   (queue_desc),
    .queue_error  (queue_error),
    .queue_more   (queue_more)
  );

  re_ingest u_re_ingest (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_re_tvalid        (s_re_tvalid),
    .s_re_tready        (s_re_tready),
    .s_re_tdata         (s_re_tdata),
    .s_re_tuser         (s_re_tuser),
    .s_re_tlast         (s_re_tlast),
    .parity_invert      (parity_invert),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .lookup_done        (lookup_done),
    .lookup_hit         (lookup_hit),
    .lookup_slot        (lookup_slot),
    .lookup_desc        (lookup_desc),
    .lookup_base        (lookup_base),
    .reserve_valid      (reserve_valid),
    .reserve_slot       (reserve_slot),
    .reserve_done       (reserve_done),
    .hop_done           (hop_done),
    .hop_slot           (hop_slot),
    .hop_index          (hop_index),
    .symbol_done        (symbol_done),
    .symbol_offset      (symbol_offset),
    .res_done           (res_done),
    .res_slot           (res_slot),
    .res_tlast_early    (res_tlast_early),
    .res_tlast_late     (res_tlast_late),
    .res_tuser_mismatch (res_tuser_mismatch),
    .ring_wr_valid      (ring_wr_valid),
    .ring_wr_ready      (ring_wr_ready),
    .ring_wr_addr       (ring_wr_addr),
    .ring_wr_data       (ring_wr_data),
    .drop_count         (drop_count),
    .drop_clear         (drop_clear)
  );

  job_ctrl u_job_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .queue_valid           (queue_valid),
    .queue_ready           (queue_ready),
    .queue_desc            (queue_desc),
    .queue_error           (queue_error),
    .queue_more            (queue_more),
    .diag_load             (diag_load),
    .dmrs_rd_idx           (dmrs_rd_idx),
    .dmrs_rd_mask          (dmrs_rd_mask),
    .lookup_valid          (lookup_valid),
    .lookup_tag            (lookup_tag),
    .lookup_done           (lookup_done),
    .lookup_hit            (lookup_hit),
    .lookup_slot           (lookup_slot),
    .lookup_desc           (lookup_desc),
    .lookup_base           (lookup_base),
    .reserve_valid         (reserve_valid),
    .reserve_slot          (reserve_slot),
    .reserve_done          (reserve_done),
    .ingest_hop_done       (hop_done),
    .ingest_hop_slot       (hop_slot),
    .ingest_hop_index      (hop_index),
    .ingest_symbol_done    (symbol_done),
    .ingest_symbol_offset  (symbol_offset),
    .ingest_res_done       (res_done),
    .ingest_res_slot       (res_slot),
    .ingest_tlast_early    (res_tlast_early),
    .ingest_tlast_late     (res_tlast_late),
    .ingest_tuser_mismatch (res_tuser_mismatch),
    .ring_parity_error     (ring_parity_error),
    .dmrs_job_valid        (dmrs_job_valid),
    .dmrs_job_ready        (dmrs_job_ready),
    .dmrs_job_slot         (dmrs_job_slot),
    .dmrs_job_desc         (dmrs_job_desc),
    .est_cmd_valid         (est_cmd_valid),
    .est_cmd_ready         (est_cmd_ready),
    .est_cmd               (est_cmd),
    .est_done              (est_done),
    .mtx_cmd_valid         (mtx_cmd_valid),
    .mtx_cmd_ready         (mtx_cmd_ready),
    .mtx_cmd               (mtx_cmd),
    .mtx_done              (mtx_done),
    .mtx_sinr              (mtx_sinr),
    .mtx_pivot_clamped     (mtx_pivot_clamped),
    .comb_cmd_valid        (comb_cmd_valid),
    .comb_cmd_ready        (comb_cmd_ready),
    .comb_cmd              (comb_cmd),
    .comb_done             (comb_done),
    .sym_job_done          (sym_job_done),
    .sym_job_tag           (sym_job_tag),
    .report_valid          (report_valid),
    .report_ready          (report_ready),
    .report                (report),
    .core_busy             (core_busy),
    .job_count             (job_count),
    .job_count_clear       (1'b0)
  );

  re_ring u_re_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .wr_valid     (ring_wr_valid),
    .wr_ready     (ring_wr_ready),
    .wr_addr      (ring_wr_addr),
    .wr_data      (ring_wr_data),
    .rd0_req      (rd0_req),
    .rd0_addr     (rd0_addr),
    .rd0_grant    (rd0_grant),
    .rd0_valid    (rd0_valid),
    .rd0_data     (rd0_data),
    .rd1_req      (rd1_req),
    .rd1_addr     (rd1_addr),
    .rd1_grant    (rd1_grant),
    .rd1_valid    (rd1_valid),
    .rd1_data     (rd1_data),
    .parity_error (ring_parity_error),
    .parity_count (parity_count),
    .parity_clear (1'b0)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // diagonal load, changed now and then; every job must carry the value it was accepted with
  logic [23:0] diag_load = 24'h00abcd;
  logic [23:0] accepted_diag [256];
  int          diag_changes = 0;

  always @(posedge clk) begin
    if (rst_n && u_job_ctrl.accept_write) begin
      accepted_diag[queue_desc.tag] = diag_load;
    end
  end

  initial begin
    forever begin
      repeat ($urandom_range(3000, 300)) @(posedge clk);
      #1;
      diag_load = 24'($urandom());
      diag_changes++;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  // dmrs position table: index (N - 4) * 4 + hopping * 2 + add_dmrs
  logic [13:0] dmrs_table [44];

  assign dmrs_rd_mask = dmrs_table[dmrs_rd_idx];

  initial begin
    for (int n = 4; n <= 14; n++) begin
      for (int hopping = 0; hopping < 2; hopping++) begin
        for (int add = 0; add < 2; add++) begin
          logic [13:0] mask;
          int half;
          half = n / 2;
          if (n == 4 && !hopping) begin
            mask = 14'b10;
          end
          else begin
            mask = (14'd1 << 1) | (14'd1 << (half + 1));
            if (add && half + 3 < n) begin
              mask |= 14'd1 << (half + 3);
            end
          end
          dmrs_table[(n - 4) * 4 + hopping * 2 + add] = mask;
        end
      end
    end
    // no dmrs inside the resource, and three in one hop
    dmrs_table[(5 - 4) * 4 + 2] = 14'b10_0000_0000_0000;
    dmrs_table[(12 - 4) * 4 + 2] = 14'b00_0000_0000_0111;
  end

  // resources and what each one must report
  typedef enum {
    NORMAL,
    EARLY,
    LATE,
    MISMATCH,
    UNMATCHED,
    FIELD_ERROR,
    DMRS_ERROR,
    PASSED_OVER,
    PARITY
  } kind_t;

  typedef struct {
    desc_t desc;
    kind_t kind;
    int    beats;
    int    cut;
  } resource_t;

  resource_t resources [$];
  report_t   expected_reports [$];
  int        expected_index [$];
  int        generation = 0;
  int        expected_drops = 0;
  int        jobs_with_symbols = 0;
  bit        pivot_tags [256];
  bit        symbol_tags [256];

  function automatic logic [13:0] resource_mask(input desc_t d);
    logic [13:0] mask;
    mask = dmrs_table[(int'(d.symbol_count) - 4) * 4 + int'(d.hopping) * 2 + int'(d.add_dmrs)];
    return mask & ((14'd1 << d.symbol_count) - 14'd1);
  endfunction

  function automatic logic [6:0] hop_mask(input desc_t d, input int hop);
    int half;
    half = int'(d.symbol_count) / 2;
    return hop == 0 ? 7'(resource_mask(d) & ((14'd1 << half) - 14'd1)) : 7'(resource_mask(d) >> half);
  endfunction

  function automatic logic [63:0] beat_data(input logic [7:0] tag, input int symbol, input int prb, input int subcarrier,
                                            input int beat);
    logic [63:0] value;
    value = {tag, 4'(symbol), 4'(prb), 4'(subcarrier), 2'(beat), 42'd0};
    value ^= {32'h9e37_79b9 * (int'(tag) * 977 + symbol * 131 + prb * 17 + subcarrier * 5 + beat + 1),
              32'h85eb_ca6b * (int'(tag) + symbol * 7 + prb * 3 + subcarrier * 11 + beat * 13 + 5)};
    return value;
  endfunction

  function automatic logic [VEC_W-1:0] vector_data(input logic [7:0] tag, input int symbol, input int prb,
                                                   input int subcarrier);
    logic [VEC_W-1:0] value;
    for (int b = 0; b < 4; b++) begin
      value[64*b +: 64] = beat_data(tag, symbol, prb, subcarrier, b);
    end
    return value;
  endfunction

  function automatic desc_t make_desc(input logic [7:0] tag, input int prbs, input int symbols, input bit hopping,
                                      input bit add_dmrs);
    desc_t d;
    d = '0;
    d.tag = tag;
    d.prb_count_m1 = 4'(prbs - 1);
    d.symbol_count = 4'(symbols);
    d.start_symbol = 4'(14 - symbols);
    d.prb_start0 = 9'(10 + int'(tag) % 200);
    d.prb_start1 = 9'(30 + int'(tag) % 150);
    d.hopping = hopping;
    d.add_dmrs = add_dmrs;
    d.hopping_id = 10'(tag);
    d.slot = 8'(int'(tag) % 160);
    d.hop_mode = 2'(int'(tag) % 3);
    return d;
  endfunction

  function automatic int total_beats(input desc_t d);
    return (int'(d.prb_count_m1) + 1) * 12 * int'(d.symbol_count) * 4;
  endfunction

  function automatic void add_resource(input desc_t d, input kind_t kind, input int cut);
    resource_t r;
    report_t expected;
    bit symbols;
    r.desc = d;
    r.kind = kind;
    r.cut = cut;
    r.beats = kind == EARLY ? cut : (kind == LATE ? total_beats(d) + cut : total_beats(d));
    if (kind == PASSED_OVER) begin
      r.beats = 0;
    end
    resources.push_back(r);
    if (kind == UNMATCHED) begin
      expected_drops += r.beats;
      return;
    end
    symbols = kind inside {NORMAL, LATE, MISMATCH, PARITY};
    expected = '0;
    expected.tag = d.tag;
    expected.desc_error = kind inside {FIELD_ERROR, DMRS_ERROR};
    expected.missing_data = kind == PASSED_OVER;
    expected.tlast_early = kind == EARLY;
    expected.tlast_late = kind == LATE;
    expected.tuser_mismatch = kind == MISMATCH;
    expected.parity_error = kind == PARITY;
    expected.pivot_clamped = symbols && d.tag[2:0] == 3'd5;
    pivot_tags[d.tag] = expected.pivot_clamped;
    symbol_tags[d.tag] = symbols;
    if (symbols) begin
      expected.sinr0 = {d.tag, 7'd0, hop_mask(d, 0) == 0};
      expected.sinr1 = {d.tag, 7'd0, hop_mask(d, 1) != 0};
      jobs_with_symbols++;
    end
    expected_reports.push_back(expected);
    expected_index.push_back(resources.size() - 1);
  endfunction

  // descriptor source, at most three resources ahead of the RE source
  int descriptors_sent = 0;
  int resources_started = 0;
  int descriptor_lead = 3;
  int valid_percent = 100;

  initial begin
    wait (rst_n);
    forever begin
      @(posedge clk);
      #1;
      if (descriptors_sent < resources.size() && descriptors_sent < resources_started + descriptor_lead) begin
        if (resources[descriptors_sent].kind == UNMATCHED) begin
          descriptors_sent++;
        end
        else begin
          s_desc_valid = 1'b1;
          s_desc_data = resources[descriptors_sent].desc;
          forever begin
            @(negedge clk);
            if (s_desc_ready) begin
              break;
            end
          end
          @(posedge clk);
          #1;
          s_desc_valid = 1'b0;
          descriptors_sent++;
        end
      end
    end
  end

  // RE source
  task automatic send_beat(input logic [63:0] data, input logic [20:0] user, input bit last);
    while ($urandom_range(99) >= valid_percent) begin
      s_re_tvalid = 1'b0;
      @(posedge clk);
      #1;
    end
    s_re_tvalid = 1'b1;
    s_re_tdata = data;
    s_re_tuser = user;
    s_re_tlast = last;
    forever begin
      @(negedge clk);
      if (s_re_tready) begin
        break;
      end
    end
    @(posedge clk);
    #1;
    s_re_tvalid = 1'b0;
  endtask

  // input stalls while the back-to-back resources stream in
  bit stream_measured = 1'b0;
  int stream_stalls = 0;
  int stream_beats = 0;

  always @(posedge clk) begin
    if (rst_n && stream_measured && s_re_tvalid) begin
      stream_beats++;
      stream_stalls += !s_re_tready;
    end
  end

  int first_beat_cycle = 0;
  int last_beat_cycle = 0;
  int vectors_sent = 0;

  initial begin
    wait (rst_n);
    @(posedge clk);
    #1;
    for (int k = 0; ; k++) begin
      resource_t r;
      int prbs;
      int sent;
      int mismatch_vector;
      wait (k < resources.size());
      r = resources[k];
      prbs = int'(r.desc.prb_count_m1) + 1;
      wait (descriptors_sent > k);
      resources_started = k + 1;
      if (r.kind == PARITY) begin
        parity_invert = 1'b1;
      end
      mismatch_vector = r.kind == MISMATCH ? 12 * prbs * int'(r.desc.symbol_count) / 2 + 5 : -1;
      sent = 0;
      for (int symbol = 0; symbol < int'(r.desc.symbol_count) && sent < r.beats; symbol++) begin
        int start;
        start = symbol < int'(r.desc.symbol_count) / 2 || !r.desc.hopping ? int'(r.desc.prb_start0) :
                int'(r.desc.prb_start1);
        for (int p = 0; p < prbs && sent < r.beats; p++) begin
          for (int s = 0; s < 12 && sent < r.beats; s++) begin
            logic [20:0] user;
            user = {r.desc.tag, 4'(symbol), 9'(start + p)};
            if ((symbol * prbs + p) * 12 + s == mismatch_vector) begin
              user[8:0] = user[8:0] + 9'd1;
            end
            for (int b = 0; b < 4 && sent < r.beats; b++) begin
              if (sent == 0 && k == 0) begin
                first_beat_cycle = cycle;
              end
              send_beat(beat_data(r.desc.tag, symbol, p, s, b), user, sent + 1 == r.beats);
              sent++;
            end
            vectors_sent++;
          end
        end
      end
      while (sent < r.beats) begin
        send_beat(64'hbad0_bad0_bad0_bad0, {r.desc.tag, 13'h1fff}, sent + 1 == r.beats);
        sent++;
      end
      last_beat_cycle = cycle;
      parity_invert = 1'b0;
    end
  end

  // sequence generator stand-in
  int dmrs_jobs = 0;

  always @(posedge clk) begin
    if (rst_n && dmrs_job_valid && dmrs_job_ready) begin
      dmrs_jobs++;
      check($sformatf("sequence job for tag %h has no symbols", dmrs_job_desc.tag),
            resource_mask(dmrs_job_desc) != 0);
    end
  end

  // ring reader shared by the stage stand-ins: every vector of the given symbols of the hop is read and compared
  int comb_read_gap = 0;

  task automatic read_hop(input int port, input hop_cmd_t command, input string stage, input logic [6:0] symbols);
    int vectors;
    int errors;
    int prbs;
    int start_generation;
    int offset [$];
    logic [VEC_W-1:0] expected [$];
    start_generation = generation;
    prbs = int'(command.prb_count);
    errors = 0;
    for (int i = 0; i < 12 * prbs * int'(command.sym_count); i++) begin
      if (symbols[i / (12 * prbs)]) begin
        offset.push_back(i);
        expected.push_back(vector_data(command.tag, int'(command.sym_first) + i / (12 * prbs), (i / 12) % prbs,
                                       i % 12));
      end
    end
    vectors = offset.size();
    fork
      begin
        for (int i = 0; i < vectors; i++) begin
          if (port == 0) begin
            rd0_req = 1'b1;
            rd0_addr = command.ring_base + RING_ADDR_W'(offset[i]);
          end
          else begin
            rd1_req = 1'b1;
            rd1_addr = command.ring_base + RING_ADDR_W'(offset[i]);
          end
          forever begin
            @(negedge clk);
            if ((port == 0 ? rd0_grant : rd1_grant) || generation != start_generation) begin
              break;
            end
          end
          @(posedge clk);
          #1;
          if (generation != start_generation) begin
            break;
          end
          if (port == 1 && comb_read_gap > 0) begin
            rd1_req = 1'b0;
            repeat (comb_read_gap) @(posedge clk);
            #1;
          end
        end
        if (port == 0) begin
          rd0_req = 1'b0;
        end
        else begin
          rd1_req = 1'b0;
        end
      end
      begin
        for (int i = 0; i < vectors; i++) begin
          forever begin
            @(negedge clk);
            if ((port == 0 ? rd0_valid : rd1_valid) || generation != start_generation) begin
              break;
            end
          end
          if (generation != start_generation) begin
            break;
          end
          errors += (port == 0 ? rd0_data : rd1_data) != expected[i];
        end
      end
    join
    if (generation == start_generation) begin
      check($sformatf("%s reads tag %h hop %0d: %0d of %0d vectors wrong", stage, command.tag, command.hop, errors,
                      vectors), errors == 0);
    end
  endtask

  // the hop fields every stage gets
  logic [1:0] given_slot [256][2];

  task automatic check_command(input hop_cmd_t command, input string stage);
    resource_t r;
    int found;
    found = -1;
    foreach (resources[k]) begin
      if (resources[k].desc.tag == command.tag && resources[k].kind != UNMATCHED) begin
        found = k;
      end
    end
    check($sformatf("%s command for unknown tag %h", stage, command.tag), found >= 0);
    if (found < 0) begin
      return;
    end
    r = resources[found];
    check($sformatf("%s command for tag %h of a job without symbols", stage, command.tag),
          r.kind inside {NORMAL, LATE, MISMATCH, PARITY} || (stage != "combining"));
    check($sformatf("%s tag %h hop %0d fields", stage, command.tag, command.hop),
          command.prb_count == 5'(int'(r.desc.prb_count_m1) + 1) &&
          command.sym_first == (command.hop ? r.desc.symbol_count / 2 : 4'd0) &&
          command.sym_count == 3'(command.hop ? r.desc.symbol_count - r.desc.symbol_count / 2 : r.desc.symbol_count / 2) &&
          command.dmrs_mask == hop_mask(r.desc, command.hop) && command.last_hop == command.hop &&
          command.format4 == r.desc.format4);
    check($sformatf("%s tag %h diagonal load %h, accepted with %h", stage, command.tag, command.diag_load,
                    accepted_diag[command.tag]), command.diag_load == accepted_diag[command.tag]);
  endtask

  // estimation stand-in
  initial begin
    hop_cmd_t command;
    int work_generation;
    forever begin
      @(posedge clk);
      #1;
      est_cmd_ready = 1'b1;
      forever begin
        @(negedge clk);
        if (est_cmd_valid) begin
          break;
        end
      end
      command = est_cmd;
      @(posedge clk);
      #1;
      est_cmd_ready = 1'b0;
      check_command(command, "estimation");
      check($sformatf("estimation of hop %0d of tag %h without dmrs", command.hop, command.tag),
            command.dmrs_mask != 0);
      check("cov_shift", command.cov_shift == 4'($clog2(12 * int'(command.prb_count) * $countones(command.dmrs_mask))));
      given_slot[command.tag][command.hop] = command.est_slot;
      work_generation = generation;
      // only the DMRS symbols are in the ring for certain at the dispatch
      read_hop(0, command, "estimation", command.dmrs_mask);
      repeat ($urandom_range(10)) @(posedge clk);
      #1;
      est_done = generation == work_generation;
      @(posedge clk);
      #1;
      est_done = 1'b0;
    end
  end

  // matrix stand-in
  initial begin
    hop_cmd_t command;
    int work_generation;
    forever begin
      @(posedge clk);
      #1;
      mtx_cmd_ready = 1'b1;
      forever begin
        @(negedge clk);
        if (mtx_cmd_valid) begin
          break;
        end
      end
      command = mtx_cmd;
      @(posedge clk);
      #1;
      mtx_cmd_ready = 1'b0;
      check_command(command, "matrix");
      check("matrix slot", command.est_slot == given_slot[command.tag][command.hop]);
      work_generation = generation;
      repeat ($urandom_range(40, 10)) @(posedge clk);
      #1;
      mtx_done = generation == work_generation;
      mtx_sinr = {command.tag, 7'd0, command.hop};
      mtx_pivot_clamped = pivot_tags[command.tag];
      @(posedge clk);
      #1;
      mtx_done = 1'b0;
    end
  end

  // combining and output stand-in
  initial begin
    hop_cmd_t command;
    int work_generation;
    forever begin
      @(posedge clk);
      #1;
      comb_cmd_ready = 1'b1;
      forever begin
        @(negedge clk);
        if (comb_cmd_valid) begin
          break;
        end
      end
      command = comb_cmd;
      @(posedge clk);
      #1;
      comb_cmd_ready = 1'b0;
      check_command(command, "combining");
      check($sformatf("combining tag %h hop %0d weights slot", command.tag, command.hop),
            command.use_slot == given_slot[command.tag][command.dmrs_mask != 0 ? command.hop : !command.hop]);
      work_generation = generation;
      read_hop(1, command, "combining", 7'h7f);
      comb_done = generation == work_generation;
      @(posedge clk);
      #1;
      comb_done = 1'b0;
      if (command.last_hop) begin
        repeat (5) @(posedge clk);
        #1;
        sym_job_done = generation == work_generation;
        sym_job_tag = command.tag;
        @(posedge clk);
        #1;
        sym_job_done = 1'b0;
      end
    end
  end

  // Ring space never runs over what the ring holds, every write lands in reserved space (the span that ends at the
  // next free address), and hop 1 waits for its grant.
  int ring_space_errors = 0;
  int hop1_waits = 0;
  int hop1_withdrawn = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int used;
      int offset;
      used = 4096 - int'(u_job_ctrl.ring_free);
      offset = (int'(ring_wr_addr) - int'(u_job_ctrl.ring_next) + used + 8192) % 4096;
      ring_space_errors += u_job_ctrl.ring_free > 13'd4096;
      ring_space_errors += ring_wr_valid && ring_wr_ready && offset >= used;
      hop1_waits += u_re_ingest.hop1_wait && u_re_ingest.head_valid;
      hop1_withdrawn += reserve_valid && !reserve_done && u_re_ingest.store && u_re_ingest.head_last;
    end
  end

  task automatic check_ring_returned(input string when);
    check($sformatf("ring space overrun %0d times %s", ring_space_errors, when), ring_space_errors == 0);
    check($sformatf("ring space %0d of 4096 free %s", u_job_ctrl.ring_free, when), u_job_ctrl.ring_free == 13'd4096);
  endtask

  // reports
  int reports_seen = 0;
  int first_report_cycle [$];

  always @(posedge clk) begin
    if (rst_n && report_valid && report_ready) begin
      first_report_cycle.push_back(cycle);
      if (expected_reports.size() == 0) begin
        check($sformatf("unexpected report for tag %h", report.tag), 0);
      end
      else begin
        report_t expected;
        expected = expected_reports.pop_front();
        void'(expected_index.pop_front());
        check($sformatf("report %p, expected %p", report, expected), report == expected);
      end
      reports_seen++;
    end
  end

  always @(posedge clk) begin
    #1;
    report_ready = $urandom_range(99) < 80;
  end

  initial begin
    #2ms;
    $fatal(1, "job_ingest: watchdog expired with %0d reports outstanding", expected_reports.size());
  end

  // scenario
  int shapes [7] = '{1, 2, 3, 4, 5, 6, 8};

  initial begin
    int tag;
    desc_t d;

    tag = 1;

    // every kind of resource, among normal ones of several shapes
    add_resource(make_desc(8'(tag++), 1, 14, 1, 0), NORMAL, 0);
    add_resource(make_desc(8'(tag++), 2, 4, 0, 0), NORMAL, 0);
    add_resource(make_desc(8'(tag++), 1, 7, 1, 1), NORMAL, 0);
    add_resource(make_desc(8'(200), 1, 4, 0, 0), UNMATCHED, 0);
    add_resource(make_desc(8'(tag++), 3, 9, 0, 1), NORMAL, 0);
    add_resource(make_desc(8'(tag++), 1, 14, 1, 0), PASSED_OVER, 0);
    add_resource(make_desc(8'(tag++), 4, 10, 1, 0), NORMAL, 0);
    add_resource(make_desc(8'(tag++), 1, 14, 1, 0), EARLY, 100);
    add_resource(make_desc(8'(tag++), 1, 8, 1, 0), LATE, 7);
    add_resource(make_desc(8'(tag++), 2, 6, 1, 0), MISMATCH, 0);
    d = make_desc(8'(tag++), 7, 6, 1, 0);
    add_resource(d, FIELD_ERROR, 0);
    add_resource(make_desc(8'(tag++), 1, 5, 1, 0), DMRS_ERROR, 0);
    add_resource(make_desc(8'(tag++), 1, 12, 1, 0), DMRS_ERROR, 0);
    add_resource(make_desc(8'(tag++), 1, 14, 1, 0), PARITY, 0);
    add_resource(make_desc(8'(201), 2, 5, 0, 0), UNMATCHED, 0);
    add_resource(make_desc(8'(202), 1, 4, 0, 0), UNMATCHED, 0);
    add_resource(make_desc(8'(tag++), 1, 14, 1, 0), EARLY, 1);
    add_resource(make_desc(8'(tag++), 1, 14, 1, 0), PASSED_OVER, 0);
    add_resource(make_desc(8'(tag++), 1, 14, 1, 0), PASSED_OVER, 0);
    add_resource(make_desc(8'(tag++), 16, 4, 0, 0), NORMAL, 0);
    add_resource(make_desc(8'(tag++), 1, 4, 0, 0), NORMAL, 0);
    add_resource(make_desc(8'(tag++), 1, 14, 1, 0), EARLY, 14 * 12 * 4 - 1);

    // random mix with stalls on both inputs
    for (int n = 0; n < 40; n++) begin
      int choice;
      int prbs;
      int symbols;
      choice = $urandom_range(99);
      prbs = shapes[$urandom_range(6)];
      symbols = $urandom_range(14, 4);
      d = make_desc(8'(tag++), prbs, symbols, 1'($urandom_range(1)), 1'($urandom_range(1)));
      if (resource_mask(d) == 0 || $countones(hop_mask(d, 0)) > 2 || $countones(hop_mask(d, 1)) > 2) begin
        add_resource(d, DMRS_ERROR, 0);
      end
      else if (choice < 60) begin
        add_resource(d, NORMAL, 0);
      end
      else if (choice < 68) begin
        add_resource(d, EARLY, $urandom_range(total_beats(d) - 1, 1));
      end
      else if (choice < 76) begin
        add_resource(d, LATE, $urandom_range(9, 1));
      end
      else if (choice < 84) begin
        add_resource(d, MISMATCH, 0);
      end
      else if (choice < 92) begin
        d.tag = 8'(210 + n);
        add_resource(d, UNMATCHED, 0);
      end
      else begin
        add_resource(d, PASSED_OVER, 0);
      end
    end

    // back-to-back 1-PRB, 14-symbol resources with hopping for the rate
    for (int n = 0; n < 24; n++) begin
      add_resource(make_desc(8'(tag++), 1, 14, 1, 0), NORMAL, 0);
    end

    repeat (4) @(posedge clk);
    #1;
    check("no RE ready in reset", s_re_tready == 1'b0);
    check("no descriptor ready in reset", s_desc_ready == 1'b0);
    rst_n = 1'b1;

    valid_percent = 85;
    wait (resources_started == resources.size() - 24);
    valid_percent = 100;
    descriptor_lead = 4;
    wait (resources_started == resources.size() - 22);
    stream_measured = 1'b1;
    wait (resources_started == resources.size());
    stream_measured = 1'b0;
    $display("job_ingest: %0d stalls in %0d beats of back-to-back resources", stream_stalls, stream_beats);
    check("no input stall between back-to-back resources", stream_stalls == 0 && stream_beats > 20 * 672);
    wait (expected_reports.size() == 0);
    repeat (50) @(posedge clk);
    #1;

    check($sformatf("dropped beats %0d, expected %0d", drop_count, expected_drops), drop_count == expected_drops);
    check($sformatf("job count %0d, reports %0d", job_count, reports_seen), job_count == reports_seen);
    check("idle at the end", core_busy == 1'b0);
    check($sformatf("sequence jobs %0d", dmrs_jobs), dmrs_jobs > 0);

    // rate over the last back-to-back resources, from the fifth-last report spacing
    begin
      int reports;
      int span;
      reports = first_report_cycle.size();
      span = first_report_cycle[reports - 1] - first_report_cycle[reports - 20];
      $display("job_ingest: %0.3f cycles per vector between reports over 19 resources",
               real'(span) / real'(19 * 168));
      check("4 cycles per vector", real'(span) / real'(19 * 168) <= 4.0);
    end

    $display("job_ingest: %0d reports, %0d beats dropped, %0d diagonal load changes", reports_seen, drop_count,
             diag_changes);
    check_ring_returned("after the mixed and 1-PRB resources");

    // back-to-back 16-PRB resources stream in without a stall, because hop 1 takes its space only when ingest
    // reaches it
    begin
      int first;
      first = resources.size();
      for (int n = 0; n < 6; n++) begin
        add_resource(make_desc(8'(tag++), 16, 14, 1, 0), NORMAL, 0);
      end
      wait (resources_started == first + 2);
      stream_stalls = 0;
      stream_beats = 0;
      stream_measured = 1'b1;
      wait (resources_started == resources.size());
      wait (s_re_tvalid == 1'b0);
      stream_measured = 1'b0;
      $display("job_ingest: %0d stalls in %0d beats of back-to-back 16-PRB resources", stream_stalls, stream_beats);
      check("no input stall between back-to-back 16-PRB resources", stream_stalls == 0 && stream_beats > 3 * 10752);
      wait (expected_reports.size() == 0);
      repeat (50) @(posedge clk);
      #1;
      check_ring_returned("after the 16-PRB stream");
    end

    // A slow combiner fills the ring, so lookups and hop 1 wait for space. TLAST comes at the edges of hop 0,
    // around the request for hop 1, and errors, passed-over and unmatched resources come in between.
    begin
      int hop0_beats;
      int waits_before;
      hop0_beats = 16 * 12 * 7 * 4;
      comb_read_gap = 5;
      waits_before = hop1_waits;
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), NORMAL, 0);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), NORMAL, 0);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), EARLY, hop0_beats);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), NORMAL, 0);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), EARLY, hop0_beats - 2);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), NORMAL, 0);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), EARLY, hop0_beats + 1);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), EARLY, hop0_beats - 4);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), LATE, 3);
      add_resource(make_desc(8'(tag++), 16, 4, 0, 0), NORMAL, 0);
      d = make_desc(8'(tag++), 16, 14, 1, 0);
      d.slot = 8'd200;
      add_resource(d, FIELD_ERROR, 0);
      add_resource(make_desc(8'(tag++), 16, 5, 1, 0), DMRS_ERROR, 0);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), PASSED_OVER, 0);
      add_resource(make_desc(8'(230), 16, 14, 1, 0), UNMATCHED, 0);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), MISMATCH, 0);
      add_resource(make_desc(8'(tag++), 15, 13, 1, 1), NORMAL, 0);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), EARLY, hop0_beats - 1);
      add_resource(make_desc(8'(tag++), 16, 14, 1, 0), NORMAL, 0);
      wait (expected_reports.size() == 0);
      repeat (50) @(posedge clk);
      #1;
      comb_read_gap = 0;
      $display("job_ingest: %0d cycles of hop 1 waiting for space, %0d requests withdrawn at TLAST",
               hop1_waits - waits_before, hop1_withdrawn);
      check("hop 1 waited for ring space", hop1_waits - waits_before > 1000);
      check_ring_returned("after the slow combiner");
      check($sformatf("dropped beats %0d, expected %0d", drop_count, expected_drops), drop_count == expected_drops);
    end

    // Reset in mid-resource with both sources running on, and then while hop 1 of a 16-PRB resource waits for
    // space behind a slow combiner. Every resource whose descriptor comes later must match.
    for (int round = 0; round < 2; round++) begin
      int first;
      int reports_before;
      int descriptors_at_release;
      first = resources.size();
      for (int n = 0; n < 16; n++) begin
        if (round == 0) begin
          d = make_desc(8'(tag++), shapes[n % 7], 4 + n % 11, 1'(n % 2), 1'(n % 3 == 0));
        end
        else begin
          d = make_desc(8'(tag++), n < 8 ? 16 : shapes[n % 7], n < 8 ? 14 : 4 + n % 11, 1'(n < 8 || n % 2 == 1),
                        1'(n % 3 == 0));
        end
        if (resource_mask(d) == 0 || $countones(hop_mask(d, 0)) > 2 || $countones(hop_mask(d, 1)) > 2) begin
          add_resource(d, DMRS_ERROR, 0);
        end
        else begin
          add_resource(d, NORMAL, 0);
        end
      end
      valid_percent = 90;
      if (round == 0) begin
        wait (resources_started == first + 5);
        repeat (40) @(posedge clk);
      end
      else begin
        comb_read_gap = 5;
        wait (resources_started == first + 3);
        wait (u_re_ingest.hop1_wait && u_re_ingest.head_valid);
        repeat (20) @(posedge clk);
        check("hop 1 still waits for space at the reset", u_re_ingest.hop1_wait && reserve_valid);
      end
      #1;
      comb_read_gap = 0;
      rst_n = 1'b0;
      #1;
      check("ports quiet in the first cycle of reset", s_re_tready == 1'b0 && s_desc_ready == 1'b0);
      generation++;
      est_done = 1'b0;
      mtx_done = 1'b0;
      comb_done = 1'b0;
      sym_job_done = 1'b0;
      rd0_req = 1'b0;
      rd1_req = 1'b0;
      repeat (2) @(posedge clk);
      #1;
      rst_n = 1'b1;
      descriptors_at_release = descriptors_sent;
      while (expected_reports.size() > 0 && expected_index[0] < descriptors_at_release) begin
        void'(expected_reports.pop_front());
        void'(expected_index.pop_front());
      end
      reports_before = reports_seen;
      $display("job_ingest: core reset at cycle %0d, %0d reports still expected", cycle, expected_reports.size());
      check("reports expected after the reset", expected_reports.size() >= 5);
      wait (expected_reports.size() == 0);
      repeat (50) @(posedge clk);
      #1;
      check($sformatf("%0d reports after the reset", reports_seen - reports_before), reports_seen - reports_before >= 5);
      check("beats of cut resources dropped", drop_count > 0);
      check("idle after the reset scenario", core_busy == 1'b0);
      check_ring_returned("after the reset");
    end
    $display("job_ingest: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
