package mtx_model_pkg;

  import pucch_pkg::round_shift;
  import pucch_pkg::saturate;

  localparam int ENTRIES = 36;

  // lower triangle in column order: (0,0) (1,0) .. (7,0) (1,1) .. (7,7)
  function automatic int entry_index(input int row, input int column);
    return column * 8 - (column * (column - 1)) / 2 + (row - column);
  endfunction

  function automatic longint unsigned_saturate(input longint value, input int width);
    longint high;
    high = (64'sd1 <<< width) - 1;
    if (value > high) return high;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic int floor_log2(input longint value);
    int position;
    position = -1;
    for (int b = 0; b < 63; b++) begin
      if (value[b]) position = b;
    end
    return position;
  endfunction

  function automatic longint field(input logic [255:0] word, input int index, input int width);
    logic [31:0] bits;
    bits = word[index * width +: 32];
    return longint'(signed'(bits << (32 - width))) >>> (32 - width);
  endfunction

  // seed table: Y0 = round(2^20 / sqrt(N)) with N/256 the midpoint of the interval, C = round(Y0^3 / 2^30)
  function automatic void rsqrt_seed(input int index, output longint seed, output longint cube);
    longint n;
    longint low;
    longint high;
    longint middle;
    if (index < 128) n = 257 + 2 * index;
    else n = 514 + 4 * (index - 128);
    low = 0;
    high = 65536;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if ((2 * middle - 1) * (2 * middle - 1) * n <= (64'sd1 <<< 42)) low = middle;
      else high = middle;
    end
    seed = low;
    cube = round_shift(seed * seed * seed, 30);
  endfunction

  // x > 0 and below 2^83; 1/sqrt(x) = (result / 2^17) * 2^-half_exponent
  function automatic void rsqrt_eval(input logic [82:0] x, output longint result, output int half_exponent);
    int position;
    int drop;
    longint truncated;
    longint mantissa;
    int index;
    longint seed;
    longint cube;
    longint newton;
    position = -1;
    for (int b = 0; b < 83; b++) begin
      if (x[b]) position = b;
    end
    half_exponent = position / 2;
    drop = 2 * half_exponent - 22;
    if (drop > 0) begin
      truncated = longint'(x >> drop);
      mantissa = longint'((84'(x) + (84'd1 << (drop - 1))) >> drop);
    end
    else begin
      truncated = longint'(x) <<< (-drop);
      mantissa = truncated;
    end
    mantissa = unsigned_saturate(mantissa, 24);
    if (truncated[23]) index = 128 + int'(truncated[22:16]);
    else index = int'(truncated[21:15]);
    rsqrt_seed(index, seed, cube);
    newton = 3 * seed * (64'sd1 <<< 24) - mantissa * cube;
    result = unsigned_saturate(round_shift(newton, 24), 17);
  endfunction

  // inner narrowing to 25 bits for a factor entry and to 41 bits for the solve's values
  function automatic longint scale(input longint value, input int pre_shift, input longint mantissa,
                                   input int post_shift, input int inner, input int width);
    longint narrowed;
    narrowed = saturate(round_shift(value, pre_shift), inner);
    return saturate(round_shift(narrowed * mantissa, post_shift), width);
  endfunction

  // covariance, averaging, loading, normalization and factorization of one hop
  function automatic void factor_hop(input int n_res, input logic [191:0] res [384], input int cov_shift,
      input logic [23:0] diag_load, output longint factor_re [ENTRIES], output longint factor_im [ENTRIES],
      output longint inverse [8], output int exponent [8], output int normalize, output logic pivot_clamped);

    longint acc_re [ENTRIES];
    longint acc_im [ENTRIES];
    longint diagonal_or;
    longint er [8];
    longint ei [8];
    longint pivot;
    longint y;
    int half_exponent;
    int n;

    // covariance
    for (int k = 0; k < ENTRIES; k++) begin
      acc_re[k] = 0;
      acc_im[k] = 0;
    end
    for (int v = 0; v < n_res; v++) begin
      for (int b = 0; b < 8; b++) begin
        er[b] = field({64'd0, res[v]}, 2 * b, 12);
        ei[b] = field({64'd0, res[v]}, 2 * b + 1, 12);
      end
      for (int c = 0; c < 8; c++) begin
        for (int r = c; r < 8; r++) begin
          n = entry_index(r, c);
          acc_re[n] += er[r] * er[c] + ei[r] * ei[c];
          acc_im[n] += ei[r] * er[c] - er[r] * ei[c];
        end
      end
    end

    // averaging and diagonal loading
    diagonal_or = 0;
    for (int c = 0; c < 8; c++) begin
      for (int r = c; r < 8; r++) begin
        n = entry_index(r, c);
        acc_re[n] = saturate(round_shift(acc_re[n], cov_shift), 24);
        acc_im[n] = saturate(round_shift(acc_im[n], cov_shift), 24);
        if (r == c) begin
          acc_re[n] = unsigned_saturate(acc_re[n] + longint'(diag_load), 23);
          diagonal_or |= acc_re[n];
        end
      end
    end

    // normalization
    normalize = (diagonal_or == 0) ? 0 : 22 - floor_log2(diagonal_or);
    for (int k = 0; k < ENTRIES; k++) begin
      acc_re[k] = saturate(acc_re[k] <<< normalize, 24) <<< 11;
      acc_im[k] = saturate(acc_im[k] <<< normalize, 24) <<< 11;
    end

    // cholesky
    for (int k = 0; k < ENTRIES; k++) begin
      factor_re[k] = 0;
      factor_im[k] = 0;
    end
    pivot_clamped = 1'b0;
    for (int k = 0; k < 8; k++) begin
      pivot = acc_re[entry_index(k, k)];
      if (pivot <= 0) begin
        pivot = 1;
        pivot_clamped = 1'b1;
      end
      rsqrt_eval(pivot, y, half_exponent);
      inverse[k] = y;
      exponent[k] = 17 - half_exponent;
      for (int r = k + 1; r < 8; r++) begin
        n = entry_index(r, k);
        factor_re[n] = scale(acc_re[n] <<< 8, 19 - exponent[k], y, 23, 25, 18);
        factor_im[n] = scale(acc_im[n] <<< 8, 19 - exponent[k], y, 23, 25, 18);
      end
      for (int c = k + 1; c < 8; c++) begin
        for (int r = c; r < 8; r++) begin
          longint ar;
          longint ai;
          longint br;
          longint bi;
          ar = factor_re[entry_index(r, k)];
          ai = factor_im[entry_index(r, k)];
          br = factor_re[entry_index(c, k)];
          bi = factor_im[entry_index(c, k)];
          n = entry_index(r, c);
          acc_re[n] -= ar * br + ai * bi;
          acc_im[n] -= ai * br - ar * bi;
        end
      end
    end

  endfunction

  function automatic void solve_hop(input int prb_count, input int n_res, input logic [191:0] res [384],
      input logic [255:0] h [16], input int cov_shift, input logic [23:0] diag_load,
      output logic [255:0] w [16], output logic [5:0] w_exp [16], output logic [15:0] sinr,
      output logic pivot_clamped);

    longint factor_re [ENTRIES];
    longint factor_im [ENTRIES];
    longint inverse [8];
    int exponent [8];
    int normalize;
    int n;
    longint hop_sinr;

    factor_hop(n_res, res, cov_shift, diag_load, factor_re, factor_im, inverse, exponent, normalize, pivot_clamped);

    // solve per prb
    hop_sinr = 65535;
    for (int p = 0; p < 16; p++) begin
      w[p] = '0;
      w_exp[p] = '0;
    end
    for (int p = 0; p < prb_count; p++) begin
      longint hr [8];
      longint hi [8];
      longint zr [8];
      longint zi [8];
      longint wr [8];
      longint wi [8];
      longint magnitude_or;
      longint tr;
      longint ti;
      logic [82:0] g;
      logic signed [127:0] square;
      longint yg;
      longint yq;
      int hg;
      int shift;
      longint largest;
      int length;
      int block_exponent;
      int natural;
      int sinr_shift;
      logic [83:0] sinr_wide;
      longint prb_sinr;

      magnitude_or = 0;
      for (int b = 0; b < 8; b++) begin
        hr[b] = field(h[p], 2 * b, 16);
        hi[b] = field(h[p], 2 * b + 1, 16);
        magnitude_or |= (hr[b] < 0) ? -hr[b] : hr[b];
        magnitude_or |= (hi[b] < 0) ? -hi[b] : hi[b];
      end

      if (magnitude_or == 0) begin
        prb_sinr = 0;
      end
      else begin
        shift = 14 - floor_log2(magnitude_or);
        if (shift < 0) shift = 0;

        // forward substitution
        g = 0;
        for (int r = 0; r < 8; r++) begin
          tr = (hr[r] <<< shift) <<< 18;
          ti = (hi[r] <<< shift) <<< 18;
          for (int c = 0; c < r; c++) begin
            n = entry_index(r, c);
            tr -= factor_re[n] * zr[c] - factor_im[n] * zi[c];
            ti -= factor_re[n] * zi[c] + factor_im[n] * zr[c];
          end
          zr[r] = scale(tr, 17 - exponent[r], inverse[r], 17, 41, 40);
          zi[r] = scale(ti, 17 - exponent[r], inverse[r], 17, 41, 40);
          square = 128'(zr[r]) * 128'(zr[r]) + 128'(zi[r]) * 128'(zi[r]);
          g += 83'(square);
        end

        // reciprocal of g
        sinr_shift = 25 + 2 * shift - normalize;
        sinr_wide = (84'(g) + (84'd1 << (sinr_shift - 1))) >> sinr_shift;
        prb_sinr = (sinr_wide > 84'hffff) ? 65535 : longint'(sinr_wide);
        rsqrt_eval((g < (83'd1 << 26)) ? (83'd1 << 26) : g, yg, hg);
        yq = scale(yg, 0, yg, 17, 41, 40);
        for (int r = 0; r < 8; r++) begin
          zr[r] = scale(zr[r] <<< 9, 2 * hg - 26, yq, 17, 41, 40);
          zi[r] = scale(zi[r] <<< 9, 2 * hg - 26, yq, 17, 41, 40);
        end

        // back substitution
        for (int r = 7; r >= 0; r--) begin
          tr = zr[r] <<< 14;
          ti = zi[r] <<< 14;
          for (int c = 7; c > r; c--) begin
            n = entry_index(c, r);
            tr -= factor_re[n] * wr[c] + factor_im[n] * wi[c];
            ti -= factor_re[n] * wi[c] - factor_im[n] * wr[c];
          end
          wr[r] = scale(tr, 17 - exponent[r], inverse[r], 17, 41, 40);
          wi[r] = scale(ti, 17 - exponent[r], inverse[r], 17, 41, 40);
        end

        // block floating point
        largest = 0;
        for (int b = 0; b < 8; b++) begin
          if (((wr[b] < 0) ? -wr[b] : wr[b]) > largest) largest = (wr[b] < 0) ? -wr[b] : wr[b];
          if (((wi[b] < 0) ? -wi[b] : wi[b]) > largest) largest = (wi[b] < 0) ? -wi[b] : wi[b];
        end
        if (largest == 0) begin
          block_exponent = 0;
          natural = 16 - shift;
        end
        else begin
          length = floor_log2(largest) + 1;
          natural = length - 15;
          block_exponent = 16 - shift - natural;
          if (block_exponent < 0) begin
            block_exponent = 0;
            natural = 16 - shift;
          end
        end
        w_exp[p] = 6'(block_exponent);
        for (int b = 0; b < 8; b++) begin
          w[p][32 * b +: 16] = 16'(saturate(round_shift(wr[b] <<< 14, natural + 14), 16));
          w[p][32 * b + 16 +: 16] = 16'(saturate(round_shift(wi[b] <<< 14, natural + 14), 16));
        end
      end
      if (prb_sinr < hop_sinr) hop_sinr = prb_sinr;
    end
    sinr = 16'(hop_sinr);
  endfunction

endpackage
