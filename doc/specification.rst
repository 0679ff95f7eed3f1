Hubeite-PUCCH specification
===========================

Hubeite-PUCCH (level ``pucch_rx``) is the interference-rejection receiver for PUCCH formats 3 and 4 in the uplink
of the baseband SoC. One instance serves an eight-branch sector group, and the SoC carries four. Per resource it
estimates the channel from the DMRS symbols, forms the 8x8 covariance of the residual interference and noise,
computes MMSE-IRC weights per PRB, combines the eight branches of every data resource element, undoes transform
precoding with an inverse DFT, removes the format 4 cover code and delivers despread symbols and a per-resource SINR
report. It is hardened in ASAP7 as one flat level at 1,474.56 MHz and brought to the product Vt mix by an ECO on the
closed, routed database.

The ports and registers are given in full in the interface document. This document gives the function, the
arithmetic, the structure and the budgets that the implementation and its verification follow.

Data flow
---------

A job descriptor announces each PUCCH resource on ``s_desc_``. Its resource elements (REs) then arrive on ``s_re_``
as eight-branch vectors of four 64-bit beats each, in symbol order, PRB order within the symbol and subcarrier order
within the PRB. Ingest pairs the resource with its descriptor by the job tag in TUSER and writes every vector into
the RE ring. A resource of N symbols is processed in two hops, the first floor(N/2) symbols and the rest, and each
hop gets its own covariance and weights.

When all vectors of a hop are in the ring, the channel estimator reads the hop's DMRS vectors, de-rotates them by the
locally generated DMRS sequence, averages each PRB into a channel estimate and reads the vectors again to form
residuals. The matrix engine accumulates the residual covariance of the hop, factors it and solves one weight vector
per PRB. The combiner then reads the hop's data vectors from the ring and applies the weights. The IDFT undoes
transform precoding on every data symbol, the format 4 cover is removed, and the symbols leave on ``m_sym_``. One
report per resource follows on ``m_rpt_``.

.. table:: Units

   =========================  ==============================  ===============================================
   Unit                       Modules                         Work
   =========================  ==============================  ===============================================
   descriptor queue           ``desc_queue``                  pin register, 4-deep FIFO, field checks
   job control                ``job_ctrl``                    job table, hop split, ring allocation, hop
                                                              dispatch, report order
   ingest                     ``re_ingest``                   beat assembly, tag pairing, TUSER and TLAST
                                                              checks, parity generation
   RE ring                    ``re_ring``                     14 SRAM wrappers, bank arbitration, read
                                                              pipeline, parity check
   DMRS generator             ``dmrs_gen``, ``sincos``        Gold sequence by jump-ahead, group and sequence
                                                              hopping, base sequences, cyclic shift
   channel estimator          ``chan_est``                    de-rotation, per-PRB averaging, residuals,
                                                              estimates memory
   matrix engine              ``mtx_engine``, ``mtx_lane``,   covariance, Cholesky, triangular solves, weight
                              ``rsqrt``                       normalization, SINR, weights memory
   combiner                   ``combiner``                    two complex MAC lanes
   IDFT and despreading       ``idft``, ``despread``          mixed-radix IDFT of 12 to 192 points, OCC removal
   outputs                    ``sym_out``, ``rpt_out``        AXI4-Stream masters
   configuration              ``axil_regs``                   AXI4-Lite slave, registers, loadable tables
   =========================  ==============================  ===============================================

The matrix engine has ``MATRIX_LANES`` complex MAC lanes, a top-level parameter with the range 2 to 8.

Descriptor
----------

A descriptor is one 64-bit word.

.. table:: Descriptor fields

   ========  ================  =====================================================================
   Bits      Field             Meaning
   ========  ================  =====================================================================
   7:0       ``tag``           job tag, repeated in the TUSER of the resource's REs and on ``m_sym_``
   8         ``format4``       0 for PUCCH format 3, 1 for format 4
   12:9      ``prb_count_m1``  PRB count P minus one
   21:13     ``prb_start0``    first PRB of hop 0
   30:22     ``prb_start1``    first PRB of hop 1 (used with hopping)
   34:31     ``start_symbol``  first symbol of the resource in the slot
   38:35     ``symbol_count``  number of symbols N
   39        ``hopping``       intra-slot frequency hopping
   40        ``add_dmrs``      additional DMRS
   50:41     ``hopping_id``    n_ID of the sequence and cyclic-shift hopping
   58:51     ``slot``          slot number n_s in the frame
   60:59     ``hop_mode``      0 neither, 1 group hopping, 2 sequence hopping, 3 reserved
   61        ``occ_len4``      format 4 cover length N_SF, 0 for 2 and 1 for 4
   63:62     ``occ_idx``       format 4 cover index
   ========  ================  =====================================================================

A descriptor is refused as a whole, reported with ``desc_error`` and its REs dropped up to TLAST, when any of these
rules is broken:

