Hubeite-PUCCH Vt report
=======================

The block closes with LVT as its base Vt and SLVT where paths need it, and is then brought to the product mix by
threshold voltage swaps on the closed, routed layout (the specification, section Vt and the ECO). The product's leakage
budget across the four instances of the SoC asks for SLVT on at most 28% and RVT on at least 30% of the placed standard
cells, taps, fill and decap left out. The layout handed off now is that of run final-7 (``make handoff``): the closed
layout of the mended RTL, 12,672 spare and tie cells, the leakage recovery with its 96 delay cells, and the hold stage,
which found no endpoint under its target. It meets the mix. Its whole sign-off, run signoff-13, passed, with setup at
+15.4 ps at SS, hold at +9.4 ps at FF against the goal of 6 ps, and 3.220 mW of leakage at TT against the goal of
3.3 mW. The counts are those of ``scripts/vt_mix.py`` on each final DEF. Run final-7 reused the closed layout of run
final-5, so the closed layout's figures below are those of run final-5.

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
closed (final-5)                  290,792    22.0%         29.8%       48.1%
hand-off (final-7)                303,560    13.9%         21.5%       64.6%
product mix                                  at most 28%               at least 30%
================================  =========  ============  ==========  ============

Per unit on the closed layout of run final-5 and the hand-off layout of run final-7, in percent of the unit's cells. A
cell counts for a unit when its instance name begins with the unit's. On the mended RTL the layout's timing repairs
remap much of the logic into cells named after the repair (``remap*``), 138,475 of them on both layouts, which carry no
unit name. The rows of the units therefore hold only the cells that kept their names and cannot be compared with the
rows of earlier layouts. ``layout`` holds the remapped cells, the clock tree, whose 5,334 clock network cells keep their
masters, the other buffers of the layout's repairs, and on the hand-off layout also the spares, their tie cells and the
96 delay cells of the recovery:

================  =======  ===================  =======  ===================
Unit              Cells    closed SLVT/LVT/RVT  Cells    hand-off SLVT/LVT/RVT
================  =======  ===================  =======  ===================
``mtx_engine``     63,794  15.2 / 24.5 / 60.3    63,794   7.0 / 14.4 / 78.6
``idft``           11,244  12.5 / 26.3 / 61.2    11,244   6.1 / 16.6 / 77.3
``chan_est``        9,640   6.5 / 19.2 / 74.3     9,640   3.3 / 11.4 / 85.3
``axil_regs``       8,483   0.1 /  0.1 / 99.8     8,483   0.0 /  0.0 / 100.0
``combiner``        6,406  10.5 / 22.5 / 67.0     6,406   5.0 / 14.0 / 81.0
``dmrs_gen``        5,932   8.2 / 14.3 / 77.5     5,932   4.1 /  7.7 / 88.2
``job_ctrl``        4,788   7.0 / 11.5 / 81.5     4,788   4.0 /  5.3 / 90.8
``re_ingest``       2,145  12.7 /  5.8 / 81.4     2,145   5.3 /  5.5 / 89.2
``re_ring``         1,857   4.7 /  5.9 / 89.4     1,857   2.0 /  4.5 / 93.4
``despread``          905   5.2 / 13.1 / 81.7       905   1.7 /  5.5 / 92.8
``desc_queue``        605   1.3 /  3.1 / 95.5       605   0.5 /  1.5 / 98.0
``rpt_out``           396   5.1 / 21.5 / 73.5       396   3.5 /  5.8 / 90.7
``sym_out``           258  15.1 / 36.0 / 48.8       258   2.7 /  9.3 / 88.0
layout            174,327  28.9 / 36.1 / 35.0   187,095  19.1 / 27.3 / 53.6
================  =======  ===================  =======  ===================

The resets' 12 cells are left out of the table. The recovery's passes changed the flavour of 73,050 cells and its
hold step swapped 12 registers more (recovery log of run final-7). The sign-off's ``frozen`` comparison counts these
73,062 as cells resized (run signoff-13).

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

At TT the sign-off's power check gives 3.220 mW for one instance of the hand-off layout and 12.88 mW for the SoC's four
(run signoff-13), and its goals check passed it against the configuration's goal of at most 3.3 mW. The spares and their
tie cells leak 0.125 mW of it. Release 1.0's sign-off gave 3.196 mW for its closed layout and 3.014 mW for its recovered
one (runs signoff-3 and signoff-6).

The table below is the recovery's own report (``make eco_report``, ``scripts/eco_report.tcl``: ``report_power`` in
``func`` on parasitics extracted from each final layout), split into the standard cells and the 20 SRAMs. Run
eco-report-3 made the figures of the closed layout (``runs/eco_report_final5_closed.txt``) and run eco-report-4 those of
the hand-off layout of run final-7 (``runs/eco_report_final7_handoff.txt``). The fakeram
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
   * - closed (final-5)
     - 0.764 mW
     - 3.342 (13.37) mW
     - 5.151 mW
     - 7.729 (30.92) mW
   * - hand-off (final-7)
     - 0.586 mW
     - 3.164 (12.66) mW
     - 4.050 mW
     - 6.628 (26.51) mW

