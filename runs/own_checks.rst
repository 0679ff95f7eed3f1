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

Not yet seen to fail on a bad input: the scan chain items of the floorplan check (a broken or unbalanced chain).
