Floorplan of the compact lane
=============================

The compact product lays the 800 MHz lane out at 62% of a smaller outline. The 800 MHz lane as synthesized has 3,714.7 um2 of standard cells and 2,809.0 um2 of memories; at 62% that is 10,522 um2, against 12,100 um2 of the 800 MHz lane (106.704 x 113.400 um). The top keeps its spine (9.99 um), channels (8.208 um) and strips (9.936 um, north 4.05 um), so a die of about 3:2 needs a nearly square lane.

Outline
-------

The outline is set on the grid rather than rounded up from the area: 98.928 x 106.380 um, 229 width steps of 0.432 um and 394 rows of 0.27 um, 10,524.0 um2 against the goal of 10,530 um2. The rows stop one row short of the south and north edges, as in every product, so the rows are 105.840 um high and the floorplan stage reports 62.3% of them taken by cells and memories (``make GRADE=compact lane-floorplan``; the floorplan check reads 62.3% against the compact lane's own target of 62% with a tolerance of 1%). The die that it gives is 333.072 x 226.800 um (75,540.7 um2, ratio 1.469), against the goal of 75,700 um2.

The settings that the compact product changes are keyed by product in ``flow/encoder_lane.tcl`` (``product_settings``: outline, utilization, placement density 0.70; ``cdf_shift``: 4 um), and the other three products keep their values of release 3.0.

.. list-table:: Room in the lane, 800 MHz and compact
   :header-rows: 1

   * - quantity
     - 800 MHz lane
     - compact lane
   * - band between the CDF memory's north end and the spine edge
     - 29.4 um
     - 22.4 um
   * - room from bank 0's pin edge to the CDF memory's pin edge / from the CDF memory to bank 1
     - 36.6 / 36.6 um (centred)
     - 36.7 / 28.7 um (4 um east); 32.7 / 32.7 um centred
   * - pin span for 328 signal pins (pins start 12.36 um in from each edge)
     - 81.98 um
     - 74.21 um
   * - standard cells placed (floorplan check) and routed (without memories, taps and fill)
     - 22,168 and 24,133
     - 22,036 and 23,584 (chosen arrangement)

Trials
------

Both arrangements keep the 800 MHz lane's: the bank stacks at the west and east corners of the spine edge with their pins facing in, the CDF memory on the far edge with its pins west, the lane's pins between the stacks in the same order. The first trial puts the CDF memory 4 um east of the middle, since bank 0's side carries two pin edges (bank 0's and the CDF memory's) and moving the memory east halved the derivative's overflow in release 3.0 (:doc:`lane_128x64_floorplan`); the second keeps it centred for comparison. Both place at a density of 0.70, since 62% of the outline is about 67% of the free rows once the memories' halos are taken, above the 0.62 of the other products. Each placed lane was routed by ``make GRADE=compact lane-route-trial`` (global route, then up to 20 rounds of detailed route, with no clock tree and no hold repair) in the working build of commit e9016fa, the centred one in a copy of that tree with ``cdf_shift`` for the compact product removed.

.. list-table:: Routing trials of the placed compact lane
   :header-rows: 1

   * - arrangement
     - overflow over the adjusted capacity (tracks)
     - congested gcells (share of the die)
     - tightest gcell
     - router violations, first round / last
   * - 800 MHz lane, for reference (its trial again in this build, equal to the release 3.0 record)
     - 165
     - 136 (0.4%)
     - (44.7, 84.1) um, 150%: 15 of 10, at the CDF memory's north-west corner
     - 2,912 / 0
   * - compact, CDF memory 4 um east (x = 45.104 um)
     - 1,920
     - 1,122 (3.5%)
     - (44.7, 84.1) um, 150%: 15 horizontal tracks used of 10, at the CDF memory's north-west corner
     - 4,178 / 0
   * - compact, CDF memory centred (x = 41.104 um)
     - 2,422
     - 1,300 (4.0%)
     - (51.6, 97.8) um, 157%: 11 of 7, in front of the pins
     - 4,068 / 0

The overflow is the sum of the global router's congestion figures over its report, as ``scripts/route_trial_picture.py`` prints it, and the tightest gcell is the one whose usage over capacity in one direction is highest. That figure falls on the gcells that a memory's halo cuts short, whose capacity is small: the 800 MHz lane and the chosen arrangement have the same tightest gcell at the CDF memory's corner, and the counts of overflow and congested gcells tell the arrangements apart. Both trials routed without a violation. In both, the crowding lies where the plan expected it: in the band between the CDF memory's north end and the lane's pins, which every route between the pins and the logic on either side of the memory crosses, and along the columns under the pins. The banks' pin edges stay free of overflow in both. With the memory 4 um east, the crowding splits into two columns over the memory's west and east halves, and its peak sits at the memory's north-west corner; centred, it fills the whole band and its peak lies in front of the pins.

.. figure:: encoder_lane_compact_route_trial.png

   Chosen arrangement, CDF memory 4 um east: congestion of the global route trial over the placed lane, the memories' signal pin edges in dark grey (``make GRADE=compact lane-trial-picture``).

.. figure:: encoder_lane_compact_route_trial_pins.png

   Chosen arrangement, the area in front of the pins (x = 8 to 91 um, y = 78 to 106.38 um; ``make GRADE=compact lane-trial-picture TRIAL_WINDOW="8 78 91 106.38"``).

.. figure:: encoder_lane_compact_route_trial_centred.png

   CDF memory centred, for comparison.

.. figure:: encoder_lane_compact_route_trial_centred_pins.png

   CDF memory centred, the area in front of the pins.

Full layout
-----------

Both arrangements were taken through the whole lane flow (clock tree, repair with the 40 ps setup margin, global and detailed route, the ECO on the extracted wires), each on 8 routing threads (the centred one on 6).

.. list-table:: The two arrangements through the lane flow
   :header-rows: 1

   * - arrangement
     - global route: overflow (router's total)
     - setup at global route (flow's estimate)
     - detailed route: rounds, violations first / last, wall time
     - ECO stage
     - setup / hold, flow's final report
   * - 800 MHz lane (this build, equal to release 3.0's)
     - 386
     - +71.4 ps
     - 9, 3,103 / 0
     - clean
     - +76.5 / +9.1 ps
   * - compact, CDF memory 4 um east
     - 2,605
     - -17.4 ps
     - 9, 4,400 / 0, 58 s
     - clean
     - +75.7 / +9.1 ps
   * - compact, CDF memory centred
     - 4,791
     - -76.7 ps
     - 32, to 0, 586 s
     - failed: the reroute of the repaired nets left 30 violations, and the repaired lane read -17.7 ps before it
     - not reached

The global route's slack estimate on the compact lane counts the detours that the overflow forces, which detailed routing does not take: the chosen arrangement reads +75.7 ps after routing, as the 800 MHz lane does. The centred arrangement did not close: its detailed route took ten times as long and its ECO left router violations. The arrangement with the memory 4 um east is chosen. It routed and closed at the first try, so no further try (pin span, padding or partial blockages in front of the pins, density) was needed, and the outline and die goals are met.

Sign-off of ``encoder_lane_compact`` on the chosen arrangement (working build, commit e9016fa) passed every check but ``record``, which had no row yet:

::

   figures: bench_cycles=17824 bench_symbols_per_thousand_cycles=5521 synth_cells=20102 die_area_um2=10524
            core_area_um2=10471 cell_area_um2=4725.3 wire_length_um=2.2653e+05 power_mw=27.004 period_ns=1.25
            setup_slack_ns=0.094042 hold_slack_ns=0.007944 timed_endpoints=34536 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL encoder_lane_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The power grid, the spare grid, the scan chains and the clock plan are those of the 800 MHz lane, laid by the same scripts for the new outline: 20 spare clusters with no standard cell farther than 19.0 um from one at placement (25 um rule), 20 chains, and the lane clock tree with its skew bound of 12 ps. The cost of the density against the 800 MHz lane is in :doc:`compact_closure`.

Not done: the trials have no clock tree or hold repair, so their overflow only compares arrangements. No arrangement with the memory further east, or with padding in front of the pins, was tried, since the first routed and closed.
