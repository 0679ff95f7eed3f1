module fakeram7_2048x39 (
  output logic [38:0]  rd_out,
  input  logic [10:0]  addr_in,
  input  logic         we_in,
  input  logic [38:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [38:0] memory [0:2047];

  // A plain write, because the kit's model ORs new data into the old word and the ring reuses its addresses.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 2048; j++) begin
          memory[j] <= 'x;
        end
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
