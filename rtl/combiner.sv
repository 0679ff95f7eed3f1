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

  // weight fetch into two buffers
  logic         fetch_active;
  logic [4:0]   fetch_prb;
  logic [2:0]   fetch_symbols_left;
  logic         fetch_buffer;
  logic [1:0]   buffer_claimed;
  logic [1:0]   buffer_valid;
  logic [1:0]   buffer_release;
  logic [1:0]   fetch_pipe_buffer;
  logic [255:0] weights [2];
  logic [5:0]   exponents [2];

  assign w_rd_req = fetch_active & ~buffer_claimed[fetch_buffer];
  assign w_rd_addr = {use_slot, fetch_prb[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
    end else if (cmd_valid && cmd_ready) begin
      fetch_active <= data_symbols != 3'd0;
    end else if (w_rd_req && w_rd_grant && fetch_prb == prb_count - 5'd1 && fetch_symbols_left == 3'd1) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      fetch_prb <= '0;
      fetch_symbols_left <= data_symbols;
      fetch_buffer <= 1'b0;
    end else if (w_rd_req && w_rd_grant) begin
      fetch_buffer <= ~fetch_buffer;
      if (fetch_prb == prb_count - 5'd1) begin
        fetch_prb <= '0;
        fetch_symbols_left <= fetch_symbols_left - 3'd1;
      end else begin
        fetch_prb <= fetch_prb + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_pipe_buffer <= {fetch_pipe_buffer[0], fetch_buffer};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_claimed <= '0;
      buffer_valid <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (w_rd_req && w_rd_grant && fetch_buffer == 1'(i)) begin
          buffer_claimed[i] <= 1'b1;
        end else if (buffer_release[i]) begin
          buffer_claimed[i] <= 1'b0;
        end
        if (w_rd_valid && fetch_pipe_buffer[1] == 1'(i)) begin
          buffer_valid[i] <= 1'b1;
        end else if (buffer_release[i]) begin
          buffer_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (w_rd_valid && fetch_pipe_buffer[1] == 1'(i)) begin
        weights[i] <= w_rd_data;
        exponents[i] <= w_rd_exponent;
      end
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
  logic                   issue_buffer;
  logic [1:0]             spacing;
  logic [2:0]             credits;
  logic                   issue_grant;
  logic                   unit_end;
  logic                   symbol_end;
  logic                   point_leaves;

  assign ring_rd_req = issue_state == ISSUE_RUN && buffer_valid[issue_buffer] && spacing == 2'd0 && credits != 3'd0;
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
      issue_buffer <= 1'b0;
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
        issue_buffer <= ~issue_buffer;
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

  // side information of each request, aligned with the read data 3 cycles after the grant
  typedef struct packed {
    logic buffer;
    logic unit_end;
    logic first;
    logic last;
    logic final_symbol;
  } vector_info_t;

  vector_info_t request_info;
  vector_info_t info_pipe [3];
  logic [2:0]   valid_pipe;

  assign request_info.buffer = issue_buffer;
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

  // four beats per vector, two branches per beat
  logic [191:0] vector_hold;
  vector_info_t beat_info;
  logic         beat_active;
  logic [1:0]   beat;
  logic [63:0]  x_operand;
  logic [63:0]  w_operand;
  logic [63:0]  weight_pair;
  logic         operand_valid;
  logic         operand_first;
  logic         operand_last;

  always_ff @(posedge clk) begin
    if (ring_rd_valid) begin
      vector_hold <= ring_rd_data[255:64];
      beat_info <= info_pipe[2];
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

  always_comb begin
    weight_pair = '0;
    for (int k = 0; k < 4; k++) begin
      if (beat_active && beat == 2'(k)) begin
        weight_pair = weights[beat_info.buffer][64*k +: 64];
      end
    end
    if (!beat_active) begin
      weight_pair = weights[info_pipe[2].buffer][63:0];
    end
  end

  assign buffer_release[0] = beat_active && beat == 2'd3 && beat_info.unit_end && !beat_info.buffer;
  assign buffer_release[1] = beat_active && beat == 2'd3 && beat_info.unit_end && beat_info.buffer;

  always_ff @(posedge clk) begin
    w_operand <= weight_pair;
    if (beat_active) begin
      x_operand <= vector_hold[64*int'(beat - 2'd1) +: 64];
    end else begin
      x_operand <= ring_rd_data[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= beat_active | (ring_rd_valid & valid_pipe[2]);
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= ~beat_active;
    operand_last <= beat_active && beat == 2'd3;
  end

  // two complex lanes, conj(w) * x
  logic signed [31:0] product_rr [2];
  logic signed [31:0] product_ii [2];
  logic signed [31:0] product_ri [2];
  logic signed [31:0] product_ir [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    comb_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_rr (
      .clk     (clk),
      .a       (w_operand[32*lane +: 16]),
      .b       (x_operand[32*lane +: 16]),
      .product (product_rr[lane])
    );
    comb_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_ii (
      .clk     (clk),
      .a       (w_operand[32*lane+16 +: 16]),
      .b       (x_operand[32*lane+16 +: 16]),
      .product (product_ii[lane])
    );
    comb_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_ri (
      .clk     (clk),
      .a       (w_operand[32*lane +: 16]),
      .b       (x_operand[32*lane+16 +: 16]),
      .product (product_ri[lane])
    );
    comb_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_ir (
      .clk     (clk),
      .a       (w_operand[32*lane+16 +: 16]),
      .b       (x_operand[32*lane +: 16]),
      .product (product_ir[lane])
    );
  end

  // lane sums and accumulation
  logic [2:0]         product_valid;
  logic [2:0]         product_first;
  logic [2:0]         product_last;
  logic signed [32:0] lane_real [2];
  logic signed [32:0] lane_imag [2];
  logic signed [35:0] accumulator_real;
  logic signed [35:0] accumulator_imag;
  logic               accumulator_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[1:0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    product_first <= {product_first[1:0], operand_first};
    product_last <= {product_last[1:0], operand_last};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_real[lane] <= 33'(product_rr[lane]) + 33'(product_ii[lane]);
      lane_imag[lane] <= 33'(product_ri[lane]) - 33'(product_ir[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid[2]) begin
      if (product_first[2]) begin
        accumulator_real <= 36'(lane_real[0]) + 36'(lane_real[1]);
        accumulator_imag <= 36'(lane_imag[0]) + 36'(lane_imag[1]);
      end else begin
        accumulator_real <= accumulator_real + 36'(lane_real[0]) + 36'(lane_real[1]);
        accumulator_imag <= accumulator_imag + 36'(lane_imag[0]) + 36'(lane_imag[1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_done <= 1'b0;
    end else begin
      accumulator_done <= product_valid[2] & product_last[2];
    end
  end

  // point information follows the vector through the lanes
  vector_info_t lane_info;
  vector_info_t round_info;
  logic [5:0]   lane_exponent;
  logic [5:0]   round_exponent;

  always_ff @(posedge clk) begin
    if (beat_active && beat == 2'd3) begin
      lane_info <= beat_info;
      lane_exponent <= exponents[beat_info.buffer];
    end
    if (product_valid[2] && product_last[2]) begin
      round_info <= lane_info;
      round_exponent <= lane_exponent;
    end
  end

  // rounding by the weight exponent, ties away from zero
  logic               round_valid;
  logic signed [37:0] rounded_real;
  logic signed [37:0] rounded_imag;
  logic [5:0]         shift;
  logic signed [37:0] half;
  logic signed [37:0] shifted_real;
  logic signed [37:0] shifted_imag;
  logic [31:0]        point;

  assign shift = round_exponent > 6'd37 ? 6'd37 : round_exponent;
  assign half = shift == 6'd0 ? 38'sd0 : (38'sd1 <<< (shift - 6'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= accumulator_done;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulator_done) begin
      rounded_real <= 38'(accumulator_real) + half - (shift != 6'd0 && accumulator_real < 0 ? 38'sd1 : 38'sd0);
      rounded_imag <= 38'(accumulator_imag) + half - (shift != 6'd0 && accumulator_imag < 0 ? 38'sd1 : 38'sd0);
    end
  end

  assign shifted_real = rounded_real >>> shift;
  assign shifted_imag = rounded_imag >>> shift;

  always_comb begin
    point[15:0] = shifted_real[15:0];
    if (shifted_real > 38'sd32767) point[15:0] = 16'h7fff;
    if (shifted_real < -38'sd32768) point[15:0] = 16'h8000;
    point[31:16] = shifted_imag[15:0];
    if (shifted_imag > 38'sd32767) point[31:16] = 16'h7fff;
    if (shifted_imag < -38'sd32768) point[31:16] = 16'h8000;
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
        fifo_write <= fifo_write + 2'd1;
      end
      if (point_leaves) begin
        fifo_read <= fifo_read + 2'd1;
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
