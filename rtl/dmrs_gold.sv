module dmrs_gold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [30:0] c_init,
  input  logic [14:0] offset,
  input  logic        advance,
  output logic        ready,
  output logic [7:0]  bits
);

  localparam int GOLD_OFFSET = 1600;

  // feedback of x^31 + x^3 + 1 and x^31 + x^3 + x^2 + x + 1 below the leading term
  localparam logic [30:0] FEEDBACK1 = 31'h0000_0009;
  localparam logic [30:0] FEEDBACK2 = 31'h0000_000f;

  function automatic logic [30:0] times_x(input logic [30:0] value, input logic [30:0] feedback);
    return {value[29:0], 1'b0} ^ (value[30] ? feedback : 31'd0);
  endfunction

  // column i = x^(2i) mod p, so squaring a residue is a fixed linear map
  function automatic logic [30:0][30:0] square_columns(input logic [30:0] feedback);
    logic [30:0][30:0] columns;
    logic [30:0]       power;
    power = 31'd1;
    for (int k = 0; k <= 60; k++) begin
      if (k % 2 == 0) columns[k / 2] = power;
      power = times_x(power, feedback);
    end
    return columns;
  endfunction

  localparam logic [30:0][30:0] SQUARE1 = square_columns(FEEDBACK1);
  localparam logic [30:0][30:0] SQUARE2 = square_columns(FEEDBACK2);

  function automatic logic [30:0] square(input logic [30:0] value, input logic [30:0][30:0] columns);
    logic [30:0] result;
    result = '0;
    for (int i = 0; i < 31; i++)
      if (value[i]) result = result ^ columns[i];
    return result;
  endfunction

  // window steps, bit i of a state = x(n + i)
  function automatic logic [30:0] step1(input logic [30:0] state);
    return {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] step2(input logic [30:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] step1_by8(input logic [30:0] state);
    logic [30:0] result;
    result = state;
    for (int i = 0; i < 8; i++) result = step1(result);
    return result;
  endfunction

  function automatic logic [30:0] step2_by8(input logic [30:0] state);
    logic [30:0] result;
    result = state;
    for (int i = 0; i < 8; i++) result = step2(result);
    return result;
  endfunction

  // The state at position N is r(T) applied to the start state, with r = x^N mod p and T one step.
  // r comes from square and multiply over the bits of N, then sum r_i T^i s0 takes one term a cycle.
  typedef enum logic [1:0] {
    IDLE,
    POWER,
    COMBINE,
    HOLD
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [14:0] exponent;
  logic [30:0] power1;
  logic [30:0] power2;
  logic [30:0] walk1;
  logic [30:0] walk2;
  logic [30:0] window1;
  logic [30:0] window2;

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else if (start) begin
      state <= POWER;
      count <= 5'd14;
    end else begin
      case (state)
        POWER: begin
          count <= (count == 5'd0) ? 5'd30 : count - 5'd1;
          if (count == 5'd0) state <= COMBINE;
        end
        COMBINE: begin
          count <= count - 5'd1;
          if (count == 5'd0) state <= HOLD;
        end
        default: ;
      endcase
    end
  end

  assign ready = (state == HOLD);

  // exponent
  always_ff @(posedge clk) begin
    if (start) begin
      exponent <= offset + 15'(GOLD_OFFSET);
      power1 <= 31'd1;
      power2 <= 31'd1;
    end else if (state == POWER) begin
      exponent <= {exponent[13:0], 1'b0};
      power1 <= exponent[14] ? times_x(square(power1, SQUARE1), FEEDBACK1) : square(power1, SQUARE1);
      power2 <= exponent[14] ? times_x(square(power2, SQUARE2), FEEDBACK2) : square(power2, SQUARE2);
    end else if (state == COMBINE) begin
      power1 <= {1'b0, power1[30:1]};
      power2 <= {1'b0, power2[30:1]};
    end
  end

  // combination and output window
  always_ff @(posedge clk) begin
    if (start) begin
      walk1 <= 31'd1;
      walk2 <= c_init;
      window1 <= '0;
      window2 <= '0;
    end else if (state == COMBINE) begin
      walk1 <= step1(walk1);
      walk2 <= step2(walk2);
      if (power1[0]) window1 <= window1 ^ walk1;
      if (power2[0]) window2 <= window2 ^ walk2;
    end else if (state == HOLD && advance) begin
      window1 <= step1_by8(window1);
      window2 <= step2_by8(window2);
    end
  end

  assign bits = window1[7:0] ^ window2[7:0];

endmodule
