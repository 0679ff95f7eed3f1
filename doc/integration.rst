Hubeite-PUCCH integration notes
===============================

``pucch_rx`` is hardened as one flat block in ASAP7 and placed four times in the SoC, once per eight-branch sector
group. These notes give what the top level must provide and what it can expect from the block. The functions of the
ports and registers are in the Hubeite-PUCCH interface document, and the design itself in the Hubeite-PUCCH
specification.

The block handed off is the layout of release 1.1 (run metal-1): the closed layout of run v4 with 7,700 spare
cells, the threshold voltage swaps and delay cells of the leakage recovery, and the solver's fix made in spares and
metal. Outline, pins, grid and clock tree are those of the closed layout, as the sign-off's ``[frozen]`` comparisons
show (runs spare-chain-2 and signoff-8). The sections Hand-off layout, Timing margins, Power and Spare cells and ECO
capacity give release 1.1's figures, from its sign-off, run signoff-8. The other sections still give release 1.0's
figures, from the recovered layout of run eco-2, its sign-off signoff-6 and its views (runs views-3 and
port-arcs-1), and were not measured again on release 1.1's layout, except where they name the closed layout (run v4
and its sign-off, run signoff-3). The release run of release 1.0 (run release-1, commit 1d4fa02) gave signoff-6's
figures.

Hand-off layout
---------------

Release 1.1's layout has SLVT on 18.7%, LVT on 17.1% and RVT on 64.2% of its 200,948 standard cells, the spares and
their tie cells counted, against 16.8%, 15.6% and 67.7% of 192,617 in release 1.0 and 26.4%, 21.0% and 52.6% closed.
The recovery never touches the clock networks, the clock gates, the lockup latch, the spares or the tie cells, so the
clock tree is that of the closed layout, as the ``[frozen]`` comparisons show. Leakage at TT is 3.091 mW for one
instance and 12.36 mW for the four instances of the SoC (run signoff-8), against 3.014 mW in release 1.0 and
3.196 mW closed. The spares leak 70 uW of it, the SRAMs' Liberty 2.578 mW, and the configuration's goal of at most
3.1 mW holds with 9 uW to spare. Where swapping the launching register did not give the hold margin below, delay cells
(``HB1xp67_ASAP7_75t_R``, 95 of them: 77 in front of scan inputs, 16 in front of SRAM pins of the RE ring and 2 in
front of register data pins) stand in front of the pin, placed in the rows by a scripted round that moved no other
cell.

Timing margins
--------------

The block keeps at least 6 ps of hold at FF in both modes at its own sign-off, because flat timing at the top reads
hold inside a block 4 to 6 ps worse than the block alone; the hand-off configuration holds this as a goal. The
worst margins of the sign-off of release 1.1 (run signoff-8), split by where the path starts and ends, with release
1.0's (run signoff-6) in brackets where they differ:

.. list-table:: Worst setup and hold slack in ps, ``func`` (``shift`` has the same hold and over 2 ns of setup)
   :header-rows: 1

   * - Corner
     - setup inside
     - setup from inputs
     - setup to outputs
     - hold inside
     - hold from inputs
     - hold to outputs
   * - SS
     - +9.4 (+9.3)
     - +15.8 (+8.6)
     - +78.8 (+78.4)
     - +18.5
     - +50.9 (+47.2)
     - +107.8 (+107.4)
   * - TT
     - +141.0
     - +120.2 (+119.5)
     - +168.5 (+169.1)
     - +17.2
     - +23.4 (+22.2)
     - +75.1 (+75.7)
   * - FF
     - +198.6
     - +181.6 (+181.4)
     - +215.2 (+215.3)
     - +7.4
     - +10.9 (+10.2)
     - +52.5 (+52.7)

Inputs and outputs are timed against the port budgets of the next section. The worst setup path of the block at SS
ends at ``u_mtx_engine.g_lane[2].u_lane.u_cmul.product_re[27]`` (+9.4 ps); the worst from an input starts at an RE
port (+15.8 ps), and the worst hold path at FF ends at a data pin of an RE ring SRAM (+7.4 ps). The registers of the
solver's fix have at least +12.5 ps (``init_im[32]``). ``scripts/port_margins.py`` reads these from a sign-off run's
timing tables.

Outline and abutment
--------------------

