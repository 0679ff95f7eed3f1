module sincos_tb;

  import sincos_model_pkg::*;
  import sine_table_pkg::*;

  localparam real PI = 3.14159265358979323846;

  logic               clk;
  logic [15:0]        phase;
  logic signed [15:0] cos_out;
  logic signed [15:0] sin_out;

  sincos dut (
    .clk     (clk),
    .phase   (phase),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed;
  int failed;
  int worst_error;

  // expected value of one phase against the model, and against the exact angle within 2 LSB
  task automatic check_phase(input logic [15:0] applied);
    logic [31:0] expected;
    real angle;
    int cos_error;
    int sin_error;
    expected = sincos(applied);
    angle = 2.0 * PI * real'(applied) / 65536.0;
    cos_error = int'(real'(cos_out) - 32767.0 * $cos(angle));
    sin_error = int'(real'(sin_out) - 32767.0 * $sin(angle));
    if (cos_error < 0) cos_error = -cos_error;
    if (sin_error < 0) sin_error = -sin_error;
    if (cos_error > worst_error) worst_error = cos_error;
    if (sin_error > worst_error) worst_error = sin_error;
    if (cos_out === expected[15:0] && sin_out === expected[31:16] && cos_error <= 2 && sin_error <= 2) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $error("phase %0d: got cos %0d sin %0d, expected cos %0d sin %0d", applied, cos_out, sin_out,
               $signed(expected[15:0]), $signed(expected[31:16]));
    end
  endtask

  initial begin
    int expected_entry;
    passed = 0;
    failed = 0;
    worst_error = 0;

    // table against its definition
    for (int i = 0; i <= 256; i++) begin
      expected_entry = int'($floor(32767.0 * $sin(PI / 2.0 * real'(i) / 256.0) + 0.5));
      if (int'(sine_value(9'(i))) == expected_entry) begin
        passed++;
      end else begin
        failed++;
        $error("table entry %0d: %0d, expected %0d", i, sine_value(9'(i)), expected_entry);
      end
    end

    // every phase, one per cycle, checked two cycles later
    for (int n = 0; n < 65536 + 2; n++) begin
      @(negedge clk);
      if (n >= 2) check_phase(16'(n - 2));
      phase = 16'(n);
    end

    $display("sincos: worst error against the exact angle %0d LSB", worst_error);
    $display("sincos: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
