Floorplan of the 128x64 derivative's lane
=========================================

The derivative's lane keeps the outline of the other products (106.704 x 113.400 um) and its pin order, and replaces each reorder bank's two 256x32 by two 128x64 split by depth. A ``fakeram7_128x64`` is 16.72 x 21.6 um with its 138 signal pins on M4 along one 21.6 um edge, about one pin every 0.156 um, against 75 pins along the 42 um edge of a 256x32. A bank of two therefore has 276 pins and 203 nets on 43.2 um of pin edge, where the 256x32 bank had 139 nets on 84 um. The arrangement was worked out from these sizes and judged by routing trials of the placed lane (``make GRADE=128x64 lane-route-trial``: global route, then 20 rounds of detailed route, with no clock tree and no hold repair), before the lane went through the rest of the flow.

Arrangement
-----------

Each bank stands as a stack of its two macros at the lane's west (bank 0) or east (bank 1) edge, flush with the spine edge, the lower half below the upper and 0.288 um apart as in the other products, with the pins facing into the lane. The stacks span y = 69.888 to 113.376 um. Since each stack is 16.72 um wide, the lane's pins between them move inward with them, to x = 20.72 to 85.98 um, in the same order. The CDF memory keeps its orientation (pins west) and stands on the far edge, 84 um high, so it overlaps the stacks in height by about 14 um. In that band bank 0's pin edge faces the CDF memory's pin edge, and bank 1's pins face its back.

The outline now comes from the settings and not from the synthesized area. At the lane's 54% utilization the derivative's area (3,740 um2 of cells, 2,849 um2 of memories) would give 107.136 x 113.940 um, so the floorplan prints that figure and places the fixed outline, at 54.7%.

Trials
------

.. list-table:: Routing trials of the placed lane (netlist of the folded RTL)
   :header-rows: 1

   * - lane
     - CDF memory
     - room, bank 0 to CDF / CDF to bank 1 (um)
     - overflow over the adjusted capacity (tracks)
     - die above 100%
     - tightest area
     - router violations, first round / last
   * - 800 MHz, for reference
     - centred
     - 
     - 165
     - 1.0%
     - (57.0, 103.7) um, 105%
     - 2,912 / 0
   * - derivative, first sketch
     - centred (x = 44.99 um)
     - 28.3 / 28.3
     - 905
     - 3.6%
     - (44.5, 84.4) um, 116%
     - 2,981 / 0
   * - derivative, chosen
     - 6 um east (x = 50.99 um)
     - 34.3 / 22.3
     - 457
     - 2.9%
     - (49.0, 82.1) um, 113%
     - 3,203 / 0

The room is measured between the macro edges, before the 2 um halos. The first sketch routed without a violation. Its crowding lay north of the CDF memory's north-west corner and in columns under the lane's pins, where the traffic between the spine edge and the logic on both sides of the memory passes, and not along the banks' pin edges, which stayed free of overflow in both trials (pictures below). Bank 0's side of the memory carries the nets of two pin edges, bank 0's and the CDF memory's, and bank 1's side those of one. The second trial therefore moved the memory east by 6 um, which halved the overflow and lowered the tightest area from 116% to 113%. A turned memory was not tried, since a turned M4 pin edge left 423 router violations in the CDF trial of the first release (:doc:`lane_cdf_trial`). The CDF memory's shift is the setting ``cdf_shift`` of the lane (``flow/encoder_lane.tcl``), which names the derivative only.

.. figure:: encoder_lane_128x64_route_trial_centred.png

   First sketch: congestion of the global route trial over the placed lane, the memories' signal pin edges in dark grey (``scripts/route_trial_picture.py``, from the trial's own placement exported from its database).

.. figure:: encoder_lane_128x64_route_trial.png

   Chosen arrangement, CDF memory 6 um east of the middle (``make GRADE=128x64 lane-trial-picture``).

.. figure:: encoder_lane_128x64_route_trial_pins.png

   Chosen arrangement, the band between bank 0's pin edge and the CDF memory (x = 14 to 50 um, y = 60 to 113.4 um).

.. figure:: encoder_lane_route_trial.png

   The 800 MHz lane's trial, for comparison.

Full layout
-----------

Both arrangements were taken through the whole lane flow (clock tree, repair with the 40 ps setup margin, global and detailed route). Each routed without a violation. At global route the first sketch left 1,523 tracks over the adjusted capacity (7.2% of the die above 100%), and the chosen arrangement 971 (5.5%), against 360 (2.3%) in the 800 MHz lane. Sign-off was run on the chosen arrangement only:

::

   figures: ... die_area_um2=12100 core_area_um2=12043 cell_area_um2=4838.9 wire_length_um=2.6219e+05
            power_mw=27.053 period_ns=1.25 setup_slack_ns=0.082914 hold_slack_ns=0.007697 ...
   SIGNOFF FAIL encoder_lane_128x64 (not signed off): 28 passed; failed: record; ...

The record check failed only because the configuration had no row in ``runs/signoff.csv`` yet. The lane keeps the goal of 12,101 um2 (12,100 um2).

The power grid, the spare grid, the scan chains and the clock plan are those of the 800 MHz lane, laid by the same scripts for the new macro places. The spare stage placed 20 clusters with no standard cell farther than 25 um from one (worst 21.1 um). Timing of the bank read path is in :doc:`lane_128x64_timing`.

Not done: no arrangement with the CDF memory further east, or with the stacks away from the spine edge, was tried, since the second trial routed with room to spare at the banks' pin edges. The trials have no clock tree or hold repair, so their overflow counts only compare arrangements.
