Pipelining and lane count
=========================

Run route-gap-1 missed setup by 112.2 ps on 7,221 endpoints spread over every datapath unit. Synthesis reported
that the clock was out of reach (latest path: a lane multiplier's mode select, multiply and sum in one stage of
about 720 ps), and from then on it stopped aiming at the clock for the whole design, so ripple adders of 36 bits
stood after multiplier partial products everywhere::

    u_idft.u_pass.u_butterfly.u_second_real.low_product[11]/QN  370.46
    ... 12 MAJx2 cells of a ripple carry ...
    u_idft.u_pass.u_butterfly.pair_real[35]/D                  1014.32   slack -112.20

The fixes, in the RTL of each unit:

- matrix engine: multipliers reduce their partial products to two rows in the first stage and add them with a
  parallel-prefix adder in the second; selects are decoded a cycle ahead; port strobes come from registers. The
  cycle figures of the hop table did not change (334 cycles for a 1-PRB hop at 4 lanes, 331 at 6).
- IDFT, combiner, despreading and output streams: registered multiplier operands, sums split from rounding,
  overlapped pass starts in the IDFT, TREADY on one select level; the combiner's latency grew from 10 to 14
  cycles, despreading's from 1 to 3.
- estimator and DMRS generator: registered de-rotator operands with products by 4-bit slices, precomputed
  multiples in place of the k R_N product, lookups started from registers.
- job control and ingest: ring space reserved hop by hop, which also brought the 16-PRB run from 5.73 to 4.00
  cycles per vector; the oldest tag match picked one-hot.

Synthesis now gates the clocks of register banks of 16 bits and more, and the lane count is 4, the count nearest
85,000 cells that holds 4 cycles per vector.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-gap-1
     - int-2 (6 lanes)
     - int-3 (4 lanes)
   * - synthesized cells
     - 194,288
     - 178,769
     - 164,905
   * - synthesis estimate of the miss with layout
     - 172 ps
     - 146 ps (before the estimator and control changes)
     - 81 ps
   * - routed setup WNS at SS
     - -112.2 ps
     - -9.0 ps
     - +7.6 ps
   * - routed setup TNS
     - -284.4 ns
     - -15.7 ns
     - 0
   * - hold WNS at FF
     - +1.4 ps
     - +7.2 ps
     - +8.5 ps
   * - router violations
     - 0
     - 0
     - 0

All figures are the flow's own final report at the slow corner with extracted parasitics. The sign-off's timing
was not run on int-2 or int-3. On int-3 the floorplan, clock and route checks pass, the scan shift simulation
passes on all 16 chains (2,177 to 2,178 flops), the four-state simulation passes, the reset test passes from four
random start states, and the equivalence check proves the routed netlist equal to the RTL. The picture that ``doc/pucch_rx_route.png``
held then was the final DEF of int-3 drawn by ``scripts/picture.tcl`` and scaled to 800 pixels.

Weaknesses seen: the clock report gives clk_core a skew of 101 ps at SS (the SRAM pins arrive up to 433 ps);
the setup margin of 7.6 ps rests on the flow's report, not on the sign-off's; the 1-PRB hop has 2 cycles of
margin at 4 lanes; seven mutants survive (the engine's SHIFT state stuck off, a de-rotator saturation constant, an inverted table
clock gate, the weights chip enable stuck on, and three control conditions in the estimator's pass end, the lane's
update slot and job control's combining skip) and have no killing test yet.
