module mtx_lane #(
  parameter int LANES = 6,
  parameter int INDEX = 0,
  parameter int VECTORS = (2 * ((35 + LANES) / LANES) + 8) / 9
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // residual vectors of a pass
  input  logic                vector_valid,
  input  logic                vector_advance,
  input  logic [VECTORS*192-1:0] vector,
  input  logic                vector_bank,
  input  logic                vector_first,
  output logic                vector_finished,
  output logic                vector_done,

  // factorization control
  input  logic                factor_bank,
  input  logic                norm_start,
  input  logic                norm_pass,
  input  logic [3:0]          cov_shift,
  input  logic [23:0]         diag_load,
  input  logic [4:0]          normalize,
  output logic                norm_finished,
  input  logic                update_start,
  input  logic [2:0]          buffer_column [2],
  input  logic [7:0]          buffer_valid [2],
  input  logic signed [17:0]  buffer_re [2][8],
  input  logic signed [17:0]  buffer_im [2][8],
  output logic [3:0]          update_column,

  // write strobes and entries of the factor bank
  output logic                write_valid,
  output logic [4:0]          write_slot,
  output logic                write_count,
  output logic [22:0]         diagonal_value,
  output logic signed [39:0]  entry_re [(35-INDEX)/LANES+1],
  output logic signed [39:0]  entry_im [(35-INDEX)/LANES+1]
);

  localparam int SLOTS = (35 - INDEX) / LANES + 1;
  localparam int LAST = SLOTS - 1;
  localparam int SUM_WIDTH = 25 + $clog2(VECTORS);

  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_AVERAGE = 3'd2;
  localparam logic [2:0] OP_NORMALIZE = 3'd3;

  function automatic int row_of(input int entry);
    int column;
    int first;
    column = 0;
    first = 0;
    while (entry >= first + 8 - column) begin
      first += 8 - column;
      column++;
    end
    return column + entry - first;
  endfunction

  function automatic int column_of(input int entry);
    int column;
    int first;
    column = 0;
    first = 0;
    while (entry >= first + 8 - column) begin
      first += 8 - column;
      column++;
    end
    return column;
  endfunction

  function automatic logic [SLOTS*6-1:0] position_table();
    logic [SLOTS*6-1:0] positions;
    for (int s = 0; s < SLOTS; s++) begin
      positions[s*6 +: 3] = 3'(row_of(s * LANES + INDEX));
      positions[s*6+3 +: 3] = 3'(column_of(s * LANES + INDEX));
    end
    return positions;
  endfunction

  // first slot whose entry lies right of column c, for c = 0..7
  function automatic logic [8*5-1:0] start_table();
    logic [8*5-1:0] starts;
    for (int c = 0; c < 8; c++) begin
      starts[c*5 +: 5] = 5'(SLOTS);
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (column_of(s * LANES + INDEX) > c) starts[c*5 +: 5] = 5'(s);
      end
    end
    return starts;
  endfunction

  localparam logic [SLOTS*6-1:0] POSITIONS = position_table();
  localparam logic [8*5-1:0] STARTS = start_table();

  // issue state
  logic [4:0]  accumulate_slot;
  logic [4:0]  norm_slot;
  logic        norm_active;
  logic        norm_second;
  logic [4:0]  update_slot;
  logic        update_active;
  logic [2:0]  update_row;
  logic [2:0]  update_col;
  logic        update_ready;
  logic        issue_norm;
  logic        issue_update;
  logic        issue_accumulate;
  logic [2:0]  vector_row;
  logic [2:0]  vector_col;

  assign update_row = POSITIONS[update_slot*6 +: 3];
  assign update_col = POSITIONS[update_slot*6+3 +: 3];
  assign vector_row = POSITIONS[accumulate_slot*6 +: 3];
  assign vector_col = POSITIONS[accumulate_slot*6+3 +: 3];

  // an update needs its two factor entries of the current column in the broadcast buffer
  assign update_ready = update_active
                      & (buffer_column[update_column[0]] == update_column[2:0])
                      & buffer_valid[update_column[0]][update_row];

  assign issue_norm = norm_active;
  assign issue_update = ~norm_active & update_ready;
  assign issue_accumulate = vector_valid & ~vector_finished;
  assign vector_done = vector_finished | (issue_accumulate & (accumulate_slot == 5'(LAST)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_slot <= '0;
      vector_finished <= 1'b0;
    end
    else if (vector_advance) begin
      accumulate_slot <= '0;
      vector_finished <= 1'b0;
    end
    else if (issue_accumulate) begin
      accumulate_slot <= (accumulate_slot == 5'(LAST)) ? 5'd0 : accumulate_slot + 5'd1;
      vector_finished <= (accumulate_slot == 5'(LAST));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_active <= 1'b0;
      norm_slot <= '0;
      norm_second <= 1'b0;
      norm_finished <= 1'b0;
    end
    else if (norm_start) begin
      norm_active <= 1'b1;
      norm_slot <= '0;
      norm_second <= norm_pass;
      norm_finished <= 1'b0;
    end
    else if (issue_norm) begin
      norm_active <= (norm_slot != 5'(LAST));
      norm_slot <= norm_slot + 5'd1;
      norm_finished <= (norm_slot == 5'(LAST));
    end
  end

  // update walk, one column after the other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_column <= 4'd7;
      update_slot <= '0;
    end
    else if (update_start) begin
      update_column <= '0;
      update_slot <= STARTS[4:0];
      update_active <= (STARTS[4:0] <= 5'(LAST));
    end
    else if (update_column != 4'd7) begin
      if (!update_active) begin
        update_column <= update_column + 4'd1;
        update_slot <= STARTS[(update_column + 4'd1)*5 +: 5];
        update_active <= (update_column != 4'd6) & (STARTS[(update_column + 4'd1)*5 +: 5] <= 5'(LAST));
      end
      else if (issue_update) begin
        if (update_slot == 5'(LAST)) begin
          update_active <= 1'b0;
        end
        else begin
          update_slot <= update_slot + 5'd1;
        end
      end
    end
  end

  // shifts of the hop, copied into each lane at the start of each pass
  logic [3:0]          shift_average;
  logic [4:0]          shift_normalize;
  logic [39:0]         round_negative;

  // the factor bank is copied a cycle late, which is before the first pass reads it
  logic                bank_factor;

  always_ff @(posedge clk) begin
    bank_factor <= factor_bank;
  end

  always_ff @(posedge clk) begin
    if (norm_start) begin
      shift_average <= cov_shift;
      shift_normalize <= normalize;
    end
  end

  assign round_negative = (shift_average == 4'd0) ? 40'd0 : (40'd1 << (shift_average - 4'd1)) - 40'd1;

  // the wide sums are written as parallel-prefix adders, which synthesis keeps
  function automatic logic [46:0] prefix_sum(input logic [46:0] x, input logic [46:0] y, input logic carry);
    logic [46:0] generate_bits;
    logic [46:0] propagate_bits;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry);
    for (int distance = 1; distance < 47; distance *= 2) begin
      for (int i = 46; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return x ^ y ^ {generate_bits[45:0], carry};
  endfunction

  // operand stage
  logic [2:0]          op_1;
  logic                valid_1;
  logic                bank_1;
  logic [4:0]          slot_1;
  logic                diagonal_1;
  logic signed [17:0]  a_re;
  logic signed [17:0]  a_im;
  logic signed [17:0]  b_re;
  logic signed [17:0]  b_im;
  logic signed [40:0]  norm_re_1;
  logic signed [40:0]  norm_im_1;
  logic [1:0][SLOTS-1:0][39:0] bank_re;
  logic [1:0][SLOTS-1:0][39:0] bank_im;
  logic [4:0]          issue_slot;
  logic [2:0]          issue_row;
  logic [2:0]          issue_col;

  // averaging rounds as it reads; half of the dropped weight less one for negative values is added as the weight
  // less one and a carry into the lowest bit for values that are not negative
  logic [SLOTS-1:0]    read_select [4][2];
  logic signed [39:0]  read_re;
  logic signed [39:0]  read_im;
  logic [39:0]         round;
  logic                rounding;

  // four copies of the select, one for each half of each part, because each bit drives a whole word
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 2; b++) begin
        if (norm_start) begin
          read_select[q][b] <= SLOTS'(factor_bank == 1'(b));
        end
        else if (issue_norm) begin
          read_select[q][b] <= read_select[q][b] << 1;
        end
      end
    end
  end

  always_comb begin
    read_re = '0;
    read_im = '0;
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < SLOTS; t++) begin
        read_re[19:0] |= bank_re[b][t][19:0] & {20{read_select[0][b][t]}};
        read_re[39:20] |= bank_re[b][t][39:20] & {20{read_select[1][b][t]}};
        read_im[19:0] |= bank_im[b][t][19:0] & {20{read_select[2][b][t]}};
        read_im[39:20] |= bank_im[b][t][39:20] & {20{read_select[3][b][t]}};
      end
    end
  end

  assign rounding = ~norm_second & (shift_average != 4'd0);
  assign round = rounding ? round_negative : 40'd0;

  assign issue_slot = issue_norm ? norm_slot : (issue_update ? update_slot : 5'd0);
  assign issue_row = POSITIONS[issue_slot*6 +: 3];
  assign issue_col = POSITIONS[issue_slot*6+3 +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end
    else begin
      valid_1 <= issue_norm | issue_update;
    end
  end

  always_ff @(posedge clk) begin
    slot_1 <= issue_slot;
    diagonal_1 <= (issue_row == issue_col);
    bank_1 <= bank_factor;
    op_1 <= issue_norm ? (norm_second ? OP_NORMALIZE : OP_AVERAGE) : OP_UPDATE;
    if (issue_update) begin
      a_re <= buffer_re[update_column[0]][update_row];
      a_im <= buffer_im[update_column[0]][update_row];
      b_re <= buffer_re[update_column[0]][update_col];
      b_im <= buffer_im[update_column[0]][update_col];
    end
    norm_re_1 <= 41'(prefix_sum(47'(read_re), 47'(round), rounding & ~read_re[39]));
    norm_im_1 <= 41'(prefix_sum(47'(read_im), 47'(round), rounding & ~read_im[39]));
  end

  // update product -a * conj(b), two stages
  logic signed [36:0]  product_re;
  logic signed [36:0]  product_im;

  mtx_cmul #(.A_WIDTH(18), .B_WIDTH(18), .MODE(2), .NEGATE(1'b1)) u_cmul (
    .clk        (clk),
    .mode       (2'd2),
    .negate     (1'b1),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  // averaging and normalization, two stages beside the multiplier
  logic [2:0]          op_2;
  logic                valid_2;
  logic                bank_2;
  logic [4:0]          slot_2;
  logic                diagonal_2;
  logic signed [46:0]  norm_re_2;
  logic signed [46:0]  norm_im_2;
  logic                valid_3;
  logic                bank_3;
  logic [4:0]          slot_3;
  logic                keep_2;
  logic                load_3;
  logic                widen_3;
  logic                loaded_3;
  logic                count_3;
  logic [SLOTS-1:0]    write_3 [2];
  logic [SLOTS-1:0]    read_re_3 [2];
  logic [SLOTS-1:0]    read_im_3 [2];
  logic signed [23:0]  load_re_3;
  logic signed [23:0]  load_im_3;

  function automatic logic signed [23:0] saturate24(input logic signed [46:0] value);
    if (value > 47'sd8388607) return 24'sh7fffff;
    if (value < -47'sd8388608) return 24'sh800000;
    return value[23:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end
    else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // averaging narrows by the hop's shift, normalization widens by the common shift
  always_ff @(posedge clk) begin
    op_2 <= op_1;
    bank_2 <= bank_1;
    slot_2 <= slot_1;
    diagonal_2 <= diagonal_1;
    if (op_1 == OP_AVERAGE) begin
      norm_re_2 <= 47'(norm_re_1 >>> shift_average);
      norm_im_2 <= 47'(norm_im_1 >>> shift_average);
    end
    else begin
      norm_re_2 <= 47'(norm_re_1) <<< shift_normalize;
      norm_im_2 <= 47'(norm_im_1) <<< shift_normalize;
    end
  end

  // saturation and the diagonal load, with the controls of the accumulate stage decoded
  logic signed [23:0]  narrow_re;
  logic signed [23:0]  narrow_im;
  logic [46:0]         loaded;
  logic [22:0]         diagonal;

  assign narrow_re = saturate24(norm_re_2);
  assign narrow_im = saturate24(norm_im_2);

  // a diagonal outside [0, 2^23) saturates, and then the load clamps it, so the load is added beside the saturation
  assign loaded = prefix_sum(47'(norm_re_2[22:0]), 47'(diag_load), 1'b0);
  assign diagonal = ((norm_re_2[46:23] != '0) || (loaded[24:23] != 2'b00)) ? 23'h7fffff : loaded[22:0];

  assign keep_2 = (op_2 == OP_UPDATE);

  always_ff @(posedge clk) begin
    bank_3 <= bank_2;
    slot_3 <= slot_2;
    load_3 <= (op_2 == OP_AVERAGE) | (op_2 == OP_NORMALIZE);
    widen_3 <= (op_2 == OP_NORMALIZE);
    loaded_3 <= valid_2 & (op_2 == OP_AVERAGE) & diagonal_2;
    count_3 <= valid_2 & ((op_2 == OP_UPDATE) | (op_2 == OP_NORMALIZE));
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < SLOTS; t++) begin
        write_3[b][t] <= (bank_2 == 1'(b)) & (slot_2 == 5'(t));
        read_re_3[b][t] <= keep_2 & (bank_2 == 1'(b)) & (slot_2 == 5'(t));
        read_im_3[b][t] <= keep_2 & (bank_2 == 1'(b)) & (slot_2 == 5'(t));
      end
    end
    load_re_3 <= (op_2 == OP_AVERAGE && diagonal_2) ? {1'b0, diagonal} : narrow_re;
    load_im_3 <= narrow_im;
  end

  // factor loop, one cycle from the bank through the adder back into the bank
  logic signed [39:0]  current_re;
  logic signed [39:0]  current_im;
  logic signed [39:0]  addend_re;
  logic signed [39:0]  addend_im;
  logic signed [39:0]  next_re;
  logic signed [39:0]  next_im;

  always_comb begin
    current_re = '0;
    current_im = '0;
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < SLOTS; t++) begin
        current_re |= bank_re[b][t] & {40{read_re_3[b][t]}};
        current_im |= bank_im[b][t] & {40{read_im_3[b][t]}};
      end
    end
  end

  // a loaded entry is the narrowed value, placed at 2^-34 by the normalization pass
  always_comb begin
    if (!load_3) begin
      addend_re = 40'(product_re);
      addend_im = 40'(product_im);
    end
    else if (widen_3) begin
      addend_re = 40'(load_re_3) <<< 11;
      addend_im = 40'(load_im_3) <<< 11;
    end
    else begin
      addend_re = 40'(load_re_3);
      addend_im = 40'(load_im_3);
    end
  end
  assign next_re = 40'(prefix_sum(47'(current_re), 47'(addend_re), 1'b0));
  assign next_im = 40'(prefix_sum(47'(current_im), 47'(addend_im), 1'b0));

  // accumulation path: operands of every vector of the pass for the entry of the slot
  logic                accumulate_valid_1;
  logic                accumulate_bank_1;
  logic [4:0]          accumulate_slot_1;
  logic                accumulate_first_1;
  logic signed [11:0]  row_re [VECTORS];
  logic signed [11:0]  row_im [VECTORS];
  logic signed [11:0]  column_re [VECTORS];
  logic signed [11:0]  column_im [VECTORS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_valid_1 <= 1'b0;
    end
    else begin
      accumulate_valid_1 <= issue_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_bank_1 <= vector_bank;
    accumulate_slot_1 <= accumulate_slot;
    accumulate_first_1 <= vector_first;
    for (int v = 0; v < VECTORS; v++) begin
      row_re[v] <= vector[v*192 + 24*vector_row +: 12];
      row_im[v] <= vector[v*192 + 24*vector_row + 12 +: 12];
      column_re[v] <= vector[v*192 + 24*vector_col +: 12];
      column_im[v] <= vector[v*192 + 24*vector_col + 12 +: 12];
    end
  end

  // e_i conj(e_j) for each vector, two stages
  logic [VECTORS-1:0][SUM_WIDTH-1:0] terms_re;
  logic [VECTORS-1:0][SUM_WIDTH-1:0] terms_im;

  for (genvar v = 0; v < VECTORS; v++) begin : g_vector
    logic signed [24:0] term_re;
    logic signed [24:0] term_im;

    mtx_cmul #(.A_WIDTH(12), .B_WIDTH(12), .MODE(2)) u_cmul (
      .clk        (clk),
      .mode       (2'd2),
      .negate     (1'b0),
      .a_re       (row_re[v]),
      .a_im       (row_im[v]),
      .b_re       (column_re[v]),
      .b_im       (column_im[v]),
      .product_re (term_re),
      .product_im (term_im)
    );

    assign terms_re[v] = SUM_WIDTH'(term_re);
    assign terms_im[v] = SUM_WIDTH'(term_im);
  end

  logic                accumulate_valid_2;
  logic                accumulate_valid_3;
  logic                accumulate_valid_4;
  logic                accumulate_bank_2;
  logic                accumulate_bank_3;
  logic                accumulate_bank_4;
  logic [4:0]          accumulate_slot_2;
  logic [4:0]          accumulate_slot_3;
  logic                accumulate_first_2;
  logic                accumulate_first_3;
  logic [SLOTS-1:0]    accumulate_write_4 [2];
  logic [SLOTS-1:0]    accumulate_read_4 [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_valid_2 <= 1'b0;
      accumulate_valid_3 <= 1'b0;
      accumulate_valid_4 <= 1'b0;
    end
    else begin
      accumulate_valid_2 <= accumulate_valid_1;
      accumulate_valid_3 <= accumulate_valid_2;
      accumulate_valid_4 <= accumulate_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_bank_2 <= accumulate_bank_1;
    accumulate_bank_3 <= accumulate_bank_2;
    accumulate_bank_4 <= accumulate_bank_3;
    accumulate_slot_2 <= accumulate_slot_1;
    accumulate_slot_3 <= accumulate_slot_2;
    accumulate_first_2 <= accumulate_first_1;
    accumulate_first_3 <= accumulate_first_2;
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < SLOTS; t++) begin
        accumulate_write_4[b][t] <= (accumulate_bank_3 == 1'(b)) & (accumulate_slot_3 == 5'(t));
        accumulate_read_4[b][t] <= ~accumulate_first_3 & (accumulate_bank_3 == 1'(b)) & (accumulate_slot_3 == 5'(t));
      end
    end
  end

  // sum of the products of the pass, carry-save rows into one prefix adder
  function automatic logic [SUM_WIDTH-1:0] pass_sum(input logic [VECTORS-1:0][SUM_WIDTH-1:0] terms);
    logic [SUM_WIDTH-1:0] sum_row;
    logic [SUM_WIDTH-1:0] carry_row;
    logic [SUM_WIDTH-1:0] row;
    sum_row = terms[0];
    carry_row = '0;
    for (int v = 1; v < VECTORS; v++) begin
      if (v == 1) begin
        carry_row = terms[v];
      end
      else begin
        row = sum_row ^ carry_row ^ terms[v];
        carry_row = ((sum_row & carry_row) | (sum_row & terms[v]) | (carry_row & terms[v])) << 1;
        sum_row = row;
      end
    end
    return SUM_WIDTH'(prefix_sum(47'(sum_row), 47'(carry_row), 1'b0));
  endfunction

  logic signed [SUM_WIDTH-1:0] pass_re;
  logic signed [SUM_WIDTH-1:0] pass_im;

  always_ff @(posedge clk) begin
    pass_re <= pass_sum(terms_re);
    pass_im <= pass_sum(terms_im);
  end

  // accumulate loop, one cycle from the filling bank through the adder back into it
  logic signed [39:0]  accumulated_re;
  logic signed [39:0]  accumulated_im;
  logic signed [39:0]  accumulate_next_re;
  logic signed [39:0]  accumulate_next_im;

  always_comb begin
    accumulated_re = '0;
    accumulated_im = '0;
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < SLOTS; t++) begin
        accumulated_re |= bank_re[b][t] & {40{accumulate_read_4[b][t]}};
        accumulated_im |= bank_im[b][t] & {40{accumulate_read_4[b][t]}};
      end
    end
  end

  assign accumulate_next_re = 40'(prefix_sum(47'(accumulated_re), 47'(pass_re), 1'b0));
  assign accumulate_next_im = 40'(prefix_sum(47'(accumulated_im), 47'(pass_im), 1'b0));

  // one clock gate per bank
  logic [1:0] bank_clock;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((valid_3 & (bank_3 == 1'(b))) | (accumulate_valid_4 & (accumulate_bank_4 == 1'(b))) | ~rst_n),
      .scan_enable (scan_en),
      .gated_clk   (bank_clock[b])
    );

    // held in registers of their own, since an array written under two clocks reads back as a memory; the
    // two paths never write the same bank in one cycle
    logic [SLOTS-1:0][39:0] stored_re;
    logic [SLOTS-1:0][39:0] stored_im;

    always_ff @(posedge bank_clock[b]) begin
      for (int t = 0; t < SLOTS; t++) begin
        if (accumulate_valid_4 && accumulate_write_4[b][t]) begin
          stored_re[t] <= accumulate_next_re;
          stored_im[t] <= accumulate_next_im;
        end
        else if (valid_3 && write_3[b][t]) begin
          stored_re[t] <= next_re;
          stored_im[t] <= next_im;
        end
      end
    end

    assign bank_re[b] = stored_re;
    assign bank_im[b] = stored_im;
  end

  assign write_valid = valid_3;
  assign write_slot = slot_3;
  assign write_count = count_3;
  assign diagonal_value = loaded_3 ? load_re_3[22:0] : 23'd0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
    assign entry_re[s] = bank_re[bank_factor][s];
    assign entry_im[s] = bank_im[bank_factor][s];
  end

endmodule
