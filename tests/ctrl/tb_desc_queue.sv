`timescale 1ps/1ps

module tb_desc_queue;
  import pucch_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_desc_valid = 1'b0;
  logic        s_desc_ready;
  logic [63:0] s_desc_data = '0;
  logic        queue_valid;
  logic        queue_ready = 1'b0;
  desc_t       queue_desc;
  logic        queue_error;
  logic        queue_more;

  int passed = 0;
  int failed = 0;
  int sent = 0;
  int received = 0;
  int refused = 0;
  int ready_percent = 100;

  always #339 clk = ~clk;

  desc_queue u_dut (.*);

  // reference field rules, written from the descriptor format
  function automatic bit breaks_rule(input desc_t d);
    int count;
    int spread;
    count = int'(d.prb_count_m1) + 1;
    spread = d.occ_len4 ? 4 : 2;
    if (!(count inside {1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16})) return 1;
    if (d.symbol_count < 4 || d.symbol_count > 14) return 1;
    if (int'(d.start_symbol) + int'(d.symbol_count) > 14) return 1;
    if (d.hop_mode == 3) return 1;
    if (d.slot >= 160) return 1;
    if (int'(d.prb_start0) + count > 275) return 1;
    if (d.hopping && int'(d.prb_start1) + count > 275) return 1;
    if (d.format4 && (count != 1 || int'(d.occ_idx) >= spread)) return 1;
    return 0;
  endfunction

  desc_t expected_desc [$];
  bit    expected_error [$];

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // one descriptor through the pins, waiting for ready
  task automatic send(input desc_t d);
    s_desc_valid = 1'b1;
    s_desc_data = d;
    forever begin
      @(posedge clk);
      if (s_desc_ready) begin
        break;
      end
    end
    expected_desc.push_back(d);
    expected_error.push_back(breaks_rule(d));
    sent++;
    #1;
    s_desc_valid = 1'b0;
    s_desc_data = 64'hdead_beef_dead_beef;
  endtask

  // consumer with random ready
  always @(posedge clk) begin
    if (rst_n && queue_valid && queue_ready) begin
      if (expected_desc.size() == 0) begin
        check("descriptor out of nothing", 0);
      end
      else begin
        desc_t d;
        bit e;
        d = expected_desc.pop_front();
        e = expected_error.pop_front();
        check($sformatf("descriptor %h: got %h", d, queue_desc), queue_desc == d);
        check($sformatf("descriptor %h: error %b, expected %b", d, queue_error, e), queue_error == e);
        received++;
        refused += e;
      end
    end
  end

  // a pop that leaves a descriptor behind keeps the queue valid
  bit more_at_pop = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      check("queue_more without a descriptor at the head", !queue_more || queue_valid);
      if (more_at_pop) begin
        check("queue empty after a pop with queue_more", queue_valid);
      end
    end
    more_at_pop = rst_n && queue_valid && queue_ready && queue_more;
  end

  always @(posedge clk) begin
    #1;
    queue_ready = $urandom_range(99) < ready_percent;
  end

  function automatic desc_t baseline();
    desc_t d;
    d = '0;
    d.tag = 8'h11;
    d.symbol_count = 4'd14;
    return d;
  endfunction

  initial begin
    #50ms;
    $fatal(1, "desc_queue: watchdog expired after %0d descriptors", sent);
  end

  initial begin
    desc_t d;

    // ready stays low in reset
    repeat (4) tick();
    check("ready low in reset", s_desc_ready == 1'b0);
    rst_n = 1'b1;
    repeat (2) tick();
    check("ready after reset", s_desc_ready == 1'b1);

    // every rule at its edges
    send(baseline());
    for (int count = 1; count <= 16; count++) begin
      d = baseline();
      d.prb_count_m1 = 4'(count - 1);
      send(d);
    end
    for (int symbols = 0; symbols <= 15; symbols++) begin
      d = baseline();
      d.symbol_count = 4'(symbols);
      send(d);
    end
    for (int first = 0; first <= 15; first++) begin
      d = baseline();
      d.symbol_count = 4'd4;
      d.start_symbol = 4'(first);
      send(d);
    end
    for (int mode = 0; mode < 4; mode++) begin
      d = baseline();
      d.hop_mode = 2'(mode);
      send(d);
    end
    for (int slot = 158; slot <= 161; slot++) begin
      d = baseline();
      d.slot = 8'(slot);
      send(d);
    end
    d = baseline();
    d.slot = 8'd255;
    send(d);
    for (int start = 270; start <= 276; start++) begin
      d = baseline();
      d.prb_count_m1 = 4'd4;
      d.prb_start0 = 9'(start);
      send(d);
      d = baseline();
      d.prb_count_m1 = 4'd4;
      d.prb_start1 = 9'(start);
      d.hopping = 1'b1;
      send(d);
      d.hopping = 1'b0;
      send(d);
    end
    d = baseline();
    d.prb_start0 = 9'd511;
    send(d);
    for (int length4 = 0; length4 < 2; length4++) begin
      for (int index = 0; index < 4; index++) begin
        for (int count = 1; count <= 2; count++) begin
          d = baseline();
          d.format4 = 1'b1;
          d.occ_len4 = 1'(length4);
          d.occ_idx = 2'(index);
          d.prb_count_m1 = 4'(count - 1);
          send(d);
        end
      end
    end

    // random descriptors, with the consumer stalling
    ready_percent = 30;
    for (int n = 0; n < 400; n++) begin
      d = desc_t'({$urandom(), $urandom()});
      if ($urandom_range(1)) begin
        d.slot = 8'($urandom_range(159));
        d.hop_mode = 2'($urandom_range(2));
        d.symbol_count = 4'($urandom_range(14, 4));
        d.start_symbol = 4'($urandom_range(14 - d.symbol_count));
        d.prb_start0 = 9'($urandom_range(259));
        d.prb_start1 = 9'($urandom_range(259));
      end
      send(d);
      repeat ($urandom_range(2)) tick();
    end

    // the queue holds four descriptors while nobody takes them
    ready_percent = 100;
    repeat (8) tick();
    ready_percent = 0;
    tick();
    for (int n = 0; n < 4; n++) begin
      send(baseline());
    end
    repeat (4) tick();
    check("ready low with four queued", s_desc_ready == 1'b0);
    ready_percent = 100;
    repeat (12) tick();
    check("queue drained", expected_desc.size() == 0);

    // reset in mid-traffic empties the queue
    ready_percent = 0;
    for (int n = 0; n < 3; n++) begin
      send(baseline());
    end
    check("ready before the mid-traffic reset", s_desc_ready == 1'b1);
    rst_n = 1'b0;
    #1;
    check("ready low in the first cycle of reset", s_desc_ready == 1'b0);
    tick();
    expected_desc.delete();
    expected_error.delete();
    repeat (3) tick();
    check("ready low in mid-traffic reset", s_desc_ready == 1'b0);
    check("queue empty in reset", queue_valid == 1'b0);
    rst_n = 1'b1;
    ready_percent = 100;
    d = baseline();
    d.tag = 8'h77;
    send(d);
    repeat (8) tick();
    check("first descriptor after reset", expected_desc.size() == 0);

    check($sformatf("all %0d descriptors arrived (%0d)", sent, received + 3), sent == received + 3);
    $display("desc_queue: %0d descriptors, %0d refused by the field rules", received, refused);
    $display("desc_queue: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
