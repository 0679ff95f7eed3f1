`timescale 1ps/1ps

module tb_axil_regs;

  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        core_busy = 1'b0;
  logic        core_in_reset = 1'b0;
  logic [31:0] drop_count = 32'h1111_0001;
  logic [31:0] parity_count = 32'h2222_0002;
  logic [31:0] job_count = 32'h3333_0003;
  logic [2:0]  count_clear;
  logic [23:0] diag_load;
  logic        parity_invert;
  logic [6:0]  phase_rd_sel = '0;
  logic [23:0] phase_rd_data;
  logic [5:0]  dmrs_rd_idx = '0;
  logic [13:0] dmrs_rd_mask;

  axil_regs u_dut (.*);

  always #678 aclk = ~aclk;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int passed = 0;
  int failed = 0;
  int ready_percent = 100;
  int clear_pulses [3] = '{0, 0, 0};

  logic [23:0] phase_model [90];
  logic [13:0] dmrs_model [44];
  logic [31:0] control_model = '0;
  logic [31:0] diag_model = '0;
  logic [11:0] unmapped [14] = '{12'h01c, 12'h020, 12'h100, 12'h3fc, 12'h478, 12'h47c, 12'h480, 12'h4fc, 12'h5f0,
                                 12'h5fc, 12'h6b0, 12'h6fc, 12'h700, 12'hffc};

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $error("%s", what);
    end
  endtask

  always @(negedge aclk) begin
    if (rst_n) begin
      for (int i = 0; i < 3; i++) begin
        clear_pulses[i] += count_clear[i];
      end
    end
  end

  // response readies, randomly withheld
  always @(posedge aclk) begin
    #1;
    s_axil_bready = $urandom_range(99) < ready_percent;
    s_axil_rready = $urandom_range(99) < ready_percent;
  end

  // channel drivers: valid is held until a handshake, which is seen at the falling edge before it
  task automatic send_address(input logic [11:0] address);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    forever begin
      @(negedge aclk);
      if (s_axil_awready) begin
        break;
      end
    end
    @(posedge aclk);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'hxxx;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    forever begin
      @(negedge aclk);
      if (s_axil_wready) begin
        break;
      end
    end
    @(posedge aclk);
    #1;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 'x;
  endtask

  task automatic take_response(output logic [1:0] response);
    forever begin
      @(negedge aclk);
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        break;
      end
    end
    @(posedge aclk);
    #1;
  endtask

  task automatic send_read_address(input logic [11:0] address);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    forever begin
      @(negedge aclk);
      if (s_axil_arready) begin
        break;
      end
    end
    @(posedge aclk);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'hxxx;
  endtask

  task automatic take_read(output logic [31:0] data, output logic [1:0] response);
    forever begin
      @(negedge aclk);
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
    end
    @(posedge aclk);
    #1;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    #1;
    fork
      send_address(address);
      send_data(data, strobe);
      take_response(response);
    join
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    #1;
    fork
      send_read_address(address);
      take_read(data, response);
    join
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    write(address, data, strobe, response);
    check($sformatf("write %h: response %b, expected %b", address, response, expected), response == expected);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    check($sformatf("read %h: %h %b, expected %h %b", address, data, response, expected_data, expected),
          data == expected_data && response == expected);
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  function automatic logic [11:0] table_address(input int word);
    if (word < 30) return 12'h400 + 12'(4 * word);
    if (word < 90) return 12'h500 + 12'(4 * (word - 30));
    return 12'h600 + 12'(4 * (word - 90));
  endfunction

  task automatic write_table(input int word, input logic [31:0] data, input logic [3:0] strobe);
    expect_write(table_address(word), data, strobe, OKAY);
    if (word < 90) begin
      phase_model[word] = 24'(merge({8'd0, phase_model[word]}, data, strobe));
    end
    else begin
      dmrs_model[word - 90] = 14'(merge({18'd0, dmrs_model[word - 90]}, data, strobe));
    end
  endtask

  task automatic check_tables(input string when);
    int errors;
    errors = 0;
    for (int w = 0; w < 90; w++) begin
      phase_rd_sel = 7'(w);
      #1;
      errors += phase_rd_data !== phase_model[w];
    end
    for (int w = 0; w < 44; w++) begin
      dmrs_rd_idx = 6'(w);
      #1;
      errors += dmrs_rd_mask !== dmrs_model[w];
    end
    check($sformatf("tables on the core ports %s: %0d wrong words", when, errors), errors == 0);
  endtask

  initial begin
    #20ms;
    $fatal(1, "axil_regs: watchdog expired");
  end

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] value;
    int word;

    repeat (4) @(posedge aclk);
    #2;
    check("no ready in reset", !s_axil_awready && !s_axil_wready && !s_axil_arready);
    check("no response in reset", !s_axil_bvalid && !s_axil_rvalid);
    rst_n = 1'b1;

    // identity and reset values
    expect_read(12'h000, 32'h5055_4343, OKAY);
    expect_read(12'h004, 32'h0, OKAY);
    expect_read(12'h00c, 32'h0, OKAY);
    expect_read(12'h008, 32'h1, OKAY);

    // read-only registers ignore writes
    expect_write(12'h000, 32'hffff_ffff, 4'hf, OKAY);
    expect_read(12'h000, 32'h5055_4343, OKAY);
    expect_write(12'h008, 32'hffff_ffff, 4'hf, OKAY);

    // control
    expect_write(12'h004, 32'hffff_ffff, 4'hf, OKAY);
    expect_read(12'h004, 32'h1, OKAY);
    check("parity_invert set", parity_invert == 1'b1);
    expect_write(12'h004, 32'h0, 4'he, OKAY);
    expect_read(12'h004, 32'h1, OKAY);
    expect_write(12'h004, 32'h0, 4'h1, OKAY);
    expect_read(12'h004, 32'h0, OKAY);

    // diagonal load, byte by byte
    for (int n = 0; n < 12; n++) begin
      logic [3:0] strobe;
      data = $urandom();
      strobe = 4'($urandom());
      expect_write(12'h00c, data, strobe, OKAY);
      diag_model = merge(diag_model, data, strobe) & 32'h00ff_ffff;
      expect_read(12'h00c, diag_model, OKAY);
      check("diag_load port", diag_load == diag_model[23:0]);
    end

    // status
    core_busy = 1'b1;
    expect_read(12'h008, 32'h0, OKAY);
    core_in_reset = 1'b1;
    expect_read(12'h008, 32'h2, OKAY);
    core_busy = 1'b0;
    expect_read(12'h008, 32'h3, OKAY);
    core_in_reset = 1'b0;

    // counters read the core's values, and a write of any value clears them
    expect_read(12'h010, drop_count, OKAY);
    expect_read(12'h014, parity_count, OKAY);
    expect_read(12'h018, job_count, OKAY);
    for (int i = 0; i < 3; i++) begin
      int pulses_at_start [3];
      pulses_at_start = clear_pulses;
      expect_write(12'h010 + 12'(4 * i), 32'h0, 4'h0, OKAY);
      repeat (2) @(posedge aclk);
      for (int j = 0; j < 3; j++) begin
        check($sformatf("counter %0d write clears counter %0d only", i, j),
              clear_pulses[j] - pulses_at_start[j] == (i == j ? 1 : 0));
      end
    end

    // tables, every word, then partial writes
    for (int w = 0; w < 134; w++) begin
      write_table(w, $urandom(), 4'hf);
    end
    for (int n = 0; n < 100; n++) begin
      write_table($urandom_range(133), $urandom(), 4'($urandom()));
    end
    for (int w = 0; w < 134; w++) begin
      expect_read(table_address(w), w < 90 ? {8'd0, phase_model[w]} : {18'd0, dmrs_model[w - 90]}, OKAY);
    end
    check_tables("after loading");

    // a busy core refuses table writes
    core_busy = 1'b1;
    for (int n = 0; n < 20; n++) begin
      word = $urandom_range(133);
      expect_write(table_address(word), $urandom(), 4'hf, SLVERR);
    end
    expect_write(12'h00c, 32'h0012_3456, 4'hf, OKAY);
    diag_model = 32'h0012_3456;
    core_busy = 1'b0;
    check_tables("after refused writes");
    expect_read(12'h00c, diag_model, OKAY);

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hffff_ffff, 4'hf, SLVERR);
      expect_read(unmapped[i], 32'h0, SLVERR);
    end
    check_tables("after unmapped writes");
    expect_read(12'h004, control_model, OKAY);

    // back-to-back traffic with stalled responses, reads and writes overlapping
    ready_percent = 40;
    for (int n = 0; n < 200; n++) begin
      logic [31:0] table_data;
      logic [1:0] write_response;
      logic [31:0] read_data;
      logic [1:0] read_response;
      int read_word;
      word = $urandom_range(133);
      read_word = $urandom_range(133);
      while (read_word == word) begin
        read_word = $urandom_range(133);
      end
      table_data = $urandom();
      fork
        write(table_address(word), table_data, 4'hf, write_response);
        read(table_address(read_word), read_data, read_response);
      join
      check("overlapped write response", write_response == OKAY);
      check("overlapped read", read_response == OKAY && read_data ==
            (read_word < 90 ? {8'd0, phase_model[read_word]} : {18'd0, dmrs_model[read_word - 90]}));
      if (word < 90) begin
        phase_model[word] = table_data[23:0];
      end
      else begin
        dmrs_model[word - 90] = table_data[13:0];
      end
    end
    ready_percent = 100;
    check_tables("after overlapped traffic");

    // a write and a read of one register in the same cycle: the read returns the old value
    value = {8'd0, phase_model[7]};
    fork
      write(table_address(7), 32'h00ab_cdef, 4'hf, response);
      expect_read(table_address(7), value, OKAY);
    join
    phase_model[7] = 24'hab_cdef;
    expect_read(table_address(7), 32'h00ab_cdef, OKAY);
    fork
      write(12'h00c, 32'h0055_aa55, 4'hf, response);
      expect_read(12'h00c, diag_model, OKAY);
    join
    diag_model = 32'h0055_aa55;
    expect_read(12'h00c, diag_model, OKAY);

    // aresetn in mid-access, then an access in the first cycle after it
    expect_write(12'h004, 32'h1, 4'h1, OKAY);
    fork
      begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = 12'h00c;
        repeat (3) @(posedge aclk);
        #1;
        while (!s_axil_wready) begin
          @(posedge aclk);
          #1;
        end
        rst_n = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = 12'h000;
        #1;
        check("handshakes quiet in the first cycle of reset",
              !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid);
        repeat (3) @(posedge aclk);
        #1;
        s_axil_arvalid = 1'b0;
      end
    join
    repeat (2) @(posedge aclk);
    #2;
    check("no ready while in reset", !s_axil_awready && !s_axil_wready && !s_axil_arready);
    check("responses dropped by reset", !s_axil_bvalid && !s_axil_rvalid);
    #1;
    rst_n = 1'b1;
    #1;
    check("no ready until an edge sees the reset released", !s_axil_awready && !s_axil_wready && !s_axil_arready);
    @(posedge aclk);
    #1;
    check("ready after the first edge out of reset", s_axil_awready && s_axil_wready && s_axil_arready);
    expect_read(12'h004, 32'h0, OKAY);
    expect_read(12'h00c, 32'h0, OKAY);
    check("diag_load cleared by reset", diag_load == 24'd0);
    check_tables("after aresetn");
    expect_write(12'h00c, 32'h0000_0042, 4'h1, OKAY);
    expect_read(12'h00c, 32'h0000_0042, OKAY);

    $display("axil_regs: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
