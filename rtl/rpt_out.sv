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

  localparam int BEAT_W = 34;
  localparam int GROUP_W = 9;
  localparam int GROUPS = (BEAT_W + GROUP_W - 1) / GROUP_W;

  // holding equals m_rpt_tvalid, and its copies, one per group of nine beat bits, keep TREADY's loads small
  logic              holding;
  logic [GROUPS-1:0] holding_copy;
  logic [BEAT_W-1:0] first_beat;
  logic [BEAT_W-1:0] second_value;
  logic [BEAT_W-1:0] second_beat;
  logic [BEAT_W-1:0] pins_beat;

  assign report_ready = ~holding;
  assign {m_rpt_tlast, m_rpt_tuser, m_rpt_tdata} = pins_beat;

  // beat 0 carries the flags, beat 1 the two hop SINRs
  assign first_beat = {2'b01, 17'd0, report.parity_error, report.pivot_clamped, report.tuser_mismatch,
                       report.tlast_late, report.tlast_early, report.missing_data, report.desc_error, report.tag};
  assign second_value = {2'b10, report.sinr1, report.sinr0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      holding_copy <= '0;
      m_rpt_tvalid <= 1'b0;
    end else if (!holding) begin
      holding <= report_valid;
      holding_copy <= {GROUPS{report_valid}};
      m_rpt_tvalid <= report_valid;
    end else if (m_rpt_tready) begin
      holding <= ~m_rpt_tlast;
      holding_copy <= {GROUPS{~m_rpt_tlast}};
      m_rpt_tvalid <= ~m_rpt_tlast;
    end
  end

  // TREADY comes from a pin, so it only selects between two values that are ready from registers
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < BEAT_W; bit_index++) begin
      if (!rst_n && bit_index >= BEAT_W - 2) begin
        pins_beat[bit_index] <= 1'b0;
      end else if (!holding_copy[bit_index / GROUP_W]) begin
        pins_beat[bit_index] <= first_beat[bit_index];
        second_beat[bit_index] <= second_value[bit_index];
      end else if (m_rpt_tready) begin
        pins_beat[bit_index] <= second_beat[bit_index];
      end
    end
  end

endmodule
