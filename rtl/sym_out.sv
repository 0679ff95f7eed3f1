module sym_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [7:0]  in_tag,

  output logic        m_sym_tvalid,
  input  logic        m_sym_tready,
  output logic [31:0] m_sym_tdata,
  output logic [7:0]  m_sym_tuser,
  output logic        m_sym_tlast,

  output logic        job_done,
  output logic [7:0]  job_tag
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic [7:0]  skid_tag;
  logic        output_free;

  assign in_ready = ~skid_valid;
  assign output_free = ~m_sym_tvalid | m_sym_tready;

  // pin register, fed from the skid entry first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_sym_tvalid <= 1'b0;
    end else if (output_free) begin
      m_sym_tvalid <= skid_valid | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        m_sym_tdata <= skid_data;
        m_sym_tlast <= skid_last;
        m_sym_tuser <= skid_tag;
      end else begin
        m_sym_tdata <= in_data;
        m_sym_tlast <= in_last;
        m_sym_tuser <= in_tag;
      end
    end
  end

  // skid entry takes the beat accepted while the pins stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready && !output_free) begin
      skid_data <= in_data;
      skid_last <= in_last;
      skid_tag <= in_tag;
    end
  end

  // job completion one cycle after the last point has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= 1'b0;
    end else begin
      job_done <= m_sym_tvalid & m_sym_tready & m_sym_tlast;
    end
  end

  always_ff @(posedge clk) begin
    job_tag <= m_sym_tuser;
  end

endmodule
