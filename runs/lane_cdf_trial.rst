Routing trial of the CDF memory's placement
===========================================

The specification lays the CDF memory along the lane's far edge, turned so that its pins face the spine, if a global-route trial reaches its pins cleanly, and otherwise stands it between the logic with its pin edge toward the mapper. Both placements were taken through the lane flow to detailed placement and then routed, globally and in detail, before any clock tree. The netlist is the lane at a substream FIFO depth of 24 (20,107 cells, 20 scan chains), the outline 106.704 x 113.400 um, and the bank stacks are the same in both. A floorplan setting chose between the two at the time, and ``make lane-route-trial`` routes the placed lane. Once the standing placement was chosen, the setting and the turned placement left the floorplan script.

Turned along the far edge (R270), the memory's global route was clean, but the detailed router could not reach its pins. Every violation lay in the band along the turned pin edge:

::

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [WARNING DRT-9910] 423 violations are left after 5 rounds; this layout does not close.

   211 Short on M4, 142 Metal Spacing on M4, 50 Corner Spacing on M4, 20 Short on M3,
   all between y = 15.5 and 20 um, along the memory's pin edge

The memory's pins are small M4 squares on one long edge, and the M4 supply stripes inside it end 0.016 um from them. Standing, each pin leaves on a horizontal M4 track. Turned, M4 runs along the edge, so every access wire passes the ends of the supply stripes. A global route does not model pin access, so it cannot show this.

Standing between the logic (R0, pins facing west), the same lane routed without a violation. Its global route is more crowded round the north end of the memory, where the west and east halves of the lane meet:

::

   [INFO GRT-9038] Overflow: 539 tracks on 534 gcell edges, 447 edges short of tracks.
   [INFO GRT-9011] Tightest area (39.9, 82.1) (42.2, 84.4) um: 107% of what detailed routing can fill; 1.3% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

An earlier trial at a depth of 16 had left two violations where the two memories of a bank abut, on the pin next to the join. The memories of a bank have stood 0.288 um apart since, and that trial's two violations were gone.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS at placement (ps)
     - global overflow (tracks)
     - violations after detailed route
   * - turned, far edge
     - +78.2
     - 1
     - 423
   * - standing, between the logic, pins west
     - +64.0
     - 539
     - 0
   * - standing, between the logic, pins east
     - +37.9
     - 1,276
     - 0

The memory therefore stands between the logic, with its pins to the west, where the placer put the mapper and the crowding is less. A soft blockage above its north end, tried to ease the crowding there, moved the tightest spot nowhere and was dropped. The trial had no clock tree and no hold repair, so the crowding near the memory's north end is to be watched when the lane is routed for real.
