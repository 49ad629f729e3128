Top sign-off
============

The routed top (``build/top/final.def`` and ``final.gds`` of the flow at commit efe1ea1, with the six lanes from the lane's passing run) was judged by ``signoff run signoff/entropy_encoder.toml`` in both modes at the SS, TT and FF corners. Every check passed except three, so the verdict was SIGNOFF FAIL, and the top is not signed off.

::

   OPEN  ir           drop/VDD 3.4964 % (at most 1.5), 24.5 mV at u_lane1 (177.796, 19.701)
   OPEN  ir           drop/VSS 3.006 % (at most 1.5), 21 mV at u_lane2 (292.474, 19.964)
   OPEN  crossings    other/core_rst_n: matches no crossing that an earlier entry has not taken
   OPEN  record       runs/signoff.csv has no row for entropy_encoder
   PASS  slack        setup 0.127306 ns (SS), hold 0.011508 ns (FF), both modes
   PASS  levels       the lane's run says PASS on this GDS and RTL
   PASS  goals        bench_symbols_per_thousand_cycles 5521 (at least 5500)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner
     - +127.3 ps
   * - hold slack, worst corner
     - +11.5 ps
   * - clock latency, skew at the top's registers
     - 400 ps, 32.8 ps
   * - port register skew
     - 12.2 ps
   * - die
     - 356.4 x 240.84 um, 85,835 um2
   * - cells at all levels
     - 132,503
   * - power at TT, lanes included
     - 172.7 mW
   * - router violations
     - 0

The crossing entry that failed named the reset pins for shift mode only, but sign-off does not search shift mode for crossings, so the entry matched nothing. It was removed in the next commit, and the reset pins keep their synchronizer entry in functional mode.

The IR drop is the one miss in the layout. Both worst points lie inside lanes of the south row at their south edge, about 20 um from the die's edge and as far as a lane gets from the spine. The drop is counted from the M9 bumps through the top's M8 and M9 mesh and its M6 and M7 straps to the lanes' M5 supply pins, where each lane draws its power as one instance. The lane's own drop, 0.29% in its run, adds to it. The top's share is therefore the whole 3.50%, more than twice its budget of 1.5%. The grid has not been reworked in this pass. Denser M6 and M7 straps over the lanes' supply pins, and more via cuts between them, are the first change to try, because the drop is worst where the top's straps meet the far ends of the lanes' pins.

A second whole run on the same layout, with the crossing entry removed (commit 0bed35f), was made with ``--record`` and wrote the top's figures into ``signoff.csv``. It ended with the IR drop as its only open item::

   OPEN  ir           0 of 2 items passed, 760 s
   PASS  drc          3 of 3 items passed, 1581 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN entropy_encoder (not signed off): 28 passed; open: ir

The project's own checks then ran on the routed levels (``make flat-timing check-targets CHECK_FROM=layout CHECK_STAGE=final``, with both levels' wires extracted from their final databases). Flat timing met setup by 72.4 ps at the slow corner and hold by 10.6 ps at the fast corner. The scan shift moved a pattern through all 136 chains of the top (342 to 418 flops) and all 20 of the lane. The skew target missed by 1.4 ps: the registers of ``u_lane1`` and ``u_lane4`` are clocked 31.4 ps before the mean of the top's, against the 30 ps that the lane's port budgets assume, which stayed open until the rework below.

Outline at RTL freeze
---------------------

The lane at 54% utilization at its floorplan is 106.704 x 113.400 um. Two rows of three lanes with a 9.99 um spine, 8.208 um channels, 9.936 um west and east strips and a 4.05 um north strip give a die of 356.400 x 240.840 um (85,835 um2, ratio 1.48). This is the outline to join the limits.

Not covered: the memories' timing views are typical only, so paths through them are estimates. The DRC deck runs on a sample of windows, and ASAP7's LVS traces metal to the cells' pins without extracting devices.

Rework and passing run
----------------------

The M8 and M9 straps were widened to 2 um in pairs every 6 um, and each bump was made to feed every strap of its rail under its pad, which took the drop to 1.27% on VDD and 1.20% on VSS. A buffer at each lane's clock pin then brought the lanes' registers 2.8 to 9.7 ps behind the top's, inside the 30 ps target. The whole run on that layout (commit a69cb7a) gave SIGNOFF PASS with setup +111.9 ps at SS and hold +13.5 ps at FF, and flat timing met setup by 77.4 ps and hold by 10.3 ps. The grid rework is recorded in ``top_grid.rst`` and the routed top in ``top_routed.rst``.
