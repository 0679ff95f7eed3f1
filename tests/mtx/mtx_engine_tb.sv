module mtx_engine_tb;

  timeunit 1ns;
  timeprecision 100ps;

  import pucch_pkg::*;
  import mtx_model_pkg::*;
  import mtx_stimulus_pkg::*;

  parameter int LANES = 6;

  typedef struct {
    int           prb_count;
    int           n_res;
    int           cov_shift;
    logic [23:0]  diag_load;
    int           est_slot;
    int           sigma;
    int           interferers;
    int           level;
    bit           rank_one;
    bit           coherent;
    int           h_level;
    bit           zero_prb;
  } hop_kind_t;

  typedef struct {
    int           prb_count;
    int           n_res;
    int           cov_shift;
    logic [23:0]  diag_load;
    int           est_slot;
    logic [191:0] res [384];
    logic [255:0] w [16];
    logic [5:0]   w_exp [16];
    logic [15:0]  sinr;
    logic         clamped;
    longint       factor_re [36];
    longint       factor_im [36];
    longint       inverse [8];
    int           exponent [8];
    int           normalize;
  } hop_t;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             res_valid;
  logic             res_ready;
  logic [191:0]     res_data;
  logic             res_last;
  logic             cmd_valid;
  logic             cmd_ready;
  hop_cmd_t         cmd;
  logic             done;
  logic [15:0]      sinr;
  logic             pivot_clamped;
  logic             h_rd_req;
  logic [5:0]       h_rd_addr;
  logic             h_rd_grant;
  logic             h_rd_valid;
  logic [255:0]     h_rd_data;
  logic             w_rd_req;
  logic [5:0]       w_rd_addr;
  logic             w_rd_grant;
  logic             w_rd_valid;
  logic [255:0]     w_rd_data;
  logic [5:0]       w_rd_exponent;

  always #1 clk = ~clk;

  mtx_engine #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd           (cmd),
    .done          (done),
    .sinr          (sinr),
    .pivot_clamped (pivot_clamped),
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

  // estimates port, granted with gaps, data two cycles after the grant
  logic [255:0] h_memory [64];
  logic [1:0]   h_pending;
  logic [5:0]   h_address [2];
  bit           h_stall;

  assign h_rd_grant = h_rd_req & ~h_stall;

  always_ff @(posedge clk) begin
    h_stall <= ($urandom_range(0, 3) == 0);
    h_pending <= {h_pending[0], h_rd_grant};
    h_address[0] <= h_rd_addr;
    h_address[1] <= h_address[0];
  end

  assign h_rd_valid = h_pending[1];
  assign h_rd_data = h_pending[1] ? h_memory[h_address[1]] : 'x;

  // cycle count and the column timing of the factorization
  longint cycle;
  longint final_cycle [8];
  longint last_done;
  int     column_worst;
  int     column_count;
  int     passed;
  int     failed;
  bit     pacing;
  int     gap_percent;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar k = 0; k < 8; k++) begin : g_column
    localparam int DIAGONAL = k * 8 - (k * (k - 1)) / 2;
    logic [3:0] previous;

    // at a falling edge the registers show what the last rising edge wrote
    always @(negedge clk) begin
      if (dut.state == 3'd4 && dut.count[DIAGONAL] == 4'(k + 1) && previous != 4'(k + 1)) begin
        final_cycle[k] = cycle;
      end
      previous = dut.count[DIAGONAL];
      if (k < 7 && dut.scale_out_valid && dut.scale_out_tag[8:6] == 3'd0 && dut.scale_out_tag[2:0] == 3'(k)
          && dut.scale_out_tag[5:3] == 3'(k + 1)) begin
        if (int'(cycle + 1 - final_cycle[k]) > column_worst) column_worst = int'(cycle + 1 - final_cycle[k]);
        column_count++;
      end
      if (k == 7 && dut.state == 3'd4 && dut.rsqrt_out_valid && dut.root_column == 3'd7) begin
        if (int'(cycle + 1 - final_cycle[k]) > column_worst) column_worst = int'(cycle + 1 - final_cycle[k]);
        column_count++;
      end
    end
  end

  // start and end of each hop's steps: accumulation, averaging, factorization and solve
  longint fill_start [$];
  longint fill_end [$];
  longint average_start [$];
  longint factor_start [$];
  longint solve_start [$];
  longint solve_end [$];
  logic [2:0] state_seen;
  logic [1:0] full_seen;

  // sampled at the rising edge, which sees the values that the edge takes
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.intake && !dut.hop_open) fill_start.push_back(cycle);
      for (int b = 0; b < 2; b++) begin
        if (dut.bank_full[b] && !full_seen[b]) fill_end.push_back(cycle);
      end
      if (dut.state != state_seen) begin
        if (dut.state == 3'd1) average_start.push_back(cycle);
        if (dut.state == 3'd4) factor_start.push_back(cycle);
        if (dut.state == 3'd5) solve_start.push_back(cycle);
      end
      if (done) solve_end.push_back(cycle);
    end
    state_seen = dut.state;
    full_seen = dut.bank_full;
  end

  function automatic longint median_gap(input longint starts [$], input longint ends [$]);
    longint gaps [$];
    for (int k = 3; k < starts.size() && k < ends.size(); k++) gaps.push_back(ends[k] - starts[k]);
    gaps.sort();
    return gaps[gaps.size() / 2];
  endfunction

  // the largest g of the run, and the PRBs of hops without a clamped pivot whose g needs more than 50 bits
  logic [82:0] largest_g;
  int          wide_g_prbs;

  always @(negedge clk) begin
    if (dut.u_solve.rsqrt_valid) begin
      if (dut.u_solve.g > largest_g) largest_g = dut.u_solve.g;
      if (dut.u_solve.g >= (83'd1 << 50) && !dut.pivot_clamped) wide_g_prbs++;
    end
  end

  // drivers
  hop_t   residual_queue [$];
  hop_t   command_queue [$];
  hop_t   check_queue [$];
  hop_t   factor_queue [$];
  int     factor_errors;
  int     next_slot;
  int     clamped_hops;
  int     outstanding;
  longint done_cycles [$];

  // drivers change inputs at the falling edge and see a transfer when ready is high there
  task automatic send_residuals();
    hop_t hop;
    forever begin
      wait (residual_queue.size() > 0);
      hop = residual_queue.pop_front();
      for (int v = 0; v < hop.n_res; v++) begin
        while (pacing && $urandom_range(0, 99) < gap_percent) begin
          @(negedge clk);
        end
        res_valid = 1'b1;
        res_data = hop.res[v];
        res_last = (v == hop.n_res - 1);
        #0.5;
        while (!res_ready) begin
          @(negedge clk);
          #0.5;
        end
        @(negedge clk);
        res_valid = 1'b0;
      end
      command_queue.push_back(hop);
    end
  endtask

  task automatic send_commands();
    hop_t hop;
    forever begin
      wait (command_queue.size() > 0);
      @(negedge clk);
      hop = command_queue.pop_front();
      cmd = '0;
      cmd.prb_count = 5'(hop.prb_count);
      cmd.est_slot = 2'(hop.est_slot);
      cmd.cov_shift = 4'(hop.cov_shift);
      cmd.diag_load = hop.diag_load;
      cmd_valid = 1'b1;
      #0.5;
      while (!cmd_ready) begin
        @(negedge clk);
        #0.5;
      end
      @(negedge clk);
      cmd_valid = 1'b0;
    end
  endtask

  task automatic check_hops();
    hop_t         hop;
    logic [255:0] word;
    logic [5:0]   exponent;
    bit           good;
    forever begin
      @(negedge clk);
      if (done) begin
        done_cycles.push_back(cycle);
        hop = check_queue.pop_front();
        good = (sinr === hop.sinr) && (pivot_clamped === hop.clamped);
        if (!good) begin
          $error("hop sinr %0d clamped %0d, model %0d %0d", sinr, pivot_clamped, hop.sinr, hop.clamped);
        end
        for (int p = 0; p < hop.prb_count; p++) begin
          w_rd_req = 1'b1;
          w_rd_addr = 6'(hop.est_slot * 16 + p);
          #0.5;
          while (!w_rd_grant) begin
            @(negedge clk);
            #0.5;
          end
          @(negedge clk);
          w_rd_req = 1'b0;
          while (!w_rd_valid) @(negedge clk);
          word = w_rd_data;
          exponent = w_rd_exponent;
          if (word !== hop.w[p] || exponent !== hop.w_exp[p]) begin
            $error("prb %0d of %0d: weights %h exponent %0d, model %h %0d", p, hop.prb_count, word, exponent,
                   hop.w[p], hop.w_exp[p]);
            good = 1'b0;
          end
        end
        if (hop.clamped) clamped_hops++;
        if (good) passed++;
        else failed++;
        outstanding--;
      end
    end
  endtask

  // factor registers against the model once a factorization ends
  task automatic check_factors();
    hop_t hop;
    bit   good;
    forever begin
      @(negedge clk);
      if (dut.state == 3'd5 && dut.u_solve.phase == 4'd1 && dut.u_solve.prb == 5'd0) begin
        hop = factor_queue.pop_front();
        good = (dut.normalize == 5'(hop.normalize));
        for (int k = 0; k < 8; k++) begin
          good &= (dut.inverse[k] == 17'(hop.inverse[k])) && (dut.exponent[k] == 5'(hop.exponent[k]));
          for (int r = k + 1; r < 8; r++) begin
            good &= (dut.factor_re[entry_index(r, k)] == 18'(hop.factor_re[entry_index(r, k)]));
            good &= (dut.factor_im[entry_index(r, k)] == 18'(hop.factor_im[entry_index(r, k)]));
          end
        end
        if (!good) begin
          factor_errors++;
          $error("factor differs from the model: normalize %0d/%0d", dut.normalize, hop.normalize);
          for (int k = 0; k < 8; k++) begin
            $display("  column %0d inverse %0d/%0d exponent %0d/%0d", k, dut.inverse[k], hop.inverse[k],
                     dut.exponent[k], hop.exponent[k]);
            for (int r = k + 1; r < 8; r++) begin
              $display("    L%0d%0d %0d %0d / %0d %0d", r, k, dut.factor_re[entry_index(r, k)],
                       dut.factor_im[entry_index(r, k)], hop.factor_re[entry_index(r, k)],
                       hop.factor_im[entry_index(r, k)]);
            end
          end
        end
        while (dut.state == 3'd5 && dut.u_solve.phase == 4'd1) @(negedge clk);
      end
    end
  endtask

  task automatic add_hop(input hop_kind_t kind);
    hop_t         hop;
    logic [255:0] h [16];
    logic         clamped;
    hop.prb_count = kind.prb_count;
    hop.n_res = kind.n_res;
    hop.cov_shift = ceil_log2(kind.n_res);
    hop.diag_load = kind.diag_load;
    hop.est_slot = next_slot;
    next_slot = (next_slot + 1) % 4;
    make_residuals(kind.n_res, kind.sigma, kind.interferers, kind.level, kind.rank_one, kind.coherent, hop.res);
    for (int p = 0; p < 16; p++) begin
      h[p] = (p < kind.prb_count) ? make_estimate(kind.h_level) : '0;
    end
    if (kind.zero_prb) h[kind.prb_count - 1] = '0;
    solve_hop(hop.prb_count, hop.n_res, hop.res, h, hop.cov_shift, hop.diag_load, hop.w, hop.w_exp, hop.sinr,
              hop.clamped);
    factor_hop(hop.n_res, hop.res, hop.cov_shift, hop.diag_load, hop.factor_re, hop.factor_im, hop.inverse,
               hop.exponent, hop.normalize, clamped);
    while (outstanding >= 2) @(negedge clk);
    for (int p = 0; p < 16; p++) begin
      h_memory[hop.est_slot * 16 + p] = h[p];
    end
    outstanding++;
    check_queue.push_back(hop);
    factor_queue.push_back(hop);
    residual_queue.push_back(hop);
  endtask

  function automatic hop_kind_t random_kind(input int index);
    hop_kind_t kind;
    int choice;
    kind.prb_count = (index % 3 == 0) ? 1 : ((index % 3 == 1) ? 4 : 16);
    kind.n_res = kind.prb_count * 12 * (($urandom_range(0, 1) == 0) ? 1 : 2);
    kind.est_slot = index % 4;
    choice = $urandom_range(0, 3);
    kind.diag_load = (choice == 0) ? 24'd0 : ((choice == 1) ? 24'd1 : ((choice == 2) ? 24'd400 : 24'd200000));
    choice = $urandom_range(0, 2);
    kind.sigma = (choice == 0) ? 2 : ((choice == 1) ? 60 : 500);
    kind.interferers = $urandom_range(0, 2);
    kind.level = kind.sigma * int'($urandom_range(1, 30));
    kind.rank_one = 1'b0;
    kind.coherent = 1'b0;
    choice = $urandom_range(0, 2);
    kind.h_level = (choice == 0) ? 40 : ((choice == 1) ? 4000 : 32767);
    kind.zero_prb = ($urandom_range(0, 9) == 0);
    return kind;
  endfunction

  function automatic hop_kind_t plain_kind(input int prb_count, input int n_res, input int est_slot);
    hop_kind_t kind;
    kind.prb_count = prb_count;
    kind.n_res = n_res;
    kind.est_slot = est_slot;
    kind.diag_load = 24'd100;
    kind.sigma = 80;
    kind.interferers = 1;
    kind.level = 800;
    kind.rank_one = 1'b0;
    kind.coherent = 1'b0;
    kind.h_level = 4000;
    kind.zero_prb = 1'b0;
    return kind;
  endfunction

  task automatic wait_idle();
    while (outstanding > 0) @(negedge clk);
    repeat (20) @(negedge clk);
  endtask

  // steady-state hop period: the median gap between completions of identical back-to-back hops
  task automatic measure(input string name, input int prb_count, input int n_res);
    longint gaps [$];
    int     first;
    done_cycles.delete();
    fill_start.delete();
    fill_end.delete();
    average_start.delete();
    factor_start.delete();
    solve_start.delete();
    solve_end.delete();
    for (int k = 0; k < 8; k++) begin
      add_hop(plain_kind(prb_count, n_res, k % 4));
    end
    wait_idle();
    for (int k = 3; k < done_cycles.size(); k++) begin
      gaps.push_back(done_cycles[k] - done_cycles[k - 1]);
    end
    gaps.sort();
    $display("FIGURE lanes %0d %s cycles_per_hop %0d", LANES, name, gaps[gaps.size() / 2]);
    $display("FIGURE lanes %0d %s accumulation %0d averaging %0d factorization %0d solve %0d", LANES, name,
             median_gap(fill_start, fill_end), median_gap(average_start, factor_start),
             median_gap(factor_start, solve_start), median_gap(solve_start, solve_end));
  endtask

  hop_kind_t kind;

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    outstanding = 0;
    column_worst = 0;
    column_count = 0;
    factor_errors = 0;
    next_slot = 0;
    clamped_hops = 0;
    largest_g = '0;
    wide_g_prbs = 0;
    pacing = 1'b0;
    gap_percent = 0;
    rst_n = 1'b0;
    res_valid = 1'b0;
    res_last = 1'b0;
    res_data = '0;
    cmd_valid = 1'b0;
    cmd = '0;
    w_rd_req = 1'b0;
    w_rd_addr = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    fork
      send_residuals();
      send_commands();
      check_hops();
      check_factors();
    join_none

    // corner cases
    kind = plain_kind(1, 12, 0);
    kind.sigma = 0;
    kind.interferers = 0;
    kind.diag_load = 24'd0;
    add_hop(kind);
    kind = plain_kind(4, 48, 1);
    kind.rank_one = 1'b1;
    kind.diag_load = 24'd0;
    add_hop(kind);
    kind.interferers = 0;
    add_hop(kind);
    kind = plain_kind(1, 24, 2);
    kind.sigma = 1;
    kind.interferers = 0;
    kind.h_level = 20;
    add_hop(kind);
    kind = plain_kind(16, 384, 3);
    kind.sigma = 700;
    kind.interferers = 2;
    kind.level = 1500;
    kind.h_level = 32767;
    kind.diag_load = 24'hffffff;
    add_hop(kind);
    kind = plain_kind(2, 24, 0);
    kind.zero_prb = 1'b1;
    add_hop(kind);
    // a strong interferer over little noise at the lightest load, which takes g to about 2^56, and the same over
    // less noise, where a pivot clamps and z saturates
    kind = plain_kind(4, 96, 1);
    kind.sigma = 2;
    kind.interferers = 1;
    kind.coherent = 1'b1;
    kind.level = 1400;
    kind.h_level = 32767;
    kind.diag_load = 24'd1;
    add_hop(kind);
    kind.sigma = 1;
    add_hop(kind);

    // hops whose last pass holds fewer vectors than the lanes take
    add_hop(plain_kind(1, 1, 1));
    add_hop(plain_kind(1, 13, 2));
    add_hop(plain_kind(3, 38, 3));

    // random hops with input gaps
    pacing = 1'b1;
    gap_percent = 30;
    for (int k = 0; k < 24; k++) begin
      add_hop(random_kind(k));
    end
    wait_idle();
    pacing = 1'b0;

    measure("prb1_res12", 1, 12);
    measure("prb1_res24", 1, 24);
    measure("prb4_res48", 4, 48);
    measure("prb4_res96", 4, 96);
    measure("prb16_res192", 16, 192);
    measure("prb16_res384", 16, 384);

    $display("FIGURE lanes %0d column_worst_cycles %0d over %0d columns", LANES, column_worst, column_count);
    if (column_worst > 12) begin
      $error("a column took %0d cycles from its diagonal's last update to its scaling", column_worst);
      failed++;
    end
    $display("FIGURE lanes %0d hops_with_clamped_pivot %0d", LANES, clamped_hops);
    $display("FIGURE lanes %0d largest_g 2^%0d unclamped_prbs_with_g_above_2^50 %0d", LANES,
             $clog2(largest_g + 83'd1) - 1, wide_g_prbs);
    if (wide_g_prbs == 0) begin
      $error("no PRB of a hop without a clamped pivot took g above 2^50");
      failed++;
    end
    if (factor_errors > 0) failed++;
    $display("mtx_engine lanes %0d: %0d passed, %0d failed", LANES, passed, failed);
    $finish;
  end

  initial begin
    #4000000;
    $error("timeout");
    $finish;
  end

endmodule
