module dmrs_gold_tb;

  import dmrs_model_pkg::gold_bits;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [30:0] c_init;
  logic [14:0] offset;
  logic        advance;
  logic        ready;
  logic [7:0]  bits;

  dmrs_gold dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .c_init  (c_init),
    .offset  (offset),
    .advance (advance),
    .ready   (ready),
    .bits    (bits)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed;
  int failed;

  // one jump, then 14 bytes against the bit-stepping model
  task automatic check_jump(input logic [30:0] init, input int first);
    logic [127:0] expected;
    expected = gold_bits(init, first, 112);
    @(negedge clk);
    start = 1'b1;
    c_init = init;
    offset = 15'(first);
    @(negedge clk);
    start = 1'b0;
    while (!ready) @(negedge clk);
    for (int i = 0; i < 14; i++) begin
      if (bits === expected[8 * i +: 8]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) $error("c_init %h offset %0d byte %0d: got %h, expected %h", init, first, i, bits,
                                 expected[8 * i +: 8]);
      end
      advance = 1'b1;
      @(negedge clk);
      advance = 1'b0;
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    start = 1'b0;
    advance = 1'b0;
    c_init = '0;
    offset = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    check_jump(31'd0, 0);
    check_jump(31'd1, 0);
    check_jump(31'h7fff_ffff, 17808);
    check_jump(31'd1023, 112 * 159 + 8 * 13 - 104);
    for (int trial = 0; trial < 40; trial++) check_jump(31'($urandom), $urandom_range(0, 8 * 14 * 159 + 8 * 13));

    $display("dmrs_gold: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
