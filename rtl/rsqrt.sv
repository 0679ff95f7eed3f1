module rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [82:0] in_value,
  output logic        exponent_valid,
  output logic [5:0]  exponent,
  output logic        out_valid,
  output logic [5:0]  out_exponent,
  output logic [16:0] out_root
);

  // seed for the interval of index k: Y0 = round(2^20 / sqrt(N)), N / 256 the interval midpoint, and C = round(Y0^3 / 2^30)
  function automatic logic [256*34-1:0] seed_table();
    logic [256*34-1:0] table_bits;
    longint n;
    longint low;
    longint high;
    longint middle;
    longint cube;
    for (int k = 0; k < 256; k++) begin
      n = (k < 128) ? 257 + 2 * k : 514 + 4 * (k - 128);
      low = 0;
      high = 65536;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        if ((2 * middle - 1) * (2 * middle - 1) * n <= (64'sd1 <<< 42)) low = middle;
        else high = middle;
      end
      cube = (low * low * low + (64'sd1 <<< 29)) >>> 30;
      table_bits[k*34 +: 34] = {low[15:0], cube[17:0]};
    end
    return table_bits;
  endfunction

  localparam logic [256*34-1:0] SEEDS = seed_table();

  logic [6:0]  valid;
  logic [82:0] value_in;
  logic [82:0] value_lzd;
  logic [5:0]  half_lzd;
  logic [24:0] normalized;
  logic [5:0]  half_normalized;
  logic [5:0]  half_seed;
  logic [5:0]  half_product;
  logic [5:0]  half_sum;
  logic [83:0] shifted;
  logic [7:0]  index;
  logic [23:0] mantissa;
  logic [23:0] mantissa_q;
  logic [24:0] mantissa_sum;
  logic [15:0] seed;
  logic [17:0] cube;
  logic [15:0] seed_product;
  logic [15:0] seed_sum;
  logic signed [43:0] product;
  logic [43:0] newton;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[5:0], in_valid};
    end
  end

  // input
  always_ff @(posedge clk) begin
    value_in <= in_value;
  end

  // leading pair of bits, in a tree that merges adjacent groups of pairs
  logic [83:0] padded;
  logic [63:0] pair_any;
  logic [5:0]  pair_index [64];

  assign padded = {1'b0, value_in};

  always_comb begin
    pair_any = '0;
    for (int k = 0; k < 42; k++) begin
      pair_any[k] = padded[2*k] | padded[2*k+1];
    end
    for (int k = 0; k < 64; k++) begin
      pair_index[k] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int j = 0; j < (32 >> level); j++) begin
        pair_index[j] = pair_any[2*j+1] ? (pair_index[2*j+1] | 6'(1 << level)) : pair_index[2*j];
        pair_any[j] = pair_any[2*j] | pair_any[2*j+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    value_lzd <= value_in;
    half_lzd <= pair_index[0];
  end

  // even normalization to [1, 4)
  assign shifted = {1'b0, value_lzd} << (7'd82 - {half_lzd, 1'b0});

  always_ff @(posedge clk) begin
    normalized <= shifted[83:59];
    half_normalized <= half_lzd;
  end

  assign exponent_valid = valid[2];
  assign exponent = half_normalized;

  // seed lookup on the truncated mantissa, rounding of the mantissa
  assign index = normalized[24] ? {1'b1, normalized[23:17]} : {1'b0, normalized[22:16]};
  assign mantissa_sum = {1'b0, normalized[24:1]} + 25'(normalized[0]);
  assign mantissa = mantissa_sum[24] ? 24'hffffff : mantissa_sum[23:0];

  always_ff @(posedge clk) begin
    seed <= SEEDS[index*34+18 +: 16];
    cube <= SEEDS[index*34 +: 18];
    mantissa_q <= mantissa;
    half_seed <= half_normalized;
  end

  mtx_mul #(.A_WIDTH(25), .B_WIDTH(19)) u_newton_mul (
    .clk     (clk),
    .a       ($signed({1'b0, mantissa_q})),
    .b       ($signed({1'b0, cube})),
    .addend  ('0),
    .sum     (),
    .carry   (),
    .product (product)
  );

  always_ff @(posedge clk) begin
    seed_product <= seed;
    seed_sum <= seed_product;
    half_product <= half_seed;
    half_sum <= half_product;
  end

  // one newton step, y1 = 1.5 y0 - 0.5 m y0^3
  assign newton = ({2'b00, seed_sum, 26'd0} - {4'd0, seed_sum, 24'd0}) + 44'h000_0080_0000 - 44'(product);

  // the result holds until the next one, as it feeds the column scaling
  always_ff @(posedge clk) begin
    if (valid[5]) begin
      out_root <= (newton[43:24] > 20'h1ffff) ? 17'h1ffff : newton[40:24];
      out_exponent <= half_sum;
    end
  end

  assign out_valid = valid[6];

endmodule
