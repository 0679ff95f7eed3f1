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

Once the last DMRS symbol of a hop is in the ring, the channel estimator reads the hop's DMRS vectors, de-rotates
them by the locally generated DMRS sequence, averages each PRB into a channel estimate and reads the vectors again
to form residuals. The matrix engine accumulates the residual covariance of the hop, factors it and solves one weight
vector per PRB. The combiner then reads the hop's data vectors from the ring and applies the weights. The IDFT
undoes transform precoding on every data symbol, the format 4 cover is removed, and the symbols leave on
``m_sym_``. One report per resource follows on ``m_rpt_``.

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

The matrix engine has ``MATRIX_LANES`` complex MAC lanes, a top-level parameter with the range 2 to 8. It is set to
4, the smallest count that holds 4 cycles per vector: at 4 lanes every throughput run of the bench gives at most
4.00 cycles per vector, with one DMRS symbol per hop and with two, and at 2 lanes a 1-PRB hop takes 348 of its 336
cycles (4.14 cycles per vector on the workload). Hops of 4 PRBs and more hold 4 cycles per vector at 2 lanes too.

Size
~~~~

The requirements estimate the block at about 85,000 cells. The planned size is the synthesized count of the frozen
RTL at 4 lanes, 164,755 cells with 34,847 registers (the netlist of run v4), against 178,769 at 6 lanes. The
registers alone, with the inverters and multiplexers that their enables and scan bring, account for about 90,000
cells. The largest share, 16,224 registers, holds the covariance banks and the factor of the matrix engine, whose size
the 8x8 matrix and the 336-cycle hop fix whatever the lane count. The estimate of 85,000 is therefore not met and is not
planned.

Two later mends added to the matrix engine: the solve carries its values in 40 bits (section Arithmetic of the matrix
engine), and each lane accumulates the covariance on a path of its own with V exact multipliers (section Operation of
the matrix engine). The RTL now synthesizes to 211,722 cells with 39,401 registers at 4 lanes, 1.29 times the planned
size and within the sign-off's size limit (1.5 times 170,000 cells). Per unit the netlist has:

   ================  =======  =========  ==========
   Unit              Cells    Registers  Area (um2)
   ================  =======  =========  ==========
   ``mtx_engine``    135,594     20,745    21,152.8
   ``idft``           20,612      3,445     4,280.3
   ``chan_est``       14,672      3,586     3,796.0
   ``combiner``       10,082      1,900     1,484.0
   ``axil_regs``       8,557      3,009     1,379.8
   ``dmrs_gen``        8,259      1,761     1,224.0
   ``job_ctrl``        5,566      1,854       936.4
   ``re_ingest``       2,510      1,209       503.7
   ``re_ring``         2,123        918    47,338.8
   ``despread``        1,261        395       210.3
   top level           1,117          0        63.1
   ``desc_queue``        623        400       135.6
   ``rpt_out``           451         74        64.7
   ``sym_out``           283         95        43.5
   resets                 12         10         3.1
   total             211,722     39,401    82,615.9
   ================  =======  =========  ==========

The ring's area is that of its 14 SRAM macros. ``make synth`` writes the same table to
``build/synth/cell_counts.txt``.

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
* The DMRS position table gives at least one DMRS symbol in the resource, at most two in each hop, and at least
  one data symbol in the resource.

Resources, hops and DMRS positions
----------------------------------

Hop 0 holds the relative symbols 0 to floor(N/2) - 1 and hop 1 the rest. The DMRS symbols come from the DMRS
position table, which software loads, at the entry (N - 4) * 4 + ``hopping`` * 2 + ``add_dmrs``. Each entry is a
14-bit mask of DMRS symbols relative to the first symbol of the resource. Every other symbol is a data symbol.

A hop that holds no DMRS symbol uses the estimate and weights of the other hop. With hopping off both hops lie on the
same PRBs, which covers the 4-symbol resource without hopping whose only DMRS symbol is symbol 1. The report then
gives that hop the SINR of the hop whose weights it used.

A hop may also hold no data symbol, which only a 4- or 5-symbol resource allows. The hop is still estimated, its
SINR is reported, and all symbols of the resource come from the other hop, with TLAST on the last of them. A
resource without any data symbol can only be a 4-symbol resource whose four symbols are all DMRS. It carries no
UCI and is refused by the DMRS rule.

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

REs and output symbols are 16-bit I/Q, residuals 12-bit, the covariance 24-bit, the Cholesky factor 18-bit, the
values of the triangular solves 40-bit and the weights 16-bit. Every narrowing rounds to nearest with ties away from
zero and saturates to the target width. In the formulas below, round(v / 2^s) is that rounding and sat_w(v) that
saturation to w signed bits. Products and sums are exact until they are narrowed. Every result is bit-exact to the
reference model.

Hop schedule and throughput
---------------------------

A 1-PRB hop of 7 symbols holds 84 vectors, which arrive in 336 cycles at one vector per 4 cycles. Every stage must
therefore take a new 1-PRB hop every 336 cycles. The stages work on different hops at once: the estimator on hop
k + 2, the matrix engine on hop k + 1 and the combiner on hop k. The covariance has two banks, so the next hop
accumulates while the current one is factored and solved. The accumulation has a path of its own in every lane and
never waits for the factorization, so only averaging, factorization and solve follow one another in the matrix engine.
The figures below are measured in the unit testbench (section Cycle table), with residuals offered on every cycle.

.. table:: Matrix engine budget for a 1-PRB hop

   ================================================================  =======  =======  =======  =======
   Step                                                              2 lanes  4 lanes  6 lanes  8 lanes
   ================================================================  =======  =======  =======  =======
   covariance of 24 residual vectors, beside the steps below         118      116      80       68
   averaging, loading and the normalization shift                    24       15       12       11
   normalization and Cholesky factorization, 8 columns               116      111      111      111
   forward and back substitution, SINR, weight write                 206      206      206      206
   margin, 336 less the hop period                                   -12      2        5        6
   ================================================================  =======  =======  =======  =======

The covariance takes ceil(24 / V) passes of ceil(36 / LANES) cycles for a hop with two DMRS symbols, V vectors to a
pass (section Operation of the matrix engine), plus 8 to 10 cycles to fill the first pass and drain the last. The
hop period is the sum of the other three steps and 2 cycles of the command. Each added pipeline stage on the
Cholesky recursion costs 8 cycles of the margin. At 2 lanes a 1-PRB hop takes longer than its 336 cycles. Hops of 4
PRBs and more take 336P cycles to arrive, so their matrix work has more room. The combiner uses 8 complex MACs per
vector on two lanes, which sustains 4 cycles per vector. The IDFT sustains one point per 4 cycles for every size.

Hops of 15 and 16 PRBs are bound by the ring rather than by the rate of a stage. A hop holds its ring space from
ingest until its combining is done, and the ring has room for only three such hops, so each must be retired within
672P cycles of its last vector, the time the next two hops take to arrive (section Ring space). The lanes take a
residual vector in at most 4.5 cycles at every lane count, so the estimator's second pass runs at its own rate of
about 5.5 cycles per residual vector. To shorten the chain of estimation, matrix work and combining that has to fit
in that time, a hop is estimated as soon as its last DMRS symbol is in the ring, while the rest of the hop still
arrives, and not after its last vector.

Throughput is measured at the outputs in steady state, because the ring buffers about 20 1-PRB hops before the input
stalls and a short run would hide a slow engine. The workload figure ``cycles_per_vector`` is the number of cycles from
the first report beat of the fifth resource to the first report beat of the last, divided by the RE vectors of the
resources in between, on at least 32 back-to-back 1-PRB, 14-symbol format 3 resources with hopping and the outputs
always ready. Its goal is at most 4.0. At 4 lanes and more, resources of that shape are processed at 4 cycles per
vector at every PRB count, with one DMRS symbol per hop and with two.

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

