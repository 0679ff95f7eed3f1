Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the
plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan
against the requirements added cases S1 to S4. The table keeps each finding, the fix and the test or run that covers
it. The test names are the testbench runs and the project's own checks given in the specification, section
Verification.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A 4-symbol resource without hopping has its only DMRS on symbol 1, so hop 1 has no estimate and no covariance and would leave with zero weights or wait forever.
     - high
     - A hop without a DMRS symbol uses the estimate and weights of the other hop, which lies on the same PRBs.
     - bench run ``test=short``: 4-symbol resources without hopping, formats 3 and 4 with both cover lengths
   * - R2
     - ``rst_core_n`` alone in mid-traffic leaves the switch's RE channel at an older job than its descriptor channel, so pairing by order mismatches every later resource.
     - high
     - Resources are paired with descriptors by the job tag in TUSER. Unmatched beats are dropped up to TLAST and counted, and a passed-over descriptor is reported with ``missing_data``.
     - bench run ``test=resets``: core reset alone mid-resource with both sources running on
   * - R3
     - Channels of a fixed width leave rows under 14 um beside macros without taps, and do not fit the 63% outline.
     - high
     - The seven channels share the width left by the ring macros. The project's tap script places a tap in every channel row.
     - ``signoff run --early`` tap rule and the floorplan check in CI
   * - R4
     - Choosing the lane count by cell count alone can pick 4 or 5 lanes, which need 348 or 336 cycles per 1-PRB hop serially. Additional DMRS needs 384 cycles serially.
     - medium
     - Two covariance banks, so the next hop accumulates while the current one is factored. The lane count is the one nearest 85,000 cells among those that hold 4 cycles per vector.
     - workload run, runs ``test=prb4`` and ``test=prb16``, additional DMRS in ``test=random``, cell counts per lane count in the run records
   * - R5
     - A throughput figure from accepted RE beats reads 4.00 on any short run, because the ring buffers about 20 hops.
     - medium
     - ``cycles_per_vector`` is measured at the report stream in steady state over at least 32 resources.
     - workload run, and a planted fault of one added Cholesky stage that must push the figure past 4.0
   * - R6
     - Stepping the Gold sequence one bit a cycle takes up to 3,840 cycles per descriptor against 672 for a whole 1-PRB resource.
     - medium
     - GF(2) jump-ahead matrices; each descriptor's sequences are ready within 192 cycles.
     - workload run with a new hopping identity and slot on every descriptor, back-to-back 4-symbol resources in ``test=short``
   * - R7
     - A table write while jobs are queued changes jobs already accepted.
     - medium
     - A table write is answered with SLVERR and changes nothing while any job is accepted and not yet reported. STATUS shows idle.
     - bench run ``test=axil``: table write during traffic, and when idle
   * - R8
     - Four IDFT SRAMs at one ring junction leave gaps of at most 2.6 um for 150 pins.
     - low
     - The IDFT store is two back-to-back pairs at two junctions.
     - placement and global route without overflow at the SRAM pins
   * - R9
     - The size limit allowed up to 255,000 cells, and the periods were a few femtoseconds long.
     - low
     - The periods are exact. ``cells`` stays a ceiling at twice the estimate; counts are recorded at every synthesis.
     - cell counts in the run records
   * - S1
     - REs offered while their descriptor is held off at the port are dropped, and that job is never reported.
     - high
     - Interface rule: a resource's first beat is offered only after its descriptor's handshake. An accepted descriptor is matchable before the lookup of that beat completes.
     - bench run ``test=malformed`` (job table full, descriptor then REs)
   * - S2
     - ``aresetn`` alone could clear the sequence tables that a running job still reads.
     - medium
     - The tables are not reset by either reset. The busy check on table writes is valid in the first access after ``aresetn``.
     - bench run ``test=resets``
   * - S3
     - A core reset in the middle of a report makes the receiver join two reports, since ``m_rpt_`` had no start marker.
     - medium
     - ``m_rpt_tuser`` marks the first beat of every report. A receiver discards an unfinished report when it sees that bit.
     - bench run ``test=resets``
   * - S4
     - A synchronous reset does not reach registers behind a closed clock gate, so a stale valid bit survives reset.
     - medium
     - Every clock gate's enable is forced on while its domain's reset is active. The minimum reset length counts the cycles this needs.
     - bench run ``test=resets``; ``make reset_random`` (the reset test from four random start states, in CI);
       ``make four_state`` (no control output unknown after reset, passed in run signoff-3 and in CI); the
       sign-off's netlist runs of the reset test from three random starts and from all ones, passed on the
       synthesized and the routed netlist in run signoff-3

