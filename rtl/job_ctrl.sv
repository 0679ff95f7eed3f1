module job_ctrl
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   queue_valid,
  output logic                   queue_ready,
  input  desc_t                  queue_desc,
  input  logic                   queue_error,
  input  logic                   queue_more,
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

  input  logic                   reserve_valid,
  input  logic [SLOT_W-1:0]      reserve_slot,
  output logic                   reserve_done,

  input  logic                   ingest_hop_done,
  input  logic [SLOT_W-1:0]      ingest_hop_slot,
  input  logic                   ingest_hop_index,
  input  logic                   ingest_symbol_done,
  input  logic [2:0]             ingest_symbol_offset,
  input  logic                   ingest_res_done,
  input  logic [SLOT_W-1:0]      ingest_res_slot,
  input  logic                   ingest_tlast_early,
  input  logic                   ingest_tlast_late,
  input  logic                   ingest_tuser_mismatch,
  input  logic [1:0]             ring_parity_error,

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
  logic [SLOT_W:0]  head;
  logic [SLOT_W:0]  tail;
  logic [SLOT_W:0]  occupancy;
  logic             table_full;
  logic [SLOTS-1:0] entry_valid;

  assign occupancy = tail - head;
  assign table_full = occupancy == (SLOT_W + 1)'(SLOTS);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      entry_valid[i] = SLOT_W'(i - int'(head[SLOT_W-1:0])) < occupancy[SLOT_W-1:0] || table_full;
    end
  end

  // fields written at acceptance, only what lookup, dispatch and reports read
  typedef struct packed {
    logic [1:0]  occ_idx;
    logic        occ_len4;
    logic        hopping;
    logic [3:0]  symbol_count;
    logic [8:0]  prb_start1;
    logic [8:0]  prb_start0;
    logic [3:0]  prb_count_m1;
    logic        format4;
    logic [7:0]  tag;
  } job_desc_t;

  job_desc_t   entry_desc [SLOTS];
  logic        entry_error [SLOTS];
  logic [23:0] entry_diag [SLOTS];
  logic [6:0]  entry_mask [SLOTS][2];
  logic [1:0]  entry_dmrs [SLOTS];
  logic        entry_last_hop [SLOTS];
  logic [10:0] entry_hop_size [SLOTS][2];
  logic [RING_ADDR_W-1:0] ring_base [SLOTS][2];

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
  logic [1:0]       held [SLOTS];
  logic [1:0]       data_in [SLOTS];
  logic [1:0]       dmrs_in [SLOTS];
  logic [1:0]       est_resolved [SLOTS];
  logic [1:0]       estimated [SLOTS];
  logic [1:0]       mtx_resolved [SLOTS];
  logic [1:0]       mtx_valid [SLOTS];
  logic [1:0]       comb_retired [SLOTS];
  logic [1:0]       est_slot [SLOTS][2];
  logic [15:0]      sinr [SLOTS][2];

  // descriptor acceptance
  // The descriptor stays at the head of the queue until the sequence generator has taken it, so neither
  // acceptance nor the generator's port needs a copy of it.
  typedef enum logic [1:0] {
    ACCEPT_IDLE,
    ACCEPT_INDEX,
    ACCEPT_SIZE,
    ACCEPT_WRITE
  } accept_t;

  accept_t      accept_state;
  logic [13:0]  accept_positions;
  logic [13:0]  accept_first_half;
  logic [2:0]   accept_half;
  logic [3:0]   accept_rest;
  logic [6:0]   accept_mask [2];
  logic [1:0]   accept_count [2];
  logic [6:0]   accept_prb_symbols [2];
  logic [10:0]  accept_size [2];
  logic         accept_dmrs [2];
  logic         accept_last_hop;
  logic         hop1_data;
  logic         accept_error;
  logic         accept_start;
  logic         accept_write;
  logic [4:0]   accept_prbs;
  assign accept_start = accept_state == ACCEPT_IDLE && queue_valid && !table_full && !dmrs_job_valid;
  assign accept_write = accept_state == ACCEPT_WRITE;
  assign queue_ready = (accept_write && accept_error) || (dmrs_job_valid && dmrs_job_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_state <= ACCEPT_IDLE;
    end
    else begin
      case (accept_state)
        ACCEPT_IDLE:  accept_state <= accept_start ? ACCEPT_INDEX : ACCEPT_IDLE;
        ACCEPT_INDEX: accept_state <= ACCEPT_SIZE;
        ACCEPT_SIZE:  accept_state <= ACCEPT_WRITE;
        default:      accept_state <= ACCEPT_IDLE;
      endcase
    end
  end

  // DMRS symbols per hop, counted up to three
  function automatic logic [1:0] dmrs_count(input logic [13:0] positions);
    logic [1:0] count;
    count = '0;
    for (int s = 0; s < 14; s++) begin
      if (positions[s] && count != 2'd3) begin
        count = count + 2'd1;
      end
    end
    return count;
  endfunction

  assign accept_count[0] = dmrs_count(accept_positions & accept_first_half);
  assign accept_count[1] = dmrs_count(accept_positions & ~accept_first_half);

  // Only a 4-symbol resource can leave hop 1 without a data symbol, because a longer hop 1 would need three DMRS
  // symbols. Its data then ends in hop 0, and with hop 0 all DMRS as well the resource has none.
  assign hop1_data = accept_rest != 4'd2 || !(&accept_positions[3:2]);

  always_ff @(posedge clk) begin
    if (accept_start) begin
      dmrs_rd_idx <= 6'({queue_desc.symbol_count - 4'd4, queue_desc.hopping, queue_desc.add_dmrs});
      accept_half <= queue_desc.symbol_count[3:1];
      accept_rest <= queue_desc.symbol_count - {1'b0, queue_desc.symbol_count[3:1]};
      accept_first_half <= (14'd1 << queue_desc.symbol_count[3:1]) - 14'd1;
      accept_prbs <= {1'b0, queue_desc.prb_count_m1} + 5'd1;
    end
    if (accept_state == ACCEPT_INDEX) begin
      accept_positions <= dmrs_rd_mask & ((14'd1 << queue_desc.symbol_count) - 14'd1);
      accept_prb_symbols[0] <= 7'(accept_prbs * accept_half);
      accept_prb_symbols[1] <= 7'(accept_prbs * accept_rest);
    end
    if (accept_state == ACCEPT_SIZE) begin
      accept_mask[0] <= accept_positions[6:0] & accept_first_half[6:0];
      accept_mask[1] <= 7'(accept_positions >> accept_half);
      accept_error <= queue_error || accept_positions == '0 || accept_count[0] == 2'd3 || accept_count[1] == 2'd3 ||
                      (!hop1_data && &accept_positions[1:0]);
      accept_last_hop <= hop1_data;
      for (int h = 0; h < 2; h++) begin
        accept_dmrs[h] <= accept_count[h] != 2'd0;
        accept_size[h] <= 11'(12 * accept_prb_symbols[h]);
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

  assign dmrs_job_slot = SLOT_W'(tail - 1'b1);
  assign dmrs_job_desc = queue_desc;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (accept_write && tail[SLOT_W-1:0] == SLOT_W'(i)) begin
        entry_desc[i] <= job_desc_t'({queue_desc.occ_idx, queue_desc.occ_len4, queue_desc.hopping,
                                      queue_desc.symbol_count, queue_desc.prb_start1, queue_desc.prb_start0,
                                      queue_desc.prb_count_m1, queue_desc.format4, queue_desc.tag});
        entry_error[i] <= accept_error;
        entry_diag[i] <= diag_load;
        entry_last_hop[i] <= accept_last_hop;
        for (int h = 0; h < 2; h++) begin
          entry_hop_size[i][h] <= accept_size[h];
          entry_mask[i][h] <= accept_mask[h];
          entry_dmrs[i][h] <= accept_dmrs[h];
        end
      end
    end
  end

  // tag lookup
  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_COMPARE,
    LOOKUP_SELECT,
    LOOKUP_DECIDE
  } lookup_t;

  lookup_t                lookup_state;
  logic [SLOTS-1:0]       tag_match;
  logic                   queue_pending;
  logic                   started_present;
  logic                   oldest_found;
  logic [SLOT_W-1:0]      oldest_slot;
  logic [SLOTS-1:0]       oldest_onehot;
  logic [SLOTS-1:0]       from_head;
  logic [SLOTS-1:0]       match_from_head;
  logic [SLOTS-1:0]       tag_fits;
  logic                   match_found;
  logic                   match_fits;
  logic                   match_error;
  logic [10:0]            match_size;
  logic [SLOT_W-1:0]      match_slot;
  logic [SLOTS-1:0]       passed_over;
  logic [RING_ADDR_W:0]   ring_free;
  logic [RING_ADDR_W-1:0] ring_next;
  logic                   ring_open;
  logic [SLOT_W-1:0]      open_slot;
  logic                   lookup_hit_now;
  logic                   lookup_reserve;
  logic                   lookup_miss_now;

  // oldest matching job
  // The lowest match at or above the head wins, else the lowest match below it. The winner is one-hot, and the
  // fields it selects are read through AND-OR trees.
  assign from_head = ~((SLOTS'(1) << head[SLOT_W-1:0]) - SLOTS'(1));
  assign match_from_head = tag_match & from_head;
  assign oldest_found = |tag_match;
  assign oldest_onehot = |match_from_head ? match_from_head & (~match_from_head + SLOTS'(1)) :
                                            tag_match & (~tag_match + SLOTS'(1));

  always_comb begin
    oldest_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      oldest_slot = oldest_slot | (oldest_onehot[i] ? SLOT_W'(i) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_state == LOOKUP_SELECT) begin
      match_found <= oldest_found;
      match_fits <= |(oldest_onehot & tag_fits);
      match_slot <= oldest_slot;
      match_error <= 1'b0;
      match_size <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (oldest_onehot[i]) begin
          match_error <= entry_error[i];
          match_size <= entry_hop_size[i][0];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      passed_over[i] = SLOT_W'(i - int'(head[SLOT_W-1:0])) < SLOT_W'(match_slot - head[SLOT_W-1:0]) &&
                       entry_valid[i] && !started[i] && !missing[i];
    end
  end

  assign lookup_hit_now = lookup_state == LOOKUP_DECIDE && match_found && match_fits;
  assign lookup_reserve = lookup_hit_now && !match_error;
  assign lookup_miss_now = lookup_state == LOOKUP_DECIDE && !match_found &&
                           !(queue_pending && (!table_full || started_present));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
    end
    else begin
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (lookup_valid) begin
            lookup_state <= LOOKUP_SELECT;
          end
        end
        LOOKUP_COMPARE: lookup_state <= LOOKUP_SELECT;
        LOOKUP_SELECT:  lookup_state <= LOOKUP_DECIDE;
        default: begin
          if (lookup_hit_now || lookup_miss_now) begin
            lookup_state <= LOOKUP_IDLE;
          end
          else begin
            lookup_state <= LOOKUP_COMPARE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    // Ingest holds the tag until the answer, and a compare is repeated while descriptors are still coming or
    // the ring lacks space. Space found while no hop 1 is still to be reserved stays free until the decision,
    // because only the lookup itself can then take ring space.
    if (lookup_state == LOOKUP_IDLE || lookup_state == LOOKUP_COMPARE) begin
      for (int i = 0; i < SLOTS; i++) begin
        tag_match[i] <= entry_valid[i] && !started[i] && !missing[i] && entry_desc[i].tag == lookup_tag;
        tag_fits[i] <= entry_error[i] || (!ring_open && {2'd0, entry_hop_size[i][0]} <= ring_free);
      end
      queue_pending <= (queue_valid && !dmrs_job_valid) || queue_more || accept_state != ACCEPT_IDLE;
      started_present <= |(entry_valid & started);
    end
  end

  // The answer leaves in the cycle of the decision, read from the matched entry, and ingest registers it.
  // An erroneous job is answered as a hit with the reserved hopping mode, which makes ingest drop its beats.
  always_comb begin
    lookup_desc = '0;
    lookup_desc.tag = entry_desc[match_slot].tag;
    lookup_desc.format4 = entry_desc[match_slot].format4;
    lookup_desc.prb_count_m1 = entry_desc[match_slot].prb_count_m1;
    lookup_desc.prb_start0 = entry_desc[match_slot].prb_start0;
    lookup_desc.prb_start1 = entry_desc[match_slot].prb_start1;
    lookup_desc.symbol_count = entry_desc[match_slot].symbol_count;
    lookup_desc.hopping = entry_desc[match_slot].hopping;
    lookup_desc.occ_len4 = entry_desc[match_slot].occ_len4;
    lookup_desc.occ_idx = entry_desc[match_slot].occ_idx;
    lookup_desc.hop_mode = entry_error[match_slot] ? 2'd3 : 2'd0;
  end

  assign lookup_done = lookup_hit_now | lookup_miss_now;
  assign lookup_hit = lookup_hit_now;
  assign lookup_slot = match_slot;
  assign lookup_base = ring_next;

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
  logic [SLOT_W:0]   est_position;
  logic [SLOT_W:0]   mtx_position;
  logic [SLOT_W:0]   comb_position;
  logic              est_hop;
  logic              mtx_hop;
  logic              comb_hop;
  logic [SLOT_W-1:0] est_job;
  logic [SLOT_W-1:0] mtx_job;
  logic [SLOT_W-1:0] comb_job;

  assign est_job = est_position[SLOT_W-1:0];
  assign mtx_job = mtx_position[SLOT_W-1:0];
  assign comb_job = comb_position[SLOT_W-1:0];

  // estimation dispatch
  // A hop goes once its last DMRS symbol is in the ring, since the estimator reads nothing else of it.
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
  assign est_send = est_active && !est_skip && started[est_job] && est_slot_free && dmrs_in[est_job][est_hop] &&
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
  // A command is read from the table while its valid is high, since every field it shows is settled before the
  // dispatch and stays until the job is reported. Only the shift, which needs arithmetic, is registered at dispatch.
  // ceil(log2(12 * P * Nd)), one more for two DMRS symbols than for one
  function automatic logic [3:0] covariance_shift(input logic [3:0] prb_count_m1, input logic [6:0] mask);
    logic [3:0] single;
    logic       pair;
    case (prb_count_m1)
      4'd0:                         single = 4'd4;
      4'd1:                         single = 4'd5;
      4'd2, 4'd3, 4'd4:             single = 4'd6;
      4'd5, 4'd6, 4'd7, 4'd8, 4'd9: single = 4'd7;
      default:                      single = 4'd8;
    endcase
    pair = 1'b0;
    for (int a = 0; a < 7; a++) begin
      for (int b = a + 1; b < 7; b++) begin
        pair = pair | (mask[a] & mask[b]);
      end
    end
    return single + {3'd0, pair};
  endfunction

  function automatic hop_cmd_t hop_command(input logic [SLOT_W-1:0] job, input logic hop, input job_desc_t desc,
                                           input logic [6:0] mask, input logic last_hop, input logic [23:0] diag,
                                           input logic [RING_ADDR_W-1:0] base, input logic [1:0] weights,
                                           input logic [3:0] shift);
    hop_cmd_t command;
    logic [2:0] half;
    half = desc.symbol_count[3:1];
    command.slot = job;
    command.tag = desc.tag;
    command.hop = hop;
    command.prb_count = {1'b0, desc.prb_count_m1} + 5'd1;
    command.sym_first = hop ? {1'b0, half} : 4'd0;
    command.sym_count = hop ? 3'(desc.symbol_count - {1'b0, half}) : half;
    command.dmrs_mask = mask;
    command.ring_base = base;
    command.est_slot = weights;
    command.use_slot = weights;
    command.format4 = desc.format4;
    command.occ_len4 = desc.occ_len4;
    command.occ_idx = desc.occ_idx;
    command.last_hop = hop == last_hop;
    command.diag_load = diag;
    command.cov_shift = shift;
    return command;
  endfunction

  logic [SLOT_W-1:0]      est_cmd_job;
  logic                   est_cmd_hop;
  logic [3:0]             est_cmd_shift;
  logic [3:0]             mtx_cmd_shift;
  logic [3:0]             comb_cmd_shift;
  logic [SLOT_W-1:0]      mtx_cmd_job;
  logic                   mtx_cmd_hop;
  logic [SLOT_W-1:0]      comb_cmd_job;
  logic                   comb_cmd_hop;
  logic                   comb_cmd_provider;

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
      est_cmd_job <= est_job;
      est_cmd_hop <= est_hop;
      est_cmd_shift <= covariance_shift(entry_desc[est_job].prb_count_m1, entry_mask[est_job][est_hop]);
    end
    if (mtx_send) begin
      mtx_cmd_job <= mtx_job;
      mtx_cmd_hop <= mtx_hop;
      mtx_cmd_shift <= covariance_shift(entry_desc[mtx_job].prb_count_m1, entry_mask[mtx_job][mtx_hop]);
    end
    if (comb_send) begin
      comb_cmd_job <= comb_job;
      comb_cmd_hop <= comb_hop;
      comb_cmd_shift <= covariance_shift(entry_desc[comb_job].prb_count_m1, entry_mask[comb_job][comb_hop]);
      comb_cmd_provider <= comb_provider;
    end
  end

  assign est_cmd = hop_command(est_cmd_job, est_cmd_hop, entry_desc[est_cmd_job], entry_mask[est_cmd_job][est_cmd_hop],
                               entry_last_hop[est_cmd_job], entry_diag[est_cmd_job],
                               ring_base[est_cmd_job][est_cmd_hop], est_slot[est_cmd_job][est_cmd_hop], est_cmd_shift);
  assign mtx_cmd = hop_command(mtx_cmd_job, mtx_cmd_hop, entry_desc[mtx_cmd_job], entry_mask[mtx_cmd_job][mtx_cmd_hop],
                               entry_last_hop[mtx_cmd_job], entry_diag[mtx_cmd_job],
                               ring_base[mtx_cmd_job][mtx_cmd_hop], est_slot[mtx_cmd_job][mtx_cmd_hop], mtx_cmd_shift);
  assign comb_cmd = hop_command(comb_cmd_job, comb_cmd_hop, entry_desc[comb_cmd_job],
                                entry_mask[comb_cmd_job][comb_cmd_hop], entry_last_hop[comb_cmd_job],
                                entry_diag[comb_cmd_job], ring_base[comb_cmd_job][comb_cmd_hop],
                                est_slot[comb_cmd_job][comb_cmd_provider], comb_cmd_shift);

  // pointers and stage queues
  // A hop retired by the combining pointer is registered first, and the table, the hop slots and the ring space
  // see it a cycle later. This keeps the pointer's wide select out of the release logic.
  logic              retire_valid;
  logic [SLOT_W-1:0] retire_job;
  logic              retire_hop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end
    else begin
      retire_valid <= comb_skip || comb_done;
    end
  end

  always_ff @(posedge clk) begin
    retire_job <= comb_skip ? comb_job : comb_finished[SLOT_W:1];
    retire_hop <= comb_skip ? comb_hop : comb_finished[0];
  end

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
    if (retire_valid) begin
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

  // ring space
  // Hop 0 is reserved at the lookup and hop 1 when ingest asks for it near the end of hop 0. Lookups wait while a
  // hop 1 is still to be reserved, so the hops take the ring in acceptance order and each job's two hops are
  // contiguous. Space is returned in the same order, as the combining pointer retires the hops.
  logic [10:0]       reserve_size;
  logic              reserve_fits;
  logic              reserved;
  logic [10:0]       reserve_amount;
  logic [10:0]       ring_release;

  assign reserve_done = reserve_valid && reserve_fits && !reserved;
  assign reserve_amount = lookup_reserve ? match_size : (reserve_done ? reserve_size : 11'd0);

  always_ff @(posedge clk) begin
    reserve_size <= entry_hop_size[reserve_slot][1];
    reserve_fits <= {2'd0, reserve_size} <= ring_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      ring_release <= '0;
      ring_next <= '0;
      ring_free <= (RING_ADDR_W + 1)'(RING_SIZE);
      ring_open <= 1'b0;
    end
    else begin
      reserved <= lookup_reserve || reserve_done;
      ring_release <= retire_valid && held[retire_job][retire_hop] ? entry_hop_size[retire_job][retire_hop] : 11'd0;
      ring_next <= ring_next + RING_ADDR_W'(reserve_amount);
      ring_free <= ring_free + {2'd0, ring_release} - {2'd0, reserve_amount};
      if (reserve_done || (ingest_res_done && ingest_res_slot == open_slot)) begin
        ring_open <= 1'b0;
      end
      if (lookup_reserve) begin
        ring_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_reserve) begin
      open_slot <= match_slot;
    end
  end

  hop_order : assert property (@(posedge clk) disable iff (!rst_n)
    reserve_done |-> ring_open && open_slot == reserve_slot &&
                     ring_next == ring_base[reserve_slot][0] + RING_ADDR_W'(entry_hop_size[reserve_slot][0]));

  // ring readers
  // Estimation and combining take a command only after the previous hop is done, and every read of a hop returns
  // before its done, so a parity error belongs to the job of the command each stage took last.
  logic [SLOT_W-1:0] est_reader;
  logic [SLOT_W-1:0] comb_reader;

  always_ff @(posedge clk) begin
    if (est_cmd_valid && est_cmd_ready) begin
      est_reader <= est_cmd_job;
    end
    if (comb_cmd_valid && comb_cmd_ready) begin
      comb_reader <= comb_cmd_job;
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
  // The report is read from the head entry while it is offered, and the entry is freed when rpt_out takes it.
  logic [SLOT_W-1:0] head_job;
  logic              head_done;
  logic              head_done_seen;
  logic              head_moved;
  logic              report_taken;
  logic              report_sent;
  logic              head_symbols;

  assign head_job = head[SLOT_W-1:0];
  assign head_symbols = started[head_job] && !missing[head_job] && !entry_error[head_job] && !early[head_job];
  assign head_done = head != tail && comb_retired[head_job] == 2'b11 &&
                     (missing[head_job] || (started[head_job] && resolved[head_job] &&
                      (entry_error[head_job] || early[head_job] || symbols_done[head_job])));
  assign report_taken = report_valid && report_ready;

  // Readiness is registered, so its value in the cycle after the head moves is stale and ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done_seen <= 1'b0;
      head_moved <= 1'b0;
      report_valid <= 1'b0;
      report_sent <= 1'b0;
      job_count <= '0;
      head <= '0;
      tail <= '0;
    end
    else begin
      head_done_seen <= head_done;
      head_moved <= report_taken;
      if (report_taken) begin
        report_valid <= 1'b0;
        head <= head + 1'b1;
      end
      else if (head_done_seen && !head_moved) begin
        report_valid <= 1'b1;
      end
      if (accept_write) begin
        tail <= tail + 1'b1;
      end
      report_sent <= report_taken;
      if (job_count_clear) begin
        job_count <= '0;
      end
      else if (report_sent) begin
        job_count <= job_count + 32'd1;
      end
    end
  end

  always_comb begin
    report.tag = entry_desc[head_job].tag;
    report.desc_error = entry_error[head_job];
    report.missing_data = missing[head_job];
    report.tlast_early = early[head_job];
    report.tlast_late = late[head_job];
    report.tuser_mismatch = mismatch[head_job];
    report.pivot_clamped = pivot[head_job];
    report.parity_error = parity[head_job];
    report.sinr0 = head_symbols ? sinr[head_job][entry_dmrs[head_job][0] ? 0 : 1] : 16'd0;
    report.sinr1 = head_symbols ? sinr[head_job][entry_dmrs[head_job][1] ? 1 : 0] : 16'd0;
  end

  assign core_busy = head != tail || accept_state != ACCEPT_IDLE || report_valid;

  // DMRS of a hop in the ring, marked at the symbol whose offset leaves no DMRS symbol of the hop after it
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (accept_write && tail[SLOT_W-1:0] == SLOT_W'(i)) begin
        dmrs_in[i] <= '0;
      end
      else if (ingest_symbol_done && ingest_hop_slot == SLOT_W'(i) &&
               (entry_mask[i][ingest_hop_index] >> ingest_symbol_offset) == 7'd1) begin
        dmrs_in[i][ingest_hop_index] <= 1'b1;
      end
    end
  end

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
        held[i] <= '0;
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
          held[i][0] <= !match_error;
        end
        if (reserve_done && reserve_slot == SLOT_W'(i)) begin
          ring_base[i][1] <= ring_next;
          held[i][1] <= 1'b1;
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
        if ((ring_parity_error[0] && est_reader == SLOT_W'(i)) ||
            (ring_parity_error[1] && comb_reader == SLOT_W'(i))) begin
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
        if (retire_valid && retire_job == SLOT_W'(i)) begin
          comb_retired[i][retire_hop] <= 1'b1;
        end
        if (sym_job_done && symbols_waiting && symbols_job == SLOT_W'(i)) begin
          symbols_done[i] <= 1'b1;
        end
      end
    end
  end

endmodule
