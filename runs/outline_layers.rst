The 63% outline, the ECO's routing layers and the fourth hand-off layout
========================================================================

The mended RTL was laid out in the outline of the freeze, 449.820 x 281.610 um, which it fills to 68.3% at the
floorplan against the 63% of the requirements. The sign-off's die-area goal now allows 137,600 um2, so the outline
was sized to 63% of the present RTL and laid out once. That layout missed setup, and the hand-off layout stays in the
old outline. Its recovery had left nine nets with wires on M8 and M9, so the ECO's routing was mended and the
hand-off layout built again from the same closed layout.

The 63% outline
---------------

The floorplan script sized the outline from the present netlist's 34,124 um2 of standard cells with scan flops,
51,934 um2 of macros and about 14,800 taps: 468.720 x 292.410 um (137,057 um2, aspect 1.603) with channels of
26.300 um. It started at 63.1%, against 68.3% in the old outline (86,493 um2 of cells, taps and macros in both).
Run final-6 (``make final`` at 8 threads, 21 min, with the floorplan script taking the present netlist's area) took
it to GDS with the same settings as run final-5.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report at SS)
     - final-5, 449.820 x 281.610 um
     - final-6, 468.720 x 292.410 um
   * - starting utilization
     - 68.3%
     - 63.1%
   * - setup WNS
     - +11.94 ps
     - -17.04 ps
   * - setup TNS
     - 0
     - -0.167 ns
   * - endpoints under 0 ps
     - 0
     - 47

43 of the misses are accumulate registers of matrix lanes 0 and 3 (``stored_im``), whose one-cycle loop reaches
-9.8 ps, and one is an IDFT register at -0.22 ps. Three are the top bits of the ring's 32-bit parity counter, whose
worst path at
-17.04 ps runs from ``parity_error[1]`` through a ripple carry of 25 gates, and whose launching register is clocked
74 ps after the capturing one (365.7 against 291.7 ps of insertion). The flow's repair after global routing had left
39 endpoints short of its 10 ps margin. The wider die stretches
the lanes' and the ring's wires, and the tree, which spends skew on timing, put the parity counter's launch late.

The starting utilization stays a miss of the requirement, listed in the sign-off's pending list with this run's
figures. The floorplan script, the specification and the floorplan check keep the old outline.

Routing layers of the ECO
-------------------------

The hand-off layout of run final-5 had 54 wire segments and vias on M8 and M9, on 9 nets (3 clock, 4 spare tie
and 2 signal nets). None were in the spare stage's routed DEF, all were in the recovery's, so the recovery's routing
of its edits made them. Its session reads the layout from DEF, which carries no routing layers, and the router then
used every layer of the technology. Every ECO session now sets the flow's layers (signals M2 to M7, clocks M4 to
M7), and the detailed router of an edit is held to M2 to M7.

The fourth hand-off layout and its sign-off
-------------------------------------------

Run final-7 built the spare, recovery and hold stages again on final-5's closed layout, within ``make signoff
SIGNOFF_ARGS="--record -j 3"`` at 3a8b868 (run signoff-13). The spare stage left spare_c1052 out as before, the
recovery changed 73,050 flavours (73,062 in final-5), swapped 12 launching registers for hold and added 96 delay
cells, and routed 192 nets anew. The hand-off DEF has no wire or via on M8 or M9 (54 in final-5), and its Vt mix is
final-5's: SLVT 13.9%, LVT 21.5%, RVT 64.6% of 303,560 cells. ``make check`` passed every item but the listed
utilization, with +6.62 ps of setup and +9.89 ps of hold by the flow's final report, and every port arc of the five
Liberty views was within 1 ps of the block's timing.

At six jobs the sign-off had run out of the machine's 47 GB twice (run signoff-12); at three it peaked at 42 GB. Its
slack check's reports give setup +15.4 ps at SS in ``func`` and +1626.1 ps in ``shift``, and hold +9.4 ps at FF in both
modes. The timing audit at SS took 66 min in ``func`` and 68 min in ``shift``, one after the other.

The run ended in ``SIGNOFF PASS pucch_rx-spare: 30 passed; not applicable: antenna, rebuilt, levels, record``
after 4 h 51 min. Its routing check, the last to end (16,950 s), went through windows of the layout with the
router's checker, two of which showed spacing and end-of-line faults in a first pass, and passed 6 of 6 items with no
net above M7. The goals check passed hold (+9.4 ps against at least 6), leakage (3.220 mW against at most 3.3), die
area and cycles per vector, and the power and IR checks gave 211.1 mW and a drop of 0.80% on VDD and 0.75% on VSS,
as on final-5.