.. list-table:: Block outline (run v4)
   :header-rows: 1

   * - Item
     - Value
   * - die, width x height
     - 450.198 x 281.610 um, long side south
   * - placement grid
     - origin at the lower left corner, width a whole number of 0.054 um sites, height a whole number of 0.27 um rows
   * - routing layers used by the block
     - M1 to M7
   * - layers left to the top
     - M8 and M9, over the whole block
   * - signal pins
     - 382, on M5, south edge only
   * - supply pins
     - VDD and VSS, the M7 straps

The block is meant to abut SRAM-heavy neighbours on its north, east and west edges without channels. It depends on no
routing outside its outline, and its RE ring runs flush with the north edge. Every signal pin is on the south edge,
west to east in the order of the uplink switch: descriptors, REs, clocks and resets at mid-edge, symbols, reports,
configuration, and scan at the east end. The specification's section Floorplan, power grid and clocking gives the
pin groups and the layout of the macros.

The LEF of the block comes from the routed layout with its occupied layers blocked up to M7, so the top sees M8 and
M9 free over the whole block.

Power
-----

The block has one supply, VDD at 0.7 V nominal (0.63 V at the slow corner), with VSS. Its supply pins are the
vertical M7 straps, 0.544 um wide, a VDD and VSS pair every 10.8 um (VDD at x = 3.024 + 10.8 k um, VSS at
x = 2.000 + 10.8 k um, k = 0 to 41). The top's grid must land on every one of them.

The static drop budget is 3% per rail from the top's bumps to the cells. The block is held to 2% from its M7 straps,
so the top's grid down to the M7 straps may take 1%. The block's figure assumes that the top crosses it with M8
straps running east to west in VDD and VSS pairs every 21.6 um, VDD centred 5.4 um and VSS 16.2 um above the block's
south edge, with a V7 array wherever an M8 strap crosses an M7 strap of its own net. If the top's M8 pitch or
position differs, the block's drop must be measured again with the top's real landing points.

.. list-table:: Power and drop (run signoff-8, typical corner, workload activity; release 1.0's run signoff-6 in
   brackets where it differs)
   :header-rows: 1

   * - Item
     - Value
   * - total power on the workload
     - 199.4 mW as the power check counts it (199.3), 117.2 mW with each SRAM at its figure in the specification
       (117.1; below)
   * - leakage
     - 3.091 mW (3.014), of which 2.578 mW is the SRAMs' Liberty leakage and 0.513 mW (0.436) that of the standard
       cells, 0.070 mW of it in the spares
   * - static drop on VDD from the M7 straps
     - 1.03% (7.2 mV)
   * - static drop on VSS from the M7 straps
     - 0.66%

The SRAM figures rest on the fakeram views, which carry typical data only, so the power and drop are estimates.

SRAM power
~~~~~~~~~~

The power check adds two figures for every SRAM: the figure of its kind in the specification (section Power and IR
drop), which the sign-off's configuration gives it per macro, and the power that the fakeram Liberty gives at the
workload's activity. The three fakeram views differ only in widths and area. Each charges 1.345 pJ on every edge of
the clock pin, whether or not the macro is enabled, 0.013 pJ per edge of another input pin and 128.9 uW of leakage.
The clock of every SRAM toggles at 2.95 x 10^9 edges per second on the workload (``clk_core`` at 678 ps), which
gives 3.968 mW at the clock pin of each. The switching of the read data nets is counted against the macro that
drives them. Of the 127.8 mW that the check counts in the 20 SRAMs, 45.0 mW are the specification's figures and
82.8 mW come from the Liberty, 79.4 mW of those at the clock pins.

.. list-table:: SRAM power on the workload at TT in mW, as the power check of run release-1 counts it (each
   instance, then the group; signoff-6 gave the same total)
   :header-rows: 1

   * - Macro
     - Instances
     - Specification
     - Power check
     - Clock pin
     - Other pins
     - Read data nets
     - Leakage
   * - ``fakeram7_2048x39``
     - 14, ``u_re_ring.g_pair[0..6].g_bank[0..1].u_sram``
     - 2.5, 35.0
     - 6.613 to 6.698, 93.12
     - 3.968, 55.55
     - 0.013, 0.18
     - 0.004 to 0.089, 0.59
     - 0.129, 1.80
   * - ``fakeram7_64x256``
     - ``u_chan_est.u_estimates``
     - 3.0
     - 7.099
     - 3.968
     - 0.000
     - 0.002
     - 0.129
   * - ``fakeram7_64x256``
     - ``u_mtx_engine.u_weights``
     - 3.0
     - 7.105
     - 3.968
     - 0.001
     - 0.008
     - 0.129
   * - ``fakeram7_256x32``
     - 4, ``u_idft.g_bank[0..3].u_store``
     - 1.0, 4.0
     - 5.104 to 5.112, 20.43
     - 3.968, 15.87
     - 0.004, 0.02
     - 0.003 to 0.011, 0.03
     - 0.129, 0.52
   * - all
     - 20
     - 45.0
     - 127.76
     - 79.35
     - 0.20
     - 0.63
     - 2.58

