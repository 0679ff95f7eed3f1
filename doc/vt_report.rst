Hubeite-PUCCH Vt report
=======================

The block closes with LVT as its base Vt and SLVT where paths need it, and is then brought to the product mix by
threshold voltage swaps on the closed, routed layout (the specification, section Vt and the ECO). The product's leakage
budget across the four instances of the SoC asks for SLVT on at most 28% and RVT on at least 30% of the placed standard
cells, taps, fill and decap left out. The layout handed off now is that of run final-3 (``make handoff``): the closed
layout of the present RTL from run final-2, 8,412 spare and tie cells, the leakage recovery and the hold stage, which
added three delay cells in front of RE ring SRAM write data pins. Its sign-off, run signoff-11, met the mix, the leakage
goal, setup and the goal of 6 ps of hold at FF (+8.7 ps), and ended in ``SIGNOFF PASS``. The counts are those of
``scripts/vt_mix.py`` on each final DEF.

The rows of the earlier releases record what they handed off. Release 1.0's closed layout is that of run v4 and its
recovered one that of run eco-2, signed off in runs signoff-3 and signoff-6. Release 1.1's layout (run metal-1,
signed off in run signoff-8) added 7,700 spare cells and 700 tie cells to release 1.0's closed layout and leaked
3.091 mW at TT at sign-off.

Mix
---

================================  =========  ============  ==========  ============
Layout                            Cells      SLVT          LVT         RVT
================================  =========  ============  ==========  ============
release 1.0, closed (v4)          192,453    26.4%         21.0%       52.6%
release 1.0, recovered (eco-2)    192,617    16.8%         15.6%       67.7%
release 1.1 (metal-1)             200,948    18.7%         17.1%       64.2%
closed (final-2)                  192,981    28.2%         20.6%       51.2%
hand-off (final-3)                201,497    17.6%         16.9%       65.6%
product mix                                  at most 28%               at least 30%
================================  =========  ============  ==========  ============

Per unit on the closed layout of run final-2 and the hand-off layout of run final-3, in percent of the unit's cells.
``layout`` holds the clock tree and the buffers of the layout's repairs, whose 4,552 clock network cells keep their
masters, and on the hand-off layout also the spares, their tie cells and the 104 delay cells of the recovery and the
hold stage:

================  =======  ===================  =======  ===================
Unit              Cells    closed SLVT/LVT/RVT  Cells    hand-off SLVT/LVT/RVT
================  =======  ===================  =======  ===================
``mtx_engine``     84,837  31.4 / 27.3 / 41.3    84,837  16.3 / 19.4 / 64.3
``idft``           19,346  32.1 / 22.1 / 45.8    19,346  20.5 / 17.7 / 61.9
``chan_est``       14,407  21.4 / 22.8 / 55.8    14,407  15.6 / 13.9 / 70.5
``combiner``        9,748  29.7 / 23.3 / 47.0     9,748  18.2 / 16.6 / 65.2
``axil_regs``       8,582   0.2 /  0.1 / 99.7     8,582   0.0 /  0.0 / 99.9
``dmrs_gen``        8,158  13.0 / 17.1 / 69.9     8,158   7.8 / 11.0 / 81.2
``job_ctrl``        5,371   7.4 / 12.1 / 80.5     5,371   4.0 /  7.3 / 88.8
``re_ingest``       2,388   6.0 / 16.9 / 77.1     2,388   3.1 /  6.8 / 90.1
``re_ring``         2,060   5.6 / 12.9 / 81.6     2,060   2.8 /  7.8 / 89.4
``despread``        1,193  16.4 / 15.2 / 68.4     1,193  10.3 /  8.8 / 80.9
``desc_queue``        588   2.9 /  3.4 / 93.7       588   2.4 /  2.7 / 94.9
``rpt_out``           415   3.6 / 21.4 / 74.9       415   3.1 / 13.5 / 83.4
``sym_out``           283   4.2 / 45.6 / 50.2       283   0.0 /  1.4 / 98.6
layout             35,593  38.3 / 10.1 / 51.5    44,109  28.1 / 19.7 / 52.1
================  =======  ===================  =======  ===================

