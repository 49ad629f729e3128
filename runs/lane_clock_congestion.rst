Clock gates and the band north of the CDF memory
================================================

The placed lane (20,107 cells, 8,345 flops, 52 clock gates) was given its clock tree, with setup and hold repaired at the slow and fast corners in both modes, and then routed globally with the signal layers derated by 25%, as in the routing trial. The memories were held off the tree while it was built and joined its leaves afterwards.

The first global route was far more crowded than the trial without a tree, at the same spot, the north-west corner of the CDF memory:

::

   [INFO CTS-0901]  Latency 298.3 - 313.4 ps, skew 15.1 ps, largest slew at a register 44.8 ps, wire 46411 um
   [INFO CTS-0018]     Created 1586 clock buffers.
   [INFO GRT-9010] 4818 gcell edges exceed the adjusted capacity by 6919 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (43.3, 85.5) (45.6, 87.8) um: 141% of what detailed routing can fill; 12.6% of the die is above 100%.

Diagnosis
---------

The crowding covers the band between the north end of the CDF memory (y = 84 um) and the spine edge, from x = 35 to 65 um, and mostly the horizontal layers (M2 and M4). That band is the only way between the west and east halves of the lane, since the memory closes M1 to M4 and the lane has no horizontal layer above M4. Clock nets made up a fifth of the nets named at the band's overfull gcell edges. The tree had 46.4 mm of wire, which is nearly all of the growth in wire length over the trial (286 to 344 mm). With the tree's non-default rule off, the route reached 127% both with and without the hold buffers, so the tree, not the hold repair, was the cause.

Each substream FIFO entry has its own clock gate, 48 in all, and each entry's 134 flops are spread over nearly the whole lane, on both sides of the memory, because placement orders the storage by bit for the 24-way read multiplexers. The gates stood round the north end of the memory, between their sinks, and each gated branch crossed the band to reach both halves.

Fix
---

The clock tree stage now gives each clock gate whose registers lie on both sides of the CDF memory a copy, with the same clock, enable and test enable, for the registers west of the memory's centre line, placed at their centroid. Only the gate's enable and clock input cross the band. All 48 FIFO gates were copied, and the four ingress gates, whose registers are all west, were not. The clock buffers were also taken from the LVT cells, which cut the tree's insertion delay from about 390 ps (RVT) to about 300 ps and with it the share of the 5% derates in hold.

.. list-table::
   :header-rows: 1

   * - tree
     - clock buffers
     - tree wire (mm)
     - latency at SS (ps)
     - hold buffers at the tree
     - global overflow (tracks)
     - tightest area
     - die above 100%
     - wire (mm)
   * - none (routing trial)
     -
     -
     -
     -
     - 143
     - 107%
     - 1.3%
     - 286
   * - RVT, one branch per gate
     - 1,897
     - 48.0
     - 387 to 401
     - 5,087 at a 10 ps margin, stopped at its limit
     - not routed
     -
     -
     -
   * - LVT, one branch per gate
     - 1,586
     - 46.4
     - 298 to 313
     - 5,046
     - 6,919
     - 141%
     - 12.6%
     - 344
   * - LVT, gates copied west of the memory
     - 721
     - 35.1
     - 231 to 258
     - 1,972
     - 703
     - 111%
     - 4.0%
     - 310

With the tree fixed, the band still holds the reorder bank 1 traffic: its write data from the landing buffer and its read data to the mapper cross the band, as the floorplan intends with bank 1 at the east edge. The routed lane of the next record reached 111% at the landing buffer, 270 tracks of overflow, and routed without a violation.

Not checked here: detailed routing of the crowded variants, which were not routed.
