module mtx_scale #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic signed [47:0]    in_re,
  input  logic signed [47:0]    in_im,
  input  logic [5:0]            in_shift,
  input  logic                  in_factor,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic [TAG_WIDTH-1:0]  mantissa_tag,
  input  logic [16:0]           mantissa,
  output logic                  out_valid,
  output logic signed [23:0]    out_re,
  output logic signed [23:0]    out_im,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  logic [4:0]                  valid;
  logic [TAG_WIDTH-1:0]        tag [5];
  logic [4:0]                  factor;
  logic signed [47:0]          value_re;
  logic signed [47:0]          value_im;
  logic [5:0]                  shift;
  logic [5:0]                  shift_rounded;
  logic signed [47:0]          half;
  logic signed [48:0]          rounded_re;
  logic signed [48:0]          rounded_im;
  logic signed [48:0]          shifted_re;
  logic signed [48:0]          shifted_im;
  logic signed [24:0]          narrow_re;
  logic signed [24:0]          narrow_im;
  logic signed [42:0]          product_re;
  logic signed [42:0]          product_im;

  function automatic logic signed [24:0] saturate25(input logic signed [48:0] value);
    if (value > 49'sd16777215) return 25'sh0ffffff;
    if (value < -49'sd16777216) return 25'sh1000000;
    return value[24:0];
  endfunction

  // the multiplier adds the rounding offset, so the output only shifts and saturates
  function automatic logic signed [23:0] narrow_out(input logic signed [42:0] value, input logic factor_width);
    logic signed [42:0] result;
    if (factor_width) begin
      result = value >>> 23;
      if (result > 43'sd131071) return 24'sd131071;
      if (result < -43'sd131072) return -24'sd131072;
      return result[23:0];
    end
    result = value >>> 17;
    if (result > 43'sd8388607) return 24'sh7fffff;
    if (result < -43'sd8388608) return 24'sh800000;
    return result[23:0];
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

  // rounding offset, half of the dropped weight less one for negative values
  assign half = (shift == 6'd0) ? 48'sd0 : (48'sd1 <<< (shift - 6'd1));

  always_ff @(posedge clk) begin
    rounded_re <= 49'(value_re) + 49'(half) - 49'((shift != 6'd0) & value_re[47]);
    rounded_im <= 49'(value_im) + 49'(half) - 49'((shift != 6'd0) & value_im[47]);
    shift_rounded <= shift;
  end

  // narrowing to 25 bits
  assign shifted_re = rounded_re >>> shift_rounded;
  assign shifted_im = rounded_im >>> shift_rounded;

  always_ff @(posedge clk) begin
    narrow_re <= saturate25(shifted_re);
    narrow_im <= saturate25(shifted_im);
  end

  // the mantissa of a value is due one cycle after its tag shows here
  assign mantissa_tag = tag[1];

  // rounding offset of the output, half of the dropped weight less one for a negative product, whose sign is
  // that of the narrowed value unless the mantissa is zero
  logic        mantissa_zero;
  logic [42:0] offset_re;
  logic [42:0] offset_im;

  assign mantissa_zero = (mantissa == 17'd0);
  assign offset_re = (factor[2] ? 43'h000_0040_0000 : 43'h000_0001_0000) - 43'(narrow_re[24] & ~mantissa_zero);
  assign offset_im = (factor[2] ? 43'h000_0040_0000 : 43'h000_0001_0000) - 43'(narrow_im[24] & ~mantissa_zero);

  mtx_mul #(.A_WIDTH(25), .B_WIDTH(18)) u_mul_re (
    .clk     (clk),
    .a       (narrow_re),
    .b       ($signed({1'b0, mantissa})),
    .addend  (offset_re),
    .sum     (),
    .carry   (),
    .product (product_re)
  );

  mtx_mul #(.A_WIDTH(25), .B_WIDTH(18)) u_mul_im (
    .clk     (clk),
    .a       (narrow_im),
    .b       ($signed({1'b0, mantissa})),
    .addend  (offset_im),
    .sum     (),
    .carry   (),
    .product (product_im)
  );

  // output, 18-bit factor entries or 24-bit solve values; the consumer registers the result
  assign out_valid = valid[4];
  assign out_re = narrow_out(product_re, factor[4]);
  assign out_im = narrow_out(product_im, factor[4]);
  assign out_tag = tag[4];

endmodule
