module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] memory [256];
  logic        read_pending;
  logic [31:0] macro_rdata;

  always_ff @(posedge clk) begin
    read_pending <= ce & ~we & ~scan_en;
    if (ce && !scan_en) begin
      if (we) begin
        memory[addr] <= wdata;
      end else begin
        macro_rdata <= memory[addr];
      end
    end
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
