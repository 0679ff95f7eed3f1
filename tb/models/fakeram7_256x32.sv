module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] memory [0:255];

  // A plain write, because the kit's model ORs new data into the old word and the buffers reuse their addresses.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 256; j++) begin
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
