module mtx_mul #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW:0]    low_part;
  logic signed [A_WIDTH+HIGH-1:0] high_part;

  // partial products
  always_ff @(posedge clk) begin
    low_part <= a * $signed({1'b0, b[LOW-1:0]});
    high_part <= a * $signed(b[B_WIDTH-1:LOW]);
  end

  // sum
  always_ff @(posedge clk) begin
    product <= (WIDTH'(high_part) <<< LOW) + WIDTH'(low_part);
  end

endmodule
