package mtx_stimulus_pkg;

  // approximately normal, standard deviation sigma
  function automatic int noise(input int sigma);
    int sum;
    sum = 0;
    for (int k = 0; k < 12; k++) begin
      sum += int'($urandom_range(0, 1023));
    end
    return ((sum - 6138) * sigma) / 1024;
  endfunction

  function automatic int clip(input int value, input int width);
    int high;
    high = (1 << (width - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int ceil_log2(input int value);
    int result;
    result = 0;
    while ((1 << result) < value) result++;
    return result;
  endfunction

  // residuals: white noise plus up to two interferers with random spatial signatures, each with symbols of its
  // own on every branch or, coherent, one symbol for all branches
  function automatic void make_residuals(input int n_res, input int sigma, input int interferers,
                                         input int level, input bit rank_one, input bit coherent,
                                         output logic [191:0] res [384]);
    int gr [2][8];
    int gi [2][8];
    int sr;
    int si;
    int vr;
    int vi;
    int common_r;
    int common_i;
    int symbol_r [2];
    int symbol_i [2];
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 8; b++) begin
        gr[k][b] = int'($urandom_range(0, 2000)) - 1000;
        gi[k][b] = int'($urandom_range(0, 2000)) - 1000;
      end
    end
    for (int v = 0; v < 384; v++) begin
      res[v] = '0;
      common_r = noise(sigma);
      common_i = noise(sigma);
      if (coherent) begin
        for (int k = 0; k < interferers; k++) begin
          symbol_r[k] = ($urandom_range(0, 1) == 0) ? level : -level;
          symbol_i[k] = ($urandom_range(0, 1) == 0) ? level : -level;
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (rank_one) begin
          vr = common_r;
          vi = common_i;
        end
        else begin
          vr = noise(sigma);
          vi = noise(sigma);
        end
        for (int k = 0; k < interferers; k++) begin
          if (coherent) begin
            sr = symbol_r[k];
            si = symbol_i[k];
          end
          else begin
            sr = ($urandom_range(0, 1) == 0) ? level : -level;
            si = ($urandom_range(0, 1) == 0) ? level : -level;
          end
          vr += (gr[k][b] * sr - gi[k][b] * si) / 1414;
          vi += (gr[k][b] * si + gi[k][b] * sr) / 1414;
        end
        res[v][24*b +: 12] = 12'(clip(vr, 12));
        res[v][24*b+12 +: 12] = 12'(clip(vi, 12));
      end
      if (v >= n_res) res[v] = '0;
    end
  endfunction

  function automatic logic [255:0] make_estimate(input int level);
    logic [255:0] word;
    for (int c = 0; c < 16; c++) begin
      word[16*c +: 16] = 16'(clip(int'($urandom_range(0, 2 * level)) - level, 16));
    end
    return word;
  endfunction

endpackage
