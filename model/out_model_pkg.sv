package out_model_pkg;

  import pucch_pkg::*;
  import sincos_model_pkg::*;

  // combiner
  function automatic void combine_point(input logic [255:0] x, input logic [255:0] w, input logic [5:0] exponent,
      output logic [31:0] point);
    longint real_sum;
    longint imag_sum;
    longint xr;
    longint xi;
    longint wr;
    longint wi;
    real_sum = 0;
    imag_sum = 0;
    for (int b = 0; b < 8; b++) begin
      xr = longint'($signed(x[32*b +: 16]));
      xi = longint'($signed(x[32*b+16 +: 16]));
      wr = longint'($signed(w[32*b +: 16]));
      wi = longint'($signed(w[32*b+16 +: 16]));
      real_sum += wr * xr + wi * xi;
      imag_sum += wr * xi - wi * xr;
    end
    point[15:0] = 16'(saturate(round_shift(real_sum, int'(exponent)), 16));
    point[31:16] = 16'(saturate(round_shift(imag_sum, int'(exponent)), 16));
  endfunction

  // transform plan: the first stage is always radix 4, the others factor 3P
  function automatic int stage_count(input int m);
    case (m / 12)
      1: return 2;
      2, 3, 4, 5: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int stage_radix(input int m, input int stage);
    int radices [4];
    radices = '{4, 3, 1, 1};
    case (m / 12)
      1: radices = '{4, 3, 1, 1};
      2: radices = '{4, 3, 2, 1};
      3: radices = '{4, 3, 3, 1};
      4: radices = '{4, 4, 3, 1};
      5: radices = '{4, 5, 3, 1};
      6: radices = '{4, 3, 3, 2};
      8: radices = '{4, 4, 3, 2};
      9: radices = '{4, 3, 3, 3};
      10: radices = '{4, 5, 3, 2};
      12: radices = '{4, 4, 3, 3};
      15: radices = '{4, 5, 3, 3};
      16: radices = '{4, 4, 4, 3};
      default: radices = '{4, 3, 1, 1};
    endcase
    return radices[stage];
  endfunction

  function automatic int output_gain(input int m);
    case (m)
      12: return 18919;
      24: return 13377;
      36: return 21845;
      48: return 18919;
      60: return 16921;
      72: return 15447;
      96: return 13377;
      108: return 25225;
      120: return 11965;
      144: return 21845;
      180: return 19539;
      192: return 18919;
      default: return 0;
    endcase
  endfunction

  function automatic longint twiddle_step(input int m);
    return ((64'd1 << 32) + longint'(m / 2)) / longint'(m);
  endfunction

  function automatic logic [15:0] twiddle_phase(input int m, input int index);
    longint product;
    product = longint'(index) * twiddle_step(m) + 32768;
    return 16'(product >> 16);
  endfunction

  // a pending twiddle of index 0 multiplies by exactly one
  function automatic void twiddle(input int m, input int index, input longint a_real, input longint a_imag,
      output longint v_real, output longint v_imag);
    logic [31:0] value;
    longint c;
    longint s;
    value = sincos(twiddle_phase(m, index));
    c = longint'($signed(value[15:0]));
    s = longint'($signed(value[31:16]));
    if (index == 0) begin
      c = 32768;
      s = 0;
    end
    v_real = round_shift(a_real * c - a_imag * s, 15);
    v_imag = round_shift(a_real * s + a_imag * c, 15);
  endfunction

  // butterfly constants in units of 2^-15, per radix and product slot
  function automatic void butterfly_constants(input int radix, input int slot, output longint first,
      output longint second);
    first = 0;
    second = 0;
    case (radix)
      2: if (slot == 1) first = -32768;
      3: begin
        if (slot == 1) first = -16384;
        if (slot == 2) first = 28378;
      end
      4: begin
        if (slot == 1) second = -32768;
        if (slot == 2) first = 32768;
        if (slot == 3) begin
          first = -32768;
          second = 32768;
        end
      end
      default: begin
        if (slot == 1) begin
          first = 10126;
          second = -26510;
        end
        if (slot == 2) begin
          first = 31164;
          second = 19261;
        end
        if (slot == 3) begin
          first = -26510;
          second = 10126;
        end
        if (slot == 4) begin
          first = 19261;
          second = -31164;
        end
      end
    endcase
    if (slot == 0) begin
      first = 32768;
      second = 32768;
    end
  endfunction

  // radix 2 to 5 butterfly on 17-bit inputs, outputs sat16(round(X / 2^e))
  function automatic void butterfly(input int radix, input longint x_real [5], input longint x_imag [5],
      output longint y_real [5], output longint y_imag [5]);
    longint t_real [5];
    longint t_imag [5];
    longint product_real [5];
    longint product_imag [5];
    longint first;
    longint second;
    longint out_real;
    longint out_imag;
    int shift;
    int order [5];
    t_real = '{0, 0, 0, 0, 0};
    t_imag = '{0, 0, 0, 0, 0};
    if (radix == 2) begin
      t_real[1] = x_real[1];
      t_imag[1] = x_imag[1];
    end else begin
      t_real[1] = x_real[1] + x_real[radix-1];
      t_imag[1] = x_imag[1] + x_imag[radix-1];
      t_real[3] = x_real[1] - x_real[radix-1];
      t_imag[3] = x_imag[1] - x_imag[radix-1];
    end
    if (radix == 4) begin
      t_real[2] = x_real[2];
      t_imag[2] = x_imag[2];
    end
    if (radix == 5) begin
      t_real[2] = x_real[2] + x_real[3];
      t_imag[2] = x_imag[2] + x_imag[3];
      t_real[4] = x_real[2] - x_real[3];
      t_imag[4] = x_imag[2] - x_imag[3];
    end

    // slots 0, 1, 3 carry x0 and use t1, t2; slots 2, 4 use t3, t4
    for (int slot = 0; slot < 5; slot++) begin
      butterfly_constants(radix, slot, first, second);
      if (slot == 2 || slot == 4) begin
        product_real[slot] = round_shift(first * t_real[3] + second * t_real[4], 12);
        product_imag[slot] = round_shift(first * t_imag[3] + second * t_imag[4], 12);
      end else begin
        product_real[slot] = round_shift(first * t_real[1] + second * t_real[2] + 32768 * x_real[0], 12);
        product_imag[slot] = round_shift(first * t_imag[1] + second * t_imag[2] + 32768 * x_imag[0], 12);
      end
    end
    if (radix == 2) begin
      product_real[2] = 0;
      product_imag[2] = 0;
    end
    if (radix == 4) begin
      product_real[4] = 0;
      product_imag[4] = 0;
    end

    case (radix)
      2: order = '{0, 1, 0, 0, 0};
      3: order = '{0, 1, 2, 0, 0};
      4: order = '{0, 1, 3, 2, 0};
      default: order = '{0, 1, 4, 2, 3};
    endcase
    shift = (radix == 2) ? 3 : 4;
    for (int emit = 0; emit < radix; emit++) begin
      case (emit)
        0: begin
          out_real = product_real[0];
          out_imag = product_imag[0];
        end
        1: begin
          out_real = product_real[1] - product_imag[2];
          out_imag = product_imag[1] + product_real[2];
        end
        2: begin
          out_real = product_real[1] + product_imag[2];
          out_imag = product_imag[1] - product_real[2];
        end
        3: begin
          out_real = product_real[3] - product_imag[4];
          out_imag = product_imag[3] + product_real[4];
        end
        default: begin
          out_real = product_real[3] + product_imag[4];
          out_imag = product_imag[3] - product_real[4];
        end
      endcase
      y_real[order[emit]] = saturate(round_shift(out_real, shift), 16);
      y_imag[order[emit]] = saturate(round_shift(out_imag, shift), 16);
    end
  endfunction

  // mixed-radix decimation in frequency, stored values 16 bits, twiddles applied when a stage reads
  function automatic void idft_block(input int m, input logic [31:0] y [192], output logic [31:0] x [192]);
    longint data_real [192];
    longint data_imag [192];
    longint next_real [192];
    longint next_imag [192];
    longint in_real [5];
    longint in_imag [5];
    longint out_real [5];
    longint out_imag [5];
    int stages;
    int radix;
    int span;
    int sub;
    int previous_radix;
    int previous_stride;
    int position;
    int index;
    int gain;
    int weight;
    int digit;
    int rest;

    for (int n = 0; n < 192; n++) x[n] = '0;
    for (int k = 0; k < m; k++) begin
      data_real[k] = longint'($signed(y[k][15:0]));
      data_imag[k] = longint'($signed(y[k][31:16]));
    end

    stages = stage_count(m);
    span = m;
    previous_radix = 1;
    previous_stride = 1;
    for (int stage = 0; stage < stages; stage++) begin
      radix = stage_radix(m, stage);
      sub = span / radix;
      for (int base = 0; base < m; base += span) begin
        for (int k0 = 0; k0 < sub; k0++) begin
          for (int q = 0; q < radix; q++) begin
            position = base + q * sub + k0;
            if (stage == 0) begin
              in_real[q] = data_real[position];
              in_imag[q] = data_imag[position];
            end else begin
              index = (position % span) * ((position / span) % previous_radix) * previous_stride;
              twiddle(m, index, data_real[position], data_imag[position], in_real[q], in_imag[q]);
            end
          end
          butterfly(radix, in_real, in_imag, out_real, out_imag);
          for (int q = 0; q < radix; q++) begin
            next_real[base + q * sub + k0] = out_real[q];
            next_imag[base + q * sub + k0] = out_imag[q];
          end
        end
      end
      data_real = next_real;
      data_imag = next_imag;
      if (stage > 0) previous_stride = previous_stride * previous_radix;
      previous_radix = radix;
      span = sub;
    end

    // digit reversal and output gain
    gain = output_gain(m);
    for (int n = 0; n < m; n++) begin
      position = 0;
      rest = n;
      span = m;
      for (int stage = 0; stage < stages; stage++) begin
        radix = stage_radix(m, stage);
        span = span / radix;
        digit = rest % radix;
        rest = rest / radix;
        position += digit * span;
      end
      x[n][15:0] = 16'(saturate(round_shift(data_real[position] * gain, 14), 16));
      x[n][31:16] = 16'(saturate(round_shift(data_imag[position] * gain, 14), 16));
    end
  endfunction

  // orthogonal cover removal of a format 4 block
  function automatic void despread_block(input logic occ_len4, input logic [1:0] occ_idx,
      input logic [31:0] y [192], output logic [31:0] d [192], output int count);
    int spread;
    int segment_length;
    int turns;
    longint sum_real;
    longint sum_imag;
    longint y_real;
    longint y_imag;
    for (int i = 0; i < 192; i++) d[i] = '0;
    spread = occ_len4 ? 4 : 2;
    segment_length = 12 / spread;
    count = segment_length;
    for (int i = 0; i < segment_length; i++) begin
      sum_real = 0;
      sum_imag = 0;
      for (int j = 0; j < spread; j++) begin
        y_real = longint'($signed(y[i + j * segment_length][15:0]));
        y_imag = longint'($signed(y[i + j * segment_length][31:16]));
        turns = (int'(occ_idx) * j * (4 / spread)) % 4;
        case (turns)
          0: begin sum_real += y_real; sum_imag += y_imag; end
          1: begin sum_real -= y_imag; sum_imag += y_real; end
          2: begin sum_real -= y_real; sum_imag -= y_imag; end
          default: begin sum_real += y_imag; sum_imag -= y_real; end
        endcase
      end
      d[i][15:0] = 16'(saturate(round_shift(sum_real, spread == 4 ? 2 : 1), 16));
      d[i][31:16] = 16'(saturate(round_shift(sum_imag, spread == 4 ? 2 : 1), 16));
    end
  endfunction

endpackage