The check's figure and its parts come from the per-instance power table of run release-1, the clock pin's share from
the Liberty energy and the clock's activity in that run, and the other pins' share is the rest of the internal
power. The top should budget each SRAM at the specification's figure (2.5, 3.0 or 1.0 mW, 45 mW for the 20) and the
block at 117.1 mW on the workload at TT, or 468.6 mW for four instances. The Liberty part is a placeholder of the
fakeram generator. It is the same for a macro of 64 words as for one of 2,048, and it charges the clock pin of a
macro that is not enabled, so adding it to the specification's figure counts every SRAM twice. The check's 199.3 mW
remains the figure that the sign-off records, with the SRAMs counted twice. When the SRAMs' own views replace the
fakeram ones, their power replaces both figures.

Clocks
------

``clk_core`` (678.168 ps) and ``aclk`` (1356.336 ps) must come from one source, with ``aclk`` at half the rate and
phase aligned, so that every ``aclk`` edge coincides with a rising edge of ``clk_core``. The block times the
crossings between them as ordinary synchronous paths and has no synchronizers. The block's sign-off takes both
clocks at its pins at the same time, so any skew between the two pins that the top's tree leaves comes off the slack
of the crossing paths.

The block's own trees start at its pins. The top balances them by the insertion delays below. They are measured on
the recovered layout in the session that writes each corner's timing view (``scripts/views.tcl``, ``make views``),
with the same constraints, without a driving cell on the clock ports, and with the same extracted parasitics, so
the views and this table agree. Each range runs from the earliest arrival (with the early derate of 0.95) to the
latest (with the late derate of 1.05) over the sinks of the group, and the file
``build/views/clock_insertion_CORNER.txt`` holds it.

.. list-table:: Insertion delay of the block's trees, recovered layout (run eco-2, views of runs views-2 and views-3)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - ``clk_core``, 31,838 registers
     - 235.2 to 326.9 ps
     - 180.6 to 258.2 ps
     - 150.1 to 222.4 ps
   * - ``clk_core``, 20 SRAM clock pins
     - 247.2 to 326.1 ps
     - 194.1 to 259.1 ps
     - 165.9 to 224.6 ps
   * - ``aclk``, 3,010 registers
     - 168.2 to 209.5 ps
     - 130.2 to 162.2 ps
     - 109.3 to 137.5 ps

An earlier edition gave the closed layout's insertion with the driving cell of ``func.sdc`` on the clock ports
(``clk_core`` 282.0 to 331.9 ps at SS), which the views leave out. A top balanced to those figures would have lost 8
to 15 ps of hold against the views.

Port budgets
------------

Every data, valid, last and user port of the streams has a register of its own, with only buffers and inverters between
the pin and the register. The ready outputs (``s_desc_ready``, ``s_re_tready``) are each the AND of a register of their
unit and the register that samples ``rst_core_n`` (``u_core_reset.pin_stage``), and the ready inputs (``m_sym_tready``,
``m_rpt_tready``) select between registered values in front of the output registers. The input and output delays below
are the top's share of the period, counted from the mean arrival of the block's clock at its registers, and the block
meets its timing in the rest.

.. list-table:: Port budgets of the block, mode func
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_desc_*``, ``s_re_*``, ``m_sym_*``, ``m_rpt_*``, ``rst_core_n``
     - ``clk_core``
     - 300 ps
     - 270 ps
   * - ``s_axil_*``, ``aresetn``
     - ``aclk``
     - 740 ps
     - 740 ps

The budgets assume a driver as strong as ``BUFx2_ASAP7_75t_R`` on every input and 4 fF on every pin, with 20 ps of
setup and 8 ps of hold uncertainty and 5% of on-chip variation. In mode ``shift`` both clocks run at 200 MHz and every
port has 1 ns each way.

Port registers
~~~~~~~~~~~~~~

