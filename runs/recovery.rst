Leakage recovery and the solver's fix
=====================================

Runs eco-band, eco-1, eco-2 and signoff-4 to signoff-6 (commits listed below). The closed layout of run v4 is the
start. It is rebuilt by make from the frozen RTL and scripts, and the recovered layout is built on it by ``make eco``
in two stages of its own, each with a database in ``build/flow/results/asap7/pucch_rx/recovered``: ``5_4_fix.odb``
(the solver's fix) and ``6_1_fill.odb`` (swaps and delay cells), from which the stock flow's final report and GDS
merge write ``6_final.*``.

A fault found before the recovery
---------------------------------

A planted-fault run of the bench (the run record Planted faults in the solver and ingest) left the solver with a
resource whose estimate has its largest component at 1 in magnitude. The normalization shift is then 14, the largest
the specification allows, and the closed RTL sums ``5'd18 + 5'(shift)`` in five bits, which wraps to 0. The forward
right-hand side is loaded 32 places too low, so every weight and symbol of the PRB comes out 0 where the model gives
full scale. The new bench run ``test=weak`` shows it (142 of 144 points differ in one job, 192 of 192 in the other).
The closed RTL stays as frozen, so the fix is a patch in ``eco/`` that widens the sum to six bits, applied by make to
a copy of the RTL that the recovered configuration reads, and made in the layout by ``flow/eco/fix.tcl``: 96 gates in
front of ``init_re`` and ``init_im`` (bits 47 to 32 take bits 15 to 0 of the next value, bits 31 to 0 are cleared,
while ``forward_b`` is set and ``shift`` is 14 or more), the decode of that condition, its inverse and eight select
buffers, 106 cells in all. A first version decoded ``shift`` at 14 alone. ``shift`` never reaches 15, but from a free
start state it can hold 15, where the widened sum differs from the wrapped one, and the equivalence search ran for 24
minutes without a verdict before it was stopped. Decoding 14 and 15 alike matches the widened sum at every value.
With AND2x2 and AO22x1 in RVT the top bits of ``init_re`` missed setup by 15 ps at SS, so the gates are SLVT. A weak
decode (an RVT NOR4 and one RVT inverter driving the select buffers across the solver) took the select path to -17.7
ps in a first run of the recovery, so the decode drives only two SLVT inverters beside it, and the select buffers are
SLVT too. The worst setup slack as the ECO reads it went from 4.38 ps to 3.99 ps with the fix. ``test=weak`` passes
on the patched copy, on the simulator and in the sign-off's bench.

Bands (run eco-band)
--------------------

``make eco_band`` times the closed layout with the ECO's own timer (``scripts/eco_report.tcl``) and holds the slack
of every endpoint against the closed layout's sign-off (run signoff-3):

.. code-block:: text

   func SS setup: worst 9.16 ps in the sign-off, 4.38 ps here; 7120 endpoints under 80 ps in the sign-off
     SRAM pins                           9 endpoints, here minus sign-off: median  -7.91, largest   0.18 ps
     registers                        7099 endpoints, here minus sign-off: median  -6.22, largest   7.94 ps
     registers behind input ports       12 endpoints, here minus sign-off: median  16.30, largest  24.59 ps
   func FF hold: worst 2.18 ps in the sign-off, 4.68 ps here; 4890 endpoints under 20 ps in the sign-off
     SRAM pins                         152 endpoints, here minus sign-off: median   2.96, largest   8.14 ps
     registers                        4677 endpoints, here minus sign-off: median   0.44, largest   5.67 ps
     registers behind input ports       61 endpoints, here minus sign-off: median   2.00, largest   3.49 ps

``shift`` at FF gives the same figures. The setup band is the largest optimism rounded up, 10 ps at internal
endpoints and 27 ps on paths from input ports. The hold targets add the 6 ps that the block keeps for flat timing at
the top to the largest optimism: 12 ps at registers and 14.5 ps at SRAM pins. The median says the ECO reads setup
about 6 ps worse than the sign-off, so the bands are on the safe side for most paths.

Recovery (runs eco-1 and eco-2)
-------------------------------

The swaps run in ten passes, from 200 ps over the band down to the band itself. Each pass swaps every candidate
whose worst setup slack lies that far over the band, then takes back the swaps on every path under the band, every
new hold miss and every pin over the slew target or a capacitance limit, in rounds until none is left.

Run eco-1 used the bands of the closed layout, 10 and 27 ps. It swapped 46,033 cells (SLVT 14.7%, LVT 14.7%, RVT
70.6%) and added 50 delay cells, and the ECO read +3.05 ps of setup at SS and +12.01 ps of hold at FF. A partial
sign-off of that layout (frozen and slack) read hold at +7.41 ps but setup at -4.23 ps, at four clock gate enables of
the ingest, where the ECO read +11.3 ps. The path runs through a chain of five inverters that the recovery had made
RVT, and on the slowed paths the gap between the two timers had grown from at most 8 ps to 17 ps at clock gate
enables, 22 ps at one scan input and 32 ps behind input ports (``make eco_band BAND_VARIANT=recovered``):

.. code-block:: text

   func SS setup: worst -4.23 ps in the sign-off, 3.05 ps here; 14024 endpoints under 80 ps in the sign-off
     SRAM pins                          85 endpoints, here minus sign-off: median  -8.37, largest   1.06 ps
     registers                       13832 endpoints, here minus sign-off: median  -7.32, largest  22.36 ps
     registers behind input ports      107 endpoints, here minus sign-off: median   7.78, largest  31.83 ps
   func FF hold: worst 7.41 ps in the sign-off, 12.01 ps here; 4569 endpoints under 20 ps in the sign-off
     SRAM pins                         135 endpoints, here minus sign-off: median   3.08, largest   6.04 ps
     registers                        4375 endpoints, here minus sign-off: median   0.47, largest   5.67 ps

Extracting with the platform's via resistances did not change the ECO's figures, so the gap is in the delay
calculation, not in the parasitics. The setup bands were raised to 24 and 34 ps, the largest gap seen on either
layout rounded up, and the hold targets stayed.

Run eco-2 is the hand-off layout:

.. code-block:: text

   [INFO ECO-0002] 4761 clock network cells and 1 latches and gates keep their masters
   [INFO ECO-0004] 840 endpoints under the setup band of 24 ps, 3 from inputs under 34 ps
   [INFO ECO-0008] pass at 200 ps over the band: 543 swaps kept, 0 taken back
   [INFO ECO-0008] pass at 50 ps over the band: 11823 swaps kept, 3396 taken back
   [INFO ECO-0008] pass at 0 ps over the band: 827 swaps kept, 43903 taken back
   [INFO ECO-0009] 38909 cells changed flavour
   [INFO ECO-0010] 62 endpoints under their hold target at the fast corner
   [INFO ECO-0011] 5 launching registers swapped for hold, 57 endpoints still under their target
   [INFO ECO-0013] 57 delay cells added
   [INFO ECO-0021] 57 cells placed, 6982 fill cells cleared, 110 nets routed anew

Of the 38,914 cells in ``swaps.tsv`` (38,909 by slack and 5 launching registers for hold), 9,900 went from SLVT to
LVT, 8,714 from SLVT to RVT and 20,300 from LVT to RVT. By kind they were 28,772 logic cells, 9,256 buffers and
inverters and 886 registers. Every swapped pair had the same outline, pin shapes and obstructions on metal and cuts,
which the script checks (it stopped once on the implant layers, drawn as obstructions, which are now left out of the
comparison). No pin was over the slew target at the end. One SRAM write-enable pin of the ring was already at
261.7 ps on the closed layout, over the 256 ps target and under the 320 ps limit, and the ECO kept it from rising.
The 840 endpoints under the band at the start kept their slack or more. In the log, the figures labelled
``closed`` are those of the recovery's start, the closed layout with the fix.

The first full run, eco-0, ended with setup at -122.5 ps at SS: the script compared the timer's cell names with the
database's, in which brackets are escaped, so no swap on a path through a generate block was ever taken back. Its
layout was discarded.

Where recovery stopped
~~~~~~~~~~~~~~~~~~~~~~

Setup slack at SS per unit, endpoints in bins, before and after (``make eco_report``, the ECO's timer on parasitics
extracted from each final layout):

.. code-block:: text

   unit            <0  0-10  10-20  20-50  50-100  100-200  >200   (closed, v4)
   u_mtx_engine     0    16    205   2816    5105     5183  19787
   u_idft           0     6    110    347     423     1035   5204
   u_chan_est       0     0     40    217     482      919   5811
   u_combiner       0     3     65    197     232      625   2709
   unit            <0  0-10  10-20  20-50  50-100  100-200  >200   (recovered, eco-2)
   u_mtx_engine     0    19    197   6921    3929     2986  19060
   u_idft           0     6    102    633     539      763   5082
   u_chan_est       0     0     43    448     587      952   5439
   u_combiner       0     3     62    390     325      410   2641

The recovery moved endpoints from 50 to 200 ps down to 20 to 50 ps, and left those under 20 ps as they were. The SLVT
cells that stay lie on the paths of the matrix engine's multipliers and banks. Counted on the paths within 50 ps of
setup, by the register family at their end:

.. code-block:: text

   1669  u_mtx_engine.g_lane.u_lane.u_cmul.g_term.g_plain.u_mul.sum
    641  u_mtx_engine.g_lane.u_lane.g_bank.stored_im
    601  u_mtx_engine.g_lane.u_lane.g_bank.stored_re
    519  u_mtx_engine.u_solve.u_cmul.g_term.g_swap.u_mul.sum
    344  u_mtx_engine.u_solve.u_square.g_term.g_plain.u_mul.sum
    275  u_mtx_engine.u_scale.u_mul_re.sum
    151  u_mtx_engine.u_rsqrt.u_newton_mul.sum

The Cholesky recursion shows in this list as the lanes' multipliers and banks, the scaling multipliers
(``u_scale``) and the reciprocal square root's Newton step (``u_rsqrt``). The list counts each SLVT cell once, at the
first path that passes it, so a cell shared by several families is counted in one.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - closed (v4, signoff-3)
     - recovered (eco-2, signoff-6)
   * - SLVT, LVT, RVT of the standard cells (``scripts/vt_mix.py``)
     - 26.4%, 21.0%, 52.6% of 192,453
     - 16.8%, 15.6%, 67.7% of 192,617
   * - setup at SS and hold at FF, sign-off
     - +9.2 ps, +2.2 ps
     - +8.6 ps, +7.4 ps
   * - setup at SS and hold at FF, ECO's timer
     - +4.38 ps, +4.68 ps
     - +3.05 ps, +12.01 ps
   * - leakage at TT, one instance, sign-off
     - 3.196 mW
     - 3.014 mW
   * - leakage at TT, one instance and four, ECO's report (cells and macros)
     - 3.123 mW (cells 0.545), 12.49 mW
     - 2.964 mW (cells 0.386), 11.86 mW
   * - leakage at SS, one instance and four, ECO's report
     - 6.195 mW (cells 3.617), 24.78 mW
     - 5.214 mW (cells 2.636), 20.86 mW
   * - cells added
     -
     - 107 for the fix, 57 delay cells (43 at scan inputs, 14 at SRAM pins)
   * - cells swapped
     -
     - 38,914 swaps by the ECO's count (9,900 SLVT to LVT, 8,714 SLVT to RVT, 20,300 LVT to RVT); the sign-off's
       ``[frozen]`` comparison counts 38,843 cells resized; the difference of 71 was not traced (a cell swapped
       in two passes would count twice in the first figure and once in the second)

The leakage at SS is the ECO's own report (``scripts/eco_report.tcl``: ``report_power`` at the slow corner in
``func`` on the final layout's extracted parasitics, leakage summed over the sequential, combinational, clock and
macro groups). The macros' 2.578 mW is the same at every corner, since the fakeram Liberty has one leakage figure,
so the SS figure is an estimate. The cells' leakage fell by 29% at TT and 27% at SS.

