module dmrs_gen_tb;

  import pucch_pkg::*;
  import dmrs_model_pkg::*;
  import case_file_pkg::*;

  localparam int READY_LIMIT = 192;
  localparam int SAMPLE_LIMIT = 4;

  logic              clk;
  logic              rst_n;
  logic              job_valid;
  logic              job_ready;
  logic [SLOT_W-1:0] job_slot;
  desc_t             job_desc;
  logic [6:0]        phase_rd_sel;
  logic [23:0]       phase_rd_data;
  logic              seq_req_valid;
  logic              seq_req_ready;
  logic [SLOT_W-1:0] seq_req_slot;
  logic              seq_req_hop;
  logic [13:0]       seq_req_mask;
  logic              seq_valid;
  logic              seq_ready;
  logic [31:0]       seq_data;

  dmrs_gen dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_slot      (job_slot),
    .job_desc      (job_desc),
    .phase_rd_sel  (phase_rd_sel),
    .phase_rd_data (phase_rd_data),
    .seq_req_valid (seq_req_valid),
    .seq_req_ready (seq_req_ready),
    .seq_req_slot  (seq_req_slot),
    .seq_req_hop   (seq_req_hop),
    .seq_req_mask  (seq_req_mask),
    .seq_valid     (seq_valid),
    .seq_ready     (seq_ready),
    .seq_data      (seq_data)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // phase tables as software loads them
  logic [23:0] phase_table [90];

  assign phase_rd_data = (phase_rd_sel < 7'd90) ? phase_table[phase_rd_sel] : 24'd0;

  int passed;
  int failed;
  int worst_ready;
  int worst_gap;
  int throttle;
  int cycle;

  // Inputs change and outputs are sampled at the falling edge, so a transfer is seen before the rising edge
  // that takes it.
  always @(negedge clk) cycle <= cycle + 1;

  // jobs with their hop masks, one entry per slot
  logic [63:0] slot_desc [JOB_SLOTS];
  logic [13:0] slot_mask [JOB_SLOTS][2];
  logic [JOB_SLOTS-1:0] slot_used;

  localparam int PRB_COUNTS [12] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16};

  // one or two DMRS symbols in each hop, relative to the first symbol
  function automatic logic [13:0] random_mask(input int first, input int last);
    logic [13:0] mask;
    mask = '0;
    mask[$urandom_range(first, last)] = 1'b1;
    if ($urandom_range(0, 1) == 1) mask[$urandom_range(first, last)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] make_desc(input int prb_count, input int hop_mode, input bit format4,
                                            input bit occ_len4, input int occ_idx, input int slot_number);
    desc_t desc;
    int symbols;
    desc = '0;
    symbols = $urandom_range(4, 14);
    desc.tag = 8'($urandom);
    desc.format4 = format4;
    desc.prb_count_m1 = 4'(prb_count - 1);
    desc.prb_start0 = 9'($urandom_range(0, 275 - prb_count));
    desc.prb_start1 = 9'($urandom_range(0, 275 - prb_count));
    desc.symbol_count = 4'(symbols);
    desc.start_symbol = 4'($urandom_range(0, 14 - symbols));
    desc.hopping = 1'($urandom);
    desc.add_dmrs = 1'($urandom);
    desc.hopping_id = 10'($urandom);
    desc.slot = 8'(slot_number);
    desc.hop_mode = 2'(hop_mode);
    desc.occ_len4 = occ_len4;
    desc.occ_idx = 2'(occ_idx);
    return desc;
  endfunction

  // job handshake
  int accepted [JOB_SLOTS];

  task automatic send_job(input int slot, input logic [63:0] desc);
    int symbols;
    symbols = int'(desc[38:35]);
    slot_desc[slot] = desc;
    slot_used[slot] = 1'b1;
    slot_mask[slot][0] = random_mask(0, symbols / 2 - 1);
    slot_mask[slot][1] = random_mask(symbols / 2, symbols - 1);
    @(negedge clk);
    job_valid = 1'b1;
    job_slot = 3'(slot);
    job_desc = desc;
    while (!job_ready) @(negedge clk);
    accepted[slot] = cycle;
    @(negedge clk);
    job_valid = 1'b0;
  endtask

  // time from acceptance to the slot's ready flag
  logic [JOB_SLOTS-1:0] ready_before;

  always @(negedge clk) begin
    for (int slot = 0; slot < JOB_SLOTS; slot++) begin
      if (rst_n && dut.slot_ready[slot] && !ready_before[slot]) begin
        if (cycle - accepted[slot] > worst_ready) worst_ready = cycle - accepted[slot];
        if (cycle - accepted[slot] <= READY_LIMIT) begin
          passed++;
        end else begin
          failed++;
          $error("slot %0d ready %0d cycles after acceptance", slot, cycle - accepted[slot]);
        end
      end
    end
    ready_before <= dut.slot_ready;
  end

  // expected samples of a known-answer job, checked beside the model
  logic [31:0] known [$];
  int known_worst;

  // one request, its samples against the model
  task automatic request_hop(input int slot, input int hop);
    logic [31:0] expected [384];
    int count;
    int mismatches;
    int last_taken;
    int distance;
    dmrs_hop(slot_desc[slot], hop, slot_mask[slot][hop], phase_table, expected, count);
    if (known.size() > 0 && known.size() != count) begin
      failed++;
      $error("desc %h hop %0d: %0d known samples, the model has %0d", slot_desc[slot], hop, known.size(), count);
    end
    @(negedge clk);
    seq_req_valid = 1'b1;
    seq_req_slot = 3'(slot);
    seq_req_hop = 1'(hop);
    seq_req_mask = slot_mask[slot][hop];
    while (!seq_req_ready) @(negedge clk);
    @(negedge clk);
    seq_req_valid = 1'b0;
    mismatches = 0;
    for (int i = 0; i < count; i++) begin
      forever begin
        seq_ready = ($urandom_range(0, 99) >= throttle);
        if (seq_valid && seq_ready) break;
        @(negedge clk);
      end
      // the estimator takes one sample per vector, at most one per 4 cycles
      if (i > 0 && throttle == 0 && cycle - last_taken > worst_gap) worst_gap = cycle - last_taken;
      last_taken = cycle;
      if (seq_data !== expected[i]) begin
        mismatches++;
        if (failed < 10 && mismatches == 1)
          $error("desc %h hop %0d mask %b sample %0d: got %h, expected %h", slot_desc[slot], hop,
                 slot_mask[slot][hop], i, seq_data, expected[i]);
      end
      if (i < known.size()) begin
        distance = sample_distance(seq_data, known[i]);
        if (distance > known_worst) known_worst = distance;
        if (distance > DMRS_TOLERANCE) begin
          mismatches++;
          $error("desc %h hop %0d sample %0d: got I=%0d Q=%0d, known answer I=%0d Q=%0d", slot_desc[slot], hop, i,
                 $signed(seq_data[15:0]), $signed(seq_data[31:16]), $signed(known[i][15:0]),
                 $signed(known[i][31:16]));
        end
      end
      @(negedge clk);
    end
    seq_ready = 1'b0;
    if (mismatches == 0) passed++;
    else failed++;
  endtask

  // a job in one slot while the previous slot streams both hops
  int next_slot;

  task automatic run_job(input logic [63:0] desc);
    int slot;
    int previous;
    slot = next_slot;
    previous = (slot + JOB_SLOTS - 1) % JOB_SLOTS;
    next_slot = (next_slot + 1) % JOB_SLOTS;
    fork
      send_job(slot, desc);
      begin
        if (slot_used[previous]) begin
          request_hop(previous, 0);
          request_hop(previous, 1);
        end
      end
    join
  endtask

  task automatic load_rows(input string path, input int length);
    int groups [$];
    logic [47:0] rows [$];
    words_t problems;
    if (!read_phase_rows(path, length, groups, rows, problems) || rows.size() == 0 || problems.size() > 0) begin
      failed++;
      $error("%s: %0d rows of length %0d read, %0d lines not understood", path, rows.size(), length,
             problems.size());
    end
    foreach (rows[i])
      if (length == 12) begin
        phase_table[groups[i]] = rows[i][23:0];
      end else begin
        phase_table[30 + 2 * groups[i]] = rows[i][23:0];
        phase_table[31 + 2 * groups[i]] = rows[i][47:24];
      end
  endtask

  // each job of a case file alone, both hops with the masks of its samples
  task automatic known_answers();
    string folder;
    known_answer jobs [$];
    words_t problems;
    desc_t desc;
    int slot;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    load_rows({folder, "/low_papr_12.txt"}, 12);
    load_rows({folder, "/low_papr_24.txt"}, 24);
    for (int length = 12; length <= 24; length += 12) begin
      string path;
      path = $sformatf("%s/papr_job_%0d.txt", folder, length);
      if (!read_known_answers(path, length, jobs, problems) || jobs.size() == 0 || problems.size() > 0) begin
        failed++;
        $error("%s: no job read, or %0d lines not understood", path, problems.size());
      end
      foreach (jobs[j]) begin
        desc = '0;
        desc.format4 = jobs[j].fields[0];
        desc.prb_count_m1 = 4'(jobs[j].fields[1] - 1);
        desc.symbol_count = 4'(jobs[j].fields[2]);
        desc.start_symbol = 4'(jobs[j].fields[3]);
        desc.hopping = jobs[j].fields[4];
        desc.add_dmrs = jobs[j].fields[5];
        desc.hopping_id = 10'(jobs[j].fields[6]);
        desc.slot = 8'(jobs[j].fields[7]);
        desc.hop_mode = 2'(jobs[j].fields[8]);
        desc.occ_len4 = jobs[j].fields[9];
        desc.occ_idx = 2'(jobs[j].fields[10]);
        slot = next_slot;
        next_slot = (next_slot + 1) % JOB_SLOTS;
        send_job(slot, desc);
        known_worst = 0;
        for (int hop = 0; hop < 2; hop++) begin
          slot_mask[slot][hop] = jobs[j].mask[hop];
          if (jobs[j].mask[hop] == '0) continue;
          jobs[j].expected(hop, known);
          request_hop(slot, hop);
          known.delete();
        end
        $display("dmrs_gen: %s job %0d (n_ID=%0d) within %0d LSB of the known answer", path, j, desc.hopping_id,
                 known_worst);
      end
    end
  endtask

  initial begin
    int slot_number;
    passed = 0;
    failed = 0;
    worst_ready = 0;
    worst_gap = 0;
    throttle = 0;
    cycle = 0;
    next_slot = 0;
    slot_used = '0;
    for (int i = 0; i < 90; i++) phase_table[i] = 24'($urandom);
    rst_n = 1'b0;
    job_valid = 1'b0;
    job_slot = '0;
    job_desc = '0;
    seq_req_valid = 1'b0;
    seq_req_slot = '0;
    seq_req_hop = 1'b0;
    seq_req_mask = '0;
    seq_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // every PRB count and hop mode, format 3
    for (int c = 0; c < 12; c++) begin
      for (int mode = 0; mode < 3; mode++) begin
        slot_number = (c * 3 + mode == 0) ? 0 : (c * 3 + mode == 1) ? 159 : $urandom_range(0, 159);
        run_job(make_desc(PRB_COUNTS[c], mode, 1'b0, 1'b0, 0, slot_number));
      end
    end

    // format 4, every cover, every hop mode
    for (int mode = 0; mode < 3; mode++) begin
      for (int code = 0; code < 6; code++)
        run_job(make_desc(1, mode, 1'b1, code >= 2, code >= 2 ? code - 2 : code, $urandom_range(0, 159)));
    end

    // random jobs under consumer stalls
    throttle = 30;
    for (int n = 0; n < 60; n++) begin
      int c;
      int f4;
      c = $urandom_range(0, 11);
      f4 = (c == 0) ? $urandom_range(0, 1) : 0;
      run_job(make_desc(PRB_COUNTS[c], $urandom_range(0, 2), 1'(f4), 1'($urandom), $urandom_range(0, 1),
                        $urandom_range(0, 159)));
    end
    throttle = 0;

    // last job's hops
    request_hop((next_slot + JOB_SLOTS - 1) % JOB_SLOTS, 0);
    request_hop((next_slot + JOB_SLOTS - 1) % JOB_SLOTS, 1);
    slot_used = '0;

    // the typed low-PAPR rows and their known-answer jobs
    known_answers();

    repeat (20) @(negedge clk);
    if (seq_valid) begin
      failed++;
      $error("samples left after the last request");
    end

    if (worst_gap <= SAMPLE_LIMIT) begin
      passed++;
    end else begin
      failed++;
      $error("samples of one request %0d cycles apart", worst_gap);
    end
    $display("dmrs_gen: worst readiness %0d cycles after acceptance, samples at most %0d cycles apart", worst_ready,
             worst_gap);
    $display("dmrs_gen: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
