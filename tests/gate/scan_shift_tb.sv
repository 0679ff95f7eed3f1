`timescale 1ps/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam time PERIOD = 5000ps;
  localparam int LEAD = 16;
  localparam int MARKER_FIELD = 32;
  localparam int LONGEST_RUN = 8;
  localparam int RUN_CYCLE = LONGEST_RUN * (LONGEST_RUN + 1) / 2;
  localparam int PATTERN = LONGEST_CHAIN + 64;
  localparam int CYCLES = LONGEST_CHAIN + PATTERN + 2;

  logic clk_core = 1'b0;
  logic aclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Both clocks run at the shift rate and in phase.  The resets are held inactive, because a reset forces the clock
  // gates open and would hide a gate whose SE does not see scan_en.
  pucch_rx dut (
    .clk_core       (clk_core),
    .aclk           (aclk),
    .rst_core_n     (1'b1),
    .aresetn        (1'b1),
    .s_desc_valid   (1'b0),
    .s_desc_ready   (),
    .s_desc_data    (64'd0),
    .s_re_tvalid    (1'b0),
    .s_re_tready    (),
    .s_re_tdata     (64'd0),
    .s_re_tuser     (21'd0),
    .s_re_tlast     (1'b0),
    .m_sym_tvalid   (),
    .m_sym_tready   (1'b0),
    .m_sym_tdata    (),
    .m_sym_tuser    (),
    .m_sym_tlast    (),
    .m_rpt_tvalid   (),
    .m_rpt_tready   (1'b0),
    .m_rpt_tdata    (),
    .m_rpt_tuser    (),
    .m_rpt_tlast    (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) begin
    clk_core = ~clk_core;
    aclk = ~aclk;
  end

  // shift stream: zeros, a marker whose place depends on the chain, then alternating runs of 1 to 8 bits
  function automatic bit stream_bit(int chain, int cycle);
    int position;
    int run;
    if (cycle < LEAD + MARKER_FIELD) begin
      return cycle == LEAD + chain;
    end
    if (cycle >= PATTERN) begin
      return 1'b0;
    end
    position = (cycle - LEAD - MARKER_FIELD) % RUN_CYCLE;
    run = 1;
    while (position >= run) begin
      position -= run;
      run++;
    end
    return run % 2 == 1;
  endfunction

  int measured [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  logic [CHAIN_COUNT-1:0] previous;

  initial begin
    int passed;
    int failed;
    logic expected;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      measured[chain] = -1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    previous = 'x;

    // sample what the last shift left at scan_out, then drive the next bit, on each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + PATTERN) begin
          expected = stream_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end

        // the marker is the first change between two known values
        if (measured[chain] < 0 && !$isunknown(scan_out[chain]) && !$isunknown(previous[chain])
            && scan_out[chain] !== previous[chain]) begin
          measured[chain] = cycle - LEAD - chain;
        end
      end
      previous = scan_out;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    passed = 0;
    failed = 0;
    $display("scan shift: %0d cycles, pattern of %0d bits on each of %0d chains", CYCLES, PATTERN, CHAIN_COUNT);
    $display("chain  traced  measured  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %6d  %8d  %8d  %10d  %7d", chain, CHAIN_LENGTH[chain], measured[chain], PATTERN,
               mismatches[chain], unknowns[chain]);
      if (measured[chain] == CHAIN_LENGTH[chain] && mismatches[chain] == 0 && unknowns[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        $error("chain %0d does not return the pattern after %0d flops", chain, CHAIN_LENGTH[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
