module combiner
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  hop_cmd_t               cmd,
  output logic                   done,

  output logic                   ring_rd_req,
  output logic [RING_ADDR_W-1:0] ring_rd_addr,
  input  logic                   ring_rd_grant,
  input  logic                   ring_rd_valid,
  input  logic [VEC_W-1:0]       ring_rd_data,

  output logic                   w_rd_req,
  output logic [5:0]             w_rd_addr,
  input  logic                   w_rd_grant,
  input  logic                   w_rd_valid,
  input  logic [VEC_W-1:0]       w_rd_data,
  input  logic [5:0]             w_rd_exponent,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [31:0]            out_data,
  output logic                   out_first,
  output logic                   out_last,
  output block_info_t            out_info
);

  localparam int FIFO_DEPTH = 4;

  // hop registers
  logic                   busy;
  logic [4:0]             prb_count;
  logic [6:0]             dmrs_mask;
  logic [1:0]             use_slot;
  logic [RING_ADDR_W-1:0] symbol_stride;
  block_info_t            hop_info;
  logic                   hop_last;
  logic [2:0]             data_symbols;
  logic [2:0]             dmrs_in_hop;
  logic                   hop_finished;

  always_comb begin
    dmrs_in_hop = '0;
    for (int i = 0; i < 7; i++) begin
      if (i < int'(cmd.sym_count)) begin
        dmrs_in_hop = dmrs_in_hop + 3'(cmd.dmrs_mask[i]);
      end
    end
  end

  assign data_symbols = cmd.sym_count - dmrs_in_hop;
  assign cmd_ready = ~busy;

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      prb_count <= cmd.prb_count;
      dmrs_mask <= cmd.dmrs_mask;
      use_slot <= cmd.use_slot;
      symbol_stride <= (RING_ADDR_W'(cmd.prb_count) << 3) + (RING_ADDR_W'(cmd.prb_count) << 2);
      hop_info.tag <= cmd.tag;
      hop_info.prb_count <= cmd.prb_count;
      hop_info.format4 <= cmd.format4;
      hop_info.occ_len4 <= cmd.occ_len4;
      hop_info.occ_idx <= cmd.occ_idx;
      hop_info.last_block <= 1'b0;
      hop_last <= cmd.last_hop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (cmd_valid && cmd_ready) begin
      busy <= 1'b1;
    end else if (hop_finished) begin
      busy <= 1'b0;
    end
  end

  // vector requests, at most one every 4 cycles and only with room at the output
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_SEEK,
    ISSUE_RUN
  } issue_state_t;

  issue_state_t           issue_state;
  logic [2:0]             relative_symbol;
  logic [2:0]             issue_symbols_left;
  logic [RING_ADDR_W-1:0] symbol_address;
  logic [RING_ADDR_W-1:0] issue_address;
  logic [4:0]             issue_prb;
  logic [3:0]             issue_subcarrier;
  logic [1:0]             spacing;
  logic [2:0]             credits;
  logic                   fetch_needed;
  logic                   issue_grant;
  logic                   unit_end;
  logic                   symbol_end;
  logic                   point_leaves;

  assign ring_rd_req = issue_state == ISSUE_RUN && !fetch_needed && spacing == 2'd0 && credits != 3'd0;
  assign ring_rd_addr = issue_address;
  assign issue_grant = ring_rd_req & ring_rd_grant;
  assign unit_end = issue_subcarrier == 4'd11;
  assign symbol_end = unit_end && issue_prb == prb_count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (cmd_valid && cmd_ready && data_symbols != 3'd0) begin
            issue_state <= ISSUE_SEEK;
          end
        end
        ISSUE_SEEK: begin
          if (!dmrs_mask[relative_symbol]) begin
            issue_state <= ISSUE_RUN;
          end
        end
        default: begin
          if (issue_grant && symbol_end) begin
            issue_state <= issue_symbols_left == 3'd1 ? ISSUE_IDLE : ISSUE_SEEK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      relative_symbol <= '0;
      symbol_address <= cmd.ring_base;
      issue_symbols_left <= data_symbols;
      issue_prb <= '0;
      issue_subcarrier <= '0;
    end else if (issue_state == ISSUE_SEEK) begin
      issue_address <= symbol_address;
      if (dmrs_mask[relative_symbol]) begin
        relative_symbol <= relative_symbol + 3'd1;
        symbol_address <= symbol_address + symbol_stride;
      end
    end else if (issue_grant) begin
      issue_address <= issue_address + RING_ADDR_W'(1);
      issue_subcarrier <= unit_end ? 4'd0 : issue_subcarrier + 4'd1;
      if (unit_end) begin
        issue_prb <= symbol_end ? 5'd0 : issue_prb + 5'd1;
      end
      if (symbol_end) begin
        relative_symbol <= relative_symbol + 3'd1;
        symbol_address <= symbol_address + symbol_stride;
        issue_symbols_left <= issue_symbols_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
      credits <= 3'(FIFO_DEPTH);
    end else begin
      if (issue_grant) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
      credits <= credits - 3'(issue_grant) + 3'(point_leaves);
    end
  end

  // One weight buffer. The next PRB's weights are read once the last vector of the PRB is three cycles past
  // its grant, and their last quarter waits in a staging register while that vector still needs the old one.
  logic         old_in_flight;
  logic         old_released;
  logic         staged;
  logic [255:0] weights;
  logic [5:0]   exponent;
  logic [63:0]  staged_weights;
  logic [5:0]   staged_exponent;
  logic         write_last_quarter;

  assign w_rd_req = fetch_needed & ~spacing[1];
  assign w_rd_addr = {use_slot, issue_prb[3:0]};
  assign write_last_quarter = ~old_in_flight | old_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_needed <= 1'b0;
      old_in_flight <= 1'b0;
      staged <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        fetch_needed <= data_symbols != 3'd0;
      end else if (w_rd_req && w_rd_grant) begin
        fetch_needed <= 1'b0;
      end else if (issue_grant && unit_end && !(symbol_end && issue_symbols_left == 3'd1)) begin
        fetch_needed <= 1'b1;
      end
      if (issue_grant && unit_end) begin
        old_in_flight <= 1'b1;
      end else if (old_released) begin
        old_in_flight <= 1'b0;
      end
      if (w_rd_valid && !write_last_quarter) begin
        staged <= 1'b1;
      end else if (old_released) begin
        staged <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_rd_valid) begin
      weights[191:0] <= w_rd_data[191:0];
    end
    if (w_rd_valid && write_last_quarter) begin
      weights[255:192] <= w_rd_data[255:192];
      exponent <= w_rd_exponent;
    end else if (staged && old_released) begin
      weights[255:192] <= staged_weights;
      exponent <= staged_exponent;
    end
    if (w_rd_valid) begin
      staged_weights <= w_rd_data[255:192];
      staged_exponent <= w_rd_exponent;
    end
  end

  // side information of each request, aligned with the read data 3 cycles after the grant
  typedef struct packed {
    logic unit_end;
    logic first;
    logic last;
    logic final_symbol;
  } vector_info_t;

  vector_info_t request_info;
  vector_info_t info_pipe [3];
  logic [2:0]   valid_pipe;

  assign request_info.unit_end = unit_end;
  assign request_info.first = issue_prb == 5'd0 && issue_subcarrier == 4'd0;
  assign request_info.last = symbol_end;
  assign request_info.final_symbol = issue_symbols_left == 3'd1;

  always_ff @(posedge clk) begin
    info_pipe[0] <= request_info;
    info_pipe[1] <= info_pipe[0];
    info_pipe[2] <= info_pipe[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], issue_grant};
    end
  end

  // four beats per vector, two branches per beat: beat 0 straight from the ring, the rest from a shift register
  logic [191:0] vector_hold;
  vector_info_t beat_info;
  logic         beat_active;
  logic [1:0]   beat;
  logic [1:0]   quarter;
  logic [63:0]  vector_pair;
  logic [63:0]  weight_pair;

  always_ff @(posedge clk) begin
    vector_hold[191:128] <= ring_rd_data[255:192];
    if (ring_rd_valid) begin
      vector_hold[127:0] <= ring_rd_data[191:64];
      beat_info <= info_pipe[2];
    end else begin
      vector_hold[127:0] <= vector_hold[191:64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
      beat <= '0;
    end else if (ring_rd_valid && valid_pipe[2]) begin
      beat_active <= 1'b1;
      beat <= 2'd1;
    end else if (beat_active) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        beat_active <= 1'b0;
      end
    end
  end

  assign quarter = beat_active ? beat : 2'd0;
  assign vector_pair = valid_pipe[2] ? ring_rd_data[63:0] : vector_hold[63:0];
  assign weight_pair = weights[64*quarter +: 64];
  assign old_released = beat_active && beat == 2'd3 && beat_info.unit_end;

  // raw operands, the ring data and the weight quarter registered before any arithmetic
  typedef struct packed {
    vector_info_t info;
    logic [5:0]   exponent;
  } point_info_t;

  logic [63:0] raw_vector;
  logic [63:0] raw_weights;
  logic [2:0]  raw_flags;
  point_info_t raw_info;

  always_ff @(posedge clk) begin
    raw_vector <= vector_pair;
    raw_weights <= weight_pair;
    raw_info.info <= beat_info;
    raw_info.exponent <= exponent > 6'd37 ? 6'd37 : exponent;
  end

  // valid, first beat and last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_flags <= '0;
    end else begin
      raw_flags <= {beat_active && beat == 2'd3, ~beat_active, beat_active | (ring_rd_valid & valid_pipe[2])};
    end
  end

  // operands of conj(w) * x with three products per branch:
  // k1 = xr (wr - wi), k2 = wr (xi - xr), k3 = wi (xr + xi), real = k1 + k3, imaginary = k1 + k2
  logic signed [15:0] x_real [2];
  logic signed [16:0] x_difference [2];
  logic signed [16:0] x_sum [2];
  logic signed [16:0] w_difference [2];
  logic signed [15:0] w_real [2];
  logic signed [15:0] w_imag [2];
  logic [2:0]         operand_flags;
  point_info_t        operand_info;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      x_real[lane] <= raw_vector[32*lane +: 16];
      x_difference[lane] <= 17'($signed(raw_vector[32*lane+16 +: 16])) - 17'($signed(raw_vector[32*lane +: 16]));
      x_sum[lane] <= 17'($signed(raw_vector[32*lane +: 16])) + 17'($signed(raw_vector[32*lane+16 +: 16]));
      w_difference[lane] <= 17'($signed(raw_weights[32*lane +: 16])) - 17'($signed(raw_weights[32*lane+16 +: 16]));
      w_real[lane] <= raw_weights[32*lane +: 16];
      w_imag[lane] <= raw_weights[32*lane+16 +: 16];
    end
    operand_info <= raw_info;
  end

  // partial products, the 16-bit factor split into a signed high and an unsigned low byte
  logic signed [24:0] high_product [2][3];
  logic signed [24:0] low_product [2][3];
  logic signed [16:0] wide_factor [2][3];
  logic signed [15:0] narrow_factor [2][3];
  logic [2:0]         product_flags;
  point_info_t        product_info;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      wide_factor[lane][0] = w_difference[lane];
      narrow_factor[lane][0] = x_real[lane];
      wide_factor[lane][1] = x_difference[lane];
      narrow_factor[lane][1] = w_real[lane];
      wide_factor[lane][2] = x_sum[lane];
      narrow_factor[lane][2] = w_imag[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 3; k++) begin
        high_product[lane][k] <= 25'(wide_factor[lane][k] * $signed(narrow_factor[lane][k][15:8]));
        low_product[lane][k] <= 25'(wide_factor[lane][k] * $signed({1'b0, narrow_factor[lane][k][7:0]}));
      end
    end
    product_info <= operand_info;
  end

  // one branch per lane and beat
  logic signed [33:0] branch_real [2];
  logic signed [33:0] branch_imag [2];
  logic [2:0]         branch_flags;
  point_info_t        branch_info;

  logic signed [33:0] product [2][3];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 3; k++) begin
        product[lane][k] = (34'(high_product[lane][k]) <<< 8) + 34'(low_product[lane][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      branch_real[lane] <= product[lane][0] + product[lane][2];
      branch_imag[lane] <= product[lane][0] + product[lane][1];
    end
    branch_info <= product_info;
  end

  // accumulation over the four beats, one accumulator per lane
  logic signed [35:0] lane_real [2];
  logic signed [35:0] lane_imag [2];
  logic               lane_done;
  point_info_t        lane_info;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (branch_flags[1]) begin
        lane_real[lane] <= 36'(branch_real[lane]);
        lane_imag[lane] <= 36'(branch_imag[lane]);
      end else begin
        lane_real[lane] <= lane_real[lane] + 36'(branch_real[lane]);
        lane_imag[lane] <= lane_imag[lane] + 36'(branch_imag[lane]);
      end
    end
    lane_info <= branch_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_flags <= '0;
      product_flags <= '0;
      branch_flags <= '0;
      lane_done <= 1'b0;
    end else begin
      operand_flags <= raw_flags;
      product_flags <= operand_flags;
      branch_flags <= product_flags;
      lane_done <= branch_flags[0] & branch_flags[2];
    end
  end

  // sum of the two lanes
  logic signed [35:0] total_real;
  logic signed [35:0] total_imag;
  logic               total_valid;
  point_info_t        total_info;

  always_ff @(posedge clk) begin
    total_real <= lane_real[0] + lane_real[1];
    total_imag <= lane_imag[0] + lane_imag[1];
    total_info <= lane_info;
  end

  // Rounding by the weight exponent e, ties away from zero, takes two stages. The first forms
  // q = floor(a / 2^(e-1)) and ORs the dropped bits into a sticky bit, the second forms (q + 1) / 2 and leaves
  // out the 1 for a negative a whose dropped bits are all zero.
  logic signed [36:0] twice_real;
  logic signed [36:0] twice_imag;
  logic signed [36:0] quotient_real;
  logic signed [36:0] quotient_imag;
  logic               increment_real;
  logic               increment_imag;
  logic               round_valid;
  vector_info_t       round_info;

  assign twice_real = {total_real, 1'b0};
  assign twice_imag = {total_imag, 1'b0};

  always_ff @(posedge clk) begin
    quotient_real <= twice_real >>> total_info.exponent;
    quotient_imag <= twice_imag >>> total_info.exponent;
    increment_real <= ~total_real[35] | ((twice_real & ~({37{1'b1}} << total_info.exponent)) != '0);
    increment_imag <= ~total_imag[35] | ((twice_imag & ~({37{1'b1}} << total_info.exponent)) != '0);
    round_info <= total_info.info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      total_valid <= lane_done;
      round_valid <= total_valid;
    end
  end

  logic signed [36:0] shifted_real;
  logic signed [36:0] shifted_imag;
  logic [31:0]        point;

  assign shifted_real = (quotient_real + $signed({36'd0, increment_real})) >>> 1;
  assign shifted_imag = (quotient_imag + $signed({36'd0, increment_imag})) >>> 1;

  always_comb begin
    point[15:0] = shifted_real[15:0];
    if (shifted_real > 37'sd32767) point[15:0] = 16'h7fff;
    if (shifted_real < -37'sd32768) point[15:0] = 16'h8000;
    point[31:16] = shifted_imag[15:0];
    if (shifted_imag > 37'sd32767) point[31:16] = 16'h7fff;
    if (shifted_imag < -37'sd32768) point[31:16] = 16'h8000;
  end

  // output queue
  logic [34:0] fifo [FIFO_DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;

  assign point_leaves = out_valid & out_ready;
  assign out_valid = fifo_count != 3'd0;
  assign out_data = fifo[fifo_read][31:0];
  assign out_first = fifo[fifo_read][32];
  assign out_last = fifo[fifo_read][33];

  always_comb begin
    out_info = hop_info;
    out_info.last_block = hop_last & fifo[fifo_read][34];
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      fifo[fifo_write] <= {round_info.final_symbol, round_info.last, round_info.first, point};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (round_valid) begin
        fifo_write <= fifo_write == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_write + 2'd1;
      end
      if (point_leaves) begin
        fifo_read <= fifo_read == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(round_valid) - 3'(point_leaves);
    end
  end

  // hop completion
  logic empty_hop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_hop <= 1'b0;
    end else begin
      empty_hop <= cmd_valid && cmd_ready && data_symbols == 3'd0;
    end
  end

  assign hop_finished = empty_hop | (point_leaves & out_last & fifo[fifo_read][34]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= hop_finished;
    end
  end

endmodule
