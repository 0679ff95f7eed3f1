IDFT store gap
==============

Run ci-1 left 8 M4 spacing violations after detailed routing, all on the row where the top edge of the IDFT store
meets the lowest supply stripe of the ring above it. The store's top M4 stripe and the ring's lowest stripe are of
opposite nets, and the single track between them was less than the 0.072 um spacing of wide M4.

The store now sits two M4 tracks (0.096 um) under the ring instead of one. Run route-gap-1 is the same netlist
(194,288 cells) placed and routed again with that change alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ci-1
     - route-gap-1
   * - router violations
     - 8
     - 0
   * - setup WNS at SS (ps)
     - -134.1
     - -112.2
   * - setup TNS at SS (ns)
     -
     - -284.4
   * - hold WNS at FF (ps)
     - -1.4
     - 1.4

The floorplan check passes on route-gap-1 as before. The setup change comes from the placer's different start and
is not a result of the gap. Setup is still missed on 7,221 endpoints.
