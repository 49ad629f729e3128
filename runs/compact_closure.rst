Closure of the compact product
==============================

The compact product is the 800 MHz block of release 3.0 on a lane outline of 98.928 x 106.380 um at 62% (:doc:`lane_compact_floorplan`) and the die that it gives, 333.072 x 226.800 um. Its synthesized netlists are byte for byte those of the 800 MHz product: synthesis ran again for the compact product under its own stamp (``grade compact core_clk 1250 ps REORDER_BANK_BY_DEPTH=0``) and gave the same files. Both levels went through the flow once, with the settings of the 800 MHz product but those keyed to the compact product, and passed sign-off at the first layout. The figures below come from the working build of commit e9016fa (layouts) and its sign-off runs with ``--record``, against the 800 MHz product of the same build, whose routed DEFs equal those of the release 3.0 clean build.

Sign-off
--------

::

   SIGNOFF PASS encoder_lane_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: die_area_um2=10524 cell_area_um2=4725.3 wire_length_um=2.2653e+05 power_mw=27.004
            setup_slack_ns=0.094042 hold_slack_ns=0.007944
   SIGNOFF PASS entropy_encoder_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: die_area_um2=75541 cell_area_um2=3543.6 wire_length_um=5.9243e+05 power_mw=172.98
            setup_slack_ns=0.12741 hold_slack_ns=0.011152

The lane keeps +94.0 ps at SS against the bar of +50 ps, so the 40 ps setup margin of its clock tree and global route repairs stays, and the cell bound needed no lever.

Cost of the density
-------------------

.. list-table:: The compact product against the 800 MHz product (same netlists)
   :header-rows: 1

   * - figure
     - 800 MHz lane
     - compact lane
     - 800 MHz top
     - compact top
   * - global route overflow (router's total)
     - 386
     - 2,605
     - 41
     - 46
   * - routed cells without memories, taps and fill
     - 24,133
     - 23,584 (-549)
     - 18,624
     - 19,460 (+836)
   * - repair buffers (fanout, load and slew, rebuffering)
     - 2,320
     - 2,442 (+122)
     - 2,028
     - 2,795 (+767)
   * - hold buffers and delay cells
     - 572
     - 391 (-181)
     - 1,458
     - 1,879 (+421)
   * - clock tree buffers
     - 1,003
     - 621 (-382)
     - 360
     - 329 (-31)
   * - port buffers
     - 153
     - 149 (-4)
     - 798
     - 496 (-302)
   * - signal wire length (sign-off)
     - 246,397 um
     - 226,529 um (-8.1%)
     - 611,934 um
     - 592,431 um (-3.2%)
   * - power at TT (sign-off; the top's is the block's)
     - 26.968 mW
     - 27.004 mW
     - 173.06 mW
     - 172.98 mW
   * - mean clock latency at SS (sign-off)
     - 245.9 ps
     - 227.3 ps
     - 425.1 ps
     - 400.0 ps
   * - setup at SS / hold at FF (sign-off)
     - +84.7 / +8.1 ps
     - +94.0 / +7.9 ps
     - +88.3 / +10.7 ps
     - +127.4 / +11.2 ps

Counts are those of ``make cell-counts`` (``build/census_compact``), by class. The denser lane overflows its global route seven times as much, but its wires are 8% shorter: its clock tree needs 382 fewer buffers, 181 fewer hold cells and 104 fewer logic cells, and the repairs add 122 buffers. Its power is within 0.2% of the 800 MHz lane's. It routes without a violation in nine rounds, as the 800 MHz lane does.

The top grows by 836 cells. The setup repair after the top's detailed placement kept a buffering step that the 800 MHz top's took back: it inserted 1,352 buffers and removed 299 to lift the top's worst slack from +47 to +94 ps at that stage, where the 800 MHz top stopped at +70 ps after sizing. Those buffers sit on about 300 ports that the clock tree stage's port pass then leaves alone, so repair buffers gain 767 and port buffers lose 302. The hold cells grow by 421: 183 on paths from the lanes' outputs to top registers, since the compact lane's registers are clocked 19 ps earlier (236.9 ps of mean latency in its view, against 255.7 ps), 139 on scan links, 136 on the NPU and bus inputs, and 37 fewer between top registers.

The top's clock tree balances the compact lane's shorter insertion delay: the project's flat check reads the lanes' registers +0.9 to +14.2 ps after the top's at SS (800 MHz: +4.9 to +17.3 ps). Its fabric clock tree, walked from the port to each register at the clock tree stage as in the timing findings of release 3.0, is 5 levels deep for all 1,374 registers, as the 800 MHz top's is.

Cell bound
----------

The block of six lanes and the top routes at 160,964 cells, 4,036 under the project's 165,000 and 2,458 under the 800 MHz block (163,422):

.. list-table:: Routed cells of the block by cause, compact against 800 MHz
   :header-rows: 1

   * - cause
     - six lanes
     - top
     - block
   * - clock tree buffers
     - -2,292
     - -31
     - -2,323
   * - hold cells
     - -1,086
     - +421
     - -665
   * - logic (sizing and restructuring by repair)
     - -624
     - -19
     - -643
   * - repair buffers
     - +732
     - +767
     - +1,499
   * - port buffers
     - -24
     - -302
     - -326
   * - total
     - -3,294
     - +836
     - -2,458

The plan shared the 1,578 cells under the bound as about 100 a lane and 900 for the top, to be checked at the compact lane's global route. There the lane stood at 23,568 cells against 24,094 for the 800 MHz lane at the same stage (526 fewer), which projected six lanes and the 800 MHz top with its 900 at about 160,900 cells. The top stayed within its share (+836), so neither lever (a lower lane repair margin, then the top's repair settings) was used.

Supplies
--------

The compact die has a bump grid of its own at the chip's pitch, 8 x 6 bumps centred over the die, 24 a rail against 27 on the 800 MHz die (``signoff/entropy_encoder_compact.bumps.toml``, written by ``scripts/bump_grid.py`` from the top's floorplan and checked against the routed top by ``make check-bumps``). The M8 and M9 grid is laid again by the same settings over the smaller die.

.. list-table:: Static drop per rail, compact against 800 MHz
   :header-rows: 1

   * - run
     - 800 MHz die (27 bumps a rail)
     - compact die (24 bumps a rail)
     - limit
   * - placed top, the project's own run at the bumps (``make top-ir-placed``), VDD / VSS
     - 0.97 / 0.94%
     - 0.71 / 0.68%
     - 
   * - routed top, sign-off's ir, VDD / VSS
     - 1.27%
     - 1.29% (9.04 mV) / 1.07%
     - 2.0% in the compact top
   * - routed lane, sign-off's ir
     - 0.26%
     - 0.25%
     - 0.5% in the compact lane

Sign-off extracts routed wires for its power, so it cannot judge a placed top; the first look at the compact die's bumps was therefore the project's own static run on the placed top, with each lane drawing its sign-off power. That run reads both dies lower than sign-off does and ranks them the other way round, so it served only to show that the grid was not far off before routing. The plan expected about 1.43% from the fewer bumps; sign-off reads 1.29%, within the compact product's 2.0% share in the top and 2.5% in all.

Not done
--------

No lower lane repair margin and no other top repair setting was tried, since the block is under its bound and the lane above its bar. The top's extra buffering at placement was not prevented: it costs about 470 cells net and gains setup that the top does not need. The project's placed drop run was not calibrated against sign-off beyond the two dies above.
