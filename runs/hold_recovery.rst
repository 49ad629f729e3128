Hold cells and clock tree, release 1.1
======================================

Release 1.0 (the clean build of commit 18e96d7) carried 26,677 hold cells, 15% of the routed block, and 82% of them sat on scan links (``runs/cell_census.rst``). This record gives each try made on the frozen RTL and constraints to recover them and to narrow the lane's clock tree, with the figures that decided it. Unless a row says otherwise, every lane try started from the same placed lane (the clean build's ``6_place_detail.odb``, which the current flow reproduces) and ran the clock tree stage as a script of its own in a scratch folder; hold cells are those that the stage's hold repair reported (``RSZ-0032``), setup and hold the stage's own worst slack at its end, on the placement estimate. The flow of working build 2 is that of commit 1b16b38, and the clean build of that commit gave the same figures to the last digit (``runs/clean_build.rst``). The scratch scripts were copies of ``flow/cts.tcl`` with the change named in the row and are not kept; the changes that were taken are in ``flow/``.

The cause
---------

A scan link joins one flop's QN straight to the next flop's SI, so it has only the clock-to-output delay (about 36 ps at FF) against the SI hold time (about 9 ps), the 8 ps hold uncertainty and the derates (5% early and late) on the parts of the two clock paths that they do not share; reconvergence pessimism gives back only the shared part. The clock arrivals of linked flops at FF were close: in the finished 1.0 lane only 472 of 8,325 links had the capture flop more than 5 ps later than the launch flop, and none more than 15 ps. What set the need was how far up the tree the two clock paths parted. Each FIFO entry's clock gate drives about 100 registers spread over its whole FIFO, through two or three buffer levels of its own, and the gates of one FIFO were placed apart beside their enable logic, where the tree reached them through different drivers. Counting the levels of the longer path below the last cell that both paths share, at the 1.0 lane's clock tree stage:

.. list-table:: Scan links of the 1.0 lane by unshared tree levels, clock tree stage
   :header-rows: 1

   * - unshared levels
     - links
     - hold cells on them
     - cells a link
   * - 0 (same leaf buffer)
     - 1,549
     - 58
     - 0.04
   * - 1
     - 208
     - 28
     - 0.13
   * - 3 (different gates, one driver above them)
     - 2,027
     - 37
     - 0.02
   * - 4
     - 1,324
     - 171
     - 0.13
   * - 5
     - 2,869
     - 1,026
     - 0.36
   * - 6
     - 64
     - 31
     - 0.48
   * - 7
     - 267
     - 264
     - 0.99

Links with 2 or 8 unshared levels (17 in all) needed none.

The lane's tree skew (24.9 ps at SS by sign-off) came from the same layout of gates: the mean latency of the registers behind each gate ranged from 252 to 269 ps at SS, and within one gate over about 8 ps. A lower skew alone does not save hold cells: with the tree's skew limit at 15 ps in place of 30, the tree came out at 13.5 ps, but with 974 buffers in place of 695 and more unshared levels, and the stage inserted 2,000 hold cells against 1,719.

Clock tree stage tries on the lane
----------------------------------

.. list-table:: The lane's clock tree stage, from the same placement
   :header-rows: 1

   * - try
     - tree skew (ps)
     - clock buffers
     - scan wire (um)
     - hold cells
     - setup (ps)
     - taken
   * - 1.0 flow
     - 22.4
     - 695
     - 14,930
     - 1,719
     - +30.9
     - reference
   * - the tool's own gate copies allowed
     - 22.4
     - 695
     - 14,930
     - 1,719
     - +30.9
     - no: nothing changed
   * - skew limit 15 ps
     - 13.5
     - 974
     - 14,930
     - 2,000
     - +40.3
     - no, alone
   * - each gate copied for every 16 registers, beside them
     - 23.7
     - 1,849
     - 14,930
     - 2,229
     - +23.3
     - no: the tree joined the copies near its root
   * - each gate copied for every 32 registers
     - 24.4
     - 1,669
     - 14,930
     - 2,283
     - +13.1
     - no
   * - gates of both streams' FIFOs at one centre
     - 15.9
     - 689
     - 14,930
     - 1,802
     - +26.6
     - in part
   * - scan order after the tree, first price table
     - 22.4
     - 695
     - 14,103
     - 633
     - +27.8
     - yes
   * - both of the last two
     - 15.9
     - 689
     - 14,011
     - 544
     - +26.6
     - see below
   * - scan order and skew limit 15 ps
     - 13.5
     - 974
     - 15,456
     - 721
     - +15.4
     - no
   * - each array at its own centre, price table of 20 um a cell (working build 1)
     - 26.1
     - 691
     - 17,467
     - 624
     - +6.9
     - yes
   * - the same, tree built without looking at data paths
     - 25.1
     - 690
     - 17,381
     - 561
     - +19.1
     - no
   * - the same, skew limit 12 ps (working build 2, the flow of 1.1)
     - 13.4
     - 965
     - 19,335
     - 484
     - +18.8
     - yes

