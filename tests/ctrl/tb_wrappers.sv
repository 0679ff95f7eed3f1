`timescale 1ps/1ps

module tb_wrappers;

  logic clk = 1'b0;
  logic start = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #339 clk = ~clk;

  // memories
  logic finished_2048;
  logic finished_64;
  logic finished_256;
  int   passed_2048;
  int   passed_64;
  int   passed_256;
  int   failed_2048;
  int   failed_64;
  int   failed_256;

  sram_check #(.NAME("sram_2048x39"), .DEPTH(2048), .WIDTH(39)) u_check_2048 (
    .clk (clk), .start (start), .finished (finished_2048), .passed (passed_2048), .failed (failed_2048));
  sram_check #(.NAME("sram_64x256"), .DEPTH(64), .WIDTH(256)) u_check_64 (
    .clk (clk), .start (start), .finished (finished_64), .passed (passed_64), .failed (failed_64));
  sram_check #(.NAME("sram_256x32"), .DEPTH(256), .WIDTH(32)) u_check_256 (
    .clk (clk), .start (start), .finished (finished_256), .passed (passed_256), .failed (failed_256));

  // clock gate
  logic enable = 1'b0;
  logic scan_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // reset trees of both domains
  logic       rst_n_in = 1'b0;
  logic [7:0] rst_n;
  logic [1:0] small_rst_n;

  reset_tree #(.OUTPUTS(8)) u_reset_tree (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .rst_n    (rst_n)
  );

  reset_tree #(.OUTPUTS(2)) u_small_tree (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .rst_n    (small_rst_n)
  );

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $error("%s", what);
    end
  endtask

  task automatic count_edges(input logic gate_enable, input logic gate_scan, input int expected);
    int edges_at_start;
    @(negedge clk);
    enable = gate_enable;
    scan_enable = gate_scan;
    edges_at_start = gated_edges;
    repeat (10) @(negedge clk);
    check($sformatf("clock gate enable %b scan %b: %0d edges, expected %0d", gate_enable, gate_scan,
                    gated_edges - edges_at_start, expected), gated_edges - edges_at_start == expected);
  endtask

  initial begin
    // the port outputs follow the pin one cycle later and the leaves three cycles later, both ways
    repeat (4) @(posedge clk);
    #1;
    check("reset tree asserted", rst_n == 8'h00 && small_rst_n == 2'b00);
    rst_n_in = 1'b1;
    for (int cycle = 1; cycle <= 4; cycle++) begin
      @(posedge clk);
      #1;
      check($sformatf("reset release cycle %0d: %b %b", cycle, rst_n, small_rst_n),
            rst_n == (cycle < 3 ? 8'h03 : 8'hff) && small_rst_n == 2'b11);
    end
    rst_n_in = 1'b0;
    for (int cycle = 1; cycle <= 4; cycle++) begin
      @(posedge clk);
      #1;
      check($sformatf("reset entry cycle %0d: %b %b", cycle, rst_n, small_rst_n),
            rst_n == (cycle < 3 ? 8'hfc : 8'h00) && small_rst_n == 2'b00);
    end

    count_edges(1'b0, 1'b0, 0);
    count_edges(1'b1, 1'b0, 10);
    count_edges(1'b0, 1'b1, 10);
    count_edges(1'b0, 1'b0, 0);

    start = 1'b1;
    wait (finished_2048 && finished_64 && finished_256);
    passed += passed_2048 + passed_64 + passed_256;
    failed += failed_2048 + failed_64 + failed_256;
    $display("wrappers: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
