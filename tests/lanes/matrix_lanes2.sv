module matrix_lanes2;
  defparam pucch_rx_tb.dut.MATRIX_LANES = 2;
endmodule
