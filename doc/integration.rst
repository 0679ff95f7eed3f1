Hubeite-PUCCH integration notes
===============================

``pucch_rx`` is hardened as one flat block in ASAP7 and placed four times in the SoC, once per eight-branch sector
group. These notes give what the top level must provide and what it can expect from the block. The functions of the
ports and registers are in the Hubeite-PUCCH interface document, and the design itself in the Hubeite-PUCCH
specification.

The block handed off is the layout of run final-3, which ``make handoff`` built at commit 02fb06a on the recovered
layout of run final-2, itself a clean build at commit a4cd4ef. It is made from ``rtl/`` as it stands, solver fix
included, in four steps: the closed layout, spare cells in its free sites (``make spares``), the leakage recovery, which
swaps threshold voltage flavours and adds delay cells for hold without changing the logic, and the hold stage, which
times the recovered layout as routed and adds a delay cell in front of every endpoint still under its hold target. No
ECO patch and no fix in metal applies to it. The views are those of run views-11 and the sign-off figures those of run
signoff-11, the whole sign-off of this layout. Run signoff-11 ended in ``SIGNOFF PASS`` with every one of its 30 checks
that apply passed, the goals among them, so the hand-off layout is signed off. Four checks do not apply: ``antenna``
(the kit has no antenna rules), ``rebuilt`` (no rebuilt view is listed), ``levels`` (no macro is a hardened block) and
``record``, which writes 16 figures to ``runs/signoff.csv`` without comparing them. Every figure below names the run
that made it. A figure that was not measured again on this layout names the earlier layout it comes from.

Hand-off layout
---------------

.. list-table:: Threshold voltage mix of the placed standard cells, taps, fill and decap left out, spares and tie
   cells counted (``scripts/vt_mix.py`` on the final DEF of the closed layout of run final-2 and of the hand-off
   layout of run final-3)
   :header-rows: 1

   * - Layout
     - Cells
     - SLVT
     - LVT
     - RVT
   * - closed
     - 192,981
     - 28.2%
     - 20.6%
     - 51.2%
   * - hand-off
     - 201,497
     - 17.6%
     - 16.9%
     - 65.6%
   * - product mix
     -
     - at most 28%
     -
     - at least 30%

The hand-off layout adds 8,412 spare and tie cells (section Spare cells and ECO capacity) and 104 delay cells to the
closed one. The recovery changed the flavour of 45,707 cells. It kept the masters of the 4,552 cells of the clock
networks, clock gates among them, of the lockup latch, of the spares and of every tie cell, so the clock tree is that of
the closed layout. The sign-off's ``[frozen]`` comparison with the closed layout passed (run signoff-11, 8 of 8 items).

Of the 105 endpoints under their hold target at FF, the recovery mended 4 by swapping 5 launching registers towards RVT.
The other 101 each got a delay cell (``HB1xp67_ASAP7_75t_R``) in front of the pin, placed in free sites with every other
cell locked (recovery log of run final-2). The hold stage of run final-3 then timed the recovered layout as routed, with
its own extraction, and found three more write data pins of RE ring SRAMs under their target of 14.5 ps: ``wd_in[2]`` of
``u_re_ring.g_pair[6].g_bank[1].u_sram.u_macro`` at 3.91 ps, and ``wd_in[4]`` and ``wd_in[9]`` of
``g_pair[5].g_bank[1]`` at 4.71 and 7.10 ps. Each got one delay cell of the same kind, and the stage's second round
found no endpoint under its target (hold stage logs of run final-3). Of the 104 delay cells, 77 stand in front of scan
inputs, 23 in front of write data pins of RE ring SRAMs and 4 in front of register data pins (the cells' loads in the
netlist of run final-3).

Leakage at TT is 3.057 mW for one instance and 12.23 mW for the SoC's four (power check of run signoff-11). The
SRAMs' Liberty gives 2.578 mW of it and the spares with their tie cells 0.070 mW. The configuration's goal of at most
3.1 mW holds with 43 uW to spare.

Timing margins
--------------

The block is to keep at least 6 ps of hold at FF in both modes at its own sign-off, because flat timing at the top
reads hold inside a block 4 to 6 ps worse than the block alone. The hand-off configuration holds this as a goal. The
worst margins of run signoff-11, split by where the path starts and ends (``scripts/port_margins.py`` on the run's
timing tables), are:

