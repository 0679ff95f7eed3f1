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

  localparam int BEAT_W = 41;
  localparam int GROUP_W = 9;
  localparam int GROUPS = (BEAT_W + GROUP_W - 1) / GROUP_W;

  // The valid flags of the pins and of the skid entry have one copy per group of nine beat bits, so that
  // TREADY and the flags drive small loads.
  logic              skid_valid;
  logic [GROUPS-1:0] skid_full;
  logic [GROUPS-1:0] pins_full;
  logic [BEAT_W-1:0] in_beat;
  logic [BEAT_W-1:0] skid_beat;
  logic [BEAT_W-1:0] next_beat;
  logic [BEAT_W-1:0] pins_beat;
  logic              next_valid;

  assign in_ready = ~skid_valid;
  // last and tag are known outside a beat as well, since the source does not reset them
  assign in_beat = {in_valid & in_last, in_valid ? in_tag : 8'd0, in_data};
  assign {m_sym_tlast, m_sym_tuser, m_sym_tdata} = pins_beat;

  // the skid entry is only ever full while the pins hold a beat
  assign next_valid = skid_valid | in_valid;

  always_comb begin
    for (int bit_index = 0; bit_index < BEAT_W; bit_index++) begin
      next_beat[bit_index] = skid_full[bit_index / GROUP_W] ? skid_beat[bit_index] : in_beat[bit_index];
    end
  end

  // TREADY comes from a pin, so it only selects between two values that are ready from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_sym_tvalid <= 1'b0;
      pins_full <= '0;
      skid_valid <= 1'b0;
      skid_full <= '0;
      job_done <= 1'b0;
    end else if (m_sym_tready) begin
      m_sym_tvalid <= next_valid;
      pins_full <= {GROUPS{next_valid}};
      skid_valid <= 1'b0;
      skid_full <= '0;
      job_done <= m_sym_tvalid & m_sym_tlast;
    end else begin
      m_sym_tvalid <= m_sym_tvalid | next_valid;
      pins_full <= {GROUPS{m_sym_tvalid | next_valid}};
      skid_valid <= m_sym_tvalid & next_valid;
      skid_full <= {GROUPS{m_sym_tvalid & next_valid}};
      job_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < BEAT_W; bit_index++) begin
      if (!rst_n && bit_index >= 32) begin
        pins_beat[bit_index] <= 1'b0;
      end else if (m_sym_tready) begin
        pins_beat[bit_index] <= next_beat[bit_index];
      end else if (!pins_full[bit_index / GROUP_W]) begin
        pins_beat[bit_index] <= next_beat[bit_index];
      end
    end
  end

  // an accepted beat always goes to the skid entry as well, where it is dropped if the pins take it
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      skid_beat <= in_beat;
    end
  end

  always_ff @(posedge clk) begin
    job_tag <= m_sym_tuser;
  end

endmodule
