module reset_tree #(
  parameter int OUTPUTS = 8
) (
  input  logic               clk,
  input  logic               rst_n_in,
  output logic [OUTPUTS-1:0] rst_n
);

  localparam int PORT_OUTPUTS = OUTPUTS < 2 ? OUTPUTS : 2;
  localparam int LEAVES = OUTPUTS - PORT_OUTPUTS;
  localparam int BRANCHES = (LEAVES + 3) / 4;

  logic pin_stage;

  // pin register
  always_ff @(posedge clk) begin
    pin_stage <= rst_n_in;
  end

  // Outputs 0 and 1 feed the units that hold the ports and the status, straight from the pin register, so that a
  // port is quiet from the first cycle of reset. The other units see the reset two cycles later, through branch and
  // leaf copies.
  for (genvar o = 0; o < PORT_OUTPUTS; o++) begin : g_port
    assign rst_n[o] = pin_stage;
  end

  if (LEAVES > 0) begin : g_tree
    logic [BRANCHES-1:0] branch_stage;
    logic [LEAVES-1:0]   leaf_stage;

    // branch copies
    always_ff @(posedge clk) begin
      for (int b = 0; b < BRANCHES; b++) begin
        branch_stage[b] <= pin_stage;
      end
    end

    // leaf copies, four per branch
    always_ff @(posedge clk) begin
      for (int l = 0; l < LEAVES; l++) begin
        leaf_stage[l] <= branch_stage[l / 4];
      end
    end

    assign rst_n[OUTPUTS-1:PORT_OUTPUTS] = leaf_stage;
  end

endmodule
