module est_derotate (
  input  logic               clk,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic signed [15:0] r_i,
  input  logic signed [15:0] r_q,
  output logic signed [15:0] y_i,
  output logic signed [15:0] y_q
);

  // operand registers, one copy for each pair of multipliers to keep the nibble selects' fan-out short
  logic signed [15:0] a_i [2];
  logic signed [15:0] a_q [2];
  logic signed [15:0] b_i [2];
  logic signed [15:0] b_q [2];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      a_i[n] <= x_i;
      a_q[n] <= x_q;
      b_i[n] <= r_i;
      b_q[n] <= r_q;
    end
  end

  // partial products by nibbles of r, the top nibble signed
  logic signed [4:0]  r_i_nibble [2][4];
  logic signed [4:0]  r_q_nibble [2][4];
  logic signed [19:0] ii [4];
  logic signed [19:0] qq [4];
  logic signed [19:0] qi [4];
  logic signed [19:0] iq [4];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k < 3; k++) begin
        r_i_nibble[n][k] = signed'({1'b0, b_i[n][4 * k +: 4]});
        r_q_nibble[n][k] = signed'({1'b0, b_q[n][4 * k +: 4]});
      end
      r_i_nibble[n][3] = signed'({b_i[n][15], b_i[n][15:12]});
      r_q_nibble[n][3] = signed'({b_q[n][15], b_q[n][15:12]});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      ii[k] <= a_i[0] * r_i_nibble[0][k];
      qq[k] <= a_q[0] * r_q_nibble[0][k];
      qi[k] <= a_q[1] * r_i_nibble[1][k];
      iq[k] <= a_i[1] * r_q_nibble[1][k];
    end
  end

  // x conj(r)
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;

  always_ff @(posedge clk) begin
    real_sum <= 33'(ii[0]) + 33'(qq[0]) + (33'(ii[1]) <<< 4) + (33'(qq[1]) <<< 4) + (33'(ii[2]) <<< 8)
                + (33'(qq[2]) <<< 8) + (33'(ii[3]) <<< 12) + (33'(qq[3]) <<< 12);
    imag_sum <= 33'(qi[0]) - 33'(iq[0]) + (33'(qi[1]) <<< 4) - (33'(iq[1]) <<< 4) + (33'(qi[2]) <<< 8)
                - (33'(iq[2]) <<< 8) + (33'(qi[3]) <<< 12) - (33'(iq[3]) <<< 12);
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
