package pucch_bench_pkg;

  import pucch_pkg::*;
  import pucch_model_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DIAG_LOAD = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h010;
  localparam logic [11:0] REG_PARITY_COUNT = 12'h014;
  localparam logic [11:0] REG_JOB_COUNT = 12'h018;
  localparam logic [11:0] REG_PHASE12 = 12'h400;
  localparam logic [11:0] REG_PHASE24 = 12'h500;
  localparam logic [11:0] REG_DMRS = 12'h600;
  localparam logic [31:0] ID_VALUE = 32'h5055_4343;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int PRB_COUNTS [12] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16};

  // bench random numbers, independent of the simulator's own generator
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(input int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    int unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  // value in low..high
  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  localparam real PI = 3.141592653589793;
  localparam real SQRT2 = 1.4142135623730951;

  // standard normal value, Box-Muller on two draws
  function automatic real gaussian();
    real first;
    real second;
    first = (real'(random32()) + 1.0) / 4294967296.0;
    second = real'(random32()) / 4294967296.0;
    return $sqrt(-2.0 * $ln(first)) * $cos(2.0 * PI * second);
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // DMRS positions of TS 38.211 Table 6.4.1.3.3.2-1, entry (N - 4) * 4 + hopping * 2 + add_dmrs
  function automatic logic [13:0] standard_dmrs_entry(input int index);
    int length;
    int hopping;
    int additional;
    length = index / 4 + 4;
    hopping = (index / 2) % 2;
    additional = index % 2;
    case (length)
      4: return hopping ? 14'b00_0000_0000_0101 : 14'b00_0000_0000_0010;
      5: return 14'b00_0000_0000_1001;
      6, 7: return 14'b00_0000_0001_0010;
      8: return 14'b00_0000_0010_0010;
      9: return 14'b00_0000_0100_0010;
      10: return additional ? 14'b00_0001_0100_1010 : 14'b00_0000_1000_0100;
      11: return additional ? 14'b00_0010_0100_1010 : 14'b00_0000_1000_0100;
      12: return additional ? 14'b00_0100_1001_0010 : 14'b00_0001_0000_0100;
      13: return additional ? 14'b00_1000_1001_0010 : 14'b00_0010_0000_0100;
      default: return additional ? 14'b01_0001_0010_0010 : 14'b00_0100_0000_1000;
    endcase
  endfunction

  // Every run starts from this fixed pseudo-random phase table, which the model reads as well. Only the papr run
  // writes rows typed from TS 38.211 over it.
  function automatic void bench_phase_table(output logic [23:0] table_words [90]);
    int unsigned state;
    state = 32'hC0DE_5EED;
    for (int i = 0; i < 90; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      table_words[i] = state[23:0];
    end
  endfunction

  // random descriptor fields, drawn one by one so that no simulator's order of argument evaluation matters
  typedef struct {
    int start0;
    int start1;
    int identity;
    int slot;
    int mode;
    int flag0;
    int flag1;
    int symbol;
  } draw_t;

  function automatic draw_t draw(input int prb_count, input int symbol_limit);
    draw_t fields;
    fields.start0 = random_range(0, 275 - prb_count);
    fields.start1 = random_range(0, 275 - prb_count);
    fields.identity = random_range(0, 1023);
    fields.slot = random_range(0, 159);
    fields.mode = random_range(0, 2);
    fields.flag0 = random_range(0, 1);
    fields.flag1 = random_range(0, 1);
    fields.symbol = random_range(0, symbol_limit);
    return fields;
  endfunction

  function automatic desc_t make_desc(input int tag, input bit format4, input int prb_count, input int prb_start0,
      input int prb_start1, input int start_symbol, input int symbol_count, input bit hopping, input bit add_dmrs,
      input int hopping_id, input int slot, input int hop_mode, input bit occ_len4, input int occ_idx);
    desc_t desc;
    desc.tag = 8'(tag);
    desc.format4 = format4;
    desc.prb_count_m1 = 4'(prb_count - 1);
    desc.prb_start0 = 9'(prb_start0);
    desc.prb_start1 = 9'(prb_start1);
    desc.start_symbol = 4'(start_symbol);
    desc.symbol_count = 4'(symbol_count);
    desc.hopping = hopping;
    desc.add_dmrs = add_dmrs;
    desc.hopping_id = 10'(hopping_id);
    desc.slot = 8'(slot);
    desc.hop_mode = 2'(hop_mode);
    desc.occ_len4 = occ_len4;
    desc.occ_idx = 2'(occ_idx);
    return desc;
  endfunction

  // de-rotated DMRS targets per branch, at and beyond the ends of the 16-bit range
  localparam int EDGE_TARGETS [8] = '{32764, 32767, 32766, 32770, -32767, -32769, 32765, -32768};

  // an RE sample x whose product x conj(r) / 2^15 rounds to target, in phase or in quadrature
  function automatic logic [31:0] edge_sample(input logic [31:0] reference, input int target, input bit quadrature);
    longint r_i;
    longint r_q;
    longint power;
    longint start_i;
    longint start_q;
    longint x_i;
    longint x_q;
    longint y;
    longint wanted;
    logic [31:0] sample;
    r_i = longint'(signed'(reference[15:0]));
    r_q = longint'(signed'(reference[31:16]));
    power = r_i * r_i + r_q * r_q;
    wanted = saturate(longint'(target), 16);
    if (quadrature) begin
      start_i = -longint'(target) * r_q * 32768 / power;
      start_q = longint'(target) * r_i * 32768 / power;
    end else begin
      start_i = longint'(target) * r_i * 32768 / power;
      start_q = longint'(target) * r_q * 32768 / power;
    end
    sample = {16'(sat16(start_q)), 16'(sat16(start_i))};
    for (int distance = 0; distance <= 4; distance++)
      for (int di = -distance; di <= distance; di++)
        for (int dq = -distance; dq <= distance; dq++) begin
          x_i = sat16(start_i + di);
          x_q = sat16(start_q + dq);
          if (quadrature) y = saturate(round_shift(x_q * r_i - x_i * r_q, 15), 16);
          else y = saturate(round_shift(x_i * r_i + x_q * r_q, 15), 16);
          if (y == wanted) return {16'(x_q), 16'(x_i)};
        end
    return sample;
  endfunction

  class bench_job;
    int number;
    desc_t desc;
    logic [255:0] vectors [MAX_VECTORS];
    int vector_count;

    // stimulus
    bit send_desc;
    bit send_re;
    int tlast_beat;
    int extra_beats;
    int tuser_bad_vector;
    int tuser_bad_field;
    bit parity_invert;
    bit passed_over;
    int gap_percent;
    bit full_scale;
    int channel_branches;
    int targets [8];
    int swing [8];

    // sent QPSK of every output point (bit 0 set for a negative I, bit 1 for a negative Q)
    bit [1:0] sent [MAX_POINTS];

    // expectation
    bit lost;
    logic [23:0] diag_load;
    logic [31:0] points [MAX_POINTS];
    int point_count;
    bit has_symbols;
    logic [31:0] report0;
    logic [31:0] report1;

    // progress
    bit desc_done;
    longint desc_cycle;
    bit re_done;
    longint re_done_cycle;
    int stall_cycles;
    int first_stall_beat;
    int points_seen;
    int point_errors;
    bit symbols_done;
    longint report_cycle;
    logic [31:0] received [MAX_POINTS];
    logic [31:0] reported0;
    logic [31:0] reported1;

    function new(input int number, input desc_t desc);
      this.number = number;
      this.desc = desc;
      send_desc = 1;
      send_re = 1;
      tlast_beat = -1;
      extra_beats = 0;
      tuser_bad_vector = -1;
      tuser_bad_field = 0;
      parity_invert = 0;
      passed_over = 0;
      gap_percent = 0;
      full_scale = 0;
      channel_branches = 8;
      targets = EDGE_TARGETS;
      swing = '{default: 0};
      lost = 0;
      point_count = 0;
      has_symbols = 0;
      desc_done = 0;
      re_done = 0;
      stall_cycles = 0;
      first_stall_beat = -1;
      points_seen = 0;
      point_errors = 0;
      symbols_done = 0;
      report_cycle = -1;
      vector_count = 12 * prb_count_of(desc) * int'(desc.symbol_count);
      if (vector_count > MAX_VECTORS) vector_count = MAX_VECTORS;
      if (vector_count < 12) vector_count = 12;
    endfunction

    function int beat_count();
      if (tlast_beat >= 0) return tlast_beat + 1;
      return 4 * vector_count + extra_beats;
    endfunction

    // TUSER of beat k as the switch sends it
    function logic [20:0] tuser_of(input int beat);
      int vector;
      int count;
      int symbol;
      int prb_index;
      int prb;
      logic [20:0] tuser;
      vector = beat / 4;
      count = prb_count_of(desc);
      if (vector >= vector_count) vector = vector_count - 1;
      symbol = vector / (12 * count);
      prb_index = (vector % (12 * count)) / 12;
      prb = ((desc.hopping && symbol >= int'(desc.symbol_count) / 2) ? int'(desc.prb_start1) : int'(desc.prb_start0))
            + prb_index;
      tuser = {desc.tag, 4'(symbol), 9'(prb)};
      if (vector == tuser_bad_vector)
        case (tuser_bad_field)
          0: tuser[8:0] = tuser[8:0] + 9'd1;
          1: tuser[12:9] = tuser[12:9] ^ 4'd1;
          default: tuser[20:13] = tuser[20:13] ^ 8'h80;
        endcase
      return tuser;
    endfunction

    function logic [63:0] tdata_of(input int beat);
      if (beat / 4 >= vector_count) return {32'(beat) * 32'h9E37_79B9, ~(32'(beat) * 32'h85EB_CA6B)};
      return vectors[beat / 4][64 * (beat % 4) +: 64];
    endfunction

    // DMRS samples of the model's own sequence at their vectors
    function void place_dmrs(input logic [13:0] dmrs_table [44], input logic [23:0] phase_table [90],
        output logic [31:0] dmrs_sample [MAX_VECTORS], output bit is_dmrs [MAX_VECTORS], output logic error);
      logic [13:0] mask [2];
      logic [31:0] seq [MAX_HOP_DMRS];
      int count;
      int index;
      int length;

      count = prb_count_of(desc);
      for (int v = 0; v < MAX_VECTORS; v++) begin
        is_dmrs[v] = 0;
        dmrs_sample[v] = '0;
      end

      hop_masks(desc, dmrs_table, mask[0], mask[1], error);
      if (error) return;

      for (int hop = 0; hop < 2; hop++) begin
        if (mask[hop] == '0) continue;
        dmrs_model_pkg::dmrs_hop(64'(desc), hop, mask[hop], phase_table, seq, length);
        index = 0;
        for (int k = 0; k < count; k++)
          for (int r = 0; r < 14; r++)
            if (mask[hop][r])
              for (int s = 0; s < 12; s++) begin
                dmrs_sample[r * 12 * count + 12 * k + s] = seq[index];
                is_dmrs[r * 12 * count + 12 * k + s] = 1;
                index++;
              end
      end
    endfunction

    // channel, interferer and noise per PRB and branch, the channel on the first channel_branches branches only;
    // dmrs symbols carry the model's own sequence
    function void fill_vectors(input logic [13:0] dmrs_table [44], input logic [23:0] phase_table [90],
        input int level);
      logic error;
      logic [31:0] dmrs_sample [MAX_VECTORS];
      bit is_dmrs [MAX_VECTORS];
      int count;
      int channel_re [16][8];
      int channel_im [16][8];
      int interferer_re [16][8];
      int interferer_im [16][8];
      int symbol_re;
      int symbol_im;
      int jammer_re;
      int jammer_im;
      longint value_re;
      longint value_im;
      int p;

      count = prb_count_of(desc);
      for (int v = 0; v < MAX_VECTORS; v++) vectors[v] = '0;

      place_dmrs(dmrs_table, phase_table, dmrs_sample, is_dmrs, error);
      if (error) begin
        for (int v = 0; v < vector_count; v++)
          for (int c = 0; c < 8; c++) vectors[v][32 * c +: 32] = random32();
        return;
      end

      for (int k = 0; k < count; k++)
        for (int b = 0; b < 8; b++) begin
          channel_re[k][b] = random_range(-level, level);
          channel_im[k][b] = random_range(-level, level);
          interferer_re[k][b] = random_range(-level / 2, level / 2);
          interferer_im[k][b] = random_range(-level / 2, level / 2);
          if (b >= channel_branches) begin
            channel_re[k][b] = 0;
            channel_im[k][b] = 0;
          end
        end

      for (int v = 0; v < vector_count; v++) begin
        p = (v % (12 * count)) / 12;
        if (is_dmrs[v]) begin
          symbol_re = int'(signed'(dmrs_sample[v][15:0]));
          symbol_im = int'(signed'(dmrs_sample[v][31:16]));
        end else begin
          symbol_re = random32() % 2 ? 23170 : -23170;
          symbol_im = random32() % 2 ? 23170 : -23170;
        end
        jammer_re = random32() % 2 ? 23170 : -23170;
        jammer_im = random32() % 2 ? 23170 : -23170;
        for (int b = 0; b < 8; b++) begin
          value_re = (longint'(channel_re[p][b]) * symbol_re - longint'(channel_im[p][b]) * symbol_im
                      + longint'(interferer_re[p][b]) * jammer_re - longint'(interferer_im[p][b]) * jammer_im)
                     >>> 15;
          value_im = (longint'(channel_re[p][b]) * symbol_im + longint'(channel_im[p][b]) * symbol_re
                      + longint'(interferer_re[p][b]) * jammer_im + longint'(interferer_im[p][b]) * jammer_re)
                     >>> 15;
          value_re += random_range(-level / 32 - 1, level / 32 + 1);
          value_im += random_range(-level / 32 - 1, level / 32 + 1);
          vectors[v][32 * b +: 16] = 16'(sat16(value_re));
          vectors[v][32 * b + 16 +: 16] = 16'(sat16(value_im));
        end
      end

      // Full scale: data symbols at the rails, DMRS samples on their targets, hop 1 in quadrature. The swing is
      // added on even subcarriers and taken off on odd ones, so it leaves the estimate and enters the residuals.
      if (full_scale)
        for (int v = 0; v < vector_count; v++)
          for (int b = 0; b < 8; b++)
            if (is_dmrs[v])
              vectors[v][32 * b +: 32] = edge_sample(dmrs_sample[v], targets[b] + (v % 2 ? -swing[b] : swing[b]),
                                                     v / (12 * count) >= int'(desc.symbol_count) / 2);
            else
              vectors[v][32 * b +: 32] = {random32() % 2 ? 16'sh7fff : 16'sh8000, random32() % 2 ? 16'sh7fff : 16'sh8000};
    endfunction

    // Gaussian channels and noise, deviations per component. The channel of each PRB and branch holds in both hops.
    // Data symbols carry QPSK at a quarter of the DMRS amplitude, transform precoded by a DFT of 12P points. The
    // interferer sends unit Gaussian symbols on every RE through a channel per branch that is drawn for each hop.
    function void fill_interferer(input logic [13:0] dmrs_table [44], input logic [23:0] phase_table [90],
        input real channel_deviation, input real interferer_deviation, input real noise_deviation);
      logic error;
      logic [31:0] dmrs_sample [MAX_VECTORS];
      bit is_dmrs [MAX_VECTORS];
      int count;
      int size;
      int half;
      int hop;
      int point;
      real channel_re [16][8];
      real channel_im [16][8];
      real interferer_re [2][8];
      real interferer_im [2][8];
      real cosine [192];
      real sine [192];
      real qpsk_re [192];
      real qpsk_im [192];
      real symbol_re [192];
      real symbol_im [192];
      real jammer_re;
      real jammer_im;
      real value_re;
      real value_im;
      int v;
      int p;

      count = prb_count_of(desc);
      size = 12 * count;
      half = int'(desc.symbol_count) / 2;
      for (int i = 0; i < MAX_VECTORS; i++) vectors[i] = '0;
      place_dmrs(dmrs_table, phase_table, dmrs_sample, is_dmrs, error);
      if (error) return;

      for (int i = 0; i < size; i++) begin
        cosine[i] = $cos(2.0 * PI * real'(i) / real'(size));
        sine[i] = $sin(2.0 * PI * real'(i) / real'(size));
      end
      for (int k = 0; k < count; k++)
        for (int b = 0; b < 8; b++) begin
          channel_re[k][b] = channel_deviation * gaussian();
          channel_im[k][b] = channel_deviation * gaussian();
        end
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < 8; b++) begin
          interferer_re[h][b] = interferer_deviation * gaussian();
          interferer_im[h][b] = interferer_deviation * gaussian();
        end

      point = 0;
      for (int r = 0; r < int'(desc.symbol_count); r++) begin
        hop = (r >= half) ? 1 : 0;

        // the symbol's samples on its 12P subcarriers, at 2^15 for unit amplitude
        if (is_dmrs[r * size]) begin
          for (int i = 0; i < size; i++) begin
            symbol_re[i] = real'(signed'(dmrs_sample[r * size + i][15:0]));
            symbol_im[i] = real'(signed'(dmrs_sample[r * size + i][31:16]));
          end
        end else begin
          for (int n = 0; n < size; n++) begin
            sent[point + n] = 2'(random32() % 4);
            qpsk_re[n] = (sent[point + n][0] ? -8192.0 : 8192.0) / SQRT2;
            qpsk_im[n] = (sent[point + n][1] ? -8192.0 : 8192.0) / SQRT2;
          end
          point += size;
          for (int k = 0; k < size; k++) begin
            symbol_re[k] = 0.0;
            symbol_im[k] = 0.0;
            for (int n = 0; n < size; n++) begin
              symbol_re[k] += qpsk_re[n] * cosine[(k * n) % size] + qpsk_im[n] * sine[(k * n) % size];
              symbol_im[k] += qpsk_im[n] * cosine[(k * n) % size] - qpsk_re[n] * sine[(k * n) % size];
            end
            symbol_re[k] /= $sqrt(real'(size));
            symbol_im[k] /= $sqrt(real'(size));
          end
        end

        for (int i = 0; i < size; i++) begin
          v = r * size + i;
          p = i / 12;
          jammer_re = gaussian() / SQRT2;
          jammer_im = gaussian() / SQRT2;
          for (int b = 0; b < 8; b++) begin
            value_re = (channel_re[p][b] * symbol_re[i] - channel_im[p][b] * symbol_im[i]) / 32768.0
                       + interferer_re[hop][b] * jammer_re - interferer_im[hop][b] * jammer_im
                       + noise_deviation * gaussian();
            value_im = (channel_re[p][b] * symbol_im[i] + channel_im[p][b] * symbol_re[i]) / 32768.0
                       + interferer_re[hop][b] * jammer_im + interferer_im[hop][b] * jammer_re
                       + noise_deviation * gaussian();
            vectors[v][32 * b +: 16] = 16'(sat16(longint'(value_re)));
            vectors[v][32 * b + 16 +: 16] = 16'(sat16(longint'(value_im)));
          end
        end
      end
    endfunction

    // EVM in dB of the points received against the QPSK sent, after the least-squares complex gain
    function real evm_db();
      real cross_re;
      real cross_im;
      real sent_power;
      real received_power;
      real signal;
      real x_re;
      real x_im;
      real y_re;
      real y_im;
      cross_re = 0.0;
      cross_im = 0.0;
      sent_power = 0.0;
      received_power = 0.0;
      for (int i = 0; i < points_seen; i++) begin
        x_re = sent[i][0] ? -1.0 : 1.0;
        x_im = sent[i][1] ? -1.0 : 1.0;
        y_re = real'(signed'(received[i][15:0]));
        y_im = real'(signed'(received[i][31:16]));
        cross_re += y_re * x_re + y_im * x_im;
        cross_im += y_im * x_re - y_re * x_im;
        sent_power += 2.0;
        received_power += y_re * y_re + y_im * y_im;
      end
      if (sent_power == 0.0) return 99.0;
      signal = (cross_re * cross_re + cross_im * cross_im) / sent_power;
      if (signal == 0.0) return 99.0;
      return 10.0 * $log10((received_power - signal) / signal);
    endfunction

    function bit expect_error_check(input logic [13:0] dmrs_table [44]);
      return desc_error(desc, dmrs_table);
    endfunction

    // expected symbols and report, taken at the descriptor handshake
    function void expect_results(input logic [13:0] dmrs_table [44], input logic [23:0] phase_table [90],
        input logic [23:0] load);
      logic error;
      logic [15:0] sinr0;
      logic [15:0] sinr1;
      logic clamped;
      logic no_symbols;
      diag_load = load;
      error = desc_error(desc, dmrs_table);
      no_symbols = error || passed_over || (tlast_beat >= 0);
      sinr0 = '0;
      sinr1 = '0;
      clamped = 1'b0;
      point_count = 0;
      if (!no_symbols)
        job_expect(64'(desc), dmrs_table, phase_table, load, vectors, points, point_count, error, sinr0, sinr1,
                   clamped);
      has_symbols = !no_symbols && point_count > 0;
      report0 = '0;
      report0[7:0] = desc.tag;
      report0[8] = error;
      report0[9] = passed_over;
      report0[10] = (tlast_beat >= 0) && !error && !passed_over;
      report0[11] = (extra_beats > 0) && !error && !passed_over;
      report0[12] = (tuser_bad_vector >= 0) && !error && !passed_over;
      report0[13] = clamped;
      report0[14] = parity_invert && !no_symbols;
      report1 = {sinr1, sinr0};
    endfunction
  endclass

endpackage
