package est_model_pkg;

  import pucch_pkg::round_shift;
  import pucch_pkg::saturate;

  localparam longint SMOOTHING = 5461;

  function automatic longint component(input logic [255:0] word, input int c);
    return longint'(signed'(word[16 * c +: 16]));
  endfunction

  // y = x conj(r) / 2^15 for the 8 branches of one vector
  function automatic logic [255:0] derotate(input logic [255:0] x, input logic [31:0] r);
    longint r_i;
    longint r_q;
    longint x_i;
    longint x_q;
    logic [255:0] y;
    r_i = longint'(signed'(r[15:0]));
    r_q = longint'(signed'(r[31:16]));
    for (int b = 0; b < 8; b++) begin
      x_i = component(x, 2 * b);
      x_q = component(x, 2 * b + 1);
      y[32 * b +: 16] = 16'(saturate(round_shift(x_i * r_i + x_q * r_q, 15), 16));
      y[32 * b + 16 +: 16] = 16'(saturate(round_shift(x_q * r_i - x_i * r_q, 15), 16));
    end
    return y;
  endfunction

  // per-PRB estimate and residuals of one hop, vectors in the DMRS stream order
  function automatic void estimate_hop(input int prb_count, input int n_dmrs, input logic [255:0] x [384],
                                       input logic [31:0] seq [384], output logic [255:0] h [16],
                                       output logic [191:0] res [384]);
    int vectors;
    int first;
    longint sum [16];
    logic [255:0] y;
    longint difference;
    vectors = 12 * n_dmrs;
    for (int p = 0; p < 16; p++) h[p] = '0;
    for (int i = 0; i < 384; i++) res[i] = '0;
    for (int p = 0; p < prb_count; p++) begin
      first = p * vectors;
      for (int c = 0; c < 16; c++) sum[c] = 0;
      for (int i = first; i < first + vectors; i++) begin
        y = derotate(x[i], seq[i]);
        for (int c = 0; c < 16; c++) sum[c] += component(y, c);
      end
      for (int c = 0; c < 16; c++)
        h[p][16 * c +: 16] = 16'(saturate(round_shift(sum[c] * SMOOTHING, n_dmrs == 1 ? 16 : 17), 16));
      for (int i = first; i < first + vectors; i++) begin
        y = derotate(x[i], seq[i]);
        for (int c = 0; c < 16; c++) begin
          difference = component(y, c) - component(h[p], c);
          res[i][12 * c +: 12] = 12'(saturate(round_shift(difference, 4), 12));
        end
      end
    end
  endfunction

endpackage
