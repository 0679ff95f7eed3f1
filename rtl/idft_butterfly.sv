module idft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         radix,
  input  logic               clear,

  input  logic               in_valid,
  input  logic signed [16:0] in_real,
  input  logic signed [16:0] in_imag,

  output logic               out_valid,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // input collection
  logic [2:0]         count;
  logic               group_done;
  logic signed [16:0] held_real [4];
  logic signed [16:0] held_imag [4];

  assign group_done = in_valid && count == radix - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (in_valid) begin
      count <= group_done ? 3'd0 : count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !group_done) begin
      held_real[count[1:0]] <= in_real;
      held_imag[count[1:0]] <= in_imag;
    end
  end

  // sums and differences of the symmetric inputs
  logic signed [17:0] t1_real;
  logic signed [17:0] t1_imag;
  logic signed [17:0] t2_real;
  logic signed [17:0] t2_imag;
  logic signed [17:0] t3_real;
  logic signed [17:0] t3_imag;
  logic signed [17:0] t4_real;
  logic signed [17:0] t4_imag;
  logic signed [16:0] x0_real;
  logic signed [16:0] x0_imag;

  always_ff @(posedge clk) begin
    if (group_done) begin
      x0_real <= held_real[0];
      x0_imag <= held_imag[0];
      if (radix == 3'd2) begin
        t1_real <= 18'(in_real);
        t1_imag <= 18'(in_imag);
        t3_real <= '0;
        t3_imag <= '0;
      end else begin
        t1_real <= 18'(held_real[1]) + 18'(in_real);
        t1_imag <= 18'(held_imag[1]) + 18'(in_imag);
        t3_real <= 18'(held_real[1]) - 18'(in_real);
        t3_imag <= 18'(held_imag[1]) - 18'(in_imag);
      end
      case (radix)
        3'd4: begin
          t2_real <= 18'(held_real[2]);
          t2_imag <= 18'(held_imag[2]);
          t4_real <= '0;
          t4_imag <= '0;
        end
        3'd5: begin
          t2_real <= 18'(held_real[2]) + 18'(held_real[3]);
          t2_imag <= 18'(held_imag[2]) + 18'(held_imag[3]);
          t4_real <= 18'(held_real[2]) - 18'(held_real[3]);
          t4_imag <= 18'(held_imag[2]) - 18'(held_imag[3]);
        end
        default: begin
          t2_real <= '0;
          t2_imag <= '0;
          t4_real <= '0;
          t4_imag <= '0;
        end
      endcase
    end
  end

  // one product slot per input: X0, A1, B1, A2, B2
  logic       issue_active;
  logic [2:0] issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_active <= 1'b0;
      issue_slot <= '0;
    end else if (group_done) begin
      issue_active <= 1'b1;
      issue_slot <= '0;
    end else if (issue_active) begin
      issue_slot <= issue_slot + 3'd1;
      if (issue_slot == radix - 3'd1) begin
        issue_active <= 1'b0;
      end
    end
  end

  // constants in units of 2^-15
  logic signed [16:0] first_constant;
  logic signed [16:0] second_constant;

  always_comb begin
    first_constant = '0;
    second_constant = '0;
    case (radix)
      3'd2: begin
        if (issue_slot == 3'd1) first_constant = -17'sd32768;
      end
      3'd3: begin
        if (issue_slot == 3'd1) first_constant = -17'sd16384;
        if (issue_slot == 3'd2) first_constant = 17'sd28378;
      end
      3'd4: begin
        if (issue_slot == 3'd1) second_constant = -17'sd32768;
        if (issue_slot == 3'd2) first_constant = 17'sd32768;
        if (issue_slot == 3'd3) begin
          first_constant = -17'sd32768;
          second_constant = 17'sd32768;
        end
      end
      default: begin
        case (issue_slot)
          3'd1: begin
            first_constant = 17'sd10126;
            second_constant = -17'sd26510;
          end
          3'd2: begin
            first_constant = 17'sd31164;
            second_constant = 17'sd19261;
          end
          3'd3: begin
            first_constant = -17'sd26510;
            second_constant = 17'sd10126;
          end
          3'd4: begin
            first_constant = 17'sd19261;
            second_constant = -17'sd31164;
          end
          default: ;
        endcase
      end
    endcase
    if (issue_slot == 3'd0) begin
      first_constant = 17'sd32768;
      second_constant = 17'sd32768;
    end
  end

  // operands, slots 2 and 4 take the differences and no x0, and each multiplier has its own constant
  localparam int REAL = 0;
  localparam int IMAG = 1;

  logic signed [17:0] first_real;
  logic signed [17:0] first_imag;
  logic signed [17:0] second_real;
  logic signed [17:0] second_imag;
  logic signed [16:0] first_factor [2];
  logic signed [16:0] second_factor [2];
  logic signed [16:0] base_real;
  logic signed [16:0] base_imag;
  logic               difference_slot;

  assign difference_slot = issue_slot == 3'd2 || issue_slot == 3'd4;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      first_factor[part] <= first_constant;
      second_factor[part] <= second_constant;
    end
    if (difference_slot) begin
      first_real <= t3_real;
      first_imag <= t3_imag;
      second_real <= t4_real;
      second_imag <= t4_imag;
      base_real <= '0;
      base_imag <= '0;
    end else begin
      first_real <= t1_real;
      first_imag <= t1_imag;
      second_real <= t2_real;
      second_imag <= t2_imag;
      base_real <= x0_real;
      base_imag <= x0_imag;
    end
  end

  logic signed [26:0] first_high_real;
  logic signed [26:0] first_high_imag;
  logic signed [26:0] second_high_real;
  logic signed [26:0] second_high_imag;
  logic signed [26:0] first_low_real;
  logic signed [26:0] first_low_imag;
  logic signed [26:0] second_low_real;
  logic signed [26:0] second_low_imag;

  comb_multiplier #(.A_WIDTH(18), .B_WIDTH(17)) u_first_real (
    .clk          (clk),
    .a            (first_real),
    .b            (first_factor[REAL]),
    .high_product (first_high_real),
    .low_product  (first_low_real)
  );

  comb_multiplier #(.A_WIDTH(18), .B_WIDTH(17)) u_first_imag (
    .clk          (clk),
    .a            (first_imag),
    .b            (first_factor[IMAG]),
    .high_product (first_high_imag),
    .low_product  (first_low_imag)
  );

  comb_multiplier #(.A_WIDTH(18), .B_WIDTH(17)) u_second_real (
    .clk          (clk),
    .a            (second_real),
    .b            (second_factor[REAL]),
    .high_product (second_high_real),
    .low_product  (second_low_real)
  );

  comb_multiplier #(.A_WIDTH(18), .B_WIDTH(17)) u_second_imag (
    .clk          (clk),
    .a            (second_imag),
    .b            (second_factor[IMAG]),
    .high_product (second_high_imag),
    .low_product  (second_low_imag)
  );

  logic signed [16:0] base_real_delay;
  logic signed [16:0] base_imag_delay;
  logic signed [35:0] first_product_real;
  logic signed [35:0] first_product_imag;
  logic signed [35:0] second_product_real;
  logic signed [35:0] second_product_imag;

  always_ff @(posedge clk) begin
    base_real_delay <= base_real;
    base_imag_delay <= base_imag;
  end

  // each product of the slot whole, x0 going with the second one
  always_ff @(posedge clk) begin
    first_product_real <= (36'(first_high_real) <<< 8) + 36'(first_low_real);
    first_product_imag <= (36'(first_high_imag) <<< 8) + 36'(first_low_imag);
    second_product_real <= (36'(second_high_real) <<< 8) + 36'(second_low_real) + (36'(base_real_delay) <<< 15);
    second_product_imag <= (36'(second_high_imag) <<< 8) + 36'(second_low_imag) + (36'(base_imag_delay) <<< 15);
  end

  // the slot sum, then its result rounded to units of 2^-3
  logic signed [35:0] sum_real;
  logic signed [35:0] sum_imag;
  logic signed [23:0] result_real;
  logic signed [23:0] result_imag;

  always_ff @(posedge clk) begin
    sum_real <= first_product_real + second_product_real;
    sum_imag <= first_product_imag + second_product_imag;
  end

  always_ff @(posedge clk) begin
    result_real <= 24'((sum_real + 36'sd2048 - (sum_real < 0 ? 36'sd1 : 36'sd0)) >>> 12);
    result_imag <= 24'((sum_imag + 36'sd2048 - (sum_imag < 0 ? 36'sd1 : 36'sd0)) >>> 12);
  end

  // slot of the result, five cycles after the issue
  logic [4:0] result_valid;
  logic [2:0] result_slot [5];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[3:0], issue_active};
    end
  end

  always_ff @(posedge clk) begin
    result_slot[0] <= issue_slot;
    for (int i = 1; i < 5; i++) begin
      result_slot[i] <= result_slot[i-1];
    end
  end

  // captured results
  logic signed [23:0] x0_result_real;
  logic signed [23:0] x0_result_imag;
  logic signed [23:0] a1_real;
  logic signed [23:0] a1_imag;
  logic signed [23:0] b1_real;
  logic signed [23:0] b1_imag;
  logic signed [23:0] a2_real;
  logic signed [23:0] a2_imag;
  logic signed [23:0] b2_real;
  logic signed [23:0] b2_imag;

  always_ff @(posedge clk) begin
    if (result_valid[4]) begin
      case (result_slot[4])
        3'd0: begin
          x0_result_real <= result_real;
          x0_result_imag <= result_imag;
        end
        3'd1: begin
          a1_real <= result_real;
          a1_imag <= result_imag;
        end
        3'd2: begin
          b1_real <= result_real;
          b1_imag <= result_imag;
        end
        3'd3: begin
          a2_real <= result_real;
          a2_imag <= result_imag;
        end
        default: begin
          b2_real <= result_real;
          b2_imag <= result_imag;
        end
      endcase
    end
  end

  // emission, one output per cycle starting the cycle after the X0 result
  logic       emit_active;
  logic [2:0] emit_index;
  logic [2:0] next_index;

  always_comb begin
    next_index = emit_index;
    if (result_valid[4] && result_slot[4] == 3'd0) begin
      next_index = '0;
    end else if (emit_active) begin
      next_index = emit_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      emit_active <= 1'b0;
      emit_index <= '0;
    end else begin
      emit_index <= next_index;
      if (result_valid[4] && result_slot[4] == 3'd0) begin
        emit_active <= 1'b1;
      end else if (emit_active && emit_index == radix - 3'd1) begin
        emit_active <= 1'b0;
      end
    end
  end

  // Each emission's operand choice is decoded a cycle ahead. Radix 2 and 4 have no B term in emissions 1 and 3.
  logic [4:0] emit_choice;
  logic       direct_used;

  always_ff @(posedge clk) begin
    emit_choice <= 5'd1 << (next_index > 3'd4 ? 3'd4 : next_index);
    direct_used <= (next_index == 3'd1 && radix != 3'd2) || (next_index == 3'd3 && radix != 3'd4);
  end

  // the B term of emissions 1 and 3 is the result of this very cycle
  logic signed [23:0] emit_base_real;
  logic signed [23:0] emit_base_imag;
  logic signed [23:0] emit_term_real;
  logic signed [23:0] emit_term_imag;
  logic               subtract_real;
  logic               subtract_imag;
  logic signed [24:0] emit_real;
  logic signed [24:0] emit_imag;

  always_comb begin
    emit_base_real = ({24{emit_choice[0]}} & x0_result_real) | ({24{emit_choice[1] | emit_choice[2]}} & a1_real) |
                ({24{emit_choice[3] | emit_choice[4]}} & a2_real);
    emit_base_imag = ({24{emit_choice[0]}} & x0_result_imag) | ({24{emit_choice[1] | emit_choice[2]}} & a1_imag) |
                ({24{emit_choice[3] | emit_choice[4]}} & a2_imag);
    emit_term_real = ({24{direct_used}} & result_imag) | ({24{emit_choice[2]}} & b1_imag) |
                ({24{emit_choice[4]}} & b2_imag);
    emit_term_imag = ({24{direct_used}} & result_real) | ({24{emit_choice[2]}} & b1_real) |
                ({24{emit_choice[4]}} & b2_real);
    subtract_real = emit_choice[1] | emit_choice[3];
    subtract_imag = emit_choice[2] | emit_choice[4];
    emit_real = subtract_real ? 25'(emit_base_real) - 25'(emit_term_real) : 25'(emit_base_real) + 25'(emit_term_real);
    emit_imag = subtract_imag ? 25'(emit_base_imag) - 25'(emit_term_imag) : 25'(emit_base_imag) + 25'(emit_term_imag);
  end

  logic               emitted_valid;
  logic signed [24:0] emitted_real;
  logic signed [24:0] emitted_imag;

  always_ff @(posedge clk) begin
    emitted_real <= emit_real;
    emitted_imag <= emit_imag;
  end

  // stage scaling, 2^-3 for radix 2 and 2^-4 otherwise, then saturation
  logic signed [24:0] scaled_real;
  logic signed [24:0] scaled_imag;

  always_comb begin
    if (radix == 3'd2) begin
      scaled_real = (emitted_real + 25'sd4 - (emitted_real < 0 ? 25'sd1 : 25'sd0)) >>> 3;
      scaled_imag = (emitted_imag + 25'sd4 - (emitted_imag < 0 ? 25'sd1 : 25'sd0)) >>> 3;
    end else begin
      scaled_real = (emitted_real + 25'sd8 - (emitted_real < 0 ? 25'sd1 : 25'sd0)) >>> 4;
      scaled_imag = (emitted_imag + 25'sd8 - (emitted_imag < 0 ? 25'sd1 : 25'sd0)) >>> 4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      emitted_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      emitted_valid <= emit_active;
      out_valid <= emitted_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_real <= scaled_real > 25'sd32767 ? 16'sh7fff : (scaled_real < -25'sd32768 ? 16'sh8000 : 16'(scaled_real));
    out_imag <= scaled_imag > 25'sd32767 ? 16'sh7fff : (scaled_imag < -25'sd32768 ? 16'sh8000 : 16'(scaled_imag));
  end

endmodule
