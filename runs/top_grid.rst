Top's supply grid and its passing sign-off
==========================================

The whole runs on the routed top passed every check but the static drop, which stood at twice the top's share of 1.5%:

::

   OPEN  ir           drop/VDD 3.4964 % (at most 1.5), 24.5 mV at u_lane1 (177.796, 19.701)
   OPEN  ir           drop/VSS 3.006 % (at most 1.5), 21 mV at u_lane2 (292.474, 19.964)

The drop was spread over the whole die. Top cells in the strips and the spine lost 9 to 18 mV, and the lanes' supply pins near the south and north edges 18 to 25 mV, even where a bump stood right above them. The M8 and M9 straps were 1.6 um wide with a pair every 21.6 um, so they covered 15% of each layer, and sign-off counts those layers at 0.4 ohm a square. A bump fed only the one strap of its rail below it, at three points, although its 16 um pad spans several.

M8 and M9 carry no signal, so their straps were made as wide as the kit allows (2 um, above which the LEF sets a maximum width) with the 1 um spacing that wide metal needs, a pair every 6 um. Each bump now feeds every strap of its rail under its pad, still at three points a strap. The bump plan itself is unchanged: a checkerboard of VDD and VSS bumps 43.2 um apart across the straps and 40 um along them. The M6 and M7 straps, which share their layers with the bus and the spine nets, are unchanged.

.. list-table::
   :header-rows: 1

   * - grid
     - drop VDD
     - drop VSS
     - setup SS (ps)
     - hold FF (ps)
   * - M8 and M9 1.6 um every 21.6 um
     - 3.50% (24.5 mV)
     - 3.01% (21.0 mV)
     - +127.3
     - +11.5
   * - M8 and M9 2.0 um every 6 um
     - 1.27% (8.9 mV)
     - 1.20% (8.4 mV)
     - +114.1
     - +13.5

The lane's own drop was 0.29% in its run, so the two levels together stay under the 2.5% of the specification.

The whole run on this layout (commit 74ec84c, ``make top-final`` and ``signoff run signoff/entropy_encoder.toml --record``) passed:

::

   PASS  ir           2 of 2 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1481 s
   PASS  lvs          7 of 7 items passed, 730 s
   PASS  clocks       16 of 16 items passed, 782 s
   PASS  slack        36 of 36 items passed, 219 s
   SIGNOFF PASS entropy_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Signed-off top
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner and mode
     - +114.1 ps (SS)
   * - hold slack
     - +13.5 ps (FF)
   * - clock latency and skew at the top's registers (SS)
     - 409 ps, 27 ps
   * - port register spread from the mean
     - 13.0 ps core (at most 62.5), 9.2 ps fabric (at most 83.3)
   * - bus segments at SS (budget 867 ps each)
     - pin to stage 1: 254 ps used, stage 2 to pin: 546 ps used (the flow's own timing of this layout)
   * - top cells
     - 3,853 um2
   * - wire, with the M6 and M7 over the lanes
     - 648 mm, 232 mm on M6 and 181 mm on M7, none above M7
   * - power at TT on the workload, lanes included
     - 172.8 mW
   * - router, DRC and LVS
     - 0 violations, 0 markers beyond a stock block's, 0 opens and shorts

The whole run took 25 minutes. The memories' timing views are typical only, so paths through them are estimates, the DRC deck ran on a sample of windows, and ASAP7's LVS traces metal to the cells' pins without extracting devices.

Lane clock pins
---------------

The project's target check then found the lanes' registers clocked ahead of the top's in flat timing at the slow corner, by 35.6 ps at ``u_lane1`` and ``u_lane4`` and 26.9 ps at the other four, against the 30 ps that the lane port budgets assume. The tree reaches each lane's clock pin early by the insertion delay of the lane's view, which is some 30 ps more than flat timing finds at the lane's registers. A buffer beside each lane's clock pin, kept from repair, makes up the difference:

::

   core_clk skew from the top's registers to u_lane0: +9.6 ps
   core_clk skew from the top's registers to u_lane1: +2.8 ps
   ...
   check_targets: every level meets its cell and clock targets

The whole run on that layout (commit a69cb7a) passed again, with setup +111.9 ps at SS, hold +13.5 ps at FF, the drop at 1.27% and 1.20%, core clock latency 409 ps and skew 30.2 ps at the top's registers, and port registers within 12.8 ps of the mean. Flat timing across both levels meets setup by 77.4 ps at SS and hold by 10.3 ps at FF.
