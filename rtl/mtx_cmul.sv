module mtx_cmul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int MODE = -1,
  parameter bit NEGATE = 1'b0
) (
  input  logic                              clk,
  input  logic [1:0]                        mode,
  input  logic                              negate,
  input  logic signed [A_WIDTH-1:0]         a_re,
  input  logic signed [A_WIDTH-1:0]         a_im,
  input  logic signed [B_WIDTH-1:0]         b_re,
  input  logic signed [B_WIDTH-1:0]         b_im,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_re,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_im
);

  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

  // mode 0: a * b, mode 1: conj(a) * b, mode 2: a * conj(b); MODE other than -1 fixes it and leaves the port unused,
  // and negate, used with NEGATE set, turns the sign of the whole product
  localparam logic [1:0] PLAIN = 2'd0;
  localparam logic [1:0] CONJ_A = 2'd1;
  localparam logic [1:0] CONJ_B = 2'd2;

  // four products, each left as two rows after the first stage; the narrower operand sets the rows
  localparam bit SWAP = (B_WIDTH > A_WIDTH);

  logic [WIDTH-1:0] sum [4];
  logic [WIDTH-1:0] carry [4];

  for (genvar t = 0; t < 4; t++) begin : g_term
    logic signed [A_WIDTH-1:0]         a;
    logic signed [B_WIDTH-1:0]         b;
    logic signed [A_WIDTH+B_WIDTH-1:0] unused;

    assign a = (t == 0 || t == 2) ? a_re : a_im;
    assign b = (t == 0 || t == 3) ? b_re : b_im;

    if (SWAP) begin : g_swap
      mtx_mul #(.A_WIDTH(B_WIDTH), .B_WIDTH(A_WIDTH), .WIDTH(WIDTH), .RESOLVE(1'b0)) u_mul (
        .clk     (clk),
        .a       (b),
        .b       (a),
        .addend  ('0),
        .sum     (sum[t]),
        .carry   (carry[t]),
        .product (unused)
      );
    end
    else begin : g_plain
      mtx_mul #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH), .RESOLVE(1'b0)) u_mul (
        .clk     (clk),
        .a       (a),
        .b       (b),
        .addend  ('0),
        .sum     (sum[t]),
        .carry   (carry[t]),
        .product (unused)
      );
    end
  end

  // signs of the terms rr, ii, ri, ir, decoded beside the partial products, one copy for each row of a term
  logic [1:0] negate_rr;
  logic [1:0] negate_ii;
  logic [1:0] negate_ri;
  logic [1:0] negate_ir;
  logic [1:0] term_mode;
  logic       term_negate;

  assign term_mode = (MODE < 0) ? mode : 2'(MODE);
  assign term_negate = NEGATE & negate;

  if (MODE < 0 || NEGATE) begin : g_sign
    always_ff @(posedge clk) begin
      negate_rr <= {2{term_negate}};
      negate_ii <= {2{(term_mode == PLAIN) ^ term_negate}};
      negate_ri <= {2{(term_mode == CONJ_B) ^ term_negate}};
      negate_ir <= {2{(term_mode == CONJ_A) ^ term_negate}};
    end
  end
  else begin : g_fixed
    assign negate_rr = '0;
    assign negate_ii = {2{term_mode == PLAIN}};
    assign negate_ri = {2{term_mode == CONJ_B}};
    assign negate_ir = {2{term_mode == CONJ_A}};
  end

  // the sums are written out as carry-save adders and a parallel-prefix adder, which synthesis keeps
  function automatic logic [WIDTH-1:0] prefix_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    for (int distance = 1; distance < WIDTH; distance *= 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return x ^ y ^ {generate_bits[WIDTH-2:0], 1'b0};
  endfunction

  function automatic logic [WIDTH-1:0] sum_of_five(input logic [WIDTH-1:0] r0, r1, r2, r3, r4);
    logic [WIDTH-1:0] s1;
    logic [WIDTH-1:0] c1;
    logic [WIDTH-1:0] s2;
    logic [WIDTH-1:0] c2;
    logic [WIDTH-1:0] s3;
    logic [WIDTH-1:0] c3;
    s1 = r0 ^ r1 ^ r2;
    c1 = ((r0 & r1) | (r0 & r2) | (r1 & r2)) << 1;
    s2 = s1 ^ c1 ^ r3;
    c2 = ((s1 & c1) | (s1 & r3) | (c1 & r3)) << 1;
    s3 = s2 ^ c2 ^ r4;
    c3 = ((s2 & c2) | (s2 & r4) | (c2 & r4)) << 1;
    return prefix_sum(s3, c3);
  endfunction

  // a negated term enters as the complement of both rows plus two
  always_ff @(posedge clk) begin
    product_re <= sum_of_five(sum[0] ^ {WIDTH{negate_rr[0]}}, carry[0] ^ {WIDTH{negate_rr[1]}},
                              sum[1] ^ {WIDTH{negate_ii[0]}}, carry[1] ^ {WIDTH{negate_ii[1]}},
                              WIDTH'({negate_rr[0] & negate_ii[0], negate_rr[0] ^ negate_ii[0], 1'b0}));
    product_im <= sum_of_five(sum[2] ^ {WIDTH{negate_ri[0]}}, carry[2] ^ {WIDTH{negate_ri[1]}},
                              sum[3] ^ {WIDTH{negate_ir[0]}}, carry[3] ^ {WIDTH{negate_ir[1]}},
                              WIDTH'({negate_ri[0] & negate_ir[0], negate_ri[0] ^ negate_ir[0], 1'b0}));
  end

endmodule
