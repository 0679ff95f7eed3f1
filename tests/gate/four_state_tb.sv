`timescale 1ps/1ps

module four_state_tb;

  localparam time HALF_PERIOD = 339ps;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int TAIL_CYCLES = 1500;
  localparam int WATCHDOG_CYCLES = 5000;

  // edge of the reset from which each output is checked, after the port timing around a reset
  localparam int PORT_EDGE = 1;
  localparam int MASTER_EDGE = 4;

  logic        clk_core = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        s_desc_valid = 1'b0;
  logic        s_desc_ready;
  logic [63:0] s_desc_data = '0;
  logic        s_re_tvalid = 1'b0;
  logic        s_re_tready;
  logic [63:0] s_re_tdata = '0;
  logic [20:0] s_re_tuser = '0;
  logic        s_re_tlast = 1'b0;
  logic        m_sym_tvalid;
  logic        m_sym_tready = 1'b1;
  logic [31:0] m_sym_tdata;
  logic [7:0]  m_sym_tuser;
  logic        m_sym_tlast;
  logic        m_rpt_tvalid;
  logic        m_rpt_tready = 1'b1;
  logic [31:0] m_rpt_tdata;
  logic        m_rpt_tuser;
  logic        m_rpt_tlast;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic [15:0] scan_out;

  pucch_rx dut (
    .clk_core       (clk_core),
    .aclk           (aclk),
    .rst_core_n     (rst_core_n),
    .aresetn        (aresetn),
    .s_desc_valid   (s_desc_valid),
    .s_desc_ready   (s_desc_ready),
    .s_desc_data    (s_desc_data),
    .s_re_tvalid    (s_re_tvalid),
    .s_re_tready    (s_re_tready),
    .s_re_tdata     (s_re_tdata),
    .s_re_tuser     (s_re_tuser),
    .s_re_tlast     (s_re_tlast),
    .m_sym_tvalid   (m_sym_tvalid),
    .m_sym_tready   (m_sym_tready),
    .m_sym_tdata    (m_sym_tdata),
    .m_sym_tuser    (m_sym_tuser),
    .m_sym_tlast    (m_sym_tlast),
    .m_rpt_tvalid   (m_rpt_tvalid),
    .m_rpt_tready   (m_rpt_tready),
    .m_rpt_tdata    (m_rpt_tdata),
    .m_rpt_tuser    (m_rpt_tuser),
    .m_rpt_tlast    (m_rpt_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // aclk toggles on every clk_core rising edge, from the same process
  always begin
    #(HALF_PERIOD);
    clk_core = 1'b1;
    aclk = ~aclk;
    #(HALF_PERIOD);
    clk_core = 1'b0;
  end

  // edges counted from the first one that samples each reset low
  int core_edge = 0;
  int axil_edge = 0;
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
    if (core_edge > 0 || rst_core_n === 1'b0) core_edge++;
  end

  always @(posedge aclk) begin
    if (axil_edge > 0 || aresetn === 1'b0) axil_edge++;
  end

  // control outputs, sampled on every falling edge of clk_core
  typedef enum int {CORE_PORT, CORE_MASTER, AXIL_PORT} group_t;

  localparam int OUTPUTS = 16;
  string  output_name [OUTPUTS] = '{"s_desc_ready", "s_re_tready", "scan_out", "m_sym_tvalid", "m_sym_tlast",
                                    "m_sym_tuser", "m_rpt_tvalid", "m_rpt_tlast", "m_rpt_tuser", "s_axil_awready",
                                    "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_bresp",
                                    "s_axil_rvalid", "s_axil_rresp"};
  group_t output_group [OUTPUTS] = '{CORE_PORT, CORE_PORT, CORE_PORT, CORE_MASTER, CORE_MASTER, CORE_MASTER,
                                     CORE_MASTER, CORE_MASTER, CORE_MASTER, AXIL_PORT, AXIL_PORT, AXIL_PORT,
                                     AXIL_PORT, AXIL_PORT, AXIL_PORT, AXIL_PORT};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  function automatic bit output_unknown(int index);
    case (index)
      0: return $isunknown(s_desc_ready);
      1: return $isunknown(s_re_tready);
      2: return $isunknown(scan_out);
      3: return $isunknown(m_sym_tvalid);
      4: return $isunknown(m_sym_tlast);
      5: return $isunknown(m_sym_tuser);
      6: return $isunknown(m_rpt_tvalid);
      7: return $isunknown(m_rpt_tlast);
      8: return $isunknown(m_rpt_tuser);
      9: return $isunknown(s_axil_awready);
      10: return $isunknown(s_axil_wready);
      11: return $isunknown(s_axil_arready);
      12: return $isunknown(s_axil_bvalid);
      13: return $isunknown(s_axil_bresp);
      14: return $isunknown(s_axil_rvalid);
      default: return $isunknown(s_axil_rresp);
    endcase
  endfunction

  function automatic bit in_effect(group_t group);
    case (group)
      CORE_PORT: return core_edge >= PORT_EDGE;
      CORE_MASTER: return core_edge >= MASTER_EDGE;
      default: return axil_edge >= PORT_EDGE;
    endcase
  endfunction

  int unknown_at_start = 0;

  // an unknown start shows at the outputs before the first clock edge
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    #1ps;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_unknown(index)) unknown_at_start++;
    end
  end

  int symbols = 0;
  int report_beats = 0;
  int responses = 0;

  always @(posedge clk_core) begin
    if (m_sym_tvalid === 1'b1 && m_sym_tready === 1'b1) symbols++;
    if (m_rpt_tvalid === 1'b1 && m_rpt_tready === 1'b1) report_beats++;
  end

  always @(posedge aclk) begin
    if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) responses++;
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) responses++;
  end

  always @(negedge clk_core) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (in_effect(output_group[index])) begin
        checked[index]++;
        if (output_unknown(index)) begin
          if (unknown[index] == 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end
  end

  // configuration port, driven half a clk_core period before each aclk rising edge
  task automatic axil_point();
    do @(negedge clk_core); while (aclk !== 1'b0);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    axil_point();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) axil_point();
    axil_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1) axil_point();
  endtask

  task automatic axil_read(input logic [11:0] address);
    axil_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1) axil_point();
    axil_point();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) axil_point();
  endtask

  // streams, driven on the falling edge of clk_core and held until the transfer
  task automatic send_descriptor(input logic [63:0] descriptor);
    @(negedge clk_core);
    s_desc_data = descriptor;
    s_desc_valid = 1'b1;
    while (s_desc_ready !== 1'b1) @(negedge clk_core);
    @(negedge clk_core);
    s_desc_valid = 1'b0;
  endtask

  int unsigned noise = 32'h1234_5678;

  function automatic logic [63:0] next_noise();
    logic [63:0] word;
    for (int half = 0; half < 2; half++) begin
      noise = noise * 32'd1664525 + 32'd1013904223;
      word = {word[31:0], noise};
    end
    return word;
  endfunction

  // a format 3 resource of one PRB and four symbols from symbol 0, without hopping
  function automatic logic [63:0] descriptor_of(logic [7:0] tag, logic [8:0] prb);
    logic [63:0] descriptor = '0;
    descriptor[7:0] = tag;
    descriptor[21:13] = prb;
    descriptor[38:35] = 4'd4;
    return descriptor;
  endfunction

  task automatic send_resource(input logic [7:0] tag, input logic [8:0] prb);
    for (int symbol = 0; symbol < 4; symbol++) begin
      for (int subcarrier = 0; subcarrier < 12; subcarrier++) begin
        for (int beat = 0; beat < 4; beat++) begin
          @(negedge clk_core);
          s_re_tdata = next_noise();
          s_re_tuser = {tag, 4'(symbol), prb};
          s_re_tlast = symbol == 3 && subcarrier == 11 && beat == 3;
          s_re_tvalid = 1'b1;
          while (s_re_tready !== 1'b1) @(negedge clk_core);
        end
      end
    end
    @(negedge clk_core);
    s_re_tvalid = 1'b0;
    s_re_tlast = 1'b0;
  endtask

  // back-pressure on the outputs, one cycle in three
  always @(negedge clk_core) begin
    if (cycle > CORE_RESET_CYCLES + IDLE_CYCLES) begin
      m_sym_tready = cycle % 3 != 0;
      m_rpt_tready = cycle % 3 != 1;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $fatal(1, "four_state: traffic did not finish within %0d cycles", WATCHDOG_CYCLES);
  end

  initial begin
    int passed;
    int failed;

    // both resets from time zero for their minimum lengths, released together
    while (core_edge < CORE_RESET_CYCLES || axil_edge < AXIL_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    aresetn = 1'b1;
    $display("four_state: rst_core_n low for %0d clk_core edges, aresetn low for %0d aclk edges", core_edge,
             axil_edge);

    repeat (IDLE_CYCLES) @(negedge clk_core);
    $display("four_state: %0d idle cycles to cycle %0d", IDLE_CYCLES, cycle);

    // tables for the resource, a read of ID and one of an unmapped address
    axil_write(12'h600, 32'h0000_0002);
    axil_write(12'h400, 32'h00A5_5A3C);
    axil_read(12'h000);
    axil_read(12'h0FC);

    // a resource's first beat follows its descriptor's handshake
    send_descriptor(descriptor_of(8'd1, 9'd10));
    fork
      send_descriptor(descriptor_of(8'd2, 9'd20));
      send_resource(8'd1, 9'd10);
    join
    send_resource(8'd2, 9'd20);
    $display("four_state: 2 tables written, 2 registers read, 2 descriptors and 384 RE beats sent by cycle %0d",
             cycle);

    repeat (TAIL_CYCLES) @(negedge clk_core);
    $display("four_state: %0d cycles in all, %0d symbols, %0d report beats and %0d responses taken", cycle, symbols,
             report_beats, responses);

    passed = 0;
    failed = 0;
    $display("output           from edge          checked  unknown  first unknown cycle");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-16s %-18s %7d  %7d  %s", output_name[index],
               output_group[index] == AXIL_PORT ? "1 of aresetn" :
               output_group[index] == CORE_PORT ? "1 of rst_core_n" : "4 of rst_core_n",
               checked[index], unknown[index], unknown[index] > 0 ? $sformatf("%0d", first_unknown[index]) : "-");
      if (unknown[index] == 0 && checked[index] > 0) begin
        passed++;
      end else begin
        failed++;
        $error("%s is X or Z in %0d cycles after its reset took effect, first in cycle %0d", output_name[index],
               unknown[index], first_unknown[index]);
      end
    end
    $display("four_state: %0d of %0d control outputs unknown before the first clock edge", unknown_at_start, OUTPUTS);
    if (unknown_at_start == 0) begin
      failed++;
      $error("no control output is unknown at the start, so the run did not start from X");
    end
    $display("four_state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
