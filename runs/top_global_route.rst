Top global routing on the placed lane's abstract
=================================================

The top was taken through the clock tree and global routing with the lanes as blocks from the placed lane's abstract, before the routed lane's views existed. The placed lane's view gave its clock pin the load of all 8,345 lane flops (878 fF) and a pulse width of 889 ps, since the lane had no tree yet, so these runs read a copy of that view with the clock pin at 2.26 fF and 60 ps. Timing figures below are therefore estimates at the slow corner.

The first global route overflowed on 2% of the die, worst at the east strip north of the spine (180% of capacity), where 1,508 nets had to cross into the strip:

::

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 180% near (343.1, 140.2) um.
   [WARNING GRT-1285] 1508 nets must cross the edge of the area from (345.4, 123.7) to (356.4, 151.1) um,
                      but at these settings the router counts 1137 tracks across it

The placement showed why. The scan swap replaced every flop by a new instance, which joined no region, so the regions held only the 24 clock gates, and the egress FIFO had gathered in the north half of the east strip at 78% of its area. Once the swap kept each flop's region, the placer kept every cell that was not a member out of the regions' boxes. Registers alone in a region pushed their logic away (WNS -321 ps at placement, with the egress FIFO's read logic in the second channel, 107 um from its registers). With the logic in the regions, the clock buffers, which join no region, were legalized outside the strips up to 110 um from their loads, and the core tree's skew rose to 353 ps.

The fixes, in the order they were made:

- each region takes the logic in front of its registers, and the regions are removed after global placement, so that repair and the tree place their buffers freely,
- the egress FIFO's storage and slice share one region over 230 um of the east strip, so that the read multiplexer stands among the storage,
- the merger, the acknowledgement queue and the FIFO pointers have no region, since a region in the spine kept the lane interface registers of its column out,
- the bus stages are fixed along the west and east thirds of the spine, because the placer crowded stage 2 into the first 25 um of its third, where 1,655 nets crossed a box with 1,366 tracks,
- the bus between the stages is repeated in both channels at the height of its west pin, since repair had buffered it along the spine, which carried 1,009 bus nets through the middle column,
- the tool's buffering against crosstalk on nets into or over the lanes is off, because after global routing it inserted 23,827 buffers in 22,536 nets and the repaired route overflowed on 16% of the die.

.. list-table:: Global route of the top
   :header-rows: 1

   * - run
     - core tree skew (ps)
     - share of the die over capacity
     - overflow (tracks)
     - WNS (ps)
     - hold (ps)
   * - as placed, regions lost at the scan swap
     - 72
     - 2%
     - 7,617
     -
     -
   * - regions with their logic, kept through the tree
     - 353
     - 23%
     - 72,779
     -
     -
   * - regions removed after global placement
     - 51
     - 23%
     - 82,338
     -
     -
   * - egress storage and slice in one region
     - 55
     - 12%
     - 25,131
     - +87.8 (after the tree)
     - +12.5
   * - bus stages fixed along the spine
     - 44
     - 8.5%
     - 5,425
     - +105.7 (after the tree)
     - +10.3
   * - bus repeated in the channels, crosstalk buffering off
     - 42
     - 0.9%
     - 0 (551 over the adjusted capacity, all on free tracks)
     - +125.6
     - +27.1

Global routing now ends without overflow, and every gcell edge that passes the adjusted capacity still has free tracks. The detailed route of this placement ended with no violation once the top read its own copy of the lane abstract (run record of the routed top).

Not checked here: the fast corner, the shift mode, the lanes' real clock latency, and extracted parasitics. These came with the routed lane's views (run record of the routed top).
