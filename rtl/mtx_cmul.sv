module mtx_cmul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic [1:0]                        mode,
  input  logic signed [A_WIDTH-1:0]         a_re,
  input  logic signed [A_WIDTH-1:0]         a_im,
  input  logic signed [B_WIDTH-1:0]         b_re,
  input  logic signed [B_WIDTH-1:0]         b_im,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_re,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_im
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

  // mode 0: a * b, mode 1: conj(a) * b, mode 2: a * conj(b)
  localparam logic [1:0] PLAIN = 2'd0;
  localparam logic [1:0] CONJ_A = 2'd1;

  logic signed [A_WIDTH+LOW:0]    low_rr;
  logic signed [A_WIDTH+LOW:0]    low_ii;
  logic signed [A_WIDTH+LOW:0]    low_ri;
  logic signed [A_WIDTH+LOW:0]    low_ir;
  logic signed [A_WIDTH+HIGH-1:0] high_rr;
  logic signed [A_WIDTH+HIGH-1:0] high_ii;
  logic signed [A_WIDTH+HIGH-1:0] high_ri;
  logic signed [A_WIDTH+HIGH-1:0] high_ir;
  logic [1:0]                     mode_q;
  logic signed [WIDTH-1:0]        rr;
  logic signed [WIDTH-1:0]        ii;
  logic signed [WIDTH-1:0]        ri;
  logic signed [WIDTH-1:0]        ir;

  // partial products
  always_ff @(posedge clk) begin
    low_rr <= a_re * $signed({1'b0, b_re[LOW-1:0]});
    low_ii <= a_im * $signed({1'b0, b_im[LOW-1:0]});
    low_ri <= a_re * $signed({1'b0, b_im[LOW-1:0]});
    low_ir <= a_im * $signed({1'b0, b_re[LOW-1:0]});
    high_rr <= a_re * $signed(b_re[B_WIDTH-1:LOW]);
    high_ii <= a_im * $signed(b_im[B_WIDTH-1:LOW]);
    high_ri <= a_re * $signed(b_im[B_WIDTH-1:LOW]);
    high_ir <= a_im * $signed(b_re[B_WIDTH-1:LOW]);
    mode_q <= mode;
  end

  assign rr = (WIDTH'(high_rr) <<< LOW) + WIDTH'(low_rr);
  assign ii = (WIDTH'(high_ii) <<< LOW) + WIDTH'(low_ii);
  assign ri = (WIDTH'(high_ri) <<< LOW) + WIDTH'(low_ri);
  assign ir = (WIDTH'(high_ir) <<< LOW) + WIDTH'(low_ir);

  // combine
  always_ff @(posedge clk) begin
    if (mode_q == PLAIN) begin
      product_re <= rr - ii;
      product_im <= ri + ir;
    end
    else if (mode_q == CONJ_A) begin
      product_re <= rr + ii;
      product_im <= ri - ir;
    end
    else begin
      product_re <= rr + ii;
      product_im <= ir - ri;
    end
  end

endmodule