The top's grid is assumed to cross the block with M8 straps running east to west in VDD and VSS pairs every
21.6 um (twice the block's M7 pitch), VDD centred 5.4 um and VSS 16.2 um above the block's south edge, with a V7
array wherever an M8 strap crosses an M7 strap of its own net. Sign-off feeds each rail at exactly these crossings,
546 points per rail on the current outline (42 M7 straps of each net, at x = 3.024 + 10.8 k um for VDD and
2.000 + 10.8 k um for VSS, times 13 M8 straps). The list in the sign-off configuration is written from the final
DEF by ``scripts/ir_sources.py`` and must be written again when the outline changes. Sign-off takes the power from
the workload run of the testbench, simulated on the final netlist, with the SRAM powers above added per macro.
On the layout of run flow-1 that gave 216.8 mW at the typical corner and a static drop of 0.78% on VDD and 0.77%
on VSS, within the block's 2%.

Vt and the ECO
--------------

The block closes with LVT as the base Vt and SLVT where paths need it. Spare cells are then placed and leakage is
recovered by ECO on the closed, routed database, which make rebuilds from the RTL and scripts. The two stages are
scripts of ``flow/eco`` that write databases of their own in the layout variant ``spare``: the first places the spare
cells (section Spare cells below), the second swaps cells in place.

The recovery swaps one flavour at a time (SLVT to LVT, LVT to RVT), in passes from wide to narrow setup slack. A swap
is made only between masters with the same outline, pin shapes and obstructions on metal and cuts, which the script
checks for every pair it uses, so no wire changes. It may change every standard cell of the data paths, registers
included. It never changes the spares and their tie cells, the cells of the clock networks from ``clk_core`` and
``aclk`` to their sinks (buffers, inverters and clock gates), any other clock gate, or the scan lockup latch, so the
insertion delay and skew stay as signed off. After each pass both modes are timed at SS and FF on the layout's
extracted parasitics, and a swap is taken back where a path through it falls under the setup band at SS, a hold check
at FF fails, or a pin rises over the repair's slew target of 256 ps (20% under the 320 ps limit) or a capacitance
limit in either mode. The ``scan_en`` tree has no setup path in ``func``, so only the slew check in ``shift`` holds
it.

The bands come from layouts timed both by the recovery and by the sign-off. On the closed layout the recovery read
setup at SS up to 8 ps better than the sign-off at internal endpoints and up to 25 ps better at the registers behind
input ports. On a recovered layout the gap grew on the slowed paths, to 17 ps at clock gate enables, 22 ps at a scan
input and 32 ps behind input ports, so the setup bands are 24 ps and 34 ps. The recovery read hold at FF up to 5.7 ps
better at registers and 8.2 ps better at SRAM pins. The block keeps 6 ps of hold at FF at sign-off, the margin that
flat timing at the top takes from hold inside a block, so the hold targets are 12 ps at registers and 14.5 ps at SRAM
pins. An endpoint under its target first gets its launching register swapped towards RVT where setup allows, and then
delay cells (``HB1xp67_ASAP7_75t_R``) in front of its pin. The new cells are placed in the nearest free sites with
every other cell locked, the fill around them is cleared and laid again, and the touched nets are routed anew.

A delay cell in front of one pin of a net unloads the net's driver, so the net's other pins can come out faster than
the recovery read them before it routed. A hold stage therefore reads the recovered layout as routed, with its own
extraction, and puts one delay cell in front of every endpoint still under its target, a round at a time, until a
round finds none (at most four rounds).

The targets after recovery are SLVT at most 28% and RVT at least 30% of the placed standard cells (taps, fill and
decap left out, spares counted, from the final DEF by ``scripts/vt_mix.py``, which fails on a master of no known
flavour), no negative setup slack at SS, at least 6 ps of hold at FF in both modes, and leakage at TT of at most
3.3 mW, below the closed layout's.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a fix found after the base layers are made costs only metal. The first stage
places about 4% of the standard cells as spares into free sites of the closed, routed layout with every other cell
locked. Clusters of eleven spares (``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx6f``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``AO22x1``, ``OA22x2`` and a ``DFFHQNx1`` flop) each sit beside a ``TIELOx1`` of their own,
which drives every input of the cluster, clock and data of the flop included. The clusters lie on a regular grid in
each 20 um bin of the core, in number proportional to the bin's cells, in LVT, and in SLVT where the matrix engine
has most of the bin's cells. A spare goes only where every signal pin reaches a free M2 track across its M1 shape and
its own M2 shapes clear every wire, since no wire may move to make room for it, and a site under busy M2 counts as
further away (4 um for each track that its pins lack). Every output stays open. The spare flops are outside the clock
tree and the scan chains. The spares are named ``spare_*``, are ``dont_touch`` once their supplies are connected,
and obey the flow's don't-use list. Their tie nets are routed in a session of their own in which every other net is
held as special wiring (``flow/eco/route_held.tcl``), and spliced back into the layout, so no other wire moves.
Where a tie net still has a spacing violation against a held wire, the router cannot mend it, so that cluster is left
out and the stage runs again, at most three times.

A fix made later in spares connects the cells it uses and routes only the nets that it changes, with every other net
held as in the first stage. Only the spares that it uses lose ``dont_touch``, and a hold miss after it is mended with
spare buffers as delay cells. The sign-off compares the hand-off layout with the closed layout and keeps ports, pins,
pin order, outline, placement (spares excepted), the clock tree and the logic.

DMRS generator
--------------

The DMRS generator (``dmrs_gen``) computes the reference sequence of every hop from the job descriptor, as
TS 38.211 defines it in sections 5.2.2, 6.3.2.2 and 6.4.1.3.3. Everything is computed except the low-PAPR phase
tables for sequence lengths 12 and 24, which software loads into the configuration registers. The unit has two
parts. The parameter engine (``dmrs_params`` with the Gold sequence engine ``dmrs_gold``) runs once per job, at
descriptor acceptance, and stores the job's parameters in one of eight slots. The sample stream (``dmrs_stream``)
answers the channel estimator's requests from those slots at one sample per 4 cycles, the rate at which the
estimator takes them.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``job_valid``, ``job_ready``, ``job_slot[2:0]``, ``job_desc``
     - in, out, in, in
     - Job from job control at acceptance. ``job_ready`` is high while the parameter engine is idle.
   * - ``phase_rd_sel[6:0]``, ``phase_rd_data[23:0]``
     - out, in
     - Read port of the phase tables. Words 0 to 29 hold the length-12 table (group u in word u), words 30 to 89
       the length-24 table (group u in words 30 + 2u and 31 + 2u). The code of element n is at bits [2n+1:2n].
   * - ``seq_req_valid``, ``seq_req_ready``, ``seq_req_slot[2:0]``, ``seq_req_hop``, ``seq_req_mask[13:0]``
     - in, out, in, in, in
     - Request for one hop. The mask marks the hop's one or two DMRS symbols relative to the first symbol of the
       resource. ``seq_req_ready`` is high while no request is being issued.
   * - ``seq_valid``, ``seq_ready``, ``seq_data[31:0]``
     - out, in, out
     - DMRS samples, Q at [31:16] and I at [15:0], both Q1.15. A sample is offered at most once per 4 cycles.

Parameters per job
~~~~~~~~~~~~~~~~~~

For every job the engine computes the sequence group u and the base sequence number v of both hops and the cyclic
shifts of the 14 symbols that start at the resource's first symbol. Hop 0 uses n_hop = 0. Hop 1 uses n_hop = 1 only when the descriptor has
intra-slot hopping set, otherwise n_hop = 0. With n_ID = ``hopping_id`` and n_s = ``slot``:

.. list-table::
   :header-rows: 1

   * - ``hop_mode``
     - f_gh
     - v
   * - 0, neither
     - 0
     - 0
   * - 1, group hopping
     - sum of 2^m c(8(2 n_s + n_hop) + m) over m = 0..7, mod 30, with c_init = floor(n_ID/30)
     - 0
   * - 2, sequence hopping
     - 0
     - c(2 n_s + n_hop) with c_init = 32 floor(n_ID/30) + (n_ID mod 30) when 12 P is 72 or more, else 0

In every mode f_ss = n_ID mod 30 and u = (f_gh + f_ss) mod 30. The reserved mode 3 is computed like mode 0, since
job control never dispatches the hops of such a job.

The cyclic shift of symbol l of the slot is cs_l = (m0 + n_cs(l)) mod 12 with n_cs(l) = sum of
2^m c(112 n_s + 8 l + m) over m = 0..7 and c_init = n_ID. m0 is 0 for format 3. For format 4 it is 6 occ_idx[0]
with a spreading factor of 2 and 3 bitreverse(occ_idx) with a spreading factor of 4, which gives 0, 6, 3 and 9.

For 12 P of 36 and more the engine also reduces u and v to the Zadoff-Chu root q. With N the largest prime below
12 P and t = floor(2 N (u + 1) / 31), q = floor((t + 1) / 2) + v (-1)^t. This is the same q as
floor(q_bar + 1/2) + v (-1)^floor(2 q_bar) with q_bar = N (u + 1) / 31. The slot then holds q for each hop, and u
for the shorter sequences. Both hops go through the same group and root steps, hop 0 first.

Gold sequence engine
~~~~~~~~~~~~~~~~~~~~

c(n) = x1(n + 1600) + x2(n + 1600) mod 2, where x1 follows x^31 + x^3 + 1 from the state 1 and x2 follows
x^31 + x^3 + x^2 + x + 1 from c_init. Stepping the generators one bit per cycle would take up to 19,408 cycles for
the cyclic shifts of slot 159, so the engine jumps ahead. For a position N, the state of each generator is
r(T) s0, where T is one step of the generator, s0 its start state and r(x) = x^N mod p(x). The engine first forms
r(x) by square and multiply over the 15 bits of N. Squaring modulo p(x) is a fixed GF(2) matrix whose column i is
x^(2i) mod p(x), and multiplying by x is a shift with feedback. Both matrices are computed at elaboration by
constant functions from the feedback polynomials. The engine then sums r_i T^i s0 over i = 0..30, one term per
cycle, while one register steps from s0. A jump takes 15 + 31 cycles for both generators at once. After it the
engine gives 8 bits of c(n) per cycle and steps 8 positions with the fixed eight-step matrix.

A job runs at most two jumps: one to 112 n_s + 8 l0 for the 14 cyclic shifts from the first symbol l0 of the
resource and, with group or sequence hopping, one to 16 n_s or 2 n_s for the hopping bits. n_ID / 30 is found in six cycles of restoring division while the first
jump runs. The mod 12 and mod 30 reductions fold the upper bits through 16 = 4 (mod 12) and 32 = 2 (mod 30), and
the division by 31 for q multiplies by 33,826 and shifts by 20, which is exact for every dividend below 2^14 (the
largest is 11,460).

.. list-table:: Parameter engine schedule
   :header-rows: 1

   * - Step
     - Cycles
   * - acceptance, start position and start of the first jump
     - 3
   * - jump to 112 n_s + 8 l0
     - 47
   * - 14 cyclic shifts and their reduction
     - 17
   * - jump for the hopping bits (group or sequence hopping only)
     - 50
   * - group and root of both hops, and slot write
     - 13

The slot is ready 130 cycles after acceptance in the worst case, against the limit of 192 cycles, the length of
the shortest resource. ``job_ready`` stays low while a job is computed, so a second job waits for the first. The
second job is already in the job table and may be paired while it waits, so its first request can come before its
parameters are written.

Slots
~~~~~

Each of the eight slots holds the PRB count modulo 16, the root or group of each hop and the 14 cyclic shifts in the
order of the resource's symbols, 76 bits in all, and a ready flag. The flag is cleared from the first cycle of
``job_valid`` for the slot, not at the handshake, and set when the slot's parameters are written. A request for a
slot whose flag is clear waits until it is set. Job control reuses a slot only after its job has been reported, so a
slot is never rewritten while a request reads it.

Sample stream
~~~~~~~~~~~~~

A request names the slot, the hop and the DMRS mask. The stream reads the slot, finds the first and last DMRS
symbol of the mask, which index the slot's cyclic shifts directly, and for the two shortest lengths reads the one or two table words of
the hop's group. It then issues P Nd 12 samples in PRB-major order: for each PRB p, for each DMRS symbol d in
ascending order, for each subcarrier s, r_d(12 p + s). The first sample leaves about 13 cycles after the request
was accepted, and the following samples one per 4 cycles while ``seq_ready`` is high.

Every sample is formed as a 16-bit phase in units of 1/65536 turn and turned into I and Q with the quarter wave
table and the arithmetic of ``sincos``.

.. list-table:: Phase of r(n)
   :header-rows: 1

   * - Part
     - Phase
   * - base, 12 P = 12 or 24
     - phi(n) 8192 mod 2^16, with phi(n) = 2 c - 3 from table code c
   * - base, 12 P of 36 and more
     - -((k R_N + 2^15) >> 16) mod 2^16, with k = q m (m + 1) mod 2N, m = n mod N and
       R_N = floor((2^32 + N) / 2N)
   * - cyclic shift
     - CS[(cs_l s) mod 12], with CS[j] = floor((j 65536 + 6) / 12)
   * - sample
     - base + cyclic shift mod 2^16, then I = cos and Q = sin

k is kept incrementally: k(m + 1) = k(m) + d(m) and d(m + 1) = d(m) + 2q, both modulo 2N, starting from k = 0
and d = 2q. Because N is odd, k(N) = 0 and d(N) = 2q, so the recursion wraps m at N by itself. The state at the
start of each PRB is saved and restored for the second DMRS symbol, which has the same base sequence. k R_N is
formed without a multiplier. Each three bits of k pick a multiple of R_N from 0 to 7 R_N, where 3 R_N, 5 R_N and
7 R_N come from tables per PRB count built at elaboration, and the next stage adds the three shifted multiples and
the rounding constant modulo 2^32.

The samples pass a four-stage pipeline (sample, multiples, rounded sum, phase) into a four-entry queue of phases. A
sample is issued only while the queue has room for every sample in flight, so the queue never overflows and a
stalled consumer stops the issue. The table index, fraction and negation of the next lookup are registered a cycle
ahead from the phase that will be at the head, so one table lookup starts from registers. It gives the cosine in
one cycle and the sine in the next, each followed by the interpolation stage of ``sincos``. The sample is offered
once the head has been in place for three cycles, so a new head is offered 4 cycles after the previous one was
taken. The estimator takes one sample per vector, which is at most one per 4 cycles, so one lookup serves it where
``sincos`` needs two.

Channel estimator
-----------------

The channel estimator (``chan_est``) takes one hop command at a time from job control. It reads the hop's DMRS
vectors from the ring twice, in PRB-major order. The first pass de-rotates them by the DMRS sequence and averages
each PRB into a channel estimate, which it writes into the estimates memory. The second pass de-rotates them again,
subtracts the estimate and sends the residuals to the matrix engine. Each pass makes its own request to the DMRS
generator.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cmd_valid``, ``cmd_ready``, ``cmd``
     - in, out, in
     - Hop command. ``cmd_ready`` is high while the unit is idle.
   * - ``done``
     - out
     - One-cycle pulse after the hop's last residual has been taken.
   * - ``ring_rd_req``, ``ring_rd_addr[11:0]``, ``ring_rd_grant``, ``ring_rd_valid``, ``ring_rd_data[255:0]``
     - out, out, in, in, in
     - Ring read port 0. Request and address are registers and are held until the grant. Data comes three cycles
       after the grant.
   * - ``seq_req_*``, ``seq_valid``, ``seq_ready``, ``seq_data``
     - out, in
     - Requests to the DMRS generator and its samples. ``seq_req_mask`` is the command's DMRS mask shifted by
       ``sym_first``.
   * - ``res_valid``, ``res_ready``, ``res_data[191:0]``, ``res_last``
     - out, in, out, out
     - Residual vectors. Branch b has I at [24b+11:24b] and Q at [24b+23:24b+12]. ``res_last`` marks the hop's
       last vector.
   * - ``h_rd_req``, ``h_rd_addr[5:0]``, ``h_rd_grant``, ``h_rd_valid``, ``h_rd_data[255:0]``
     - in, in, out, out, out
     - Estimates read port of the matrix engine. The grant is given in the cycle of the request unless the
       estimator uses the memory in that cycle, and the data comes two cycles after the grant.
   * - ``scan_en``
     - in
     - Passed to the estimates memory wrapper, which holds the chip enable off.

Addresses and order
~~~~~~~~~~~~~~~~~~~

The command gives the PRB count P, the hop's first symbol ``sym_first`` relative to the resource, the DMRS mask
relative to ``sym_first``, the ring address ``ring_base`` of the hop's first vector and the hop slot
``est_slot``. With d the position of a DMRS symbol in the mask, the vector of PRB p and subcarrier s is read at
``ring_base + (d 12 P + 12 p + s) mod 4096``. Both passes read for each PRB p, for each DMRS symbol in ascending
order, for each subcarrier, which is the order of the DMRS samples. A hop has one or two DMRS symbols (Nd).

Arithmetic
~~~~~~~~~~

Every narrowing rounds to nearest with ties away from zero and saturates. For branch b and DMRS sample r:

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
     - Width
   * - de-rotated y_b
     - sat16(round(x_b conj(r) / 2^15)), with re = x_i r_i + x_q r_q and im = x_q r_i - x_i r_q
     - 16-bit I and Q
   * - sum S_b
     - exact sum of y_b over the 12 Nd vectors of the PRB
     - 21 bits
   * - estimate h_b
     - sat16(round(S_b 5461 / 2^16)) for Nd = 1, sat16(round(S_b 5461 / 2^17)) for Nd = 2
     - 16-bit I and Q
   * - residual e_b
     - sat12(round((y_b - h_b) / 16))
     - 12-bit I and Q

5461 is round(2^16 / 12). The product S 5461 is formed as (21 S) 260 + S over two stages. Since 5461 is positive,
the sign of S chooses the rounding constant, which is added to S in the first stage beside 21 S, and the third
stage saturates. The estimate of PRB p is written as one word at address ``est_slot * 16 + p``, with branch b's I
at [32b+15:32b] and Q at [32b+31:32b+16].

Datapath
~~~~~~~~

The ring data go into a two-entry vector buffer. A read is raised only while fewer than two vectors are claimed by
reads that are requested, in flight or waiting in the buffer, so data arriving from the ring always find a free
entry. The claim of a vector ends in the cycle its last beat is selected, which lets the next read start one cycle
early. A vector starts when it is in the buffer and its DMRS sample is offered, and its four beats of two branches
each are selected in four consecutive cycles. Two de-rotators (``est_derotate``) take one beat per cycle, with a
latency of 4 cycles. The selected beat and the DMRS sample reach them unregistered, and each de-rotator registers
them in one copy per pair of multipliers, which serves as the beat stage. It then forms the products of each beat
component with the four nibbles of each DMRS component (the top nibble signed), sums them in the third stage and
rounds in the fourth.

In the first pass four beat accumulators rotate with the beats, so each accumulator sums the same two branches. The
first vector of a PRB starts its accumulators from zero. On the last vector each beat's sums are read from the
newest accumulator in the cycle after the beat and go through the three stages of the smoothing product, rounding
and saturation. The four estimate beats are collected into a word and written in the cycle of the last beat. In the
second pass the estimate of a PRB is read from the memory before the PRB's first vector starts. The read is made
once the beat selection and the beat stage are empty, because the word arrives two cycles after the read, when
every beat of the previous PRB has passed the subtraction. The residual beats are collected into a vector, which
goes to the output register, or waits behind it in the collecting register. A vector starts in the second pass only
while fewer than two residual vectors are started and not yet taken, so the collecting register is never
overwritten.

.. list-table:: Rates
   :header-rows: 1

   * - Step
     - Rate
   * - first pass, ring granted
     - one vector per 4 cycles
   * - second pass, residuals taken at once
     - about one vector per 5.5 cycles
   * - 1-PRB hop with one DMRS symbol, residuals taken every 6 cycles
     - at most 177 cycles from command to ``done``
   * - 1-PRB hop with two DMRS symbols, residuals taken every 6 cycles
     - at most 270 cycles, against the budget of 336
   * - 16-PRB hop with two DMRS symbols, residuals taken every 6 cycles
     - at most 3,886 cycles, against the budget of 5,376

The rate of the second pass is set by the two residual vector registers. The matrix engine takes a residual vector
in at most 4.5 cycles and does not slow it. The estimator reads the ring once per 4 cycles on average, with at most
two reads in a row, not once per cycle, so the de-rotation needs 8 multipliers rather than 32. That is the input
rate of the whole receiver, and the budget of a 1-PRB hop (336 cycles) is met with both passes. One de-rotator of 4
multipliers would take 8 cycles per vector in both passes, 6,144 cycles for a 16-PRB hop with two DMRS symbols
against its budget of 5,376, so the estimator keeps two.

The two vector entries, the accumulators, the estimate word, the residual collecting register and the residual
output register are clocked through ``clock_gate`` instances, one per group, instead of holding their value through
a multiplexer. Each gate's enable is the group's load condition, forced on while ``rst_n`` is low, and its scan
enable is ``scan_en``.

Estimates memory
~~~~~~~~~~~~~~~~

The estimates memory is one ``sram_64x256`` inside the estimator, four hop slots of 16 PRBs. The estimator's own
write in the first pass and its own reads in the second pass take the memory ahead of the matrix engine's read
port, which is granted in every other cycle. Job control assigns the hop slots, so the matrix engine reads a slot
only after the estimator's ``done`` for it.

Phase to cosine and sine
------------------------

``sincos`` turns a 16-bit phase, 2 pi phase / 65536, into a Q1.15 cosine and sine with a latency of exactly two
cycles and a new phase every cycle. It has no reset. The DMRS generator and the IDFT's twiddles use it.

The quarter wave is a table of 257 entries, T[i] = round(32767 sin(pi/2 i / 256)), which
``scripts/gen_sine_table.py`` writes into ``rtl/sine_table_pkg.sv`` together with the steps T[i+1] - T[i]. For
f = phase[13:0], s(f) = T[f[13:6]] + round((T[i+1] - T[i]) f[5:0] / 64) with ties away from zero, s(16384) =
T[256] and c(f) = s(16384 - f). The quadrant phase[15:14] maps them to the outputs.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - ``cos_out``
     - ``sin_out``
   * - 0
     - c
     - s
   * - 1
     - -s
     - c
   * - 2
     - -c
     - -s
   * - 3
     - s
     - -c

The first stage looks up entry 255 - i interpolated by 64 - f[5:0] for c, which equals entry 256 - i at
f[5:0] = 0 and gives T[256] at f = 0, so both outputs read the same 256-entry tables. A negated output is taken from
the inverted table entries, so the second stage forms -(64 T + D f) + 31 as ~T 64 + ~D f + 95 + f. After the shift
by 6 this rounds ties away from zero like the positive side, which adds 32. The outputs never saturate, because
the interpolation stays between two table entries. Against 32767 times the exact cosine and sine the error is at
most 1.03 LSB.

Verification
------------

The unit benches are in ``tests/est``. Each runs in the simulator and in Verilator with the same summary line. The estimator's bench takes a behavioural stand-in for
``clock_gate`` from ``tests/est``, a latch open while the clock is low, like the kit's integrated gate. The two
simulators draw different random streams, so the cycle figures below are the larger of the two runs.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
     - Result
   * - ``sincos_tb``
     - the 257 table entries against their definition, and all 65,536 phases against the model and within 2 LSB of
       the exact angle
     - 65,793 passed, 0 failed, worst error 1 LSB
   * - ``dmrs_gold_tb``
     - 44 jumps of the Gold engine, 14 bytes each, against the bit-stepping model
     - 616 passed, 0 failed
   * - ``dmrs_gen_tb``
     - every PRB count and hop mode in format 3, every cover of format 4 in every hop mode, 60 random jobs under
       consumer stalls, slots 0 and 159 and random slots, both hops with random masks of one or two DMRS symbols,
       random phase tables, the readiness limit of every job, the spacing of the samples of one request, and the
       six known-answer jobs on the typed low-PAPR rows
     - 361 passed, 0 failed, worst readiness 130 cycles, samples at most 4 cycles apart, known answers within
       1 LSB
   * - ``chan_est_tb``
     - every PRB count with one and two DMRS symbols, ring address wrap, saturation at both ends, small values
       for rounding ties, random ring grants, DMRS and residual stalls, concurrent estimate reads checked against
       the words written, the 1-PRB hop time, and the times of 1-PRB and 16-PRB hops with two DMRS symbols
     - 146 passed, 0 failed, 1-PRB hop in at most 177 cycles, hops with two DMRS symbols in at most 270 and
       3,886 cycles

Known-answer DMRS
~~~~~~~~~~~~~~~~~

``tests/cases`` holds rows u = 0 to 2 of the low-PAPR tables of lengths 12 and 24, typed from TS 38.211, Physical
channels and modulation, section 5.2.2.2, and one job for each row with the DMRS samples that the standard gives
for it. ``tests/cases/papr_dmrs.py`` derives the samples from the typed rows and the standard's formulas alone, with
its own Gold sequence, and writes the derivation of u and of every cyclic shift into the case file as comments.
Every job has 4 symbols with intra-slot hopping and group and sequence hopping off, so u = n_ID mod 30. The jobs
differ in n_ID, slot and first symbol, and one of them is format 4 with a cover that gives m0 = 3.

A sample of the design may differ from the exact value rounded to Q1.15 by at most 3 LSB in I and in Q. The sample
lies within 3.08 LSB of the exact value: 1.03 LSB of ``sincos`` against the exact angle, 1 LSB because its full
scale is 32767 rather than 2^15, and 1.05 LSB for the cyclic shift phase CS[j], which is within 1/3 of 2^-16 turn of
the exact value. Rounding the exact value adds 0.5 LSB, and two integers less than 4 LSB apart differ by at most 3.
A wrong phase code turns a sample by at least a quarter turn, which moves I or Q by more than 30,000 LSB.

``dmrs_gen_tb`` feeds the typed rows to the generator's table port and checks its samples directly. The top-level
bench writes the same rows over AXI4-Lite in its run ``+test=papr``, checks the model's samples against the case
files and every job's outputs against the model. That bench also runs on the netlists and may not look inside the
design, so there the design's DMRS is checked through the outputs, which no longer match the model once a single
phase code differs.

The model functions ``dmrs_model_pkg::dmrs_hop`` and ``est_model_pkg::estimate_hop`` compute the same values from
the definitions above. The DMRS model steps the Gold generators one bit at a time, so the jump-ahead is checked
against an independent computation. The Zadoff-Chu root in the model uses floor((2A + 31)/62) and floor(2A/31)
directly.

Matrix engine
-------------

The matrix engine turns the residual stream of one hop into one MMSE-IRC weight vector per PRB. It accumulates the
8x8 residual covariance, averages and loads it, factors it as R = L L^H and solves two triangular systems per PRB.
The weights go into the weights memory with a block exponent per PRB, where the combiner reads them. The engine is
built from ``mtx_engine``, ``LANES`` instances of ``mtx_lane``, the reciprocal square root ``rsqrt``, the scaling unit
``mtx_scale``, the solver ``mtx_solve`` and the two-stage multipliers ``mtx_mul`` and ``mtx_cmul``.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``, ``res_ready``, ``res_data[191:0]``, ``res_last``
     - in, out, in, in
     - Residual vectors, branch b I at [24b+11:24b] and Q at [24b+23:24b+12], ``res_last`` on the hop's last vector
   * - ``cmd_valid``, ``cmd_ready``, ``cmd``
     - in, out, in
     - Hop command. Fields ``prb_count``, ``est_slot``, ``cov_shift`` and ``diag_load`` are used
   * - ``done``, ``sinr[15:0]``, ``pivot_clamped``
     - out
     - One-cycle pulse after the hop's last weight is written, with the hop's SINR and clamp flag valid in that cycle
   * - ``h_rd_req``, ``h_rd_addr[5:0]``, ``h_rd_grant``, ``h_rd_valid``, ``h_rd_data[255:0]``
     - out, out, in, in, in
     - Channel estimate of PRB p at ``est_slot * 16 + p``
   * - ``w_rd_req``, ``w_rd_addr[5:0]``, ``w_rd_grant``, ``w_rd_valid``, ``w_rd_data[255:0]``, ``w_rd_exponent[5:0]``
     - in, in, out, out, out, out
     - Weights read port. Data and exponent come 2 cycles after the grant cycle. Writes of the engine win the cycle

Operation
~~~~~~~~~

Residual vectors are collected into a buffer of V vectors, which is handed to all lanes together as one pass. Each
lane owns the covariance entries n = s * LANES + l (slot s, lane l) of the 36 entries of the lower triangle, numbered
column by column ((0,0), (1,0) ... (7,0), (1,1) ... (7,7)), and walks its slots once per pass, so a pass takes
ceil(36 / LANES) cycles. V = ceil(2 ceil(36 / LANES) / 9) holds a pass to at most 4.5 cycles per vector.

.. table:: Passes of the accumulation

   =====  ==  ===============  =================
   Lanes  V   Cycles per pass  Cycles per vector
   =====  ==  ===============  =================
   2      4   18               4.5
   3      3   12               4
   4      2   9                4.5
   6      2   6                3
   8      2   5                2.5
   =====  ==  ===============  =================

A pass starts when the buffer holds V vectors or the hop's last vector, and the vectors missing from a shorter last
pass enter the lanes as zero. The next pass is collected while the lanes work on the current one, and ``res_ready``
is low while a complete pass waits for the lanes. Two covariance banks exist in every lane. A hop fills the free bank
while the other bank is factored. A new hop can only start filling when a bank is free, and ``res_ready`` is held low
until then. The bank counts as filled 5 cycles after the hop's last pass leaves the lanes, when its last entry is
written.

Each lane has two paths into its banks. The accumulation path adds the V products e_i conj(e_j) of a pass into the
entry of the slot in the filling bank. The factor path has one complex multiplier and serves the averaging,
normalization and update passes on the factor bank. When both are busy they write their two banks in the same cycle,
so the accumulation of the next hop never waits for the factorization.

The command of a hop is accepted once the hop's bank has been filled and the previous hop has been solved. The
lanes then average and load every entry in one pass, the largest diagonal sets the normalization shift, and a
second pass normalizes every entry. The factorization runs column by column. The pivot of column k is read when its
last update has been written, its reciprocal square root is taken, and ``mtx_scale`` scales the column entries
below the diagonal one per cycle. The scaled column is broadcast to all lanes, and each lane subtracts the products
for the entries it owns, walking its slots in column order so that the next pivot is updated first. A counter per
entry records the updates applied, and no entry is read before all of them are written. Two broadcast buffers let
the lanes finish one column while the next is being scaled. When the last pivot is done the bank is released and
``mtx_solve`` takes over.

For every PRB the solver reads the estimate, solves forward, forms g and its reciprocal, scales z, solves backward,
converts the result to block floating point and writes one word and one exponent. One complex multiplier with two
accumulators serves both triangular solves, so one row accumulates while the previous row is scaled.

Arithmetic
~~~~~~~~~~

Every narrowing rounds to nearest with ties away from zero and saturates to the target width, written rnd(x, s)
for a right shift by s and satN for saturation to N bits. Integers are given with the power of two that scales them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Definition
   * - R_acc
     - 40-bit signed, exact
     - sum over the hop of e_i conj(e_j), i >= j, e in 12-bit integers
   * - R'
     - 24-bit signed
     - sat24(rnd(R_acc, cov_shift)). Diagonal: min(R'_ii + diag_load, 2^23 - 1)
   * - n
     - 0 to 22
     - 22 - floor(log2 max R'_ii), or 0 when every diagonal is zero
   * - A
     - 40-bit signed, 2^-34
     - sat24(R' * 2^n) * 2^11. The largest diagonal lies in [0.5, 1)
   * - pivot d_k
     - 40-bit signed, 2^-34
     - A_kk after k updates. A value d_k <= 0 is replaced by 1 (2^-34) and ``pivot_clamped`` is set
   * - reciprocal of L_kk
     - Y_k (17 bits, 2^-17), e_k
     - rsqrt(d_k) = Y_k * 2^-h with e_k = 17 - h, so 1 / L_kk = Y_k * 2^(e_k - 17) in real terms
   * - L_ik, i > k
     - 18-bit signed, 2^-17
     - sat18(rnd(sat25(rnd(A_ik * 2^8, 19 - e_k)) * Y_k, 23))
   * - update
     - exact
     - A_ij = A_ij - L_ik conj(L_jk) for k < j <= i
   * - h'
     - 16-bit, 2^-15
     - h * 2^a, a = max(0, 14 - floor(log2 of the largest component magnitude)). A PRB whose h is zero gets zero
       weights, exponent 0 and SINR 0
   * - z_i
     - 40-bit signed, 2^-16
     - t_i = h'_i * 2^18 - sum over j < i of L_ij z_j (2^-33, exact), z_i = sat40(rnd(sat41(rnd(t_i, 17 - e_i)) * Y_i, 17))
   * - g
     - 83-bit unsigned, 2^-32
     - sum of zr_i^2 + zi_i^2, exact
   * - 1 / g
     - Yq (17 bits), h_g
     - rsqrt(max(g, 2^26)) = Yg * 2^-h_g, Yq = rnd(Yg * Yg, 17), so 1 / g = Yq * 2^(15 - 2 h_g) in real terms
   * - u_i = z_i / g
     - 40-bit signed, 2^-19
     - sat40(rnd(sat41(rnd(z_i * 2^9, 2 h_g - 26)) * Yq, 17))
   * - w_i
     - 40-bit signed, 2^-16
     - t_i = u_i * 2^14 - sum over j > i of conj(L_ji) w_j (exact), w_i = sat40(rnd(sat41(rnd(t_i, 17 - e_i)) * Y_i, 17))
   * - block exponent E
     - 6 bits
     - b = floor(log2 of the largest magnitude of a w component) + 1, s = b - 15, E = 16 - a - s. When E < 0 (or all w are zero)
       E = 0 and s = 16 - a
   * - weight W_b
     - 16-bit signed
     - sat16(rnd(w_b * 2^14, s + 14)) per component
   * - SINR of a PRB
     - 16-bit unsigned, 2^-8
     - sat16u(rnd(g, 25 + 2a - n))

The widths rest on the bounds below, given in the integer units of the table, with D the diagonal load and R'max
the largest loaded diagonal of R'. The inner narrowing of ``mtx_scale`` is 25 bits for a factor entry and 41 bits
for the values of the solve. Y_k lies between 2^16 and 2^17, so the inner value of L_ik, z_i and w_i, which is the
result times 2^17 / Y_k, is at most twice the result and saturates only where the result saturates too.

.. list-table::
   :header-rows: 1

   * - Value
     - Bound
     - Reason
   * - R'
     - below 2^23
     - an average of products of 12-bit residuals, divided by 2^cov_shift, which is at least their number
   * - A_ij, i > j
     - at most the largest diagonal of A
     - R' is a Gram matrix plus a load, so abs(R'_ij) <= sqrt(R'_ii R'_jj) up to rounding
   * - A_ii, d_k
     - below 2^34
     - sat24 of the loaded diagonal times 2^11, and an update only subtracts abs(L_ik)^2 from a diagonal
   * - inner value of L_ik
     - below 2^24
     - A_ik * 2^(6 - h_k), and for a positive pivot abs(A_ik) <= sqrt(A_ii d_k) < 2^(18 + h_k) up to rounding,
       because d_k < 2^(2 h_k + 2)
   * - L_ik
     - below 2^17
     - abs(L_ik) <= sqrt(A_ii), which is below 1 in real terms
   * - z_i
     - at most sqrt(g), below 2^30 for D >= 1
     - g = h'^H A^-1 h' with abs(h')^2 < 16 and the smallest eigenvalue of A at least D / (2 R'max) in real terms,
       so g < 32 R'max / D, which is below 2^28 in real terms for D >= 1 because R'max < 2^23. z is then below
       2^14 in real terms, and the 40 bits leave a factor of 2^9 above that for the rounding of the factor. With
       ``DIAG_LOAD`` 0 no width bounds z, because R' can be singular or nearly so
   * - t_i of the forward and backward solves
     - below 2^60
     - a right-hand side below 2^54 and at most 7 complex products of 18-bit and 40-bit values, each part at most
       2^57, in a 62-bit accumulator
   * - g
     - below 2^60 for D >= 1, at most 2^82
     - 16 squares of 40-bit values, exact in 83 bits unsigned, and below 2^28 in real terms as for z
   * - inner value of u_i
     - below 2^23
     - z_i * 2^(35 - 2 h_g) with abs(z_i) <= sqrt(max(g, 2^26)) < 2^(h_g + 1) and h_g >= 13. The shift
       2 h_g - 26 lies between 0 and 56, since h_g is at most 41, and fits the 6-bit shift of ``mtx_scale``
   * - u_i
     - about 2^22 at most
     - z_i * 2^35 / max(g, 2^26) with abs(z_i) <= sqrt(g)
   * - w_i
     - 8 sqrt(R'max / D) in real terms, below 2^15 for D >= 1
     - w^H A w = 1 / g, g >= abs(h')^2 / 8 and abs(h') >= 0.5. The 40 bits leave a factor of 2^8 above 2^15 for
       the rounding of the factor
   * - s + 14 of the weight conversion
     - 0 to 30
     - b lies between 1 and 40 for 40-bit w, so s >= -14. E >= 0 means s <= 16 - a, and the clipped case sets
       s = 16 - a

The solution of the two substitutions is w = A^-1 h' / (h'^H A^-1 h'). Dividing z by g before the backward
substitution gives the same w as dividing afterwards and keeps w near the magnitude of 1 / abs(h'). With the exponent
above, sum over b of conj(W_b) h_b = 2^(15 + E) up to rounding, which is unit gain on the estimate in the combiner's
Q1.15 output. The hop's ``sinr`` is the smallest PRB SINR of the hop. It is h^H R'^-1 h with h expressed in
residual units (h / 16, the residual scaling of the estimator) in unsigned 8.8 format, so it saturates at 255.996.
Because R' divides by 2^cov_shift rather than by the number of residuals, the figure is up to twice the SINR of the
averaged covariance.

Reciprocal square root
^^^^^^^^^^^^^^^^^^^^^^

The input x is a pivot d_k or g, a positive integer below 2^83. With p = floor(log2 x) and h = floor(p / 2), which
is at most 41, the truncated mantissa m_t = floor(x * 2^(22 - 2h)) lies in [2^22, 2^24) and selects the seed,
index = 128 + m_t[22:16] when m_t[23] is set and m_t[21:15] otherwise. The rounded mantissa
m = min(rnd(x * 2^(22 - 2h)), 2^24 - 1) enters the Newton step. Seed entry k holds Y0 = round(2^20 / sqrt(N)) with
N = 257 + 2k for k < 128 and N = 514 + 4(k - 128) otherwise (N / 256 is the interval midpoint), and
C = rnd(Y0^3, 30). The table is built at elaboration by a constant function with integer arithmetic, searching the
largest Y0 with (2 Y0 - 1)^2 N <= 2^42. One Newton step, y1 = 1.5 y0 - 0.5 m y0^3, is evaluated as
Y = min(rnd(3 Y0 * 2^24 - m C, 24), 2^17 - 1), so 1 / sqrt(x) = Y * 2^(-17 - h). The relative error is below
1.6e-5.

Timing
~~~~~~

Every multiplier has two stages. The first reduces the partial products of each real product to two carry-save
rows, and the second adds the rows of all terms of a result in a carry-save tree and a parallel-prefix adder. The
sign of each term of a complex product is decoded beside the first stage, and a negated term enters the second stage
as the complement of its rows. The sums are written out as gates because synthesis otherwise builds ripple adders.

The factor path of a lane has an operand stage, the two multiplier stages and the accumulate stage. The operand
stage fetches the two factor entries of the waiting update from the broadcast buffer, and the multiplier returns the
product negated. In the accumulate stage the entry register feeds the adder and the adder feeds the same register, so
the loop closes in one cycle. The slot and bank of the stage are decoded into one-hot selects a stage earlier. The
averaging and normalization passes use the same three stages: rounding as the entry is read, the shift, and then
saturation with the diagonal load added beside it.

The accumulation path has five stages. The operand stage selects the residuals of the slot's row and column from
every vector of the pass. V exact complex multipliers of 12-bit operands take the next two stages, and a stage of its
own adds their V products in carry-save rows and a prefix adder. The accumulate stage closes the same loop as the
factor path, the bank read multiplexer and one 40-bit prefix adder, with its one-hot selects decoded a stage earlier.
The register input of each bank entry selects the path that writes the entry in that cycle.

``rsqrt`` has 7 register stages (input, leading one, normalize, seed, two multiplier stages, Newton step).
``mtx_scale`` has 5 (input, rounding offset, narrowing, two multiplier stages). The multiplier adds the output
rounding offset in its second stage, so the output only shifts and saturates, and the consumer registers it. The
mantissa select of a value is registered one cycle ahead of the multiplier, except for a factor entry, whose
reciprocal is written in the cycle it is used.

For every column the pivot is read in the cycle after its last update, the column's first scaled entry is written
10 cycles after that update and the next pivot's update is written 4 cycles later, so a column takes 14 cycles.
The last column ends when its reciprocal is written, 8 cycles after its update.

Cycle table
~~~~~~~~~~~

The figures are cycles between completions of identical back-to-back hops, with residuals offered on every cycle and
the command given after each ``res_last``, measured by the unit testbench. One DMRS symbol gives 12 residuals per PRB
and two give 24. The figures move by up to 5 cycles with the seed of the bench, because the bench grants the
estimates port with random gaps.

.. list-table::
   :header-rows: 1

   * - Hop
     - 2 lanes
     - 4 lanes
     - 6 lanes
     - 8 lanes
   * - 1 PRB, 12 residuals
     - 348
     - 334
     - 331
     - 330
   * - 1 PRB, 24 residuals
     - 348
     - 334
     - 331
     - 330
   * - 4 PRBs, 48 residuals
     - 967
     - 953
     - 950
     - 949
   * - 4 PRBs, 96 residuals
     - 969
     - 953
     - 950
     - 949
   * - 16 PRBs, 192 residuals
     - 3,444
     - 3,429
     - 3,428
     - 3,424
   * - 16 PRBs, 384 residuals
     - 3,443
     - 3,429
     - 3,426
     - 3,424

The testbench also gives the steps of each hop, which section Hop schedule and throughput lists for a 1-PRB hop. The
accumulation of the next hop overlaps all of them, so the number of residuals does not change the period. Every added
stage on the column recursion adds 8 cycles to each hop.

Clock gating
~~~~~~~~~~~~

Each lane gates the clock of each of its two banks with the OR of the two paths' write strobes for that bank, and the
factor registers are gated with their write strobes. Every enable is ORed with the inverted reset.

Combiner
--------

The combiner applies the IRC weights of a hop to every data RE of that hop. It takes one hop command at a
time from job control and reports the end of the hop with a one-cycle ``done`` pulse in the cycle after the
hop's last point has left the combiner. A new command is accepted in the cycle after that point has left.

For each data symbol of the hop (each relative symbol ``r`` below ``sym_count`` whose bit in ``dmrs_mask`` is
clear, in ascending order), for each PRB ``p`` from 0 to P-1 and each subcarrier ``s`` from 0 to 11, the
combiner reads the vector at ring address ``ring_base + r * 12P + 12p + s`` (modulo 4096) and forms one point.
The weights of PRB ``p`` are read at address ``use_slot * 16 + p`` once per data symbol and PRB into a single
weight buffer. The read for the next PRB is requested three cycles after the grant of the current PRB's last
vector, and the first vector of the next PRB is requested once that weight read has been granted. The last
quarter of the new weights and their exponent wait in a 64-bit staging register while the last vector of the
old PRB still reads its fourth beat. With the weight port granted at once, a PRB boundary costs no cycles.

Arithmetic
~~~~~~~~~~

With ``x_b`` the received value and ``w_b`` the weight of branch ``b``, both 16-bit I/Q, the point is

.. math::

   a = \sum_{b=0}^{7} \overline{w_b}\, x_b, \qquad
   \mathrm{Re}\,a = \sum_b (w_{r,b} x_{r,b} + w_{i,b} x_{i,b}), \qquad
   \mathrm{Im}\,a = \sum_b (w_{r,b} x_{i,b} - w_{i,b} x_{r,b})

computed exactly in 36 bits, and each component of the output is ``sat16(round(a / 2^e))`` with ``e`` the
weight exponent of the PRB (0 to 63) and rounding half away from zero. An exponent above 37 gives 0.

Each branch takes three real products, ``k1 = x_r (w_r - w_i)``, ``k2 = w_r (x_i - x_r)`` and
``k3 = w_i (x_r + x_i)``, with ``Re = k1 + k3`` and ``Im = k1 + k2``. The sums and differences are 17 bits
wide and every product is exact, so the result equals the four-product form bit for bit.

Timing
~~~~~~

Two complex MAC lanes take two branches per cycle, so a vector takes 4 cycles and the combiner issues at most
one ring read every 4 cycles. Beat 0 of a vector is taken from the ring data in the cycle it arrives and
beats 1 to 3 from a shift register. Each beat's two branches and their weights are registered before any
arithmetic. The next stage forms the sums and differences of the three-product form, and each lane's three
17x16 multipliers register the products of the signed high byte and the unsigned low byte of the 16-bit
factor. The stage after them adds the partial products into one real and one imaginary value per branch,
each lane accumulates its own branches over the four beats, and a further stage adds the two lanes. Rounding
takes two stages. The first shifts twice the sum right by the exponent and notes whether a dropped bit was
set, and the second adds the rounding bit and saturates. A ring read is issued only when the weights of its PRB are
granted and the 4-entry output queue has room for every point in flight, so back-pressure from the IDFT never
drops data. The request and address are held until the grant. A point leaves 14 cycles after the grant of its
vector when the output is ready, so four entries sustain one vector every 4 cycles.

.. list-table:: Combiner ports besides clock and reset
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``cmd_valid``, ``cmd_ready``, ``cmd``
     - in, out, in
     - hop command (``hop_cmd_t``), accepted when the combiner is idle
   * - ``done``
     - out
     - one-cycle pulse after the hop's last point has left
   * - ``ring_rd_req``, ``ring_rd_addr``, ``ring_rd_grant``
     - out, out, in
     - ring read port 1, data 3 cycles after the grant cycle
   * - ``ring_rd_valid``, ``ring_rd_data``
     - in
     - vector, parity removed
   * - ``w_rd_req``, ``w_rd_addr``, ``w_rd_grant``
     - out, out, in
     - weight read, data 2 cycles after the grant cycle
   * - ``w_rd_valid``, ``w_rd_data``, ``w_rd_exponent``
     - in
     - weights of one PRB and their exponent
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - points, ``{Q, I}``
   * - ``out_first``, ``out_last``, ``out_info``
     - out
     - first and last point of a data symbol, block information; ``last_block`` is set on the last data
       symbol of a hop with ``last_hop``

IDFT
----

The IDFT removes transform precoding from each block of M = 12P points,

.. math::

   x(n) = \frac{1}{\sqrt{M}} \sum_{k=0}^{M-1} y(k)\, e^{+j 2\pi k n / M}, \qquad n = 0 \ldots M-1,

for P in {1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16}. Points enter and leave in natural order, and the block
information travels with the block. The transform is a mixed-radix decimation in frequency on a store of four
256x32 SRAMs, each word one 16-bit I/Q value.

Stage plan
~~~~~~~~~~

The first stage is always radix 4. The remaining stages factor 3P in the order below.

.. list-table:: Radix order per block length
   :header-rows: 1

   * - M
     - radices
     - output gain G (units of 2^-14)
   * - 12
     - 4, 3
     - 18919
   * - 24
     - 4, 3, 2
     - 13377
   * - 36
     - 4, 3, 3
     - 21845
   * - 48
     - 4, 4, 3
     - 18919
   * - 60
     - 4, 5, 3
     - 16921
   * - 72
     - 4, 3, 3, 2
     - 15447
   * - 96
     - 4, 4, 3, 2
     - 13377
   * - 108
     - 4, 3, 3, 3
     - 25225
   * - 120
     - 4, 5, 3, 2
     - 11965
   * - 144
     - 4, 4, 3, 3
     - 21845
   * - 180
     - 4, 5, 3, 3
     - 19539
   * - 192
     - 4, 4, 4, 3
     - 18919

Fixed-point algorithm
~~~~~~~~~~~~~~~~~~~~~

Let stage ``i`` (counting from 0) have radix ``r_i`` and read blocks of length ``L_i``, with ``L_0 = M`` and
``L_{i+1} = L_i / r_i``. The data of stage 0 are the input points. For every block base ``b`` (a multiple of
``L_i``), every ``k0`` below ``L_{i+1}`` and ``q`` from 0 to ``r_i - 1``, stage ``i`` reads position
``p = b + q L_{i+1} + k0``. From stage 1 on, the value read is first multiplied by the twiddle left pending by
the previous stage, of index

.. math::

   m = (p \bmod L_i) \cdot (\lfloor p / L_i \rfloor \bmod r_{i-1}) \cdot M / L_{i-1}

which is below M. The twiddle is the ``sincos`` output ``(c, s)`` for phase ``(m R_M + 2^15) >> 16`` with
``R_M = floor((2^32 + M/2) / M)``. For ``m = 0`` the twiddle is exactly ``(32768, 0)``. The twiddled value is
``round((a_r c - a_i s) / 2^15)`` and ``round((a_r s + a_i c) / 2^15)``, 17 bits wide.

The radix-r butterfly on inputs ``x_0 .. x_{r-1}`` forms

* radix 2: ``t1 = x1``
* radix 3: ``t1 = x1 + x2``, ``t3 = x1 - x2``
* radix 4: ``t1 = x1 + x3``, ``t2 = x2``, ``t3 = x1 - x3``
* radix 5: ``t1 = x1 + x4``, ``t2 = x2 + x3``, ``t3 = x1 - x4``, ``t4 = x2 - x3``

with the other ``t`` zero, and five products per component, each rounded to units of 2^-3:

.. math::

   X_0 = [2^{15}(x_0 + t_1 + t_2)]_{12}, \quad
   A_k = [2^{15} x_0 + f_k t_1 + g_k t_2]_{12}, \quad
   B_k = [f'_k t_3 + g'_k t_4]_{12}

where ``[v]_12`` is ``v`` divided by 2^12 with rounding half away from zero. The constants are in units of
2^-15.

.. list-table:: Butterfly constants
   :header-rows: 1

   * - radix
     - (f_1, g_1)
     - (f'_1, g'_1)
     - (f_2, g_2)
     - (f'_2, g'_2)
   * - 2
     - (-32768, 0)
     - (0, 0)
     - unused
     - unused
   * - 3
     - (-16384, 0)
     - (28378, 0)
     - unused
     - unused
   * - 4
     - (0, -32768)
     - (32768, 0)
     - (-32768, 32768)
     - (0, 0)
   * - 5
     - (10126, -26510)
     - (31164, 19261)
     - (-26510, 10126)
     - (19261, -31164)

The outputs, in units of 2^-3, are ``X_0``, ``A_1 + jB_1``, ``A_1 - jB_1``, ``A_2 + jB_2`` and
``A_2 - jB_2``. They are butterfly outputs 0, 1, 2 for radix 3, outputs 0, 1, 3, 2 for radix 4, and outputs
0, 1, 4, 2, 3 for radix 5 (radix 2 uses the first two). Each output is divided by 2^3 for radix 2 and by 2^4
for the other radices, rounded half away from zero, saturated to 16 bits and stored at position
``b + q' L_{i+1} + k0`` for butterfly output ``q'``. Stage 0 therefore stores ``sat16(round(X / 2))`` of the
plain radix-4 sums.

After the last stage, ``x(n)`` is the value at position ``sum_i d_i L_{i+1}``, where ``d_i`` are the digits of
``n`` in the mixed radix of the stage plan (``d_0`` the least significant), multiplied by the gain G of the
table and divided by 2^14 with rounding half away from zero and saturation to 16 bits. G is
``round(2^14 * 2^E / sqrt(M))``, where E counts the stages of radix 3, 4 and 5, so the output keeps unit
scale.

Error against the ideal transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit test compares every output with a double-precision evaluation of the target function for six blocks
of each length, with I and Q uniform in -8192 to 8191.

.. list-table:: Error of the fixed-point IDFT
   :header-rows: 1

   * - M
     - max error (LSB)
     - rms error (LSB)
     - SNR (dB)
   * - 12
     - 2.12
     - 0.64
     - 77.3
   * - 24
     - 2.07
     - 0.63
     - 77.7
   * - 36
     - 2.57
     - 0.80
     - 75.4
   * - 48
     - 2.32
     - 0.84
     - 75.0
   * - 60
     - 2.36
     - 0.68
     - 76.9
   * - 72
     - 3.24
     - 0.87
     - 74.8
   * - 96
     - 2.78
     - 0.77
     - 75.8
   * - 108
     - 3.54
     - 1.01
     - 73.4
   * - 120
     - 2.52
     - 0.73
     - 76.2
   * - 144
     - 3.26
     - 0.94
     - 74.1
   * - 180
     - 3.02
     - 0.84
     - 74.9
   * - 192
     - 3.82
     - 0.99
     - 73.5

Store and schedule
~~~~~~~~~~~~~~~~~~

The four SRAMs form two pairs. One pair collects the incoming block while the other runs the remaining stages
of the previous block, and the pairs change roles when both are finished. In the collecting pair, the first
three quarters of the block are written to the pair's home bank as they arrive. Each point of the last quarter
starts a radix-4 butterfly at once, with its three partners read back from the home bank and the four results
written to the other bank, so stage 0 costs no time of its own. At most one point is accepted every 4 cycles
during the last quarter, and the first point of a new last quarter waits until the previous block's stage 0
has written all its results. The pair that runs the stages reads one bank and writes the other in each pass,
one point per cycle. When that pair collects again, it first reads out its transformed block in natural order,
scaled by G, while the new block fills its home bank. The radix-4 stage of the new block waits until the
read-out is finished.

The passes overlap the drain of the work before them. The first pass starts as the last butterfly of stage 0
takes its inputs, and a later pass starts its reads 15 cycles plus the radix after the previous pass has issued
its last read address. In both cases the first read comes in the cycle after the last write that it depends
on. The butterfly and the write addresses switch to the new pass's parameters one cycle after the previous
pass's last write.

The schedule sustains one point per 4 cycles for every block length. The unit test measured 4.00 cycles per
point on blocks 2 to 6 of back-to-back runs of every length (4.03 at M = 12 and 4.02 at M = 24, where rounding
of the measurement window dominates), and 2.9 to 3.7 cycles per point with the input always valid. The
transform uses one complex multiplier for the twiddles, four real multipliers for the radix-3 and radix-5
constants, one for the twiddle phase and two for the output gain. Every multiplier takes both factors straight
from registers of its own and registers the partial products of the high and low half of one factor. For
the twiddle, the stage after the multipliers adds the partial products of each component and the next one
rounds. In the butterfly, one stage adds the partial products of the two constants, the next adds x_0 and the
one after rounds. The emitted sum is registered before its scaling and saturation. The output gain product is
added up in one stage and rounded in the next, from read data that is registered after the bank selection.
Stage 0 also registers its read data after the bank selection and registers each sum before halving it. The
plan of a block is looked up once, at the start of the passes and at the swap for the read-out.

Despreading
-----------

Blocks of format 3 pass unchanged. A format 4 block (M = 12) carries the orthogonal cover
``w_n(k) = exp(-j 2 pi n floor(k / L) / N_SF)`` with ``n = occ_idx``, ``N_SF = 4`` when ``occ_len4`` is set and
2 otherwise, and ``L = 12 / N_SF``. The L output points are

.. math::

   d(i) = \mathrm{sat16}\Big(\mathrm{round}\Big(\frac{1}{N_{SF}} \sum_{j=0}^{N_{SF}-1}
          \overline{w_n(i + jL)}\, y(i + jL)\Big)\Big), \qquad i = 0 \ldots L-1,

per component with rounding half away from zero. The conjugated cover values are ``+1``, ``+j``, ``-1`` and
``-j``, applied by exchanging and negating components. Partial sums of the first ``N_SF - 1`` segments are kept
per index, and each point of the final segment produces one output point. ``out_last`` marks the last point
of a block whose ``last_block`` is set, and ``out_tag`` is the block's tag. The unit registers its input,
forms the cover sum in the next stage and rounds into the output register, so a point is offered three cycles
after it is accepted. The three stages advance together whenever the output register is free or taken.

Output streams
--------------

Symbols
~~~~~~~

``m_sym_`` is an AXI4-Stream master driven from registers. TDATA is ``{Q, I}`` of one despread symbol, TUSER
the job tag and TLAST marks the job's last symbol. A one-entry skid register behind the pin register takes the
beat accepted while the pins stall, so the despreading stage sees a registered ready and no beat is lost or
repeated under back-pressure. TREADY only selects between two next values that are prepared from registers,
and the valid flags of the pins and of the skid register have one copy per group of nine bits to keep its
load small. ``m_sym_tvalid`` is low during reset. ``job_done`` pulses with ``job_tag`` in the
cycle after the TLAST beat has transferred, because TREADY comes from a pin and goes only into registers.

Reports
~~~~~~~

``m_rpt_`` sends each report of job control as two beats from registers. ``report_ready`` is high while no
report is held, so a report takes at least three cycles. TREADY only selects between the beat on the pins and
the held second beat, and the flag that a report is held has one copy per group of nine bits.

.. list-table:: Report beats
   :header-rows: 1

   * - beat
     - TUSER
     - TLAST
     - TDATA
   * - 0
     - 1
     - 0
     - [7:0] tag, [8] desc_error, [9] missing_data, [10] tlast_early, [11] tlast_late, [12] tuser_mismatch,
       [13] pivot_clamped, [14] parity_error, [31:15] zero
   * - 1
     - 0
     - 1
     - [15:0] sinr0, [31:16] sinr1

``m_rpt_tvalid`` is low during reset, and a beat stays on the pins until it transfers.

Descriptor queue and job control
--------------------------------

Every PUCCH resource is announced by one 64-bit descriptor on ``s_desc_``. The descriptor queue registers the
port, checks the fields and holds up to four descriptors. Job control takes them one at a time into a job table of
eight entries, pairs each job with its resource elements by tag, tracks the two hops of every job through
estimation, the matrix engine and the combiner, and sends one report per job in the order in which the jobs were
accepted.

Descriptor queue
~~~~~~~~~~~~~~~~

``s_desc_valid`` and ``s_desc_data`` are registered at the pin without any logic in front of the register, and
``s_desc_ready`` comes from a register, gated with the unit's reset. Because a transfer is seen one cycle after it happened, the ready
output counts every descriptor that may still arrive and is high only while the queue has room for all of them.
A descriptor takes three cycles from its handshake to the head of the queue: one in the pin register, one in the
check stage and one to be written into the queue. ``s_desc_ready`` is low while the queue is in reset and in the
first cycle after it (see Resets).

The check stage applies every field rule of the descriptor format except the DMRS position rule, which needs the
position table and is applied by job control. A descriptor that breaks a rule still enters the queue and becomes a
job, with ``queue_error`` set, so that it is reported.

.. list-table:: Field rules checked by the queue
   :header-rows: 1

   * - Rule
     - Broken when
   * - PRB count
     - ``prb_count_m1 + 1`` is not one of 1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15 or 16
   * - Symbol count
     - ``symbol_count`` is below 4 or above 14
   * - Symbols in the slot
     - ``start_symbol + symbol_count`` is above 14
   * - Hopping mode
     - ``hop_mode`` is 3
   * - Slot number
     - ``slot`` is 160 or more
   * - First hop in the carrier
     - ``prb_start0`` plus the PRB count is above 275
   * - Second hop in the carrier
     - ``hopping`` is set and ``prb_start1`` plus the PRB count is above 275
   * - Format 4
     - ``format4`` is set and the PRB count is not 1, or ``occ_idx`` is not below the spreading factor (2, or 4
       with ``occ_len4``)

Acceptance
~~~~~~~~~~

Job control accepts the descriptor at the head of the queue when the job table has a free entry and the previous
job has been handed to the DMRS generator. Acceptance takes four cycles. The DMRS position table entry with index
``(symbol_count - 4) * 4 + hopping * 2 + add_dmrs`` is read through ``dmrs_rd_idx`` (the index is a register,
the returned mask is registered), the mask is limited to the symbols of the resource and split into the two hops,
the ring sizes of the two hops are computed, and the entry is written. ``diag_load`` is copied
into the job in the cycle the entry is written, so a later register write changes only later jobs.

The descriptor is not copied. It stays at the head of the queue during acceptance and, for a job without a field
error, until the DMRS generator has taken it from ``dmrs_job_desc``, which is the queue head itself. A descriptor
with an error leaves the queue when its entry is written. The table keeps only the fields that the lookup, the hop
commands and the report read.

A resource of N symbols has hop 0 on relative symbols 0 to floor(N/2) - 1 and hop 1 on the rest. Each hop's DMRS
mask is given relative to the hop's first symbol. The DMRS position rule is broken, and the job gets
``desc_error``, when the resource holds no DMRS symbol, when one hop holds more than two, or when every symbol of
the resource is a DMRS symbol. A job that breaks any rule is not sent to the DMRS generator and none of its hops is
dispatched. The entry also records which hop holds the job's last data symbol. Since a hop takes at most two DMRS
symbols, hop 1 can be all DMRS only in a 4-symbol resource, so symbols 2 and 3 of such a resource decide it.

Pairing by tag
~~~~~~~~~~~~~~

At the first beat of every resource, ingest raises ``lookup_valid`` with the beat's tag and holds it until
``lookup_done``. Job control compares the tag with every job that has been accepted and has not yet been paired or
passed over, and the oldest match wins. Every job older than the winner that is still waiting is marked
``missing_data``. On a hit, the ring space of hop 0 (12 * P * floor(N/2) vectors) is reserved and its first
address is returned as ``lookup_base``. ``lookup_done`` is held back while the ring lacks that space and while the
previously paired job still has to reserve hop 1 (see Ring space). A job with ``desc_error`` is
answered as a hit with no ring space, and its ``lookup_desc`` carries ``hop_mode`` 3, which tells ingest to drop
its beats up to TLAST. ``lookup_desc`` carries the tag, the format and geometry fields that ingest checks
against, and ``hop_mode``. Its other fields read as zero.

A descriptor whose handshake came before the first RE beat of its resource has reached the queue by the time ingest
asks for that tag. When no job matches and descriptors are still in the queue or being accepted, the answer therefore
waits until they are in the table. An accepted job stays at the head of the queue until the DMRS generator takes it,
so the queue also tells job control when it holds a descriptor behind its head (``queue_more``). A miss never waits
for the DMRS generator, so a resource that matches no job and reaches an idle ingest after every descriptor has been
accepted is dropped at the full input rate without a stall. It does not wait when the table is full of jobs that have
not started, because none of them can leave the table before a later resource is paired. The tag then counts as
unmatched. When the answer is immediate, ``lookup_done`` comes in the third cycle of ``lookup_valid``: the tags and
the ring space of every entry are compared in the first, the oldest match is chosen in the second, and the answer is
given in the third. A lookup that cannot be answered starts again with the compare. ``lookup_hit``, ``lookup_slot``,
``lookup_desc`` and ``lookup_base`` are valid only in the cycle of ``lookup_done``, and ingest registers them. Ingest
starts the lookup as soon as the first beat of a resource enters its pin register, so at the full input rate the
answer is back before that beat reaches the head of the input queue.

Hop dispatch
~~~~~~~~~~~~

Three pointers walk the hops in acceptance order, one for each stage. A stage's pointer never passes the pointer
of the stage before it, so the stages see the hops in the same order.

.. list-table:: Dispatch rules per hop
   :header-rows: 1

   * - Stage
     - The hop is dispatched when
     - The hop is skipped when
   * - Estimation
     - the job is paired, the hop's last DMRS symbol is in the ring (``symbol_done``), the hop holds DMRS and a
       hop slot is free
     - the job is missing, erroneous or known to have ended early, or the hop holds no DMRS
   * - Matrix
     - the hop's estimation is done
     - the hop was not estimated
   * - Combining
     - the job's resource has ended without an early TLAST (``res_done``) and the matrix engine is done with the hop
       whose weights it uses
     - the job produces no symbols, after every earlier combining command is done

A hop without DMRS uses the estimate and weights of the other hop of its job. Its combining command carries that
hop's slot in both ``est_slot`` and ``use_slot`` and waits until that hop's matrix work is done, which also holds
when hop 0 is the one without DMRS. Every hop that was estimated goes through the matrix engine, also when its job
later turns out to have ended early, because the engine's covariance banks are paired with the residual streams.

Ingest's ``symbol_done`` gives the job's slot, the hop and the offset d of the symbol within the hop. Job control
marks the hop's DMRS as in when its DMRS mask shifted right by d equals 1, that is at its last DMRS symbol. The
estimator reads nothing but the DMRS vectors, which are then in the ring, so the rest of the hop may still arrive
while it works.

A command is not held in a register of its own. Each stage's valid comes with the job and hop it names, and the
command fields are read from the job table while the valid is high, because every field is settled before the
dispatch and stays until the job is reported. The table holds the ring base of each hop. Only ``cov_shift``, which
needs arithmetic, is registered at dispatch.

A hop is retired by the combining pointer at the combiner's ``done`` or when the pointer skips it. The retirement
is registered, and the job table, the hop slots and the ring space see it one cycle later. The four hop slots of
the estimate and weight memories are given out round robin at estimation dispatch and returned at the retirement
of the last hop that uses the slot. With these rules the estimation of hop k + 2, the matrix work of hop k + 1 and
the combining of hop k overlap, and back-to-back 1-PRB, 14-symbol resources with hopping are processed at the input
rate.

.. list-table:: Hop command fields set by job control
   :header-rows: 1

   * - Field
     - Value
   * - ``slot``, ``tag``, ``hop``
     - job table entry, the job's tag and the hop index
   * - ``prb_count``
     - P, from 1 to 16
   * - ``sym_first``, ``sym_count``
     - the hop's first symbol relative to the resource (0 or floor(N/2)) and its number of symbols
   * - ``dmrs_mask``
     - the hop's DMRS symbols relative to ``sym_first``
   * - ``ring_base``
     - ring address of the hop's first vector
   * - ``est_slot``, ``use_slot``
     - the hop slot of the estimate and weights (the other hop's slot for a hop without DMRS)
   * - ``last_hop``
     - set for the hop that holds the job's last data symbol, which is hop 1 unless hop 1 is all DMRS
   * - ``diag_load``
     - the register value copied at acceptance
   * - ``cov_shift``
     - ceil(log2(12 * P * Nd)) with Nd the number of DMRS symbols in the hop

Ring space
~~~~~~~~~~

Ring space is reserved hop by hop, when ingest reaches the hop, and returned hop by hop in the same order. Hop 0 is
reserved at the lookup. Hop 1 (12 * P * (N - floor(N/2)) vectors) is reserved when ingest asks for it through
``reserve_valid``, which it raises at the first beat of the last vector of hop 0 and holds until
``reserve_done``. When the space is free, ``reserve_done`` comes in the first cycle of ``reserve_valid``. A
request is withdrawn when TLAST ends the resource before the grant, and that job's hop 1 then holds no space. A
lookup is not answered while a request may still come from the previously paired job, that is until its hop 1 is
granted or its resource has ended. The hops therefore take the ring in acceptance order, the two hops of a job are contiguous,
and hop 1 starts at the base of hop 0 plus its size. The space of a hop is counted free again three cycles
after its retirement, and only when it was reserved.

The ring holds three hops of 16 PRBs and 7 symbols (4,032 of 4,096 vectors), and also three of 15 PRBs (3,780
vectors), but four of 12 PRBs or fewer. In a stream of 15-PRB or 16-PRB resources, ingest of hop k + 3 waits only
for the retirement of hop k, and hops k + 1 and k + 2 take 672P cycles to arrive after hop k (10,080 cycles at 15
PRBs, 10,752 at 16). Hop k must be retired within that time, or the input stalls. With four hops in the ring, hop
k + 4 waits for hop k, which leaves 1,008P cycles. Were the whole resource reserved at the lookup, the next resource
would wait for the combining of hop 0.

The time from the last vector of a hop to its retirement is the sum of estimation, matrix work and combining, less
the time by which estimation starts ahead of the last vector. At 14 symbols with hopping the simulation gives these
cycles for the first hop of a resource, which retires no earlier than the second. Matrix work counts from the
estimator's ``done`` and combining from the matrix engine's, each with the wait for its command.

.. table:: Retirement of a hop after its last vector, 14-symbol resources with hopping

   =====  =====  =====  ========================  ======  ======  =========  ==========  ========
   Lanes  PRBs   DMRS   Estimation starts before  Takes   Matrix  Combining  Retirement  To spare
   =====  =====  =====  ========================  ======  ======  =========  ==========  ========
   4      15     1      2,158                     1,766   3,232   6,540      9,381       699
   4      16     1      2,302                     1,881   3,438   6,988      10,006      746
   4      15     2      718                       3,476   3,232   3,658      9,649       431
   4      16     2      766                       3,705   3,439   3,897      10,276      476
   2      15     1      2,158                     1,766   3,255   6,517      9,381       699
   2      16     1      2,302                     1,881   3,461   6,965      10,006      746
   2      15     2      718                       3,476   3,255   3,659      9,673       407
   2      16     2      766                       3,705   3,461   3,899      10,300      452
   =====  =====  =====  ========================  ======  ======  =========  ==========  ========

The DMRS column gives the DMRS symbols per hop and the fourth column the cycles by which estimation starts ahead of
the hop's last vector. Estimation starts when the hop's last DMRS symbol is in the ring. With one DMRS symbol per hop
that is symbol 3 of 7, 3 x 48P cycles before the last vector, and estimation takes about 48P cycles for the first
pass and 66P for the second, whose rate is the estimator's own at every lane count (section Hop schedule and
throughput). The weights of the first hop are then ready long before its resource ends, and its combining waits for
that end (section Hop dispatch). The first hop is therefore retired once the 336P cycles of the second hop have
arrived and its own six data symbols are combined, at 2 lanes as at 4, and the combining column includes that wait.
3 lanes hold 4 cycles per vector at 4 PRBs and more as well.

A hop with two DMRS symbols sends 24P residuals, and estimation takes about 96P cycles for the first pass and 132P
for the second, 3,705 cycles at 16 PRBs. It starts at the second DMRS symbol, symbol 5 of 7, 48P cycles before the
last vector. The hops of 16-PRB resources are then retired at most 10,300 cycles after their last vector and those
of 15-PRB resources at most 9,673 (both at 2 lanes), 452 and 407 cycles within the 672P cycles, so these resources
hold 4 cycles per vector at every PRB count at 4 lanes and more, and at 4 PRBs and more at 2 lanes. 1-PRB resources
take about 4.14 cycles per vector at 2 lanes, with one DMRS symbol per hop as with two, because the matrix engine
needs 348 cycles for a 1-PRB hop (section Cycle table).

Reports
~~~~~~~

The job at the head of the table is reported when all its hops have been retired by the combining pointer and one
of these holds: it was marked ``missing_data``, its resource ended (``res_done``) and it has ``desc_error`` or
``tlast_early``, or ``sym_job_done`` has been seen for it. ``sym_job_done`` pulses come in job order and are
matched to the oldest job that produces symbols. A job's sinr0 and sinr1 are the values the matrix engine returned
for the hop whose weights each hop used, and both are zero for a job without symbols. ``pivot_clamped`` is the OR
over the job's hops. The report is read from the head entry while ``report_valid`` is high, and the entry is
freed when the report output takes it. ``job_count`` counts reports taken by the report output. ``core_busy`` is
high while any job is accepted and not reported, including a descriptor in acceptance and a report not yet taken by
the report output.

Ingest
------

Ingest registers the RE stream at the pins, assembles four beats into one vector, checks every beat against the
position its job expects, adds parity and writes the vector into the ring. It runs at one beat per cycle, and
resources follow each other without a gap.

The pin register feeds an input queue of seven beats. ``s_re_tready`` comes from a register, gated with the
unit's reset, and is high while the queue has room for every beat that may still arrive. It falls when the queue
fills while ingest waits for a lookup answer, for the ring space of hop 1 or for the ring. Seven beats is the least
depth at which back-to-back resources stream in without a stall, because the first beat of a resource waits at the head for the
lookup answer for as long as the beats ahead of it take to drain.

.. list-table:: Processing of a resource
   :header-rows: 1

   * - Lookup answer
     - Beats up to TLAST
     - Reported to job control
   * - Hit
     - stored by position, checked against TUSER
     - ``symbol_done`` per symbol, ``hop_done`` per hop, ``res_done`` at TLAST with the flags below
   * - Hit with ``hop_mode`` 3
     - dropped without counting
     - ``res_done`` at TLAST, no flags
   * - Miss
     - dropped and counted in ``drop_count``
     - nothing

The vector with relative symbol r, PRB index p and subcarrier s goes to ring address
``lookup_base + r * 12P + 12p + s`` modulo 4096, which is the running count of vectors from the base, because the
vectors arrive in that order. Its expected TUSER is the job's tag, the symbol r, and PRB ``prb_start0 + p`` in hop
0 or, with hopping, ``prb_start1 + p`` in hop 1. A beat whose TUSER differs sets ``tuser_mismatch`` for the
resource, and its data is stored by position all the same.

Ingest asks job control for the ring space of hop 1 (``reserve_valid`` with the job's slot) when it stores the
first beat of the last vector of hop 0, four beats before the space is needed, and stores no beat of hop 1 until
``reserve_done``. The request is withdrawn when TLAST ends the resource before the grant. Since the two hops of a
job are contiguous, the running count of addresses goes on into hop 1.

The ring word holds the 256-bit vector, one even parity bit per 16-bit component and one parity bit over the 12
address bits, each parity bit inverted while ``parity_invert`` is set. The parity of the first three beats is
computed as they arrive, and the address parity from the address register, which holds the vector's address from
its first beat on. The first three beats are held in the assembly registers and the last beat, its parity
and the address parity in a register of their own, and ``ring_wr_data`` is read from these, so no beat is stored
while a write waits for ``wr_ready``. ``hop_done`` pulses in the cycle after the ring accepts the last vector of a
hop, and ``symbol_done`` in the cycle after it accepts the last vector of a symbol. Both come with the job's slot
and the hop index, and ``symbol_done`` also with the symbol's offset in its hop (0 to 6).

TLAST before the last expected beat sends ``res_done`` with ``tlast_early`` at once, and the incomplete vector is
not written. When the last expected beat comes without TLAST, the following beats are dropped up to TLAST without a
TUSER check, and TLAST sends ``res_done`` with ``tlast_late``. A resource whose beats are exactly as expected sends
``res_done`` with its last beat. ``drop_count`` counts the beats of unmatched resources a cycle after they are
dropped, wraps at 2^32 and is cleared a cycle after ``drop_clear``, which is registered in ingest first.

RE ring
-------

The ring holds 4,096 vectors of 273 bits in two banks of 2,048, selected by address bit 0. Each bank is seven
``sram_2048x39`` macros, one per 39-bit slice, and pair k holds slice k of both banks. The macro address is
address bits 11 to 1.

Every bank takes one access per cycle. The write has priority, then read port 0 (estimation), then read port 1
(combiner). ``wr_ready`` is high whenever the ring is out of reset, because the write never waits. ``rdN_grant`` is
a combinational function of the write and read requests in the same cycle, and the reader may change its address
in the next cycle. The selected address, write enable and write word are registered in front of the macros, the
wrapper registers the macro output, and the data leaves the ring with ``rdN_valid`` exactly three cycles after the
grant cycle. A read is not granted in a cycle in which the write uses its bank, and a read granted in the cycle
after a write to the same address returns the new word.

.. list-table:: Ring access timing
   :header-rows: 1

   * - Cycle
     - Read
     - Write
   * - G
     - request and address held, grant
     - ``wr_valid`` with address and word, accepted
   * - G + 1
     - address on the macro pins
     - address and word on the macro pins, word stored at the end of the cycle
   * - G + 2
     - macro output
     -
   * - G + 3
     - ``rdN_valid`` and ``rdN_data``, parity checked
     -

The parity of every read is checked in the cycle its data leaves. A word whose component parity or address
parity is wrong raises ``parity_error[N]`` of the port that read it for one cycle, in the next cycle, and adds one
to ``parity_count`` (two when both ports fail in the same cycle). ``parity_count`` wraps at 2^32 and is cleared by
``parity_clear``. Job control gives an error of port 0 to the job of the last command that estimation took and an
error of port 1 to the job of the last command that the combiner took. Both stages take a command only when the
previous hop is done, and every read of a hop returns before that hop's done, so the error reaches the job whose
read failed and no other.

While ``scan_en`` is high the wrappers hold every chip enable low, so scan shifting neither reads nor writes the
memories.

Configuration registers
-----------------------

The registers, their fields and the outcome of requests that meet on one register are given in the interface
document, section Registers.

Resets
------

Each clock domain has its own synchronous, active-low reset, registered at the pin and spread by a registered tree.
Outputs 0 and 1 of a tree come straight from the pin register. In the core they reset the descriptor queue and
ingest, which hold the ports, and drive the STATUS bit. In the configuration domain the tree has only these two
outputs and resets the slave. Every other unit of the core sees the reset through a branch and a leaf copy, two
cycles later. Nothing crosses between the domains asynchronously. The clock gates in the core are forced open
while their unit is in reset, so a synchronous reset reaches gated registers.

Edges are counted from the first edge that samples the pin low (edge 1), and after the reset from the first edge
that samples it high (edge 1 again). The handshake outputs of the ports (``s_desc_ready``, ``s_re_tready``,
``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``) are their registers ANDed with the pin-registered
reset, so they are low from edge 1, which is the first cycle in which the pin-registered reset is active, and
they stay low until edge 2 after the reset. The response codes ``bresp`` and ``rresp`` are gated the same way and
read as OKAY from edge 1, and the last and user bits of both output streams read as 0 after the core reset. No port takes a transfer while the logic behind it is in reset.

.. list-table:: Port timing around a reset
   :header-rows: 1

   * - Port
     - Quiet from
     - Ready again after
     - First transfer
   * - ``s_desc_``, ``s_re_``
     - edge 1 of ``rst_core_n`` low
     - edge 2 of ``rst_core_n`` high
     - at edge 3
   * - AXI4-Lite slave
     - edge 1 of ``aresetn`` low
     - edge 2 of ``aresetn`` high
     - at edge 3, ``aclk``

The queue and ingest leave reset two cycles before job control, the ring and the datapath. A descriptor taken at
edge 3 reaches the head of the queue after edge 5 and the first lookup of a resource starts after edge 4, while
the leaf resets have been released from edge 3 on, so the core is running before anything reaches it.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - Reason
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - the datapath units clear their pipelines over several cycles of reset, and the leaf units see the reset
       two cycles after the ports, so 16 cycles at the pin give every unit 16 cycles of reset. 16 cycles are also
       8 ``aclk`` cycles, so STATUS shows the core in reset to at least one register read
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - the slave needs one cycle of reset, and a master reset by the same pin must see the quiet ports for the
       whole of its own reset. 8 cycles cover the reset sequence of the master side with margin

A shorter reset clears the ports and the control units of this section, because they need one cycle of internal
reset, but it does not guarantee that the datapath pipelines are empty.

``rst_core_n`` alone
~~~~~~~~~~~~~~~~~~~~

A core reset clears the descriptor queue, the job table, ingest with its input queue and partial vector, the ring's
read pipeline, every stage of the datapath and the three counters. The configuration registers and the tables are
not touched. The AXI4-Lite port keeps working and STATUS shows the core in reset while the pin-registered reset is
active. Jobs accepted before the reset are lost without a report. A descriptor or RE beat taken at edge 1 is lost
as well.

The RE and descriptor sources are not reset with the core, so after the reset they can be at different resources.
The first beat that arrives after the reset is taken as the first beat of a resource. Beats of a resource that
started before the reset find no job and are dropped to TLAST and counted. Descriptors sent after the reset pair
with their resources by tag, and a descriptor whose resource had already started is passed over and reported with
``missing_data`` when a later resource is paired. An output transfer that was under way can be cut. A job's symbols
can end without TLAST, and a report can lose its second beat. The master outputs ``m_sym_tvalid`` and
``m_rpt_tvalid`` are reset by a leaf copy and drop at edge 4.

``aresetn`` alone
~~~~~~~~~~~~~~~~~

A configuration reset clears the AXI4-Lite handshake state and any access in progress without a response, and sets
CTRL and DIAG_LOAD to zero. The tables keep their contents. The core goes on, and jobs already accepted keep the
diagonal load they copied, so only later jobs see the reset value. CTRL returns to zero, so parity bits are
written without inversion from then on. The counters belong to the core and keep counting.

Both resets
~~~~~~~~~~~

Together the two resets clear everything except the tables. The core may leave reset before or after the
configuration, and a descriptor accepted before DIAG_LOAD is written gets the value zero.

Error handling
--------------

Errors are reported with the job they belong to and never stop the core. Every descriptor that reaches the queue
produces exactly one report, unless a core reset removes it first.

.. list-table:: Errors and their effect
   :header-rows: 1

   * - Error
     - Detected by
     - Effect
   * - Descriptor field rule broken
     - descriptor queue
     - report with ``desc_error``, REs with its tag dropped to TLAST and not counted
   * - No DMRS symbol in the resource, more than two in a hop, or no data symbol
     - job control at acceptance
     - as a field rule
   * - RE tag without a waiting job
     - job control at lookup
     - beats dropped to TLAST and counted in DROP_COUNT, no report
   * - Descriptor passed over by a later tag
     - job control at lookup
     - report with ``missing_data``, no symbols
   * - TLAST before the last expected beat
     - ingest
     - report with ``tlast_early``, no symbols, the ring space is returned
   * - Beats after the last expected one
     - ingest
     - beats dropped to TLAST, report with ``tlast_late``, symbols as usual
   * - TUSER tag, symbol or PRB not as expected
     - ingest
     - report with ``tuser_mismatch``, data stored by position, symbols as usual
   * - Ring parity
     - ring, on every read
     - PARITY_COUNT, ``parity_error`` on the job whose read failed, symbols as usual
   * - Table write while a job is in the core
     - configuration slave
     - SLVERR, no change
   * - Unmapped address
     - configuration slave
     - SLVERR, read data zero, no change

A job can carry several flags. A passed-over job that also broke a rule reports both ``desc_error`` and
``missing_data``. An erroneous job waits in the table until its resource has been dropped or passed over, so that
its REs are recognised and not counted as unmatched. When the job table is full of jobs whose resources have not
arrived and the next resource matches none of them, that resource counts as unmatched, and its descriptor, which is
still in the queue, is reported later with ``missing_data``.

Floorplan, power grid and clocking
----------------------------------

The block is a rectangle with its long side south. The RE ring runs along the north edge, the logic fills the band
between the ring and the south edge, and every signal pin is on the south edge. The north, east and west edges abut
SRAM-heavy neighbours without routing channels, so nothing depends on routing outside the die. The floorplan is
computed by the layout scripts from the synthesized netlist at every run, so the figures below follow the netlist;
they are given for the netlist of 203,967 cells (34,624 registers) at ``MATRIX_LANES`` = 6.

Outline
~~~~~~~

The outline was sized for a starting utilization of 63% of the RTL at its freeze, counted as OpenROAD reports it:
standard cells, taps and macros over the core area. Registers are counted at the area of their scan twins, because
they are swapped to scan flops after the outline is fixed. Taps are estimated at one per 25 um of free row plus two
row ends per row. The core is

   A_core = (A_macros + A_cells + A_taps) / 0.63,  W = sqrt(1.6 A_core),  H = W / 1.6

with the standard-cell area of the freeze, and W is rounded to a whole number of placement sites (0.054 um) that
leaves the seven channels a whole number of nanometres each. H is a whole number of rows (0.27 um), chosen among the
nearest counts so that the lower edge of the ring, which is flush with the north edge, falls within 2 nm of the M4
track grid (0.048 um). Die and core coincide. The present RTL keeps this outline and starts at 68.3%, which misses
the 63% target. Sized to 63% of the present RTL by the same formula, the outline is 468.720 x 292.410 um, and that
layout closed at -17.04 ps of setup at SS (run final-6).

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - value
   * - macros (14 x 2048x39, 2 x 64x256, 4 x 256x32)
     - 51,934 um2
   * - standard cells with scan flops, RTL at the freeze
     - 27,320 um2
   * - taps
     - about 13,100 cells
   * - core, width x height
     - 449.820 x 281.610 um (aspect 1.597)
   * - utilization at the floorplan, RTL at the freeze
     - 62.9%
   * - utilization at the floorplan, present RTL (34,124 um2 of standard cells)
     - 68.3%
   * - channel width
     - 23.600 um

Macro placement
~~~~~~~~~~~~~~~

The ring is 7 pairs of ``fakeram7_2048x39`` (20.33 x 166.6 um, every signal pin on the west edge on M4). Pair k
holds slice k of both banks: bank 0 is mirrored (MY) on the west and bank 1 unmirrored (R0) on the east, so both pin
edges face the pair's own channel, and neighbouring pairs meet back to back where there are no pins. Channel k
therefore carries only slice k (39 bits) of every vector. The 14 macros take 284.62 um, and the seven channels share
the rest of the width equally:

   channel = (W - 14 x 20.33) / 7 = 25.112 um

which must not fall under 12 um. The pairs abut from the west edge to the east edge. Junction j is the boundary
between pair j - 1 and pair j (j = 1 to 6).

.. list-table:: Macros
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - ring, bank 0 of pair k
     - x = k (2 x 20.33 + channel), flush with the north edge
     - MY
   * - ring, bank 1 of pair k
     - east of channel k, flush with the north edge
     - R0
   * - weights (``u_mtx_engine``, 64x256)
     - centred under junction 3, abutting the ring
     - R0
   * - estimates (``u_chan_est``, 64x256)
     - centred under junction 4, abutting the ring
     - R0
   * - IDFT store (``u_idft``, 4 x 256x32)
     - two back-to-back pairs under junctions 5 and 6, two M4 tracks (0.096 um) under the ring
     - R0 west, MY east

A 64x256 macro (33.25 um wide) centred on a junction stays 3.7 um inside the two ring macros above it, and an IDFT
pair (16.72 um) 11.9 um inside, so no channel mouth is blocked. Each 64x256 has its 521 signal pins on its west
edge. The matrix engine's logic is placed west of the centre and the estimator's east of it, so the weights take
junction 3 and the estimates junction 4, and each pin edge faces its own unit. The other way round, every
estimate net crossed the macro on M6, the only free horizontal layer over it, and global routing overflowed there. Every small SRAM's pin edge faces open rows. The
IDFT store keeps two M4 tracks from the ring because its top supply stripe faces the ring's lowest stripe of the
other net, and wide M4 needs 0.072 um of spacing. The
macros are placed with ``place_macro``, which puts their pins on the routing tracks, and are fixed before the macro
placer runs.

Rows stop 1.0 um from a macro's sides, which leaves the M4 pins their escapes, and 0.54 um (two rows) from its top
and bottom. The grid's macro halo is the same, so the rails stop where the rows do. No other keep-out is set: the
channel rows are open to placement and hold the SRAM interface registers, the clock buffers that carry ``clk_core``
up to the SRAM clock pins and the hold buffers of the SRAM inputs.

Taps
~~~~

Every row piece starts and ends with a tap cell, and taps stand 50 um apart in between, offset by 25 um from one
row to the next, so every site lies within 25 um of a tap in its own row and within 12.5 um along each well, under
the 30 um that the tap rule allows. The stock tap placement can leave row pieces under 14 um beside a macro without
taps, so the tap script also restores any row piece that the cut left out between halos and adds a tap wherever a
site lies more than 25 um from the nearest tap in its row. Every channel row (23.1 um long for the netlist above)
then holds at least one tap.

Pins
~~~~

Signal pins are on M5 on the south edge, each on a free M5 track between the supply straps. The groups run west to
east in the order of the uplink switch, evenly spread within each half of the edge, with the clocks and resets at
mid-edge 2 um apart.

.. list-table:: Pin order, west to east
   :header-rows: 1

   * - group
     - ports
     - pins
   * - descriptors
     - ``s_desc_*``
     - 66
   * - resource elements
     - ``s_re_*``
     - 88
   * - clocks and resets, at mid-edge
     - ``clk_core``, ``aclk``, ``rst_core_n``, ``aresetn``
     - 4
   * - symbols
     - ``m_sym_*``
     - 43
   * - reports
     - ``m_rpt_*``
     - 36
   * - configuration
     - ``s_axil_*``
     - 112
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33

Signals route on M2 to M7 (M1 holds the cells' pins and the rails). M8 and M9 belong to the top's power grid.

Power grid
~~~~~~~~~~

.. list-table:: Supply grid, VDD and VSS
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, also over the SRAMs
     - 0.12 um
     - 2.7 um
   * - M6
     - horizontal straps, also over the SRAMs
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical straps, the block's supply pins
     - 0.544 um
     - 10.8 um

The SRAMs' supply pins are M4 stripes across the whole macro, joined to the M5 straps above them. The V6 cuts
between M6 and M7 stand at a pitch of 0.078 um, because the platform's own pitch leaves them 34 nm apart where the
rule deck asks for 45 nm. The M7 straps are the only supply pins; the top's M8 and M9 grid lands on them.

The static drop budget of 3% per rail is shared with the top: the block is held to 2% from its M7 straps, which
leaves 1% for the top's grid. Most of the block's drop lies in the rails between M5 straps, so M5 runs at half the
platform's pitch. The layout's estimate after the clock tree, fed at the M7 straps, at the slow corner (0.63 V) with
a switching activity of 0.2 and the SRAMs' Liberty power, is 0.86% on VDD and 0.74% on VSS; on an earlier netlist
of the same size it was 0.74% against 1.45% with M5 at the platform's 5.4 um. The drop is estimated before the tree is built only with care,
because a clock gate then drives all its registers alone and shows a local drop that the tree removes. Sign-off
measures the drop with the workload's activity.

Clock tree
~~~~~~~~~~

``clk_core`` and ``aclk`` enter at mid-edge. The tree builder balances ``clk_core`` over the band and up every
channel, and ``aclk`` over the configuration logic at the east end. The SRAMs are kept off the tree builder's macro
tree, which would clock them well before the registers that feed and read them. Their clock pins are taken off the
clock net before the tree is built. Afterwards each SRAM gets a leaf buffer of its own (BUFx12f, of the Vt of the
level above) beside its clock pin, fed from the same net as the leaf buffer nearest to the pin, so it is clocked at
the depth of the registers around it. An SRAM clock pin loads 25 fF against about 0.5 fF for a register, and on a
register's leaf net, up to 77 um away across the ring, it arrived up to 100 ps after its registers.

Clock wires are estimated at 27 ohm/um and 0.17 fF/um, the mix of layers that the routed tree used: the leaf nets
run mostly on M2 to M4 and the trunks on M6 and M7 (the platform's default is 51 ohm/um). After the tree the
functional constraints are read again, so that the port delays count from the tree's mean arrival, and setup and
hold are repaired at the slow and fast corners with a hold margin given in the flow's settings.

.. list-table:: Clock trees on the routed layout (run flow-4), latencies midway between early and late
   :header-rows: 1

   * - clock, corner
     - register and SRAM pins
     - insertion
     - skew, registers and SRAMs
   * - ``clk_core``, slow
     - 29,167 and 20
     - 249.2 to 292.4 ps, mean 266.0
     - 43.2 ps
   * - ``clk_core``, fast
     - 29,167 and 20
     - 153.6 to 192.2 ps, mean 166.2
     - 38.6 ps
   * - ``aclk``, slow
     - 3,010
     - 220.9 to 228.1 ps, mean 224.9
     - 7.2 ps
   * - ``aclk``, fast
     - 3,010
     - 137.3 to 143.8 ps, mean 140.8
     - 6.5 ps

``scripts/clock_report.tcl`` gives these figures, one corner a session, on the built tree with placement estimates
and on the routed layout with its extracted parasitics. It fails where a corner has no libraries or a clock reaches
no register or SRAM clock pin.

Hold repair leaves scan hops, where a flop's QN drives the next SI directly, about 1 ps over zero whatever its
margin, and extraction after detailed routing can take a few ps from them. After global routing every SI still
under the hold margin therefore gets one buffer in front of it, which only the scan path passes.

Scan
~~~~

After the floorplan every plain register (DFFHQN) becomes the scan flop of the same drive and Vt (SDFH). SDFH has
only QN, like DFFHQN, so the data path keeps its polarity and each chain inverts at every stage. After global
placement the flops are stitched into 16 chains by place: each clock domain is walked in strips 20 um wide from west
to east, up one strip and down the next, ``clk_core`` first and ``aclk`` after it, and the walk is cut into 16 chains
of equal length (2,177 or 2,178 flops at four lanes). The scan ports keep their functional budgets, so each chain starts and ends
with a flop of its own domain close to its ``scan_in`` and ``scan_out`` pins, and its one long wire lies between two
flops with a whole cycle. The one chain where ``aclk`` begins changes domain once, through a lockup latch (DLLx1)
on the launching clock and open while it is low, so the bit is held through the next rising edge of either clock.
The layout is built with the functional constraints and ``scan_en`` left free, so that the flow buffers the port,
builds its tree for slew and repairs hold on every path from it, as the shift mode needs. Setup from ``scan_en`` is
left out of the layout's constraints only. It cannot be met at the functional period across the die, and the
sign-off times it in the shift mode at that mode's period, which is where the enable changes. Each ``scan_in`` and
``scan_out`` pin gets a buffer of its own at the pin when the chains are stitched. A clock gate whose test enable synthesis left on a constant is moved onto ``scan_en`` after the
floorplan. The SRAM wrappers hold each chip enable low while ``scan_en`` is high.

Placement
~~~~~~~~~

Placement is timing and routability driven at a target density of 0.62. Repair aims 20% under the libraries'
slew limit, because extraction read some of its inverter trees up to 17% over the limit that the estimates met. Setup is repaired on the placement with
ideal clocks, so that the tree starts from a placement whose slack reads close to the final one. The placer is not
fenced: the port registers of every interface land at their pins without guidance, and the units take the band in
the order of their connections.

Routing
~~~~~~~

The platform holds back a quarter of every routing layer in global routing for pin access. From M4 up no layer
reaches a cell pin, so M4 to M7 keep a tenth only. With a quarter on every layer global routing overflowed on about
200 gcell edges, most of them on M6 and M7. Detailed routing repairs antennas as the kit's LEF asks (ASAP7 states
no antenna rule), and fill and decap cells are placed after it. The final database and DEF are written before
extraction, and the GDS is streamed from them.

Checks
~~~~~~

A script checks the placed layout and the flow's settings against this section: the outline
(449.820 x 281.610 um), the starting utilization (63% within 1 point), the aspect ratio (1.6 within 0.05), every signal pin on M5 at the south edge, the pin groups
in order with the clocks at mid-edge, supply pins on M7 only, the ring pairs flush with the north edge with their
orientations, abutment and equal channels of at least 12 um, the small SRAMs at their junctions with clear channel
mouths and pin edges facing rows, no cell inside a macro keep-out, routing layers up to M7 in the settings and the
limits, a tap in every channel row and within 30 um of every site, 16 stitched chains within 10% of each other with
at most one clock change each through a lockup latch, each lockup latch a negative-level latch on its launching
clock, and ``scan_en`` reaching every scan enable and clock gate test enable through buffers. A second script checks
the routed layout: no router violation, no antenna violation after global and detailed routing, no signal net
without wires, setup and hold slack, and it prints the share of SLVT, LVT and RVT among the standard cells.

Verification
------------

The top level is verified by the self-checking testbench ``pucch_rx_tb``, written from this specification and the
interface document, without reference to the RTL's internals. It drives ``pucch_rx`` at its ports only and compares
every symbol and every report with the job-level reference model ``pucch_model_pkg``. The design stands once, as
``dut``, with its default parameters. The bench uses no DPI, writes no files and reaches no signal inside the design.

``make lanes2`` builds the same bench with the design at 2 matrix lanes, set by a ``defparam`` in a second top
(``tests/lanes/matrix_lanes2.sv``), and runs ``prb16``, ``prb4``, ``dmrs +limit=8``, ``short``, ``malformed``,
``resets`` and both ``random`` seeds. Each must end with ``BENCH PASS``, so hops of 4, 15 and 16 PRBs hold 4 cycles
per vector at 2 lanes with one DMRS symbol per hop and with two. The workload run is left out, and the 1-PRB stream
of the additional-DMRS run is held to 8 cycles per vector, because at 2 lanes a 1-PRB hop takes more than its 336
cycles (section Hop schedule and throughput).

Testbench
~~~~~~~~~

Both clocks come from one process. ``clk_core`` has the period given by ``+period_ns`` (678.168 ps when it is
absent) and ``aclk`` toggles on every rising edge of ``clk_core``, so it runs at twice the period, phase aligned.
Inputs are driven and outputs sampled on the falling edge of ``clk_core``, and the AXI4-Lite port on the falling
edge of ``clk_core`` just before each rising edge of ``aclk``. A transfer is therefore decided half a cycle before
the edge that takes it, which keeps the bench free of races with the RTL and with a zero-delay netlist. This relies
on the rule that every port is registered at the pin, so that no ready or valid output depends combinationally on
an input.

.. table:: Bench components

   ====================  ==========================================================================================
   Component             Function
   ====================  ==========================================================================================
   descriptor source     offers descriptors in job order, optionally limited to a number of unreported jobs
   RE source             offers each resource only from the cycle after its descriptor's handshake, at one beat per
                         cycle or with random gaps between beats, and keeps every beat stable until its transfer
   symbol sink           checks each point against the model, TUSER against the tag and TLAST against the job's
                         last point, with random back-pressure in some runs
   report sink           checks both beats field by field, ``m_rpt_tuser`` and ``m_rpt_tlast``, and that a job
                         with symbols reports only after its last symbol has transferred
   AXI4-Lite master      single reads and writes with every byte strobe, and a write and a read in one cycle
   protocol checks       valid and data of ``m_sym_`` and ``m_rpt_`` held until the transfer, no transfer on any
                         port while its side is in reset, ``m_sym_tvalid`` and ``m_rpt_tvalid`` low in core reset
   watchdog              fails the run after 60,000 ``clk_core`` cycles without a transfer on any stream
   ====================  ==========================================================================================

Expected results of a job are computed at its descriptor's handshake from the descriptor, the tables as loaded at
that time, the value of ``DIAG_LOAD`` in force and the RE vectors that the bench will send. A job with symbols
expects its points in acceptance order, and every job expects one report in acceptance order. Expected report flags
follow the error cases of section Job pairing and errors. A job with ``desc_error``, ``missing_data`` or
``tlast_early`` expects no symbols and zero SINR.

A mismatch is printed with the run, the job number, its tag and descriptor fields, the field that differs and, for
symbols, the first three differing points of the job with their block and index within the block. A job whose
points differ is summarized with the count of differing points. A run prints its first 60 mismatches, or as many as
``+messages`` gives, and counts the rest. It ends with ``BENCH PASS`` as its last line when nothing differed, and
with ``BENCH FAIL`` otherwise. The throughput runs also print the stall cycles of the RE port, in all and for four
resources in steady state. They fail when any resource after the first is held off for a cycle at the RE port,
because back-to-back resources stream in without a stall once the first has been paired.

Stimulus
~~~~~~~~

Each resource gets a random channel, a random interferer and noise per PRB and branch. DMRS symbols carry the
model's own DMRS sequence, so the estimates and residuals are those of a real link, and data symbols carry QPSK.
Levels range from about 300 to 16,000 per component in the random mix and include saturated samples. The bench's
own pseudo-random generator is seeded by ``+seed`` and does not depend on the simulator's generator.

The DMRS position table is the one of TS 38.211, Table 6.4.1.3.3.2-1. For the phase tables of sequence lengths 12
and 24 the bench loads a fixed pseudo-random table of phase codes, the same in every run, and the model reads the
same table. The datapath treats every code alike, so this checks the same function. Software loads both tables
over AXI4-Lite after reset in every run. The run ``+test=papr`` then writes the rows typed from the standard
(section Known-answer DMRS) over the words of groups 0 to 2.

Job-level model
~~~~~~~~~~~~~~~

``pucch_model_pkg::job_expect`` composes the unit models into the job's symbol points and report. It applies the
field rules and the DMRS rule, splits the resource into its two hops and takes each hop's DMRS mask from the DMRS
position table. For each hop with DMRS symbols it gathers the DMRS vectors in PRB-major order (for each PRB, for
each DMRS symbol in ascending order, for each subcarrier), generates the hop's sequence with
``dmrs_model_pkg::dmrs_hop``, estimates with ``est_model_pkg::estimate_hop`` and solves with
``mtx_model_pkg::solve_hop``, using ``cov_shift`` = ceil(log2(12 P Nd)) and the job's diagonal load. A hop without
DMRS takes the weights, exponents and SINR of the other hop. Each data symbol of each hop, in ascending order, is
combined point by point with the weights of its PRB (``out_model_pkg::combine_point``), transformed as one block of
12P points (``idft_block``) and, for format 4, despread (``despread_block``). The blocks are concatenated in symbol
order. The report carries the SINR of both hops and ``pivot_clamped`` as the OR over the hops with DMRS.

Runs
~~~~

Each run is one entry of plusargs, and ``+period_ns`` is added last. ``+limit`` replaces the limit of 4.0 on the
throughput figures. A limit above 4.0 admits a stream slower than the input, whose RE port is then held off, so such a
run does not fail on stalls.

.. table:: Testbench runs

   =========================  ===================================================================================
   Run                        What it checks
   =========================  ===================================================================================
   ``+test=workload``         40 back-to-back format 3 resources of 1 PRB and 14 symbols with intra-slot hopping,
                              a new hopping identity, slot and hopping mode on every descriptor, REs at one beat
                              per cycle and both outputs always ready. Every symbol and report against the
                              model. Prints ``FIGURE cycles_per_vector`` and fails above 4.0. This is also the
                              power workload.
   ``+test=prb4``             the same with 5 resources of 4 PRBs, prints ``FIGURE cycles_per_vector_prb4`` and
                              fails above 4.0
   ``+test=prb16``            the same with 3 resources of 16 PRBs, prints ``FIGURE cycles_per_vector_prb16`` and
                              fails above 4.0, then 4 resources of 15 PRBs with ``prb_start0`` 260 and
                              ``prb_start1`` 0, which print ``FIGURE cycles_per_vector_prb15`` and fail above 4.0
   ``+test=dmrs``             40 back-to-back format 3 resources of 1 PRB and 14 symbols with intra-slot hopping
                              and additional DMRS (DMRS on symbols 1, 5, 8 and 12), ``prb_start0`` 3,
                              ``prb_start1`` 250 and ``DIAG_LOAD`` 8, otherwise as ``+test=workload``. Prints
                              ``FIGURE cycles_per_vector_dmrs``, then the same with 5 resources of 4 PRBs, 4 of
                              15 and 5 of 16, which print ``FIGURE cycles_per_vector_dmrs_prb4``, ``_prb15`` and
                              ``_prb16``. Each figure fails above 4.0, and ``+limit`` sets another limit for the
                              1-PRB figure alone
   ``+test=random +seed=1``   12 random descriptors: six in format 3 at PRB counts 2, 4, 6, 9, 12 and 16 in random
                              order and six in format 4 with both cover lengths and every index, symbol counts 4
                              to 14, start symbols, hopping on and off, additional DMRS, all three hopping modes,
                              signal levels from 300 to 16,000, gaps in the RE stream, 30% back-pressure on
                              symbols and 60% on reports, and a ``DIAG_LOAD`` change halfway that only later jobs
                              see
   ``+test=random +seed=2``   the same mix with other draws, format 3 at PRB counts 1, 3, 5, 8, 10 and 15, so the
                              two runs together cover every PRB count
   ``+test=short``            R1: 4-symbol resources without hopping, whose hop 1 borrows the weights of hop 0, in
                              format 3 at 1 to 16 PRBs and in format 4 with both cover lengths and every index,
                              4-symbol resources with hopping, 9 back-to-back 4-symbol resources, one more than the
                              job table holds, and 4-symbol resources with hopping whose DMRS table entry leaves one
                              hop all DMRS (DMRS on symbols 1 to 3 in both formats, and on symbols 0 and 1),
                              followed by a 7-symbol resource
   ``+test=malformed``        each field rule broken once (PRB counts 7, 11, 13 and 14, symbol counts 0, 3 and 15,
                              start symbol plus count above 14, hopping mode 3, slots 160 and 255, both PRB ranges,
                              format 4 with 2 PRBs and with a cover index beyond N_SF), each limit just met, the DMRS
                              rule with no DMRS symbol in the resource, with three in one hop and with no data symbol,
                              REs with an unknown tag (dropped and counted in ``DROP_COUNT``, and without a stall once
                              the two descriptors ahead of them are accepted while the second still waits for the DMRS
                              generator), passed-over descriptors (``missing_data``), resources that start in the
                              cycle after their descriptor's handshake behind one to four passed-over descriptors
                              (``DROP_COUNT`` read before the reports), TLAST at the first beat, in the middle and one
                              beat early, TLAST one and nine beats late, TUSER wrong in the PRB, the symbol and the
                              tag of one vector, a full job table with REs held back (S1), a parity error through
                              ``CTRL.parity_invert`` on a resource of 6 PRBs and 14 symbols (counted past 1,024 and
                              flagged), and the counters cleared by a write. The resource of a bad descriptor ends
                              after at most 24 vectors, since its beats are discarded to TLAST.
   ``+test=resets``           R2: ``rst_core_n`` alone in mid-resource with both sources running on, after which
                              every later resource pairs by tag and matches the model and the counters hold
                              what was sent after the reset, ``STATUS`` showing the core in reset during a
                              reset of the minimum length and of 40 cycles and not after them, ``rst_core_n``
                              between the two beats of a report (S3), ``aresetn`` alone in mid-traffic (jobs
                              unaffected, registers back to their reset values, tables unchanged, the first
                              access after it a table write answered with SLVERR while jobs run, S2), both
                              resets together in mid-traffic three times (released in one cycle, the core first,
                              the configuration first), ``rst_core_n`` in each of 12 cycles of a counter clear,
                              a ``DIAG_LOAD`` write, a counter read and a table write, ``aresetn`` in each of 8
                              ``aclk`` cycles of a counter read, a counter clear and a ``DIAG_LOAD`` write,
                              every reset at its minimum length, an access on every port in the first cycle
                              after each reset, and the port windows of the reset table
   ``+test=axil``             R7: every register's reset value, every byte strobe on ``CTRL``, ``DIAG_LOAD`` and
                              the tables, read-only registers unchanged by writes, unmapped addresses answered
                              with SLVERR and read as 0, the counters cleared by a write, a write to every table
                              word during traffic answered with SLVERR and changing nothing, table writes when idle taking
                              effect on the next jobs, a write and a read of one register in one cycle, and
                              every table word inverted with a read of it taken in the cycle of the write but
                              performed a cycle later, behind the held data of an earlier read (old word)
   ``+test=edge``             two jobs whose estimate has 1 as its largest component, which takes the largest
                              normalization shift, 14. Then full-scale resources (1 PRB with hopping, 2 PRBs with
                              additional DMRS, format 4): data symbols at the rails and DMRS samples whose
                              de-rotated values lie on the ends of the 16-bit range and just past them, in phase
                              in hop 0 and in quadrature in hop 1; ``DIAG_LOAD`` at 0xFFFFFF from the format 4
                              job on, and a channel on one branch alone at that load, whose g is below 2^32 and
                              takes a small exponent in its reciprocal. Then six format 3 jobs at ``DIAG_LOAD`` 4
                              (P = 4, 6, 8, 16, 5 and 10, 14 symbols, additional DMRS, hopping in every other
                              one) with Gaussian channels of 3,000 LSB per component, new per PRB and the same in
                              both hops, transform-precoded QPSK at a quarter of the DMRS amplitude, noise of 150
                              LSB and one interferer 10, 12, 14, 16, 18 and 20 dB above the noise, whose channel
                              per branch is drawn for each hop. No job may report ``pivot_clamped``, and the EVM
                              of every job's symbols against the QPSK sent, after a least-squares complex gain,
                              must be below -10 dB. Last, eight format 3 jobs of 14 symbols with additional DMRS
                              at ``DIAG_LOAD`` 4, built in the same way. Five have a channel of 3,000 LSB per
                              component, noise of 8 to 20 LSB and an interferer 50 to 52 dB above the noise (P =
                              6 without hopping first, then 4, 16, 10 and 8), and three a weak channel of 300
                              LSB, noise of 8 to 20 LSB and an interferer 40 to 44 dB above the noise (P = 4, 6
                              and 12). Four of the jobs hop. Every symbol and report against the model, no job
                              may report ``pivot_clamped``, and the EVM must be below -20 dB with the strong
                              interferer and below -15 dB with the weak channel. Prints every job's EVM and SINR
   ``+test=papr``             the low-PAPR rows u = 0 to 2 of both lengths read from ``tests/cases`` and written
                              over AXI4-Lite as software packs them, every table word read back, and the six
                              known-answer jobs, each with the model's DMRS within 3 LSB of the case file and
                              every symbol and report against the model
   =========================  ===================================================================================

At the end of every run the bench reads ``STATUS`` (idle, core not in reset), ``JOB_COUNT``, ``DROP_COUNT`` and
``PARITY_COUNT`` against the reports sent, the beats dropped as unmatched and the ring reads of parity-inverted
jobs, all counted from the last core reset.

Every run starts with both resets at their minimum length from whatever state the simulator gives, and
``+start`` sets their order: 0 (the default) releases both in one cycle, 1 resets the core while the slave runs on
from its start state and then the slave, and 2 the other way round. ``make reset_random`` runs ``+test=resets``
in the simulator from four random start states (seeds 11 to 14, start orders 0, 1, 2 and 0), with every register
and memory of the design drawn at random and the bench in four states. A run fails unless its last line is
``BENCH PASS``, and it fails on any assertion of the RTL that fires from the fourth ``clk_core`` edge on. Until
then a unit's own reset input is as random as its state, and assertions of job control and the IDFT can fire at
the first edge.

Workload
~~~~~~~~

The workload run measures the throughput at the outputs in steady state. ``cycles_per_vector`` is the number of
``clk_core`` cycles from the first report beat of the fifth resource to the first report beat of the last
resource, divided by the RE vectors of the resources after the fifth up to and including the last (35 resources of
168 vectors, 5,880 vectors). The goal is at most 4.0. The 4-PRB, 15-PRB and 16-PRB streams count from the first
report beat of the second resource instead, because a resource of 4 PRBs or more alone is long enough for the steady
state (3 resources of 672 vectors, 2 of 2,520 and one of 2,688). The streams with additional DMRS are measured in
the same way, ``cycles_per_vector_dmrs`` over 35 resources of 168 vectors and the streams of 4, 15 and 16 PRBs from
the second resource (3 resources of 672 vectors, 2 of 2,520 and 3 of 2,688).

Rules the bench takes from the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Figures and outcomes the bench relies on

   ===========================================  ===============================================================
   Item                                         Value used
   ===========================================  ===============================================================
   reset edges                                  edge 1 is the first rising edge of the domain's clock that
                                                samples the pin low, and after the reset the first that samples
                                                it high
   minimum reset length                         16 ``clk_core`` cycles for ``rst_core_n`` and 8 ``aclk`` cycles
                                                for ``aresetn``, used for every reset of the bench including the
                                                one at the start, except one core reset of 40 cycles
   handshake outputs in reset                   ``s_desc_ready``, ``s_re_tready``, ``awready``, ``wready``,
                                                ``arready``, ``bvalid`` and ``rvalid`` low from edge 1 of the
                                                reset to edge 2 after it, and the three readies of each side
                                                high after edge 2, so the first transfer is at edge 3
   access after a reset                         a descriptor and an RE beat (where the sources have none, a
                                                descriptor with a field error, or a plain job, and a resource of
                                                an unknown tag) and an AXI4-Lite read or write are offered from
                                                the first cycle after the reset and must be taken at edge 3
   master outputs in reset                      ``m_sym_tvalid`` and ``m_rpt_tvalid`` low from edge 4 of the
                                                core reset until edge 4 after it, and transfers up to edge 4 of
                                                the reset checked against the model
   jobs and ``rst_core_n``                      every job whose descriptor was taken at edge 1 or earlier is lost
                                                without a report, and the beats of its resource taken after
                                                the reset are dropped and counted in ``DROP_COUNT``
   ``STATUS`` in core reset                     bit 1 set in a read started as the pin falls, clear in a read
                                                started as it rises
   ``aresetn`` across an access                 an access cut by ``aresetn`` gets no response, and a counter
                                                clear cut by it may or may not have been done
   ``CTRL``, ``DIAG_LOAD``, ``STATUS``          reset values 0, 0 and 1; ``aresetn`` resets ``CTRL`` and
                                                ``DIAG_LOAD`` and keeps the tables and counters
   counters                                     ``DROP_COUNT`` counts beats of resources whose tag matched no
                                                waiting job (not those of a job with ``desc_error``),
                                                ``PARITY_COUNT`` counts failing ring reads (both estimator passes
                                                over the DMRS vectors and one combiner read of every data vector),
                                                ``JOB_COUNT`` counts reports; a write with any data and strobes
                                                clears them and ``rst_core_n`` clears them
   read-only registers                          a write is answered OKAY and changes nothing
   address bits 1 and 0                         ignored
   read in the cycle of a write                 returns the old value
   unmapped addresses                           0x01C, 0x020, 0x100, 0x3FC, 0x478, 0x4FC, 0x5F0, 0x6B0, 0x800 and
                                                0xFFC are answered with SLVERR and read as 0
   ===========================================  ===============================================================

The bench sets ``CTRL.parity_invert`` only while the REs of one job are written, with no other job in the core, so
that exactly that job carries the flag.
