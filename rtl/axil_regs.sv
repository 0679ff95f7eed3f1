module axil_regs (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic [31:0] drop_count,
  input  logic [31:0] parity_count,
  input  logic [31:0] job_count,
  output logic [2:0]  count_clear,
  output logic [23:0] diag_load,
  output logic        parity_invert,

  input  logic [6:0]  phase_rd_sel,
  output logic [23:0] phase_rd_data,
  input  logic [5:0]  dmrs_rd_idx,
  output logic [13:0] dmrs_rd_mask
);

  localparam logic [31:0] IDENTITY = 32'h5055_4343;
  localparam int PHASE_WORDS = 90;
  localparam int SHORT_WORDS = 30;
  localparam int DMRS_WORDS = 44;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // pin registers
  logic        pin_awvalid;
  logic [11:0] pin_awaddr;
  logic        pin_wvalid;
  logic [31:0] pin_wdata;
  logic [3:0]  pin_wstrb;
  logic        pin_arvalid;
  logic [11:0] pin_araddr;

  always_ff @(posedge aclk) begin
    pin_awvalid <= s_axil_awvalid;
    pin_awaddr <= s_axil_awaddr;
    pin_wvalid <= s_axil_wvalid;
    pin_wdata <= s_axil_wdata;
    pin_wstrb <= s_axil_wstrb;
    pin_arvalid <= s_axil_arvalid;
    pin_araddr <= s_axil_araddr;
  end

  // address and data capture
  // A ready output is high only every other cycle, because the registered valid shows a transfer a cycle late. All
  // three readies share one phase, so a read and a write offered together are taken in the same cycle.
  logic        ready_phase;
  logic        awready_last;
  logic        wready_last;
  logic        arready_last;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_perform;
  logic        read_perform;
  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic [1:0]  r_resp;
  logic        r_valid;

  // The reset comes straight from its pin register, and every handshake output drops in the first cycle of reset.
  assign s_axil_awready = aw_ready & rst_n;
  assign s_axil_wready = w_ready & rst_n;
  assign s_axil_arready = ar_ready & rst_n;
  assign s_axil_bvalid = b_valid & rst_n;
  assign s_axil_rvalid = r_valid & rst_n;
  assign s_axil_bresp = b_resp & {2{rst_n}};
  assign s_axil_rresp = r_resp & {2{rst_n}};

  assign aw_take = pin_awvalid & awready_last;
  assign w_take = pin_wvalid & wready_last;
  assign ar_take = pin_arvalid & arready_last;
  assign write_perform = aw_held & w_held & ~b_valid;
  assign read_perform = ar_held & ~r_valid;
  assign aw_held_next = (aw_held & ~write_perform) | aw_take;
  assign w_held_next = (w_held & ~write_perform) | w_take;
  assign ar_held_next = (ar_held & ~read_perform) | ar_take;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ready_phase <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
      awready_last <= 1'b0;
      wready_last <= 1'b0;
      arready_last <= 1'b0;
    end
    else begin
      ready_phase <= ~ready_phase;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      aw_ready <= ~aw_held_next & ~ready_phase;
      w_ready <= ~w_held_next & ~ready_phase;
      ar_ready <= ~ar_held_next & ~ready_phase;
      awready_last <= aw_ready;
      wready_last <= w_ready;
      arready_last <= ar_ready;
    end
  end

  always_ff @(posedge aclk) begin
    if (w_take) begin
      write_data <= pin_wdata;
      write_strobe <= pin_wstrb;
    end
  end

  // address decode
  typedef struct packed {
    logic       identity;
    logic       control;
    logic       status;
    logic       diag;
    logic       drop;
    logic       parity;
    logic       jobs;
    logic       phase;
    logic       dmrs;
    logic [6:0] phase_word;
    logic [5:0] dmrs_word;
  } decode_t;

  function automatic decode_t decode(input logic [11:0] address);
    decode_t result;
    result = '0;
    result.identity = address[11:2] == 10'h000;
    result.control = address[11:2] == 10'h001;
    result.status = address[11:2] == 10'h002;
    result.diag = address[11:2] == 10'h003;
    result.drop = address[11:2] == 10'h004;
    result.parity = address[11:2] == 10'h005;
    result.jobs = address[11:2] == 10'h006;
    if (address[11:7] == 5'b01000 && address[6:2] < 5'(SHORT_WORDS)) begin
      result.phase = 1'b1;
      result.phase_word = {2'b00, address[6:2]};
    end
    if (address[11:8] == 4'h5 && address[7:2] < 6'(PHASE_WORDS - SHORT_WORDS)) begin
      result.phase = 1'b1;
      result.phase_word = 7'(SHORT_WORDS) + {1'b0, address[7:2]};
    end
    if (address[11:8] == 4'h6 && address[7:2] < 6'(DMRS_WORDS)) begin
      result.dmrs = 1'b1;
      result.dmrs_word = address[7:2];
    end
    return result;
  endfunction

  // addresses are kept decoded
  decode_t write_decode;
  decode_t read_decode;
  logic    write_mapped;
  logic    read_mapped;
  logic    table_write;

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      write_decode <= decode(pin_awaddr);
    end
    if (ar_take) begin
      read_decode <= decode(pin_araddr);
    end
  end

  assign write_mapped = |{write_decode.identity, write_decode.control, write_decode.status, write_decode.diag,
                          write_decode.drop, write_decode.parity, write_decode.jobs, write_decode.phase,
                          write_decode.dmrs};
  assign read_mapped = |{read_decode.identity, read_decode.control, read_decode.status, read_decode.diag,
                         read_decode.drop, read_decode.parity, read_decode.jobs, read_decode.phase,
                         read_decode.dmrs};
  assign table_write = write_decode.phase | write_decode.dmrs;

  // write response
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end
    else begin
      b_valid <= (b_valid & ~s_axil_bready) | write_perform;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      b_resp <= OKAY;
    end
    else if (write_perform) begin
      if (!write_mapped || (table_write && core_busy)) begin
        b_resp <= SLVERR;
      end
      else begin
        b_resp <= OKAY;
      end
    end
  end

  // control registers and counter clears
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      parity_invert <= 1'b0;
      diag_load <= '0;
      count_clear <= '0;
    end
    else begin
      if (write_perform && write_decode.control && write_strobe[0]) begin
        parity_invert <= write_data[0];
      end
      if (write_perform && write_decode.diag) begin
        for (int b = 0; b < 3; b++) begin
          if (write_strobe[b]) begin
            diag_load[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
      count_clear <= {3{write_perform}} & {write_decode.jobs, write_decode.parity, write_decode.drop};
    end
  end

  // table writes, one cycle after the response is decided
  logic       table_pending;
  logic       table_is_phase;
  logic [6:0] table_word;
  logic [2:0] table_strobe;
  logic [23:0] table_data;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end
    else begin
      table_pending <= write_perform & table_write & ~core_busy;
    end
  end

  always_ff @(posedge aclk) begin
    if (write_perform) begin
      table_is_phase <= write_decode.phase;
      table_word <= write_decode.phase ? write_decode.phase_word : {1'b0, write_decode.dmrs_word};
      table_strobe <= write_strobe[2:0];
      table_data <= write_data[23:0];
    end
  end

  // table registers on gated clocks, one gate per word and byte lane
  // Reset does not open these gates, because the tables have no reset and must hold their contents through aresetn.
  logic [23:0] phase_table [PHASE_WORDS];
  logic [13:0] dmrs_table [DMRS_WORDS];

  for (genvar w = 0; w < PHASE_WORDS; w++) begin : g_phase
    for (genvar b = 0; b < 3; b++) begin : g_lane
      logic       lane_clock;
      logic [7:0] lane;

      clock_gate u_gate (
        .clk         (aclk),
        .enable      (table_pending && table_is_phase && table_word == 7'(w) && table_strobe[b]),
        .scan_enable (scan_en),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane <= table_data[8*b +: 8];
      end

      assign phase_table[w][8*b +: 8] = lane;
    end
  end

  for (genvar w = 0; w < DMRS_WORDS; w++) begin : g_dmrs
    for (genvar b = 0; b < 2; b++) begin : g_lane
      localparam int LOW = 8 * b;
      localparam int WIDTH = b == 0 ? 8 : 6;
      logic             lane_clock;
      logic [WIDTH-1:0] lane;

      clock_gate u_gate (
        .clk         (aclk),
        .enable      (table_pending && !table_is_phase && table_word == 7'(w) && table_strobe[b]),
        .scan_enable (scan_en),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane <= table_data[LOW +: WIDTH];
      end

      assign dmrs_table[w][LOW +: WIDTH] = lane;
    end
  end

  // core read ports
  assign phase_rd_data = phase_rd_sel < 7'(PHASE_WORDS) ? phase_table[phase_rd_sel] : '0;
  assign dmrs_rd_mask = dmrs_rd_idx < 6'(DMRS_WORDS) ? dmrs_table[dmrs_rd_idx] : '0;

  // read data
  // The decode gives only words inside the tables, and the bound is repeated so that no read can pass their end.
  logic [31:0] read_value;
  logic [23:0] phase_read;
  logic [13:0] dmrs_read;

  assign phase_read = read_decode.phase_word < 7'(PHASE_WORDS) ? phase_table[read_decode.phase_word] : '0;
  assign dmrs_read = read_decode.dmrs_word < 6'(DMRS_WORDS) ? dmrs_table[read_decode.dmrs_word] : '0;

  always_comb begin
    read_value = '0;
    if (read_decode.identity) begin
      read_value = IDENTITY;
    end
    if (read_decode.control) begin
      read_value = {31'd0, parity_invert};
    end
    if (read_decode.status) begin
      read_value = {30'd0, core_in_reset, ~core_busy};
    end
    if (read_decode.diag) begin
      read_value = {8'd0, diag_load};
    end
    if (read_decode.drop) begin
      read_value = drop_count;
    end
    if (read_decode.parity) begin
      read_value = parity_count;
    end
    if (read_decode.jobs) begin
      read_value = job_count;
    end
    if (read_decode.phase) begin
      read_value = {8'd0, phase_read};
    end
    if (read_decode.dmrs) begin
      read_value = {18'd0, dmrs_read};
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end
    else begin
      r_valid <= (r_valid & ~s_axil_rready) | read_perform;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_perform) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      r_resp <= OKAY;
    end
    else if (read_perform) begin
      r_resp <= read_mapped ? OKAY : SLVERR;
    end
  end

endmodule
