Hubeite-PUCCH integration notes
===============================

``pucch_rx`` is hardened as one flat block in ASAP7 and placed four times in the SoC, once per eight-branch sector
group. These notes give what the top level must provide and what it can expect from the block. The functions of the
ports and registers are in the Hubeite-PUCCH interface document, and the design itself in the Hubeite-PUCCH
specification.

The block handed off is the layout of run final-7, which ``make handoff`` built from ``rtl/`` as it stands, the
mended RTL, in four steps: the closed layout, spare cells in its free sites (``make spares``), the leakage recovery,
which swaps threshold voltage flavours and adds delay cells for hold without changing the logic, and the hold stage,
which times the recovered layout as routed and adds a delay cell in front of every endpoint still under its hold
target. Run final-7 kept the closed layout of run final-5 and ran the other three steps again, with every edit's
wires held to M2 to M7. No ECO patch and no fix in metal applies to it. The views are those of run views-13.

The whole sign-off of this layout, run signoff-13, passed every check that applies, among them equivalence, the
comparison with the RTL, the ``frozen`` comparison, routing, DRC, LVS, slack, power, IR drop and the goals. The
``antenna``, ``rebuilt`` and ``levels`` checks do not apply, and ``record`` wrote its figures without comparing them.
The DRC deck ran on 261 of the die's 1,305 windows. The kit has no LVS deck, so the LVS check traced the GDS's metal and
vias to the cells' pins and extracted no device. Every figure below names the run that made it.

Hand-off layout
---------------

.. list-table:: Threshold voltage mix of the placed standard cells, taps, fill and decap left out, spares and tie
   cells counted (``scripts/vt_mix.py`` on the final DEFs of the closed layout of run final-5 and the hand-off
   layout of run final-7)
   :header-rows: 1

   * - Layout
     - Cells
     - SLVT
     - LVT
     - RVT
   * - closed
     - 290,792
     - 22.0%
     - 29.8%
     - 48.1%
   * - hand-off
     - 303,560
     - 13.9%
     - 21.5%
     - 64.6%
   * - product mix
     -
     - at most 28%
     -
     - at least 30%

The hand-off layout adds 12,672 spare and tie cells (section Spare cells and ECO capacity) and 96 delay cells to the
closed one. The recovery changed the flavour of 73,050 cells. It kept the masters of the 5,334 cells of the clock
networks, clock gates among them, of the lockup latch, of the spares and of every tie cell, so the cells of the clock
tree are those of the closed layout. The sign-off's ``frozen`` comparison with the closed layout (run signoff-13) found
no change to the ports, pins, outline, placement, clock tree or logic outside the spares that it exempts. It counts
12,768 cells added, 73,062 resized, none moved and 1,345 nets routed anew. The 73,062 are the recovery's 73,050 flavour
changes and its 12 swaps for hold.

