Spare cells and the solver's fix in metal
=========================================

Release 1.1 adds spare cells to the closed layout, runs the leakage recovery of release 1.0 on them, and then makes
the solver's fix in the spares of its ECO region and metal alone (the specification, section Spare cells and the fix
in metal). The closed layout is that of run v4 as make builds it; the stages below start from it at the commits of
this record and write the layout variant ``spare``.

.. image:: spares_metal_spares.png
   :width: 640

The picture is the placement of the release 1.1 layout (``make picture``, from the final DEF of run metal-1 and its
spare map): macros in blue, the other cells in grey, free spares in dark blue, the 107 spares of the fix in red.

Spare cells
-----------

Run spares-1 (``make spares``, 74 s at four threads) placed 8,400 cells: 690 generic clusters of eleven spares and
a tie cell, 377 of them in SLVT where the matrix engine has most of the bin's cells, and the ECO region's 110 spares
with 10 tie cells. Spares are 7,700 of the closed layout's 192,453 standard cells (4.0%). A generic cluster's cells
span 5.1 um in x plus y at the median, 8.5 um at the 90th percentile and 16.9 um at most. They took 4,934 runs of fill, whose 12,811 fill
cells were cleared, and 8,469 fill cells were laid again.

Three attempts came before it, each stopped by what it showed:

* The spares in the nearest free sites, with their tie nets routed by the router's incremental mode. It routed, but
  rewired 286 other nets (``scripts/wire_changes.py``), as the router moves neighbours.
* The tie nets routed in a session of their own with every other net held as special wiring. One pin of a NAND2
  spare had no access point at all (DRT-0073): M2 above it was full of held wires, which the router may not move.
* Spares placed only where every signal pin reaches a free M2 track across its M1 shape, with a cost of 4 um for
  each track that a cell's pins lack. 367 violations were left, 278 of them shorts on M2 between spare flops and held
  nets: ``DFFHQNx1`` has M2 shapes of its own. A last spot was a tie net against an existing flop's own M2 shapes.

The placement now also keeps a cell's own M2 shapes clear of every held wire and counts the M2 shapes inside the
existing cells as taken. The tie nets then routed with no violation, and no net outside them changed::

    wire_changes: 207351 nets before, 208051 after; 700 meant to change
    wire_changes: other nets rewired 0 (special 0), added 0, removed 0

Trial of the fix
----------------

The fix was mapped onto the region's spares on the spare layout, before the recovery, by the same stage as the
final one (run trial-1, ``make spare_trial``, 2 min): 107 spares used, 206 nets routed with every other net held,
no violation. Run trial-timing-2 timed it with the sign-off's timing alone (``signoff run
signoff/pucch_rx-trial.toml --only slack -j 6``, 1,217 s):

.. list-table:: Setup slack at SS of the fix's worst registers on the trial layout, in ps
   :header-rows: 1

   * - Register
     - Sign-off, ``func``
     - Sign-off, ``shift``
     - Layout tool's timer, ``func``
   * - ``init_im[32]``
     - +11.4
     - +4,333
     - -1.9
   * - ``init_re[46]``
     - +15.4
     - +4,337
     - -2.0
   * - ``init_re[47]``
     - +17.4
     - +4,339
     - +3.4
   * - ``init_re[14]``
     - +19.4
     - +4,341
     - +1.4

The whole trial layout's worst setup at sign-off was +9.1 ps (``u_cmul.product_re[27]``, untouched by the fix), and
its hold +2.2 ps, before the recovery's hold repair. The layout tool's timer reads these paths 13 to 18 ps worse
than the sign-off, as it did the same paths of release 1.0 (+4.2 ps against +19.0 ps at ``init_re[46]``).

Two changes of the mapping came from its timing. The first trial put the late data on ``B2`` of the ``AO22x2`` and
read -7.3 ps at ``init_re[46]`` in the layout tool's timer. ``B1`` and ``A1`` are about 1.7 ps faster and carry
less load, so the late data of bit b and of bit b - 32 now take them (-2.0 ps). A trial that placed each gate
between its register and the drivers of its data read -8.3 ps: the gate then drove a longer wire to the register,
so the gates stay beside their registers. The rerouted data net of ``init_re[46]`` carries 4.9 fF against 3.7 fF in
release 1.0, where the router could move neighbours.

Recovery on the spare layout
----------------------------