The resets' 12 cells are left out of the table. The recovery changed the flavour of 45,707 cells (run final-2).

The same on release 1.0's layouts, whose cell counts are those of the recovered layout:

================  =======  ===================  ===================
Unit              Cells    closed SLVT/LVT/RVT  recovered SLVT/LVT/RVT
================  =======  ===================  ===================
``mtx_engine``     86,778  30.3 / 27.7 / 42.0   17.9 / 20.1 / 62.0
``idft``           19,846  28.9 / 25.3 / 45.8   20.0 / 19.5 / 60.5
``chan_est``       14,808  19.8 / 24.6 / 55.5   14.3 / 15.8 / 70.0
``combiner``       10,213  25.3 / 26.6 / 48.1   17.6 / 18.8 / 63.6
``axil_regs``       8,479   0.1 /  0.1 / 99.8    0.1 /  0.0 / 99.9
``dmrs_gen``        8,243  11.5 / 17.2 / 71.3    7.7 / 10.5 / 81.8
``job_ctrl``        5,304   7.8 / 11.3 / 80.8    5.0 /  6.8 / 88.2
``re_ingest``       2,421  11.7 /  9.7 / 78.5    3.8 /  6.9 / 89.3
``re_ring``         2,069   9.3 /  9.5 / 81.2    2.9 /  7.9 / 89.3
``despread``        1,228  18.2 / 13.1 / 68.6    9.1 /  8.9 / 82.0
``desc_queue``        615   0.7 /  4.1 / 95.3    0.3 /  2.9 / 96.7
``rpt_out``           438  10.7 /  4.8 / 84.5    3.0 /  3.2 / 93.8
``sym_out``           270  17.0 / 17.0 / 65.9    1.9 / 15.9 / 82.2
layout             31,893  34.9 /  7.1 / 58.0   23.9 /  8.5 / 67.6
================  =======  ===================  ===================

Leakage
-------

At TT the sign-off's power check gives 3.057 mW for one instance of the hand-off layout and 12.23 mW for the SoC's
four (run signoff-11), under the configuration's goal of 3.1 mW. The spares and their tie cells leak 0.070 mW of it.
Release 1.0's sign-off gave 3.196 mW for its closed layout and 3.014 mW for its recovered one (runs signoff-3 and
signoff-6).

The table below is the recovery's own report (``make eco_report``, ``scripts/eco_report.tcl``: ``report_power`` in
``func`` on parasitics extracted from each final layout), split into the standard cells and the 20 SRAMs. Run
eco-report-1 made the figures of the closed layout of run final-2 (``runs/eco_report_final2_closed.txt``) and run
eco-report-2 those of the hand-off layout of run final-3 (``runs/eco_report_final3_handoff.txt``). The fakeram
Liberty has one leakage figure for every corner, so the SRAMs' 2.578 mW is the same at TT and SS and the SS figures
are estimates.

.. list-table:: Leakage of the standard cells and of one instance (the four of the SoC in brackets)
   :header-rows: 1

   * - Layout
     - TT, cells
     - TT, instance
     - SS, cells
     - SS, instance
   * - release 1.0, closed (v4)
     - 0.545 mW
     - 3.123 (12.49) mW
     - 3.617 mW
     - 6.195 (24.78) mW
   * - release 1.0, recovered (eco-2)
     - 0.386 mW
     - 2.964 (11.86) mW
     - 2.636 mW
     - 5.214 (20.86) mW
   * - closed (final-2)
     - 0.556 mW
     - 3.134 (12.54) mW
     - 3.672 mW
     - 6.250 (25.00) mW
   * - hand-off (final-3)
     - 0.425 mW
     - 3.003 (12.01) mW
     - 2.879 mW
     - 5.457 (21.83) mW

The cells of the hand-off layout leak 24% less than those of the closed one at TT and 22% less at SS, with the spares,
tie cells and delay cells counted. The SRAMs' leakage is most of the block's at TT and is not changed by the
recovery.

Setup slack at SS
-----------------

