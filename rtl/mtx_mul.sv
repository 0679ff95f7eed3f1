module mtx_mul #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 18,
  parameter int WIDTH = A_WIDTH + B_WIDTH,
  parameter bit RESOLVE = 1'b1
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  input  logic [WIDTH-1:0]                  addend,
  output logic [WIDTH-1:0]                  sum,
  output logic [WIDTH-1:0]                  carry,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // rows of the partial products, each A_WIDTH bits wide, with the sign bits folded into one constant row
  localparam int ROWS = B_WIDTH + 1;
  localparam logic [WIDTH-1:0] TOP = WIDTH'(1) << (A_WIDTH - 1);
  localparam logic [WIDTH-1:0] CONSTANT = (WIDTH'(1) << (B_WIDTH - 1)) - (TOP << B_WIDTH) + TOP;

  function automatic int reduced(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int depth(input int rows);
    int levels;
    levels = 0;
    while (reduced(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int offset(input int level);
    int total;
    total = 0;
    for (int l = 0; l < level; l++) begin
      total += reduced(ROWS, l);
    end
    return total;
  endfunction

  localparam int LEVELS = depth(ROWS);
  localparam int TOTAL = offset(LEVELS + 1);

  logic [WIDTH-1:0] tree [TOTAL];

  // a * b as the sum of b[j] * a * 2^j, the top row negative; a row x is stored as x with its top bit inverted
  // and the row of b's sign bit as the complement of that, which the constant row corrects
  for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
    logic [A_WIDTH-1:0] row;

    assign row = (b[j] ? a : '0) ^ ((j == B_WIDTH - 1) ? {1'b0, {(A_WIDTH-1){1'b1}}} : {1'b1, {(A_WIDTH-1){1'b0}}});
    assign tree[j] = WIDTH'(row) << j;
  end

  assign tree[B_WIDTH] = CONSTANT;

  // carry-save reduction, three rows into two per adder
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = reduced(ROWS, l);
    localparam int BASE = offset(l);
    localparam int NEXT = offset(l + 1);

    for (genvar g = 0; g < COUNT / 3; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = tree[BASE + 3 * g];
      assign y = tree[BASE + 3 * g + 1];
      assign z = tree[BASE + 3 * g + 2];
      assign tree[NEXT + 2 * g] = x ^ y ^ z;
      assign tree[NEXT + 2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign tree[NEXT + 2 * (COUNT / 3) + r] = tree[BASE + 3 * (COUNT / 3) + r];
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    sum <= tree[offset(LEVELS)];
    carry <= tree[offset(LEVELS) + 1];
  end

  // sum, written as a parallel-prefix adder because synthesis keeps it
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

  // with RESOLVE the product comes out with addend added, which takes a rounding offset without an adder of its own
  if (RESOLVE) begin : g_resolve
    logic [WIDTH-1:0] addend_q;
    logic [WIDTH-1:0] row_sum;
    logic [WIDTH-1:0] row_carry;

    always_ff @(posedge clk) begin
      addend_q <= addend;
    end

    assign row_sum = sum ^ carry ^ addend_q;
    assign row_carry = ((sum & carry) | (sum & addend_q) | (carry & addend_q)) << 1;

    always_ff @(posedge clk) begin
      product <= (A_WIDTH+B_WIDTH)'(prefix_sum(row_sum, row_carry));
    end
  end
  else begin : g_rows
    assign product = '0;
  end

endmodule
