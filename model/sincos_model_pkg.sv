package sincos_model_pkg;

  import sine_table_pkg::*;

  // s(f) for f = 0..16384 by linear interpolation of the quarter wave
  function automatic int quarter_sine(input int f);
    int index;
    int fraction;
    int low;
    int high;
    int product;
    if (f >= 16384) return int'(sine_value(9'd256));
    index = f / 64;
    fraction = f % 64;
    low = int'(sine_value(9'(index)));
    high = int'(sine_value(9'(index + 1)));
    product = (high - low) * fraction;
    return low + (product + 32) / 64;
  endfunction

  function automatic logic [31:0] sincos(input logic [15:0] phase);
    int f;
    int s;
    int c;
    logic signed [15:0] cos_value;
    logic signed [15:0] sin_value;
    f = int'(phase[13:0]);
    s = quarter_sine(f);
    c = quarter_sine(16384 - f);
    case (phase[15:14])
      2'd0: begin cos_value = 16'(c); sin_value = 16'(s); end
      2'd1: begin cos_value = 16'(-s); sin_value = 16'(c); end
      2'd2: begin cos_value = 16'(-c); sin_value = 16'(-s); end
      default: begin cos_value = 16'(s); sin_value = 16'(-c); end
    endcase
    return {sin_value, cos_value};
  endfunction

endpackage
