module mtx_mul_tb;

  timeunit 1ns;
  timeprecision 100ps;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // the shapes of the engine: column scaling with its rounding offset, Newton step, lane and solver with their
  // negation, the solver's squared norm, and a narrow one
  logic signed [40:0] scale_a;
  logic signed [17:0] scale_b;
  logic signed [58:0] scale_product;
  logic [58:0]        scale_addend;
  logic signed [24:0] newton_a;
  logic signed [18:0] newton_b;
  logic signed [43:0] newton_product;
  logic signed [7:0]  narrow_a;
  logic signed [17:0] narrow_b;
  logic signed [25:0] narrow_product;
  logic [1:0]         mode;
  logic               lane_negate;
  logic               solve_negate;
  logic signed [17:0] lane_a_re;
  logic signed [17:0] lane_a_im;
  logic signed [17:0] lane_b_re;
  logic signed [17:0] lane_b_im;
  logic signed [36:0] lane_re;
  logic signed [36:0] lane_im;
  logic signed [17:0] solve_a_re;
  logic signed [17:0] solve_a_im;
  logic signed [39:0] solve_b_re;
  logic signed [39:0] solve_b_im;
  logic signed [58:0] solve_re;
  logic signed [58:0] solve_im;
  logic signed [39:0] square_re;
  logic signed [39:0] square_im;
  logic signed [80:0] square_sum;
  logic signed [80:0] square_unused;

  mtx_mul #(.A_WIDTH(41), .B_WIDTH(18)) u_scale (
    .clk     (clk),
    .a       (scale_a),
    .b       (scale_b),
    .addend  (scale_addend),
    .sum     (),
    .carry   (),
    .product (scale_product)
  );

  mtx_mul #(.A_WIDTH(25), .B_WIDTH(19)) u_newton (
    .clk     (clk),
    .a       (newton_a),
    .b       (newton_b),
    .addend  ('0),
    .sum     (),
    .carry   (),
    .product (newton_product)
  );

  mtx_mul #(.A_WIDTH(8), .B_WIDTH(18)) u_narrow (
    .clk     (clk),
    .a       (narrow_a),
    .b       (narrow_b),
    .addend  ('0),
    .sum     (),
    .carry   (),
    .product (narrow_product)
  );

  mtx_cmul #(.A_WIDTH(18), .B_WIDTH(18), .MODE(2), .NEGATE(1'b1)) u_lane (
    .clk        (clk),
    .mode       (2'd0),
    .negate     (lane_negate),
    .a_re       (lane_a_re),
    .a_im       (lane_a_im),
    .b_re       (lane_b_re),
    .b_im       (lane_b_im),
    .product_re (lane_re),
    .product_im (lane_im)
  );

  mtx_cmul #(.A_WIDTH(18), .B_WIDTH(40), .NEGATE(1'b1)) u_solve (
    .clk        (clk),
    .mode       (mode),
    .negate     (solve_negate),
    .a_re       (solve_a_re),
    .a_im       (solve_a_im),
    .b_re       (solve_b_re),
    .b_im       (solve_b_im),
    .product_re (solve_re),
    .product_im (solve_im)
  );

  mtx_cmul #(.A_WIDTH(40), .B_WIDTH(40), .MODE(2)) u_square (
    .clk        (clk),
    .mode       (2'd2),
    .negate     (1'b0),
    .a_re       (square_re),
    .a_im       (square_im),
    .b_re       (square_re),
    .b_im       (square_im),
    .product_re (square_sum),
    .product_im (square_unused)
  );

  function automatic longint pick(input int width);
    longint value;
    case ($urandom_range(0, 5))
      0: value = -(64'sd1 <<< (width - 1));
      1: value = (64'sd1 <<< (width - 1)) - 1;
      2: value = 0;
      3: value = -1;
      default: value = (longint'($urandom) <<< 32) | longint'($urandom);
    endcase
    return value;
  endfunction

  // expected results, two cycles behind
  longint expected [2][8];
  logic signed [127:0] square_expected [2];
  bit     filled [2];
  int     passed;
  int     failed;
  int     errors;

  function automatic longint complex_re(input longint ar, ai, br, bi, input int m);
    if (m == 0) return ar * br - ai * bi;
    if (m == 1) return ar * br + ai * bi;
    return ar * br + ai * bi;
  endfunction

  function automatic longint complex_im(input longint ar, ai, br, bi, input int m);
    if (m == 0) return ar * bi + ai * br;
    if (m == 1) return ar * bi - ai * br;
    return ai * br - ar * bi;
  endfunction

  initial begin
    passed = 0;
    failed = 0;
    errors = 0;
    filled[0] = 1'b0;
    filled[1] = 1'b0;
    for (int k = 0; k < 20000; k++) begin
      @(negedge clk);
      if (filled[1]) begin
        if (scale_product !== 59'(expected[1][0]) || newton_product !== 44'(expected[1][1])
            || lane_re !== 37'(expected[1][2]) || lane_im !== 37'(expected[1][3])
            || solve_re !== 59'(expected[1][4]) || solve_im !== 59'(expected[1][5])
            || narrow_product !== 26'(expected[1][6]) || square_sum !== 81'(square_expected[1])) begin
          if (errors < 10) begin
            $error("products %0d %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d %0d", scale_product,
                   newton_product, lane_re, lane_im, solve_re, solve_im, square_sum, expected[1][0],
                   expected[1][1], expected[1][2], expected[1][3], expected[1][4], expected[1][5],
                   square_expected[1]);
          end
          errors++;
        end
      end
      scale_a = 41'(pick(41));
      scale_b = 18'(pick(18));
      scale_addend = 59'(pick(59));
      newton_a = 25'(pick(25));
      newton_b = 19'(pick(19));
      narrow_a = 8'(pick(8));
      narrow_b = 18'(pick(18));
      lane_a_re = 18'(pick(18));
      lane_a_im = 18'(pick(18));
      lane_b_re = 18'(pick(18));
      lane_b_im = 18'(pick(18));
      solve_a_re = 18'(pick(18));
      solve_a_im = 18'(pick(18));
      solve_b_re = 40'(pick(40));
      solve_b_im = 40'(pick(40));
      square_re = 40'(pick(40));
      square_im = 40'(pick(40));
      mode = 2'($urandom_range(0, 2));
      lane_negate = 1'($urandom_range(0, 1));
      solve_negate = 1'($urandom_range(0, 1));
      expected[1] = expected[0];
      square_expected[1] = square_expected[0];
      filled[1] = filled[0];
      expected[0][0] = longint'(scale_a) * longint'(scale_b) + longint'(scale_addend);
      expected[0][1] = longint'(newton_a) * longint'(newton_b);
      square_expected[0] = 128'(square_re) * 128'(square_re) + 128'(square_im) * 128'(square_im);
      expected[0][6] = longint'(narrow_a) * longint'(narrow_b);
      expected[0][2] = complex_re(lane_a_re, lane_a_im, lane_b_re, lane_b_im, 2) * (lane_negate ? -1 : 1);
      expected[0][3] = complex_im(lane_a_re, lane_a_im, lane_b_re, lane_b_im, 2) * (lane_negate ? -1 : 1);
      expected[0][4] = complex_re(solve_a_re, solve_a_im, solve_b_re, solve_b_im, int'(mode)) * (solve_negate ? -1 : 1);
      expected[0][5] = complex_im(solve_a_re, solve_a_im, solve_b_re, solve_b_im, int'(mode)) * (solve_negate ? -1 : 1);
      filled[0] = 1'b1;
    end
    if (errors == 0) passed++;
    else failed++;
    $display("FIGURE multiplier_vectors 20000 errors %0d", errors);
    $display("mtx_mul: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
