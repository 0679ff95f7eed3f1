package pucch_model_pkg;

  import pucch_pkg::*;

  localparam int MAX_VECTORS = 2688;
  localparam int MAX_POINTS = 2304;
  localparam int MAX_HOP_DMRS = 384;

  function automatic int prb_count_of(input desc_t desc);
    return int'(desc.prb_count_m1) + 1;
  endfunction

  function automatic int cover_length(input desc_t desc);
    return desc.occ_len4 ? 4 : 2;
  endfunction

  function automatic int dmrs_entry_index(input desc_t desc);
    return (int'(desc.symbol_count) - 4) * 4 + int'(desc.hopping) * 2 + int'(desc.add_dmrs);
  endfunction

  // every field rule but the dmrs position one
  function automatic logic field_error(input desc_t desc);
    int count;
    count = prb_count_of(desc);
    if (!prb_count_allowed(5'(count))) return 1'b1;
    if (desc.symbol_count < 4 || desc.symbol_count > 14) return 1'b1;
    if (int'(desc.start_symbol) + int'(desc.symbol_count) > 14) return 1'b1;
    if (desc.hop_mode == 2'd3) return 1'b1;
    if (desc.slot >= 8'd160) return 1'b1;
    if (int'(desc.prb_start0) + count > 275) return 1'b1;
    if (desc.hopping && int'(desc.prb_start1) + count > 275) return 1'b1;
    if (desc.format4 && (count != 1 || int'(desc.occ_idx) >= cover_length(desc))) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int ones(input logic [13:0] mask);
    int count;
    count = 0;
    for (int i = 0; i < 14; i++) count += int'(mask[i]);
    return count;
  endfunction

  // dmrs masks of both hops, relative to the first symbol of the resource
  function automatic void hop_masks(input desc_t desc, input logic [13:0] dmrs_table [44],
      output logic [13:0] mask0, output logic [13:0] mask1, output logic error);
    logic [13:0] in_resource;
    logic [13:0] first_half;
    logic [13:0] entry;
    int half;
    mask0 = '0;
    mask1 = '0;
    error = 1'b1;
    if (field_error(desc)) return;
    half = int'(desc.symbol_count) / 2;
    in_resource = 14'((1 << int'(desc.symbol_count)) - 1);
    first_half = 14'((1 << half) - 1);
    entry = dmrs_table[dmrs_entry_index(desc)] & in_resource;
    mask0 = entry & first_half;
    mask1 = entry & ~first_half;
    error = (entry == '0) || (entry == in_resource) || (ones(mask0) > 2) || (ones(mask1) > 2);
  endfunction

  function automatic logic desc_error(input desc_t desc, input logic [13:0] dmrs_table [44]);
    logic [13:0] mask0;
    logic [13:0] mask1;
    logic error;
    hop_masks(desc, dmrs_table, mask0, mask1, error);
    return error;
  endfunction

  function automatic int ceil_log2(input int value);
    int shift;
    shift = 0;
    while ((1 << shift) < value) shift++;
    return shift;
  endfunction

  // estimate and weights of one hop with dmrs
  function automatic void solve_one_hop(input desc_t desc, input int hop, input logic [13:0] mask,
      input logic [23:0] phase_table [90], input logic [23:0] diag_load, input logic [255:0] vectors [MAX_VECTORS],
      output logic [255:0] weights [16], output logic [5:0] exponents [16], output logic [15:0] sinr,
      output logic pivot_clamped);
    logic [255:0] x [MAX_HOP_DMRS];
    logic [31:0] seq [MAX_HOP_DMRS];
    logic [255:0] estimates [16];
    logic [191:0] residuals [MAX_HOP_DMRS];
    int count;
    int dmrs_count;
    int index;
    int sequence_length;
    count = prb_count_of(desc);
    dmrs_count = ones(mask);
    for (int i = 0; i < MAX_HOP_DMRS; i++) x[i] = '0;

    // dmrs vectors in prb-major order
    index = 0;
    for (int p = 0; p < count; p++)
      for (int r = 0; r < 14; r++)
        if (mask[r])
          for (int s = 0; s < 12; s++) begin
            x[index] = vectors[r * 12 * count + 12 * p + s];
            index++;
          end

    dmrs_model_pkg::dmrs_hop(64'(desc), hop, mask, phase_table, seq, sequence_length);
    est_model_pkg::estimate_hop(count, dmrs_count, x, seq, estimates, residuals);
    mtx_model_pkg::solve_hop(count, index, residuals, estimates, ceil_log2(index), diag_load, weights, exponents,
                             sinr, pivot_clamped);
  endfunction

  // job model: descriptor, tables, vectors and diag_load to symbol points and report fields
  function automatic void job_expect(input logic [63:0] desc_bits, input logic [13:0] dmrs_table [44],
      input logic [23:0] phase_table [90], input logic [23:0] diag_load, input logic [255:0] vectors [MAX_VECTORS],
      output logic [31:0] points [MAX_POINTS], output int point_count, output logic error,
      output logic [15:0] sinr0, output logic [15:0] sinr1, output logic pivot_clamped);
    desc_t desc;
    logic [13:0] mask [2];
    logic [255:0] weights0 [16];
    logic [255:0] weights1 [16];
    logic [5:0] exponents0 [16];
    logic [5:0] exponents1 [16];
    logic [15:0] sinr [2];
    logic clamped [2];
    logic [31:0] combined [192];
    logic [31:0] transformed [192];
    logic [31:0] despread [192];
    int count;
    int half;
    int first;
    int last;
    int block_count;

    desc = desc_t'(desc_bits);
    point_count = 0;
    for (int i = 0; i < MAX_POINTS; i++) points[i] = '0;
    sinr0 = '0;
    sinr1 = '0;
    pivot_clamped = 1'b0;
    hop_masks(desc, dmrs_table, mask[0], mask[1], error);
    if (error) return;

    count = prb_count_of(desc);
    half = int'(desc.symbol_count) / 2;
    sinr[0] = '0;
    sinr[1] = '0;
    clamped[0] = 1'b0;
    clamped[1] = 1'b0;
    if (mask[0] != '0)
      solve_one_hop(desc, 0, mask[0], phase_table, diag_load, vectors, weights0, exponents0, sinr[0], clamped[0]);
    if (mask[1] != '0)
      solve_one_hop(desc, 1, mask[1], phase_table, diag_load, vectors, weights1, exponents1, sinr[1], clamped[1]);

    // a hop without dmrs takes the weights of the other hop
    if (mask[0] == '0) begin
      weights0 = weights1;
      exponents0 = exponents1;
      sinr[0] = sinr[1];
    end
    if (mask[1] == '0) begin
      weights1 = weights0;
      exponents1 = exponents0;
      sinr[1] = sinr[0];
    end
    sinr0 = sinr[0];
    sinr1 = sinr[1];
    pivot_clamped = clamped[0] | clamped[1];

    // data symbols in symbol order
    for (int hop = 0; hop < 2; hop++) begin
      first = (hop == 0) ? 0 : half;
      last = (hop == 0) ? half : int'(desc.symbol_count);
      for (int r = first; r < last; r++) begin
        if (mask[hop][r]) continue;
        for (int p = 0; p < count; p++)
          for (int s = 0; s < 12; s++)
            if (hop == 0)
              out_model_pkg::combine_point(vectors[r * 12 * count + 12 * p + s], weights0[p], exponents0[p],
                                           combined[12 * p + s]);
            else
              out_model_pkg::combine_point(vectors[r * 12 * count + 12 * p + s], weights1[p], exponents1[p],
                                           combined[12 * p + s]);
        for (int i = 12 * count; i < 192; i++) combined[i] = '0;
        out_model_pkg::idft_block(12 * count, combined, transformed);
        if (desc.format4) begin
          out_model_pkg::despread_block(desc.occ_len4, desc.occ_idx, transformed, despread, block_count);
          for (int i = 0; i < block_count; i++) points[point_count + i] = despread[i];
          point_count += block_count;
        end else begin
          for (int i = 0; i < 12 * count; i++) points[point_count + i] = transformed[i];
          point_count += 12 * count;
        end
      end
    end
  endfunction

endpackage
