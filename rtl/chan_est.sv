module chan_est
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

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    REQUEST,
    RUN,
    FINISH
  } state_t;

  state_t state;
  logic   second_pass;

  // hop command
  logic       cmd_accept;
  logic [2:0] first_dmrs;
  logic [2:0] last_dmrs;

  assign cmd_ready = (state == IDLE);
  assign cmd_accept = cmd_valid && cmd_ready;

  always_comb begin
    first_dmrs = '0;
    last_dmrs = '0;
    for (int d = 6; d >= 0; d--)
      if (cmd.dmrs_mask[d]) first_dmrs = 3'(d);
    for (int d = 0; d < 7; d++)
      if (cmd.dmrs_mask[d]) last_dmrs = 3'(d);
  end

  logic [SLOT_W-1:0]      slot;
  logic                   hop;
  logic [13:0]            mask;
  logic [4:0]             prb_count;
  logic [1:0]             est_slot;
  logic                   two_symbols;
  logic [RING_ADDR_W-1:0] ring_base;
  logic [2:0]             symbol0;
  logic [2:0]             symbol1;
  logic [7:0]             row;
  logic [10:0]            offset0;
  logic [10:0]            offset1;
  logic [RING_ADDR_W-1:0] base0;
  logic [RING_ADDR_W-1:0] base1;
  logic [8:0]             pass_vectors;

  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      slot <= cmd.slot;
      hop <= cmd.hop;
      mask <= 14'(cmd.dmrs_mask) << cmd.sym_first;
      prb_count <= cmd.prb_count;
      est_slot <= cmd.est_slot;
      two_symbols <= (first_dmrs != last_dmrs);
      ring_base <= cmd.ring_base;
      symbol0 <= first_dmrs;
      symbol1 <= last_dmrs;
      row <= {cmd.prb_count, 3'b000} + {1'b0, cmd.prb_count, 2'b00};
    end
    if (state == SETUP) begin
      offset0 <= {8'd0, symbol0} * {3'd0, row};
      offset1 <= {8'd0, symbol1} * {3'd0, row};
      pass_vectors <= two_symbols ? {row, 1'b0} : {1'b0, row};
    end
    if (state == REQUEST) begin
      base0 <= ring_base + RING_ADDR_W'(offset0);
      base1 <= ring_base + RING_ADDR_W'(offset1);
    end
  end

  // DMRS sequence, one request per pass
  assign seq_req_valid = (state == REQUEST);
  assign seq_req_slot = slot;
  assign seq_req_hop = hop;
  assign seq_req_mask = mask;

  // ring reads, at most two vectors claimed between request and use, read_offset = 12 p + s
  logic                   pass_start;
  logic                   raise;
  logic                   freeing;
  logic [8:0]             reads_left;
  logic [1:0]             claimed;
  logic [7:0]             read_offset;
  logic                   read_second;
  logic [3:0]             read_subcarrier;
  logic [RING_ADDR_W-1:0] read_base;

  assign pass_start = (state == REQUEST) && seq_req_ready;
  assign read_base = read_second ? base1 : base0;
  assign raise = (state == RUN) && (reads_left != 9'd0) && (!ring_rd_req || ring_rd_grant)
                 && ((claimed != 2'd2) || freeing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rd_req <= 1'b0;
      claimed <= '0;
    end else begin
      if (raise) ring_rd_req <= 1'b1;
      else if (ring_rd_grant) ring_rd_req <= 1'b0;
      claimed <= claimed + 2'(raise) - 2'(freeing);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      reads_left <= pass_vectors;
      read_offset <= '0;
      read_second <= 1'b0;
      read_subcarrier <= '0;
    end else if (raise) begin
      ring_rd_addr <= read_base + RING_ADDR_W'(read_offset);
      reads_left <= reads_left - 9'd1;
      if (read_subcarrier != 4'd11) begin
        read_subcarrier <= read_subcarrier + 4'd1;
        read_offset <= read_offset + 8'd1;
      end else begin
        read_subcarrier <= '0;
        if (two_symbols && !read_second) begin
          read_second <= 1'b1;
          read_offset <= read_offset - 8'd11;
        end else begin
          read_second <= 1'b0;
          read_offset <= read_offset + 8'd1;
        end
      end
    end
  end

  // vectors waiting for de-rotation
  logic [1:0][VEC_W-1:0] vector;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       loaded;

  // The wide registers below sit behind clock gates instead of load multiplexers.
  logic [1:0] vector_clock;

  for (genvar k = 0; k < 2; k++) begin : vector_entries
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((ring_rd_valid && (write_pointer == 1'(k))) | ~rst_n),
      .scan_enable (scan_en),
      .gated_clk   (vector_clock[k])
    );

    // held in a register of its own, since an array written under two clocks reads back as a memory
    logic [VEC_W-1:0] stored;

    always_ff @(posedge vector_clock[k]) begin
      stored <= ring_rd_data;
    end

    assign vector[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      loaded <= '0;
    end else begin
      if (ring_rd_valid) write_pointer <= ~write_pointer;
      if (freeing) read_pointer <= ~read_pointer;
      loaded <= loaded + 2'(ring_rd_valid) - 2'(freeing);
    end
  end

  // beat selection, one beat of two branches a cycle
  logic       start;
  logic       selecting;
  logic [1:0] select_beat;
  logic [8:0] starts_left;
  logic [3:0] start_prb;
  logic       start_second;
  logic [3:0] start_subcarrier;
  logic       start_first_vector;
  logic       start_last_vector;
  logic       h_ready;
  logic [1:0] res_claimed;
  logic       res_room;

  assign start_first_vector = !start_second && (start_subcarrier == 4'd0);
  assign start_last_vector = (start_subcarrier == 4'd11) && (start_second || !two_symbols);
  assign res_room = !second_pass || (res_claimed != 2'd2);
  assign start = (state == RUN) && !selecting && (loaded != 2'd0) && seq_valid && (starts_left != 9'd0)
                 && res_room && (!second_pass || h_ready);
  assign seq_ready = start;
  assign freeing = selecting && (select_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selecting <= 1'b0;
      select_beat <= '0;
    end else if (start) begin
      selecting <= 1'b1;
      select_beat <= 2'd1;
    end else if (selecting) begin
      selecting <= (select_beat != 2'd3);
      select_beat <= select_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      starts_left <= pass_vectors;
      start_prb <= '0;
      start_second <= 1'b0;
      start_subcarrier <= '0;
    end else if (start) begin
      starts_left <= starts_left - 9'd1;
      if (start_subcarrier != 4'd11) begin
        start_subcarrier <= start_subcarrier + 4'd1;
      end else begin
        start_subcarrier <= '0;
        if (two_symbols && !start_second) begin
          start_second <= 1'b1;
        end else begin
          start_second <= 1'b0;
          start_prb <= start_prb + 4'd1;
        end
      end
    end
  end

  // beat tags
  typedef struct packed {
    logic       valid;
    logic [1:0] beat;
    logic       first_vector;
    logic       last_vector;
    logic       last_pass;
    logic [3:0] prb;
  } tag_t;

  logic             vector_first;
  logic             vector_last;
  logic             vector_last_pass;
  logic [3:0]       vector_prb;
  tag_t             tag_x;
  tag_t             tag_d1;
  tag_t             tag_d2;
  tag_t             tag_y;
  logic [63:0]      beat_next;
  logic [31:0]      reference;
  logic [31:0]      reference_next;
  logic [VEC_W-1:0] head;

  assign head = vector[read_pointer];

  always_ff @(posedge clk) begin
    if (start) begin
      vector_first <= start_first_vector;
      vector_last <= start_last_vector;
      vector_last_pass <= (starts_left == 9'd1);
      vector_prb <= start_prb;
      reference <= seq_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_x.valid <= 1'b0;
    end else begin
      tag_x.valid <= start || selecting;
    end
    if (start) begin
      tag_x.beat <= 2'd0;
      tag_x.first_vector <= start_first_vector;
      tag_x.last_vector <= start_last_vector;
      tag_x.last_pass <= (starts_left == 9'd1);
      tag_x.prb <= start_prb;
    end else begin
      tag_x.beat <= select_beat;
      tag_x.first_vector <= vector_first;
      tag_x.last_vector <= vector_last;
      tag_x.last_pass <= vector_last_pass;
      tag_x.prb <= vector_prb;
    end
  end

  // De-rotation by the conjugate DMRS sample. The beat and the sample go to the de-rotators unregistered, because
  // their operand registers are the beat stage of tag_x.
  logic [63:0] beat_y;

  assign beat_next = start ? head[63:0] : head[64 * select_beat +: 64];
  assign reference_next = start ? seq_data : reference;

  est_derotate u_derotate0 (
    .clk (clk),
    .x_i (beat_next[15:0]),
    .x_q (beat_next[31:16]),
    .r_i (reference_next[15:0]),
    .r_q (reference_next[31:16]),
    .y_i (beat_y[15:0]),
    .y_q (beat_y[31:16])
  );

  est_derotate u_derotate1 (
    .clk (clk),
    .x_i (beat_next[47:32]),
    .x_q (beat_next[63:48]),
    .r_i (reference_next[15:0]),
    .r_q (reference_next[31:16]),
    .y_i (beat_y[47:32]),
    .y_q (beat_y[63:48])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_d1.valid <= 1'b0;
      tag_d2.valid <= 1'b0;
      tag_y.valid <= 1'b0;
    end else begin
      tag_d1.valid <= tag_x.valid;
      tag_d2.valid <= tag_d1.valid;
      tag_y.valid <= tag_d2.valid;
    end
    tag_d1[8:0] <= tag_x[8:0];
    tag_d2[8:0] <= tag_d1[8:0];
    tag_y[8:0] <= tag_d2[8:0];
  end

  // pass 1, sum per PRB in four rotating beat accumulators
  logic signed [20:0] accumulator [4][4];
  logic signed [20:0] beat_sum [4];
  logic [3:0]         sum_clear;
  logic               sum_valid;
  logic [1:0]         sum_beat;
  logic [3:0]         sum_prb;

  // one copy of the first-vector flag per component, to keep its fan-out off the adders
  always_ff @(posedge clk) begin
    sum_clear <= {4{tag_d2.first_vector}};
  end

  always_comb begin
    for (int c = 0; c < 4; c++)
      beat_sum[c] = (sum_clear[c] ? 21'sd0 : accumulator[0][c]) + 21'(signed'(beat_y[16 * c +: 16]));
  end

  logic accumulator_clock;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((tag_y.valid && !second_pass) | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator[0] <= accumulator[1];
    accumulator[1] <= accumulator[2];
    accumulator[2] <= accumulator[3];
    accumulator[3] <= beat_sum;
  end

  // the PRB's sums are in accumulator[3] for one cycle after each beat of its last vector
  always_ff @(posedge clk) begin
    if (!rst_n) sum_valid <= 1'b0;
    else sum_valid <= tag_y.valid && !second_pass && tag_y.last_vector;
    sum_beat <= tag_y.beat;
    sum_prb <= tag_y.prb;
  end

  // h = S 5461 / 2^16 (one DMRS symbol) or / 2^17 (two), with 5461 = 21 * 260 + 1. 5461 is positive, so the
  // sign of S chooses the rounding before the product is known, and it joins S in the first stage.
  logic               scale_valid;
  logic [1:0]         scale_beat;
  logic [3:0]         scale_prb;
  logic signed [25:0] scaled21 [4];
  logic signed [21:0] rounded_sum [4];
  logic               product_valid;
  logic [1:0]         product_beat;
  logic [3:0]         product_prb;
  logic signed [18:0] product [4];
  logic               estimate_valid;
  logic [1:0]         estimate_beat;
  logic [3:0]         estimate_prb;
  logic [63:0]        estimate;

  function automatic logic signed [21:0] with_rounding(input logic signed [20:0] sum_value, input logic two);
    logic signed [21:0] rounding;
    if (two) rounding = sum_value[20] ? 22'sh0_ffff : 22'sh1_0000;
    else rounding = sum_value[20] ? 22'sh0_7fff : 22'sh0_8000;
    return 22'(sum_value) + rounding;
  endfunction

  function automatic logic signed [18:0] smoothed(input logic signed [25:0] scaled, input logic signed [21:0] rounded);
    logic signed [34:0] value;
    value = (35'(scaled) <<< 8) + (35'(scaled) <<< 2) + 35'(rounded);
    return value[34:16];
  endfunction

  function automatic logic signed [15:0] saturated(input logic signed [18:0] value, input logic two);
    logic signed [18:0] shifted;
    shifted = two ? value >>> 1 : value;
    if (shifted > 19'sh0_7fff) return 16'sh7fff;
    if (shifted < -19'sh0_8000) return 16'sh8000;
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      product_valid <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      scale_valid <= sum_valid;
      product_valid <= scale_valid;
      estimate_valid <= product_valid;
    end
    scale_beat <= sum_beat;
    scale_prb <= sum_prb;
    product_beat <= scale_beat;
    product_prb <= scale_prb;
    estimate_beat <= product_beat;
    estimate_prb <= product_prb;
    for (int c = 0; c < 4; c++) begin
      scaled21[c] <= (26'(accumulator[3][c]) <<< 4) + (26'(accumulator[3][c]) <<< 2) + 26'(accumulator[3][c]);
      rounded_sum[c] <= with_rounding(accumulator[3][c], two_symbols);
      product[c] <= smoothed(scaled21[c], rounded_sum[c]);
      estimate[16 * c +: 16] <= saturated(product[c], two_symbols);
    end
  end

  // estimates memory, own accesses ahead of the matrix engine
  logic             memory_ce;
  logic             memory_we;
  logic [5:0]       memory_addr;
  logic [VEC_W-1:0] memory_rdata;
  logic [VEC_W-1:0] h_word;
  logic             own_write;
  logic             own_read;
  logic [5:0]       own_addr;
  logic [1:0]       grant_delay;
  logic [1:0]       load_delay;
  logic [3:0]       load_prb;

  assign own_write = estimate_valid && (estimate_beat == 2'd3);
  assign h_rd_grant = h_rd_req && !own_write && !own_read;
  assign memory_ce = own_write || own_read || h_rd_grant;
  assign memory_we = own_write;
  assign own_addr = {est_slot, own_write ? estimate_prb : start_prb};
  assign memory_addr = (own_write || own_read) ? own_addr : h_rd_addr;

  sram_64x256 u_estimates (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_ce),
    .we      (memory_we),
    .addr    (memory_addr),
    .wdata   ({estimate, h_word[255:64]}),
    .rdata   (memory_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_delay <= '0;
      load_delay <= '0;
    end else begin
      grant_delay <= {grant_delay[0], h_rd_grant};
      load_delay <= {load_delay[0], own_read};
    end
    if (own_read) load_prb <= start_prb;
  end

  assign h_rd_valid = grant_delay[1];
  assign h_rd_data = memory_rdata;

  // Pass 2 reads the PRB's estimate once every beat of the previous PRB will have been subtracted by the time the
  // word arrives, two cycles after the read, so beats may still be in the last three pipeline stages.
  logic       h_loaded;
  logic [3:0] h_prb;
  logic       pipe_clear;

  assign pipe_clear = !selecting && !tag_x.valid;
  assign h_ready = h_loaded && (h_prb == start_prb);
  assign own_read = (state == RUN) && second_pass && (starts_left != 9'd0) && !h_ready && (load_delay == 2'd0)
                    && pipe_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_loaded <= 1'b0;
    end else if (pass_start) begin
      h_loaded <= 1'b0;
    end else if (load_delay[1]) begin
      h_loaded <= 1'b1;
    end
    if (load_delay[1]) h_prb <= load_prb;
  end

  logic h_clock;

  clock_gate u_h_gate (
    .clk         (clk),
    .enable      (load_delay[1] | estimate_valid | (tag_y.valid && second_pass) | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (h_clock)
  );

  always_ff @(posedge h_clock) begin
    if (load_delay[1]) h_word <= memory_rdata;
    else if (estimate_valid) h_word <= {estimate, h_word[255:64]};
    else h_word <= {h_word[63:0], h_word[255:64]};
  end

  // pass 2, residual e = (y - h) / 16
  logic               difference_valid;
  logic               difference_last;
  logic [1:0]         difference_beat;
  logic signed [16:0] difference [4];
  logic               residual_valid;
  logic               residual_last;
  logic [1:0]         residual_beat;
  logic [47:0]        residual;

  function automatic logic [11:0] narrow_residual(input logic signed [16:0] value);
    logic signed [16:0] rounded;
    logic signed [16:0] shifted;
    rounded = value + (value[16] ? 17'sd7 : 17'sd8);
    shifted = rounded >>> 4;
    if (shifted > 17'sd2047) return 12'h7ff;
    if (shifted < -17'sd2048) return 12'h800;
    return shifted[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      difference_valid <= tag_y.valid && second_pass;
      residual_valid <= difference_valid;
    end
    difference_last <= tag_y.last_pass;
    difference_beat <= tag_y.beat;
    residual_last <= difference_last;
    residual_beat <= difference_beat;
    for (int c = 0; c < 4; c++) begin
      difference[c] <= 17'(signed'(beat_y[16 * c +: 16])) - 17'(signed'(h_word[16 * c +: 16]));
      residual[12 * c +: 12] <= narrow_residual(difference[c]);
    end
  end

  // residual vectors, assembled from four beats, with one waiting behind the output
  logic [RES_W-1:0] assembly;
  logic [RES_W-1:0] complete;
  logic             assembly_full;
  logic             assembly_last;
  logic             vector_done;
  logic             res_take;

  assign complete = {residual, assembly[RES_W-1:48]};
  assign vector_done = residual_valid && (residual_beat == 2'd3);
  assign res_take = res_valid && res_ready;

  logic assembly_clock;
  logic output_clock;
  logic output_direct;
  logic output_load;

  assign output_direct = vector_done && (!res_valid || res_take);
  assign output_load = output_direct || (assembly_full && res_take);

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (residual_valid | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    assembly <= complete;
  end

  always_ff @(posedge clk) begin
    if (vector_done) assembly_last <= residual_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      assembly_full <= 1'b0;
      res_claimed <= '0;
    end else begin
      res_claimed <= res_claimed + 2'(start && second_pass) - 2'(res_take);
      if (output_direct) begin
        res_valid <= 1'b1;
      end else if (assembly_full && res_take) begin
        res_valid <= 1'b1;
        assembly_full <= 1'b0;
      end else if (vector_done) begin
        assembly_full <= 1'b1;
      end else if (res_take) begin
        res_valid <= 1'b0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    res_data <= output_direct ? complete : assembly;
    res_last <= output_direct ? residual_last : assembly_last;
  end

  // pass completion
  logic pass_done;

  assign pass_done = second_pass ? (res_take && res_last) : (own_write && (starts_left == 9'd0)
                     && (estimate_prb == 4'(prb_count - 5'd1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      second_pass <= 1'b0;
    end else begin
      case (state)
        IDLE: if (cmd_accept) state <= SETUP;
        SETUP: begin
          second_pass <= 1'b0;
          state <= REQUEST;
        end
        REQUEST: if (seq_req_ready) state <= RUN;
        RUN: begin
          if (pass_done) begin
            second_pass <= 1'b1;
            state <= second_pass ? FINISH : REQUEST;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign done = (state == FINISH);

endmodule
