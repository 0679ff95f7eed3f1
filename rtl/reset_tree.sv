module reset_tree #(
  parameter int OUTPUTS = 8
) (
  input  logic               clk,
  input  logic               rst_n_in,
  output logic [OUTPUTS-1:0] rst_n
);

  localparam int BRANCHES = (OUTPUTS + 3) / 4;

  logic                pin_stage;
  logic [BRANCHES-1:0] branch_stage;

  // pin register
  always_ff @(posedge clk) begin
    pin_stage <= rst_n_in;
  end

  // branch copies
  always_ff @(posedge clk) begin
    for (int b = 0; b < BRANCHES; b++) begin
      branch_stage[b] <= pin_stage;
    end
  end

  // leaf copies, four per branch
  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      rst_n[o] <= branch_stage[o / 4];
    end
  end

endmodule
