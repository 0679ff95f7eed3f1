module mtx_solve (
  input  logic                clk,
  input  logic                rst_n,

  // hop
  input  logic                start,
  input  logic [4:0]          prb_count,
  input  logic [1:0]          est_slot,
  input  logic [4:0]          normalize,
  output logic                busy,
  output logic                done,
  output logic [15:0]         sinr,

  // factor
  input  logic signed [17:0]  factor_re [36],
  input  logic signed [17:0]  factor_im [36],
  input  logic [16:0]         inverse [8],
  input  logic [4:0]          exponent [8],

  // channel estimates
  output logic                h_rd_req,
  output logic [5:0]          h_rd_addr,
  input  logic                h_rd_grant,
  input  logic                h_rd_valid,
  input  logic [255:0]        h_rd_data,

  // scaling unit
  output logic                scale_valid,
  output logic signed [61:0]  scale_re,
  output logic signed [61:0]  scale_im,
  output logic [5:0]          scale_shift,
  output logic [8:0]          scale_tag,
  input  logic [8:0]          mantissa_tag,
  output logic [16:0]         mantissa,
  input  logic                scale_out_valid,
  input  logic signed [39:0]  scale_out_re,
  input  logic signed [39:0]  scale_out_im,
  input  logic [8:0]          scale_out_tag,

  // reciprocal square root
  output logic                rsqrt_valid,
  output logic [82:0]         rsqrt_value,
  input  logic                rsqrt_out_valid,
  input  logic [5:0]          rsqrt_out_exponent,
  input  logic [16:0]         rsqrt_out_root,

  // weights
  output logic                write_valid,
  output logic                write_hold,
  output logic [5:0]          write_addr,
  output logic [255:0]        write_data,
  output logic [5:0]          write_exponent
);

  localparam logic [2:0] KIND_Z = 3'd1;
  localparam logic [2:0] KIND_Q = 3'd2;
  localparam logic [2:0] KIND_U = 3'd3;
  localparam logic [2:0] KIND_W = 3'd4;

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    RECEIVE,
    MAGNITUDE,
    FORWARD,
    RECIPROCAL,
    ROOT,
    QUOTIENT,
    SCALE_U,
    BACKWARD,
    LENGTH,
    CONVERT,
    WRITE
  } phase_t;

  function automatic int entry_index(input int row, input int column);
    return column * 8 - (column * (column - 1)) / 2 + (row - column);
  endfunction

  phase_t              phase;
  logic [4:0]          prb;
  logic [4:0]          prb_total;
  logic [1:0]          slot;
  logic [4:0]          normalize_q;
  logic [2:0]          row;
  logic [3:0]          position;
  logic signed [15:0]  h_re [8];
  logic signed [15:0]  h_im [8];
  logic [15:0]         magnitude_or;
  logic                h_zero;
  logic [3:0]          shift;
  logic signed [39:0]  v_re [8];
  logic signed [39:0]  v_im [8];
  logic signed [39:0]  w_re [8];
  logic signed [39:0]  w_im [8];
  logic [7:0]          z_valid;
  logic [7:0]          u_valid;
  logic [7:0]          w_valid;
  logic                q_valid;
  logic [16:0]         root;
  logic [5:0]          root_exponent;
  logic [16:0]         quotient;
  logic [82:0]         g;
  logic [3:0]          g_count;
  logic [39:0]         w_or;
  logic [15:0]         sinr_min;

  // program position
  logic                op_init;
  logic                op_mac;
  logic                op_scale;
  logic [2:0]          op_column;
  logic                op_ready;
  logic                issue;
  logic                forward;


  // accumulator stages for the ready check
  logic                valid_a;
  logic                valid_b;
  logic                valid_c;
  logic                select_a;
  logic                select_b;
  logic                select_c;
  logic                init_a;
  logic                init_b;
  logic                init_c;
  logic [2:0]          row_a;
  logic [2:0]          row_b;
  logic [2:0]          row_c;
  logic                forward_a;
  logic                forward_b;
  logic                forward_c;
  logic                pending;

  assign pending = (valid_a & (select_a == row[0])) | (valid_b & (select_b == row[0])) | (valid_c & (select_c == row[0]));

  always_comb begin
    op_init = 1'b0;
    op_mac = 1'b0;
    op_scale = 1'b0;
    op_column = '0;
    op_ready = 1'b0;
    if (phase == FORWARD) begin
      if (position == 4'd0) begin
        op_init = 1'b1;
        op_ready = 1'b1;
      end
      else if (position <= {1'b0, row}) begin
        op_mac = 1'b1;
        op_column = 3'(position - 4'd1);
        op_ready = z_valid[op_column];
      end
      else begin
        op_scale = 1'b1;
        op_ready = ~pending;
      end
    end
    else if (phase == BACKWARD) begin
      if (position == 4'd0) begin
        op_init = 1'b1;
        op_ready = u_valid[row];
      end
      else if (position < 4'd8 - {1'b0, row}) begin
        op_mac = 1'b1;
        op_column = 3'(4'd8 - position);
        op_ready = w_valid[op_column];
      end
      else begin
        op_scale = 1'b1;
        op_ready = ~pending;
      end
    end
  end

  assign issue = op_ready;

  // sequencer
  logic [2:0]  convert_index;
  logic        convert_active;
  logic [4:0]  convert_shift;
  logic [5:0]  block_exponent;
  logic [2:0]  scale_u_row;

  phase_t phase_next;
  logic   done_next;

  always_comb begin
    phase_next = phase;
    done_next = 1'b0;
    case (phase)
      IDLE: begin
        if (start) begin
          phase_next = FETCH;
        end
      end
      FETCH: begin
        if (h_rd_grant) begin
          phase_next = RECEIVE;
        end
      end
      RECEIVE: begin
        if (h_rd_valid) begin
          phase_next = MAGNITUDE;
        end
      end
      MAGNITUDE: begin
        phase_next = (h_zero) ? WRITE : FORWARD;
      end
      FORWARD: begin
        if (issue && op_scale && row == 3'd7) begin
          phase_next = RECIPROCAL;
        end
      end
      RECIPROCAL: begin
        if (g_count == 4'd8) begin
          phase_next = ROOT;
        end
      end
      ROOT: begin
        if (rsqrt_out_valid) begin
          phase_next = QUOTIENT;
        end
      end
      QUOTIENT: begin
        if (q_valid) begin
          phase_next = SCALE_U;
        end
      end
      SCALE_U: begin
        if (scale_u_row == 3'd0) begin
          phase_next = BACKWARD;
        end
      end
      BACKWARD: begin
        if (issue && op_scale && row == 3'd0) begin
          phase_next = LENGTH;
        end
      end
      LENGTH: begin
        if (w_valid == 8'hff) begin
          phase_next = CONVERT;
        end
      end
      CONVERT: begin
        if (!convert_active && convert_index == 3'd0) begin
          phase_next = WRITE;
        end
      end
      WRITE: begin
        if (prb + 5'd1 == prb_total) begin
          phase_next = IDLE;
          done_next = 1'b1;
        end
        else begin
          phase_next = FETCH;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // the port strobes come straight from registers, the write strobe twice because it also enables the exponents
  logic fetching;
  logic writing;
  logic writing_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      forward <= 1'b0;
      fetching <= 1'b0;
      writing <= 1'b0;
      writing_port <= 1'b0;
    end
    else begin
      phase <= phase_next;
      done <= done_next;
      forward <= (phase_next == FORWARD);
      fetching <= (phase_next == FETCH);
      writing <= (phase_next == WRITE);
      writing_port <= (phase_next == WRITE);
    end
  end

  assign busy = (phase != IDLE);

  // the memory address has registers of its own beside the prb counter, one for each port
  logic [5:0] address;
  logic [5:0] request_address;

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      prb <= '0;
      prb_total <= prb_count;
      slot <= est_slot;
      normalize_q <= normalize;
      address <= {est_slot, 4'd0};
      request_address <= {est_slot, 4'd0};
    end
    else if (phase == WRITE) begin
      prb <= prb + 5'd1;
      address <= {slot, prb[3:0] + 4'd1};
      request_address <= {slot, prb[3:0] + 4'd1};
    end
  end

  // channel estimate and its normalization shift
  assign h_rd_req = fetching;
  assign h_rd_addr = request_address;

  // bit i is set when the magnitude is at least 2^i; for a negative value the complement is one less than the
  // magnitude, so a run of ones below bit i also counts, and no carry chain is needed
  function automatic logic [15:0] magnitude_range(input logic signed [15:0] value);
    logic [15:0] ones;
    logic [15:0] range;
    logic        above;
    logic        below;
    ones = value[15] ? ~value : value;
    above = 1'b0;
    for (int b = 15; b >= 0; b--) begin
      above |= ones[b];
      range[b] = above;
    end
    below = value[15];
    for (int b = 0; b < 16; b++) begin
      range[b] |= below;
      below &= ones[b];
    end
    return range;
  endfunction

  always_ff @(posedge clk) begin
    if (phase == RECEIVE && h_rd_valid) begin
      for (int b = 0; b < 8; b++) begin
        h_re[b] <= h_rd_data[32*b +: 16];
        h_im[b] <= h_rd_data[32*b+16 +: 16];
      end
    end
  end

  // the estimate is registered as it arrives and measured in the next cycle, where its zero test needs no range
  always_comb begin
    h_zero = 1'b1;
    for (int b = 0; b < 8; b++) begin
      h_zero &= (h_re[b] == 16'd0) & (h_im[b] == 16'd0);
    end
  end

  always_comb begin
    magnitude_or = '0;
    for (int b = 0; b < 8; b++) begin
      magnitude_or |= magnitude_range(h_re[b]) | magnitude_range(h_im[b]);
    end
  end

  logic [4:0] leading;

  // the range code is a run of ones from bit 0, so its top one is found by halving
  always_comb begin
    leading[4] = 1'b0;
    leading[3] = magnitude_or[8];
    leading[2] = magnitude_or[{leading[3], 3'b100}];
    leading[1] = magnitude_or[{leading[3:2], 2'b10}];
    leading[0] = magnitude_or[{leading[3:1], 1'b1}];
  end

  always_ff @(posedge clk) begin
    if (phase == MAGNITUDE) begin
      shift <= (leading >= 5'd14) ? 4'd0 : 4'(5'd14 - leading);
    end
  end

  // program counters
  always_ff @(posedge clk) begin
    if (phase == MAGNITUDE) begin
      row <= '0;
      position <= '0;
    end
    else if (phase == SCALE_U && scale_u_row == 3'd0) begin
      row <= 3'd7;
      position <= '0;
    end
    else if (issue) begin
      if (op_scale) begin
        row <= forward ? row + 3'd1 : row - 3'd1;
        position <= '0;
      end
      else begin
        position <= position + 4'd1;
      end
    end
  end

  // multiply-accumulate unit, a * b forward and conj(a) * b backward
  logic signed [17:0]  a_re;
  logic signed [17:0]  a_im;
  logic signed [39:0]  b_re;
  logic signed [39:0]  b_im;
  logic [1:0]          mode;
  logic signed [58:0]  product_re;
  logic signed [58:0]  product_im;
  logic signed [61:0]  acc_re [2];
  logic signed [61:0]  acc_im [2];

  // the forward solve reads L(row, c) for c < row and the backward solve L(c, row) for c > row, so both read
  // entry (max, min) of row and column, looked up in a table
  function automatic logic [8*8*6-1:0] entry_table();
    logic [8*8*6-1:0] entries;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        entries[(r*8+c)*6 +: 6] = 6'((r > c) ? entry_index(r, c) : entry_index(c, r));
      end
    end
    return entries;
  endfunction

  localparam logic [8*8*6-1:0] ENTRIES = entry_table();

  // the entries of the current row are registered beside it; a row begins with its right-hand side load, which
  // reads no entry, so the copy is current when the first product needs it
  logic signed [17:0]  cross_re [8];
  logic signed [17:0]  cross_im [8];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      cross_re[c] <= factor_re[ENTRIES[{row, 3'(c)}*6 +: 6]];
      cross_im[c] <= factor_im[ENTRIES[{row, 3'(c)}*6 +: 6]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end
    else begin
      valid_a <= issue & (op_init | op_mac);
      valid_b <= valid_a;
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    select_a <= row[0];
    init_a <= op_init;
    row_a <= row;
    forward_a <= forward;
    mode <= forward ? 2'd0 : 2'd1;
    if (op_init) begin
      a_re <= '0;
      a_im <= '0;
    end
    else begin
      a_re <= cross_re[op_column];
      a_im <= cross_im[op_column];
    end
    // a right-hand side load multiplies zeros, so no stale operand reaches the accumulator
    if (op_init) begin
      b_re <= '0;
      b_im <= '0;
    end
    else begin
      b_re <= forward ? v_re[op_column] : w_re[op_column];
      b_im <= forward ? v_im[op_column] : w_im[op_column];
    end
    select_b <= select_a;
    init_b <= init_a;
    row_b <= row_a;
    forward_b <= forward_a;
    select_c <= select_b;
    init_c <= init_b;
    row_c <= row_b;
    forward_c <= forward_b;
  end

  // the multiplier returns the negated product, which the accumulator adds
  mtx_cmul #(.A_WIDTH(18), .B_WIDTH(40), .NEGATE(1'b1)) u_cmul (
    .clk        (clk),
    .mode       (mode),
    .negate     (1'b1),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  // right-hand sides: h shifted to Q1.15 scale at 2^-33, u at 2^-33, taken a stage ahead of the accumulator and
  // sign-extended behind the register
  logic signed [53:0] init_re;
  logic signed [53:0] init_im;

  always_ff @(posedge clk) begin
    init_re <= forward_b ? (54'(h_re[row_b]) <<< (6'd18 + 6'(shift))) : (54'(v_re[row_b]) <<< 14);
    init_im <= forward_b ? (54'(h_im[row_b]) <<< (6'd18 + 6'(shift))) : (54'(v_im[row_b]) <<< 14);
  end

  function automatic logic [61:0] prefix_sum(input logic [61:0] x, input logic [61:0] y);
    logic [61:0] generate_bits;
    logic [61:0] propagate_bits;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    for (int distance = 1; distance < 62; distance *= 2) begin
      for (int i = 61; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return x ^ y ^ {generate_bits[60:0], 1'b0};
  endfunction

  always_ff @(posedge clk) begin
    if (valid_c) begin
      acc_re[select_c] <= prefix_sum(init_c ? 62'(init_re) : acc_re[select_c], 62'(product_re));
      acc_im[select_c] <= prefix_sum(init_c ? 62'(init_im) : acc_im[select_c], 62'(product_im));
    end
  end

  // requests to the scaling unit
  always_comb begin
    scale_valid = 1'b0;
    scale_re = acc_re[row[0]];
    scale_im = acc_im[row[0]];
    scale_shift = 6'(5'd17 - exponent[row]);
    scale_tag = {forward ? KIND_Z : KIND_W, row, 3'd0};
    if ((phase == FORWARD || phase == BACKWARD) && issue && op_scale) begin
      scale_valid = 1'b1;
    end
    else if (phase == ROOT && rsqrt_out_valid) begin
      scale_valid = 1'b1;
      scale_re = 62'(rsqrt_out_root);
      scale_im = '0;
      scale_shift = '0;
      scale_tag = {KIND_Q, 6'd0};
    end
    else if (phase == SCALE_U) begin
      scale_valid = 1'b1;
      scale_re = 62'(v_re[scale_u_row]) <<< 9;
      scale_im = 62'(v_im[scale_u_row]) <<< 9;
      scale_shift = 6'({root_exponent, 1'b0} - 7'd26);
      scale_tag = {KIND_U, scale_u_row, 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == QUOTIENT) begin
      scale_u_row <= 3'd7;
    end
    else if (phase == SCALE_U) begin
      scale_u_row <= scale_u_row - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    case (mantissa_tag[8:6])
      KIND_Q: mantissa <= root;
      KIND_U: mantissa <= quotient;
      default: mantissa <= inverse[mantissa_tag[5:3]];
    endcase
  end

  // results of the scaling unit
  logic [2:0] out_row;
  logic [2:0] out_kind;

  assign out_row = scale_out_tag[5:3];
  assign out_kind = scale_out_tag[8:6];

  // the same range code as for the estimate, for the 40-bit weights, with the runs above and below each bit
  // taken in prefix steps
  function automatic logic [39:0] magnitude_range40(input logic signed [39:0] value);
    logic [39:0] ones;
    logic [39:0] above;
    logic [39:0] below;
    ones = value[39] ? ~value : value;
    above = ones;
    below = {ones[38:0], 1'b1};
    for (int distance = 1; distance < 40; distance *= 2) begin
      for (int b = 0; b < 40; b++) begin
        if (b + distance < 40) above[b] = above[b] | above[b + distance];
      end
      for (int b = 39; b >= distance; b--) begin
        below[b] = below[b] & below[b - distance];
      end
    end
    return above | (below & {40{value[39]}});
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= '0;
      u_valid <= '0;
      w_valid <= '0;
      q_valid <= 1'b0;
    end
    else if (phase == MAGNITUDE) begin
      z_valid <= '0;
      u_valid <= '0;
      w_valid <= '0;
      q_valid <= 1'b0;
    end
    else if (scale_out_valid) begin
      case (out_kind)
        KIND_Z: z_valid[out_row] <= 1'b1;
        KIND_U: u_valid[out_row] <= 1'b1;
        KIND_W: w_valid[out_row] <= 1'b1;
        KIND_Q: q_valid <= 1'b1;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scale_out_valid) begin
      if (out_kind == KIND_Z || out_kind == KIND_U) begin
        v_re[out_row] <= scale_out_re;
        v_im[out_row] <= scale_out_im;
      end
      if (out_kind == KIND_W) begin
        w_re[out_row] <= scale_out_re;
        w_im[out_row] <= scale_out_im;
      end
      if (out_kind == KIND_Q) begin
        quotient <= scale_out_re[16:0];
      end
    end
    if (phase == ROOT && rsqrt_out_valid) begin
      root <= rsqrt_out_root;
      root_exponent <= rsqrt_out_exponent;
    end
  end

  // squared norm of z
  logic               square_valid;
  logic               square_valid_b;
  logic               square_valid_c;
  logic signed [39:0] square_re;
  logic signed [39:0] square_im;
  logic signed [80:0] square_sum;
  logic signed [80:0] square_unused;

  always_ff @(posedge clk) begin
    square_re <= scale_out_re;
    square_im <= scale_out_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_valid_b <= 1'b0;
      square_valid_c <= 1'b0;
    end
    else begin
      square_valid <= scale_out_valid & (out_kind == KIND_Z);
      square_valid_b <= square_valid;
      square_valid_c <= square_valid_b;
    end
  end

  mtx_cmul #(.A_WIDTH(40), .B_WIDTH(40), .MODE(2)) u_square (
    .clk        (clk),
    .mode       (2'd2),
    .negate     (1'b0),
    .a_re       (square_re),
    .a_im       (square_im),
    .b_re       (square_re),
    .b_im       (square_im),
    .product_re (square_sum),
    .product_im (square_unused)
  );

  function automatic logic [82:0] prefix_sum83(input logic [82:0] x, input logic [82:0] y);
    logic [82:0] generate_bits;
    logic [82:0] propagate_bits;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    for (int distance = 1; distance < 83; distance *= 2) begin
      for (int i = 82; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return x ^ y ^ {generate_bits[81:0], 1'b0};
  endfunction

  always_ff @(posedge clk) begin
    if (phase == MAGNITUDE) begin
      g <= '0;
      g_count <= '0;
    end
    else if (square_valid_c) begin
      g <= prefix_sum83(g, 83'(square_sum));
      g_count <= g_count + 4'd1;
    end
  end

  // reciprocal of g from its square root, g below 2^26 taken as 2^26
  assign rsqrt_valid = (phase == RECIPROCAL) && (g_count == 4'd8);
  assign rsqrt_value = (g < 83'h400_0000) ? 83'h400_0000 : g;

  // sinr of the prb, g at 2^(normalize - 2 shift - 25); the shift amount is settled long before g, and the shift,
  // the rounding with saturation and the minimum take one cycle each. g is shifted one place short, so that the
  // rounding only adds one to a 17-bit value and halves it
  logic [5:0]  sinr_shift;
  logic [82:0] sinr_value;
  logic [16:0] sinr_scaled;
  logic        sinr_over;
  logic        sinr_step;
  logic        sinr_compare;
  logic [15:0] prb_sinr;

  always_ff @(posedge clk) begin
    sinr_shift <= 6'd24 + {1'b0, shift, 1'b0} - {1'b0, normalize_q};
  end

  assign sinr_value = g >> sinr_shift;

  // bits of g that take the sinr past 17 bits, as a mask of the shift
  logic [82:0] sinr_high;

  always_comb begin
    for (int b = 0; b < 83; b++) begin
      sinr_high[b] = (b >= 17 + int'(sinr_shift));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sinr_step <= 1'b0;
      sinr_compare <= 1'b0;
    end
    else begin
      sinr_step <= rsqrt_valid;
      sinr_compare <= sinr_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rsqrt_valid) begin
      sinr_scaled <= sinr_value[16:0];
      sinr_over <= ((g & sinr_high) != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (sinr_step) begin
      prb_sinr <= (sinr_over || sinr_scaled == 17'h1ffff) ? 16'hffff : 16'((sinr_scaled + 17'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      sinr_min <= 16'hffff;
    end
    else if (sinr_compare && prb_sinr < sinr_min) begin
      sinr_min <= prb_sinr;
    end
    else if (phase == MAGNITUDE && h_zero) begin
      sinr_min <= '0;
    end
  end

  assign sinr = sinr_min;

  // block floating point
  logic [5:0] w_leading;
  logic [4:0] natural_shift;
  logic signed [6:0] natural;
  logic signed [6:0] exponent_natural;

  always_ff @(posedge clk) begin
    if (phase == MAGNITUDE) begin
      w_or <= '0;
    end
    else if (scale_out_valid && out_kind == KIND_W) begin
      w_or <= w_or | magnitude_range40(scale_out_re) | magnitude_range40(scale_out_im);
    end
  end

  // w_or is a run of ones from bit 0, so its top one is found by halving
  logic [63:0] w_run;

  assign w_run = 64'(w_or);

  always_comb begin
    w_leading[5] = w_run[32];
    w_leading[4] = w_run[{w_leading[5], 5'b10000}];
    w_leading[3] = w_run[{w_leading[5:4], 4'b1000}];
    w_leading[2] = w_run[{w_leading[5:3], 3'b100}];
    w_leading[1] = w_run[{w_leading[5:2], 2'b10}];
    w_leading[0] = w_run[{w_leading[5:1], 1'b1}];
  end

  // natural = length - 15, exponent = 16 - shift - natural, clipped at zero
  assign natural = 7'(w_leading) + 7'sd1 - 7'sd15;
  assign exponent_natural = 7'sd16 - 7'(shift) - natural;

  logic signed [54:0] convert_sum_re;
  logic signed [54:0] convert_sum_im;
  logic               convert_valid;
  logic [2:0]         convert_slot;
  logic [61:0]        convert_half;
  logic [61:0]        convert_below;

  // half of the dropped weight, and one less for a negative weight, as a mask
  always_comb begin
    for (int b = 0; b < 62; b++) begin
      convert_half[b] = (b + 1 == int'(convert_shift));
      convert_below[b] = (convert_shift == 5'd0) || (b + 1 < int'(convert_shift));
    end
  end

  function automatic logic [15:0] saturate16(input logic signed [54:0] value);
    if (value > 55'sd32767) return 16'h7fff;
    if (value < -55'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_active <= 1'b0;
      convert_index <= '0;
      convert_valid <= 1'b0;
    end
    else begin
      convert_valid <= convert_active;
      if (phase == LENGTH && w_valid == 8'hff) begin
        convert_active <= 1'b1;
        convert_index <= '0;
      end
      else if (convert_active) begin
        convert_index <= convert_index + 3'd1;
        convert_active <= (convert_index != 3'd7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LENGTH && w_valid == 8'hff) begin
      if (w_or == 40'd0 || exponent_natural < 0) begin
        block_exponent <= '0;
        convert_shift <= 5'(5'd30 - 5'(shift));
      end
      else begin
        block_exponent <= 6'(exponent_natural);
        convert_shift <= 5'(natural + 7'sd14);
      end
    end
    if (phase == MAGNITUDE) begin
      block_exponent <= '0;
    end
  end

  always_ff @(posedge clk) begin
    convert_slot <= convert_index;
    convert_sum_re <= 55'(prefix_sum(62'(w_re[convert_index]) <<< 14,
                                     ((convert_shift != 5'd0) & w_re[convert_index][39]) ? convert_below : convert_half));
    convert_sum_im <= 55'(prefix_sum(62'(w_im[convert_index]) <<< 14,
                                     ((convert_shift != 5'd0) & w_im[convert_index][39]) ? convert_below : convert_half));
  end

  always_ff @(posedge clk) begin
    if (phase == MAGNITUDE) begin
      write_data <= '0;
    end
    else if (convert_valid) begin
      write_data[32*convert_slot +: 16] <= saturate16(convert_sum_re >>> convert_shift);
      write_data[32*convert_slot+16 +: 16] <= saturate16(convert_sum_im >>> convert_shift);
    end
  end

  assign write_valid = writing;
  assign write_hold = writing_port;
  assign write_addr = address;
  assign write_exponent = block_exponent;

endmodule
