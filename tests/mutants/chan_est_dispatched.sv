module chan_est_dispatched
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  hop_cmd_t               cmd,
  output logic                   done,
  output logic                   ring_rd_req,
  output logic [RING_ADDR_W-1:0] ring_rd_addr,
  input  logic                   ring_rd_grant,
  input  logic                   ring_rd_valid,
  input  logic [VEC_W-1:0]       ring_rd_data,
  output logic                   seq_req_valid,
  input  logic                   seq_req_ready,
  output logic [SLOT_W-1:0]      seq_req_slot,
  output logic                   seq_req_hop,
  output logic [13:0]            seq_req_mask,
  input  logic                   seq_valid,
  output logic                   seq_ready,
  input  logic [31:0]            seq_data,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RES_W-1:0]       res_data,
  output logic                   res_last,
  input  logic                   h_rd_req,
  input  logic [5:0]             h_rd_addr,
  output logic                   h_rd_grant,
  output logic                   h_rd_valid,
  output logic [VEC_W-1:0]       h_rd_data
);

  // job control sends 1 to 16 PRBs, one more than the descriptor's 4-bit count
  hop_cmd_t dispatched;

  always_comb begin
    dispatched = cmd;
    dispatched.prb_count = {1'b0, cmd.prb_count[3:0]} + 5'd1;
  end

  chan_est u_chan_est (.cmd(dispatched), .*);

endmodule