Endpoints per unit in ``func`` at SS by setup slack in ps, as the recovery's timer reads them (``make eco_report``,
runs eco-report-1 and eco-report-2). On most endpoints it reads a few ps pessimistic against the sign-off (run record
Leakage recovery and the solver's fix, section Bands).

.. list-table:: Endpoints under 10, 10 to 20, 20 to 50, 50 to 100 and 100 to 200 ps
   :header-rows: 1

   * - Unit
     - release 1.0, closed (v4)
     - release 1.0, recovered (eco-2)
     - closed (final-2)
     - hand-off (final-3)
   * - ``mtx_engine``
     - 16 / 205 / 2,816 / 5,105 / 5,183
     - 19 / 197 / 6,921 / 3,929 / 2,986
     - 0 / 13 / 1,769 / 5,394 / 6,073
     - 0 / 13 / 5,919 / 4,789 / 3,459
   * - ``idft``
     - 6 / 110 / 347 / 423 / 1,035
     - 6 / 102 / 633 / 539 / 763
     - 2 / 39 / 388 / 358 / 1,102
     - 2 / 39 / 583 / 668 / 743
   * - ``chan_est``
     - 0 / 40 / 217 / 482 / 919
     - 0 / 43 / 448 / 587 / 952
     - 0 / 8 / 229 / 345 / 1,277
     - 0 / 11 / 490 / 809 / 906
   * - ``combiner``
     - 3 / 65 / 197 / 232 / 625
     - 3 / 62 / 390 / 325 / 410
     - 0 / 3 / 221 / 229 / 665
     - 0 / 3 / 394 / 370 / 426
   * - ``dmrs_gen``
     - 0 / 19 / 58 / 162 / 508
     - 0 / 19 / 175 / 205 / 406
     - 0 / 1 / 53 / 175 / 484
     - 0 / 1 / 171 / 191 / 420
   * - ``job_ctrl``
     - 0 / 7 / 14 / 205 / 432
     - 0 / 6 / 160 / 272 / 494
     - 0 / 2 / 13 / 147 / 457
     - 0 / 1 / 165 / 278 / 338

No endpoint is under 0 ps in any of these layouts. The recovery stops where a path reaches the setup band (24 ps,
34 ps behind input ports), so endpoints from 50 to 200 ps move down to 20 to 50 ps, while the counts under 20 ps, which
were under the band before the recovery, barely change. The recovery's timer reads the hand-off layout's worst
setup at SS as +4.95 ps, and the sign-off as +9.7 ps at ``u_idft.u_pass.u_butterfly.u_second_real.low_product[25]``
(run signoff-11).

What keeps cells at SLVT
------------------------

On the paths within 50 ps of setup in the hand-off layout, the SLVT cells that stay are counted below by the register
family at the path's end (each cell once, run eco-report-2). The ten largest families are:

=====  ==================================================================
Cells  Register family
=====  ==================================================================
1,682  ``u_mtx_engine.g_lane.u_lane.u_cmul.g_term.g_plain.u_mul.sum``
  478  ``u_mtx_engine.g_lane.u_lane.g_bank.stored_re``
  475  ``u_mtx_engine.g_lane.u_lane.g_bank.stored_im``
  441  ``u_mtx_engine.u_solve.u_cmul.g_term.g_swap.u_mul.sum``
  392  ``u_mtx_engine.u_solve.u_square.g_term.g_plain.u_mul.sum``
  308  ``u_mtx_engine.g_lane.u_lane.u_cmul.product_re``
  302  ``u_mtx_engine.g_lane.u_lane.u_cmul.product_im``
  250  ``u_mtx_engine.g_lane.u_lane.norm_re_1``
  248  ``u_combiner.low_product``
  246  ``u_mtx_engine.g_lane.u_lane.norm_im_1``
=====  ==================================================================

The lanes' complex multipliers and covariance banks and the solver's multipliers hold most of them. These paths close
in one cycle at 1,474.56 MHz, as the specification's accumulate loop and 12-cycle diagonal rule require, and have no
slack to give.
