module comb_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int LOW_WIDTH = B_WIDTH / 2
) (
  input  logic                                    clk,
  input  logic signed [A_WIDTH-1:0]               a,
  input  logic signed [B_WIDTH-1:0]               b,
  output logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high_product,
  output logic signed [A_WIDTH+LOW_WIDTH:0]       low_product
);

  // The product is (high_product << LOW_WIDTH) + low_product. The user adds the two in its next stage,
  // together with whatever else that stage sums.
  always_ff @(posedge clk) begin
    high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    low_product <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
  end

endmodule
