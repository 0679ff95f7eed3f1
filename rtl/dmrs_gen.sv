module dmrs_gen
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              job_valid,
  output logic              job_ready,
  input  logic [SLOT_W-1:0] job_slot,
  input  desc_t             job_desc,

  output logic [6:0]        phase_rd_sel,
  input  logic [23:0]       phase_rd_data,

  input  logic              seq_req_valid,
  output logic              seq_req_ready,
  input  logic [SLOT_W-1:0] seq_req_slot,
  input  logic              seq_req_hop,
  input  logic [13:0]       seq_req_mask,

  output logic              seq_valid,
  input  logic              seq_ready,
  output logic [31:0]       seq_data
);

  // job parameters
  logic              write_valid;
  logic [SLOT_W-1:0] write_slot;
  logic [4:0]        write_prb_count;
  logic [7:0]        write_index0;
  logic [7:0]        write_index1;
  logic [55:0]       write_cyclic_shift;

  dmrs_params u_params (
    .clk          (clk),
    .rst_n        (rst_n),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_slot     (job_slot),
    .job_desc     (job_desc),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .prb_count    (write_prb_count),
    .index0       (write_index0),
    .index1       (write_index1),
    .cyclic_shift (write_cyclic_shift)
  );

  // parameters per job slot, the PRB count kept modulo 16
  logic [JOB_SLOTS-1:0] slot_ready;
  logic [3:0]           slot_prb_count [JOB_SLOTS];
  logic [7:0]           slot_index0 [JOB_SLOTS];
  logic [7:0]           slot_index1 [JOB_SLOTS];
  logic [55:0]          slot_cyclic_shift [JOB_SLOTS];

  always_ff @(posedge clk) begin
    if (write_valid) begin
      slot_prb_count[write_slot] <= write_prb_count[3:0];
      slot_index0[write_slot] <= write_index0;
      slot_index1[write_slot] <= write_index1;
      slot_cyclic_shift[write_slot] <= write_cyclic_shift;
    end
  end

  // A slot is accepted again only after its job was reported, so no request can still be reading it. Its flag is
  // cleared as soon as the job is offered, because the job may be paired and send its first request while the
  // engine still works on an earlier job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      if (job_valid) slot_ready[job_slot] <= 1'b0;
      if (write_valid) slot_ready[write_slot] <= 1'b1;
    end
  end

  // sample stream
  logic [SLOT_W-1:0] record_slot;

  dmrs_stream u_stream (
    .clk                 (clk),
    .rst_n               (rst_n),
    .seq_req_valid       (seq_req_valid),
    .seq_req_ready       (seq_req_ready),
    .seq_req_slot        (seq_req_slot),
    .seq_req_hop         (seq_req_hop),
    .seq_req_mask        (seq_req_mask),
    .record_slot         (record_slot),
    .record_ready        (slot_ready[record_slot]),
    .record_prb_count    (slot_prb_count[record_slot]),
    .record_index0       (slot_index0[record_slot]),
    .record_index1       (slot_index1[record_slot]),
    .record_cyclic_shift (slot_cyclic_shift[record_slot]),
    .phase_rd_sel        (phase_rd_sel),
    .phase_rd_data       (phase_rd_data),
    .seq_valid           (seq_valid),
    .seq_ready           (seq_ready),
    .seq_data            (seq_data)
  );

endmodule