The port registers are placed with their units and not at their pins. ``scripts/port_registers.py`` traces every
port of the four streams in the final DEF through buffers and inverters to its register, or takes the register of
the worst path from the timing table where logic stands between them, and reads the register's clock latency and
the path's setup slack from a sign-off run's timing table at SS. A latency is taken midway between the early and
the late arrival, as the port budgets take it, and compared with the mean over the 31,838 ``clk_core`` registers,
300.0 ps. The distance runs from the pin to the register's placement origin. ``runs/port_registers.tsv`` holds the
row of every port.

.. list-table:: Port registers of the streams at SS (run port-registers-1 on the hand-off layout and the timing of
   run release-1)
   :header-rows: 1

   * - Interface
     - Ports
     - Pin to register, min / median / max
     - Clock against the mean
     - Worst setup slack
   * - descriptors, in
     - 65: ``s_desc_data``, ``s_desc_valid``
     - 138.2 / 180.3 / 229.7 um
     - -11.4 to -5.2 ps
     - +20.5 ps (``s_desc_data[11]``)
   * - descriptors, out
     - ``s_desc_ready``, from ``u_core_reset.pin_stage``
     - 185.2 um
     - -7.8 ps
     - +78.4 ps
   * - REs, in
     - 87: ``s_re_tdata``, ``s_re_tuser``, ``s_re_tlast``, ``s_re_tvalid``
     - 14.5 / 212.0 / 286.4 um
     - -11.4 to +25.2 ps
     - +8.6 ps (``s_re_tdata[46]``)
   * - REs, out
     - ``s_re_tready``, from ``u_core_reset.pin_stage``
     - 90.6 um
     - -7.8 ps
     - +93.4 ps
   * - symbols, out
     - 42: ``m_sym_tdata``, ``m_sym_tuser``, ``m_sym_tlast``, ``m_sym_tvalid``
     - 42.8 / 70.5 / 96.5 um
     - -7.3 to -1.7 ps
     - +104.0 ps
   * - symbols, in
     - ``m_sym_tready``, worst to ``u_sym_out.pins_beat[27]``
     - 50.1 um
     - -3.3 ps
     - +34.5 ps
   * - reports, out
     - 35: ``m_rpt_tdata``, ``m_rpt_tuser``, ``m_rpt_tlast``, ``m_rpt_tvalid``
     - 3.2 / 9.2 / 24.1 um
     - -7.9 to -1.1 ps
     - +184.4 ps
   * - reports, in
     - ``m_rpt_tready``, worst to ``u_rpt_out.pins_beat[9]``
     - 17.1 um
     - -1.4 ps
     - +20.2 ps

The worst setup path of the block is an input path. ``s_re_tdata[46]`` reaches ``u_re_ingest.pin_data[46]`` through two
``INVx4_ASAP7_75t_R``, and the register is placed 273.1 um from its pin, 218 um of it north towards the RE ring. From
the end of the input delay to the D pin the path takes 243.1 ps: 75.7 ps for the board's driver into the 19.7 fF of the
port's net, 65.5 and 67.0 ps for the inverters into 17.0 and 19.3 fF, and 35.0 ps of wire to the second inverter and to
the register. The register's setup time is 54.7 ps at the 118 ps slew that arrives. The setup check takes the register's
early clock arrival, 269.1 ps, against the late arrival of the reference register from which the input delay counts,
320.9 ps. Midway between early and late the register's clock is at 290.7 ps, 9.4 ps before the mean, and the other 42 ps
of the difference is the 5% derate on the two clock paths, which no placement changes. The check gives no reconvergence
credit between those two clock paths, although both pass through ``clkbuf_2_2_0_clk_core`` (about 14 ps at SS).

A register placed at its pin would leave the port's driver about 6 fF (the board's 4 fF, the D pin and a short wire),
which ``BUFx2_ASAP7_75t_R`` drives in about 41 ps at SS with the derate, and the two inverters and their wires
(167.5 ps) would go. That estimate from the path report gives back about 200 ps of the 243 ps on ``s_re_tdata[46]``,
before the smaller setup time at a sharper slew. In the present tree the output registers of the report stream, 3 to 24
um from their pins, see their clock 1.1 to 7.9 ps before the mean, against 9.4 ps at ``u_re_ingest.pin_data[46]``, so a
clock near the south edge costs the path nothing. Moving the port registers needs a new closed layout, with the
registers held at their pins before the clock tree, then routing and the recovery again, and release 1.0 makes none.
Such a layout must be checked again for hold at the inputs, whose margin (+10.2 ps at FF, run signoff-6) rests partly on
the same delay.