Hand-off layout's views and checks
----------------------------------

``make check`` and ``make views`` read the recovered layout through ``HANDOFF_VARIANT``. On it the route check
passed, ``scripts/vt_mix.py`` gave SLVT 16.8%, LVT 15.6%, RVT 67.7% against its bars of 28% and 30%, the scan shift
simulation passed all 16 chains on the recovered netlist and the four-state run passed. The views changed with the
layout: the largest clock-to-output of ``s_re_tready`` went from 481.6 to 549.7 ps in the SS view and from 300.0 to
323.5 ps in the FF view, and of the 136 output arcs none became faster by more than 0.6 ps. The count fails on a
master of no known flavour, as the DEF ``tests/cases/vt_mix_unknown_master.def`` shows (``FAIL vt_mix: 1 cells of
masters with no flavour, first u_b.z (INVx1_ASAP7_75t_Q)``, exit 1).

Sign-off (runs signoff-4 to signoff-6)
--------------------------------------

Run signoff-4 (``signoff run signoff/pucch_rx-recovered.toml --record -j 3``, on the layout of run eco-2, started
at 17:50 beside the ECO, CI and views runs) had passed 26 checks and failed none when the work of that day landed;
the stop ended it before DRC, routing, mutants, goals, faults and the record, so it has no verdict and wrote no
record.