Run recovery-s1 (``make metal`` up to ``6_1_recovered.odb``, 14 min at four threads) is release 1.0's recovery
with the spares, every tie cell and the fix's cone left at their masters:

.. code-block:: text

   [INFO ECO-0002] 4761 clock network cells and 1 latches and gates keep their masters
   [INFO ECO-0016] 8745 spare and tie cells keep their masters
   [INFO ECO-0017] 1478 cells of the fix's cone keep their masters
   [INFO ECO-0009] 37233 cells changed flavour
   [INFO ECO-0011] 4 launching registers swapped for hold, 95 endpoints still under their target
   [INFO ECO-0013] 95 delay cells added

Release 1.0's recovery changed 38,909 cells and added 57 delay cells. The 38 more here are in front of scan inputs
and SRAM data pins, none at the fix's registers. The recovery's own router rewired only the 91 nets of the delay
cells' pins and added their 95 nets.

The fix in metal
----------------

Run metal-1 (``make metal``, the rest) mapped the fix onto the recovered spare layout: 107 spares used (64
``AND2x2``, 32 ``AO22x2``, an ``OR4x2``, an ``INVx4`` and nine ``BUFx6f``), 206 nets routed with every other net
held, no violation, and 9 tie nets of fully used groups left with their tie cell alone. The layout tool's timer read
-0.85 ps at ``init_im[32]`` and +0.20 ps at ``init_re[46]`` at SS, and 12.0 ps of hold at FF in both modes. Between
the recovered spare layout and the final one no net outside the fix's 215 changed::

    wire_changes: 208146 nets before, 208253 after; 215 meant to change
    wire_changes: other nets rewired 0 (special 0), added 0, removed 0

.. list-table:: Cells and nets changed per stage
   :header-rows: 1

   * - Stage
     - Cells
     - Nets
   * - spares (spares-1)
     - 8,400 added; 12,811 fill cleared, 8,469 laid
     - 700 tie nets added, none other changed
   * - recovery (recovery-s1)
     - 37,233 changed flavour, 95 delay cells added
     - 95 added, 91 rewired
   * - fix (metal-1)
     - none added, moved or resized; 107 spares connected
     - 107 added, 108 rewired (9 of them tie nets), none other changed

Mix and leakage
---------------

``scripts/vt_mix.py`` on the final DEF: SLVT 37,560 (18.7%), LVT 34,440 (17.1%), RVT 128,948 (64.2%) of 200,948
standard cells. The layout tool's timer reads the leakage of one instance as 3.040 mW at TT and 5.698 mW at SS,
against 2.964 mW and 5.214 mW for release 1.0's recovered layout in the same report (``make eco_report``).

Chain from the closed layout
----------------------------

Run spare-chain-2 (``make spare_chain``: the configuration ``pucch_rx-spare_chain`` with ``--only frozen,equiv -j
2``) compared the recovered spare layout before the fix with the closed layout, and its netlist with the closed
RTL's synthesized netlist:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 289 s
           note: compared only with scan_en = 0
   PASS  frozen       8 of 8 items passed, 322 s
           note: clock_tree: frozen.except allows 690 changes
           note: logic: frozen.except allows 690 changes
   figures: cells_added=8495 cells_removed=0 cells_resized=37237 cells_moved=0 nets_rerouted=886

Ports, pins, pin order, outline, placement, clock tree and logic are unchanged but for the spares, which the
configuration lists; the 690 changes that the list allows are the spare flops, which add registers and clock pins.
Run spare-chain-1 gave the same on the first chain.

First sign-off
--------------

Run signoff-7 (``make signoff SIGNOFF_ARGS="--record -j 6"`` on the first chain) was stopped ten minutes into the
sign-off, when its grid check failed::

   FAIL  grid         6 of 7 items passed, 221 s
           fail pins: 21184 supply pins are on no net of their kind (global_connect ties cells that were added late):
           FILLER_ECO_0_6294/VDD, ...

The failing pins were those of the recovery's fill and delay cells. The spare stage ends with a session that reads
the spliced DEF, and a DEF carries no global connection rules, so the recovery's ``global_connect`` after its new
cells connected nothing. A stage that reads a DEF now sets the power grid's two rules again and connects, and the
splice stage checks every cell's supply pins, not only the spares'. The chain was built again (the figures above
are of that build, identical to the first but for the supply connections), and run signoff-8 followed.

Sign-off of release 1.1
-----------------------