Release 1.1 keeps every register where it was, and release 1.1 makes no new closed layout either. On its layout
(run port-registers-2, the final DEF of run metal-1 and the timing of run signoff-8) every distance is within 0.2 um
of the table above and every clock arrival within 0.1 ps; ``runs/port_registers_spare.tsv`` holds the rows. The
worst setup slacks at SS are +15.8 ps for the RE inputs, +20.2 ps for the descriptor inputs, +34.2 ps for the symbol
stream and +19.8 ps for the report stream. The RE path of ``s_re_tdata[46]`` reads +49.1 ps there, because its two
inverters stayed LVT in release 1.1's recovery, where release 1.0's swapped them to RVT.

Uplink switch
-------------

The uplink switch drives the descriptor and RE ports and must keep one rule that the block relies on: the first beat
of a resource is offered only after its descriptor's handshake on ``s_desc_`` has completed. The block pairs each
resource with its descriptor by the job tag in TUSER, so a reset of the block's core alone, with the switch running
on, does not misalign later resources. The interface document gives the transfers, the report format and the
outcome of every error.

Resets
------

``rst_core_n`` and ``aresetn`` are synchronous and active low, each on its own clock. ``rst_core_n`` must be held for
at least 16 ``clk_core`` cycles and ``aresetn`` for at least 8 ``aclk`` cycles. Either can be asserted alone. No port
takes a transfer while the logic behind it is in reset, and the first transfer after a reset is taken on the third
edge after the pin is sampled high. The specification's section Resets gives what each reset clears.

Scan and test
-------------

The block has 16 scan chains of 2,177 or 2,178 flops between ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by
location. Each chain inverts the data at every stage, because the kit's scan flop has only an inverted output, so a
chain of an odd number of flops returns the shifted pattern inverted. One chain passes from ``clk_core`` to ``aclk``
through a lockup latch. ``scan_en`` selects the shift path of every flop, opens every clock gate through its test
enable and holds every SRAM chip enable off. In shift both clocks come from their ports at 200 MHz. The block has no
test controller, no compression and no memory test, so the SRAMs must be tested through their functional ports.
The 690 spare flops of release 1.1 (``DFFHQNx1``, no scan twin) sit outside the chains and the clock tree, with their
clock and data tied low.

RTL for simulation
------------------

The SoC simulates ``pucch_rx_rtl.sv`` of the hand-off views, not ``rtl/``. ``rtl/`` is the frozen RTL of the closed
layout and has the solver's error on the weakest estimates (the specification, section Functional fix), which the
layout carries fixed. ``make views`` writes the view from ``rtl/`` with the patches of ``eco/`` applied
(``make eco_rtl`` writes the same copy to ``build/eco/rtl``), every file in compile order in one file, and lists it
with its SHA-256 in the views' manifest. It is the RTL that the sign-off's equivalence and rtl checks hold the
layout against. The SRAM macros' models are not in it; the block's testbench takes them from ``tb/models`` and
``rtl/fakeram7_64x256.sv``, and the top uses its own.

Spare cells and ECO capacity
----------------------------

The layout carries 7,700 spare cells, 4.0% of its standard cells, placed after the closed layout was routed and
before the leakage recovery (the specification, section Spare cells and the fix in metal). 690 generic clusters of
eleven spares lie on a grid over the logic band and the channel rows, denser where the cells are, each with a
``TIELOx1`` that drives every input of its cluster; their outputs are open. The solver's ECO region holds 110 SLVT
spares beside the ``init_re`` and ``init_im`` registers, of which the solver's fix uses 107. Every spare is named
``spare_*`` and is ``dont_touch`` until a fix uses it. The spare map of the hand-off views gives every spare's
cluster, master, place and state (free, used or tie), and fails to build on a spare that is neither free nor used.

.. list-table:: Spares of the hand-off layout by kind (spare map of run metal-1)
   :header-rows: 1

   * - Kind
     - LVT
     - SLVT
     - Used by the solver's fix
   * - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``OR2x2``, ``AO22x1``, ``OA22x2``, ``DFFHQNx1``
     - 313 each
     - 377 each
     - none
   * - ``INVx4``
     - 313
     - 379
     - 1
   * - ``BUFx6f``
     - 313
     - 387
     - 9
   * - ``AND2x2``
     - 313
     - 441
     - 64
   * - ``AO22x2``
     -
     - 32
     - 32
   * - ``OR4x2``
     -
     - 2
     - 1
   * - ``TIELOx1`` (tie cells)
     - 313
     - 387
     -

