module mtx_scale #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic signed [61:0]    in_re,
  input  logic signed [61:0]    in_im,
  input  logic [5:0]            in_shift,
  input  logic                  in_factor,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic [TAG_WIDTH-1:0]  mantissa_tag,
  input  logic [16:0]           mantissa,
  output logic                  out_valid,
  output logic signed [39:0]    out_re,
  output logic signed [39:0]    out_im,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  logic [4:0]                  valid;
  logic [TAG_WIDTH-1:0]        tag [5];
  logic [4:0]                  factor;
  logic signed [61:0]          value_re;
  logic signed [61:0]          value_im;
  logic [5:0]                  shift;
  logic [5:0]                  shift_rounded;
  logic [62:0]                 half;
  logic [62:0]                 below;
  logic signed [62:0]          rounded_re;
  logic signed [62:0]          rounded_im;
  logic signed [62:0]          shifted_re;
  logic signed [62:0]          shifted_im;
  logic signed [40:0]          narrow_re;
  logic signed [40:0]          narrow_im;
  logic signed [58:0]          product_re;
  logic signed [58:0]          product_im;

  function automatic logic [62:0] prefix_sum(input logic [62:0] x, input logic [62:0] y);
    logic [62:0] generate_bits;
    logic [62:0] propagate_bits;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    for (int distance = 1; distance < 63; distance *= 2) begin
      for (int i = 62; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return x ^ y ^ {generate_bits[61:0], 1'b0};
  endfunction

  // factor entries narrow to 25 bits and the solve's values to 41
  function automatic logic signed [40:0] saturate_inner(input logic signed [62:0] value, input logic factor_width);
    if (factor_width) begin
      if (value > 63'sd16777215) return 41'sd16777215;
      if (value < -63'sd16777216) return -41'sd16777216;
    end
    else begin
      if (value > 63'sd1099511627775) return 41'sh0ff_ffff_ffff;
      if (value < -63'sd1099511627776) return 41'sh100_0000_0000;
    end
    return value[40:0];
  endfunction

  // the multiplier adds the rounding offset, so the output only shifts and saturates; a factor entry comes from a
  // 25-bit inner value, so its product lies within the low 43 bits
  function automatic logic signed [39:0] narrow_out(input logic signed [58:0] value, input logic factor_width);
    logic signed [42:0] factor_result;
    logic signed [58:0] result;
    if (factor_width) begin
      factor_result = $signed(value[42:0]) >>> 23;
      if (factor_result > 43'sd131071) return 40'sd131071;
      if (factor_result < -43'sd131072) return -40'sd131072;
      return 40'(factor_result);
    end
    result = value >>> 17;
    if (result > 59'sd549755813887) return 40'sh7f_ffff_ffff;
    if (result < -59'sd549755813888) return 40'sh80_0000_0000;
    return result[39:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    for (int s = 1; s < 5; s++) begin
      tag[s] <= tag[s-1];
    end
    factor <= {factor[3:0], in_factor};
  end

  // input
  always_ff @(posedge clk) begin
    value_re <= in_re;
    value_im <= in_im;
    shift <= in_shift;
  end

  // rounding offset, half of the dropped weight, or the bits below it for negative values
  always_comb begin
    for (int b = 0; b < 63; b++) begin
      half[b] = (b + 1 == int'(shift));
      below[b] = (b + 1 < int'(shift));
    end
  end

  always_ff @(posedge clk) begin
    rounded_re <= prefix_sum(63'(value_re), value_re[61] ? below : half);
    rounded_im <= prefix_sum(63'(value_im), value_im[61] ? below : half);
    shift_rounded <= shift;
  end

  // narrowing
  assign shifted_re = rounded_re >>> shift_rounded;
  assign shifted_im = rounded_im >>> shift_rounded;

  always_ff @(posedge clk) begin
    narrow_re <= saturate_inner(shifted_re, factor[1]);
    narrow_im <= saturate_inner(shifted_im, factor[1]);
  end

  // the mantissa of a value is due one cycle after its tag shows here
  assign mantissa_tag = tag[1];

  // rounding offset of the output, half of the dropped weight less one for a negative product, whose sign is
  // that of the narrowed value unless the mantissa is zero
  logic        mantissa_zero;
  logic [58:0] offset_re;
  logic [58:0] offset_im;

  assign mantissa_zero = (mantissa == 17'd0);
  assign offset_re = (factor[2] ? 59'h40_0000 : 59'h1_0000) - 59'(narrow_re[40] & ~mantissa_zero);
  assign offset_im = (factor[2] ? 59'h40_0000 : 59'h1_0000) - 59'(narrow_im[40] & ~mantissa_zero);

  mtx_mul #(.A_WIDTH(41), .B_WIDTH(18)) u_mul_re (
    .clk     (clk),
    .a       (narrow_re),
    .b       ($signed({1'b0, mantissa})),
    .addend  (offset_re),
    .sum     (),
    .carry   (),
    .product (product_re)
  );

  mtx_mul #(.A_WIDTH(41), .B_WIDTH(18)) u_mul_im (
    .clk     (clk),
    .a       (narrow_im),
    .b       ($signed({1'b0, mantissa})),
    .addend  (offset_im),
    .sum     (),
    .carry   (),
    .product (product_im)
  );

  // output, 18-bit factor entries or 40-bit solve values; the consumer registers the result
  assign out_valid = valid[4];
  assign out_re = narrow_out(product_re, factor[4]);
  assign out_im = narrow_out(product_im, factor[4]);
  assign out_tag = tag[4];

endmodule