Copying each gate beside every 16 or 32 of its registers (so that neighbouring registers of different entries would share the tree down to their copies' driver) did the opposite: the tree put every copy behind a buffer of its own and joined copies of different gates up to nine levels above the registers, and 986 links then parted at the root. Gathering a FIFO's gates at the centre of their registers did let the tree reach them through few drivers, and narrowed the tree in that run, but the tree's skew moved by 10 ps between runs whose gates stood 2.6 um apart (15.9 ps with both streams' gates at one point, 26.1 with each stream's at its own), so the narrowing was not the gathering's doing.

Scan order after the tree
-------------------------

The first stitch orders flops by place alone, before the tree exists. ``flow/scan_order.tcl`` orders them again once the tree stands: a serpentine over bands of 5.4 um, and within each window of 256 flops along it, each next flop is the nearest by wire plus a price for the levels of tree that the link does not share with the flop before it. The order is cut into chains of equal length on the same ports, and buffers that fed only an old link go (47 in the lane, 51 in the top). The price is 20 um of scan wire for each hold cell that links with that many unshared levels needed on average, at the global route of the run with the first table:

.. list-table:: Scan links at the lane's global route, first price table (gates of both streams at one centre)
   :header-rows: 1

   * - unshared levels
     - links
     - hold cells on them
     - cells a link
   * - 0
     - 2,593
     - 3
     - 0.00
   * - 1
     - 294
     - 6
     - 0.02
   * - 3
     - 3,561
     - 233
     - 0.07
   * - 4
     - 1,188
     - 243
     - 0.20
   * - 5
     - 615
     - 318
     - 0.52
   * - 7
     - 22
     - 40
     - 1.82

The rest (2, 6 and 8 levels) had 52 links and 22 cells. The price table (``scan_link_price``) takes 20 um times these rates, rounded, and 20 um from seven levels on.

A model of the order on the finished tree of that run (the same positions and tree, a count of unshared levels for each new link, and the cells a link above) foretold 858 hold cells on links with the first table, which matched the 865 counted, and 586 with the price of 20 um a cell, for 2.8 mm more scan wire. The 20 um price was taken. The gate-ordered stitch of commit 471a2a2, tried before 1.0, ordered flops by gate before the timing-driven placement and raised the routing demand by 19%; this order changes no placement and lengthened the lane's scan wire from 14.9 to 19.3 mm, against 310 mm of signal wire.

Padding of ends that meet hold
------------------------------

The 1.0 census found 1,745 of the lane's and 1,687 of the top's hold cells needed in no scene. The logs show why: hold repair on the global routes and in the ECO padded ends that met the margin (``RSZ-0033 No hold violations found`` followed by ``RSZ-0032 Inserted 796 hold buffers`` in the lane's ECO). From the global route stage on, hold repair now pads only ends under its margin (``tools/pnr_options.tcl``). In working build 1 the lane's global route stage then inserted 29 hold cells (1,091 in 1.0), and its ECO 5; but sign-off read the lane's hold at +4.75 ps at FF, under the 6 ps margin, since its extraction reads up to 1.3 ps under the flow's and the ECO left ends just at the margin. The ECO therefore aims at 9 ps in the lane and 13 ps in the top (``eco_hold_margin``); in working build 2 the lane's ECO inserted 47 cells and sign-off read +7.6 ps.

Repair buffers of the top's placement
-------------------------------------

The top's timing-driven placement kept the buffers of its own repair passes: 4,022 ``rebuffer`` cells on 2,286 nets, one or two a net, while its worst slack stood at +106 ps. By the net that each buffer tree starts from, 1,104 sat on nets from ports (347 on ``scan_en``), 1,093 on nets from flops, 1,766 on nets from logic and 59 on nets from lane pins; no long spine net or lane pin took more than 14. Placement now keeps none of them (``place_keep_repairs 0``) and the repairs after it add what limits and timing need: 2,086 slew buffers on 1,410 nets at placement and 1,364 timing buffers at detailed placement, 3,344 in all against 4,034 in 1.0. The lane keeps the placer's repairs.

Skew of the lane's tree
-----------------------

Sign-off's ``clock_skew_ns`` is the spread of the register clock latencies at SS. The tree builder's own estimate is made on placement wires, and routing widened it:

.. list-table:: Lane tree skew at SS
   :header-rows: 1

   * - build
     - tree estimate (ps)
     - sign-off (ps)
   * - 1.0 clean build, skew limit 30 ps
     - 22.4
     - 24.9
   * - working build 1, arrays gathered, skew limit 30 ps
     - 26.1
     - 35.0
   * - working build 2, skew limit 12 ps
     - 13.4
     - 23.4

In working build 2, 90% of the registers lay within 10.6 ps (252.2 to 262.8 ps), and both ends of the spread were registers of ``u_output.word_data`` (247.9 and 271.4 ps), the port registers along the spine edge. A third try ran the place-and-route tool's own tree repair on the routed lane of working build 2, with a 15 ps limit and judged by skew alone: it changed 615 clock cells and connections, found the tree no narrower by its own measure (65.0 ps over all edges with derates, before and after) and kept nothing. A fourth try held the lane's clock nets to M4 and M5 from global routing on, so that the routed clock wires would be those that the tree's estimate assumes (M5): sign-off then read 23.8 ps (248.1 to 271.9 ps), no narrower, and setup at SS fell from +55.1 to +42.1 ps, so it was not taken. The 15 ps target is therefore missed after four tries; it is listed as open in ``signoff/pending`` and in the README.

Fractional-drive cells
----------------------

Synthesis and every repair bar the kit's ``*xp*`` and ``*x1p*`` cells. One lane was built with them allowed (only the delay cells stayed barred outside hold repair), with the flow of working build 1 (the flow of commit e78ad9a with a 30 ps skew limit and the stages' hold margin in the ECO), in a scratch copy of the project:

.. list-table:: Lane with and without fractional-drive cells, flow of working build 1
   :header-rows: 1

   * - figure
     - barred
     - allowed
   * - synthesized cells
     - 20,107
     - 21,786
   * - die (um), sized from the netlist's area
     - 106.7 x 113.4
     - 105.4 x 111.8
   * - global route demand (track units)
     - 429,020
     - 401,758
   * - overflow over the adjusted capacity
     - 791
     - 676
   * - signal wire at global route (um)
     - 313,452
     - 295,230
   * - setup at global route (ps)
     - +24.7
     - +2.2
   * - detailed route violations
     - 0
     - 0
   * - setup after detailed route (ps)
     - +47.0
     - +59.2
   * - routed cells without memories, taps and fill
     - 23,468 (working build 2)
     - 25,724

Pin access gave the router no trouble and routing demand fell 6%, but the lane took 1,679 more cells at synthesis and 2,256 more when routed, some 13,500 over the block against the release's target of 165,000 routed cells, and the floorplan, which sizes the die from the netlist's area, would shrink the lane's outline, which this release keeps. The cells stay barred.

Not done
--------

The models of scan order were run on one lane's tree. The top's price table is the lane's. The lane's skew was not tried with clock nets held to the upper layers, where the tree's estimate and the routed wires would agree better.
