module idft_tb;
  import pucch_pkg::*;
  import out_model_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_last;
  block_info_t in_info;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_last;
  block_info_t out_info;

  always #1 clk = ~clk;

  idft dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_info   (in_info),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .out_last  (out_last),
    .out_info  (out_info)
  );

  localparam int BLOCKS = 6;
  localparam int PRB_COUNTS [12] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16};

  // expected blocks in order
  logic [31:0] expected [$];
  logic [7:0]  expected_tag [$];
  int          expected_length [$];
  int          passed = 0;
  int          failed = 0;
  int          points_out = 0;
  real         error_max [12];
  real         error_square [12];
  real         signal_square [12];
  int          error_points [12];
  int          size_index [$];
  logic [31:0] inputs [$];

  // output checker
  int out_position = 0;
  int out_block_points [$];
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      logic [31:0] want;
      want = expected.pop_front();
      if (out_data !== want || out_first !== (out_position == 0) ||
          out_last !== (out_position == expected_length[0] - 1) || out_info.tag !== expected_tag[0]) begin
        failed++;
        if (failed < 10) $display("mismatch tag %0d point %0d: got %h want %h", expected_tag[0], out_position, out_data, want);
      end else begin
        passed++;
      end
      points_out++;
      out_position++;
      if (out_position == expected_length[0]) begin
        out_position = 0;
        void'(expected_length.pop_front());
        void'(expected_tag.pop_front());
      end
    end
  end

  task automatic ideal_error(input int index, input int m, input logic [31:0] y [192], input logic [31:0] x [192]);
    for (int n = 0; n < m; n++) begin
      real re, im, angle, dr, di;
      re = 0.0;
      im = 0.0;
      for (int k = 0; k < m; k++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(k * n) / real'(m);
        re += real'($signed(y[k][15:0])) * $cos(angle) - real'($signed(y[k][31:16])) * $sin(angle);
        im += real'($signed(y[k][15:0])) * $sin(angle) + real'($signed(y[k][31:16])) * $cos(angle);
      end
      re = re / $sqrt(real'(m));
      im = im / $sqrt(real'(m));
      dr = real'($signed(x[n][15:0])) - re;
      di = real'($signed(x[n][31:16])) - im;
      error_square[index] += dr * dr + di * di;
      signal_square[index] += re * re + im * im;
      error_points[index] += 2;
      if (dr < 0.0) dr = -dr;
      if (di < 0.0) di = -di;
      if (dr > error_max[index]) error_max[index] = dr;
      if (di > error_max[index]) error_max[index] = di;
    end
  endtask

  // one point every spacing cycles, blocks back to back
  task automatic send_blocks(input int index, input int spacing, output int cycles);
    int m;
    int start_cycle;
    int cycle;
    logic [31:0] y [192];
    logic [31:0] x [192];
    m = 12 * PRB_COUNTS[index];
    cycle = 0;
    start_cycle = -1;
    for (int block = 0; block < BLOCKS; block++) begin
      for (int k = 0; k < 192; k++) y[k] = '0;
      for (int k = 0; k < m; k++) begin
        y[k][15:0] = 16'($urandom_range(0, 16383) - 8192);
        y[k][31:16] = 16'($urandom_range(0, 16383) - 8192);
      end
      idft_block(m, y, x);
      ideal_error(index, m, y, x);
      for (int n = 0; n < m; n++) expected.push_back(x[n]);
      expected_length.push_back(m);
      expected_tag.push_back(8'(16 * index + block));
      for (int k = 0; k < m; k++) begin
        in_valid <= 1'b1;
        in_data <= y[k];
        in_first <= k == 0;
        in_last <= k == m - 1;
        in_info.tag <= 8'(16 * index + block);
        in_info.prb_count <= 5'(PRB_COUNTS[index]);
        in_info.format4 <= 1'b0;
        in_info.occ_len4 <= 1'b0;
        in_info.occ_idx <= 2'd0;
        in_info.last_block <= block == BLOCKS - 1;
        @(negedge clk);
        while (!in_ready) begin
          @(negedge clk);
          cycle++;
        end
        @(posedge clk);
        cycle++;
        if (block == 1 && k == 0) start_cycle = cycle;
        in_valid <= 1'b0;
        for (int s = 1; s < spacing; s++) begin
          @(posedge clk);
          cycle++;
        end
      end
    end
    cycles = cycle - start_cycle + spacing - 1;
  endtask

  initial begin
    int cycles;
    int total_points;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < 12; i++) begin
      error_max[i] = 0.0;
      error_square[i] = 0.0;
      signal_square[i] = 0.0;
      error_points[i] = 0;
    end

    // sustained rate: one point offered every 4 cycles
    total_points = 0;
    for (int i = 0; i < 12; i++) begin
      send_blocks(i, 4, cycles);
      $display("M = %0d: %.3f cycles per point at the input, blocks 2 to %0d", 12 * PRB_COUNTS[i],
               real'(cycles) / real'((BLOCKS - 1) * 12 * PRB_COUNTS[i]), BLOCKS);
    end
    while (expected.size() != 0) @(posedge clk);

    // full rate: the transform alone sets the pace
    for (int i = 0; i < 12; i++) begin
      send_blocks(i, 1, cycles);
      $display("M = %0d: %.3f cycles per point with the input always valid", 12 * PRB_COUNTS[i],
               real'(cycles) / real'((BLOCKS - 1) * 12 * PRB_COUNTS[i]));
    end
    while (expected.size() != 0) @(posedge clk);

    for (int i = 0; i < 12; i++) begin
      $display("M = %0d: error against the ideal transform, max %.3f LSB, rms %.3f LSB, SNR %.1f dB",
               12 * PRB_COUNTS[i], error_max[i], $sqrt(error_square[i] / real'(error_points[i])),
               10.0 * $log10(signal_square[i] / error_square[i]));
    end
    $display("idft: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("idft points differ from the model");
    $finish;
  end

  initial begin
    #4000000;
    $error("idft test timed out, %0d points out", points_out);
    $finish;
  end

endmodule