Run signoff-5 (``make signoff SIGNOFF_ARGS="--record -j 8"`` at commit 01487b7, in the working build, 21:33 to
23:15) ran every check. It ended in SIGNOFF FAIL with 29 checks passed and one failed:

.. code-block:: text

   FAIL  faults       0 of 1 items passed, 320 s
           fail cholesky_stage: no item of bench:run/test=workload went from pass to fail

The configuration's one planted fault patches ``rtl/rsqrt.sv``, but the recovered configuration reads the copy of
the RTL with the fixes of ``eco/`` that make writes to ``build/eco/rtl``, so the patch never reached the bench. The
fault of the recovered configuration now names ``make eco_rtl`` as its build, which makes that copy again from the
patched RTL (the closed configuration keeps the fault as it was). The fault check alone then passed (run
faults-probe, ``--only faults``, 306 s). Every other check of signoff-5 passed, with the figures of the table below.

Run signoff-6 is the sign-off of the recovered layout: ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean
clone of commit 2b8d40b with an empty build folder, one invocation that built synthesis, the closed layout, the
fix, the recovery, the views with their port-arc comparison, the checks, the scan shift and four-state simulations,
and then ran the whole sign-off with ``--record``.

It ended in SIGNOFF PASS after 167 min, about 45 of them building and 122 in the sign-off, beside a CI run:

