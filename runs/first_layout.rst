First synthesis and layout
==========================

The first full synthesis (synth-1) gave 205,110 cells against the plan's estimate of about 85,000. The matrix
engine took 111,784 of them, the IDFT 23,325, the estimator 15,578, the combiner 12,498 and the DMRS generator
11,751. The lane sweep showed about 65,000 cells of the matrix engine that do not scale with the lane count, so no
lane count brings the design near 85,000 or under the roughly 110,000 cells that a whole sign-off run fits on this
machine. Each register costs about two cells (the kit's scan-capable flop has only an inverted output), and a
16x16 multiplier about 770.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - synth-1
     - synth-3
     - Plan
   * - matrix engine
     - 111,784
     - 113,060
     - 45,000
   * - IDFT
     - 23,325
     - 21,462
     - 6,000 with despreading
   * - channel estimator
     - 15,578
     - 13,253
     - 6,000
   * - combiner
     - 12,498
     - 10,278
     - 5,000
   * - DMRS generator
     - 11,751
     - 9,487
     - 7,000
   * - job control
     - 10,004
     - 7,207
     - 3,000 with the queue
   * - configuration
     - 8,672
     - 8,686
     - 6,000

Unit-level cuts after synth-3, measured by synthesizing each unit alone, took the combiner from 13,278 to 10,271
cells, the estimator from 16,898 to 14,383, the DMRS generator from 10,665 to 8,325 and job control from 11,145 to
9,195. The IDFT grew from 22,781 to 24,029 cells while its worst path went from -185 to -58 ps. A full synthesis of
the committed RTL was not run after these cuts.

The first placement (place-base-1) on a 460 x 288 um core reached WNS -252.9 ps at SS. About 710 to 780 ps of each
failing path is logic and 20 to 35 ps wire, so the paths are fixed in the RTL, not the layout. They are the
one-cycle multiplier stages of the matrix engine lanes (``g_lane[1].u_lane.u_cmul``) and of the IDFT. After the
clock tree WNS was -129 ps, with 282 to 301 ps of ``clk_core`` insertion and 18.6 ps of skew. The routed run
(route-flowa-1) left 8 M4 spacing violations where the IDFT store meets the ring's supply stripes; the store was
then moved two M4 tracks down, and a floorplan-only check gave no violation, but the layout was not routed again.

The first CI run on a clean checkout (ci-1) synthesized 194,288 cells, reached GDS with setup WNS -134.1 ps, hold
WNS -1.4 ps and the same 8 router violations, passed the early sign-off (sdc 21 of 21, constrained 19 of 19,
exceptions 3 of 3, taps) and every item of the floorplan check, including 16 chains of 2,011 flops. The
equivalence check proved the routed netlist equal to the RTL in mode replace with ``scan_en`` held at 0 (the
earlier attempt without the reset in the job gave no answer in 19 minutes). The whole CI took about 45 minutes.

Not run: the views and a full sign-off, which at this size would not fit the machine.
