module sram_256x32 (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [31:0]        wdata,
  output logic [31:0]        rdata
);

  logic               macro_ce;
  logic [31:0]        macro_rdata;
  logic               read_pending;

  assign macro_ce = ce & ~scan_en;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // output register loads only in the cycle after a read, so the macro's undefined idle output never leaves
  always_ff @(posedge clk) begin
    read_pending <= macro_ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
