`timescale 1ps/1ps

module tb_re_ring;
  import pucch_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   wr_valid = 1'b0;
  logic                   wr_ready;
  logic [RING_ADDR_W-1:0] wr_addr = '0;
  logic [RING_WORD_W-1:0] wr_data = '0;
  logic                   rd0_req = 1'b0;
  logic [RING_ADDR_W-1:0] rd0_addr = '0;
  logic                   rd0_grant;
  logic                   rd0_valid;
  logic [VEC_W-1:0]       rd0_data;
  logic                   rd1_req = 1'b0;
  logic [RING_ADDR_W-1:0] rd1_addr = '0;
  logic                   rd1_grant;
  logic                   rd1_valid;
  logic [VEC_W-1:0]       rd1_data;
  logic [1:0]             parity_error;
  logic [31:0]            parity_count;
  logic                   parity_clear = 1'b0;

  re_ring u_dut (.*);

  always #339 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int reads = 0;
  int expected_errors = 0;
  int error_pulses = 0;
  int write_percent = 25;
  int read0_percent = 80;
  int read1_percent = 25;
  int bad_percent = 0;
  bit running = 1'b0;
  bit filling = 1'b0;
  int fill_address = 0;

  logic [VEC_W-1:0] memory [1 << RING_ADDR_W];
  bit               corrupt [1 << RING_ADDR_W];

  typedef struct {
    int               due;
    logic [VEC_W-1:0] data;
    bit               bad;
  } pending_t;

  pending_t pending0 [$];
  pending_t pending1 [$];

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  // ring word as ingest writes it; invert flips every parity bit
  function automatic logic [RING_WORD_W-1:0] ring_word(input logic [VEC_W-1:0] vector,
                                                       input logic [RING_ADDR_W-1:0] address, input bit invert);
    logic [RING_WORD_W-1:0] word;
    word[VEC_W-1:0] = vector;
    for (int c = 0; c < 16; c++) begin
      word[VEC_W + c] = ^vector[16*c +: 16] ^ invert;
    end
    word[RING_WORD_W-1] = ^address ^ invert;
    return word;
  endfunction

  function automatic logic [VEC_W-1:0] random_vector();
    logic [VEC_W-1:0] vector;
    for (int i = 0; i < 8; i++) begin
      vector[32*i +: 32] = $urandom();
    end
    return vector;
  endfunction

  // stimulus one step after the edge, observation one step later
  always @(posedge clk) begin
    #1;
    cycle++;
    if (running) begin
      wr_valid = $urandom_range(99) < write_percent;
      wr_addr = RING_ADDR_W'($urandom());
      if (!rd0_req || rd0_grant_seen) begin
        rd0_req = $urandom_range(99) < read0_percent;
        rd0_addr = RING_ADDR_W'($urandom());
      end
      if (!rd1_req || rd1_grant_seen) begin
        rd1_req = $urandom_range(99) < read1_percent;
        rd1_addr = RING_ADDR_W'($urandom());
      end
      if (wr_valid) begin
        logic [VEC_W-1:0] vector;
        bit bad;
        bad = $urandom_range(99) < bad_percent;
        vector = random_vector();
        wr_data = ring_word(vector, bad && $urandom_range(1) ? wr_addr ^ 12'h010 : wr_addr,
                            bad && $urandom_range(1));
        if (bad && wr_data[RING_WORD_W-1] == ^wr_addr) begin
          wr_data[RING_WORD_W-1] = ~wr_data[RING_WORD_W-1];
        end
      end
    end
    else if (filling) begin
      wr_valid = 1'b1;
      wr_addr = RING_ADDR_W'(fill_address);
      wr_data = ring_word(random_vector(), wr_addr, 1'b0);
      fill_address++;
    end
    else begin
      wr_valid = 1'b0;
      rd0_req = 1'b0;
      rd1_req = 1'b0;
    end
  end

  bit [1:0] bad_read = '0;
  bit rd0_grant_seen = 1'b0;
  bit rd1_grant_seen = 1'b0;

  always @(posedge clk) begin
    #2;
    rd0_grant_seen = rd0_grant;
    rd1_grant_seen = rd1_grant;
    if (rst_n) begin
      // arbitration
      begin
        bit write_bank0;
        bit write_bank1;
        bit take0;
        bit take1;
        write_bank0 = wr_valid && wr_ready && !wr_addr[0];
        write_bank1 = wr_valid && wr_ready && wr_addr[0];
        take0 = rd0_req && !(rd0_addr[0] ? write_bank1 : write_bank0);
        take1 = rd1_req && !(rd1_addr[0] ? write_bank1 : write_bank0) && !(take0 && rd0_addr[0] == rd1_addr[0]);
        check("rd0 grant", rd0_grant == take0);
        check("rd1 grant", rd1_grant == take1);
      end

      // reads against the memory model
      if (rd0_req && rd0_grant) begin
        pending0.push_back('{due: cycle + 3, data: memory[rd0_addr], bad: corrupt[rd0_addr]});
      end
      if (rd1_req && rd1_grant) begin
        pending1.push_back('{due: cycle + 3, data: memory[rd1_addr], bad: corrupt[rd1_addr]});
      end
      check("rd0 valid", rd0_valid == (pending0.size() > 0 && pending0[0].due == cycle));
      check("rd1 valid", rd1_valid == (pending1.size() > 0 && pending1[0].due == cycle));
      // each port's error pulse follows its own bad read by one cycle
      check($sformatf("port errors %b, expected %b", parity_error, bad_read), parity_error == bad_read);
      bad_read = '0;
      if (rd0_valid && pending0.size() > 0) begin
        check($sformatf("rd0 data %h, expected %h", rd0_data, pending0[0].data), rd0_data == pending0[0].data);
        expected_errors += pending0[0].bad;
        bad_read[0] = pending0[0].bad;
        reads++;
        void'(pending0.pop_front());
      end
      if (rd1_valid && pending1.size() > 0) begin
        check($sformatf("rd1 data %h, expected %h", rd1_data, pending1[0].data), rd1_data == pending1[0].data);
        expected_errors += pending1[0].bad;
        bad_read[1] = pending1[0].bad;
        reads++;
        void'(pending1.pop_front());
      end

      // the write lands after the reads granted in this cycle
      if (wr_valid && wr_ready) begin
        memory[wr_addr] = wr_data[VEC_W-1:0];
        corrupt[wr_addr] = wr_data != ring_word(wr_data[VEC_W-1:0], wr_addr, 1'b0);
      end
      error_pulses += parity_error[0] + parity_error[1];
    end
  end

  initial begin
    #200ms;
    $fatal(1, "re_ring: watchdog expired");
  end

  initial begin
    int errors_at_start;

    repeat (4) @(posedge clk);
    #3;
    check("write not ready in reset", wr_ready == 1'b0);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // fill every address once with good parity
    filling = 1'b1;
    wait (fill_address == (1 << RING_ADDR_W));
    filling = 1'b0;
    @(posedge clk);

    // random traffic, good parity
    running = 1'b1;
    repeat (20000) @(posedge clk);
    check($sformatf("no parity errors on good words (%0d)", parity_count), parity_count == 0 && error_pulses == 0);

    // heavy reads from both ports
    read0_percent = 100;
    read1_percent = 100;
    write_percent = 25;
    repeat (5000) @(posedge clk);

    // words written with inverted parity or with another address
    read0_percent = 70;
    read1_percent = 30;
    bad_percent = 20;
    repeat (20000) @(posedge clk);
    running = 1'b0;
    repeat (8) @(posedge clk);
    #3;
    check($sformatf("parity count %0d, expected %0d", parity_count, expected_errors), parity_count == expected_errors);
    check($sformatf("parity pulses %0d for %0d errors", error_pulses, expected_errors),
          error_pulses > 0 && error_pulses == expected_errors);

    // clear
    parity_clear = 1'b1;
    @(posedge clk);
    #1;
    parity_clear = 1'b0;
    @(posedge clk);
    #3;
    check("parity count cleared", parity_count == 0);

    // reset in mid-traffic drops the reads in flight
    running = 1'b1;
    bad_percent = 0;
    repeat (100) @(posedge clk);
    #1;
    rst_n = 1'b0;
    pending0.delete();
    pending1.delete();
    bad_read = '0;
    running = 1'b0;
    @(posedge clk);
    #3;
    check("no read data after reset", rd0_valid == 1'b0 && rd1_valid == 1'b0);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    running = 1'b1;
    repeat (2000) @(posedge clk);
    running = 1'b0;
    repeat (8) @(posedge clk);

    $display("re_ring: %0d reads checked, %0d with a parity error", reads, expected_errors);
    $display("re_ring: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