Run signoff-8 is ``make signoff SIGNOFF_ARGS="--record -j 6"`` at commit fc38f04 in the working build: the chain
above, ``make check`` and ``make views`` on the new layout (every port arc of the five Liberty views within 1 ps of
the block's timing), the scan shift and four-state simulations, then ``signoff run signoff/pucch_rx-spare.toml
--record -j 6`` (102 min). It ended in SIGNOFF PASS:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 184 s
   PASS  frozen       6 of 6 items passed, 604 s
   PASS  equiv        6 of 6 items passed, 720 s
   PASS  lvs          7 of 7 items passed, 1584 s
   PASS  slack        36 of 36 items passed, 1792 s
   PASS  power        4 of 4 items passed, 2119 s
   PASS  drc          3 of 3 items passed, 4815 s
   PASS  routing      6 of 6 items passed
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=199.38 period_ns=0.67817 setup_slack_ns=0.009392 hold_slack_ns=0.007408 ...
   SIGNOFF PASS pucch_rx-spare: 30 passed; not applicable: antenna, rebuilt, levels, record

Its ``[frozen]`` check against the recovered spare layout kept base layers, ports, pins, pin order, outline and
clock tree with no change and no exception (cells added, removed, resized and moved: 0; nets rerouted: 215), and its
equivalence proved the final netlist equal to the synthesized netlist of the patched RTL. The goals held: hold
+7.408 ps at FF (at least 6), leakage 3.0905 mW at TT (at most 3.1), 4.00 cycles per vector and the die area.

.. list-table:: Release 1.0 (run release-1) and release 1.1 (run signoff-8) at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup at SS, ``func`` / ``shift``
     - +8.582 / +2030.7 ps
     - +9.392 / +2029.9 ps
   * - setup at TT, ``func`` / ``shift``
     - +119.5 / +2334.5 ps
     - +120.2 / +2334.4 ps
   * - setup at FF, ``func`` / ``shift``
     - +181.4 / +2365.7 ps
     - +181.6 / +2365.6 ps
   * - hold at SS, TT, FF (both modes alike)
     - +18.51, +17.24, +7.409 ps
     - +18.52, +17.24, +7.408 ps
   * - fix's registers, setup at SS in ``func``
     - +15.1 ps (``init_re[47]``)
     - +12.5 ps (``init_im[32]``)
   * - Vt mix, SLVT / LVT / RVT
     - 16.8 / 15.6 / 67.7% of 192,617
     - 18.7 / 17.1 / 64.2% of 200,948
   * - leakage at TT (sign-off)
     - 3.014 mW
     - 3.091 mW, 70 uW of it in spares
   * - leakage at TT and SS (layout tool's report)
     - 2.964 and 5.214 mW
     - 3.040 and 5.698 mW
   * - total power on the workload at TT
     - 199.27 mW
     - 199.38 mW
   * - static drop, VDD
     - 1.026%
     - 1.027%
   * - cell area, utilization
     - 29,912 um2, 64.9%
     - 30,820 um2, 65.6%
   * - spares, free / used
     - none
     - 7,593 / 107, with 700 tie cells
   * - clock skew, port skew at SS
     - 52.5, 35.6 ps
     - 52.5, 35.6 ps
   * - bench coverage, mutants caught
     - 99.7% lines, 99.0% branches; 30 of 30, 17 of 20
     - the same

Spares by kind and their use are in the integration notes, section Spare cells and ECO capacity, with the capacity
per unit from run eco-capacity-1 (``eco_capacity.tsv`` beside this record). The port registers of the streams sit
where they did in release 1.0 (run port-registers-2, ``port_registers_spare.tsv``: distances within 0.2 um and clock
arrivals within 0.1 ps of run port-registers-1), and their worst setup at SS is +15.8 ps for the RE inputs, +20.2 ps
for the descriptor inputs.

.. image:: spares_metal_route.png
   :width: 640

The layout of release 1.1 (``make picture``): macros, cells, pins and signal wires, without the supply grid.

What is not done
----------------

Release 1.1's release run, ``make signoff SIGNOFF_ARGS="--release -j 6"`` from a clean checkout with an empty build
folder, has not been made, so release 1.1 is not marked. The layout tool's timer and the sign-off differ by 13 to 18
ps on the fix's paths; the fix was judged by the sign-off's timing. The capacity table counts spares within 30 um of
any register of a unit, not along a particular fix's paths.
