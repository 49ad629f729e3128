Lane rows inside the outline
============================

The lane's rows filled its outline, so the supply rails on its south and north edges, and the vias on them, lay half outside it. The routed lane's GDS reached 23 nm past the outline on both edges, and so did the top's, since the south lanes stand on the die's edge. The top routed against a copy of the lane's abstract with its obstructions cut back to the outline, because the band past the edge hid the M3 pins of the mirrored lanes from the router.

The rows now stop one row short of the south and north edges, as the top's do, and the outline is unchanged at 106.704 x 113.400 um. The memories still stand flush with the outline, outside the rows. The top reads the lane's abstract as written, and the GDS stream of each level fails when anything lies outside its die. That check was run on the routed lane and top of commit a69cb7a, which it rejects:

::

   gds_merge: die (0,0;106.704,113.4), layout extent (0,-0.023;106.704,113.423)
   gds_merge: the layout reaches outside the die by 23 nm south, 23 nm north
   gds_blocks: layout extent (0,-0.023;356.4,240.84), streamed with abstracts (0,0;356.4,240.84)
   gds_blocks: the blocks' layouts reach outside the extent of the streamed top

A first trial also moved the memories inside the rows. That left the CDF memory 0.288 um above the south edge and the bank stacks as far below the north edge. Global routing led nets along the band under the memory, which holds seven horizontal tracks, and the congestion report's worst edges lay there and at the memory's north corner. Setup fell from +20 ps after the clock tree to -681 ps at global route, so that trial was stopped before detailed routing. With the memories back on the outline the lane routed without a violation, and both GDS streams stay inside their die:

::

   [INFO IFP-0101] Core BBox: (  0.000  0.270 ) ( 106.704 113.130 ) um
   [INFO IFP-0104] Effective utilization:                0.542
   gds_merge: die (0,0;106.704,113.4), layout extent (0,0;106.704,113.4)
   gds_blocks: layout extent (0,0;356.4,240.84), streamed with abstracts (0,0;356.4,240.84)

.. list-table:: The flow's own final reports, lane and top
   :header-rows: 1

   * - figure
     - rows on the outline (a69cb7a)
     - memories inside the rows
     - rows inside, memories on the outline (471a2a2)
   * - lane utilization at the floorplan
     - 53.9% of the outline
     - 54.2% of the rows
     - 54.2% of the rows
   * - lane global-route overflow after repair (tracks)
     - 268
     - 503
     - 1,043
   * - lane setup at global route (ps)
     - +45.0
     - -680.8
     - -5.7
   * - lane setup, routed (ps)
     - +72.4
     - not routed
     - +42.1
   * - lane hold, routed (ps)
     - +10.6
     - not routed
     - +9.2
   * - lane violations after detailed route
     - 0
     - not routed
     - 0
   * - top setup at SS and hold at FF, routed (ps)
     - +113.3 and +14.2
     - not routed
     - +112.4 and +12.5
   * - top violations after detailed route
     - 0
     - not routed
     - 0

The lane's global route is more crowded than before in the band between the CDF memory's north end and the spine edge, which is the only way between the two halves of the lane and lost one row, and setup at the routed lane is 30 ps lower. Detailed routing still cleared every violation. The figures of the third column come from the working build of commit 471a2a2, and the first clean build of the same commit gave the same flow reports at both levels to the tenth of a picosecond. Later commits chose each lane's clock buffer and held the lane's outputs to 100 ps, which moved these figures again. The clean build's record has the final ones.