The plan of the leakage recovery and the hand-off was reviewed in the same way. Its findings are V1 to V5.

.. list-table:: Findings on the recovery and hand-off plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - A swap lengthens a transition by 13 to 22% at SS, and the ``scan_en`` tree has no setup path in ``func`` or in
       the flow's constraints, so a rule on slack alone would swap all of it and break the 320 ps slew limit in
       ``shift``.
     - high
     - The recovery takes back every swap that raises a pin over the repair's slew target (256 ps) or a capacitance
       limit, timed in both modes at SS and FF on the layout's parasitics.
     - the recovery's own check after every pass (``make eco``); the recovered sign-off's electrical check in both
       modes (run signoff-6, 13 of 13 items passed)
   * - V2
     - The closed block keeps 2.2 ps of hold at FF, less than the 4 to 6 ps that flat timing at the top takes from
       hold inside a block, and nothing held a margin.
     - high
     - A goal of 6 ps on the sign-off's hold figure in the recovered configuration. The recovery aims at 12 ps at
       registers and 14.5 ps at SRAM pins as it reads them, from its difference to the sign-off (``make eco_band``),
       with delay cells where swaps of the launching register do not give it.
     - the recovered sign-off's goals and timing (run signoff-6: hold +7.4 ps at FF in both modes, goal passed)
   * - V3
     - The views, view constraints, clock reports, Vt count and the configuration's files all named the closed
       database, so after the ECO ``make views`` would rebuild nothing and ship the closed block's views.
     - high
     - One make variable (``HANDOFF_VARIANT``, the recovered layout by default) names the hand-off layout, and the
       views, clock reports, Vt count and ``make check`` read it. The closed layout appears only as the start of the
       recovery and of the ``[frozen]`` comparison.
     - ``make check`` and ``make views`` on the recovered layout of run eco-2 (route, clock and Vt checks passed, views
       rebuilt with the recovered clock-to-output; run record Leakage recovery and the solver's fix), run views-3 with
       its manifest, and ``make signoff`` from a clean clone (run signoff-6), which built the views of the recovered
       layout before its sign-off
   * - V4
     - The integration notes gave ``clk_core`` insertion with the driving cell of ``func.sdc`` and the views were
       written without it, so a top balanced to the notes would lose 8 to 15 ps of hold.
     - medium
     - One insertion table per corner, measured in the views' session with their constraints and parasitics.
     - the insertion table of the integration notes, written by the views' own sessions on the recovered layout (runs
       views-2 and views-3); the port-arc comparison in ``make views`` (run port-arcs-1): every arc of the five views
       within 1 ps of the block's own timing, and the comparison fails on the closed layout's view
   * - V5
     - The ``func`` views carry no arc on ``scan_en`` (case analysis), so the top cannot time the scan enable of its
       four instances in shift.
     - medium
     - ``shift`` views at SS and FF from ``shift.sdc``.
     - ``make views`` writes ``pucch_rx_shift_ss.lib`` and ``pucch_rx_shift_ff.lib``; on the recovered layout of run
       eco-2 their ``scan_en`` has setup and hold arcs, which the ``func`` views lack, and the port-arc comparison
       finds those arcs within 0.01 ps of the block's shift timing (run port-arcs-1)

Release 1.0 was reviewed after its release run. Its findings are H1 to H5.