A fix made later in spares and metal has to find spares of its kinds near the registers that it changes, and
those registers need the setup slack for a gate and its wire: a spare gate costs 20 to 25 ps at SS before its wire,
and a detour of 10 to 30 um another 12 ps or more. No capacity is claimed beyond the table below, which gives for
each unit the free spares of one generic kind (each generic kind has about as many) within 30 um of any of the
unit's registers, and the unit's registers by setup slack at SS in ``func``.

.. list-table:: ECO capacity per unit (run eco-capacity-1 on the final DEF of run metal-1 and the timing of run
   signoff-8; free ``NAND2x1`` within 30 um of the unit's registers, and its registers by setup slack at SS in ps)
   :header-rows: 1

   * - Unit
     - Registers
     - Free ``NAND2x1``
     - Under 10
     - 10 to 25
     - 25 to 50
     - 50 to 100
     - 100 and over
     - Not timed
   * - ``u_mtx_engine``
     - 16,224
     - 468
     - 2
     - 234
     - 4084
     - 6044
     - 5,587
     - 273
   * - ``u_chan_est``
     - 3,586
     - 221
     - 0
     - 51
     - 318
     - 600
     - 2,615
     - 2
   * - ``u_idft``
     - 3,445
     - 158
     - 0
     - 115
     - 417
     - 579
     - 2,301
     - 33
   * - ``u_axil_regs``
     - 3,009
     - 86
     - 0
     - 0
     - 0
     - 2
     - 3,007
     - 0
   * - ``u_combiner``
     - 1,900
     - 223
     - 0
     - 78
     - 282
     - 374
     - 1,160
     - 6
   * - ``u_job_ctrl``
     - 1,829
     - 95
     - 0
     - 3
     - 78
     - 276
     - 1,461
     - 11
   * - ``u_dmrs_gen``
     - 1,761
     - 138
     - 0
     - 18
     - 132
     - 216
     - 1,375
     - 20
   * - ``u_re_ingest``
     - 1,201
     - 206
     - 0
     - 2
     - 65
     - 174
     - 960
     - 0
   * - ``u_re_ring``
     - 918
     - 216
     - 0
     - 0
     - 9
     - 30
     - 879
     - 0
   * - ``u_desc_queue``
     - 400
     - 47
     - 0
     - 1
     - 12
     - 47
     - 340
     - 0
   * - ``u_despread``
     - 395
     - 62
     - 0
     - 1
     - 80
     - 106
     - 208
     - 0
   * - ``u_sym_out``
     - 95
     - 30
     - 0
     - 0
     - 27
     - 26
     - 42
     - 0
   * - ``u_rpt_out``
     - 74
     - 19
     - 0
     - 1
     - 22
     - 49
     - 2
     - 0
   * - ``u_core_reset``
     - 9
     - 72
     - 0
     - 0
     - 0
     - 0
     - 9
     - 0
   * - ``u_axil_reset``
     - 1
     - 11
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0

Each generic kind has about as many free spares near each unit as ``NAND2x1`` (the full table, per kind, is
``runs/eco_capacity.tsv``, written by ``scripts/eco_capacity.py``). The matrix engine holds 16,224 registers, of
which 236 have under 25 ps of setup at SS and 4,084 between 25 and 50 ps, so a later fix there is limited by slack
more than by spares: a fix on a register with 25 to 50 ps can take one spare gate beside it, not a chain of them.
"Not timed" counts registers for which the sign-off's timing table gives no setup slack at the data pin; their
reason was not read. The region's remaining spares (an ``OR4x2``, an ``INVx4`` and a ``BUFx6f`` of the decode, and the
tie cells of fully used groups) stay beside the solver's registers.

Hand-off views
--------------

