module re_ring
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [RING_ADDR_W-1:0] wr_addr,
  input  logic [RING_WORD_W-1:0] wr_data,

  input  logic                   rd0_req,
  input  logic [RING_ADDR_W-1:0] rd0_addr,
  output logic                   rd0_grant,
  output logic                   rd0_valid,
  output logic [VEC_W-1:0]       rd0_data,

  input  logic                   rd1_req,
  input  logic [RING_ADDR_W-1:0] rd1_addr,
  output logic                   rd1_grant,
  output logic                   rd1_valid,
  output logic [VEC_W-1:0]       rd1_data,

  output logic [1:0]             parity_error,
  output logic [31:0]            parity_count,
  input  logic                   parity_clear
);

  localparam int SLICES = 7;
  localparam int SLICE_W = 39;
  localparam int COMPONENTS = 16;

  // bank arbitration, write first
  logic [1:0] write_bank;
  logic [1:0] read0_bank;
  logic [1:0] read1_bank;
  logic       write_take;

  assign write_take = wr_valid & wr_ready;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_bank[b] = write_take && wr_addr[0] == b[0];
      read0_bank[b] = rd0_req && rd0_addr[0] == b[0] && !write_bank[b];
      read1_bank[b] = rd1_req && rd1_addr[0] == b[0] && !write_bank[b] && !read0_bank[b];
    end
  end

  assign rd0_grant = |read0_bank;
  assign rd1_grant = |read1_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
    end
    else begin
      wr_ready <= 1'b1;
    end
  end

  // macro input registers
  logic                   bank_ce [2];
  logic                   bank_we [2];
  logic [RING_ADDR_W-2:0] bank_addr [2];
  logic [RING_WORD_W-1:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= write_bank[b] | read0_bank[b] | read1_bank[b];
        bank_we[b] <= write_bank[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_bank[b]) begin
        bank_addr[b] <= wr_addr[RING_ADDR_W-1:1];
      end
      else if (read0_bank[b]) begin
        bank_addr[b] <= rd0_addr[RING_ADDR_W-1:1];
      end
      else begin
        bank_addr[b] <= rd1_addr[RING_ADDR_W-1:1];
      end
    end
    write_word <= wr_data;
  end

  // pair k holds slice k of both banks
  logic [SLICES*SLICE_W-1:0] bank_word [2];

  for (genvar k = 0; k < SLICES; k++) begin : g_pair
    for (genvar b = 0; b < 2; b++) begin : g_bank
      sram_2048x39 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[b]),
        .we      (bank_we[b]),
        .addr    (bank_addr[b]),
        .wdata   (write_word[SLICE_W*k +: SLICE_W]),
        .rdata   (bank_word[b][SLICE_W*k +: SLICE_W])
      );
    end
  end

  // read tracking, three stages from the grant cycle
  logic [2:0] read0_pipe;
  logic [2:0] read1_pipe;
  logic [2:0] read0_bank_pipe;
  logic [2:0] read1_bank_pipe;
  logic [2:0] bank_read_pipe [2];
  logic [2:0] bank_parity_pipe [2];
  logic       read_address_parity [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (read0_bank[b]) begin
        read_address_parity[b] = ^rd0_addr;
      end
      else begin
        read_address_parity[b] = ^rd1_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0_pipe <= '0;
      read1_pipe <= '0;
      for (int b = 0; b < 2; b++) begin
        bank_read_pipe[b] <= '0;
      end
    end
    else begin
      read0_pipe <= {read0_pipe[1:0], rd0_grant};
      read1_pipe <= {read1_pipe[1:0], rd1_grant};
      for (int b = 0; b < 2; b++) begin
        bank_read_pipe[b] <= {bank_read_pipe[b][1:0], read0_bank[b] | read1_bank[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    read0_bank_pipe <= {read0_bank_pipe[1:0], read0_bank[1]};
    read1_bank_pipe <= {read1_bank_pipe[1:0], read1_bank[1]};
    for (int b = 0; b < 2; b++) begin
      bank_parity_pipe[b] <= {bank_parity_pipe[b][1:0], read_address_parity[b]};
    end
  end

  // read data
  assign rd0_valid = read0_pipe[2];
  assign rd1_valid = read1_pipe[2];
  assign rd0_data = read0_bank_pipe[2] ? bank_word[1][VEC_W-1:0] : bank_word[0][VEC_W-1:0];
  assign rd1_data = read1_bank_pipe[2] ? bank_word[1][VEC_W-1:0] : bank_word[0][VEC_W-1:0];

  // parity check per bank, reported per read port
  logic [1:0] bank_error;
  logic [1:0] port_error;
  logic       failed;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      failed = bank_word[b][RING_WORD_W-1] ^ bank_parity_pipe[b][2];
      for (int c = 0; c < COMPONENTS; c++) begin
        failed = failed | (^bank_word[b][16*c +: 16] ^ bank_word[b][VEC_W + c]);
      end
      bank_error[b] = bank_read_pipe[b][2] & failed;
    end
  end

  assign port_error[0] = read0_pipe[2] & bank_error[read0_bank_pipe[2]];
  assign port_error[1] = read1_pipe[2] & bank_error[read1_bank_pipe[2]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= '0;
      parity_count <= '0;
    end
    else begin
      parity_error <= port_error;
      if (parity_clear) begin
        parity_count <= '0;
      end
      else begin
        parity_count <= parity_count + {30'd0, parity_error[0] & parity_error[1], parity_error[0] ^ parity_error[1]};
      end
    end
  end

endmodule