.. list-table:: Findings on release 1.0
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The hand-off has no RTL view of the block as laid out. ``rtl/`` is the frozen RTL, and the solver's fix
       exists only in the ECO's patched copy, so a top that simulates ``rtl/`` meets the closed RTL's error on the
       weakest estimates.
     - high
     - An RTL view with the fix in the hand-off of release 1.1.
     - the hand-off RTL view of release 1.1 and the integration notes' section on it
   * - H2
     - The integration notes gave 127.8 mW for the 20 SRAMs, which is the specification's 45 mW plus the fakeram
       Liberty's own power, so a top that budgets from the notes counts every SRAM twice.
     - medium
     - The notes split the figure per macro kind and instance and name the specification's figure as the one to
       budget, 117.1 mW for the block on the workload at TT.
     - the table SRAM power in the integration notes, from the per-instance power of run release-1
   * - H3
     - The open list's reason for the surviving control mutants said that they have no effect at the ports, while
       the proofs found 97 and 104 different at their modules' ports and left all three unproved.
     - low
     - The reason of row ``mutant_survivors`` restates the record of the proofs.
     - ``signoff/pending`` and the run record Proofs of the surviving control mutants
   * - H4
     - The probe's open timer read +5.68 ps of setup at SS where the sign-off reads +8.58 ps on the same layout, and
       the top had no word on which figure to take.
     - medium
     - Traced to the extraction, the board's driver missing from the views' constraints and the reference register of
       the port budgets. The notes give the top +4.9 ps.
     - run timer-gap-1 (``scripts/timer_gap.tcl``) and the integration notes' section Hand-off views
   * - H5
     - The worst setup path runs from ``s_re_tdata[46]`` through two inverters to a register placed 273 um from its
       pin. The descriptor input registers sit 138 to 230 um from their pins and the RE input registers up to
       286 um (median 212 um).
     - medium
     - None in release 1.0, because moving the port registers needs a new closed layout. The notes give every port
       register's distance, clock and slack and estimate about 200 ps back on the worst path.
     - ``scripts/port_registers.py``, run port-registers-1 with ``runs/port_registers.tsv``, and the integration
       notes' section Port registers

The plan of release 1.1, spare cells and the solver's fix in metal, was reviewed in the same way before its
layout work. Its findings are W1 to W5.

.. list-table:: Findings on the release 1.1 plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - The top bits of ``init_re`` and ``init_im`` had about 30 ps of setup at SS before the fix. Gates taken from
       generic clusters 10 to 30 um away add 12 ps or more, so bits 47 to 32 would miss by 5 to 20 ps, and a decode
       of two-input gates would load ``shift`` further.
     - high
     - The init registers form an ECO region with an SLVT group sized for the fix beside them (an ``OR4x2`` decode
       included), a trial mapping is timed at sign-off before the recovery, and the recovery keeps the fix's cone at
       its closed masters.
     - run trial-timing-2 (worst fix register +11.4 ps at SS in ``func`` at the sign-off's timing); the recovery's
       kept cone of 1,478 cells (run recovery-s1); the sign-off of release 1.1 (run signoff-7, setup at SS in both
       modes)
   * - W2
     - The recovery would pick every spare, whose open outputs read as unconstrained, and stop on the first master
       change of a ``dont_touch`` cell; the global connection skips ``dont_touch`` cells, so spares flagged before it
       would have no supply.
     - high
     - The recovery skips ``spare_*`` and every tie cell. Supplies are connected before ``dont_touch`` is set, and
       the metal stage lifts it only on the spares it uses.
     - the spare stage's check that every supply pin of a spare is on a net, made again after the splice (runs
       spares-1 and metal-1); the recovery's log (8,745 spare and tie cells kept, run recovery-s1); the spare maps
       before the recovery, after it and at the end, which give every one of the 8,400 cells the same master and
       place; the sign-off's grid check (run signoff-7)
   * - W3
     - A 30 um disc holds about 28 clusters at 4%, while a 110-gate AO and OA fix would need 55 to 110 there, so a
       blanket capacity claim does not follow from the density.
     - medium
     - No blanket capacity is claimed. The integration notes give the free spares per kind within 30 um of each
       unit's registers.
     - the capacity table of the integration notes, from the spare map by ``scripts/eco_capacity.py``
   * - W4
     - The recovery brings most endpoints close to its bands, so a later fix in the matrix engine has little slack
       left whatever spares lie near.
     - medium
     - The capacity is stated with the setup slack of each unit's registers by class, and the claim is limited to
       fixes within it.
     - the same table, with the slack of run signoff-7 at SS
   * - W5
     - A comparison that kept only placement, clock tree and logic would never compare ports, pins, pin order and
       outline with the closed layout; the router moves neighbours and clock trunks, the spare stage routes 700 tie
       nets, and with hold near its goal no delay cell can be placed after the metal stage.
     - medium
     - The second configuration keeps ports, pins, pin order and outline too. The spare and metal stages route their
       nets with every other net held as special wiring, and a hold miss after the metal stage is mended with spare
       buffers.
     - run spare-chain-2 (``[frozen]`` 8 of 8 items and equivalence passed against the closed layout); the release
       1.1 configuration's ``[frozen]`` check (run signoff-7); ``scripts/wire_changes.py``: no net outside the tie
       nets changed in spares-1 and none outside the fix's 215 in metal-1; hold at FF in run signoff-7
