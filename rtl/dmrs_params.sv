module dmrs_params
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              job_valid,
  output logic              job_ready,
  input  logic [SLOT_W-1:0] job_slot,
  input  desc_t             job_desc,

  output logic              write_valid,
  output logic [SLOT_W-1:0] write_slot,
  output logic [4:0]        prb_count,
  output logic [7:0]        index0,
  output logic [7:0]        index1,
  output logic [55:0]       cyclic_shift
);

  // largest prime below 12 P, per PRB count
  function automatic logic [31:0][7:0] zc_lengths();
    logic [31:0][7:0] lengths;
    for (int count = 0; count < 32; count++) begin
      lengths[count] = '0;
      for (int candidate = 2; candidate < 12 * count && count <= 16; candidate++) begin
        bit prime;
        prime = 1'b1;
        for (int divisor = 2; divisor * divisor <= candidate; divisor++)
          if (candidate % divisor == 0) prime = 1'b0;
        if (prime) lengths[count] = 8'(candidate);
      end
    end
    return lengths;
  endfunction

  localparam logic [31:0][7:0] ZC_LENGTH = zc_lengths();

  typedef enum logic [3:0] {
    IDLE,
    SHIFT_SETUP,
    SHIFT_START,
    SHIFT_WAIT,
    SHIFT_READ,
    SHIFT_FLUSH,
    HOP_START,
    HOP_WAIT,
    HOP_READ,
    GROUP,
    GROUP_SUM,
    ROOT_PRODUCT,
    ROOT_SCALE,
    ROOT_QUOTIENT,
    ROOT_INDEX,
    WRITE
  } state_t;

  state_t state;

  // job fields
  logic [SLOT_W-1:0] slot;
  logic [4:0]        count;
  logic [3:0]        first_symbol;
  logic [9:0]        hopping_id;
  logic [7:0]        slot_number;
  logic [1:0]        hop_mode;
  logic              hopping;
  logic [3:0]        m0;
  logic              long_sequence;
  logic              sequence_hopping;

  logic job_accept;

  assign job_ready = (state == IDLE);
  assign job_accept = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (job_accept) begin
      slot <= job_slot;
      count <= {1'b0, job_desc.prb_count_m1} + 5'd1;
      first_symbol <= job_desc.start_symbol;
      hopping_id <= job_desc.hopping_id;
      slot_number <= job_desc.slot;
      hop_mode <= job_desc.hop_mode;
      hopping <= job_desc.hopping;
      if (!job_desc.format4) m0 <= 4'd0;
      else if (job_desc.occ_len4) m0 <= {job_desc.occ_idx[0], job_desc.occ_idx[1]} * 4'd3;
      else m0 <= job_desc.occ_idx[0] ? 4'd6 : 4'd0;
    end
  end

  // 12 P >= 36 takes a Zadoff-Chu sequence, and sequence hopping acts only from 12 P >= 72
  assign long_sequence = (count >= 5'd3);
  assign sequence_hopping = (hop_mode == HOP_SEQUENCE) && (count >= 5'd6);

  // hopping_id / 30 by restoring division
  logic [9:0] remainder;
  logic [5:0] quotient;
  logic [2:0] division_step;

  always_ff @(posedge clk) begin
    if (job_accept) begin
      remainder <= job_desc.hopping_id;
      quotient <= '0;
      division_step <= 3'd5;
    end else if (division_step != 3'd7) begin
      if (remainder >= 10'(30 << division_step)) begin
        remainder <= remainder - 10'(30 << division_step);
        quotient[division_step] <= 1'b1;
      end
      division_step <= division_step - 3'd1;
    end
  end

  // Gold sequence, the cyclic shifts taken from the resource's first symbol on
  logic [14:0] shift_position;
  logic        hop_jump;

  always_ff @(posedge clk) begin
    if (state == SHIFT_SETUP) begin
      shift_position <= 15'({slot_number, 7'd0}) - 15'({slot_number, 4'd0}) + 15'({first_symbol, 3'd0});
      hop_jump <= (hop_mode == HOP_GROUP) || sequence_hopping;
    end
  end

  logic        gold_start;
  logic [30:0] gold_init;
  logic [14:0] gold_offset;
  logic        gold_advance;
  logic        gold_ready;
  logic [7:0]  gold_bits;
  logic        hop_start;

  always_comb begin
    gold_init = 31'(hopping_id);
    gold_offset = shift_position;
    if (hop_start) begin
      if (hop_mode == HOP_GROUP) begin
        gold_init = 31'(quotient);
        gold_offset = 15'({slot_number, 4'd0});
      end else begin
        gold_init = 31'({quotient, remainder[4:0]});
        gold_offset = 15'({slot_number, 1'b0});
      end
    end
  end

  dmrs_gold u_gold (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (gold_start),
    .c_init  (gold_init),
    .offset  (gold_offset),
    .advance (gold_advance),
    .ready   (gold_ready),
    .bits    (gold_bits)
  );

  // cyclic shift (m0 + n_cs) mod 12, folded through 16 = 4 mod 12
  logic [3:0] symbol;
  logic       fold_valid;
  logic [4:0] fold;
  logic       shift_valid;
  logic [6:0] fold_partial;
  logic [4:0] reduced;
  logic [4:0] shifted;

  assign fold_partial = {1'b0, gold_bits[7:4], 2'b00} + {3'b000, gold_bits[3:0]};

  always_ff @(posedge clk) begin
    fold_valid <= (state == SHIFT_READ);
    fold <= {fold_partial[6:4], 2'b00} + {1'b0, fold_partial[3:0]};
  end

  always_comb begin
    if (fold >= 5'd24) reduced = fold - 5'd24;
    else if (fold >= 5'd12) reduced = fold - 5'd12;
    else reduced = fold;
    shifted = reduced + {1'b0, m0};
    if (shifted >= 5'd12) shifted = shifted - 5'd12;
  end

  always_ff @(posedge clk) begin
    shift_valid <= fold_valid;
    if (fold_valid) cyclic_shift <= {shifted[3:0], cyclic_shift[55:4]};
  end

  // hopping bits, c(N .. N + 15)
  logic [7:0] hop_bits0;
  logic [7:0] hop_bits1;
  logic       hop_read_second;

  always_ff @(posedge clk) begin
    if (state == HOP_WAIT) hop_read_second <= 1'b0;
    else if (state == HOP_READ) hop_read_second <= 1'b1;
    if (state == HOP_READ && !hop_read_second) hop_bits0 <= gold_bits;
    if (state == HOP_READ && hop_read_second) hop_bits1 <= gold_bits;
  end

  // The engine's start and advance drive most of its registers, so they are registered here a cycle ahead,
  // high exactly in SHIFT_START, in HOP_START with a hopping jump, and in SHIFT_READ and HOP_READ.
  logic entering_hop_start;

  assign entering_hop_start = (state == SHIFT_FLUSH) && !fold_valid && !shift_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gold_start <= 1'b0;
      gold_advance <= 1'b0;
      hop_start <= 1'b0;
    end else begin
      gold_start <= (state == SHIFT_SETUP) || (entering_hop_start && hop_jump);
      gold_advance <= (((state == SHIFT_WAIT) || (state == HOP_WAIT)) && gold_ready)
                      || ((state == SHIFT_READ) && (symbol != 4'd13)) || ((state == HOP_READ) && !hop_read_second);
      hop_start <= entering_hop_start;
    end
  end

  // group and root of hop 0, then of hop 1 through the same steps; hop 1 uses n_hop = 1 only with intra-slot
  // hopping
  logic       root_hop;
  logic [7:0] group_bits;
  logic [5:0] group_fold;
  logic [4:0] group_hop;
  logic [5:0] group_sum;
  logic [4:0] group;
  logic [4:0] group_plus_one;
  logic       base_hop;

  assign group_bits = (hop_mode != HOP_GROUP) ? 8'd0 : (root_hop && hopping) ? hop_bits1 : hop_bits0;
  assign group_fold = {2'b00, group_bits[7:5], 1'b0} + {1'b0, group_bits[4:0]};
  assign group_sum = {1'b0, group_hop} + {1'b0, remainder[4:0]};

  always_ff @(posedge clk) begin
    if (state == GROUP) begin
      group_hop <= (group_fold >= 6'd30) ? 5'(group_fold - 6'd30) : group_fold[4:0];
      base_hop <= sequence_hopping && ((root_hop && hopping) ? hop_bits0[1] : hop_bits0[0]);
    end
    if (state == GROUP_SUM) begin
      group <= (group_sum >= 6'd30) ? 5'(group_sum - 6'd30) : group_sum[4:0];
      group_plus_one <= (group_sum >= 6'd30) ? 5'(group_sum - 6'd29) : 5'(group_sum + 6'd1);
    end
  end

  // Zadoff-Chu root q = floor(t/2 + 1/2) + v (-1)^t with t = floor(2 N (u + 1) / 31); x/31 = (x * 33826) >> 20
  // is exact for x < 2^14, and 2 N (u + 1) stays below 11,461
  logic [7:0]  length;
  logic [12:0] root_product;
  logic [28:0] scaled_high;
  logic [18:0] scaled_low;
  logic [28:0] scaled;
  logic [8:0]  root_quotient;
  logic [7:0]  root_index;

  assign scaled = scaled_high + {10'd0, scaled_low};

  function automatic logic [7:0] root(input logic [8:0] quotient_value, input logic base);
    logic [8:0] rounded;
    rounded = (quotient_value + 9'd1) >> 1;
    if (!base) return rounded[7:0];
    if (quotient_value[0]) return rounded[7:0] - 8'd1;
    return rounded[7:0] + 8'd1;
  endfunction

  assign root_index = long_sequence ? root(root_quotient, base_hop) : {3'd0, group};

  always_ff @(posedge clk) begin
    if (state == SHIFT_SETUP) length <= ZC_LENGTH[count];
    if (state == ROOT_PRODUCT) root_product <= {5'd0, length} * {8'd0, group_plus_one};
    scaled_high <= 29'({root_product, 16'd0}) + 29'({root_product, 11'd0});
    scaled_low <= 19'({root_product, 6'd0}) + 19'({root_product, 2'd0});
    if (state == ROOT_QUOTIENT) root_quotient <= scaled[28:20];
    if (state == ROOT_INDEX && !root_hop) index0 <= root_index;
    if (state == ROOT_INDEX && root_hop) index1 <= root_index;
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      symbol <= '0;
      root_hop <= 1'b0;
    end else begin
      case (state)
        IDLE: if (job_accept) state <= SHIFT_SETUP;
        SHIFT_SETUP: state <= SHIFT_START;
        SHIFT_START: state <= SHIFT_WAIT;
        SHIFT_WAIT: begin
          symbol <= '0;
          if (gold_ready) state <= SHIFT_READ;
        end
        SHIFT_READ: begin
          symbol <= symbol + 4'd1;
          if (symbol == 4'd13) state <= SHIFT_FLUSH;
        end
        SHIFT_FLUSH: if (!fold_valid && !shift_valid) state <= HOP_START;
        HOP_START: begin
          root_hop <= 1'b0;
          if (hop_jump) state <= HOP_WAIT;
          else state <= GROUP;
        end
        HOP_WAIT: if (gold_ready) state <= HOP_READ;
        HOP_READ: if (hop_read_second) state <= GROUP;
        GROUP: state <= GROUP_SUM;
        GROUP_SUM: state <= ROOT_PRODUCT;
        ROOT_PRODUCT: state <= ROOT_SCALE;
        ROOT_SCALE: state <= ROOT_QUOTIENT;
        ROOT_QUOTIENT: state <= ROOT_INDEX;
        ROOT_INDEX: begin
          root_hop <= 1'b1;
          state <= root_hop ? WRITE : GROUP;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign write_valid = (state == WRITE);
  assign write_slot = slot;
  assign prb_count = count;

endmodule
