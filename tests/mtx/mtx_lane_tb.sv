module mtx_lane_tb;

  timeunit 1ns;
  timeprecision 100ps;

  import pucch_pkg::round_shift;
  import pucch_pkg::saturate;

  // a lane that owns a single entry takes an accumulation into that entry on every cycle
  localparam int LANES = 36;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               vector_valid;
  logic               vector_advance;
  logic [191:0]       vector;
  logic               vector_first;
  logic               vector_finished;
  logic               vector_done;
  logic               norm_finished;
  logic [3:0]         update_column;
  logic               write_valid;
  logic [4:0]         write_slot;
  logic               write_count;
  logic [22:0]        diagonal_value;
  logic signed [39:0] entry_re [1];
  logic signed [39:0] entry_im [1];
  logic [2:0]         buffer_column [2];
  logic [7:0]         buffer_valid [2];
  logic signed [17:0] buffer_re [2][8];
  logic signed [17:0] buffer_im [2][8];

  always #1 clk = ~clk;

  assign buffer_column[0] = 3'd7;
  assign buffer_column[1] = 3'd7;
  assign buffer_valid[0] = '0;
  assign buffer_valid[1] = '0;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 8; r++) begin
        buffer_re[b][r] = '0;
        buffer_im[b][r] = '0;
      end
    end
  end

  mtx_lane #(.LANES(LANES), .INDEX(0)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .vector_valid    (vector_valid),
    .vector_advance  (vector_advance),
    .vector          (vector),
    .vector_bank     (1'b0),
    .vector_first    (vector_first),
    .vector_finished (vector_finished),
    .vector_done     (vector_done),
    .factor_bank     (1'b1),
    .norm_start      (1'b0),
    .norm_pass       (1'b0),
    .cov_shift       (4'd0),
    .diag_load       (24'd0),
    .normalize       (5'd0),
    .norm_finished   (norm_finished),
    .update_start    (1'b0),
    .buffer_column   (buffer_column),
    .buffer_valid    (buffer_valid),
    .buffer_re       (buffer_re),
    .buffer_im       (buffer_im),
    .update_column   (update_column),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_count     (write_count),
    .diagonal_value  (diagonal_value),
    .entry_re        (entry_re),
    .entry_im        (entry_im)
  );

  longint expected;
  longint written;
  int     gap;
  int     worst_gap;
  int     last_write;
  int     cycle;
  int     passed;
  int     failed;
  int     value;

  // lane 0 of four: nine entries, each pass accumulating two vectors, beside an averaging pass of the other bank
  localparam int PASSES = 12;
  localparam logic [3:0] SHIFT = 4'd3;
  localparam logic [23:0] LOAD = 24'd3000000;

  logic               four_valid;
  logic               four_advance;
  logic [383:0]       four_vector;
  logic               four_bank;
  logic               four_first;
  logic               four_finished;
  logic               four_done;
  logic               four_norm_start;
  logic               four_norm_finished;
  logic [3:0]         four_update_column;
  logic               four_write_valid;
  logic [4:0]         four_write_slot;
  logic               four_write_count;
  logic [22:0]        four_diagonal;
  logic signed [39:0] four_entry_re [9];
  logic signed [39:0] four_entry_im [9];

  assign four_advance = four_valid & four_done;

  mtx_lane #(.LANES(4), .INDEX(0)) four (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .vector_valid    (four_valid),
    .vector_advance  (four_advance),
    .vector          (four_vector),
    .vector_bank     (four_bank),
    .vector_first    (four_first),
    .vector_finished (four_finished),
    .vector_done     (four_done),
    .factor_bank     (1'b1),
    .norm_start      (four_norm_start),
    .norm_pass       (1'b0),
    .cov_shift       (SHIFT),
    .diag_load       (LOAD),
    .normalize       (5'd0),
    .norm_finished   (four_norm_finished),
    .update_start    (1'b0),
    .buffer_column   (buffer_column),
    .buffer_valid    (buffer_valid),
    .buffer_re       (buffer_re),
    .buffer_im       (buffer_im),
    .update_column   (four_update_column),
    .write_valid     (four_write_valid),
    .write_slot      (four_write_slot),
    .write_count     (four_write_count),
    .diagonal_value  (four_diagonal),
    .entry_re        (four_entry_re),
    .entry_im        (four_entry_im)
  );

  longint sum_re [2][9];
  longint sum_im [2][9];
  longint pass_start [$];
  int     four_writes;
  int     both_writes;
  int     pass_worst;

  function automatic int row_of(input int entry);
    int column;
    int first;
    column = 0;
    first = 0;
    while (entry >= first + 8 - column) begin
      first += 8 - column;
      column++;
    end
    return column + entry - first;
  endfunction

  function automatic int column_of(input int entry);
    int column;
    int first;
    column = 0;
    first = 0;
    while (entry >= first + 8 - column) begin
      first += 8 - column;
      column++;
    end
    return column;
  endfunction

  function automatic longint part(input logic [383:0] word, input int vector, input int index);
    return longint'(signed'(word[vector * 192 + index * 12 +: 12]));
  endfunction

  always @(negedge clk) begin
    if (four.accumulate_valid_4) four_writes++;
    if (four.accumulate_valid_4 && four.valid_3) both_writes++;
  end

  // one hop of passes into a bank, each pass held until the lane has walked its slots
  task automatic four_hop(input bit bank, input int passes);
    logic [383:0] word;
    int           n;
    for (int p = 0; p < passes; p++) begin
      for (int k = 0; k < 32; k++) word[k*12 +: 12] = 12'($urandom);
      for (int s = 0; s < 9; s++) begin
        n = 4 * s;
        if (p == 0) begin
          sum_re[bank][s] = 0;
          sum_im[bank][s] = 0;
        end
        for (int v = 0; v < 2; v++) begin
          sum_re[bank][s] += part(word, v, 2 * row_of(n)) * part(word, v, 2 * column_of(n))
                           + part(word, v, 2 * row_of(n) + 1) * part(word, v, 2 * column_of(n) + 1);
          sum_im[bank][s] += part(word, v, 2 * row_of(n) + 1) * part(word, v, 2 * column_of(n))
                           - part(word, v, 2 * row_of(n)) * part(word, v, 2 * column_of(n) + 1);
        end
      end
      four_vector = word;
      four_bank = bank;
      four_first = (p == 0);
      four_valid = 1'b1;
      pass_start.push_back(cycle);
      #0.1;
      while (!four_done) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
    end
    four_valid = 1'b0;
  endtask

  // accumulation writes into entry (0,0) of bank 0, seen at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (dut.accumulate_valid_4) begin
      if (last_write >= 0 && cycle - last_write > worst_gap) worst_gap = cycle - last_write;
      last_write = cycle;
      written++;
    end
  end

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    written = 0;
    worst_gap = 0;
    last_write = -1;
    expected = 0;
    rst_n = 1'b0;
    vector_valid = 1'b0;
    vector_advance = 1'b0;
    vector_first = 1'b0;
    vector = '0;
    four_valid = 1'b0;
    four_vector = '0;
    four_bank = 1'b0;
    four_first = 1'b0;
    four_norm_start = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // one vector a cycle, each advanced right after its single slot issues
    for (int k = 0; k < 384; k++) begin
      @(negedge clk);
      value = int'($urandom_range(0, 4095)) - 2048;
      vector = '0;
      vector[11:0] = 12'(value);
      vector[23:12] = 12'(-value / 3);
      vector_valid = 1'b1;
      vector_first = (k == 0);
      vector_advance = 1'b1;
      expected += longint'(value) * value + longint'(-value / 3) * (-value / 3);
    end
    @(negedge clk);
    vector_valid = 1'b0;
    vector_advance = 1'b0;
    repeat (5) @(negedge clk);

    if (written != 384 || worst_gap != 1) begin
      $error("%0d writes with a largest gap of %0d cycles", written, worst_gap);
      failed++;
    end
    else begin
      passed++;
    end
    if (dut.bank_re[0][0] !== 40'(expected) || dut.bank_im[0][0] !== 40'd0) begin
      $error("entry %0d %0d after back-to-back accumulation, expected %0d", dut.bank_re[0][0], dut.bank_im[0][0], expected);
      failed++;
    end
    else begin
      passed++;
    end
    $display("FIGURE accumulate_loop_cycles 1 writes %0d largest_gap %0d", written, worst_gap);

    // a hop into bank 1, then the next into bank 0 while bank 1 is averaged
    four_writes = 0;
    both_writes = 0;
    four_hop(1'b1, PASSES);
    repeat (6) @(negedge clk);
    fork
      four_hop(1'b0, PASSES);
      begin
        repeat (3) @(negedge clk);
        four_norm_start = 1'b1;
        @(negedge clk);
        four_norm_start = 1'b0;
      end
    join
    repeat (6) @(negedge clk);

    pass_worst = 0;
    for (int p = 1; p < pass_start.size(); p++) begin
      if (p != PASSES && int'(pass_start[p] - pass_start[p - 1]) > pass_worst) begin
        pass_worst = int'(pass_start[p] - pass_start[p - 1]);
      end
    end
    if (four_writes != 2 * PASSES * 9 || pass_worst != 9 || both_writes == 0) begin
      $error("%0d accumulation writes, %0d beside the averaging pass, %0d cycles per pass", four_writes, both_writes,
             pass_worst);
      failed++;
    end
    else begin
      passed++;
    end
    value = 0;
    for (int s = 0; s < 9; s++) begin
      longint average_re;
      longint average_im;
      average_re = saturate(round_shift(sum_re[1][s], int'(SHIFT)), 24);
      average_im = saturate(round_shift(sum_im[1][s], int'(SHIFT)), 24);
      if (row_of(4 * s) == column_of(4 * s)) begin
        average_re = average_re + longint'(LOAD);
        if (average_re > 8388607) average_re = 8388607;
      end
      if (four.bank_re[0][s] !== 40'(sum_re[0][s]) || four.bank_im[0][s] !== 40'(sum_im[0][s])) begin
        $error("slot %0d of bank 0 %0d %0d, expected %0d %0d", s, four.bank_re[0][s], four.bank_im[0][s],
               sum_re[0][s], sum_im[0][s]);
        value++;
      end
      if (four.bank_re[1][s] !== 40'(average_re) || four.bank_im[1][s] !== 40'(average_im)) begin
        $error("slot %0d of bank 1 %0d %0d after averaging, expected %0d %0d", s, four.bank_re[1][s],
               four.bank_im[1][s], average_re, average_im);
        value++;
      end
    end
    if (value > 0) failed++;
    else passed++;
    $display("FIGURE accumulate_pass_cycles lanes 4 vectors 2 cycles %0d writes %0d beside_averaging %0d", pass_worst,
             four_writes, both_writes);
    $display("mtx_lane: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
