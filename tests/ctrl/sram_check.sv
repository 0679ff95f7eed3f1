module sram_check #(
  parameter string NAME = "sram",
  parameter int    DEPTH = 64,
  parameter int    WIDTH = 32
) (
  input  logic clk,
  input  logic start,
  output logic finished,
  output int   passed,
  output int   failed
);

  localparam int ADDR_W = $clog2(DEPTH);

  logic              scan_en;
  logic              ce;
  logic              we;
  logic [ADDR_W-1:0] addr;
  logic [WIDTH-1:0]  wdata;
  logic [WIDTH-1:0]  rdata;
  logic [WIDTH-1:0]  model [DEPTH];

  generate
    if (DEPTH == 2048 && WIDTH == 39) begin : g_2048
      sram_2048x39 u_dut (.clk, .scan_en, .ce, .we, .addr, .wdata, .rdata);
    end
    else if (DEPTH == 64 && WIDTH == 256) begin : g_64
      sram_64x256 u_dut (.clk, .scan_en, .ce, .we, .addr, .wdata, .rdata);
    end
    else begin : g_256
      sram_256x32 u_dut (.clk, .scan_en, .ce, .we, .addr, .wdata, .rdata);
    end
  endgenerate

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word = (word << 32) | WIDTH'($urandom());
    end
    return word;
  endfunction

  task automatic check(input string what, input logic [WIDTH-1:0] got, input logic [WIDTH-1:0] expected);
    if (got === expected) begin
      passed++;
    end
    else begin
      failed++;
      $error("%s %s: got %h, expected %h", NAME, what, got, expected);
    end
  endtask

  // stimulus changes one step after the edge, which keeps it clear of the sampling in every simulator
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic write(input int address, input logic [WIDTH-1:0] word);
    ce = 1'b1;
    we = 1'b1;
    addr = ADDR_W'(address);
    wdata = word;
    tick();
    ce = 1'b0;
    we = 1'b0;
  endtask

  // the request cycle ends at the first edge, the wrapper register loads at the second
  task automatic read(input int address, input logic [WIDTH-1:0] expected);
    ce = 1'b1;
    we = 1'b0;
    addr = ADDR_W'(address);
    tick();
    ce = 1'b0;
    tick();
    check("read", rdata, expected);
  endtask

  initial begin
    int address;
    logic [WIDTH-1:0] word;
    logic [WIDTH-1:0] held;

    passed = 0;
    failed = 0;
    finished = 1'b0;
    scan_en = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    wait (start);
    tick();

    // fill, then overwrite every word once
    for (int i = 0; i < DEPTH; i++) begin
      model[i] = random_word();
      write(i, model[i]);
    end
    for (int i = 0; i < DEPTH; i++) begin
      model[i] = ~model[i] ^ random_word();
      write(i, model[i]);
    end

    // random reads and writes
    for (int n = 0; n < 400; n++) begin
      address = $urandom_range(DEPTH - 1);
      if ($urandom_range(1)) begin
        model[address] = random_word();
        write(address, model[address]);
      end
      else begin
        read(address, model[address]);
      end
    end

    // back-to-back reads, one per cycle
    for (int i = 0; i < 8; i++) begin
      ce = 1'b1;
      we = 1'b0;
      addr = ADDR_W'(i);
      tick();
      if (i >= 1) begin
        check("streamed read", rdata, model[i - 1]);
      end
    end
    ce = 1'b0;

    // output holds through idle cycles and writes
    read(5, model[5]);
    held = rdata;
    repeat (3) tick();
    write(6, model[6]);
    tick();
    check("hold", rdata, held);

    // scan_en blocks writes and reads
    word = ~model[9];
    scan_en = 1'b1;
    write(9, word);
    read(9, held);
    scan_en = 1'b0;
    read(9, model[9]);

    finished = 1'b1;
  end

endmodule
