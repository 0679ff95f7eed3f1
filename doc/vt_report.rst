Hubeite-PUCCH Vt report
=======================

The block closes with LVT as its base Vt and SLVT where paths need it, and is then brought to the product mix by
threshold voltage swaps on the closed, routed layout (the specification, section Vt and the ECO). The product's
leakage budget across the four instances of the SoC asks for SLVT on at most 28% and RVT on at least 30% of the
placed standard cells, taps, fill and decap left out. The closed layout is that of run v4, the recovered one that of
run eco-2, and the sign-off figures come from runs signoff-3 (closed) and signoff-6 (recovered). The counts are those
of ``scripts/vt_mix.py`` on each final DEF. Release 1.1's layout (run metal-1, signed off in run signoff-8) adds
7,700 spare cells and 700 tie cells, LVT with SLVT in the matrix engine's clusters, and leaks 3.091 mW at TT at
sign-off, 70 uW of it in the spares; its recovery leaves the spares and the solver fix's cone at their masters.
The tables per unit below are release 1.0's.

Mix
---

============================  =========  ============  ==========  ============
Layout                        Cells      SLVT          LVT         RVT
============================  =========  ============  ==========  ============
closed (v4)                   192,453    26.4%         21.0%       52.6%
recovered (eco-2)             192,617    16.8%         15.6%       67.7%
release 1.1 (metal-1)         200,948    18.7%         17.1%       64.2%
product mix                              at most 28%               at least 30%
============================  =========  ============  ==========  ============

Per unit, in percent of the unit's cells (``layout`` is the clock tree and the buffers of the layout's repairs, whose
4,761 clock network cells keep their masters):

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

The cell counts are those of the recovered layout. The resets' 12 cells are left out of the table.

Leakage
-------

At TT the sign-off's power check gives 3.196 mW for one instance of the closed layout (12.78 mW for the SoC's four)
and 3.014 mW for the recovered one (12.06 mW for four), 5.7% less; the recovered configuration holds it under 3.1 mW
as a goal, which passed. The figures below are the recovery's own report (``make eco_report``: ``report_power`` in ``func`` on
parasitics extracted from each final layout), split into the standard cells and the 20 SRAMs. The fakeram Liberty
has one leakage figure for every corner, so the SRAMs' share is the same at TT and SS and the SS figures are
estimates.

=====================  ==============  ==============  =================  =================
Corner                 closed, cells   recovered,      closed, instance   recovered,
                                       cells           (four)             instance (four)
=====================  ==============  ==============  =================  =================
TT                     0.545 mW        0.386 mW        3.123 (12.49) mW   2.964 (11.86) mW
SS                     3.617 mW        2.636 mW        6.195 (24.78) mW   5.214 (20.86) mW
=====================  ==============  ==============  =================  =================

The cells' leakage falls by 29% at TT and 27% at SS. The SRAMs' 2.578 mW per instance is most of the block's leakage
at TT and is not changed by the recovery.

Setup slack at SS
-----------------

Endpoints per unit in ``func`` at SS by setup slack in ps, as the recovery's timer reads them, which is a few ps
pessimistic against the sign-off on most endpoints (run record Leakage recovery and the solver's fix, section Bands):

.. list-table:: Endpoints under 10, 10 to 20, 20 to 50, 50 to 100 and 100 to 200 ps
   :header-rows: 1

   * - Unit
     - closed (v4)
     - recovered (eco-2)
   * - ``mtx_engine``
     - 16 / 205 / 2,816 / 5,105 / 5,183
     - 19 / 197 / 6,921 / 3,929 / 2,986
   * - ``idft``
     - 6 / 110 / 347 / 423 / 1,035
     - 6 / 102 / 633 / 539 / 763
   * - ``chan_est``
     - 0 / 40 / 217 / 482 / 919
     - 0 / 43 / 448 / 587 / 952
   * - ``combiner``
     - 3 / 65 / 197 / 232 / 625
     - 3 / 62 / 390 / 325 / 410
   * - ``dmrs_gen``
     - 0 / 19 / 58 / 162 / 508
     - 0 / 19 / 175 / 205 / 406
   * - ``job_ctrl``
     - 0 / 7 / 14 / 205 / 432
     - 0 / 6 / 160 / 272 / 494

No endpoint is under 0 ps in either layout. The recovery stops where a path reaches the setup band (24 ps, 34 ps
behind input ports), so the endpoints from 50 to 200 ps moved down to 20 to 50 ps, and those under 20 ps, which were
under the band before the recovery, kept their slack.

What keeps cells at SLVT
------------------------

On the paths within 50 ps of setup in the recovered layout, the SLVT cells that stay are counted below by the
register family at the path's end (each cell once):

=====  ==================================================================
Cells  Register family
=====  ==================================================================
1,669  ``u_mtx_engine.g_lane.u_lane.u_cmul.g_term.g_plain.u_mul.sum``
  641  ``u_mtx_engine.g_lane.u_lane.g_bank.stored_im``
  601  ``u_mtx_engine.g_lane.u_lane.g_bank.stored_re``
  519  ``u_mtx_engine.u_solve.u_cmul.g_term.g_swap.u_mul.sum``
  344  ``u_mtx_engine.u_solve.u_square.g_term.g_plain.u_mul.sum``
  275  ``u_mtx_engine.u_scale.u_mul_re.sum``
  151  ``u_mtx_engine.u_rsqrt.u_newton_mul.sum``
=====  ==================================================================

The lanes' complex multipliers and covariance banks, the solver's multipliers and the scaling and reciprocal square
root of the Cholesky recursion hold most of them: these paths close in one cycle at 1,474.56 MHz, as the
specification's accumulate loop and 12-cycle diagonal rule require, and have no slack to give.
