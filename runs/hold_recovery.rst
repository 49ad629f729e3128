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

Scan link prices measured on 1.1
--------------------------------

The price table was set from a count whose script was not kept. ``scripts/scan_links.tcl`` now makes that count. ``make cell-counts`` runs it in the place-and-route tool on the global route and routed databases of each level, and it writes one table per level and database (``build/census/lane_scan_links_global_route.tsv`` and the like). ``scripts/scan_links.py`` gathers the four into ``build/census/scan_links.rst``. Each flop's SI is followed back through buffers and inverters to the flop whose QN drives it, with the procedures of ``flow/scan_order.tcl`` (``scan_source``, ``scan_clock_path`` and ``scan_unshared``), so every link gets the count of unshared levels that the order gave it. A hold cell is a cell of the census kind ``hold`` that serves that link alone. The script stops with an error on a link that starts at neither a flop nor a ``scan_in`` port, a clock path that does not reach a port, a flop that drives two links, chain heads and tails that do not pair up, and a database of the other level. A copy of the lane's global route database in which one SI had been moved to a NAND2 output stopped it with exit status 1::

   Error: scan_links.tcl, 62 scan order: busy$_SDFF_PP0_/SI is driven by _20526_, neither a flop, a buffer nor an inverter

The counts agree with the census's hold classes. Both find 8,325 links between flops in the lane and 5,970 in the top. On the routed databases 198 and 831 hold cells sit on links, exactly the number of hold cells whose worst shift path at FF runs from a flop to SI.

The figures below are from the working build of release 1.1 (commit b4631aa). Links do not change after the clock tree, so the two stages differ only in hold cells. Levels without links are left out, and links of seven levels or more, which are priced at 20 um by rule, are counted together.

.. list-table:: Scan links of the lane, release 1.1
   :header-rows: 1

   * - unshared levels
     - links
     - hold cells, global route
     - cells a link
     - hold cells, routed
     - cells a link
   * - 0
     - 4,947
     - 0
     - 0.00
     - 0
     - 0.00
   * - 1
     - 468
     - 0
     - 0.00
     - 0
     - 0.00
   * - 2
     - 85
     - 0
     - 0.00
     - 0
     - 0.00
   * - 3
     - 466
     - 2
     - 0.00
     - 5
     - 0.01
   * - 4
     - 2,051
     - 69
     - 0.03
     - 98
     - 0.05
   * - 5
     - 243
     - 58
     - 0.24
     - 69
     - 0.28
   * - 6
     - 36
     - 16
     - 0.44
     - 19
     - 0.53
   * - 7 and more
     - 29
     - 7
     - 0.24
     - 7
     - 0.24
   * - all
     - 8,325
     - 152
     - 0.02
     - 198
     - 0.02

.. list-table:: Scan links of the top, release 1.1
   :header-rows: 1

   * - unshared levels
     - links
     - hold cells, global route
     - cells a link
     - hold cells, routed
     - cells a link
   * - 0
     - 4,449
     - 0
     - 0.00
     - 0
     - 0.00
   * - 1
     - 295
     - 5
     - 0.02
     - 5
     - 0.02
   * - 2
     - 3
     - 0
     - 0.00
     - 0
     - 0.00
   * - 3
     - 1,062
     - 602
     - 0.57
     - 762
     - 0.72
   * - 4
     - 81
     - 19
     - 0.23
     - 29
     - 0.36
   * - 5
     - 54
     - 22
     - 0.41
     - 26
     - 0.48
   * - 6
     - 1
     - 0
     - 0.00
     - 0
     - 0.00
   * - 7 and more
     - 25
     - 8
     - 0.32
     - 9
     - 0.36
   * - all
     - 5,970
     - 656
     - 0.11
     - 831
     - 0.14

The script prices each level as the committed table was priced: 20 um times the rate to two decimals, as the table of the first price table's run above gives it, and 20 um from seven levels on. From the first table's counts this rule gives the committed prices at 1, 4 and 5 levels, but 1.4 um at 3 levels, where 1.3 um was committed (233 cells on 3,561 links is 0.065 a link). The committed prices at 2 and 6 levels cannot be checked, since the record gives those levels only together.

