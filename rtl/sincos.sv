module sincos
  import sine_table_pkg::*;
(
  input  logic               clk,
  input  logic [15:0]        phase,
  output logic signed [15:0] cos_out,
  output logic signed [15:0] sin_out
);

  logic [1:0] quadrant;
  logic [7:0] index;
  logic [5:0] fraction;
  logic [6:0] fraction_mirror;

  assign quadrant = phase[15:14];
  assign index = phase[13:6];
  assign fraction = phase[5:0];
  assign fraction_mirror = 7'd64 - {1'b0, fraction};

  // c(f) = s(16384 - f) is read as entry 255 - i interpolated by 64 - f[5:0], which also gives T[256] at f = 0
  logic [7:0] cos_index;
  logic [7:0] sin_index;
  logic [6:0] cos_fraction;
  logic [6:0] sin_fraction;
  logic       cos_negate;
  logic       sin_negate;

  assign cos_index = index ^ {8{~quadrant[0]}};
  assign sin_index = index ^ {8{quadrant[0]}};
  assign cos_fraction = quadrant[0] ? {1'b0, fraction} : fraction_mirror;
  assign sin_fraction = quadrant[0] ? fraction_mirror : {1'b0, fraction};
  assign cos_negate = quadrant[1] ^ quadrant[0];
  assign sin_negate = quadrant[1];

  // table lookup
  logic signed [15:0] cos_value_q;
  logic signed [8:0]  cos_step_q;
  logic        [6:0]  cos_fraction_q;
  logic        [7:0]  cos_offset_q;
  logic signed [15:0] sin_value_q;
  logic signed [8:0]  sin_step_q;
  logic        [6:0]  sin_fraction_q;
  logic        [7:0]  sin_offset_q;

  // A negated output is formed from the inverted table entries, so ~T*64 + ~D*f + 95 + f = -(64T + Df) + 31,
  // which rounds ties away from zero after the shift by 6 like the positive side with its offset of 32.
  always_ff @(posedge clk) begin
    cos_value_q <= {1'b0, sine_value({1'b0, cos_index})} ^ {16{cos_negate}};
    cos_step_q <= {1'b0, sine_step(cos_index)} ^ {9{cos_negate}};
    cos_fraction_q <= cos_fraction;
    cos_offset_q <= cos_negate ? 8'd95 + {1'b0, cos_fraction} : 8'd32;
    sin_value_q <= {1'b0, sine_value({1'b0, sin_index})} ^ {16{sin_negate}};
    sin_step_q <= {1'b0, sine_step(sin_index)} ^ {9{sin_negate}};
    sin_fraction_q <= sin_fraction;
    sin_offset_q <= sin_negate ? 8'd95 + {1'b0, sin_fraction} : 8'd32;
  end

  // interpolation
  logic signed [21:0] cos_product;
  logic signed [21:0] sin_product;
  logic signed [21:0] cos_sum;
  logic signed [21:0] sin_sum;

  assign cos_product = 22'(cos_step_q) * 22'(signed'({1'b0, cos_fraction_q}));
  assign sin_product = 22'(sin_step_q) * 22'(signed'({1'b0, sin_fraction_q}));
  assign cos_sum = (22'(cos_value_q) <<< 6) + cos_product + 22'(signed'({1'b0, cos_offset_q}));
  assign sin_sum = (22'(sin_value_q) <<< 6) + sin_product + 22'(signed'({1'b0, sin_offset_q}));

  always_ff @(posedge clk) begin
    cos_out <= cos_sum[21:6];
    sin_out <= sin_sum[21:6];
  end

endmodule