Of the 108 endpoints under their hold target at FF, the recovery mended 12 by swapping 12 launching registers towards
RVT. The other 96 each got a delay cell (``HB1xp67_ASAP7_75t_R``) in front of the pin, placed in free sites with every
other cell locked (recovery log of run final-7). The hold stage of run final-7 then timed the recovered layout as
routed, with its own extraction, and found no endpoint under its target, so it added no cell (hold stage log of run
final-7). Of the 96 delay cells, 93 stand in front of scan inputs, 2 in front of register data pins and 1 in front of a
write data pin of an RE ring SRAM (the cells' loads in the netlist of run final-7).

Leakage at TT is 3.220 mW for one instance and 12.88 mW for the SoC's four (power check of run signoff-13). The
SRAMs' Liberty gives 2.578 mW of it and the spares with their tie cells 0.125 mW. The goals check of run signoff-13
passed it against the configuration's goal of at most 3.3 mW, which it meets by 80 uW. The recovery's own report gives
3.164 mW (run eco-report-4, the Hubeite-PUCCH Vt report, section Leakage).

Timing margins
--------------

The block is to keep at least 6 ps of hold at FF in both modes at its own sign-off, because flat timing at the top
reads hold inside a block 4 to 6 ps worse than the block alone. The hand-off configuration holds this as a goal. The
worst margins of run signoff-13, split by where the path starts and ends (``scripts/port_margins.py`` on the run's
timing tables), are:

.. list-table:: Worst setup and hold slack in ps (run signoff-13)
   :header-rows: 1

   * - Mode, corner
     - setup inside
     - setup from inputs
     - setup to outputs
     - hold inside
     - hold from inputs
     - hold to outputs
   * - ``func``, SS
     - +15.4
     - +15.9
     - +65.0
     - +16.5
     - +31.1
     - +131.8
   * - ``func``, TT
     - +116.6
     - +108.7
     - +162.6
     - +15.6
     - +24.8
     - +83.8
   * - ``func``, FF
     - +169.8
     - +158.8
     - +209.9
     - +9.4
     - +15.2
     - +56.8
   * - ``shift``, SS
     - +2,183.4
     - +1,626.1
     - +3,656.9
     - +16.5
     - +31.1
     - +131.8
   * - ``shift``, TT
     - +2,277.5
     - +2,384.7
     - +3,754.4
     - +15.6
     - +24.8
     - +83.8
   * - ``shift``, FF
     - +2,330.7
     - +2,809.2
     - +3,801.7
     - +9.4
     - +15.2
     - +56.8

Inputs and outputs are timed against the port budgets of the section Port budgets. The worst setup path at SS ends at
``u_mtx_engine.g_lane[2].u_lane.g_bank[1].stored_re[119]`` (+15.4 ps, from ``accumulate_read_4[0][3]`` of the same
lane). The worst from an input starts at ``s_re_tdata[18]`` (+15.9 ps), and the worst to an output ends at
``s_re_tready`` (+65.0 ps). The worst hold from an input is at ``s_axil_wdata[17]`` (+15.2 ps at FF), and the RE inputs
have at least +15.3 ps there (``s_re_tuser[14]``).

The worst hold at FF, in both modes, is at the write data pin ``wd_in[24]`` of
``u_re_ring.g_pair[5].g_bank[0].u_sram.u_macro`` at +9.4 ps, driven from ``u_re_ring.write_word[219]`` through one
inverter, and ``wd_in[25]`` of the same macro has +11.3 ps. Both meet the 6 ps that the block keeps for the top. Run
signoff-13 records the worst as ``hold_slack_ns`` 0.009444, and its goals check passed it against the goal of at least
0.006. The recovery's own timer reads the worst hold at FF as +11.82 ps on the hand-off layout (run eco-report-4) and
+9.45 ps on the closed layout (run eco-report-3).

Outline and abutment
--------------------

.. list-table:: Block outline (final DEF of run final-7, LEF of run views-13)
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
     - M8 and M9
   * - signal pins
     - 382, on M5, south edge only
   * - supply pins
     - VDD and VSS, 42 M7 straps each

The block is meant to abut SRAM-heavy neighbours on its north, east and west edges without channels. It depends on no
routing outside its outline, and its RE ring runs flush with the north edge. Every signal pin is on the south edge, west
to east in the order of the uplink switch: descriptors, REs, clocks and resets at mid-edge, symbols, reports,
configuration, and scan at the east end. The specification's section Floorplan, power grid and clocking gives the pin
groups and the layout of the macros. The floorplan check of ``make check``, which holds the pins, their order, the
ring and the channels to the specification, passed every item in run final-7 except the starting utilization (68.27%
against 63%), which is listed as pending.

The LEF of the block comes from the routed layout with every layer that it occupies blocked over the whole block. The
closed layout routes nothing above M7, and the spare stage, the recovery and the hold stage of run final-7 held the
wires of their edits to M2 to M7. The routing check of run signoff-13 found no net above M7, and the final DEF of run
final-7 has no wire on M8 or M9. The LEF of run views-13 blocks M1 to M7 over the whole block and leaves M8 and M9
free, so the top's M8 straps of the section Power can cross the block.

Power
-----

The block has one supply, VDD at 0.7 V nominal (0.63 V at the slow corner), with VSS. Its supply pins are the
vertical M7 straps, 0.544 um wide, a VDD and VSS pair every 10.8 um (VDD at x = 3.024 + 10.8 k um, VSS at
x = 2.000 + 10.8 k um, k = 0 to 41). The top's grid must land on every one of them.

The static drop budget is 3% per rail from the top's bumps to the cells. The block is held to 2% from its M7 straps
(``ir_drop_pct`` in the sign-off's limits), so the top's grid down to the M7 straps may take 1%. The sign-off's drop
check assumes that the top crosses the block with M8 straps running east to west in VDD and VSS pairs every 21.6 um,
VDD centred 5.4 um and VSS 16.2 um above the block's south edge, with a V7 array wherever an M8 strap crosses an M7
strap of its own net. If the top's M8 pitch or position differs, the block's drop must be measured again with the
top's real landing points.

.. list-table:: Power and drop (run signoff-13, typical corner, workload activity)
   :header-rows: 1

   * - Item
     - Value
   * - total power on the workload
     - 211.1 mW as the power check counts it, 128.3 mW with each SRAM at its figure in the specification
       (below)
   * - leakage
     - 3.220 mW, of which 2.578 mW is the SRAMs' Liberty leakage and 0.642 mW that of the standard cells,
       0.125 mW of it in the spares and their tie cells
   * - static drop on VDD from the M7 straps
     - 0.80% (5.60 mV)
   * - static drop on VSS from the M7 straps
     - 0.75% (5.26 mV)

The SRAM figures rest on the fakeram views, which carry typical data only, so the power and drop are estimates.

SRAM power
~~~~~~~~~~

The power check adds two figures for every SRAM: the figure of its kind in the specification (section Power and IR
drop), which the sign-off's configuration gives it per macro, and the power that the fakeram Liberty gives at the
workload's activity. The three fakeram views differ only in widths and area. Each charges 1.345 pJ on every edge of
the clock pin, whether or not the macro is enabled, and 128.9 uW of leakage. At ``clk_core``'s 678.168 ps that is
3.967 mW of internal power at the clock pin of every SRAM, most of the internal power in the table below. The
switching of the read data nets is counted against the macro that drives them. Of the 127.77 mW that the check of
run signoff-13 counts in the 20 SRAMs, 45.0 mW are the specification's figures and 82.77 mW come from the Liberty.

.. list-table:: SRAM power on the workload at TT in mW, as the power check of run signoff-13 counts it (its table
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
     - 6.613 to 6.717, 93.11
     - 3.981, 55.73
     - 0.003 to 0.107, 0.58
     - 0.129, 1.80
   * - ``fakeram7_64x256``
     - ``u_chan_est.u_estimates``
     - 3.0
     - 7.102
     - 3.968
     - 0.006
     - 0.129
   * - ``fakeram7_64x256``
     - ``u_mtx_engine.u_weights``
     - 3.0
     - 7.121
     - 3.968
     - 0.024
     - 0.129
   * - ``fakeram7_256x32``
     - 4, ``u_idft.g_bank[0..3].u_store``
     - 1.0, 4.0
     - 5.103 to 5.116, 20.43
     - 3.972, 15.89
     - 0.002 to 0.015, 0.03
     - 0.129, 0.52
   * - all
     - 20
     - 45.0
     - 127.77
     - 79.55
     - 0.64
     - 2.58

The top should budget each SRAM at the specification's figure (2.5, 3.0 or 1.0 mW, 45 mW for the 20) and the block
at 128.3 mW on the workload at TT, or 513.2 mW for four instances. The Liberty part is a placeholder of the
fakeram generator. It is the same for a macro of 64 words as for one of 2,048, and it charges the clock pin of a
macro that is not enabled, so adding it to the specification's figure counts every SRAM twice. The check's 211.1 mW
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

.. list-table:: Insertion delay of the block's trees (run views-13)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - ``clk_core``, 36,392 registers
     - 255.1 to 360.3 ps
     - 195.1 to 268.4 ps
     - 162.3 to 226.6 ps
   * - ``clk_core``, 20 SRAM clock pins
     - 249.4 to 327.9 ps
     - 192.5 to 253.7 ps
     - 161.7 to 220.1 ps
   * - ``aclk``, 3,010 registers
     - 191.6 to 235.0 ps
     - 146.6 to 179.3 ps
     - 121.8 to 149.6 ps

Skew between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Any skew between the two pins that the top's tree leaves comes off the slack of the crossing paths. The worst
register-to-register slack of each crossing bounds it. ``scripts/clock_pins.tcl`` (``make clock_pins``) times the
hand-off layout with the parasitics of the sign-off at SS and FF in both modes and reports the worst setup and hold
slack of the paths launched at the registers of one clock and captured at those of the other. Run clock-pins-4 read
the parasitics of run signoff-13, and ``runs/clock_pins_handoff.tsv`` holds every row with its start and end points.

.. list-table:: Worst slack of the crossings between registers in ps (run clock-pins-4)
   :header-rows: 1

   * - Crossing
     - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``aclk`` to ``clk_core``
     - ``func``
     - +57.4
     - +86.9
     - +342.9
     - +25.5
   * - ``clk_core`` to ``aclk``
     - ``func``
     - +62.4
     - +119.4
     - +199.0
     - +66.4
   * - ``aclk`` to ``clk_core``
     - ``shift``
     - +4,379.2
     - +86.9
     - +4,664.7
     - +25.5
   * - ``clk_core`` to ``aclk``
     - ``shift``
     - +2,287.0
     - +119.4
     - +2,359.9
     - +66.4

A later capture clock adds to setup slack and takes from hold slack, and a later launch clock does the opposite.
If ``clk_core`` reaches its pin later than ``aclk`` by some skew, the ``aclk`` to ``clk_core`` paths gain that
skew in setup and lose it in hold, and the ``clk_core`` to ``aclk`` paths lose it in setup and gain it in hold. So
``clk_core`` may arrive at its pin up to 25.5 ps later than ``aclk``, the hold slack of ``aclk`` to ``clk_core`` at
FF (the setup of ``clk_core`` to ``aclk`` at SS would allow 62.4 ps). It may arrive up to 57.4 ps earlier, the setup
slack of ``aclk`` to ``clk_core`` at SS in ``func`` (the hold of ``clk_core`` to ``aclk`` at FF would allow
66.4 ps). In ``shift`` the window is 66.4 ps earlier to 25.5 ps later. The slacks already hold the sign-off's clock
uncertainty (20 ps for setup, 8 ps for hold), so the window is the margin left for the skew between the pins. The
worst paths are ``u_axil_regs.diag_load[23]`` to ``u_job_ctrl.entry_diag[3][23]`` for hold and
``u_axil_regs.count_clear[2]`` to ``u_job_ctrl.job_count[2]`` for setup.

The top must deliver both pins edge-aligned, balancing its own tree to the block's two clock pins and not to the
block's sinks. The block's trees already balance the crossings inside it, although its ``aclk`` tree is shorter than
its ``clk_core`` tree. Midway between the earliest and the latest arrival the difference is 94.4 ps at SS, 68.8 ps at
TT and 58.8 ps at FF (the insertion table above). A top that balanced to the sinks would hold ``aclk`` back by about
that difference, which puts ``clk_core`` that much early at its pin. At SS that is about 37 ps past the 57.4 ps of
setup that the ``aclk`` to ``clk_core`` paths have, and at FF it leaves about 8 ps of the 66.4 ps of hold of the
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
the late arrival, as the port budgets take it, and compared with the mean over the 36,392 ``clk_core`` registers,
326.9 ps. The distance runs from the pin to the register's placement origin. ``runs/port_registers_handoff.tsv``
holds the row of every port.

.. list-table:: Port registers of the streams at SS (run port-registers-6 on the final DEF of run final-7 and the
   timing of run signoff-13)
   :header-rows: 1

   * - Interface
     - Ports
     - Pin to register, min / median / max
     - Clock against the mean
     - Worst setup slack
   * - descriptors, in
     - 65: ``s_desc_data``, ``s_desc_valid``
     - 212.7 / 252.9 / 297.4 um
     - -7.3 to -2.5 ps
     - +24.7 ps (``s_desc_data[33]``)
   * - descriptors, out
     - ``s_desc_ready``, worst from ``u_desc_queue.ready``
     - 272.0 um
     - -11.0 ps
     - +82.1 ps
   * - REs, in
     - 87: ``s_re_tdata``, ``s_re_tuser``, ``s_re_tlast``, ``s_re_tvalid``
     - 24.0 / 212.9 / 299.1 um
     - -22.1 to +7.4 ps
     - +15.9 ps (``s_re_tdata[18]``)
   * - REs, out
     - ``s_re_tready``, worst from ``u_re_ingest.ready``
     - 157.7 um
     - -11.4 ps
     - +65.0 ps
   * - symbols, out
     - 42: ``m_sym_tdata``, ``m_sym_tuser``, ``m_sym_tlast``, ``m_sym_tvalid``
     - 82.9 / 120.8 / 151.8 um
     - -12.6 to -4.3 ps
     - +67.3 ps (``m_sym_tdata[2]``)
   * - symbols, in
     - ``m_sym_tready``, worst to ``u_sym_out.pins_beat[17]``
     - 113.5 um
     - -11.8 ps
     - +39.8 ps
   * - reports, out
     - 35: ``m_rpt_tdata``, ``m_rpt_tuser``, ``m_rpt_tlast``, ``m_rpt_tvalid``
     - 37.7 / 49.7 / 71.2 um
     - -11.6 to -4.3 ps
     - +89.3 ps (``m_rpt_tdata[10]``)
   * - reports, in
     - ``m_rpt_tready``, worst to ``u_rpt_out.pins_beat[8]``
     - 40.8 um
     - -5.0 ps
     - +38.7 ps

The worst input path of the streams is ``s_re_tdata[18]`` at +15.9 ps. Its register ``u_re_ingest.pin_data[18]`` is
placed 234.1 um from the pin, and two inverters of the layout's repairs (``INVx3`` and ``INVx4``) stand between them.
From the end of the input delay to the D pin the path takes 214.0 ps, 54.7 ps of it in the last wire. Its register's
clock is 15.9 ps before the mean, and the setup check takes it at 289.6 ps against the 352.1 ps of the reference
register from which the input delay counts (path report of run signoff-13 at SS). A register placed at its pin would
lose most of this path, but moving the port registers needs a new closed layout, with the registers held at their
pins before the clock tree, then routing, the recovery and the hold stage again. Such a layout must be checked again
for hold at the inputs, whose margin at FF (+15.3 ps for the RE inputs, run signoff-13) rests partly on the same
delay.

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

The block has 16 scan chains of 2,462 or 2,463 flops between ``scan_in[15:0]`` and ``scan_out[15:0]``, 39,401 scan
flops in all, stitched by location. Each chain inverts the data at every stage, because the kit's scan flop has only
an inverted output, so a chain of an odd number of flops returns the shifted pattern inverted. One chain passes from
``clk_core`` to ``aclk`` through a lockup latch. ``scan_en`` selects the shift path of every flop, opens every clock
gate through its test enable and holds every SRAM chip enable off. In shift both clocks come from their ports at
200 MHz. The block has no test controller, no compression and no memory test, so the SRAMs must be tested through
their functional ports. The 1,056 spare flops (``DFFHQNx1``, no scan twin) sit outside the chains and the clock tree,
with their clock and data tied low.

The chain lengths are those that ``scripts/scan_trace.py`` traced in the hand-off netlist of run final-7. The scan shift
simulation that run final-7 ran on that netlist (``make scan_shift``) measured the same lengths and shifted a pattern of
2,527 bits through every chain with no mismatch.

RTL for simulation
------------------

The SoC simulates ``pucch_rx_rtl.sv`` of the hand-off views. It is ``rtl/`` itself, the files of ``design.json`` in
compile order in one file, which ``make views`` writes and lists with its SHA-256 in the views' manifest. The solver's
fix is part of ``rtl/``, so no patch applies. The SRAM macros' models are not in it. The block's testbench takes them
from ``tb/models`` and ``rtl/fakeram7_64x256.sv``, and the top uses its own.

It is the RTL that the sign-off's rtl check holds the layout against. In run signoff-13 that check proved 120,112 of its
121,097 compare points equal and left the other 985 to 64 random runs of 20,000 cycles, which found no difference.

Spare cells and ECO capacity
----------------------------

The layout carries 11,616 spare cells and 1,056 tie cells, 12,672 cells or 4.2% of its standard cells, placed after the
closed layout was routed and before the leakage recovery (the specification, section Spare cells). They form 1,056
clusters of eleven spares, one of each kind below, on a grid over the logic band and the channel rows, denser where the
cells are. Each cluster has a ``TIELOx1`` that drives every input of the cluster, and every output is open. The spare
stage of run final-7 left out one cluster (``spare_c1052``), whose tie net kept routing violations at pins walled in by
held wires after its first round, and placed the other 1,056 in its second. There is no ECO region, and no fix uses a
spare. Every spare is named ``spare_*`` and is ``dont_touch`` until a fix uses it. The spare map of the hand-off views
gives every spare's cluster, master, place and state (free, used or tie).

.. list-table:: Spares of the hand-off layout by kind (spare map of run views-13)
   :header-rows: 1

   * - Kind
     - LVT
     - SLVT
     - Used
   * - ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx6f``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO22x1``,
       ``OA22x2``, ``DFFHQNx1``
     - 340 each
     - 716 each
     - none
   * - ``TIELOx1`` (tie cells)
     - 340
     - 716
     -

A fix made later in spares and metal has to find spares of its kinds near the registers that it changes, and those
registers need the setup slack for a gate and its wire. A spare gate costs 20 to 25 ps at SS before its wire, and a
detour of 10 to 30 um another 12 ps or more (the estimates made for the solver's fix of release 1.1). No capacity is
claimed beyond the table below. It gives for each unit the free spares of one generic kind within 30 um of any of the
unit's registers, and the unit's registers by setup slack at SS in ``func``. Every generic kind has about as many near
each unit as ``NAND2x1``, and ``runs/eco_capacity_handoff.tsv`` gives the full table per kind.

.. list-table:: ECO capacity per unit (run eco-capacity-5 on the final DEF of run final-7, the spare map of run
   views-13 and the timing of run signoff-13; free ``NAND2x1`` within 30 um of the unit's registers, and its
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
     - 20,745
     - 851
     - 0
     - 56
     - 5,941
     - 6,634
     - 7,553
     - 561
   * - ``u_chan_est``
     - 3,586
     - 349
     - 0
     - 0
     - 341
     - 703
     - 2,540
     - 2
   * - ``u_idft``
     - 3,445
     - 168
     - 0
     - 2
     - 413
     - 708
     - 2,289
     - 33
   * - ``u_axil_regs``
     - 3,009
     - 104
     - 0
     - 0
     - 0
     - 2
     - 3,007
     - 0
   * - ``u_combiner``
     - 1,900
     - 221
     - 0
     - 1
     - 207
     - 458
     - 1,228
     - 6
   * - ``u_job_ctrl``
     - 1,854
     - 127
     - 0
     - 0
     - 92
     - 343
     - 1,408
     - 11
   * - ``u_dmrs_gen``
     - 1,761
     - 177
     - 0
     - 0
     - 130
     - 184
     - 1,427
     - 20
   * - ``u_re_ingest``
     - 1,209
     - 292
     - 0
     - 2
     - 42
     - 206
     - 959
     - 0
   * - ``u_re_ring``
     - 918
     - 319
     - 0
     - 0
     - 12
     - 46
     - 860
     - 0
   * - ``u_desc_queue``
     - 400
     - 59
     - 0
     - 1
     - 31
     - 34
     - 334
     - 0
   * - ``u_despread``
     - 395
     - 66
     - 0
     - 0
     - 78
     - 163
     - 154
     - 0
   * - ``u_sym_out``
     - 95
     - 64
     - 0
     - 0
     - 18
     - 30
     - 47
     - 0
   * - ``u_rpt_out``
     - 74
     - 41
     - 0
     - 0
     - 7
     - 62
     - 5
     - 0
   * - ``u_core_reset``
     - 9
     - 76
     - 0
     - 0
     - 0
     - 0
     - 9
     - 0
   * - ``u_axil_reset``
     - 1
     - 13
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0

The matrix engine holds 20,745 registers, of which 56 have under 25 ps of setup at SS and 5,941 between 25 and
50 ps, so a later fix there is limited by slack more than by spares. A fix on a register with 25 to 50 ps can take
one spare gate beside it, not a chain of them. "Not timed" counts registers for which the sign-off's timing table
gives no setup slack at the data pin. Their reason was not read.

Hand-off views
--------------

``make handoff`` builds the hand-off layout from the closed one, and ``make views`` writes every view from it. The
views read the hand-off database through the make variable ``HANDOFF_VARIANT``, whose default is the spare layout.
The views are not kept in the repository. ``make views`` writes a manifest beside them
(``build/views/manifest.tsv``) with every file's size, SHA-256, the commit that built it and its session. Run
views-13 was the ``make views`` of run final-7, started at commit 3a8b868 with uncommitted edits in the working tree.
Commits that touch no file under ``rtl/`` landed while it ran, so the manifest gives 3a8b868-dirty for the stream, the
LEF, both netlists, the SPEF and the SS and TT Liberty views, and 1ad1277 for the other seven. Its RTL view is ``rtl/``
of 1ad1277 byte for byte.

.. list-table:: Views (``build/views``)
   :header-rows: 1

   * - View
     - Content
     - Written by
   * - ``pucch_rx.gds``
     - the hand-off layout with the kit's cell and macro layouts merged in
     - the flow's stream of the hand-off layout, copied
   * - ``pucch_rx.lef``
     - abstract of the block, pins on M5, VDD and VSS as the M7 straps, M1 to M7 blocked (section Outline
       and abutment)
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
clock), with a tolerance of 1 ps. In run views-13 every arc of every view lies within it.

.. list-table:: Port-arc comparison of run views-13 (``build/views/port_arcs_*.txt``)
   :header-rows: 1

   * - View
     - Arcs
     - Largest difference of a setup or hold arc
     - Largest difference of a delay arc
   * - SS
     - 1,440
     - 0.01 ps
     - +0.81 ps, latest delay of ``scan_out[15]`` (rise, ``aclk``)
   * - TT
     - 1,440
     - 0.01 ps
     - +0.59 ps, latest delay of ``m_sym_tdata[12]`` (fall)
   * - FF
     - 1,440
     - 0.01 ps
     - +0.62 ps, latest delay of ``m_sym_tdata[23]`` (rise)
   * - shift SS
     - 1,448
     - 0.01 ps
     - +0.81 ps, latest delay of ``scan_out[15]`` (rise, ``aclk``)
   * - shift FF
     - 1,448
     - 0.01 ps
     - +0.62 ps, latest delay of ``m_sym_tdata[23]`` (rise)

The views are written by the layout tool's timer, which adds a delay where two inputs of one cell lie on one net and
so switch together. The open timer that the sign-off's timing runs has no such term. On release 1.0's layout this made
the views' setup and hold constraints at ``m_rpt_tready`` and ``m_sym_tready`` 5.3 to 7.8 ps larger than the open
timer read them (run port-timers-1), so the views were the more pessimistic there. It was not measured again on the
hand-off layout.

Run timer-gap-5 timed the hand-off DEF in the open timer at SS in ``func`` with ``scripts/timer_gap.tcl``, in the six
sessions of ``make timer_gap``, which exchange one input at a time. Session E, with the sign-off's constraints,
parasitics and order of reading, gives the slack of run signoff-13 within 0.001 ps at each of the 400 endpoints that it
lists. The sign-off's parasitics are those of run signoff-13. ``runs/timer_gap_handoff.tsv`` holds the figures.

.. list-table:: Setup slack at SS in ps, mode ``func``, on the hand-off layout (run timer-gap-5, the SPEF of run
   views-13 or of run signoff-13)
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
     - ``u_re_ingest.fifo_beat[1][73]``, 318.0 ps
     - +140.70
     - over +25.1
     - +7.21
   * - B
     - those of the Liberty views' sessions, without the board's driver
     - the sign-off's
     - the same, 320.0 ps
     - +144.34
     - over +28.2
     - +15.44
   * - C
     - ``func.sdc``
     - the views'
     - the same, 346.2 ps
     - +59.15
     - +16.08
     - +7.21
   * - D
     - ``func.sdc``
     - the sign-off's
     - the same, 347.9 ps
     - +62.46
     - +20.41
     - +15.44
   * - E, as signoff-13
     - ``func.sdc``, read after the parasitics
     - the sign-off's
     - ``u_combiner.staged_weights[43]``, 352.1 ps
     - +58.28
     - +16.24
     - +15.44
   * - F
     - ``func.sdc``, read after the parasitics
     - the views'
     - ``u_combiner.x_sum[0][12]``, 348.2 ps
     - +57.20
     - +14.12
     - +7.21

In every session the worst setup path is inside the block, at
``u_mtx_engine.g_lane[2].u_lane.g_bank[1].stored_re[119]``, at +7.2 ps with the views' parasitics and +15.4 ps with the
sign-off's. The constraints and the order of reading move only the paths from inputs. The board's driver, which the
views' constraints leave out, takes the RE inputs out of the worst 200 endpoints. With ``func.sdc`` the sign-off's
parasitics read the RE input paths 3 to 4 ps faster than the views', and the inner path 8.2 ps faster. The reference
register moves with the order of reading and the parasitics, because ``at_mean_arrival`` picks the register nearest
the mean clock arrival when the constraints are read. The top should take +7.2 ps as the block's worst setup at SS in
the open timer, with the views' parasitics that it receives (sessions A, C and F), and not the sign-off's +15.4 ps.
The two extractions follow the same rules and neither is known to be the closer one.

Any view is rebuilt from committed files by ``make views`` on a clean checkout, which builds the closed layout, the
spares, the recovery, the hold stage and then the views. ``make check`` prints the share of SLVT, LVT and RVT among the
placed standard cells (taps, fill and decap left out) and fails where the hand-off layout misses the product mix.