The cells of the hand-off layout leak 23% less than those of the closed one at TT and 21% less at SS, with the spares,
tie cells and delay cells counted. The SRAMs' leakage is most of the block's at TT and is not changed by the
recovery.

Setup slack at SS
-----------------

Endpoints per unit in ``func`` at SS by setup slack in ps, as the recovery's timer reads them (``make eco_report``,
runs eco-report-3 and eco-report-4). On most endpoints it reads a few ps pessimistic against the sign-off (run record
Leakage recovery and the solver's fix, section Bands).

.. list-table:: Endpoints under 10, 10 to 20, 20 to 50, 50 to 100 and 100 to 200 ps
   :header-rows: 1

   * - Unit
     - release 1.0, closed (v4)
     - release 1.0, recovered (eco-2)
     - closed (final-5)
     - hand-off (final-7)
   * - ``mtx_engine``
     - 16 / 205 / 2,816 / 5,105 / 5,183
     - 19 / 197 / 6,921 / 3,929 / 2,986
     - 0 / 18 / 3,222 / 6,371 / 7,322
     - 1 / 40 / 8,328 / 5,062 / 4,450
   * - ``idft``
     - 6 / 110 / 347 / 423 / 1,035
     - 6 / 102 / 633 / 539 / 763
     - 0 / 3 / 276 / 420 / 1,040
     - 0 / 2 / 566 / 796 / 779
   * - ``chan_est``
     - 0 / 40 / 217 / 482 / 919
     - 0 / 43 / 448 / 587 / 952
     - 0 / 0 / 110 / 490 / 1,091
     - 0 / 0 / 457 / 647 / 1,160
   * - ``combiner``
     - 3 / 65 / 197 / 232 / 625
     - 3 / 62 / 390 / 325 / 410
     - 0 / 0 / 160 / 237 / 586
     - 0 / 1 / 264 / 469 / 543
   * - ``dmrs_gen``
     - 0 / 19 / 58 / 162 / 508
     - 0 / 19 / 175 / 205 / 406
     - 0 / 0 / 47 / 159 / 384
     - 0 / 0 / 169 / 196 / 417
   * - ``job_ctrl``
     - 0 / 7 / 14 / 205 / 432
     - 0 / 6 / 160 / 272 / 494
     - 0 / 0 / 21 / 113 / 574
     - 0 / 0 / 148 / 361 / 372

No endpoint is under 0 ps in any of these layouts. The recovery stops where a path reaches the setup band (24 ps,
34 ps behind input ports), so endpoints from 50 to 200 ps move down to 20 to 50 ps, while the counts under 20 ps, which
were under the band before the recovery, stay small. The report reads the worst setup at SS as +6.89 ps on the closed
layout and +6.23 ps on the hand-off layout, and the sign-off's timer reads +15.4 ps on the hand-off layout at
``u_mtx_engine.g_lane[2].u_lane.g_bank[1].stored_re[119]`` (run signoff-13).

Note that the recovery of run final-7 did not judge its band on these figures. It timed the layout on the parasitics of
the spare stage, which read the worst setup at SS as -17.0 ps both before and after the swaps, against the +6.89 ps of
this report for the closed layout, and the worst setup at TT and FF about 23 ps lower as well (recovery log of run
final-7, with the same figures as in run final-5). Its swaps were therefore judged against slacks lower than those that
the final layout is timed with.

What keeps cells at SLVT
------------------------

On the paths within 50 ps of setup in the hand-off layout, the SLVT cells that stay are counted below by the register
family at the path's end (each cell once, run eco-report-4). The ten largest families are:

=====  ===================================================================
Cells  Register family
=====  ===================================================================
1,880  ``u_mtx_engine.g_lane.u_lane.g_bank.stored_im``
1,562  ``u_mtx_engine.g_lane.u_lane.g_bank.stored_re``
1,469  ``u_mtx_engine.g_lane.u_lane.u_cmul.g_term.g_plain.u_mul.sum``
  628  ``u_mtx_engine.g_lane.u_lane.u_cmul.g_term.g_plain.u_mul.carry``
  386  ``u_mtx_engine.u_solve.u_square.g_term.g_plain.u_mul.sum``
  351  ``u_mtx_engine.u_solve.u_cmul.g_term.g_swap.u_mul.sum``
  313  ``u_mtx_engine.g_lane.u_lane.norm_im_1``
  272  ``u_mtx_engine.u_scale.value_im``
  225  ``u_mtx_engine.u_solve.u_square.g_term.g_plain.u_mul.carry``
  200  ``u_mtx_engine.g_lane.u_lane.g_vector.u_cmul.g_term.g_plain.u_mul.sum``
=====  ===================================================================

The lanes' covariance banks and complex multipliers and the solver's multipliers hold most of them. These paths close
in one cycle at 1,474.56 MHz, as the specification's accumulate loop and 12-cycle diagonal rule require, and have no
slack to give.
