module dmrs_stream
  import pucch_pkg::*;
  import sine_table_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              seq_req_valid,
  output logic              seq_req_ready,
  input  logic [SLOT_W-1:0] seq_req_slot,
  input  logic              seq_req_hop,
  input  logic [13:0]       seq_req_mask,

  output logic [SLOT_W-1:0] record_slot,
  input  logic              record_ready,
  input  logic [3:0]        record_prb_count,
  input  logic [7:0]        record_index0,
  input  logic [7:0]        record_index1,
  input  logic [55:0]       record_cyclic_shift,

  output logic [6:0]        phase_rd_sel,
  input  logic [23:0]       phase_rd_data,

  output logic              seq_valid,
  input  logic              seq_ready,
  output logic [31:0]       seq_data
);

  localparam int QUEUE_DEPTH = 4;

  // Zadoff-Chu length N and reciprocal floor((2^32 + N) / 2N), per PRB count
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

  function automatic logic [31:0][26:0] zc_reciprocals(input logic [31:0][7:0] lengths);
    logic [31:0][26:0] reciprocals;
    for (int count = 0; count < 32; count++) begin
      longint length;
      length = longint'(lengths[count]);
      reciprocals[count] = (lengths[count] != 8'd0) ? 27'(((64'sd1 <<< 32) + length) / (2 * length)) : 27'd0;
    end
    return reciprocals;
  endfunction

  // odd multiples 3, 5 and 7 of each reciprocal, for products by three bits of k at a time
  function automatic logic [31:0][29:0] zc_multiples(input logic [31:0][26:0] reciprocals, input int factor);
    logic [31:0][29:0] multiples;
    for (int count = 0; count < 32; count++)
      multiples[count] = 30'(factor * longint'(reciprocals[count]));
    return multiples;
  endfunction

  localparam logic [31:0][7:0]  ZC_LENGTH = zc_lengths();
  localparam logic [31:0][26:0] ZC_RECIPROCAL = zc_reciprocals(ZC_LENGTH);
  localparam logic [31:0][29:0] ZC_RECIPROCAL3 = zc_multiples(ZC_RECIPROCAL, 3);
  localparam logic [31:0][29:0] ZC_RECIPROCAL5 = zc_multiples(ZC_RECIPROCAL, 5);
  localparam logic [31:0][29:0] ZC_RECIPROCAL7 = zc_multiples(ZC_RECIPROCAL, 7);

  // cyclic shift phase CS[j] = floor((j 65536 + 6) / 12)
  function automatic logic [15:0] shift_phase(input logic [3:0] index);
    return 16'((int'(index) * 65536 + 6) / 12);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SYMBOLS,
    TABLE0,
    TABLE1,
    START,
    RUN
  } state_t;

  state_t state;

  // request
  logic        request_accept;
  logic        hop;
  logic [13:0] mask;

  assign seq_req_ready = (state == IDLE);
  assign request_accept = seq_req_valid && seq_req_ready;

  always_ff @(posedge clk) begin
    if (request_accept) begin
      record_slot <= seq_req_slot;
      hop <= seq_req_hop;
      mask <= seq_req_mask;
    end
  end

  // first and last DMRS symbol of the mask
  logic [3:0] first_dmrs;
  logic [3:0] last_dmrs;

  always_comb begin
    first_dmrs = '0;
    last_dmrs = '0;
    for (int d = 13; d >= 0; d--)
      if (mask[d]) first_dmrs = 4'(d);
    for (int d = 0; d < 14; d++)
      if (mask[d]) last_dmrs = 4'(d);
  end

  // request parameters
  logic [4:0]  prb_count;
  logic [7:0]  index;
  logic        long_sequence;
  logic [3:0]  symbol0;
  logic [3:0]  symbol1;
  logic        two_symbols;
  logic [3:0]  shift0;
  logic [3:0]  shift1;
  logic [8:0]  modulus;
  logic [26:0] reciprocal;
  logic [29:0] reciprocal3;
  logic [29:0] reciprocal5;
  logic [29:0] reciprocal7;
  logic [8:0]  root_step;
  logic [10:0] step_wrap;
  logic [23:0] table_word0;
  logic [23:0] table_word1;
  logic [63:0] shift_table;

  assign shift_table = {8'd0, record_cyclic_shift};

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      prb_count <= {record_prb_count == 4'd0, record_prb_count};
      index <= hop ? record_index1 : record_index0;
      symbol0 <= first_dmrs;
      symbol1 <= last_dmrs;
      two_symbols <= (first_dmrs != last_dmrs);
    end
    if (state == SYMBOLS) begin
      shift0 <= shift_table[4 * symbol0 +: 4];
      shift1 <= shift_table[4 * symbol1 +: 4];
      long_sequence <= (prb_count >= 5'd3);
      modulus <= {ZC_LENGTH[prb_count], 1'b0};
      reciprocal <= ZC_RECIPROCAL[prb_count];
      reciprocal3 <= ZC_RECIPROCAL3[prb_count];
      reciprocal5 <= ZC_RECIPROCAL5[prb_count];
      reciprocal7 <= ZC_RECIPROCAL7[prb_count];
      root_step <= {index, 1'b0};
      phase_rd_sel <= (prb_count == 5'd1) ? index[6:0] : 7'd30 + {index[5:0], 1'b0};
    end
    if (state == TABLE0) begin
      step_wrap <= 11'(root_step) - 11'(modulus);
      table_word0 <= phase_rd_data;
      phase_rd_sel <= phase_rd_sel + 7'd1;
    end
    if (state == TABLE1) table_word1 <= phase_rd_data;
  end

  // issue
  logic        issue;
  logic [2:0]  outstanding;
  logic [4:0]  prb;
  logic        second_symbol;
  logic [3:0]  subcarrier;
  logic [3:0]  shift_index;
  logic [8:0]  root_phase;
  logic [8:0]  root_increment;
  logic [8:0]  prb_root_phase;
  logic [8:0]  prb_root_increment;
  logic [9:0]  root_phase_sum;
  logic [9:0]  root_increment_sum;
  logic [10:0] root_phase_wrap;
  logic [10:0] root_increment_wrap;
  logic [8:0]  root_phase_next;
  logic [8:0]  root_increment_next;
  logic [4:0]  shift_index_sum;
  logic        symbol_end;
  logic        request_end;

  assign issue = (state == RUN) && (outstanding < 3'(QUEUE_DEPTH));
  assign symbol_end = (subcarrier == 4'd11);
  assign request_end = symbol_end && (second_symbol || !two_symbols) && (prb == prb_count - 5'd1);

  // k(m + 1) = k(m) + d(m) and d(m + 1) = d(m) + 2q, both mod 2N, which also wraps m at N. Each sum is formed
  // beside its reduction by 2N, and the sign of the reduction picks one.
  assign root_phase_sum = {1'b0, root_phase} + {1'b0, root_increment};
  assign root_phase_wrap = 11'(root_phase) + 11'(root_increment) - 11'(modulus);
  assign root_increment_sum = {1'b0, root_increment} + {1'b0, root_step};
  assign root_increment_wrap = 11'(root_increment) + step_wrap;
  assign root_phase_next = root_phase_wrap[10] ? root_phase_sum[8:0] : root_phase_wrap[8:0];
  assign root_increment_next = root_increment_wrap[10] ? root_increment_sum[8:0] : root_increment_wrap[8:0];
  assign shift_index_sum = {1'b0, shift_index} + {1'b0, second_symbol ? shift1 : shift0};

  always_ff @(posedge clk) begin
    if (state == START) begin
      prb <= '0;
      second_symbol <= 1'b0;
      subcarrier <= '0;
      shift_index <= '0;
      root_phase <= '0;
      root_increment <= root_step;
      prb_root_phase <= '0;
      prb_root_increment <= root_step;
    end else if (issue) begin
      if (!symbol_end) begin
        subcarrier <= subcarrier + 4'd1;
        shift_index <= (shift_index_sum >= 5'd12) ? 4'(shift_index_sum - 5'd12) : shift_index_sum[3:0];
        root_phase <= root_phase_next;
        root_increment <= root_increment_next;
      end else begin
        subcarrier <= '0;
        shift_index <= '0;
        if (two_symbols && !second_symbol) begin
          second_symbol <= 1'b1;
          root_phase <= prb_root_phase;
          root_increment <= prb_root_increment;
        end else begin
          second_symbol <= 1'b0;
          prb <= prb + 5'd1;
          root_phase <= root_phase_next;
          root_increment <= root_increment_next;
          prb_root_phase <= root_phase_next;
          prb_root_increment <= root_increment_next;
        end
      end
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (request_accept) state <= WAIT;
        WAIT: if (record_ready) state <= SYMBOLS;
        SYMBOLS: state <= TABLE0;
        TABLE0: state <= TABLE1;
        TABLE1: state <= START;
        START: state <= RUN;
        RUN: if (issue && request_end) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // issued sample
  logic       sample_valid;
  logic       sample_long;
  logic [8:0] sample_root_phase;
  logic [3:0] sample_shift_index;
  logic [1:0] sample_code;
  logic [31:0] table_word;

  assign table_word = {8'd0, prb[0] ? table_word1 : table_word0};

  always_ff @(posedge clk) begin
    if (!rst_n) sample_valid <= 1'b0;
    else sample_valid <= issue;
    sample_long <= long_sequence;
    sample_root_phase <= root_phase;
    sample_shift_index <= shift_index;
    sample_code <= table_word[2 * subcarrier +: 2];
  end

  // k R_N as three multiples of R_N picked by three bits of k each
  logic        product_valid;
  logic        product_long;
  logic [29:0] product_term [3];
  logic [15:0] product_shift_part;
  logic [1:0]  product_code;

  function automatic logic [29:0] multiple(input logic [2:0] digit, input logic [26:0] reciprocal_value,
                                           input logic [29:0] reciprocal3_value, input logic [29:0] reciprocal5_value,
                                           input logic [29:0] reciprocal7_value);
    case (digit)
      3'd0: return '0;
      3'd1: return 30'(reciprocal_value);
      3'd2: return {2'b00, reciprocal_value, 1'b0};
      3'd3: return reciprocal3_value;
      3'd4: return {1'b0, reciprocal_value, 2'b00};
      3'd5: return reciprocal5_value;
      3'd6: return {reciprocal3_value[28:0], 1'b0};
      default: return reciprocal7_value;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) product_valid <= 1'b0;
    else product_valid <= sample_valid;
    product_long <= sample_long;
    for (int j = 0; j < 3; j++)
      product_term[j] <= multiple(sample_root_phase[3 * j +: 3], reciprocal, reciprocal3, reciprocal5, reciprocal7);
    product_shift_part <= shift_phase(sample_shift_index);
    product_code <= sample_code;
  end

  // rounded (k R_N + 2^15) >> 16, modulo 2^32
  logic        rounded_valid;
  logic        rounded_long;
  logic [31:0] rounded_sum;
  logic [15:0] rounded_phase;
  logic [15:0] rounded_shift_part;
  logic [15:0] rounded_short_phase;

  assign rounded_sum = 32'(product_term[0]) + 32'({product_term[1], 3'd0}) + 32'({product_term[2], 6'd0})
                       + 32'h0000_8000;

  always_ff @(posedge clk) begin
    if (!rst_n) rounded_valid <= 1'b0;
    else rounded_valid <= product_valid;
    rounded_long <= product_long;
    rounded_phase <= rounded_sum[31:16];
    rounded_shift_part <= product_shift_part;
    rounded_short_phase <= {~product_code[1], product_code[0], 14'h2000} + product_shift_part;
  end

  // phase of r(n), queued ahead of the cosine and sine
  logic        phase_valid;
  logic [15:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) phase_valid <= 1'b0;
    else phase_valid <= rounded_valid;
    phase <= rounded_long ? rounded_shift_part - rounded_phase : rounded_short_phase;
  end

  // Phases wait in the queue, sized for every sample in flight. Samples are needed at most once per 4 cycles,
  // so one table lookup gives the cosine and then the sine of the head phase, with the arithmetic of sincos.
  logic [15:0] queue [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  next_read_pointer;
  logic [15:0] next_head;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [1:0]  head_age;
  logic        lookup_sine;
  logic        next_lookup_sine;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  assign queue_push = phase_valid;
  assign queue_pop = seq_valid && seq_ready;
  assign seq_valid = (queue_count != 3'd0) && (head_age == 2'd3);
  assign seq_data = {sin_value, cos_value};

  assign next_read_pointer = read_pointer + 2'(queue_pop);

  assign next_head = (queue_push && (write_pointer == next_read_pointer)) ? phase : queue[next_read_pointer];
  assign next_lookup_sine = !(queue_pop || (queue_push && (queue_count == 3'd0))) && (head_age == 2'd0);

  always_ff @(posedge clk) begin
    if (queue_push) queue[write_pointer] <= phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      outstanding <= '0;
      head_age <= '0;
      lookup_sine <= 1'b0;
    end else begin
      if (queue_push) write_pointer <= write_pointer + 2'd1;
      read_pointer <= next_read_pointer;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      outstanding <= outstanding + 3'(issue) - 3'(queue_pop);
      if (queue_pop || (queue_push && (queue_count == 3'd0))) head_age <= '0;
      else if (head_age != 2'd3) head_age <= head_age + 2'd1;
      lookup_sine <= next_lookup_sine;
    end
  end

  // Table lookup, cosine at age 0 and sine at age 1 (lookup_sine). The table's index and the negation are
  // registered a cycle early from the phase that will be at the head, so the lookup starts at a register.
  logic        negate;
  logic [7:0]  lookup_index;
  logic [6:0]  lookup_fraction;
  logic [7:0]  lookup_offset;
  logic        looked_sine;
  logic signed [15:0] looked_value;
  logic signed [8:0]  looked_step;
  logic [6:0]  looked_fraction;
  logic [7:0]  looked_offset;

  logic       next_mirrored;
  logic       next_negate;
  logic [6:0] next_fraction;

  assign next_mirrored = next_lookup_sine ? next_head[14] : ~next_head[14];
  assign next_negate = next_lookup_sine ? next_head[15] : next_head[15] ^ next_head[14];
  assign next_fraction = next_mirrored ? 7'd64 - {1'b0, next_head[5:0]} : {1'b0, next_head[5:0]};

  always_ff @(posedge clk) begin
    negate <= next_negate;
    lookup_index <= next_head[13:6] ^ {8{next_mirrored}};
    lookup_fraction <= next_fraction;
    lookup_offset <= next_negate ? 8'd95 + {1'b0, next_fraction} : 8'd32;
  end

  always_ff @(posedge clk) begin
    looked_sine <= lookup_sine;
    looked_value <= {1'b0, sine_value({1'b0, lookup_index})} ^ {16{negate}};
    looked_step <= {1'b0, sine_step(lookup_index)} ^ {9{negate}};
    looked_fraction <= lookup_fraction;
    looked_offset <= lookup_offset;
  end

  // interpolation
  logic signed [21:0] interpolated;

  assign interpolated = (22'(looked_value) <<< 6) + 22'(looked_step) * 22'(signed'({1'b0, looked_fraction}))
                        + 22'(signed'({1'b0, looked_offset}));

  always_ff @(posedge clk) begin
    if (looked_sine) sin_value <= interpolated[21:6];
    else cos_value <= interpolated[21:6];
  end

endmodule