.. list-table:: Worst setup and hold slack in ps (run signoff-11)
   :header-rows: 1

   * - Mode, corner
     - setup inside
     - setup from inputs
     - setup to outputs
     - hold inside
     - hold from inputs
     - hold to outputs
   * - ``func``, SS
     - +9.7
     - +15.1
     - +83.6
     - +24.8
     - +32.9
     - +94.7
   * - ``func``, TT
     - +149.6
     - +126.8
     - +179.9
     - +17.8
     - +18.4
     - +63.0
   * - ``func``, FF
     - +210.6
     - +179.6
     - +233.0
     - +8.7
     - +11.9
     - +43.9
   * - ``shift``, SS
     - +2,290.6
     - +1,259.3
     - +3,675.4
     - +24.8
     - +32.9
     - +94.7
   * - ``shift``, TT
     - +2,343.4
     - +2,135.8
     - +3,771.8
     - +17.8
     - +18.4
     - +63.0
   * - ``shift``, FF
     - +2,372.3
     - +2,639.9
     - +3,824.9
     - +8.7
     - +11.9
     - +43.9

Inputs and outputs are timed against the port budgets of the section Port budgets. The worst setup path at SS ends at
``u_idft.u_pass.u_butterfly.u_second_real.low_product[25]`` (+9.7 ps, from ``second_factor[0][2]`` of the same
butterfly). The worst from an input starts at ``s_re_tdata[51]`` (+15.1 ps), and the worst to an output ends at
``s_desc_ready`` (+83.6 ps). The worst hold from an input is at ``s_axil_araddr[3]`` (+11.9 ps at FF), and the RE inputs
have at least +26.1 ps there (``s_re_tuser[16]``).

The worst hold at FF, in both modes, is at write data pins of RE ring SRAMs: ``wd_in[18]`` of
``u_re_ring.g_pair[4].g_bank[0].u_sram.u_macro`` at +8.7 ps, driven from ``u_re_ring.write_word[174]`` through an
inverter and two hold buffers, and ``wd_in[32]`` of ``g_pair[3].g_bank[1]`` at +8.7 ps. Both meet the 6 ps that the
block keeps for the top. The three pins that the hold stage gave a delay cell have +36.6 to +39.1 ps. The goals check of
run signoff-11 passed on it (``hold_slack_ns`` 0.008725 against at least 0.006). The recovery's own timer reads the
hand-off layout's worst hold at FF as +11.27 ps (run eco-report-2), against +5.50 ps on the closed layout (run
eco-report-1).

Outline and abutment
--------------------

.. list-table:: Block outline (final DEF of run final-3, LEF of run views-11)
   :header-rows: 1

   * - Item
     - Value
   * - die, width x height
     - 449.820 x 281.610 um, long side south
   * - placement grid
     - origin at the lower left corner, width a whole number of 0.054 um sites, height a whole number of 0.27 um rows
   * - routing layers used by the block
     - M1 to M7
   * - layers left to the top
     - M8 and M9, over the whole block
   * - signal pins
     - 382, on M5, south edge only
   * - supply pins
     - VDD and VSS, 42 M7 straps each

The block is meant to abut SRAM-heavy neighbours on its north, east and west edges without channels. It depends on no
routing outside its outline, and its RE ring runs flush with the north edge. Every signal pin is on the south edge,
west to east in the order of the uplink switch: descriptors, REs, clocks and resets at mid-edge, symbols, reports,
configuration, and scan at the east end. The specification's section Floorplan, power grid and clocking gives the
pin groups and the layout of the macros. The floorplan check of run views-11 (``make check``, on the closed layout,
whose outline, pins and macros the hand-off layout keeps) found the pins, their order, the ring and the channels as
the specification gives them.

The LEF of the block comes from the routed layout with its occupied layers blocked up to M7, so the top sees M8 and
M9 free over the whole block.

Power
-----

The block has one supply, VDD at 0.7 V nominal (0.63 V at the slow corner), with VSS. Its supply pins are the
vertical M7 straps, 0.544 um wide, a VDD and VSS pair every 10.8 um (VDD at x = 3.024 + 10.8 k um, VSS at
x = 2.000 + 10.8 k um, k = 0 to 41). The top's grid must land on every one of them.