.. list-table:: Price of a link (um) from each database's rates, against the committed table
   :header-rows: 1

   * - unshared levels
     - committed
     - lane, global route
     - lane, routed
     - top, global route
     - top, routed
   * - 1
     - 0.4
     - 0
     - 0
     - 0.4
     - 0.4
   * - 2
     - 1
     - 0
     - 0
     - 0 (3 links)
     - 0 (3 links)
   * - 3
     - 1.3
     - 0
     - 0.2
     - 11.4
     - 14.4
   * - 4
     - 4
     - 0.6
     - 1
     - 4.6
     - 7.2
   * - 5
     - 10.4
     - 4.8
     - 5.6
     - 8.2
     - 9.6
   * - 6
     - 16
     - 8.8
     - 10.6
     - 0 (1 link)
     - 0 (1 link)
   * - 7 and more
     - 20
     - 20
     - 20
     - 20
     - 20

The top's own table would differ from the lane's, and mostly at 3 levels, where it would price a link at 11.4 um from the global route (14.4 um from the routed top) against the committed 1.3 um. At both levels nearly every link of three or more levels joins flops behind different clock gates (2,809 of the lane's 2,825 and 1,185 of the top's 1,223). In the lane most of them have 4 unshared levels and needed 0.03 hold cells each, while in the top most have 3 and needed 0.57. Of the top's 1,062 links at 3 levels, 1,016 join entries of the egress FIFO's storage, and they carry 593 of the 602 hold cells. At 4 and 5 levels the top's prices lie within 2.2 um of the committed ones at global route. The top has too few links at 2 and 6 levels to price them. The lane's own table would also be lower than the committed one at every level from 1 to 6, since its links carry 152 hold cells at global route against the 865 counted in the run that set the table.

To see what this would mean for the top's order, the order of ``flow/scan_order.tcl`` was run again in a scratch session on the top's ``7_cts.odb``, once with each table, and each new link was given the hold cells a link of its level at the top's global route. With the committed table the model comes close to the built order and foretells 663 hold cells on links, against the 656 counted. With the top's own table (``1 0.4 2 0 3 11.4 4 4.6 5 8.2 6 0 7 20``) it keeps 97 links at 3 levels and moves most of the rest to flops on one leaf buffer (0 levels):

.. list-table:: Top's scan order with each table, model on the clock tree database
   :header-rows: 1

   * - figure
     - built order
     - model, committed table
     - model, top's own table
   * - links at 0 levels
     - 4,449
     - 4,442
     - 5,208
   * - links at 3 levels
     - 1,062
     - 1,073
     - 97
   * - links at 5 levels
     - 54
     - 54
     - 169
   * - scan wire (mm)
     - 12.8
     - 12.8
     - 15.5
   * - hold cells on links at global route
     - 656 (counted)
     - 663
     - 162

The core clock's lines from the built order and from the model with the top's own table::

   scan order: core_clk, 12 chains, scan wire 16939 um to 11206 um, price 15280 um to 2824 um
   scan order: core_clk, 12 chains, scan wire 11222 um to 13878 um, price 13405 um to 3546 um

The top's own table would therefore take some 500 of the top's 1,610 hold cells at global route off its scan links, for 2.7 mm more scan wire. This is an estimate, since the rates are those of the built order's links, and an order made with another table leaves other links at each level. The flow of 1.1 is frozen, and its top keeps the lane's table.

The model was run on the top alone, and with the global route's rates. The lane's own table was not modelled, and the count is not part of CI.

Not done
--------

The models of scan order were run on one lane's tree, and the top's order with its own prices only as the model above. The top's price table is the lane's. The lane's skew was tried with its clock nets held to M4 and M5 (the fourth try above) and was no narrower. Clock nets on M6 and M7, which the lane leaves to the top, were not tried.
