module combiner_tb;
  import pucch_pkg::*;
  import out_model_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  hop_cmd_t    cmd;
  logic        done;
  logic        ring_rd_req;
  logic [11:0] ring_rd_addr;
  logic        ring_rd_grant;
  logic        ring_rd_valid;
  logic [255:0] ring_rd_data;
  logic        w_rd_req;
  logic [5:0]  w_rd_addr;
  logic        w_rd_grant;
  logic        w_rd_valid;
  logic [255:0] w_rd_data;
  logic [5:0]  w_rd_exponent;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_last;
  block_info_t out_info;

  always #1 clk = ~clk;

  combiner dut (.*);

  // ring and weight stand-ins with random grants
  logic [255:0] ring [4096];
  logic [255:0] weights [64];
  logic [5:0]   exponents [64];
  logic [2:0]   ring_valid_pipe;
  logic [11:0]  ring_addr_pipe [3];
  logic [1:0]   w_valid_pipe;
  logic [5:0]   w_addr_pipe [2];
  int           grant_percent = 100;
  int           ready_percent = 70;

  logic ring_lucky = 1'b1;
  logic weight_lucky = 1'b1;

  assign ring_rd_grant = ring_rd_req & ring_lucky;
  assign w_rd_grant = w_rd_req & weight_lucky;

  always @(posedge clk) begin
    ring_valid_pipe <= {ring_valid_pipe[1:0], ring_rd_req & ring_rd_grant};
    ring_addr_pipe[0] <= ring_rd_addr;
    ring_addr_pipe[1] <= ring_addr_pipe[0];
    ring_addr_pipe[2] <= ring_addr_pipe[1];
    w_valid_pipe <= {w_valid_pipe[0], w_rd_req & w_rd_grant};
    w_addr_pipe[0] <= w_rd_addr;
    w_addr_pipe[1] <= w_addr_pipe[0];
    out_ready <= $urandom_range(0, 99) < ready_percent;
    ring_lucky <= $urandom_range(0, 99) < grant_percent;
    weight_lucky <= $urandom_range(0, 99) < grant_percent;
  end

  assign ring_rd_valid = ring_valid_pipe[2];
  assign ring_rd_data = ring_valid_pipe[2] ? ring[ring_addr_pipe[2]] : 'x;
  assign w_rd_valid = w_valid_pipe[1];
  assign w_rd_data = w_valid_pipe[1] ? weights[w_addr_pipe[1]] : 'x;
  assign w_rd_exponent = w_valid_pipe[1] ? exponents[w_addr_pipe[1]] : 'x;

  // grant spacing within a hop, for the rate check
  int grant_count = 0;
  int first_grant = 0;
  int last_grant = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (ring_rd_req && ring_rd_grant) begin
      if (grant_count == 0) first_grant = cycle;
      last_grant = cycle;
      grant_count++;
    end
  end

  // expected points
  logic [31:0] expected [$];
  logic [2:0]  expected_flags [$];
  int passed = 0;
  int failed = 0;
  int hops_done = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      logic [31:0] want;
      logic [2:0]  flags;
      want = expected.pop_front();
      flags = expected_flags.pop_front();
      if (out_data !== want || {out_info.last_block, out_last, out_first} !== flags) begin
        failed++;
        if (failed < 10) $display("mismatch: got %h %b want %h %b", out_data,
                                  {out_info.last_block, out_last, out_first}, want, flags);
      end else begin
        passed++;
      end
    end
    if (done) hops_done++;
  end

  function automatic logic [255:0] random_vector(input int magnitude);
    logic [255:0] v;
    for (int c = 0; c < 16; c++) v[16*c +: 16] = 16'($urandom_range(0, 2 * magnitude) - magnitude);
    return v;
  endfunction

  localparam int PRB_COUNTS [12] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16};

  initial begin
    int hops;
    for (int a = 0; a < 4096; a++) ring[a] = random_vector(32767);
    for (int a = 0; a < 64; a++) begin
      weights[a] = random_vector(a % 3 == 0 ? 32767 : 4000);
      exponents[a] = 6'($urandom_range(12, 24));
    end
    exponents[5] = 6'd0;
    exponents[6] = 6'd40;
    exponents[7] = 6'd1;
    exponents[8] = 6'd2;
    exponents[9] = 6'd37;
    exponents[10] = 6'd33;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    hops = 0;
    for (int h = 0; h < 40; h++) begin
      hop_cmd_t c;
      int data_count;
      c = '0;
      c.tag = 8'(h);
      c.prb_count = 5'(PRB_COUNTS[$urandom_range(0, 11)]);
      c.sym_count = 3'($urandom_range(1, 7));
      c.dmrs_mask = 7'($urandom_range(0, 127)) & ((7'd1 << c.sym_count) - 7'd1);
      if (h % 5 == 0) c.dmrs_mask = 7'b0000010 & ((7'd1 << c.sym_count) - 7'd1);
      c.ring_base = 12'($urandom_range(0, 4095));
      c.use_slot = 2'($urandom_range(0, 3));
      c.last_hop = h % 2;
      grant_percent = (h % 3 == 0) ? 100 : 40;
      data_count = 0;
      for (int r = 0; r < c.sym_count; r++) if (!c.dmrs_mask[r]) data_count++;
      for (int r = 0, d = 0; r < c.sym_count; r++) begin
        if (c.dmrs_mask[r]) continue;
        d++;
        for (int p = 0; p < c.prb_count; p++) begin
          for (int s = 0; s < 12; s++) begin
            logic [31:0] point;
            int address;
            address = (c.ring_base + r * 12 * c.prb_count + p * 12 + s) % 4096;
            combine_point(ring[address], weights[c.use_slot * 16 + p], exponents[c.use_slot * 16 + p], point);
            expected.push_back(point);
            expected_flags.push_back({c.last_hop && d == data_count, p == c.prb_count - 1 && s == 11,
                                      p == 0 && s == 0});
          end
        end
      end
      cmd <= c;
      cmd_valid <= 1'b1;
      @(negedge clk);
      while (!cmd_ready) @(negedge clk);
      @(posedge clk);
      cmd_valid <= 1'b0;
      hops++;
    end
    while (expected.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);

    // full rate: 16 PRBs, seven data symbols, free grants and a ready output
    grant_percent = 100;
    ready_percent = 100;
    repeat (4) @(posedge clk);
    begin
      hop_cmd_t c;
      c = '0;
      c.tag = 8'd200;
      c.prb_count = 5'd16;
      c.sym_count = 3'd7;
      c.ring_base = 12'd100;
      c.use_slot = 2'd2;
      c.last_hop = 1'b1;
      for (int r = 0; r < 7; r++) begin
        for (int p = 0; p < 16; p++) begin
          for (int s = 0; s < 12; s++) begin
            logic [31:0] point;
            combine_point(ring[(100 + r * 192 + p * 12 + s) % 4096], weights[32 + p], exponents[32 + p], point);
            expected.push_back(point);
            expected_flags.push_back({r == 6, p == 15 && s == 11, p == 0 && s == 0});
          end
        end
      end
      grant_count = 0;
      cmd <= c;
      cmd_valid <= 1'b1;
      @(negedge clk);
      while (!cmd_ready) @(negedge clk);
      @(posedge clk);
      cmd_valid <= 1'b0;
      hops++;
      while (expected.size() != 0) @(posedge clk);
      repeat (20) @(posedge clk);
      $display("full rate: %0d vectors in %0d cycles from the first grant to the last, %.3f cycles per vector",
               grant_count, last_grant - first_grant + 4, real'(last_grant - first_grant + 4) / real'(grant_count));
      if (grant_count != 7 * 16 * 12 || last_grant - first_grant != 4 * (grant_count - 1)) begin
        failed++;
        $display("the combiner did not take one vector every 4 cycles");
      end
    end

    if (hops_done != hops) begin
      failed++;
      $display("%0d hops done of %0d", hops_done, hops);
    end
    $display("combiner: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("combiner points differ from the model");
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $error("combiner test timed out");
    $finish;
  end

endmodule
