Runs
====

One row per run that decided something. Synthesis runs give cells and the synthesis estimate of slack, layout runs
the slow-corner setup WNS and TNS, the fast-corner hold WNS, global-route overflow edges, router violations and
the utilization. Runs up to int-2 are at ``MATRIX_LANES`` = 6, later ones at 4, unless the row says otherwise.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area or utilization
   * - synth-1, 08:55
     - synthesis
     - 205,110
     - -556 (estimate)
     -
     -
     -
     -
     - 79,997 um2 with macros
   * - synth-lanes, 08:53 RTL
     - synthesis at 2, 4, 6, 8 lanes
     - 175,261 / 187,774 / 205,110 / 211,891
     -
     -
     -
     -
     -
     -
   * - synth-3, 09:35
     - synthesis
     - 193,794
     - -178 (estimate)
     -
     -
     -
     -
     - 78,349 um2 with macros
   * - place-base-1
     - detailed placement, clock tree, routing
     - 203,967
     - -252.9 placed, -129 after the tree
     - -706 placed
     -
     - 307 edges
     - 8
     - 62.8% at the floorplan, 64.5% placed
   * - route-flowa-1
     - GDS
     - 193,794 (529,975 instances)
     - -107.6
     - -274.9
     - -3.7
     -
     - 8
     -
   * - ci-1, CI on a clean checkout
     - GDS, early sign-off, checks, equivalence
     - 194,288
     - -134.1
     -
     - -1.4
     -
     - 8
     - 63.15% at the floorplan, 455.9 x 283.8 um
   * - route-gap-1
     - GDS
     - 194,288
     - -112.2
     - -284.4
     - 1.4
     -
     - 0
     - 63.15% at the floorplan

   * - flow-1
     - GDS
     - 194,288
     - -118.1
     - -425.4
     - -1.8
     - 1 edge (7 after repair)
     - 0
     - 63.15% at the floorplan
   * - flow-2, hold margin 20 ps
     - GDS
     - 194,288
     - -123.1
     - -385.3
     - -0.14
     - 2 edges
     - 0
     - 8,345 hold buffers at the tree
   * - flow-3
     - GDS, checks, clock report
     - 194,288
     - -119.1
     - -429.2
     - 3.3
     - 1 edge (4 after repair, 1 at the end)
     - 0
     - 63.15% at the floorplan

   * - flow-4
     - GDS, checks, clock report
     - 194,288
     - -104.3
     - -307.2
     - 4.3
     - 1 edge (3 after repair, 1 at the end)
     - 0
     - 63.15% at the floorplan
   * - signoff-1, whole sign-off on route-gap-1
     - every check, 150 minutes
     - 194,288
     - -107.5
     - -245.1
     - -24.8 (shift)
     -
     - 0
     - SIGNOFF FAIL, 18 checks passed
   * - int-2, 6 lanes, matrix engine and output units pipelined, clock gating
     - GDS
     - 178,769
     - -9.0
     - -15.7
     - 7.2
     -
     - 0
     - 226,247 standard cells placed
   * - lanes-4, bench at 4 lanes
     - bench, 13 runs
     -
     -
     -
     -
     -
     -
     - 4.00, 4.00 and 3.99 cycles per vector
   * - int-3, 4 lanes, every unit pipelined
     - GDS, checks, clock report, scan shift, equivalence
     - 164,905
     - +7.6
     - 0
     - 8.5
     - 1 edge before repair
     - 0
     - 62.92% at the floorplan, SLVT 25.4%
   * - signoff-int3, sign-off structure, crossings, rtl, electrical and slack on int-3
     - five checks, 3 jobs
     - 164,905
     - met in both modes
     - 0
     - met
     -
     - 0
     - electrical 8 of 13 items (scan_en tree slew 465.5 ps, two port buffers), rtl could not read the RTL
   * - v2, layout with scan_en timed at the functional period
     - GDS
     - 164,903
     - -241.4 (from scan_en)
     - -2,115.8
     -
     -
     - 0
     - abandoned
   * - v3, layout with scan_en free but for setup, scan port buffers
     - GDS, checks, clock report; sign-off rtl, structure, electrical and slack
     - 164,903
     - +4.9
     - 0
     - 2.3
     - 2 edges over the adjusted capacity, with free tracks
     - 0
     - electrical 13 of 13, slack 36 of 36, rtl 156 registers differ (tool row)
   * - signoff-2, whole sign-off on v3
     - every check, 187 minutes
     - 164,903
     - +10.4
     - 0
     - 0.9
     -
     - 0
     - SIGNOFF FAIL only on a stale open-list row, 27 checks passed, rtl open (tool row)
   * - v4, job control's DMRS flags packed (RTL after the freeze, with its reason)
     - GDS, checks, clock report, scan shift, four-state, equivalence
     - 164,755
     - +6.7
     - 0
     - 4.7
     - 1 edge over the adjusted capacity, with free tracks
     - 0
     - 62.91% at the floorplan, SLVT 26.4%
   * - signoff-3, whole sign-off on v4
     - every check, 192 minutes
     - 164,755
     - +9.2
     - 0
     - 2.2
     -
     - 0
     - SIGNOFF PASS, 29 checks passed, before leakage recovery
   * - views-1, hand-off views of v4
     - LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
     - 164,755
     -
     -
     -
     -
     -
     - three corner sessions, 111 s
   * - mutants-retry, mutant check without its two exclusions
     - mutants only, 6 jobs
     -
     -
     -
     -
     -
     -
     - stopped with no mutant on, exclusions stay
   * - papr-1, known-answer test of the low-PAPR tables
     - design and bench checks, 2 jobs
     -
     -
     -
     -
     -
     -
     - design 14 of 14 and bench 15 of 15 items, known-answer DMRS within 1 LSB
   * - planted-1, faults planted in the solver and ingest
     - bench runs on 16 patched copies of the RTL
     -
     -
     -
     -
     -
     -
     - 16 of 16 caught in 22 s; the run ``test=weak`` found the solver's wrap at shift 14 (``planted_faults.rst``)
   * - proofs-1, equivalence of control mutants 97, 99 and 104 at their module's ports
     - proofs of the mutated module against the original
     -
     -
     -
     -
     -
     -
     - 97 and 104 differ on inputs that the chip is read not to give, 99 undecided in 30 minutes
       (``mutant_proofs.rst``)
   * - eco-band, the recovery's timer against signoff-3 on the closed layout
     - timing of both layouts' endpoints
     -
     - +4.38 (here), +9.16 (sign-off)
     -
     - +4.68 (here), +2.18 (sign-off)
     -
     -
     - setup read up to 8 ps better at internal endpoints, 25 ps behind input ports; hold up to 8.2 ps better
   * - eco-0, first recovery, bands 10 and 27 ps
     - recovered layout, setup at SS
     - 46,033 swaps
     - -122.5 (ECO)
     -
     -
     -
     -
     - no swap in a generate block taken back (escaped names); layout discarded
   * - eco-1, recovery with the names mended
     - recovered layout, partial sign-off (frozen, slack)
     - 46,033 swaps, 50 delay cells, 107 fix cells
     - -4.23 (sign-off, clock gate enables in the ingest)
     -
     - +7.41 (sign-off)
     -
     - 0
     - SLVT 14.7%, LVT 14.7%, RVT 70.6%; the gap to the sign-off grew to 17 ps at clock gate enables
   * - equiv-fix, the fix against the patched RTL
     - equivalence of the routed netlist of the fix stage
     -
     -
     -
     -
     -
     -
     - EQUIVALENT in about 2 minutes, after the first decode (shift 14 alone) ran 24 minutes without a verdict
   * - eco-2, recovery with bands of 24 and 34 ps, the hand-off layout
     - GDS of the recovered layout
     - 38,914 swaps, 57 delay cells, 107 fix cells (192,617 standard cells)
     - +3.05 (ECO)
     -
     - +12.01 (ECO)
     -
     - 0
     - SLVT 16.8%, LVT 15.6%, RVT 67.7%; outline and pins unchanged
   * - views-2, hand-off views of eco-2
     - LEF, Liberty (func at SS, TT, FF, shift at SS, FF), netlist, SPEF, constraints
     -
     -
     -
     -
     -
     -
     - clock insertion per corner from the views' sessions; ``scan_en`` arcs in the shift views
   * - signoff-4, whole sign-off of eco-2 (``pucch_rx-recovered``)
     - ended by the stop after 26 checks had passed, no verdict
     -
     - +8.6 ps (sign-off)
     -
     - +7.4 ps (sign-off)
     -
     - not finished
     - leakage 3.014 mW at TT, IR drop 1.03% VDD, 0.66% VSS
   * - mutants-retry-2, the two mutant exclusions taken out (sign-off 1.6d)
     - mutant check alone
     -
     -
     -
     -
     -
     -
     - stops with no mutant on, as before; both exclusions stay
   * - signoff-5, whole sign-off of eco-2 at 01487b7
     - SIGNOFF FAIL: 29 checks passed, faults failed
     - 164,248 synthesized
     - +8.6 ps (sign-off)
     -
     - +7.4 ps (sign-off)
     -
     - 0
     - the planted fault patched ``rtl/`` while the configuration reads the patched copy; leakage 3.014 mW
   * - faults-probe, the fault with ``make eco_rtl`` as its build
     - fault check alone
     -
     -
     -
     -
     -
     -
     - caught, 306 s
   * - views-3, views of eco-2 at 894b3fc
     - GDS, LEF, both netlists, SPEF, Liberty (func SS, TT, FF, shift SS, FF), constraints
     -
     -
     -
     -
     -
     -
     - manifest with size, SHA-256 and commit of each view
   * - port-arcs-1, the views' port arcs against the block's timing
     - five views
     -
     -
     -
     -
     -
     -
     - 1,440 or 1,448 arcs a view, largest difference 0.75 ps; the closed layout's view fails (914 arcs off)
   * - signoff-6, ``make signoff`` in a clean clone of 2b8d40b, empty build folder
     - SIGNOFF PASS, recorded
     - 164,248 synthesized, 192,617 placed
     - +8.6 ps (sign-off)
     -
     - +7.4 ps (sign-off)
     -
     - 0
     - SLVT 16.8%, RVT 67.7%; leakage 3.014 mW at TT; the layouts equal those of the working build
   * - mutants-retry-3, the two mutant exclusions taken out again (sign-off 1.6d)
     - mutant check alone
     -
     -
     -
     -
     -
     -
     - stops with no mutant on, as before; both exclusions stay
   * - port-timers-1, one cell of the path from ``m_rpt_tready`` in both timers at SS
     - probe (``make port_timers``)
     -
     -
     -
     -
     -
     -
     - same table value, 66.84 ps; the layout tool's timer adds 5.85 ps for two inputs on one net, the open timer
       nothing
   * - port-timers-2, the probe with the open timer's 400 worst setup paths at SS
     - probe (``make port_timers``)
     -
     -
     -
     -
     -
     -
     - 20 of 400 paths enter a cell with two inputs on one net by a shared pin; worst of those +9.68 ps there
   * - release-1, ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean clone of 1d4fa02, empty build folder
     - SIGNOFF PASS with the release bars, 31 checks
     - 164,248 synthesized, 192,617 placed
     - +8.6 ps (sign-off)
     -
     - +7.4 ps (sign-off)
     -
     - 0
     - every figure equal to signoff-6's in the record check; release 1.0
   * - timer-gap-1, the open timer on the hand-off DEF at SS in six sessions that exchange constraints, parasitics
       and their order (``scripts/timer_gap.tcl``)
     - probe
     -
     - +4.86 to +9.31; +5.68 as the probe, +8.58 as the sign-off
     -
     -
     -
     -
     - the parasitics differ by 9.4 ps inside and 24.5 ps on the RE port path, the Liberty views' constraints lack
       the board's driver, the port budgets' reference register moves 3.7 ps with the order of reading
   * - port-registers-1, ``scripts/port_registers.py`` on the hand-off DEF and the timing of release-1 at SS
     - 233 ports of the four streams
     -
     - +8.58 (sign-off)
     -
     -
     -
     -
     - RE input registers 14.5 to 286.4 um from their pins, descriptor inputs 138.2 to 229.7 um; table in
       ``port_registers.tsv``
   * - release-1b, the release command of release-1 on a second machine of the same kind, clean clone of 1d4fa02
     - SIGNOFF FAIL: the timing audit at SS in ``func`` past its 60-minute time-out
     - 164,248 synthesized
     - +8.6 ps (sign-off)
     -
     - +7.4 ps (sign-off)
     -
     -
     - 26 checks passed, every measured figure equal to release-1's; a listed miss of release 1.0
   * - audit-alone-1, ``--only sdc -j 2`` on the recovered layout beside this session's layout stages
     - the two timing audits
     -
     -
     -
     -
     -
     -
     - audit at SS in ``func`` 52.5 min; stopped before the audit in ``shift`` (run record Sign-off session times)
   * - spares-1, ``make spares``: spare cells and their tie nets on the closed layout
     - spare layout
     - 8,400 spare and tie cells added
     - +2.75 (layout tool's timer)
     -
     - +4.91 (layout tool's timer)
     -
     - 0
     - no net but the 700 tie nets rewired (``scripts/wire_changes.py``)
   * - trial-1, ``make spare_trial``: the solver's fix in the region's spares on the spare layout
     - trial layout
     - 107 spares used
     - -1.96 (layout tool's timer)
     -
     - +4.91 (layout tool's timer)
     -
     - 0
     - 206 nets routed with every other net held
   * - trial-timing-2, ``signoff run signoff/pucch_rx-trial.toml --only slack -j 6`` on the trial layout
     - slack check alone
     -
     - +9.1; +11.4 at the fix's registers (sign-off, SS, ``func``)
     -
     - +2.2 (sign-off, before the recovery's hold repair)
     -
     -
     - ``shift``: +4,333 ps at the fix's registers
   * - recovery-s1, the recovery of release 1.0 on the spare layout (``make metal``, first stage)
     - recovered spare layout
     - 37,233 changed flavour, 95 delay cells
     - +1.31 (layout tool's timer)
     -
     - +4.91 (layout tool's timer, before the delay cells)
     -
     - 0
     - spares, tie cells and the fix's cone of 1,478 cells kept at their masters
   * - metal-1, the solver's fix in the region's spares (``make metal``, last stage)
     - hand-off layout of release 1.1
     - 107 spares connected, 200,948 standard cells
     - -0.85 (layout tool's timer)
     -
     - +12.0 (layout tool's timer)
     -
     - 0
     - 206 nets routed with every other net held, none outside the fix's 215 changed; SLVT 18.7%, RVT 64.2%
   * - spare-chain-2, ``make spare_chain`` (``--only frozen,equiv -j 2``) on the final chain (spare-chain-1, on
       the first chain before the grid fix, gave the same)
     - recovered spare layout against the closed layout
     - 8,495 added, 37,237 resized, 0 moved
     -
     -
     -
     -
     -
     - ``[frozen]`` 8 of 8 items and equivalence 6 of 6 passed; 886 nets rerouted
   * - signoff-7, ``make signoff SIGNOFF_ARGS="--record -j 6"`` on the first spare chain (commit 1622922)
     - stopped after 10 min of the sign-off
     - 200,948 standard cells
     -
     -
     -
     -
     -
     - grid failed: 21,184 supply pins of the recovery's fill and delay cells on no net, since the spare layout read
       from DEF had lost the global connection rules; lock, size, structure, placement, design, bench and frozen
       passed
   * - ci-bench-1, ``make ci_bench`` in a clean clone of fc38f04 with an empty build folder and HOME
     - bench side of CI with ``patience = 4``
     -
     -
     -
     -
     -
     -
     - passed in 570 s; the mutant check 556 s
   * - eco-capacity-1, ``scripts/eco_capacity.py`` on the final DEF of metal-1, its spare map and the timing of
       signoff-8 at SS
     - capacity per unit
     - 7,593 free spares
     -
     -
     -
     -
     -
     - table in ``eco_capacity.tsv``; 236 of the matrix engine's 16,224 registers under 25 ps of setup
   * - port-registers-2, ``make port_registers`` on the final DEF of metal-1 and the timing of signoff-8 at SS
     - 233 ports of the four streams
     -
     - +15.8 from RE inputs (sign-off)
     -
     -
     -
     -
     - distances within 0.2 um and clock arrivals within 0.1 ps of port-registers-1; table in
       ``port_registers_spare.tsv``
   * - signoff-8, ``make signoff SIGNOFF_ARGS="--record -j 6"`` at fc38f04 in the working build (release 1.1's layout)
     - SIGNOFF PASS, 30 checks, 102 min of sign-off
     - 164,248 synthesized, 200,948 placed
     - +9.4 ps (sign-off); +12.5 at the fix's registers
     -
     - +7.4 ps (sign-off)
     -
     - 0
     - leakage 3.091 mW at TT (goal at most 3.1), power 199.38 mW; figures recorded as ``pucch_rx-spare``
   * - release-2, release-3, release-4, ``make signoff SIGNOFF_ARGS="--release -j 6"`` in clean clones of e3752a3,
       2ec20c4 and ebc1422
     - stopped: the spare stage (release-2), the sign-off's size and equiv checks (release-3 and release-4)
     -
     -
     -
     -
     -
     -
     - no results folder for the spare stage; no synthesized netlist of the patched RTL (run record Release 1.1
       release runs)
   * - trial-handoff-1, ``make handoff`` on the RTL with the solver's fix folded in
     - hand-off layout
     - 164,268 synthesized, 8,376 spares
     - +2.7 (flow), -8.7 (recovery's timer), +8.4 (trial-slack, sign-off)
     -
     - +8.4 ps (trial-slack)
     -
     - 0
     - recovery swapped 37,338 cells, 156 delay cells
   * - trial-handoff-2 and -2b, ``make handoff`` with the mends of the factor and the 2-lane throughput
     - hand-off layout
     - 165,227 synthesized
     - -9.4 (flow), -13.7 (recovery's timer)
     -
     -
     -
     - 2 tie-net violations
     - the spare stage stopped on two tie nets; -2b left their clusters out and ran again
   * - final-1, ``make handoff`` at 573875a with ``SETUP_SLACK_MARGIN`` 10
     - hand-off layout
     - 163,703 synthesized, 201,494 placed, 8,412 spares
     - +4.56 closed, +4.95 hand-off (the flow's final reports), +3.0 (recovery's timer)
     -
     - +5.50 closed, +4.80 hand-off (final reports)
     -
     - 0
     - recovery swapped 45,707 cells, 101 delay cells; SLVT 17.6%, RVT 65.6%
   * - ci-mended-1 and ci-mended-1b, ``.ci/run`` in a clean clone of 573875a with an empty HOME, then ``make
       ci_layout`` at 3303edc
     - CI
     -
     -
     -
     -
     -
     -
     - ci-mended-1 failed in 1,867 s on the closed layout's SLVT share of 28.2%; ci-mended-1b passed in 664 s
   * - views-9, ``make -k views`` on the layout of final-1
     - views
     -
     -
     -
     -
     -
     -
     - port arcs: one arc over 1 ps in the SS, TT and shift SS views (hold of ``s_axil_bready``, +1.80 ps at SS)
   * - signoff-9, ``signoff run signoff/pucch_rx-spare.toml --record -j 6`` by hand on final-1's layout
     - stopped: the machine was shut down
     -
     -
     -
     -
     -
     -
     - every check that had reported passed; no verdict, no record, and the build was lost
   * - final-2, ``make handoff`` in a clean build at a4cd4ef, 8 threads
     - hand-off layout, 22 min
     - 163,703 synthesized, 201,494 placed, 8,412 spares
     - +4.56 closed, +4.95 hand-off (the flow's final reports), +3.0 (recovery's timer)
     -
     - +5.50 closed, +4.80 hand-off (final reports)
     -
     - 0
     - every figure of final-1 again; SLVT 17.6%, RVT 65.6%
   * - views-10, ``make check views scan_shift four_state`` on final-2
     - views
     -
     -
     -
     -
     -
     -
     - port arcs as in views-9; scan shift 16 of 16 chains, four-state 16 of 16
   * - port-arc-probe-1, the path of ``s_axil_bready`` in the layout tool's timer on final-2
     - probe
     -
     -
     -
     -
     -
     -
     - hold 125.32 ps at 0 ps input transition, 123.64 at 5 ps; four state-dependent C-to-Y arcs of the
       ``OA211x2``, 50.89 to 52.69 ps at SS; cause not traced
   * - signoff-10, ``make signoff SIGNOFF_ARGS="--record -j 6"`` at 9f059ea on final-2
     - SIGNOFF FAIL, 29 passed, 110 min
     - 163,683 synthesized
     - +9.7 ps (sign-off)
     -
     - +3.3 ps at FF (sign-off)
     -
     - 0
     - goal of 6 ps of hold missed at two RE ring SRAM data pins; IR drop 0.97% VDD, 0.68% VSS; leakage 3.057 mW at TT
   * - eco-band-3, ``make eco_band BAND_VARIANT=spare`` against signoff-10
     - recovery's timer against the sign-off
     -
     - +4.95 (recovery's timer)
     -
     - +4.80 (recovery's timer)
     -
     -
     - hold at FF read up to 6.08 ps better at SRAM pins and 6.40 ps at registers than the sign-off
   * - port-registers-3, eco-capacity-2, clock-pins-1, timer-gap-2, eco-report-1 on final-2 with signoff-10's timing
     - tables of the integration notes
     -
     -
     -
     -
     -
     -
     - the same rows as the runs on final-3 below; ``eco_report_final2_closed.txt`` keeps the closed layout's
       figures
   * - lanes2-2, ``make lanes2`` at 9f059ea
     - bench at 2 lanes
     -
     -
     -
     -
     -
     -
     - 7 of 7 runs pass; 4.00 cycles per vector at 4, 15 and 16 PRBs
   * - ci-mended-2, ``.ci/run`` in a clean clone of a9d0322 with an empty HOME
     - CI
     -
     -
     -
     -
     -
     -
     - passed in 25 min 24 s; mutants: 18 of 20 control, 29 of 30 all-module
   * - ci-mended-3, ``.ci/run`` in a clean clone of 53be032 with an empty HOME
     - CI
     -
     - +4.56 (route check of the closed layout)
     -
     - +5.50 (route check)
     -
     - 0
     - passed in 24 min 17 s; the closed layout's synthesized netlist, floorplan, placement and tree equal the working
       build's
   * - final-3, ``make handoff`` at 02fb06a, the hold stage on final-2's recovered layout
     - hand-off layout
     - 201,497 placed
     - +9.7 (sign-off)
     -
     - +8.7 (sign-off)
     -
     - 0
     - round 1 put a delay cell at three RE ring SRAM data pins, round 2 found none
   * - signoff-11, ``make signoff SIGNOFF_ARGS="--record -j 6"`` at 02fb06a on final-3
     - SIGNOFF PASS, 30 passed, 104 min
     -
     - +9.7 ps (sign-off)
     -
     - +8.7 ps at FF (sign-off)
     -
     - 0
     - views of views-11 rebuilt first; leakage 3.057 mW at TT, power 198.8 mW, IR drop 0.97% VDD, 0.68% VSS;
       figures recorded as ``pucch_rx-spare``
   * - port-registers-4, eco-capacity-3, clock-pins-2, timer-gap-3, eco-report-2 on final-3 with signoff-11's timing
     - tables of the integration notes
     -
     -
     -
     - +11.27 at FF (eco-report-2, recovery's timer)
     -
     -
     - ``port_registers_handoff.tsv``, ``eco_capacity_handoff.tsv``, ``clock_pins_handoff.tsv``,
       ``timer_gap_handoff.tsv``, ``eco_report_final3_handoff.txt``; clock pins: ``clk_core`` may reach its pin
       25.3 ps after ``aclk`` or 28.8 ps before it
   * - cibench-1 at 49f4d8c (fifteen bench runs) and cibench-2 at 34c6c0d, the sign-off's lock, design, bench,
       mutants and coverage checks as CI runs them
     - design failed (15 runs, at most 12) in cibench-1; all five passed in cibench-2
     -
     -
     -
     -
     -
     -
     - mutants: 18 of 20 control caught (97, 104 survive), all-module 29 caught, 21 survives; coverage passed
   * - final-4, ``make handoff`` at 4c8ecbc (stopped in the recovery)
     - closed layout
     - 211,722 synthesized
     - -34.07 (flow's report)
     - -15.24
     -
     -
     -
     - 68% at the floorplan, 72% routed; misses across the matrix engine, IDFT, estimator and combiner
   * - try3 and try4, ``make final`` with the repair at 10% of area per 1% of period and ends within reach closed,
       try4 at high effort, 7 threads each side by side
     - closed layout (try3 stopped in routing)
     - 211,722 synthesized
     - try3 -1.96 after the tree; try4 +11.94
     - try4 0
     -
     -
     -
     - try4 75% routed
   * - final-5, ``make handoff`` at 49f4d8c, 8 threads, 42 min
     - hand-off layout
     - 290,792 closed, 303,560 hand-off
     - +11.94 closed (flow's report), +15.3 hand-off (sign-off)
     - 0
     - +9.5 at FF (sign-off)
     -
     - 0
     - 1,056 spare clusters (spare_c1052 left out), 73,062 swaps, 96 delay cells, hold stage none; SLVT 13.9%, RVT
       64.6%
   * - slack-5, ``signoff run ... --only slack`` on final-5, 32 min
     - slack check passed, 36 of 36
     -
     - +15.3 at SS
     -
     - +9.5 at FF
     -
     -
     -
   * - views-12, ``make views`` on final-5
     - hand-off views
     -
     -
     -
     -
     -
     -
     - every port arc of the five Liberty views within 1 ps
   * - equiv-5, early-5, scan-shift-5, lanes2-3, and four_state, reset_random and planted_faults, the CI's other
       checks run by hand on final-5 and on the present RTL
     - each passed
     -
     -
     -
     -
     -
     -
     - equivalence of the closed layout's routed netlist in 2 min 47 s; 16 chains of 2,462 to 2,463 flops shift;
       8 of 8 runs at 2 lanes
   * - slack-5 and power-6, the sign-off's slack check (``-j 4``) and its power and IR checks (``-j 2``) alone on
       final-5
     - both passed
     -
     - +15.3 at SS
     -
     - +9.5 at FF
     -
     -
     - 211.1 mW at TT, leakage 3.220 mW, drop 0.80% VDD, 0.75% VSS
   * - signoff-12, ``signoff run signoff/pucch_rx-spare.toml --record -j 6`` on final-5, twice
     - stopped by the kernel for want of memory, about 16 min in each time
     -
     -
     -
     -
     -
     -
     - lock, size, design, structure, grid, bench and coverage passed before the stop; 43 of 47 GB in use
   * - eco-report-3, eco-capacity-4, clock-pins-3, port-registers-5, timer-gap-4 on final-5 with slack-5's timing and
       parasitics
     - tables of the integration notes and the Vt report
     - 290,792 closed, 303,560 hand-off
     - +6.30 (eco-report-3, recovery's timer), +7.21 with the views' parasitics (timer-gap-4)
     -
     - +11.84 at FF (eco-report-3, recovery's timer)
     -
     -
     - ``eco_report_final5_closed.txt``, ``eco_report_final5_handoff.txt`` in place of
       ``eco_report_final3_handoff.txt``; ``port_registers_handoff.tsv``, ``eco_capacity_handoff.tsv``,
       ``clock_pins_handoff.tsv`` and ``timer_gap_handoff.tsv`` hold these runs now; leakage 3.164 mW at TT by the
       recovery's report; clock pins: ``clk_core`` may reach its pin 25.5 ps after ``aclk`` or 57.4 ps before it;
       ``make port_registers`` found no timing table once signoff-12 had stopped, so port-registers-5 ran the script on
       slack-5's
   * - final-6, ``make final`` at 8 threads with the outline sized to 63% of the present RTL (468.720 x 292.410 um)
     - closed layout
     - 211,722 synthesized
     - -17.04 (flow's report)
     - -0.167
     -
     -
     - 0
     - 63.1% at the floorplan; 47 endpoints under 0 ps, in lanes 0 and 3's accumulate loop and the ring's parity
       counter; not taken further (run record The 63% outline, the ECO's routing layers and the fourth hand-off
       layout)
   * - final-7, ``make handoff`` within run signoff-13 at 3a8b868, on final-5's closed layout
     - hand-off layout
     - 303,560 hand-off
     - +15.4 (sign-off)
     - 0
     - +9.4 at FF (sign-off)
     -
     - 0
     - every ECO's wires on M2 to M7 (0 wires on M8 and M9, 54 in final-5); 73,050 swaps, 12 registers swapped
       and 96 delay cells for hold, spare_c1052 left out as before
   * - signoff-13, ``make signoff SIGNOFF_ARGS="--record -j 3"`` at 3a8b868 on final-7
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, record
     -
     - +15.4 at SS
     -
     - +9.4 at FF
     -
     - 0
     - peak memory 42 GB at three jobs; the timing audit at SS 66 min in ``func`` and 68 min in ``shift``
   * - eco-report-4, eco-capacity-5, clock-pins-4, port-registers-6, timer-gap-5 on final-7 with signoff-13's timing
       and parasitics
     - tables of the integration notes and the Vt report
     - 303,560 hand-off
     - +6.23 (eco-report-4, recovery's timer), +7.21 with the views' parasitics (timer-gap-5)
     -
     - +11.82 at FF (eco-report-4, recovery's timer)
     -
     -
     - ``eco_report_final7_handoff.txt`` in place of ``eco_report_final5_handoff.txt``; ``port_registers_handoff.tsv``,
       ``eco_capacity_handoff.tsv``, ``clock_pins_handoff.tsv`` and ``timer_gap_handoff.tsv`` hold these runs now;
       leakage 3.164 mW at TT by the recovery's report and the clock-pin window (``clk_core`` 25.5 ps after ``aclk``
       to 57.4 ps before it) as on final-5; session E of timer-gap-5 gives signoff-13's slack within 0.001 ps

The records in this folder, by title: First synthesis and layout; IDFT store gap; Own checks on bad inputs; SRAM clocks,
global-route overflow and scan hold; First whole sign-off; Pipelining and lane count; Scan enable, port buffers and the
RTL reading; Second whole sign-off; Register pairing in the RTL check; Third whole sign-off; Hand-off views and mutant
exclusions (with the views' manifest beside it); Known-answer test of the low-PAPR tables; Planted faults in the solver
and ingest; Proofs of the surviving control mutants; Leakage recovery and the solver's fix; Release 1.0 and release
1.1's release runs (with release 1.0's view manifest beside it); Sign-off session times; Spare cells and the solver's
fix in metal; Receiver defects and the new closed layout; Solver widths, additional DMRS and the third closed layout;
The 63% outline, the ECO's routing layers and the fourth hand-off layout.
