module job_ctrl
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   queue_valid,
  output logic                   queue_ready,
  input  desc_t                  queue_desc,
  input  logic                   queue_error,
  input  logic [23:0]            diag_load,
  output logic [5:0]             dmrs_rd_idx,
  input  logic [13:0]            dmrs_rd_mask,

  input  logic                   lookup_valid,
  input  logic [TAG_W-1:0]       lookup_tag,
  output logic                   lookup_done,
  output logic                   lookup_hit,
  output logic [SLOT_W-1:0]      lookup_slot,
  output desc_t                  lookup_desc,
  output logic [RING_ADDR_W-1:0] lookup_base,

  input  logic                   ingest_hop_done,
  input  logic [SLOT_W-1:0]      ingest_hop_slot,
  input  logic                   ingest_hop_index,
  input  logic                   ingest_res_done,
  input  logic [SLOT_W-1:0]      ingest_res_slot,
  input  logic                   ingest_tlast_early,
  input  logic                   ingest_tlast_late,
  input  logic                   ingest_tuser_mismatch,
  input  logic                   ring_parity_error,

  output logic                   dmrs_job_valid,
  input  logic                   dmrs_job_ready,
  output logic [SLOT_W-1:0]      dmrs_job_slot,
  output desc_t                  dmrs_job_desc,

  output logic                   est_cmd_valid,
  input  logic                   est_cmd_ready,
  output hop_cmd_t               est_cmd,
  input  logic                   est_done,

  output logic                   mtx_cmd_valid,
  input  logic                   mtx_cmd_ready,
  output hop_cmd_t               mtx_cmd,
  input  logic                   mtx_done,
  input  logic [15:0]            mtx_sinr,
  input  logic                   mtx_pivot_clamped,

  output logic                   comb_cmd_valid,
  input  logic                   comb_cmd_ready,
  output hop_cmd_t               comb_cmd,
  input  logic                   comb_done,

  input  logic                   sym_job_done,
  input  logic [TAG_W-1:0]       sym_job_tag,

  output logic                   report_valid,
  input  logic                   report_ready,
  output report_t                report,

  output logic                   core_busy,
  output logic [31:0]            job_count,
  input  logic                   job_count_clear
);

  localparam int SLOTS = JOB_SLOTS;
  localparam int STAGE_DEPTH = 4;
  localparam int RING_SIZE = 1 << RING_ADDR_W;

  // job table, a circular list in acceptance order
  logic [SLOT_W:0] head;
  logic [SLOT_W:0] tail;
  logic [SLOT_W:0] occupancy;
  logic            table_full;
  logic [SLOTS-1:0] entry_valid;

  assign occupancy = tail - head;
  assign table_full = occupancy == (SLOT_W + 1)'(SLOTS);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      entry_valid[i] = SLOT_W'(i - int'(head[SLOT_W-1:0])) < occupancy[SLOT_W-1:0] || table_full;
    end
  end

  // fixed fields, written at acceptance
  typedef struct packed {
    logic [1:0] occ_idx;
    logic       occ_len4;
    logic       hopping;
    logic [3:0] symbol_count;
    logic [8:0] prb_start1;
    logic [8:0] prb_start0;
    logic [3:0] prb_count_m1;
    logic       format4;
    logic [7:0] tag;
  } job_desc_t;

  job_desc_t   entry_desc [SLOTS];
  logic        entry_error [SLOTS];
  logic [23:0] entry_diag [SLOTS];
  logic [2:0]  entry_half [SLOTS];
  logic [6:0]  entry_mask [SLOTS][2];
  logic        entry_dmrs [SLOTS][2];
  logic [3:0]  entry_shift [SLOTS][2];
  logic [10:0] entry_hop_size [SLOTS][2];
  logic [11:0] entry_size [SLOTS];

  // progress of each job and hop
  logic [SLOTS-1:0] started;
  logic [SLOTS-1:0] missing;
  logic [SLOTS-1:0] resolved;
  logic [SLOTS-1:0] early;
  logic [SLOTS-1:0] late;
  logic [SLOTS-1:0] mismatch;
  logic [SLOTS-1:0] parity;
  logic [SLOTS-1:0] pivot;
  logic [SLOTS-1:0] symbols_done;
  logic [1:0]       data_in [SLOTS];
  logic [1:0]       est_resolved [SLOTS];
  logic [1:0]       estimated [SLOTS];
  logic [1:0]       mtx_resolved [SLOTS];
  logic [1:0]       mtx_valid [SLOTS];
  logic [1:0]       comb_retired [SLOTS];
  logic [1:0]       est_slot [SLOTS][2];
  logic [15:0]      sinr [SLOTS][2];
  logic [RING_ADDR_W-1:0] ring_base [SLOTS][2];

  // descriptor acceptance
  typedef enum logic [2:0] {
    ACCEPT_IDLE,
    ACCEPT_INDEX,
    ACCEPT_MASK,
    ACCEPT_SPLIT,
    ACCEPT_SIZE,
    ACCEPT_WRITE
  } accept_t;

  accept_t     accept_state;
  desc_t       accept_desc;
  logic        accept_field_error;
  logic [23:0] accept_diag;
  logic [13:0] accept_positions;
  logic [4:0]  accept_prbs;
  logic [2:0]  accept_half;
  logic [2:0]  accept_hop_symbols [2];
  logic [13:0] accept_lower;
  logic [13:0] accept_upper;
  logic [7:0]  accept_prb_symbols [2];
  logic [7:0]  accept_subcarriers;
  logic [6:0]  accept_mask [2];
  logic [1:0]  accept_count [2];
  logic        accept_error;
  logic [10:0] accept_hop_size [2];
  logic [11:0] accept_size;
  logic [3:0]  accept_shift [2];
  logic        accept_start;
  logic        accept_write;

  assign accept_start = accept_state == ACCEPT_IDLE && queue_valid && !table_full && !dmrs_job_valid;
  assign accept_write = accept_state == ACCEPT_WRITE;
  assign queue_ready = accept_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_state <= ACCEPT_IDLE;
    end
    else begin
      case (accept_state)
        ACCEPT_IDLE:  accept_state <= accept_start ? ACCEPT_INDEX : ACCEPT_IDLE;
        ACCEPT_INDEX: accept_state <= ACCEPT_MASK;
        ACCEPT_MASK:  accept_state <= ACCEPT_SPLIT;
        ACCEPT_SPLIT: accept_state <= ACCEPT_SIZE;
        ACCEPT_SIZE:  accept_state <= ACCEPT_WRITE;
        default:      accept_state <= ACCEPT_IDLE;
      endcase
    end
  end

  // ceil(log2(12 * P * Nd)) for the covariance scaling
  function automatic logic [3:0] ceil_log2(input logic [8:0] value);
    logic [8:0] below;
    logic [3:0] result;
    below = value - 9'd1;
    result = '0;
    for (int b = 0; b < 9; b++) begin
      if (below[b]) begin
        result = 4'(b + 1);
      end
    end
    return result;
  endfunction

  logic [2:0] split_count [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      split_count[h] = '0;
    end
    for (int s = 0; s < 7; s++) begin
      split_count[0] = split_count[0] + {2'd0, accept_lower[s]};
      split_count[1] = split_count[1] + {2'd0, accept_upper[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (accept_start) begin
      accept_desc <= queue_desc;
      accept_field_error <= queue_error;
      accept_diag <= diag_load;
      accept_prbs <= {1'b0, queue_desc.prb_count_m1} + 5'd1;
      accept_half <= queue_desc.symbol_count[3:1];
      accept_hop_symbols[0] <= queue_desc.symbol_count[3:1];
      accept_hop_symbols[1] <= 3'(queue_desc.symbol_count - {1'b0, queue_desc.symbol_count[3:1]});
      dmrs_rd_idx <= 6'({queue_desc.symbol_count - 4'd4, queue_desc.hopping, queue_desc.add_dmrs});
    end
    if (accept_state == ACCEPT_INDEX) begin
      accept_positions <= dmrs_rd_mask & ((14'd1 << accept_desc.symbol_count) - 14'd1);
    end
    if (accept_state == ACCEPT_MASK) begin
      accept_lower <= accept_positions & ((14'd1 << accept_half) - 14'd1);
      accept_upper <= accept_positions >> accept_half;
      for (int h = 0; h < 2; h++) begin
        accept_prb_symbols[h] <= 8'(accept_prbs * accept_hop_symbols[h]);
      end
      accept_subcarriers <= 8'(12 * accept_prbs);
    end
    if (accept_state == ACCEPT_SPLIT) begin
      for (int h = 0; h < 2; h++) begin
        accept_mask[h] <= h == 0 ? accept_lower[6:0] : accept_upper[6:0];
        accept_count[h] <= split_count[h] > 3'd2 ? 2'd3 : split_count[h][1:0];
        accept_hop_size[h] <= 11'(12 * accept_prb_symbols[h]);
      end
      accept_size <= 12'(12 * (accept_prb_symbols[0] + accept_prb_symbols[1]));
    end
    if (accept_state == ACCEPT_SIZE) begin
      accept_error <= accept_field_error || (accept_count[0] == 2'd0 && accept_count[1] == 2'd0) ||
                      accept_count[0] == 2'd3 || accept_count[1] == 2'd3;
      for (int h = 0; h < 2; h++) begin
        accept_shift[h] <= ceil_log2(accept_count[h] == 2'd2 ? {accept_subcarriers, 1'b0} : {1'b0, accept_subcarriers});
      end
    end
  end

  // descriptor to the sequence generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmrs_job_valid <= 1'b0;
    end
    else if (accept_write && !accept_error) begin
      dmrs_job_valid <= 1'b1;
    end
    else if (dmrs_job_ready) begin
      dmrs_job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_write) begin
      dmrs_job_slot <= tail[SLOT_W-1:0];
      dmrs_job_desc <= accept_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_write) begin
      entry_desc[tail[SLOT_W-1:0]] <= job_desc_t'({accept_desc.occ_idx, accept_desc.occ_len4, accept_desc.hopping,
                                                   accept_desc.symbol_count, accept_desc.prb_start1,
                                                   accept_desc.prb_start0, accept_desc.prb_count_m1,
                                                   accept_desc.format4, accept_desc.tag});
      entry_error[tail[SLOT_W-1:0]] <= accept_error;
      entry_diag[tail[SLOT_W-1:0]] <= accept_diag;
      entry_half[tail[SLOT_W-1:0]] <= accept_half;
      entry_size[tail[SLOT_W-1:0]] <= accept_error ? 12'd0 : accept_size;
      for (int h = 0; h < 2; h++) begin
        entry_mask[tail[SLOT_W-1:0]][h] <= accept_mask[h];
        entry_dmrs[tail[SLOT_W-1:0]][h] <= accept_count[h] != 2'd0;
        entry_shift[tail[SLOT_W-1:0]][h] <= accept_shift[h];
        entry_hop_size[tail[SLOT_W-1:0]][h] <= accept_hop_size[h];
      end
    end
  end

  // tag lookup
  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_COMPARE,
    LOOKUP_SELECT,
    LOOKUP_DECIDE,
    LOOKUP_DONE
  } lookup_t;

  lookup_t                lookup_state;
  logic [TAG_W-1:0]       wanted_tag;
  logic [SLOTS-1:0]       tag_match;
  logic                   queue_pending;
  logic                   started_present;
  logic                   oldest_found;
  logic [SLOT_W-1:0]      oldest_slot;
  logic                   match_found;
  logic [SLOT_W-1:0]      match_slot;
  logic [SLOTS-1:0]       passed_over;
  logic [11:0]            match_size;
  logic [RING_ADDR_W:0]   ring_used;
  logic [RING_ADDR_W-1:0] ring_next;
  logic                   space_free;
  logic                   lookup_hit_now;
  logic                   lookup_miss_now;

  // oldest matching job
  always_comb begin
    oldest_found = 1'b0;
    oldest_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (tag_match[SLOT_W'(head[SLOT_W-1:0] + SLOT_W'(k))]) begin
        oldest_found = 1'b1;
        oldest_slot = SLOT_W'(head[SLOT_W-1:0] + SLOT_W'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_state == LOOKUP_SELECT) begin
      match_found <= oldest_found;
      match_slot <= oldest_slot;
      match_size <= entry_size[oldest_slot];
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      passed_over[i] = SLOT_W'(i - int'(head[SLOT_W-1:0])) < SLOT_W'(match_slot - head[SLOT_W-1:0]) &&
                       entry_valid[i] && !started[i] && !missing[i];
    end
  end

  desc_t lookup_fields;

  always_comb begin
    lookup_fields = '0;
    lookup_fields.tag = entry_desc[match_slot].tag;
    lookup_fields.format4 = entry_desc[match_slot].format4;
    lookup_fields.prb_count_m1 = entry_desc[match_slot].prb_count_m1;
    lookup_fields.prb_start0 = entry_desc[match_slot].prb_start0;
    lookup_fields.prb_start1 = entry_desc[match_slot].prb_start1;
    lookup_fields.symbol_count = entry_desc[match_slot].symbol_count;
    lookup_fields.hopping = entry_desc[match_slot].hopping;
    lookup_fields.occ_len4 = entry_desc[match_slot].occ_len4;
    lookup_fields.occ_idx = entry_desc[match_slot].occ_idx;
    lookup_fields.hop_mode = entry_error[match_slot] ? 2'd3 : 2'd0;
  end

  assign space_free = {1'b0, ring_used} + {2'd0, match_size} <= (RING_ADDR_W + 2)'(RING_SIZE);
  assign lookup_hit_now = lookup_state == LOOKUP_DECIDE && match_found && space_free;
  assign lookup_miss_now = lookup_state == LOOKUP_DECIDE && !match_found &&
                           !(queue_pending && (!table_full || started_present));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
      lookup_done <= 1'b0;
    end
    else begin
      lookup_done <= lookup_hit_now | lookup_miss_now;
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (lookup_valid) begin
            lookup_state <= LOOKUP_COMPARE;
          end
        end
        LOOKUP_COMPARE: lookup_state <= LOOKUP_SELECT;
        LOOKUP_SELECT:  lookup_state <= LOOKUP_DECIDE;
        LOOKUP_DECIDE: begin
          if (lookup_hit_now || lookup_miss_now) begin
            lookup_state <= LOOKUP_DONE;
          end
          else if (!match_found) begin
            lookup_state <= LOOKUP_COMPARE;
          end
        end
        default: lookup_state <= LOOKUP_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_state == LOOKUP_IDLE) begin
      wanted_tag <= lookup_tag;
    end
    if (lookup_state == LOOKUP_COMPARE) begin
      for (int i = 0; i < SLOTS; i++) begin
        tag_match[i] <= entry_valid[i] && !started[i] && !missing[i] && entry_desc[i].tag == wanted_tag;
      end
      queue_pending <= queue_valid || accept_state != ACCEPT_IDLE;
      started_present <= |(entry_valid & started);
    end
    if (lookup_hit_now || lookup_miss_now) begin
      lookup_hit <= lookup_hit_now;
      lookup_slot <= match_slot;
      // An erroneous job is answered as a hit with the reserved hopping mode, which makes ingest drop its beats.
      lookup_desc <= lookup_fields;
      lookup_base <= ring_next;
    end
  end

  // hops given to each stage, in order
  logic [SLOT_W:0] est_queue [STAGE_DEPTH];
  logic [SLOT_W:0] mtx_queue [STAGE_DEPTH];
  logic [SLOT_W:0] comb_queue [STAGE_DEPTH];
  logic [2:0]      est_queue_count;
  logic [2:0]      mtx_queue_count;
  logic [2:0]      comb_queue_count;
  logic [SLOT_W:0] est_finished;
  logic [SLOT_W:0] mtx_finished;
  logic [SLOT_W:0] comb_finished;

  assign est_finished = est_queue[0];
  assign mtx_finished = mtx_queue[0];
  assign comb_finished = comb_queue[0];

  // dispatch pointers
  logic [SLOT_W:0] est_position;
  logic [SLOT_W:0] mtx_position;
  logic [SLOT_W:0] comb_position;
  logic            est_hop;
  logic            mtx_hop;
  logic            comb_hop;
  logic [SLOT_W-1:0] est_job;
  logic [SLOT_W-1:0] mtx_job;
  logic [SLOT_W-1:0] comb_job;

  assign est_job = est_position[SLOT_W-1:0];
  assign mtx_job = mtx_position[SLOT_W-1:0];
  assign comb_job = comb_position[SLOT_W-1:0];

  // estimation dispatch
  logic       est_active;
  logic       est_skip;
  logic       est_send;
  logic [1:0] est_next_slot;
  logic [2:0] est_slots_used;
  logic       est_slot_free;

  assign est_active = est_position != tail;
  assign est_slot_free = est_slots_used != 3'(HOP_SLOTS);
  assign est_skip = est_active && (missing[est_job] || entry_error[est_job] ||
                    (started[est_job] && (early[est_job] || (data_in[est_job][est_hop] && !entry_dmrs[est_job][est_hop]))));
  assign est_send = est_active && !est_skip && started[est_job] && data_in[est_job][est_hop] && est_slot_free &&
                     (!est_cmd_valid || est_cmd_ready) && est_queue_count != 3'(STAGE_DEPTH);

  // matrix dispatch
  logic mtx_active;
  logic mtx_skip;
  logic mtx_send;

  assign mtx_active = {mtx_position, mtx_hop} != {est_position, est_hop};
  assign mtx_skip = mtx_active && est_resolved[mtx_job][mtx_hop] && !estimated[mtx_job][mtx_hop];
  assign mtx_send = mtx_active && est_resolved[mtx_job][mtx_hop] && estimated[mtx_job][mtx_hop] &&
                     (!mtx_cmd_valid || mtx_cmd_ready) && mtx_queue_count != 3'(STAGE_DEPTH);

  // combining dispatch
  // A hop without DMRS takes the weights of the other hop of its job.
  logic comb_active;
  logic comb_provider;
  logic comb_symbols;
  logic comb_no_symbols;
  logic comb_skip;
  logic comb_send;

  assign comb_active = {comb_position, comb_hop} != {mtx_position, mtx_hop};
  assign comb_provider = entry_dmrs[comb_job][comb_hop] ? comb_hop : !comb_hop;
  assign comb_symbols = started[comb_job] && !missing[comb_job] && !entry_error[comb_job] && resolved[comb_job] &&
                        !early[comb_job];
  assign comb_no_symbols = missing[comb_job] || entry_error[comb_job] || (started[comb_job] && resolved[comb_job] &&
                           early[comb_job]);
  assign comb_skip = comb_active && mtx_resolved[comb_job][comb_hop] && comb_no_symbols && comb_queue_count == 3'd0;
  assign comb_send = comb_active && mtx_resolved[comb_job][comb_hop] && comb_symbols &&
                      mtx_valid[comb_job][comb_provider] && (!comb_cmd_valid || comb_cmd_ready) &&
                      comb_queue_count != 3'(STAGE_DEPTH);

  // hop commands
  function automatic hop_cmd_t hop_command(input logic [SLOT_W-1:0] job, input logic hop, input logic [1:0] weights);
    hop_cmd_t command;
    command.slot = job;
    command.tag = entry_desc[job].tag;
    command.hop = hop;
    command.prb_count = {1'b0, entry_desc[job].prb_count_m1} + 5'd1;
    command.sym_first = hop ? {1'b0, entry_half[job]} : 4'd0;
    command.sym_count = hop ? 3'(entry_desc[job].symbol_count - {1'b0, entry_half[job]}) : entry_half[job];
    command.dmrs_mask = entry_mask[job][hop];
    command.ring_base = ring_base[job][hop];
    command.est_slot = weights;
    command.use_slot = weights;
    command.format4 = entry_desc[job].format4;
    command.occ_len4 = entry_desc[job].occ_len4;
    command.occ_idx = entry_desc[job].occ_idx;
    command.last_hop = hop;
    command.diag_load = entry_diag[job];
    command.cov_shift = entry_shift[job][hop];
    return command;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_cmd_valid <= 1'b0;
      mtx_cmd_valid <= 1'b0;
      comb_cmd_valid <= 1'b0;
    end
    else begin
      if (est_send) begin
        est_cmd_valid <= 1'b1;
      end
      else if (est_cmd_ready) begin
        est_cmd_valid <= 1'b0;
      end
      if (mtx_send) begin
        mtx_cmd_valid <= 1'b1;
      end
      else if (mtx_cmd_ready) begin
        mtx_cmd_valid <= 1'b0;
      end
      if (comb_send) begin
        comb_cmd_valid <= 1'b1;
      end
      else if (comb_cmd_ready) begin
        comb_cmd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (est_send) begin
      est_cmd <= hop_command(est_job, est_hop, est_next_slot);
    end
    if (mtx_send) begin
      mtx_cmd <= hop_command(mtx_job, mtx_hop, est_slot[mtx_job][mtx_hop]);
    end
    if (comb_send) begin
      comb_cmd <= hop_command(comb_job, comb_hop, est_slot[comb_job][comb_provider]);
    end
  end

  // pointers and stage queues
  logic comb_retire_skip;
  logic comb_retire_done;
  logic [SLOT_W-1:0] retire_job;
  logic              retire_hop;

  assign comb_retire_skip = comb_skip;
  assign comb_retire_done = comb_done;
  assign retire_job = comb_skip ? comb_job : comb_finished[SLOT_W:1];
  assign retire_hop = comb_skip ? comb_hop : comb_finished[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_position <= '0;
      mtx_position <= '0;
      comb_position <= '0;
      est_hop <= 1'b0;
      mtx_hop <= 1'b0;
      comb_hop <= 1'b0;
      est_queue_count <= '0;
      mtx_queue_count <= '0;
      comb_queue_count <= '0;
    end
    else begin
      if (est_skip || est_send) begin
        est_hop <= !est_hop;
        if (est_hop) begin
          est_position <= est_position + 1'b1;
        end
      end
      if (mtx_skip || mtx_send) begin
        mtx_hop <= !mtx_hop;
        if (mtx_hop) begin
          mtx_position <= mtx_position + 1'b1;
        end
      end
      if (comb_skip || comb_send) begin
        comb_hop <= !comb_hop;
        if (comb_hop) begin
          comb_position <= comb_position + 1'b1;
        end
      end
      est_queue_count <= est_queue_count + {2'd0, est_send} - {2'd0, est_done};
      mtx_queue_count <= mtx_queue_count + {2'd0, mtx_send} - {2'd0, mtx_done};
      comb_queue_count <= comb_queue_count + {2'd0, comb_send} - {2'd0, comb_done};
    end
  end

  always_ff @(posedge clk) begin
    if (est_done) begin
      for (int q = 0; q < STAGE_DEPTH - 1; q++) begin
        est_queue[q] <= est_queue[q + 1];
      end
    end
    if (est_send) begin
      est_queue[2'(est_queue_count - {2'd0, est_done})] <= {est_job, est_hop};
    end
    if (mtx_done) begin
      for (int q = 0; q < STAGE_DEPTH - 1; q++) begin
        mtx_queue[q] <= mtx_queue[q + 1];
      end
    end
    if (mtx_send) begin
      mtx_queue[2'(mtx_queue_count - {2'd0, mtx_done})] <= {mtx_job, mtx_hop};
    end
    if (comb_done) begin
      for (int q = 0; q < STAGE_DEPTH - 1; q++) begin
        comb_queue[q] <= comb_queue[q + 1];
      end
    end
    if (comb_send) begin
      comb_queue[2'(comb_queue_count - {2'd0, comb_done})] <= {comb_job, comb_hop};
    end
  end

  // hop slots for estimates and weights, taken round robin and returned in the same order
  logic est_slot_release;
  logic est_slot_returned;

  always_comb begin
    est_slot_release = 1'b0;
    if (comb_retire_skip || comb_retire_done) begin
      if (entry_dmrs[retire_job][0] && entry_dmrs[retire_job][1]) begin
        est_slot_release = estimated[retire_job][retire_hop];
      end
      else if (retire_hop) begin
        est_slot_release = estimated[retire_job][0] | estimated[retire_job][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_next_slot <= '0;
      est_slot_returned <= 1'b0;
      est_slots_used <= '0;
    end
    else begin
      if (est_send) begin
        est_next_slot <= est_next_slot + 2'd1;
      end
      est_slot_returned <= est_slot_release;
      est_slots_used <= est_slots_used + {2'd0, est_send} - {2'd0, est_slot_returned};
    end
  end

  // ring space, reserved at lookup and returned hop by hop in the same order
  logic [10:0] ring_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_release <= '0;
    end
    else if ((comb_retire_skip || comb_retire_done) && started[retire_job] && !entry_error[retire_job]) begin
      ring_release <= entry_hop_size[retire_job][retire_hop];
    end
    else begin
      ring_release <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_next <= '0;
      ring_used <= '0;
    end
    else begin
      if (lookup_hit_now) begin
        ring_next <= ring_next + match_size;
      end
      ring_used <= ring_used + (lookup_hit_now ? {1'b0, match_size} : 13'd0) - {2'd0, ring_release};
    end
  end

  // A parity error goes to every job that is reading the ring and to the last one that finished within four cycles.
  logic [SLOTS-1:0] ring_readers;
  logic [SLOT_W-1:0] est_recent_job;
  logic [SLOT_W-1:0] comb_recent_job;
  logic [2:0]        est_recent;
  logic [2:0]        comb_recent;

  always_comb begin
    ring_readers = '0;
    for (int q = 0; q < STAGE_DEPTH; q++) begin
      if (3'(q) < est_queue_count) begin
        ring_readers[est_queue[q][SLOT_W:1]] = 1'b1;
      end
      if (3'(q) < comb_queue_count) begin
        ring_readers[comb_queue[q][SLOT_W:1]] = 1'b1;
      end
    end
    if (est_recent != 3'd0) begin
      ring_readers[est_recent_job] = 1'b1;
    end
    if (comb_recent != 3'd0) begin
      ring_readers[comb_recent_job] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_recent <= '0;
      comb_recent <= '0;
    end
    else begin
      est_recent <= est_done ? 3'd4 : (est_recent != 3'd0 ? est_recent - 3'd1 : 3'd0);
      comb_recent <= comb_done ? 3'd4 : (comb_recent != 3'd0 ? comb_recent - 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (est_done) begin
      est_recent_job <= est_finished[SLOT_W:1];
    end
    if (comb_done) begin
      comb_recent_job <= comb_finished[SLOT_W:1];
    end
  end

  // symbols of a job are complete at the output's job_done, which arrives in job order
  logic [SLOT_W:0]   symbols_position;
  logic [SLOT_W-1:0] symbols_job;
  logic              symbols_waiting;
  logic              symbols_skip;

  assign symbols_job = symbols_position[SLOT_W-1:0];
  assign symbols_waiting = symbols_position != tail && started[symbols_job] && resolved[symbols_job] &&
                           !missing[symbols_job] && !entry_error[symbols_job] && !early[symbols_job];
  assign symbols_skip = symbols_position != tail && (missing[symbols_job] || entry_error[symbols_job] ||
                        (started[symbols_job] && resolved[symbols_job] && early[symbols_job]) ||
                        symbols_done[symbols_job]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_position <= '0;
    end
    else if (symbols_skip) begin
      symbols_position <= symbols_position + 1'b1;
    end
  end

  job_done_order : assert property (@(posedge clk) disable iff (!rst_n)
    sym_job_done |-> symbols_waiting && !symbols_done[symbols_job] && entry_desc[symbols_job].tag == sym_job_tag);

  // reports, in acceptance order
  logic [SLOT_W-1:0] head_job;
  logic              head_done;
  logic              head_done_seen;
  logic              head_ready;
  logic              report_load;
  logic              report_sent;
  logic              head_symbols;

  assign head_job = head[SLOT_W-1:0];
  assign head_symbols = started[head_job] && !missing[head_job] && !entry_error[head_job] && !early[head_job];
  assign head_done = head != tail && comb_retired[head_job] == 2'b11 &&
                     (missing[head_job] || (started[head_job] && resolved[head_job] &&
                      (entry_error[head_job] || early[head_job] || symbols_done[head_job])));

  // Readiness is registered, so its value in the cycle after a report is loaded is stale and ignored.
  assign head_ready = head_done_seen && !report_load && (!report_valid || report_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done_seen <= 1'b0;
      report_load <= 1'b0;
    end
    else begin
      head_done_seen <= head_done;
      report_load <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_sent <= 1'b0;
      job_count <= '0;
      head <= '0;
      tail <= '0;
    end
    else begin
      if (head_ready) begin
        report_valid <= 1'b1;
        head <= head + 1'b1;
      end
      else if (report_ready) begin
        report_valid <= 1'b0;
      end
      if (accept_write) begin
        tail <= tail + 1'b1;
      end
      report_sent <= report_valid & report_ready;
      if (job_count_clear) begin
        job_count <= '0;
      end
      else if (report_sent) begin
        job_count <= job_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_ready) begin
      report.tag <= entry_desc[head_job].tag;
      report.desc_error <= entry_error[head_job];
      report.missing_data <= missing[head_job];
      report.tlast_early <= early[head_job];
      report.tlast_late <= late[head_job];
      report.tuser_mismatch <= mismatch[head_job];
      report.pivot_clamped <= pivot[head_job];
      report.parity_error <= parity[head_job];
      report.sinr0 <= head_symbols ? sinr[head_job][entry_dmrs[head_job][0] ? 0 : 1] : 16'd0;
      report.sinr1 <= head_symbols ? sinr[head_job][entry_dmrs[head_job][1] ? 1 : 0] : 16'd0;
    end
  end

  assign core_busy = head != tail || accept_state != ACCEPT_IDLE || report_valid;

  // job and hop state
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (accept_write && tail[SLOT_W-1:0] == SLOT_W'(i)) begin
        started[i] <= 1'b0;
        missing[i] <= 1'b0;
        resolved[i] <= 1'b0;
        early[i] <= 1'b0;
        late[i] <= 1'b0;
        mismatch[i] <= 1'b0;
        parity[i] <= 1'b0;
        pivot[i] <= 1'b0;
        symbols_done[i] <= 1'b0;
        data_in[i] <= '0;
        est_resolved[i] <= '0;
        estimated[i] <= '0;
        mtx_resolved[i] <= '0;
        mtx_valid[i] <= '0;
        comb_retired[i] <= '0;
      end
      else begin
        if (lookup_hit_now && match_slot == SLOT_W'(i)) begin
          started[i] <= 1'b1;
          ring_base[i][0] <= ring_next;
          ring_base[i][1] <= ring_next + RING_ADDR_W'(entry_hop_size[i][0]);
        end
        if (lookup_hit_now && passed_over[i]) begin
          missing[i] <= 1'b1;
        end
        if (ingest_hop_done && ingest_hop_slot == SLOT_W'(i)) begin
          data_in[i][ingest_hop_index] <= 1'b1;
        end
        if (ingest_res_done && ingest_res_slot == SLOT_W'(i)) begin
          resolved[i] <= 1'b1;
          early[i] <= ingest_tlast_early;
          late[i] <= ingest_tlast_late;
          mismatch[i] <= ingest_tuser_mismatch;
        end
        if (ring_parity_error && ring_readers[i]) begin
          parity[i] <= 1'b1;
        end
        if (est_skip && est_job == SLOT_W'(i)) begin
          est_resolved[i][est_hop] <= 1'b1;
        end
        if (est_send && est_job == SLOT_W'(i)) begin
          est_slot[i][est_hop] <= est_next_slot;
        end
        if (est_done && est_finished[SLOT_W:1] == SLOT_W'(i)) begin
          est_resolved[i][est_finished[0]] <= 1'b1;
          estimated[i][est_finished[0]] <= 1'b1;
        end
        if (mtx_skip && mtx_job == SLOT_W'(i)) begin
          mtx_resolved[i][mtx_hop] <= 1'b1;
        end
        if (mtx_done && mtx_finished[SLOT_W:1] == SLOT_W'(i)) begin
          mtx_resolved[i][mtx_finished[0]] <= 1'b1;
          mtx_valid[i][mtx_finished[0]] <= 1'b1;
          sinr[i][mtx_finished[0]] <= mtx_sinr;
          if (mtx_pivot_clamped) begin
            pivot[i] <= 1'b1;
          end
        end
        if ((comb_retire_skip || comb_retire_done) && retire_job == SLOT_W'(i)) begin
          comb_retired[i][retire_hop] <= 1'b1;
        end
        if (sym_job_done && symbols_waiting && symbols_job == SLOT_W'(i)) begin
          symbols_done[i] <= 1'b1;
        end
      end
    end
  end

endmodule
