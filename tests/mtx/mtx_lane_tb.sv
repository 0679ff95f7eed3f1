module mtx_lane_tb;

  timeunit 1ns;
  timeprecision 100ps;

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

  // writes into entry (0,0) of bank 0, seen at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (write_valid) begin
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
    $display("mtx_lane: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