.. code-block:: text

   SIGNOFF PASS pucch_rx-recovered: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures equal those of signoff-5 as far as both runs print them, and ``runs/signoff.csv`` holds them under
``pucch_rx-recovered``. The built layouts equal those of the working build, and the views those of run views-3 but for the
dates in the GDS headers (the run record Hand-off views and mutant exclusions).

.. list-table:: Timing of the recovered layout by mode and corner, against the closed layout (ps)
   :header-rows: 1

   * - mode, corner
     - setup, closed (signoff-3)
     - setup, recovered
     - hold, closed (signoff-3)
     - hold, recovered
   * - func, SS
     - +9.2
     - +8.6
     - +17.5
     - +18.5
   * - func, TT
     - +123.3
     - +119.5
     - +15.2
     - +17.2
   * - func, FF
     - +182.6
     - +181.4
     - +2.2
     - +7.4
   * - shift, SS
     - +2044.0
     - +2030.7
     - +17.5
     - +18.5
   * - shift, TT
     - +2334.5
     - +2334.5
     - +15.2
     - +17.2
   * - shift, FF
     - +2365.7
     - +2365.7
     - +2.2
     - +7.4

The worst setup path at SS runs from the input ``s_re_tdata[46]`` to its pin register in ingest (+8.6 ps against
its 300 ps budget); inside the block the worst is +9.3 ps. The worst hold path at FF ends at ``wd_in[38]`` of an
RE ring SRAM (+7.4 ps). ``scripts/port_margins.py`` splits the margins by class:

.. code-block:: text

   mode   corner  setup: inside  from inputs  to outputs   hold: inside  from inputs  to outputs (ps)
   func   SS              +9.3         +8.6       +78.4           +18.5        +47.2      +107.4
   func   TT            +141.0       +119.5      +169.1           +17.2        +22.2       +75.7
   func   FF            +198.6       +181.4      +215.3            +7.4        +10.2       +52.7
   shift  SS           +2278.3      +2030.7     +3670.3           +18.5        +47.2      +107.4
   shift  TT           +2334.5      +2639.3     +3760.9           +17.2        +22.2       +75.7
   shift  FF           +2365.7      +2988.3     +3807.2            +7.4        +10.2       +52.7

The goals check passed all four goals: hold at FF at least 6 ps (+7.4 ps) and leakage at TT at most 3.1 mW (3.014 mW)
of the recovered configuration, and the locked goals on the die area (126,780 um2, at most 126,781) and on throughput
(4 cycles per vector, at most 4). The ``[frozen]`` comparison with the closed layout passed with no change to ports,
pins, pin order, outline, placement, clock tree or logic, beyond the 96 changes of logic that its listed exception
allows (the solver's ``init_re`` and ``init_im``); it counted 164 cells added (107 for the fix and 57 delay cells),
38,843 resized and 355 nets routed anew. The mutant check kept 85% of the control mutants caught (17 of 20; survivors
97, 99 and 104, as listed), and the rtl check notes that 2,095 of 107,175 compare points rest on 20,000 random cycles
rather than a proof, as on the closed layout.

Other figures of the run: total power 199.3 mW on the workload at TT (closed 200.3 mW), of which 127.8 mW are in the
20 SRAMs as the power check counts them (the same on the closed layout); leakage 3.014 mW; IR drop 1.03% on VDD (7.2
mV) and 0.66% on VSS; clock skew 52.5 ps and port skew 35.6 ps as the sign-off reads them, equal to the closed
layout's; 164,248 synthesized cells of the patched RTL (164,735 for the closed RTL); DRC clean on the 267 of the
die's 1,334 windows that the sign-off draws (192,909 markers in 13 rules that stock blocks break too, which the
sign-off does not judge).
