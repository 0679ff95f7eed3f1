Own checks on bad inputs
========================

Each check that the project writes was run once on an input made bad on purpose, to see that it fails. The good
inputs are those of run route-gap-1.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan check (``make check``)
     - the placed DEF with ``s_desc_valid`` moved to the north edge and the east macro of ring pair 0 turned
       from N to FS
     - exit 1, ``FAIL pin_edge: 381 of 382 signal pins on M5 at the south edge, not: s_desc_valid`` and
       ``FAIL ring: ... pair 0 oriented MY MX``; the other 14 items passed
   * - route check (``make check``)
     - the flow's route metrics with 3 router violations and a worst hold slack of -4.2 ps
     - exit 1, ``FAIL route_drc: 3 violations after detailed routing`` and
       ``FAIL route_hold_slack: worst hold slack -4.2 ps``; setup stayed OPEN as listed
   * - floorplan check, lockup latch item
     - the placed DEF with the lockup latch moved onto ``aclk``
     - exit 1
   * - clock report (``make clock_final``)
     - no libraries given; an unknown corner; constraints that add a clock on an unconnected input
     - exit 1 in each case
   * - scan shift simulation (``make scan_shift``)
     - routed netlist copies with one flop's SE tied low (chain 5), the lockup latch's clock tied high, one SI
       tied low (chain 9), and two flops swapped between chains 3 and 7
     - chain 5 failed (measured 1,976 flops, 256 wrong bits), chain 14 failed (2,075 unknown bits), the trace
       failed (no driver after 1,311 flops, 700 flops on no chain), the trace failed (each chain starts at the
       other's scan input); with the original trace the swap gave lengths 2,018 and 2,004 for 2,011
   * - four-state simulation (``make four_state``)
     - an RTL copy without the reset of ``m_rpt_tvalid``; and the RTL before the fixes of run int-3
     - 7 of 16 outputs failed (``m_rpt_tvalid`` unknown for 16 cycles); 6 of 16 failed (stream last and user
       bits, AXI4-Lite response codes)
   * - reset test from random start states (``make reset_random``)
     - an RTL copy without the reset of the parity counter
     - both random-start runs failed on a ``PARITY_COUNT`` mismatch
   * - bench runs ``test=edge`` and ``test=axil`` (the de-rotator's edges, the reciprocal's exponent and a table
       read taken with its write)
     - the sign-off's RTL mutants 10 (a bit of the de-rotator's saturation constant), 21 (bit 4 of the reciprocal's
       exponent stuck at 1) and 25 (the clock of one table lane's gate inverted)
     - each caught: ``test=edge`` differed in symbols and SINR, ``test=axil`` read ``0x00547adf`` for the old word
       ``0x00ab7adf`` of ``0x588``
   * - reset test from random start states in the simulator (``make reset_random``)
     - the same RTL copy, given as ``RESET_RANDOM_RTL``
     - exit 2, all four runs failed on a ``PARITY_COUNT`` mismatch (reading 1, 1, 3,131,861,568 and
       3,539,940,245 after the first reset, expected 0)
   * - port-arc comparison of the views (``make port_arcs_bad``)
     - the SS view of the closed layout, written by the same session script, against the recovered layout's SS
       timing
     - exit 1, ``FAIL port_arcs: 914 of 1440 port arcs differ or are missing (tolerance 1.0 ps)``, largest
       setup difference -78.69 ps at ``s_re_tdata[42]``
   * - views manifest (``make views``)
     - views built before each view recorded its commit
     - exit 1, ``FAIL views_manifest: missing or empty: pucch_rx.gds.commit, ...``
   * - count of cells with two inputs on one net (``scripts/shared_inputs.py``, part of ``make port_timers``)
     - the hand-off netlist with only the RVT cells' LEF given
     - exit 1, ``shared_inputs: no LEF defines INVx1_ASAP7_75t_L (instance _7590_)``
   * - count of paths that enter such a cell by a shared pin (``scripts/shared_inputs.py --paths``)
     - the sign-off's own setup report at SS of run release-1, which gives no input pins
     - exit 1, ``shared_inputs: ... gives no input pin before clkbuf_0_clk_core/Y``
   * - port registers of the streams (``scripts/port_registers.py``)
     - the timing table of run release-1 at SS with the first ``sink`` row cut after the pin name; the same table
       without the rows of ``u_re_ingest.pin_data[46]$_DFF_P_/D``; a timing table that does not exist
     - exit 1 in each case, ``FAIL port_registers: ...:150511: unparsed sink row``, ``FAIL port_registers:
       s_re_tdata[46]: no setup slack for u_re_ingest.pin_data[46]$_DFF_P_/D`` and ``... cannot read ...: No such
       file or directory``
   * - timer sessions of run timer-gap-1 (``scripts/timer_gap.tcl``)
     - a SPEF path that does not exist
     - exit 1, ``timer_gap: cannot read build/views/missing.spef (TIMER_GAP_SPEF)``, before any file is read
   * - spare map (``scripts/spare_map.py``, part of ``make views``)
     - the trial layout of the solver's fix (run trial-1) without the list of the fix's spares
     - exit 1, ``spare_map: 107 spares could not be classed``, the first ``spare_region_decode_bufx6f_1
       (BUFx6f_ASAP7_75t_SL) is neither free nor used``
   * - sign-off session times (``scripts/session_times.py``)
     - a folder without session logs
     - exit 1, ``session_times: ... holds no session log``
   * - splice of routed nets (``scripts/def_splice.py``, part of ``make spares`` and ``make metal``)
     - the metal stage's net list with one net added that the routed DEF lacks
     - exit 1, ``def_splice: 1 nets are not in .../6_2_metal_route.def, the first no_such_net``
   * - routing with every other net held (``flow/eco/route_held.tcl``, part of ``make spares``)
     - spares placed by the free-track rule alone, which put flops whose own M2 shapes cross held wires (an
       attempt of run spares-1)
     - exit 1, ``routing violations are left``, 367 of them (278 shorts on M2 between spare flops and held nets)
   * - count of rewired nets (``scripts/wire_changes.py``)
     - the final DEF of the spare layout cut inside its NETS section
     - exit 1, ``wire_changes: .../cut.def: the file ends inside NETS``
   * - ECO capacity (``scripts/eco_capacity.py``)
     - a spare map of the hand-off layout with every free spare left out
     - exit 1, ``eco_capacity: ... lists no free spare``

The scan shift and four-state runs were on the 6-lane netlist of run route-gap-1 (chains of 2,011 flops).
Not seen to fail: two flops swapped within one chain, which nothing independent of the netlist records.
