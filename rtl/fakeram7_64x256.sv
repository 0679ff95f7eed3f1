module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      // an unknown address or write enable corrupts the whole array, as in the kit's models
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 64; j++) begin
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
