module est_derotate (
  input  logic               clk,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic signed [15:0] r_i,
  input  logic signed [15:0] r_q,
  output logic signed [15:0] y_i,
  output logic signed [15:0] y_q
);

  // partial products, r split into a signed high byte and an unsigned low byte
  logic signed [8:0]  r_i_low;
  logic signed [8:0]  r_q_low;
  logic signed [7:0]  r_i_high;
  logic signed [7:0]  r_q_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] iq_high;

  assign r_i_low = signed'({1'b0, r_i[7:0]});
  assign r_q_low = signed'({1'b0, r_q[7:0]});
  assign r_i_high = r_i[15:8];
  assign r_q_high = r_q[15:8];

  always_ff @(posedge clk) begin
    ii_low <= x_i * r_i_low;
    ii_high <= x_i * r_i_high;
    qq_low <= x_q * r_q_low;
    qq_high <= x_q * r_q_high;
    qi_low <= x_q * r_i_low;
    qi_high <= x_q * r_i_high;
    iq_low <= x_i * r_q_low;
    iq_high <= x_i * r_q_high;
  end

  // x conj(r)
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;

  always_ff @(posedge clk) begin
    real_sum <= 33'(ii_low) + (33'(ii_high) <<< 8) + 33'(qq_low) + (33'(qq_high) <<< 8);
    imag_sum <= 33'(qi_low) + (33'(qi_high) <<< 8) - 33'(iq_low) - (33'(iq_high) <<< 8);
  end

  // divide by 2^15, ties away from zero, saturate
  function automatic logic signed [15:0] narrow(input logic signed [32:0] value);
    logic signed [32:0] rounded;
    logic signed [17:0] shifted;
    rounded = value + (value[32] ? 33'sh0000_3fff : 33'sh0000_4000);
    shifted = 18'(rounded >>> 15);
    if (shifted > 18'sh0_7fff) return 16'sh7fff;
    if (shifted < -18'sh0_8000) return 16'sh8000;
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    y_i <= narrow(real_sum);
    y_q <= narrow(imag_sum);
  end

endmodule