``make metal`` builds release 1.1's layout from the closed one, and ``make views`` writes every view from it: the
views read the hand-off database through the one make variable ``HANDOFF_VARIANT``, whose default is now the spare
layout of release 1.1 (``HANDOFF_VARIANT=recovered`` gives release 1.0's). The views are not kept in the
repository; the run record Hand-off views and mutant exclusions, section Views of the recovered layout, lists
release 1.0's files with their size, SHA-256, the commit that built each and its session, and ``make views`` writes
the same manifest for release 1.1's.

.. list-table:: Views (``build/views``)
   :header-rows: 1

   * - View
     - Content
     - Written by
   * - ``pucch_rx.gds``
     - the layout with the kit's cell and macro layouts merged in
     - the flow's stream of the recovered layout, copied
   * - ``pucch_rx.lef``
     - abstract of the block, pins on M5, VDD and VSS as the M7 straps, M1 to M7 blocked
     - the SS session
   * - ``pucch_rx.v``
     - the routed netlist with scan, for timing
     - the SS session
   * - ``pucch_rx_pg.v``
     - the same netlist with VDD and VSS on every cell, for LVS at the top
     - the SS session
   * - ``pucch_rx.spef``
     - parasitics of the routed layout; the kit has one set of RC rules, so this one file serves every corner, as
       it does in sign-off
     - the SS session, by extraction
   * - ``pucch_rx_ss.lib``, ``pucch_rx_tt.lib``, ``pucch_rx_ff.lib``
     - timing models, mode ``func``
     - one session a corner
   * - ``pucch_rx_shift_ss.lib``, ``pucch_rx_shift_ff.lib``
     - timing models, mode ``shift``, with the setup and hold arcs of ``scan_en``
     - one session a corner
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints for each mode as the routed layout reads them, every port budget tied to the clock
       pin of a register at the tree's mean arrival
     - one session a mode, at SS
   * - ``pucch_rx_rtl.sv``
     - the RTL that the SoC simulates (section RTL for simulation)
     - ``make views``, from ``rtl/`` and ``eco/``
   * - ``spare_map.tsv``
     - every spare: cluster, instance, master, place in um, free, used or tie
     - ``scripts/spare_map.py`` on the final DEF

Each Liberty view is written in a session of its own, with only that corner's libraries loaded, so each view keeps
its own corner's delays, and from the constraints without the board's driving cell, which would otherwise enter
every arc of the model. The ``func`` views carry no arc on ``scan_en``, which case analysis holds low; the top times
the scan enable of its instances in shift with the ``shift`` views. The SRAMs' timing in every corner rests on their
typical data with a 10% derate, so every view's arcs through the macros are estimates.

The model gives an output's latest delay as its ``rising_edge`` arc and its earliest as a second ``rising_edge`` arc
with an ``sdf_cond``; both are cell delays without the block's derates, which the top applies. Its setup and hold
constraints at the inputs already hold the block's derates.

``make views`` then compares each Liberty view's port arcs with the block's own timing of the same netlist and
parasitics at that corner and mode (setup and hold at every input, latest and earliest delay at every output, per
clock). Every arc of all five views lies within 1 ps of the block's timing (largest 0.75 ps, a latest delay at SS),
and the comparison fails on a view of the closed layout. The run record Hand-off views and mutant exclusions,
section Port arcs against the block's own timing, gives the figures per view.

On release 1.1's layout, ``make views`` in the build of run signoff-8 wrote every view again, with the hand-off RTL
and the spare map beside them, and every arc of the five Liberty views again lay within 1 ps of the block's timing
(largest 0.74 ps, the latest delay of ``m_sym_tdata[28]`` at SS).

The views are written by the layout tool's timer, which adds a delay where two inputs of one cell lie on one net
and so switch together; the open timer that the sign-off's timing runs has no such term. At ``m_rpt_tready`` and
``m_sym_tready`` this makes the views' setup and hold constraints 5.3 to 7.8 ps larger than the open timer reads
them (run port-timers-1 traced 5.85 ps of it to one ``OA332x1``), so the views are the more pessimistic there. A
top that times these instances flat in the open timer will read those two ports' paths that much more optimistic
than the views do.

Run port-timers-2 read the block's worst setup at SS in ``func`` as +5.68 ps in the open timer, at
``u_mtx_engine.u_solve.init_re[47]``, while the sign-off reads +8.58 ps, at ``s_re_tdata[46]``, on the same layout.
Run timer-gap-1 traced the difference with ``scripts/timer_gap.tcl``, which times the hand-off DEF in the open timer
with one set of constraints and one SPEF and reports the worst endpoints and the whole path to each endpoint named.
Its six sessions exchange one input at a time. Session E, with the sign-off's constraints, parasitics and order of
reading, gives the sign-off's slack at every endpoint traced, and session A gives the probe's.

.. list-table:: Setup slack at SS in ps, mode ``func``, on the hand-off layout (run timer-gap-1)
   :header-rows: 1

   * - Session
     - Constraints
     - Parasitics
     - Reference register of the port budgets, its late clock arrival
     - ``s_re_tdata[46]``
     - ``init_re[47]``
     - Worst
   * - A, as port-timers-2
     - those of the Liberty views' sessions, without the board's driver
     - the views'
     - ``u_mtx_engine.next_data[62]``, 299.0 ps
     - +145.76
     - +5.68
     - +5.68
   * - B
     - those of the Liberty views' sessions, without the board's driver
     - the sign-off's
     - ``u_mtx_engine.next_data[62]``, 299.9 ps
     - +126.76
     - +15.11
     - +9.31
   * - C
     - ``func.sdc``
     - the views'
     - ``u_mtx_engine.u_rsqrt.value_in[0]``, 320.9 ps
     - +29.39
     - +5.68
     - +5.68
   * - D
     - ``func.sdc``
     - the sign-off's
     - ``u_mtx_engine.u_rsqrt.value_in[0]``, 324.6 ps
     - +4.86
     - +15.11
     - +4.86
   * - E, as release-1
     - ``func.sdc``, read after the parasitics
     - the sign-off's
     - ``u_mtx_engine.g_lane[3].u_lane.u_cmul.g_term[1].g_plain.u_mul.sum[2]``, 320.9 ps
     - +8.58
     - +15.11
     - +8.58
   * - F
     - ``func.sdc``, read after the parasitics
     - the views'
     - ``u_idft.u_pass.twiddle_step[25]``, 320.6 ps
     - +29.68
     - +5.68
     - +5.68

Three inputs make the difference. Everything else is the same in the views' constraints and in the sign-off's effective
constraints: 20 ps of setup uncertainty, 5% of derate on cells and nets and 10% on the SRAMs, 4 fF on every port,
propagated clocks and no clock latency. The probe also takes the load off the outputs, which touches only paths to
outputs (+78.4 ps and more).

* Parasitics. The views' SPEF is the layout tool's extraction, and the sign-off extracts its own in the open tool
  from the same rules and via resistances. The sign-off's has 8.2% less net capacitance (231.3 against 252.0 pF),
  1.8% more resistance and 2.2 times as many coupling capacitors. Inside the block it reads paths faster, by 0.6 to
  9.4 ps at the five inner endpoints traced (9.4 ps at ``init_re[47]``). On the long wires of the RE port path it
  reads them slower. With the same reference register, ``s_re_tdata[46]`` has +4.86 ps against +29.39 ps: 17.8 ps
  more in the path's stages and wires, 3.7 ps later at the reference register and 3.6 ps more setup time at the
  slower slew.
* The board's driver. The Liberty views are written from constraints without ``set_driving_cell``, and the probe reads
  the same, so it drives every input ideally, ``clk_core`` included. That puts ``s_re_tdata[46]`` at +145.76 ps instead
  of +29.39 ps, out of the worst few.
* The reference register. ``at_mean_arrival`` ties the port budgets to the register nearest the mean clock arrival when
  the constraints are read. The sign-off reads its SPEF first, while the views' sessions and the probe read the
  constraints first and so choose from arrivals without wire delay. The board's driver on ``clk_core`` moves the choice
  too. The views' ``func.sdc`` names ``u_mtx_engine.u_rsqrt.value_in[0]``, whose late clock arrival is 3.7 ps later than
  that of the sign-off's reference register with the sign-off's parasitics, so ``s_re_tdata[46]`` has +4.86 ps against
  +8.58 ps.

The top should take +4.9 ps as the block's worst setup at SS in the open timer (session D of run timer-gap-1), and
not the sign-off's +8.6 ps. It is the path from ``s_re_tdata[46]`` with the port budgets of the views' ``func.sdc``,
which the top receives, and the sign-off's extraction. The two extractions follow the same rules, disagree by up to
24.5 ps on one path and by 9.4 ps in the other direction on another, and neither is known to be the closer one, so
the top plans with the smaller reading. With the views' parasitics, which the top also receives, the worst path is
inside the block at +5.7 ps.

Any view is rebuilt from committed files by ``make views`` on a clean checkout, which builds the closed layout, the
recovery and then the views; ``make check`` prints the share of SLVT, LVT and RVT among the placed standard cells
(taps, fill and decap left out).
