package dmrs_model_pkg;

  import sincos_model_pkg::*;

  localparam int GOLD_OFFSET = 1600;

  // one step of both Gold generators, bit i of each state = x(n + i)
  function automatic void gold_step(inout logic [30:0] x1, inout logic [30:0] x2);
    logic feedback1;
    logic feedback2;
    feedback1 = x1[3] ^ x1[0];
    feedback2 = x2[3] ^ x2[2] ^ x2[1] ^ x2[0];
    x1 = {feedback1, x1[30:1]};
    x2 = {feedback2, x2[30:1]};
  endfunction

  // c(first + i) at bit i, stepped bit by bit from the start of the sequence
  function automatic logic [127:0] gold_bits(input logic [30:0] c_init, input int first, input int count);
    logic [30:0]  x1;
    logic [30:0]  x2;
    logic [127:0] bits;
    x1 = 31'd1;
    x2 = c_init;
    bits = '0;
    for (int n = 0; n < GOLD_OFFSET + first; n++) gold_step(x1, x2);
    for (int i = 0; i < count; i++) begin
      bits[i] = x1[0] ^ x2[0];
      gold_step(x1, x2);
    end
    return bits;
  endfunction

  function automatic int largest_prime_below(input int limit);
    for (int candidate = limit - 1; candidate > 1; candidate--) begin
      bit prime;
      prime = 1'b1;
      for (int divisor = 2; divisor * divisor <= candidate; divisor++)
        if (candidate % divisor == 0) prime = 1'b0;
      if (prime) return candidate;
    end
    return 2;
  endfunction

  // group u and base sequence number v of one hop
  function automatic void hop_group(input logic [63:0] desc, input int hop, output int u, output int v);
    int prb_count;
    int slot;
    int hopping_id;
    int hop_mode;
    int n_hop;
    int f_gh;
    int f_ss;
    logic [127:0] bits;
    prb_count = int'(desc[12:9]) + 1;
    hopping_id = int'(desc[50:41]);
    slot = int'(desc[58:51]);
    hop_mode = int'(desc[60:59]);
    n_hop = (hop == 1 && desc[39]) ? 1 : 0;
    f_ss = hopping_id % 30;
    f_gh = 0;
    v = 0;
    if (hop_mode == 1) begin
      bits = gold_bits(31'(hopping_id / 30), 8 * (2 * slot + n_hop), 8);
      f_gh = int'(bits[7:0]) % 30;
    end else if (hop_mode == 2 && 12 * prb_count >= 72) begin
      bits = gold_bits(31'(32 * (hopping_id / 30) + hopping_id % 30), 2 * slot + n_hop, 1);
      v = int'(bits[0]);
    end
    u = (f_gh + f_ss) % 30;
  endfunction

  // cyclic shift index (m0 + n_cs) mod 12 of symbol number l in the slot
  function automatic int cyclic_shift(input logic [63:0] desc, input int l);
    int slot;
    int hopping_id;
    int m0;
    int n_cs;
    logic [127:0] bits;
    hopping_id = int'(desc[50:41]);
    slot = int'(desc[58:51]);
    m0 = 0;
    if (desc[8]) begin
      if (desc[61]) m0 = 3 * int'({desc[62], desc[63]});
      else m0 = 6 * int'(desc[62]);
    end
    bits = gold_bits(31'(hopping_id), 8 * 14 * slot + 8 * l, 8);
    n_cs = int'(bits[7:0]);
    return (m0 + n_cs) % 12;
  endfunction

  // base sequence phase of element n, 1/65536 turn
  function automatic logic [15:0] base_phase(input int prb_count, input int u, input int v, input int n,
                                             input logic [23:0] phase_table [90]);
    int length;
    int code;
    int prime;
    int a;
    int q;
    int m;
    longint k;
    longint reciprocal;
    length = 12 * prb_count;
    if (length == 12) begin
      code = int'(phase_table[u][2 * n +: 2]);
      return 16'((2 * code - 3) * 8192);
    end
    if (length == 24) begin
      code = int'(phase_table[30 + 2 * u + n / 12][2 * (n % 12) +: 2]);
      return 16'((2 * code - 3) * 8192);
    end
    prime = largest_prime_below(length);
    a = prime * (u + 1);
    q = (2 * a + 31) / 62;
    if (v != 0) q = ((2 * a / 31) % 2 == 0) ? q + v : q - v;
    m = n % prime;
    k = longint'(q) * m * (m + 1) % (2 * prime);
    reciprocal = ((64'sd1 <<< 32) + prime) / (2 * prime);
    return 16'(-((k * reciprocal + 32768) >>> 16));
  endfunction

  function automatic logic [15:0] shift_phase(input int index);
    return 16'((index * 65536 + 6) / 12);
  endfunction

  // DMRS samples of one hop in stream order, PRB major, then DMRS symbol, then subcarrier
  function automatic void dmrs_hop(input logic [63:0] desc, input int hop, input logic [13:0] dmrs_mask,
                                   input logic [23:0] phase_table [90], output logic [31:0] seq [384],
                                   output int n);
    int prb_count;
    int start_symbol;
    int u;
    int v;
    int shift [14];
    logic [15:0] phase;
    prb_count = int'(desc[12:9]) + 1;
    start_symbol = int'(desc[34:31]);
    hop_group(desc, hop, u, v);
    for (int d = 0; d < 14; d++)
      shift[d] = (dmrs_mask[d] && start_symbol + d < 14) ? cyclic_shift(desc, start_symbol + d) : 0;
    for (int i = 0; i < 384; i++) seq[i] = '0;
    n = 0;
    for (int p = 0; p < prb_count; p++) begin
      for (int d = 0; d < 14; d++) begin
        if (dmrs_mask[d]) begin
          for (int s = 0; s < 12; s++) begin
            phase = base_phase(prb_count, u, v, 12 * p + s, phase_table) + shift_phase((shift[d] * s) % 12);
            if (n < 384) seq[n] = sincos(phase);
            n++;
          end
        end
      end
    end
  endfunction

endpackage
