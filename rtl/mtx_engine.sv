module mtx_engine
  import pucch_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // residuals
  input  logic             res_valid,
  output logic             res_ready,
  input  logic [RES_W-1:0] res_data,
  input  logic             res_last,

  // hop command
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  hop_cmd_t         cmd,
  output logic             done,
  output logic [15:0]      sinr,
  output logic             pivot_clamped,

  // channel estimates
  output logic             h_rd_req,
  output logic [5:0]       h_rd_addr,
  input  logic             h_rd_grant,
  input  logic             h_rd_valid,
  input  logic [VEC_W-1:0] h_rd_data,

  // weights
  input  logic             w_rd_req,
  input  logic [5:0]       w_rd_addr,
  output logic             w_rd_grant,
  output logic             w_rd_valid,
  output logic [VEC_W-1:0] w_rd_data,
  output logic [5:0]       w_rd_exponent
);

  localparam int ENTRIES = 36;
  localparam int VECTORS = (2 * ((ENTRIES + LANES - 1) / LANES) + 8) / 9;
  localparam logic [2:0] KIND_L = 3'd0;

  function automatic int entry_index(input int row, input int column);
    return column * 8 - (column * (column - 1)) / 2 + (row - column);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    AVERAGE,
    DRAIN,
    SHIFT,
    FACTOR,
    SOLVE
  } state_t;

  state_t state;
  logic   solving;

  // residual intake, one pass of vectors filling and one in the lanes
  logic               next_valid;
  logic [3:0]         next_count;
  logic [RES_W-1:0]   next_data [VECTORS];
  logic               next_bank;
  logic               next_first;
  logic               next_last;
  logic               current_valid;
  logic [VECTORS-1:0][RES_W-1:0] current_data;
  logic               current_bank;
  logic               current_first;
  logic               current_last;
  logic               fill_bank;
  logic               hop_open;
  logic [1:0]         bank_busy;
  logic [1:0]         bank_full;
  logic               advance;
  logic               move;
  logic [LANES-1:0]   vector_done;
  logic [LANES-1:0]   vector_finished;
  logic [4:0]         drain_pulse;
  logic [4:0]         drain_bank;
  logic               factor_pointer;
  logic               factor_bank;
  logic               release_bank;

  assign advance = current_valid & (&vector_done);
  assign move = next_valid & (~current_valid | advance);

  // intake state, computed ahead so that res_ready comes from a register
  logic       next_valid_next;
  logic [3:0] next_count_next;
  logic       current_valid_next;
  logic       fill_bank_next;
  logic       hop_open_next;
  logic [1:0] bank_busy_next;
  logic [1:0] bank_full_next;
  logic       factor_pointer_next;
  logic       intake;

  assign intake = res_valid & res_ready;

  always_comb begin
    next_valid_next = next_valid;
    next_count_next = next_count;
    current_valid_next = current_valid;
    fill_bank_next = fill_bank;
    hop_open_next = hop_open;
    bank_busy_next = bank_busy;
    bank_full_next = bank_full;
    factor_pointer_next = factor_pointer ^ release_bank;
    // a pass is complete with its last vector or the hop's last
    if (intake) begin
      next_count_next = next_count + 4'd1;
      next_valid_next = res_last | (next_count == 4'(VECTORS - 1));
      hop_open_next = ~res_last;
      if (res_last) begin
        fill_bank_next = ~fill_bank;
      end
    end
    else if (move) begin
      next_valid_next = 1'b0;
      next_count_next = '0;
    end
    if (move) begin
      current_valid_next = 1'b1;
    end
    else if (advance) begin
      current_valid_next = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      if (intake && !hop_open && fill_bank == 1'(b)) begin
        bank_busy_next[b] = 1'b1;
      end
      else if (release_bank && factor_bank == 1'(b)) begin
        bank_busy_next[b] = 1'b0;
      end
      if (drain_pulse[4] && drain_bank[4] == 1'(b)) begin
        bank_full_next[b] = 1'b1;
      end
      else if (release_bank && factor_bank == 1'(b)) begin
        bank_full_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_count <= '0;
      current_valid <= 1'b0;
      fill_bank <= 1'b0;
      hop_open <= 1'b0;
      bank_busy <= '0;
      bank_full <= '0;
      drain_pulse <= '0;
      factor_pointer <= 1'b0;
      res_ready <= 1'b1;
    end
    else begin
      next_valid <= next_valid_next;
      next_count <= next_count_next;
      current_valid <= current_valid_next;
      fill_bank <= fill_bank_next;
      hop_open <= hop_open_next;
      bank_busy <= bank_busy_next;
      bank_full <= bank_full_next;
      drain_pulse <= {drain_pulse[3:0], advance & current_last};
      factor_pointer <= factor_pointer_next;
      res_ready <= ~next_valid_next & (hop_open_next | ~bank_busy_next[fill_bank_next]);
    end
  end

  // vectors missing from a pass that the hop's last vector ends early enter the lanes as zero
  always_ff @(posedge clk) begin
    drain_bank <= {drain_bank[3:0], current_bank};
    for (int v = 0; v < VECTORS; v++) begin
      if (intake && next_count == 4'(v)) begin
        next_data[v] <= res_data;
      end
    end
    if (intake && next_count == '0) begin
      next_bank <= fill_bank;
      next_first <= ~hop_open;
    end
    if (intake) begin
      next_last <= res_last;
    end
    if (move) begin
      for (int v = 0; v < VECTORS; v++) begin
        current_data[v] <= (next_count > 4'(v)) ? next_data[v] : '0;
      end
      current_bank <= next_bank;
      current_first <= next_first;
      current_last <= next_last;
    end
  end

  // hop command
  logic [4:0]   prb_count;
  logic [1:0]   est_slot;
  logic [3:0]   cov_shift;
  logic [23:0]  diag_load;
  logic         cmd_accept;
  logic [4:0]   normalize;
  logic [22:0]  diagonal_or;
  logic [1:0]   drain_count;
  logic         norm_start;
  logic         norm_pass;
  logic         update_start;
  logic         factor_done;
  logic         solve_busy;
  logic         solve_done;
  logic [LANES-1:0] norm_finished;

  assign cmd_accept = cmd_valid & cmd_ready;

  // cmd_ready is registered from the next state and the next bank flags
  logic idle_next;

  always_comb begin
    case (state)
      IDLE: idle_next = ~cmd_accept;
      AVERAGE, DRAIN, SHIFT, FACTOR: idle_next = 1'b0;
      SOLVE: idle_next = solve_done;
      default: idle_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end
    else begin
      cmd_ready <= idle_next & bank_full_next[factor_pointer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      prb_count <= cmd.prb_count;
      est_slot <= cmd.est_slot;
      cov_shift <= cmd.cov_shift;
      diag_load <= cmd.diag_load;
      factor_bank <= factor_pointer;
    end
  end

  logic [4:0] diagonal_leading;

  always_comb begin
    diagonal_leading = '0;
    for (int b = 0; b < 23; b++) begin
      if (diagonal_or[b]) diagonal_leading = 5'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      solving <= 1'b0;
      norm_start <= 1'b0;
      update_start <= 1'b0;
    end
    else begin
      norm_start <= 1'b0;
      update_start <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_accept) begin
            state <= AVERAGE;
            norm_start <= 1'b1;
            norm_pass <= 1'b0;
          end
        end
        AVERAGE: begin
          if (!norm_start && (&norm_finished)) begin
            state <= DRAIN;
            drain_count <= '0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= SHIFT;
          end
        end
        SHIFT: begin
          state <= FACTOR;
          norm_start <= 1'b1;
          norm_pass <= 1'b1;
          update_start <= 1'b1;
        end
        FACTOR: begin
          if (factor_done) begin
            state <= SOLVE;
            solving <= 1'b1;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            state <= IDLE;
            solving <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          solving <= 1'b0;
        end
      endcase
    end
  end

  logic [22:0] lane_diagonal [LANES];
  logic [22:0] diagonal_any;

  always_comb begin
    diagonal_any = '0;
    for (int l = 0; l < LANES; l++) begin
      diagonal_any |= lane_diagonal[l];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      diagonal_or <= '0;
    end
    else if (state == AVERAGE || state == DRAIN) begin
      diagonal_or <= diagonal_or | diagonal_any;
    end
    if (state == SHIFT) begin
      normalize <= (diagonal_or == 23'd0) ? 5'd0 : 5'd22 - diagonal_leading;
    end
  end

  // factor storage
  logic signed [17:0] factor_re [ENTRIES];
  logic signed [17:0] factor_im [ENTRIES];
  logic [16:0]        inverse [8];
  logic [4:0]         exponent [8];
  logic [7:0]         exponent_ready;

  // entry views of all lanes
  logic signed [39:0] entry_re [ENTRIES];
  logic signed [39:0] entry_im [ENTRIES];
  logic [3:0]         count [ENTRIES];
  logic [LANES-1:0]   write_count;
  logic [4:0]         write_slot [LANES];
  logic [3:0]         update_column [LANES];

  // column buffers broadcast to the lanes
  logic [2:0]         buffer_column [2];
  logic [7:0]         buffer_valid [2];
  logic signed [17:0] buffer_re [2][8];
  logic signed [17:0] buffer_im [2][8];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 8; r++) begin
        buffer_re[b][r] = '0;
        buffer_im[b][r] = '0;
        for (int c = 0; c < 7; c++) begin
          if (r > c && buffer_column[b] == 3'(c)) begin
            buffer_re[b][r] = factor_re[entry_index(r, c)];
            buffer_im[b][r] = factor_im[entry_index(r, c)];
          end
        end
      end
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int SLOTS = (35 - l) / LANES + 1;

    logic signed [39:0] lane_re [SLOTS];
    logic signed [39:0] lane_im [SLOTS];
    logic               lane_write_valid;

    mtx_lane #(.LANES(LANES), .INDEX(l), .VECTORS(VECTORS)) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .vector_valid    (current_valid),
      .vector_advance  (advance),
      .vector          (current_data),
      .vector_bank     (current_bank),
      .vector_first    (current_first),
      .vector_finished (vector_finished[l]),
      .vector_done     (vector_done[l]),
      .factor_bank     (factor_bank),
      .norm_start      (norm_start),
      .norm_pass       (norm_pass),
      .cov_shift       (cov_shift),
      .diag_load       (diag_load),
      .normalize       (normalize),
      .norm_finished   (norm_finished[l]),
      .update_start    (update_start),
      .buffer_column   (buffer_column),
      .buffer_valid    (buffer_valid),
      .buffer_re       (buffer_re),
      .buffer_im       (buffer_im),
      .update_column   (update_column[l]),
      .write_valid     (lane_write_valid),
      .write_slot      (write_slot[l]),
      .write_count     (write_count[l]),
      .diagonal_value  (lane_diagonal[l]),
      .entry_re        (lane_re),
      .entry_im        (lane_im)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign entry_re[s * LANES + l] = lane_re[s];
      assign entry_im[s * LANES + l] = lane_im[s];
    end
  end

  // updates applied to each entry, normalization included
  always_ff @(posedge clk) begin
    for (int n = 0; n < ENTRIES; n++) begin
      if (state == SHIFT) begin
        count[n] <= '0;
      end
      else if (write_count[n % LANES] && write_slot[n % LANES] == 5'(n / LANES)) begin
        count[n] <= count[n] + 4'd1;
      end
    end
  end

  // pivots
  logic [3:0]  pivot_column;
  logic [2:0]  root_column;
  logic        pivot_issue;
  logic [39:0] pivot_value;
  logic [2:0]  scale_column;
  logic [2:0]  scale_row;
  logic        scale_issue;

  logic        rsqrt_valid;
  logic [82:0] rsqrt_value;
  logic        rsqrt_exponent_valid;
  logic [5:0]  rsqrt_exponent;
  logic        rsqrt_out_valid;
  logic [5:0]  rsqrt_out_exponent;
  logic [16:0] rsqrt_out_root;
  logic        solve_rsqrt_valid;
  logic [82:0] solve_rsqrt_value;

  assign pivot_value = entry_re[entry_index(int'(pivot_column[2:0]), int'(pivot_column[2:0]))];
  assign pivot_issue = (state == FACTOR) & ~pivot_column[3]
                     & (count[entry_index(int'(pivot_column[2:0]), int'(pivot_column[2:0]))] == pivot_column + 4'd1)
                     & ({1'b0, scale_column} >= pivot_column);

  always_ff @(posedge clk) begin
    if (state == SHIFT) begin
      pivot_column <= '0;
      pivot_clamped <= 1'b0;
    end
    else if (pivot_issue) begin
      pivot_column <= pivot_column + 4'd1;
      root_column <= pivot_column[2:0];
      if (pivot_value[39] || pivot_value == 40'd0) begin
        pivot_clamped <= 1'b1;
      end
    end
  end

  assign rsqrt_valid = pivot_issue | solve_rsqrt_valid;
  assign rsqrt_value = solving ? solve_rsqrt_value
                     : ((pivot_value[39] || pivot_value == 40'd0) ? 83'd1 : 83'(pivot_value));

  rsqrt u_rsqrt (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (rsqrt_valid),
    .in_value       (rsqrt_value),
    .exponent_valid (rsqrt_exponent_valid),
    .exponent       (rsqrt_exponent),
    .out_valid      (rsqrt_out_valid),
    .out_exponent   (rsqrt_out_exponent),
    .out_root       (rsqrt_out_root)
  );

  assign factor_done = (state == FACTOR) & rsqrt_out_valid & (root_column == 3'd7);
  assign release_bank = factor_done;

  // column scaling
  logic               scale_valid;
  logic signed [61:0] scale_re;
  logic signed [61:0] scale_im;
  logic [5:0]         scale_shift;
  logic [8:0]         scale_tag;
  logic [8:0]         mantissa_tag;
  logic [16:0]        mantissa;
  logic [16:0]        solve_mantissa;
  logic               scale_out_valid;
  logic signed [39:0] scale_out_re;
  logic signed [39:0] scale_out_im;
  logic [8:0]         scale_out_tag;
  logic               solve_scale_valid;
  logic signed [61:0] solve_scale_re;
  logic signed [61:0] solve_scale_im;
  logic [5:0]         solve_scale_shift;
  logic [8:0]         solve_scale_tag;
  logic               buffer_free;
  logic               lanes_past;

  // the entry under scaling as a one-hot register, which selects the entry and its count without decoding
  logic [ENTRIES-1:0] scale_select;
  logic               scale_counted;
  logic signed [39:0] scale_entry_re;
  logic signed [39:0] scale_entry_im;

  always_comb begin
    scale_counted = 1'b0;
    scale_entry_re = '0;
    scale_entry_im = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      scale_counted |= scale_select[n] & (count[n] == {1'b0, scale_column} + 4'd1);
      scale_entry_re |= entry_re[n] & {40{scale_select[n]}};
      scale_entry_im |= entry_im[n] & {40{scale_select[n]}};
    end
  end

  // a buffer is reused for column c once every lane has left column c - 2
  always_comb begin
    lanes_past = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (update_column[l] + 4'd2 <= {1'b0, scale_column}) lanes_past = 1'b0;
    end
  end

  assign buffer_free = (buffer_column[scale_column[0]] == scale_column);
  assign scale_issue = (state == FACTOR) & (scale_column != 3'd7) & exponent_ready[scale_column] & buffer_free
                     & scale_counted;

  always_ff @(posedge clk) begin
    if (state == SHIFT) begin
      scale_column <= '0;
      scale_row <= 3'd1;
      scale_select <= ENTRIES'(2);
      buffer_column[0] <= 3'd7;
      buffer_column[1] <= 3'd7;
      buffer_valid[0] <= '0;
      buffer_valid[1] <= '0;
    end
    else begin
      if (state == FACTOR && scale_column != 3'd7 && !buffer_free && lanes_past) begin
        buffer_column[scale_column[0]] <= scale_column;
        buffer_valid[scale_column[0]] <= '0;
      end
      if (scale_issue) begin
        if (scale_row == 3'd7) begin
          scale_column <= scale_column + 3'd1;
          scale_row <= scale_column + 3'd2;
          scale_select <= scale_select << 2;
        end
        else begin
          scale_row <= scale_row + 3'd1;
          scale_select <= scale_select << 1;
        end
      end
      if (scale_out_valid && scale_out_tag[8:6] == KIND_L) begin
        buffer_valid[scale_out_tag[0]][scale_out_tag[5:3]] <= 1'b1;
      end
    end
  end

  assign scale_valid = scale_issue | solve_scale_valid;
  assign scale_re = solving ? solve_scale_re : (62'(scale_entry_re) <<< 8);
  assign scale_im = solving ? solve_scale_im : (62'(scale_entry_im) <<< 8);
  assign scale_shift = solving ? solve_scale_shift : 6'(5'd2 + (5'd17 - exponent[scale_column]));
  assign scale_tag = solving ? solve_scale_tag : {KIND_L, scale_row, scale_column};
  // a factor entry takes the root in the cycle it is written, so only its select is registered
  logic mantissa_root;

  always_ff @(posedge clk) begin
    mantissa_root <= (mantissa_tag[8:6] == KIND_L);
  end

  assign mantissa = mantissa_root ? rsqrt_out_root : solve_mantissa;

  mtx_scale #(.TAG_WIDTH(9)) u_scale (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (scale_valid),
    .in_re        (scale_re),
    .in_im        (scale_im),
    .in_shift     (scale_shift),
    .in_factor    (~solving),
    .in_tag       (scale_tag),
    .mantissa_tag (mantissa_tag),
    .mantissa     (mantissa),
    .out_valid    (scale_out_valid),
    .out_re       (scale_out_re),
    .out_im       (scale_out_im),
    .out_tag      (scale_out_tag)
  );

  // factor registers behind one clock gate
  logic factor_write;
  logic factor_clock;

  assign factor_write = (state == FACTOR) & ((scale_out_valid & (scale_out_tag[8:6] == KIND_L))
                      | rsqrt_exponent_valid | rsqrt_out_valid);

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_write | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (factor_clock)
  );

  always_ff @(posedge factor_clock) begin
    if (state == FACTOR) begin
      if (scale_out_valid && scale_out_tag[8:6] == KIND_L) begin
        factor_re[entry_index(int'(scale_out_tag[5:3]), int'(scale_out_tag[2:0]))] <= scale_out_re[17:0];
        factor_im[entry_index(int'(scale_out_tag[5:3]), int'(scale_out_tag[2:0]))] <= scale_out_im[17:0];
      end
      if (rsqrt_exponent_valid) begin
        exponent[root_column] <= 5'(6'd17 - rsqrt_exponent);
      end
      if (rsqrt_out_valid) begin
        inverse[root_column] <= rsqrt_out_root;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SHIFT) begin
      exponent_ready <= '0;
    end
    else if (state == FACTOR && rsqrt_exponent_valid) begin
      exponent_ready[root_column] <= 1'b1;
    end
  end

  // triangular solves and weights
  logic         write_valid;
  logic         write_hold;
  logic [5:0]   write_addr;
  logic [255:0] write_data;
  logic [5:0]   write_exponent;

  mtx_solve u_solve (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (factor_done),
    .prb_count          (prb_count),
    .est_slot           (est_slot),
    .normalize          (normalize),
    .busy               (solve_busy),
    .done               (solve_done),
    .sinr               (sinr),
    .factor_re          (factor_re),
    .factor_im          (factor_im),
    .inverse            (inverse),
    .exponent           (exponent),
    .h_rd_req           (h_rd_req),
    .h_rd_addr          (h_rd_addr),
    .h_rd_grant         (h_rd_grant),
    .h_rd_valid         (h_rd_valid),
    .h_rd_data          (h_rd_data),
    .scale_valid        (solve_scale_valid),
    .scale_re           (solve_scale_re),
    .scale_im           (solve_scale_im),
    .scale_shift        (solve_scale_shift),
    .scale_tag          (solve_scale_tag),
    .mantissa_tag       (mantissa_tag),
    .mantissa           (solve_mantissa),
    .scale_out_valid    (scale_out_valid & solving),
    .scale_out_re       (scale_out_re),
    .scale_out_im       (scale_out_im),
    .scale_out_tag      (scale_out_tag),
    .rsqrt_valid        (solve_rsqrt_valid),
    .rsqrt_value        (solve_rsqrt_value),
    .rsqrt_out_valid    (rsqrt_out_valid & solving),
    .rsqrt_out_exponent (rsqrt_out_exponent),
    .rsqrt_out_root     (rsqrt_out_root),
    .write_valid        (write_valid),
    .write_hold         (write_hold),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_exponent     (write_exponent)
  );

  assign done = solve_done;

  // weights memory, own writes first
  logic [5:0] exponents [64];
  logic [5:0] read_exponent;
  logic [1:0] read_pending;

  assign w_rd_grant = w_rd_req & ~write_hold;

  sram_64x256 u_weights (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_valid | w_rd_req),
    .we      (write_valid),
    .addr    (write_valid ? write_addr : w_rd_addr),
    .wdata   (write_data),
    .rdata   (w_rd_data)
  );

  always_ff @(posedge clk) begin
    if (write_valid) begin
      exponents[write_addr] <= write_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end
    else begin
      read_pending <= {read_pending[0], w_rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    read_exponent <= exponents[w_rd_addr];
    w_rd_exponent <= read_exponent;
  end

  assign w_rd_valid = read_pending[1];

endmodule
