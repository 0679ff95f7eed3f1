module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] memory [64];
  logic [255:0] macro_out;
  logic         read_pending;

  always_ff @(posedge clk) begin
    if (ce && !scan_en) begin
      if (we) begin
        memory[addr] <= wdata;
      end
      else begin
        macro_out <= memory[addr];
      end
    end
    read_pending <= ce & ~we & ~scan_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_out;
    end
  end

endmodule