The static drop budget is 3% per rail from the top's bumps to the cells. The block is held to 2% from its M7 straps
(``ir_drop_pct`` in the sign-off's limits), so the top's grid down to the M7 straps may take 1%. The block's figure
assumes that the top crosses it with M8 straps running east to west in VDD and VSS pairs every 21.6 um, VDD centred
5.4 um and VSS 16.2 um above the block's south edge, with a V7 array wherever an M8 strap crosses an M7 strap of its
own net. If the top's M8 pitch or position differs, the block's drop must be measured again with the top's real
landing points.

.. list-table:: Power and drop (run signoff-11, typical corner, workload activity)
   :header-rows: 1

   * - Item
     - Value
   * - total power on the workload
     - 198.8 mW as the power check counts it, 116.1 mW with each SRAM at its figure in the specification
       (below)
   * - leakage
     - 3.057 mW, of which 2.578 mW is the SRAMs' Liberty leakage and 0.479 mW that of the standard cells,
       0.070 mW of it in the spares and their tie cells
   * - static drop on VDD from the M7 straps
     - 0.97% (6.79 mV)
   * - static drop on VSS from the M7 straps
     - 0.68% (4.73 mV)

The SRAM figures rest on the fakeram views, which carry typical data only, so the power and drop are estimates.

SRAM power
~~~~~~~~~~

The power check adds two figures for every SRAM: the figure of its kind in the specification (section Power and IR
drop), which the sign-off's configuration gives it per macro, and the power that the fakeram Liberty gives at the
workload's activity. The three fakeram views differ only in widths and area. Each charges 1.345 pJ on every edge of
the clock pin, whether or not the macro is enabled, and 128.9 uW of leakage. At ``clk_core``'s 678.168 ps that is
3.967 mW of internal power at the clock pin of every SRAM, most of the internal power in the table below. The
switching of the read data nets is counted against the macro that drives them. Of the 127.69 mW that the check of
run signoff-11 counts in the 20 SRAMs, 45.0 mW are the specification's figures and 82.69 mW come from the Liberty.

.. list-table:: SRAM power on the workload at TT in mW, as the power check of run signoff-11 counts it (its table
   per instance, ``power/instances.tsv``; each instance, then the group)
   :header-rows: 1

   * - Macro
     - Instances
     - Specification
     - Power check
     - Internal
     - Read data nets
     - Leakage
   * - ``fakeram7_2048x39``
     - 14, ``u_re_ring.g_pair[0..6].g_bank[0..1].u_sram``
     - 2.5, 35.0
     - 6.613 to 6.696, 93.06
     - 3.980, 55.72
     - 0.004 to 0.087, 0.53
     - 0.129, 1.80
   * - ``fakeram7_64x256``
     - ``u_chan_est.u_estimates``
     - 3.0
     - 7.099
     - 3.968
     - 0.002
     - 0.129
   * - ``fakeram7_64x256``
     - ``u_mtx_engine.u_weights``
     - 3.0
     - 7.102
     - 3.968
     - 0.005
     - 0.129
   * - ``fakeram7_256x32``
     - 4, ``u_idft.g_bank[0..3].u_store``
     - 1.0, 4.0
     - 5.105 to 5.111, 20.43
     - 3.972, 15.89
     - 0.004 to 0.011, 0.03
     - 0.129, 0.52
   * - all
     - 20
     - 45.0
     - 127.69
     - 79.55
     - 0.57
     - 2.58

The top should budget each SRAM at the specification's figure (2.5, 3.0 or 1.0 mW, 45 mW for the 20) and the block
at 116.1 mW on the workload at TT, or 464.5 mW for four instances. The Liberty part is a placeholder of the
fakeram generator. It is the same for a macro of 64 words as for one of 2,048, and it charges the clock pin of a
macro that is not enabled, so adding it to the specification's figure counts every SRAM twice. The check's 198.8 mW
remains the figure that the sign-off records, with the SRAMs counted twice. When the SRAMs' own views replace the
fakeram ones, their power replaces both figures.

Clocks
------

``clk_core`` (678.168 ps) and ``aclk`` (1356.336 ps) must come from one source, with ``aclk`` at half the rate and
phase aligned, so that every ``aclk`` edge coincides with a rising edge of ``clk_core``. The block times the
crossings between them as ordinary synchronous paths and has no synchronizers. Its sign-off takes both clocks at
their pins at the same instant.

The block's own trees start at its pins. Their insertion delays below are measured in the session that writes each
corner's timing view (``scripts/views.tcl``, ``make views``), with the same constraints, without a driving cell on
the clock ports and with the same extracted parasitics, so the views and this table agree. Each range runs from the
earliest arrival (with the early derate of 0.95) to the latest (with the late derate of 1.05) over the sinks of the
group, and the file ``build/views/clock_insertion_CORNER.txt`` holds it.

.. list-table:: Insertion delay of the block's trees (run views-11)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - ``clk_core``, 31,857 registers
     - 238.2 to 318.2 ps
     - 181.4 to 245.4 ps
     - 148.2 to 208.0 ps
   * - ``clk_core``, 20 SRAM clock pins
     - 231.3 to 317.7 ps
     - 180.3 to 244.0 ps
     - 150.8 to 204.7 ps
   * - ``aclk``, 3,010 registers
     - 170.3 to 207.8 ps
     - 130.8 to 160.4 ps
     - 108.6 to 134.9 ps

Skew between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Any skew between the two pins that the top's tree leaves comes off the slack of the crossing paths. The worst
register-to-register slack of each crossing bounds it. ``scripts/clock_pins.tcl`` (``make clock_pins``) times the
hand-off layout with the parasitics of the sign-off at SS and FF in both modes and reports the worst setup and hold
slack of the paths launched at the registers of one clock and captured at those of the other. Run clock-pins-2 read
the parasitics of run signoff-11, and ``runs/clock_pins_handoff.tsv`` holds every row with its start and end points.

.. list-table:: Worst slack of the crossings between registers in ps (run clock-pins-2)
   :header-rows: 1

   * - Crossing
     - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``aclk`` to ``clk_core``
     - ``func``
     - +28.8
     - +75.5
     - +333.9
     - +25.3
   * - ``clk_core`` to ``aclk``
     - ``func``
     - +74.9
     - +138.4
     - +211.4
     - +75.8
   * - ``aclk`` to ``clk_core``
     - ``shift``
     - +4,350.6
     - +75.5
     - +4,655.7
     - +25.3
   * - ``clk_core`` to ``aclk``
     - ``shift``
     - +2,290.6
     - +138.4
     - +2,372.3
     - +75.8

A later capture clock adds to setup slack and takes from hold slack, and a later launch clock does the opposite.
If ``clk_core`` reaches its pin later than ``aclk`` by some skew, the ``aclk`` to ``clk_core`` paths gain that
skew in setup and lose it in hold, and the ``clk_core`` to ``aclk`` paths lose it in setup and gain it in hold. So
``clk_core`` may arrive at its pin up to 25.3 ps later than ``aclk``, the hold slack of ``aclk`` to ``clk_core`` at
FF (the setup of ``clk_core`` to ``aclk`` at SS would allow 74.9 ps). It may arrive up to 28.8 ps earlier, the setup
slack of ``aclk`` to ``clk_core`` at SS in ``func`` (the hold of ``clk_core`` to ``aclk`` at FF would allow
75.8 ps). In ``shift`` the window is 75.8 ps earlier to 25.3 ps later. The slacks already hold the sign-off's clock
uncertainty (20 ps for setup, 8 ps for hold), so the window is the margin left for the skew between the pins. The
worst paths are ``u_axil_regs.diag_load[20]`` to ``u_job_ctrl.entry_diag[4][20]`` for hold and
``u_axil_regs.parity_invert`` to ``u_re_ingest.parity_high[2]`` for setup.

The top must deliver both pins edge-aligned, balancing its own tree to the block's two clock pins and not to the
block's sinks. The block's trees already balance the crossings inside it, although its ``aclk`` tree is shorter than
its ``clk_core`` tree. Midway between the earliest and the latest arrival the difference is 89.1 ps at SS, 67.8 ps at
TT and 56.3 ps at FF (the insertion table above). A top that balanced to the sinks would hold ``aclk`` back by about
that difference, which puts ``clk_core`` that much early at its pin. At SS that is about 60 ps past the 28.8 ps of
setup that the ``aclk`` to ``clk_core`` paths have, and at FF it leaves about 20 ps of the 75.8 ps of hold of the
``clk_core`` to ``aclk`` paths.

Port budgets
------------

Every data, valid, last and user port of the streams has a register of its own, with only buffers and inverters between
the pin and the register. The ready outputs (``s_desc_ready``, ``s_re_tready``) are each the AND of a register of their
unit and the register that samples ``rst_core_n`` (``u_core_reset.pin_stage``), and the ready inputs (``m_sym_tready``,
``m_rpt_tready``) select between registered values in front of the output registers. The input and output delays below
are the top's share of the period, counted from the mean arrival of the block's clock at its registers, and the block
meets its timing in the rest.

.. list-table:: Port budgets of the block, mode func (``constraints/func.sdc``)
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
the late arrival, as the port budgets take it, and compared with the mean over the 31,857 ``clk_core`` registers,
304.0 ps. The distance runs from the pin to the register's placement origin. ``runs/port_registers_handoff.tsv``
holds the row of every port.

.. list-table:: Port registers of the streams at SS (run port-registers-4 on the final DEF of run final-3 and the
   timing of run signoff-11)
   :header-rows: 1

   * - Interface
     - Ports
     - Pin to register, min / median / max
     - Clock against the mean
     - Worst setup slack
   * - descriptors, in
     - 65: ``s_desc_data``, ``s_desc_valid``
     - 134.3 / 182.0 / 225.0 um
     - -13.7 to +1.2 ps
     - +28.3 ps (``s_desc_data[54]``)
   * - descriptors, out
     - ``s_desc_ready``, worst from ``u_desc_queue.ready``
     - 237.7 um
     - -6.2 ps
     - +83.6 ps
   * - REs, in
     - 87: ``s_re_tdata``, ``s_re_tuser``, ``s_re_tlast``, ``s_re_tvalid``
     - 4.3 / 201.4 / 303.5 um
     - -8.6 to +7.7 ps
     - +15.1 ps (``s_re_tdata[51]``)
   * - REs, out
     - ``s_re_tready``, worst from ``u_core_reset.pin_stage``
     - 58.8 um
     - -13.6 ps
     - +128.5 ps
   * - symbols, out
     - 42: ``m_sym_tdata``, ``m_sym_tuser``, ``m_sym_tlast``, ``m_sym_tvalid``
     - 58.2 / 88.0 / 102.9 um
     - -10.0 to -4.7 ps
     - +117.4 ps (``m_sym_tdata[6]``)
   * - symbols, in
     - ``m_sym_tready``, worst to ``u_sym_out.pins_beat[35]``
     - 63.8 um
     - -6.0 ps
     - +36.3 ps
   * - reports, out
     - 35: ``m_rpt_tdata``, ``m_rpt_tuser``, ``m_rpt_tlast``, ``m_rpt_tvalid``
     - 1.9 / 14.8 / 29.0 um
     - -9.3 to -7.9 ps
     - +176.3 ps (``m_rpt_tdata[22]``)
   * - reports, in
     - ``m_rpt_tready``, worst to ``u_rpt_out.pins_beat[15]``
     - 3.9 um
     - -8.5 ps
     - +15.1 ps

The worst input path of the streams is ``s_re_tdata[51]`` at +15.1 ps. Its register ``u_re_ingest.pin_data[51]`` is
placed 278.3 um from the pin, and five cells of the layout's repairs stand between them (two ``BUFx2`` hold buffers,
two ``INVx2`` and a ``BUFx2``). From the end of the input delay to the D pin the path takes 254.1 ps, 78.4 ps of it in
the last buffer. Its register's clock is 7.7 ps after the mean, and the setup check takes it at 288.1 ps against the
329.3 ps of the reference register from which the input delay counts (path report of run signoff-11 at SS). A
register placed at its pin would lose most of this path, but moving the port registers needs a new closed layout,
with the registers held at their pins before the clock tree, then routing, the recovery and the hold stage again.
Such a layout must be checked again for hold at the inputs, whose margin at FF (+26.1 ps, run signoff-11) rests
partly on the same delay.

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

