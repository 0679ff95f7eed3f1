SRAM clocks, global-route overflow and scan hold
================================================

All runs below take the same netlist (194,288 cells, ``MATRIX_LANES`` = 6) to GDS, except the flow-grt rows, which
stop after global routing. Route-gap-1 was repeated first and gave the same figures as before.

SRAM clocks
-----------

On route-gap-1 the ring SRAMs were clocked up to 100 ps after their registers. Each SRAM clock pin had been hung on
the leaf net of the nearest register, and that leaf's buffer could stand 77 um away across the ring
(``clknet_leaf_164_clk_core``, buffer at x = 95.8 um, pin at x = 20.3 um). The SRAM pin loads 25 fF, so the leaves
that carried one were slow for their registers too::

   clkbuf_leaf_199_clk_core/Y (BUFx6f_ASAP7_75t_SL)                 79.2  328.1
   u_re_ring.g_pair[6].g_bank[1].u_sram.u_macro/clk (fakeram7_2048x39)  57.7  385.8

Each SRAM now has a BUFx12f of its own beside its pin, fed from the net of the nearest leaf buffer. A first try
with a copy of that leaf buffer (BUFx4 to BUFx10) still took 82 ps to drive the pin, hence the stronger cell.

Global-route overflow
---------------------

The overflow of route-gap-1 lay mostly along the west edge of the estimates SRAM under junction 3, where every
estimate net crossed the macro on M6 (capacity 6 a gcell), because the estimator's logic is placed east of it. A
soft blockage in front of the pin edge changed nothing (209 edges). Swapping the estimates and the weights
moved the hotspot off the macro but left 211 edges, spread over the matrix engine's area, 76 of them on M6 and
32 on M7 with M5 at 11 % of its tracks. The platform holds back a quarter of every layer for pin access. With a
tenth on M5 to M7 the overflow fell to 6 edges, all on M2 to M4, and with a tenth on M4 to M7 to 1 edge. The
incremental routes after hold repair add 7 more, each one track over, at the channel mouths of pairs 1 and 2.
Detailed routing ends with no violation.

Scan hold
---------

Flow-1 missed hold by 1.8 ps at the fast corner on an ``aclk`` scan hop (``u_axil_regs.table_data[11]`` QN into
the next flop's SI), which global routing had left at +1.1 ps. Hold repair ends about 1 ps over zero whatever the
margin: with a margin of 20 ps (flow-2) it placed 8,345 hold buffers at the tree instead of 2,978, and the routed
hold was still -0.14 ps. The margin is back at 10 ps, and after global routing every SI still under it gets one
buffer in front of it (flow-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-gap-1
     - flow-1
     - flow-2
     - flow-3
     - flow-4
   * - global-route overflow, first route (edges)
     - 182
     - 1
     - 2
     - 1
     - 1
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - setup WNS at SS (ps)
     - -112.2
     - -118.1
     - -123.1
     - -119.1
     - -104.3
   * - setup TNS at SS (ns)
     - -284.4
     - -425.4
     - -385.3
     - -429.2
     - -307.2
   * - hold WNS at FF (ps)
     - 1.4
     - -1.8
     - -0.14
     - 3.3
     - 4.3
   * - ``clk_core`` registers at SS (ps)
     - 264.5 to 336.7
     - 269.9 to 321.5
     -
     - 269.9 to 320.2
     - 249.2 to 292.4
   * - ``clk_core`` SRAM pins at SS (ps)
     - 292.8 to 361.9
     - 283.4 to 314.4
     -
     - 283.0 to 312.2
     - 257.8 to 292.1
   * - ``clk_core`` skew at SS, SRAMs counted (ps)
     - 97.4
     - 51.5
     -
     - 50.2
     - 43.2

The mean ``clk_core`` insertion at SS rose from 282.5 to 292.8 ps on flow-1 and fell to 266.0 ps on flow-4, and
that of ``aclk`` went from 229.8 to 238.5 and 224.9 ps, with each new placement. Setup WNS is 6 ps worse on flow-1 and its TNS 141 ns worse. The failing paths are still
the one-cycle multipliers, with 520 to 630 ps of logic, so the change follows the placement, which moved with
the macro swap, and not the tree. The adverse skew on the failing registers' worst paths averaged 20.4 ps over
358 registers on route-gap-1 and 17.4 ps over 377 on flow-3, but 21.2 ps over the worst 50 against 15.3, and the
worst path of flow-3 (``u_mtx_engine.g_lane[5].u_lane.norm_re_2[27]``) has 43.8 ps of it.

The report on the built tree reads more insertion than the routed tree has (``clk_core`` at SS 333.5 to 409.7 ps
on flow-3, against 269.9 to 320.2 routed), because its placement estimate prices every clock wire at the mixed
27 ohm/um, trunks too.

Sign-off's power and IR check on the layout of flow-1, fed at the 546 points per rail of the specification's
power section, passed::

   PASS  power        4 of 4 items passed, 1222 s
   PASS  ir           2 of 2 items passed, 1991 s
   figures: power_mw=216.83
   Percentage drop  : 0.78 %   (VDD)      Percentage drop  : 0.77 %   (VSS)

Sign-off's timing group on flow-3 passed hold in every mode and corner and failed setup at SS (-122.6 ps, 8,253
of 66,125 endpoints), the slew limit on 29 pins of the repair's inverter trees (up to 374 ps against 320) and the
port buffer rule on ``scan_en``, which the flow gives no port buffer while it is under case analysis. Flow-4 adds
a buffer at ``scan_en`` in the scan stage and has the repair aim 20 % under the slew limit. The placement's repair
removed that buffer again (none in the placed DEF, and ``scan_en`` drives 8 scan enables directly), so the port
buffer rule is still open. Its setup WNS is
-104.3 ps, and the flow's own report still finds 2 pins of the ``scan_en`` tree over the limit (344 ps at
``u_chan_est.u_output_gate.u_icg/SE``). Sign-off was not run on flow-4.

The power and IR check was not repeated on flow-3 or flow-4, whose power will differ a little from flow-1's. The route check on flow-3
passes every item but the listed setup miss, and prints SLVT 20.9 %, LVT 22.8 %, RVT 56.4 %. The floorplan check
passed on flow-1, and failed as it should on a copy of its placed DEF with the lockup latch moved onto ``aclk``.
The clock report failed as it should with no libraries for its corner and with an SDC that adds a clock on an
unconnected input.