* P is one of 1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15 and 16.
* N is 4 to 14, and ``start_symbol`` + N is at most 14.
* ``hop_mode`` is not 3, and ``slot`` is below 160.
* ``prb_start0`` + P is at most 275, and so is ``prb_start1`` + P with hopping.
* Format 4 has P = 1 and ``occ_idx`` below N_SF.
* The DMRS position table gives at least one DMRS symbol in the resource and at most two in each hop.

Resources, hops and DMRS positions
----------------------------------

Hop 0 holds the relative symbols 0 to floor(N/2) - 1 and hop 1 the rest. The DMRS symbols come from the DMRS
position table, which software loads, at the entry (N - 4) * 4 + ``hopping`` * 2 + ``add_dmrs``. Each entry is a
14-bit mask of DMRS symbols relative to the first symbol of the resource. Every other symbol is a data symbol.

A hop that holds no DMRS symbol uses the estimate and weights of the other hop. With hopping off both hops lie on the
same PRBs, which covers the 4-symbol resource without hopping whose only DMRS symbol is symbol 1. The report then
gives that hop the SINR of the hop whose weights it used.

Resource elements
-----------------

A vector is eight branches of 16-bit I/Q. Beat k (0 to 3) carries branches 2k and 2k + 1 as I of branch 2k in bits
15:0, its Q in 31:16, I of branch 2k + 1 in 47:32 and its Q in 63:48. TUSER is constant over the four beats of a
vector and holds the tag in bits 20:13, the relative symbol in 12:9 and the absolute PRB in 8:0. TLAST marks the last
beat of a resource.

The first beat of a resource is offered only after its descriptor's handshake on ``s_desc_`` has completed. This is
an interface rule for the uplink switch. Without it the switch could offer a resource whose descriptor is still held
off by a full job table, and the core would drop its REs as unmatched.

Job pairing and errors
----------------------

The core pairs each resource with its descriptor by tag, not by order, because a reset of the core alone leaves the
switch's two channels at different jobs. At the first beat of a resource ingest looks up the tag among the accepted
jobs whose REs have not started.

.. table:: Error cases

   ===============================  ================================================================================
   Case                             What is seen
   ===============================  ================================================================================
   descriptor breaks a field rule   report with ``desc_error``, no symbols, its REs dropped up to TLAST
   tag matches no waiting job       beats dropped up to TLAST and counted in ``DROP_COUNT``
   later tag passes over a job      the passed-over job is reported with ``missing_data`` and no symbols
   TLAST before the last beat       report with ``tlast_early``, no symbols; ingest realigns at TLAST
   beats after the last one         extra beats dropped up to TLAST, report with ``tlast_late``, symbols as usual
   TUSER differs from the position  report with ``tuser_mismatch``, data stored by position, symbols as usual
   pivot not positive after load    pivot clamped to the smallest positive value, report with ``pivot_clamped``
   ring parity error                counted in ``PARITY_COUNT``, report with ``parity_error``, symbols as usual
   ===============================  ================================================================================

Reports leave in descriptor acceptance order. A job with symbols is reported after its last symbol has been
transferred on ``m_sym_``.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ============  ==============================================  ===========  ===================================
   Clock         Source                                          Period       Domain
   ============  ==============================================  ===========  ===================================
   ``clk_core``  port, 12 times the 122.88 MHz sample clock      678.168 ps   everything but configuration
   ``aclk``      port, same source, half rate, phase aligned     1356.336 ps  AXI4-Lite slave and registers
   ============  ==============================================  ===========  ===================================

The two clocks are synchronous and their crossings are timed as ordinary paths. Nothing is asynchronous, so the
design has no synchronizers. The periods are the exact ones, and 1356.336 ps is exactly twice 678.168 ps, so every
``aclk`` edge coincides with a ``clk_core`` rising edge.

Both resets are synchronous and active low, ``rst_core_n`` for ``clk_core`` and ``aresetn`` for ``aclk``. Each is
registered at the pin and distributed through a registered tree, so it acts a fixed number of cycles after the pin.
The section on resets below gives the depth, what each reset alone does and its minimum length.

There are two modes. In ``func`` ``scan_en`` is held at 0. In ``shift`` both clocks run at 200 MHz from their ports
with ``scan_en`` free, so shift and capture paths are both timed. The 16 scan chains are within 10% of each other in
length. A chain that changes clock domain does so once, through a lockup latch. Clock gates take ``scan_en`` on their
test enable, and SRAM chip enables are held off while ``scan_en`` is high. Every clock gate's enable is forced on
while its domain's reset is active, so the synchronous reset reaches gated registers from any start state.

The design is one flat level, so flat timing across a hierarchy does not arise.

Memories
--------

.. table:: SRAMs

   ===============  ==========================  ============================  ================================
   Memory           Macros                      Word                          Use
   ===============  ==========================  ============================  ================================
   RE ring          14 x ``fakeram7_2048x39``   273 bits in 7 slices of 39    2 banks of 2,048 vectors
   estimates        1 x ``fakeram7_64x256``     8 branches x 32 bits          4 hop slots x 16 PRBs
   weights          1 x ``fakeram7_64x256``     8 branches x 2 x 16 bits      4 hop slots x 16 PRBs
   IDFT store       4 x ``fakeram7_256x32``     16-bit I/Q                    two symbol buffers of two banks
   ===============  ==========================  ============================  ================================