The block has 16 scan chains of 2,179 or 2,180 flops between ``scan_in[15:0]`` and ``scan_out[15:0]``, 34,866 scan
flops in all, stitched by location. Each chain inverts the data at every stage, because the kit's scan flop has only
an inverted output, so a chain of an odd number of flops returns the shifted pattern inverted. One chain passes from
``clk_core`` to ``aclk`` through a lockup latch. ``scan_en`` selects the shift path of every flop, opens every clock
gate through its test enable and holds every SRAM chip enable off. In shift both clocks come from their ports at
200 MHz. The block has no test controller, no compression and no memory test, so the SRAMs must be tested through
their functional ports. The 701 spare flops (``DFFHQNx1``, no scan twin) sit outside the chains and the clock tree,
with their clock and data tied low.

The chain lengths are those that ``scripts/scan_trace.py`` traced in the hand-off netlist. The scan shift simulation
of run views-11 (``make scan_shift``) measured the same lengths and shifted a pattern of 2,244 bits through every
chain with no mismatch.

RTL for simulation
------------------

The SoC simulates ``pucch_rx_rtl.sv`` of the hand-off views. It is ``rtl/`` itself, the files of ``design.json`` in
compile order in one file, which ``make views`` writes and lists with its SHA-256 in the views' manifest. The solver's
fix is part of ``rtl/``, so no patch applies. It is the RTL that the sign-off's equivalence and rtl checks hold the
layout against. The SRAM macros' models are not in it. The block's testbench takes them from ``tb/models`` and
``rtl/fakeram7_64x256.sv``, and the top uses its own.

