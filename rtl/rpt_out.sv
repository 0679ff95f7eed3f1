module rpt_out
  import pucch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        report_valid,
  output logic        report_ready,
  input  report_t     report,

  output logic        m_rpt_tvalid,
  input  logic        m_rpt_tready,
  output logic [31:0] m_rpt_tdata,
  output logic        m_rpt_tuser,
  output logic        m_rpt_tlast
);

  logic        holding;
  logic [31:0] second_beat;

  assign report_ready = ~holding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      m_rpt_tvalid <= 1'b0;
    end else if (!holding) begin
      holding <= report_valid;
      m_rpt_tvalid <= report_valid;
    end else if (m_rpt_tvalid && m_rpt_tready && m_rpt_tlast) begin
      holding <= 1'b0;
      m_rpt_tvalid <= 1'b0;
    end
  end

  // beat 0 carries the flags, beat 1 the two hop SINRs
  always_ff @(posedge clk) begin
    if (!holding) begin
      m_rpt_tdata <= {17'd0, report.parity_error, report.pivot_clamped, report.tuser_mismatch, report.tlast_late,
                      report.tlast_early, report.missing_data, report.desc_error, report.tag};
      m_rpt_tuser <= 1'b1;
      m_rpt_tlast <= 1'b0;
      second_beat <= {report.sinr1, report.sinr0};
    end else if (m_rpt_tvalid && m_rpt_tready && !m_rpt_tlast) begin
      m_rpt_tdata <= second_beat;
      m_rpt_tuser <= 1'b0;
      m_rpt_tlast <= 1'b1;
    end
  end

endmodule