Every SRAM is single-port and sits behind a wrapper (``sram_2048x39``, ``sram_64x256``, ``sram_256x32``), which
registers the read data right after the macro. The ``fakeram7_64x256`` ships no simulation model, so the project
writes one. The fakeram Liberty is typical only, so timing through the macros carries a 10% derate, and every figure
that rests on it is an estimate.

The ring word holds the vector in bits 255:0 as 16 components of 16 bits (component 2b is I of branch b and 2b + 1
its Q, component c in bits 16c + 15 to 16c), one even parity bit per component in bits 271:256 and one parity bit
over the 12 address bits in bit 272. Slice k (bits 39k + 38 to 39k) is stored in SRAM pair k. The bank is address bit
0, so consecutive vectors alternate between the banks. The vector with relative symbol r, PRB index p and subcarrier s
of a resource with P PRBs lies at base + r * 12P + 12p + s, modulo 4,096.

The ring holds 4,096 vectors, which is three hops of the largest resource (16 PRBs x 12 subcarriers x 7 symbols =
1,344 vectors, three of them 4,032).

Arithmetic
----------

REs and output symbols are 16-bit I/Q, residuals 12-bit, the covariance 24-bit, the Cholesky factor 18-bit and the
weights 16-bit. Every narrowing rounds to nearest with ties away from zero and saturates to the target width. In the
formulas below, round(v / 2^s) is that rounding and sat_w(v) that saturation to w signed bits. Products and sums
are exact until they are narrowed. Every result is bit-exact to the reference model.

Hop schedule and throughput
---------------------------

A 1-PRB hop of 7 symbols holds 84 vectors, which arrive in 336 cycles at one vector per 4 cycles. Every stage must
therefore take a new 1-PRB hop every 336 cycles. The stages work on different hops at once: the estimator on hop
k + 2, the matrix engine on hop k + 1 and the combiner on hop k. The covariance has two banks, so the next hop
accumulates while the current one is factored and solved, with the factorization first in line for the lanes.

.. table:: Matrix engine budget for a 1-PRB hop at 6 lanes

   ==============================================================================  ======
   Step                                                                            Cycles
   ==============================================================================  ======
   covariance, 12 residual vectors x 36 entries over 6 lanes                       72
   Cholesky, 8 columns, each at most 12 to the scaled column plus the next update  144
   forward and back substitution, normalization, SINR, weight write                96
   margin                                                                          24
   ==============================================================================  ======

Each added pipeline stage on the Cholesky recursion costs 8 cycles of the margin. Hops of 4 PRBs and more take 336P
cycles to arrive, so their matrix work has more room. The combiner uses 8 complex MACs per vector on two lanes, which
sustains 4 cycles per vector. The IDFT sustains one point per 4 cycles for every size.

Throughput is measured at the outputs in steady state, because the ring buffers about 20 1-PRB hops before the input
stalls and a short run would hide a slow engine. The workload figure ``cycles_per_vector`` is the number of cycles from
the first report beat of the fifth resource to the first report beat of the last, divided by the RE vectors of the
resources in between, on at least 32 back-to-back 1-PRB, 14-symbol format 3 resources with hopping and the outputs
always ready. Its goal is at most 4.0.

Port budgets
------------

Every port is registered at the pin edge. With an input delay of 300 ps, 378 ps of the 678.168 ps period remain;
after 20 ps of setup uncertainty and the 5% derate on the path about 340 ps are left for the input buffer and the
register's setup. With an output delay of 270 ps about 370 ps remain from the last register's clock to the pin. Only
buffers may stand between a pin and its register. The AXI4-Lite ports have 740 ps each way against the 1356.336 ps
of ``aclk``, which leaves about 580 ps after uncertainty and derate. In ``shift`` every port has 1 ns each way at
200 MHz.

Power and IR drop
-----------------

The SRAMs draw 2.5 mW per ``fakeram7_2048x39``, 3 mW per ``fakeram7_64x256`` and 1 mW per ``fakeram7_256x32``,
45 mW in all. The static drop budget is 3% per rail from the top's bumps to the cells. The block's grid is fed at its
M7 straps, where the top's M8 and M9 grid lands, and the drops of the two levels add, so the budget is shared: the
block is held to 2% from its M7 straps, which leaves 1% for the top's grid down to the M7 straps.

Vt
--

The block closes with LVT as the base Vt and SLVT where paths need it. The recovery ECO then swaps cells in place to
RVT, and SLVT to LVT, until SLVT is at most 28% and RVT at least 30% of the placed standard cells (taps, fill and decap
left out), with no negative slack at SS and hold met at FF. The Cholesky recursion is designed with setup margin in
LVT, because the recovery presses hardest there.