Spare cells and ECO capacity
----------------------------

The layout carries 7,711 spare cells and 701 tie cells, 8,412 cells or 4.2% of its standard cells, placed after the
closed layout was routed and before the leakage recovery (the specification, section Spare cells). They form 701
clusters of eleven spares, one of each kind below, on a grid over the logic band and the channel rows, denser where
the cells are. Each cluster has a ``TIELOx1`` that drives every input of the cluster, and every output is open. The
spare stage of run final-2 left out one cluster (``spare_c0583``), whose tie net kept a spacing violation against a
held wire after its first round, and placed the other 701 in its second. There is no ECO region, and no fix uses a
spare. Every spare is named ``spare_*`` and is ``dont_touch`` until a fix uses it. The spare map of the hand-off
views gives every spare's cluster, master, place and state (free, used or tie).

.. list-table:: Spares of the hand-off layout by kind (spare map of run views-11)
   :header-rows: 1

   * - Kind
     - LVT
     - SLVT
     - Used
   * - ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx6f``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO22x1``,
       ``OA22x2``, ``DFFHQNx1``
     - 315 each
     - 386 each
     - none
   * - ``TIELOx1`` (tie cells)
     - 315
     - 386
     -

A fix made later in spares and metal has to find spares of its kinds near the registers that it changes, and those
registers need the setup slack for a gate and its wire. A spare gate costs 20 to 25 ps at SS before its wire, and a
detour of 10 to 30 um another 12 ps or more (the estimates made for the solver's fix of release 1.1). No capacity is
claimed beyond the table below. It gives for each unit the free spares of one generic kind within 30 um of any of the
unit's registers, and the unit's registers by setup slack at SS in ``func``. Every generic kind has about as many near
each unit as ``NAND2x1``, and ``runs/eco_capacity_handoff.tsv`` gives the full table per kind.

.. list-table:: ECO capacity per unit (run eco-capacity-3 on the final DEF of run final-3, the spare map of run
   views-11 and the timing of run signoff-11; free ``NAND2x1`` within 30 um of the unit's registers, and its
   registers by setup slack at SS in ps)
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
     - 16,234
     - 442
     - 0
     - 10
     - 4,139
     - 5,845
     - 5,937
     - 303
   * - ``u_chan_est``
     - 3,586
     - 220
     - 0
     - 12
     - 334
     - 866
     - 2,372
     - 2
   * - ``u_idft``
     - 3,445
     - 151
     - 2
     - 39
     - 465
     - 549
     - 2,357
     - 33
   * - ``u_axil_regs``
     - 3,009
     - 95
     - 0
     - 0
     - 0
     - 2
     - 3,007
     - 0
   * - ``u_combiner``
     - 1,900
     - 240
     - 0
     - 3
     - 291
     - 417
     - 1,183
     - 6
   * - ``u_job_ctrl``
     - 1,838
     - 102
     - 0
     - 1
     - 54
     - 349
     - 1,423
     - 11
   * - ``u_dmrs_gen``
     - 1,761
     - 140
     - 0
     - 0
     - 124
     - 207
     - 1,410
     - 20
   * - ``u_re_ingest``
     - 1,201
     - 204
     - 0
     - 2
     - 69
     - 194
     - 936
     - 0
   * - ``u_re_ring``
     - 918
     - 259
     - 0
     - 0
     - 8
     - 18
     - 892
     - 0
   * - ``u_desc_queue``
     - 400
     - 46
     - 0
     - 0
     - 25
     - 43
     - 332
     - 0
   * - ``u_despread``
     - 395
     - 57
     - 0
     - 0
     - 86
     - 144
     - 165
     - 0
   * - ``u_sym_out``
     - 95
     - 28
     - 0
     - 0
     - 22
     - 31
     - 42
     - 0
   * - ``u_rpt_out``
     - 74
     - 18
     - 0
     - 5
     - 57
     - 10
     - 2
     - 0
   * - ``u_core_reset``
     - 9
     - 85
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

The matrix engine holds 16,234 registers, of which 10 have under 25 ps of setup at SS and 4,139 between 25 and
50 ps, so a later fix there is limited by slack more than by spares. A fix on a register with 25 to 50 ps can take
one spare gate beside it, not a chain of them. "Not timed" counts registers for which the sign-off's timing table
gives no setup slack at the data pin. Their reason was not read.

Hand-off views
--------------

``make handoff`` builds the hand-off layout from the closed one, and ``make views`` writes every view from it. The
views read the hand-off database through the make variable ``HANDOFF_VARIANT``, whose default is the spare layout.
The views are not kept in the repository. ``make views`` writes a manifest beside them
(``build/views/manifest.tsv``) with every file's size, SHA-256, the commit that built it and its session. Run
views-11 built every view at commit 02fb06a except the RTL view, which it kept from commit 9f059ea because ``rtl/``
had not changed.

.. list-table:: Views (``build/views``)
   :header-rows: 1

   * - View
     - Content
     - Written by
   * - ``pucch_rx.gds``
     - the hand-off layout with the kit's cell and macro layouts merged in
     - the flow's stream of the hand-off layout, copied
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
     - parasitics of the routed layout. The kit has one set of RC rules, so this one file serves every corner, as it
       does in sign-off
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
     - the RTL that the SoC simulates, ``rtl/`` in compile order (section RTL for simulation)
     - ``make views``, from ``rtl/``
   * - ``spare_map.tsv``
     - every spare: cluster, instance, master, place in um, free, used or tie
     - ``scripts/spare_map.py`` on the final DEF

Each Liberty view is written in a session of its own, with only that corner's libraries loaded, so each view keeps
its own corner's delays, and from the constraints without the board's driving cell, which would otherwise enter
every arc of the model. The ``func`` views carry no arc on ``scan_en``, which case analysis holds low. The top times
the scan enable of its instances in shift with the ``shift`` views. The SRAMs' timing in every corner rests on their
typical data with a 10% derate, so every view's arcs through the macros are estimates.

The model gives an output's latest delay as its ``rising_edge`` arc and its earliest as a second ``rising_edge`` arc
with an ``sdf_cond``. Both are cell delays without the block's derates, which the top applies. Its setup and hold
constraints at the inputs already hold the block's derates.

``make views`` then compares each Liberty view's port arcs with the block's own timing of the same netlist and
parasitics at that corner and mode (setup and hold at every input, latest and earliest delay at every output, per
clock), with a tolerance of 1 ps. In run views-11 every arc of the FF and shift FF views lies within it. In the SS,
TT and shift SS views every arc but one does, and that one is the hold of ``s_axil_bready`` (rise, against ``aclk``).

.. list-table:: Port-arc comparison of run views-11 (``build/views/port_arcs_*.txt``)
   :header-rows: 1

   * - View
     - Arcs
     - Largest difference inside the tolerance
     - Hold of ``s_axil_bready``, view against block
   * - SS
     - 1,440
     - +0.69 ps, latest delay of ``s_axil_rresp[1]``
     - 127.12 against 125.32 ps, +1.80 ps
   * - TT
     - 1,440
     - +0.52 ps, latest delay of ``m_sym_tlast``
     - 106.20 against 104.92 ps, +1.28 ps
   * - FF
     - 1,440
     - +0.49 ps, latest delay of ``m_sym_tlast``
     - +0.49 ps, within the tolerance
   * - shift SS
     - 1,448
     - +0.69 ps, latest delay of ``s_axil_rresp[1]``
     - 127.12 against 125.32 ps, +1.80 ps
   * - shift FF
     - 1,448
     - +0.49 ps, latest delay of ``m_sym_tlast``
     - +0.49 ps, within the tolerance

The view is the more pessimistic at that arc, by about 1.8 ps at SS. Its cause has not been traced. The arc is listed
in ``signoff/pending`` as ``port_arcs``, and the comparison accepts it alone, on the pessimistic side and up to
2.0 ps (``PORT_ARC_LISTED`` in the Makefile). A top that uses the views reads the hold of ``s_axil_bready`` that much
larger than the block's own timing.

The views are written by the layout tool's timer, which adds a delay where two inputs of one cell lie on one net and
so switch together. The open timer that the sign-off's timing runs has no such term. On release 1.0's layout this made
the views' setup and hold constraints at ``m_rpt_tready`` and ``m_sym_tready`` 5.3 to 7.8 ps larger than the open
timer read them (run port-timers-1), so the views were the more pessimistic there. It was not measured again on the
hand-off layout.

Run timer-gap-3 timed the hand-off DEF in the open timer at SS in ``func`` with ``scripts/timer_gap.tcl``, in the six
sessions of ``make timer_gap``, which exchange one input at a time. Session E, with the sign-off's constraints,
parasitics and order of reading, gives the sign-off's slack at every endpoint compared.
``runs/timer_gap_handoff.tsv`` holds the figures.

.. list-table:: Setup slack at SS in ps, mode ``func``, on the hand-off layout (run timer-gap-3, the SPEF of run
   views-11 or of run signoff-11)
   :header-rows: 1

   * - Session
     - Constraints
     - Parasitics
     - Reference register of the port budgets, its late clock arrival
     - ``s_re_tdata[46]``
     - ``s_re_tdata[51]``
     - Worst
   * - A
     - those of the Liberty views' sessions, without the board's driver
     - the views'
     - ``u_mtx_engine.g_lane[1].u_lane.u_cmul.g_term[0].g_plain.u_mul.carry[30]``, 298.0 ps
     - +73.70
     - over +25.1
     - +5.31
   * - B
     - those of the Liberty views' sessions, without the board's driver
     - the sign-off's
     - the same, 301.6 ps
     - +68.94
     - over +29.0
     - +9.72
   * - C
     - ``func.sdc``
     - the views'
     - the same, 325.8 ps
     - +26.91
     - +21.18
     - +5.30
   * - D
     - ``func.sdc``
     - the sign-off's
     - the same, 329.4 ps
     - +22.84
     - +14.94
     - +9.71
   * - E, as signoff-11
     - ``func.sdc``, read after the parasitics
     - the sign-off's
     - ``u_re_ring.g_pair[1].g_bank[0].u_sram.rdata[15]``, 329.3 ps
     - +22.95
     - +15.06
     - +9.71
   * - F
     - ``func.sdc``, read after the parasitics
     - the views'
     - ``u_chan_est.vector_entries[0].stored[193]``, 324.9 ps
     - +27.88
     - +22.15
     - +5.30

In every session the worst setup path is inside the block, at
``u_idft.u_pass.u_butterfly.u_second_real.low_product[25]``, at +5.3 ps with the views' parasitics and +9.7 ps with the
sign-off's. The constraints and the order of reading move only the paths from inputs. The board's driver, which the
views' constraints leave out, takes the RE inputs out of the worst 200 endpoints. With ``func.sdc`` the sign-off's
parasitics read the RE input paths slower than the views' by 4 to 7 ps, the other way round from the inner path. The
reference register moves with the order of reading and the parasitics, because ``at_mean_arrival`` picks the register
nearest the mean clock arrival when the constraints are read. The top should take +5.3 ps as the block's worst setup at
SS in the open timer, with the views' parasitics that it receives (sessions A, C and F), and not the sign-off's +9.7 ps.
The two extractions follow the same rules and neither is known to be the closer one.

Any view is rebuilt from committed files by ``make views`` on a clean checkout, which builds the closed layout, the
spares, the recovery, the hold stage and then the views. ``make check`` prints the share of SLVT, LVT and RVT among the
placed standard cells (taps, fill and decap left out) and fails where the hand-off layout misses the product mix.
