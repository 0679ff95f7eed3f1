module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  logic enable_low;

  // transparent while the clock is low, like the kit's integrated gate
  always_latch begin
    if (!clk) enable_low = enable | scan_enable;
  end

  assign gated_clk = clk & enable_low;

endmodule
