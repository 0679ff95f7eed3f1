module chan_est_tb;

  import pucch_pkg::*;
  import est_model_pkg::*;

  localparam int HOP_LIMIT = 336;

  logic                   clk;
  logic                   rst_n;
  logic                   cmd_valid;
  logic                   cmd_ready;
  hop_cmd_t               cmd;
  logic                   done;
  logic                   ring_rd_req;
  logic [RING_ADDR_W-1:0] ring_rd_addr;
  logic                   ring_rd_grant;
  logic                   ring_rd_valid;
  logic [VEC_W-1:0]       ring_rd_data;
  logic                   seq_req_valid;
  logic                   seq_req_ready;
  logic [SLOT_W-1:0]      seq_req_slot;
  logic                   seq_req_hop;
  logic [13:0]            seq_req_mask;
  logic                   seq_valid;
  logic                   seq_ready;
  logic [31:0]            seq_data;
  logic                   res_valid;
  logic                   res_ready;
  logic [RES_W-1:0]       res_data;
  logic                   res_last;
  logic                   h_rd_req;
  logic [5:0]             h_rd_addr;
  logic                   h_rd_grant;
  logic                   h_rd_valid;
  logic [VEC_W-1:0]       h_rd_data;

  chan_est dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd           (cmd),
    .done          (done),
    .ring_rd_req   (ring_rd_req),
    .ring_rd_addr  (ring_rd_addr),
    .ring_rd_grant (ring_rd_grant),
    .ring_rd_valid (ring_rd_valid),
    .ring_rd_data  (ring_rd_data),
    .seq_req_valid (seq_req_valid),
    .seq_req_ready (seq_req_ready),
    .seq_req_slot  (seq_req_slot),
    .seq_req_hop   (seq_req_hop),
    .seq_req_mask  (seq_req_mask),
    .seq_valid     (seq_valid),
    .seq_ready     (seq_ready),
    .seq_data      (seq_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .h_rd_req      (h_rd_req),
    .h_rd_addr     (h_rd_addr),
    .h_rd_grant    (h_rd_grant),
    .h_rd_valid    (h_rd_valid),
    .h_rd_data     (h_rd_data)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed;
  int failed;
  int cycle;
  int grant_percent;
  int seq_percent;
  int res_period;
  int reader_on;

  // Inputs change and outputs are sampled at the falling edge.
  always @(negedge clk) cycle <= cycle + 1;

  // ring stand-in, granted at random, data three cycles after the grant
  logic [VEC_W-1:0]       ring [4096];
  logic [2:0]             ring_pipe_valid;
  logic [RING_ADDR_W-1:0] ring_pipe_addr [3];

  always @(negedge clk) ring_rd_grant <= ring_rd_req && ($urandom_range(0, 99) < grant_percent);

  always @(posedge clk) begin
    ring_pipe_valid <= {ring_pipe_valid[1:0], ring_rd_grant};
    ring_pipe_addr[0] <= ring_rd_addr;
    ring_pipe_addr[1] <= ring_pipe_addr[0];
    ring_pipe_addr[2] <= ring_pipe_addr[1];
  end

  assign ring_rd_valid = ring_pipe_valid[2];
  assign ring_rd_data = ring_pipe_valid[2] ? ring[ring_pipe_addr[2]] : 'x;

  // DMRS source, one stream per request
  logic [31:0] hop_seq [384];
  int          seq_count;
  int          seq_index;
  int          requests;
  logic        seq_taken;

  // transfers are taken at the rising edge, new offers are made at the falling edge
  always @(posedge clk) begin
    seq_taken <= seq_valid && seq_ready;
    if (seq_req_valid && seq_req_ready) begin
      seq_index <= 0;
      requests <= requests + 1;
    end else if (seq_valid && seq_ready) begin
      seq_index <= seq_index + 1;
    end
  end

  always @(negedge clk) begin
    seq_req_ready <= ($urandom_range(0, 99) < 50);
    if (!seq_valid || seq_taken)
      seq_valid <= (requests > 0) && (seq_index < seq_count) && ($urandom_range(0, 99) < seq_percent);
  end

  assign seq_data = hop_seq[seq_index];

  // residual sink, paced like the matrix engine
  logic [RES_W-1:0] got_res [$];
  logic             got_last [$];
  int               res_wait;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      got_res.push_back(res_data);
      got_last.push_back(res_last);
      res_wait <= res_period - 1;
    end else if (res_wait > 0) begin
      res_wait <= res_wait - 1;
    end
  end

  assign res_ready = (res_wait == 0);

  // estimates reader, checked against what each finished hop wrote
  logic [VEC_W-1:0] shadow [64];
  logic [63:0]      shadow_known;
  logic [5:0]       read_pipe_addr [2];
  logic [1:0]       read_pipe_valid;
  logic             read_taken;
  int               reads_checked;

  always @(posedge clk) begin
    read_taken <= h_rd_req && h_rd_grant;
    read_pipe_valid <= {read_pipe_valid[0], h_rd_req && h_rd_grant};
    read_pipe_addr[0] <= h_rd_addr;
    read_pipe_addr[1] <= read_pipe_addr[0];
  end

  always @(negedge clk) begin
    if (!h_rd_req || read_taken) begin
      h_rd_req <= (reader_on != 0) && ($urandom_range(0, 99) < 30);
      h_rd_addr <= 6'($urandom);
    end
  end

  always @(negedge clk) begin
    if (rst_n && h_rd_valid !== read_pipe_valid[1]) begin
      failed++;
      $error("estimate read valid out of step");
    end
    if (h_rd_valid && shadow_known[read_pipe_addr[1]]) begin
      reads_checked++;
      if (h_rd_data !== shadow[read_pipe_addr[1]]) begin
        failed++;
        $error("estimate word %0d read %h, expected %h", read_pipe_addr[1], h_rd_data, shadow[read_pipe_addr[1]]);
      end
    end
  end

  // one hop: fill the ring, run the command, compare with the model
  int worst_small_hop;
  int worst_small_two;
  int worst_large_two;

  task automatic run_hop(input int prb_count, input logic [6:0] dmrs_mask, input int sym_first,
                         input int sym_count, input int ring_base, input int est_slot, input int extreme);
    logic [VEC_W-1:0] x [384];
    logic [VEC_W-1:0] h [16];
    logic [RES_W-1:0] res [384];
    int symbols [2];
    int n_dmrs;
    int n;
    int address;
    int began;
    int errors;
    hop_cmd_t command;

    // ring contents of the hop's symbols
    for (int r = 0; r < sym_count; r++) begin
      for (int i = 0; i < 12 * prb_count; i++) begin
        address = (ring_base + r * 12 * prb_count + i) % 4096;
        for (int c = 0; c < 16; c++) begin
          case (extreme)
            1: ring[address][16 * c +: 16] = ($urandom_range(0, 1) == 1) ? 16'h7fff : 16'h8000;
            2: ring[address][16 * c +: 16] = 16'($urandom_range(0, 255)) - 16'd128;
            default: ring[address][16 * c +: 16] = 16'($urandom);
          endcase
        end
      end
    end

    n_dmrs = 0;
    for (int d = 0; d < 7; d++) begin
      if (dmrs_mask[d]) begin
        symbols[n_dmrs] = d;
        n_dmrs++;
      end
    end
    n = 0;
    for (int p = 0; p < prb_count; p++)
      for (int k = 0; k < n_dmrs; k++)
        for (int s = 0; s < 12; s++) begin
          x[n] = ring[(ring_base + symbols[k] * 12 * prb_count + 12 * p + s) % 4096];
          if (extreme == 1) hop_seq[n] = ($urandom_range(0, 1) == 1) ? 32'h8000_8000 : 32'h7fff_8000;
          else hop_seq[n] = $urandom;
          n++;
        end
    for (int i = n; i < 384; i++) begin
      x[i] = '0;
      hop_seq[i] = '0;
    end
    estimate_hop(prb_count, n_dmrs, x, hop_seq, h, res);
    seq_count = n;
    requests = 0;

    command = '0;
    command.slot = 3'($urandom);
    command.hop = 1'($urandom);
    command.prb_count = 5'(prb_count);
    command.sym_first = 4'(sym_first);
    command.sym_count = 3'(sym_count);
    command.dmrs_mask = dmrs_mask;
    command.ring_base = 12'(ring_base);
    command.est_slot = 2'(est_slot);
    for (int p = 0; p < 16; p++) shadow_known[est_slot * 16 + p] = 1'b0;
    got_res.delete();
    got_last.delete();

    @(negedge clk);
    cmd_valid = 1'b1;
    cmd = command;
    while (!cmd_ready) @(negedge clk);
    began = cycle;
    @(negedge clk);
    cmd_valid = 1'b0;
    while (!done) @(negedge clk);
    if (prb_count == 1 && n_dmrs == 1 && cycle - began > worst_small_hop) worst_small_hop = cycle - began;

    // hop times at full speed, residuals taken every 6 cycles like the matrix engine
    if (grant_percent == 100 && seq_percent == 100 && res_period == 6) begin
      if (prb_count == 1 && n_dmrs == 2 && cycle - began > worst_small_two) worst_small_two = cycle - began;
      if (prb_count == 16 && n_dmrs == 2 && cycle - began > worst_large_two) worst_large_two = cycle - began;
    end

    // request masks seen by the DMRS source
    if (seq_req_mask !== 14'(dmrs_mask) << sym_first || seq_req_slot !== command.slot
        || seq_req_hop !== command.hop || requests != 2) begin
      failed++;
      $error("sequence request %b slot %0d hop %0d, %0d requests", seq_req_mask, seq_req_slot, seq_req_hop, requests);
    end

    // residuals
    errors = 0;
    if (got_res.size() != n) begin
      errors++;
      $error("%0d residual vectors, expected %0d", got_res.size(), n);
    end
    for (int i = 0; i < n && i < got_res.size(); i++) begin
      if (got_res[i] !== res[i] || got_last[i] !== (i == n - 1)) begin
        errors++;
        if (errors <= 3) $error("P %0d mask %b residual %0d: got %h last %b, expected %h", prb_count, dmrs_mask, i,
                                got_res[i], got_last[i], res[i]);
      end
    end
    if (errors == 0) passed++;
    else failed++;

    // estimates, read back through the matrix engine's port from now on
    for (int p = 0; p < prb_count; p++) begin
      shadow[est_slot * 16 + p] = h[p];
      shadow_known[est_slot * 16 + p] = 1'b1;
    end
    errors = 0;
    for (int p = 0; p < prb_count; p++) begin
      if (dut.u_estimates.u_macro.memory[est_slot * 16 + p] !== h[p]) begin
        errors++;
        if (errors <= 3) $error("P %0d estimate %0d: got %h, expected %h", prb_count, p,
                                dut.u_estimates.u_macro.memory[est_slot * 16 + p], h[p]);
      end
    end
    if (errors == 0) passed++;
    else failed++;
  endtask

  localparam int PRB_COUNTS [12] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16};

  function automatic logic [6:0] random_mask(input int sym_count, input int two);
    logic [6:0] mask;
    mask = '0;
    mask[$urandom_range(0, sym_count - 1)] = 1'b1;
    if (two != 0) mask[$urandom_range(0, sym_count - 1)] = 1'b1;
    return mask;
  endfunction

  initial begin
    int sym_count;
    passed = 0;
    failed = 0;
    cycle = 0;
    requests = 0;
    seq_count = 0;
    res_wait = 0;
    reads_checked = 0;
    shadow_known = '0;
    worst_small_hop = 0;
    worst_small_two = 0;
    worst_large_two = 0;
    grant_percent = 100;
    seq_percent = 100;
    res_period = 6;
    reader_on = 0;
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd = '0;
    h_rd_req = 1'b0;
    h_rd_addr = '0;
    seq_valid = 1'b0;
    seq_taken = 1'b0;
    read_taken = 1'b0;
    ring_pipe_valid = '0;
    read_pipe_valid = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // 1-PRB and 16-PRB hops at full speed, one and two DMRS symbols
    run_hop(1, 7'b0001000, 0, 7, 0, 0, 0);
    run_hop(1, 7'b0000100, 7, 7, 4090, 1, 0);
    run_hop(1, 7'b0010010, 0, 7, 100, 2, 0);
    run_hop(16, 7'b0100010, 0, 7, 3000, 3, 0);

    // every PRB count, one and two DMRS symbols, ring wrap
    for (int c = 0; c < 12; c++) begin
      for (int two = 0; two < 2; two++) begin
        sym_count = $urandom_range(2, 7);
        run_hop(PRB_COUNTS[c], random_mask(sym_count, two), $urandom_range(0, 14 - sym_count), sym_count,
                $urandom_range(3900, 4095), $urandom_range(0, 3), 0);
      end
    end

    // saturation at both ends, small values for rounding ties
    run_hop(2, 7'b0000010, 1, 2, 17, 3, 1);
    run_hop(16, 7'b0100010, 0, 7, 2000, 0, 1);
    run_hop(3, 7'b0000001, 0, 3, 50, 1, 2);
    run_hop(1, 7'b0001001, 0, 4, 51, 2, 2);

    // random stalls on every port and estimate reads in between
    grant_percent = 40;
    seq_percent = 60;
    res_period = 1;
    reader_on = 1;
    for (int n = 0; n < 40; n++) begin
      sym_count = $urandom_range(2, 7);
      res_period = $urandom_range(1, 8);
      run_hop(PRB_COUNTS[$urandom_range(0, 11)], random_mask(sym_count, $urandom_range(0, 1)),
              $urandom_range(0, 14 - sym_count), sym_count, $urandom_range(0, 4095), $urandom_range(0, 3),
              $urandom_range(0, 2));
    end
    reader_on = 0;
    repeat (10) @(negedge clk);

    if (worst_small_hop < HOP_LIMIT) begin
      passed++;
    end else begin
      failed++;
      $error("a 1-PRB hop with one DMRS symbol took %0d cycles", worst_small_hop);
    end
    if (worst_small_two < HOP_LIMIT && worst_large_two < 16 * HOP_LIMIT) begin
      passed++;
    end else begin
      failed++;
      $error("hops with two DMRS symbols took %0d cycles at 1 PRB and %0d at 16 PRBs", worst_small_two,
             worst_large_two);
    end
    $display("chan_est: 1-PRB hop with one DMRS symbol in %0d cycles, %0d estimate reads checked", worst_small_hop,
             reads_checked);
    $display("chan_est: hops with two DMRS symbols in %0d cycles at 1 PRB and %0d at 16 PRBs", worst_small_two,
             worst_large_two);
    $display("chan_est: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
