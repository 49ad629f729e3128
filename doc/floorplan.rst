Floorplan
=========

The lane is hardened once and placed six times in the top, in two rows of three. Its outline follows from the synthesized area, and the top's die follows from the lane outline, the spine, the channels and the strips. Every size below is snapped to the grids that both levels share, so that the lane's pins land on the top's routing tracks wherever a lane is placed.

Both speed grades are laid out on this floorplan, and the 128x64 derivative on the same die with its own lane floorplan (see Derivative lane). The compact product lays the 800 MHz lane out at 62% of a smaller outline, and its top on the smaller die that follows (see Compact lane). The two grades have the same lane outline and die, memories and memory placements, pins, regions, bus stages and power grid, and the routed layouts of the two grades have identical rows, tracks, pins, supply straps and fixed placements. What differs by grade is listed below, and the integration notes give the figures of each grade's layouts.

.. list-table:: Layout settings that differ by grade
   :header-rows: 1

   * - setting
     - 800 MHz
     - 1 GHz
   * - cell libraries and LEF read
     - RVT and LVT
     - RVT, LVT and SLVT
   * - filler cells
     - RVT and LVT fillers
     - RVT, LVT and SLVT fillers (``FILLER_ASAP7_75t_SL``, ``FILLERxp5_ASAP7_75t_SL``)
   * - SLVT cells
     - none
     - from synthesis, and in setup repair only
   * - hold repair at the CDF memory's address in the lane
     - anywhere on its fan-in
     - off the nets of the read from the reorder banks (see Memories)

The 128x64 derivative and the compact product take the settings of the 800 MHz grade in this table. The layout scripts take the grade from ``constraints/grade.tcl`` when they load the design (``flow/load.tcl``, ``flow/load_corners.tcl``), and the lane's settings name the grades of the last row (``read_segment_grades`` in ``flow/encoder_lane.tcl``). A setting that a product changes from the values of release 3.0 is keyed by product at the end of the level's settings (``product_settings`` in ``flow/encoder_lane.tcl`` and ``flow/entropy_encoder.tcl``) or in the setting itself (``cdf_shift``), so every other product keeps its value.

Lane outline
------------

The lane's cells and memories, as synthesized, are divided by the partition utilization of 54% to give the core area. The plan's shape of about 98 x 104 um fixes the ratio of height to width. The height is rounded up to whole rows of 0.27 um, and the width to steps of 0.432 um, the smallest length that is a whole number of placement sites (0.054 um), M3 tracks (0.036 um) and M5 tracks (0.048 um).

.. list-table:: Lane outline at a substream FIFO depth of 24
   :header-rows: 1

   * - quantity
     - value
   * - standard cells as synthesized
     - 3,714.7 um2 (20,107 cells, 8,345 flops)
   * - memories (four ``fakeram7_256x32``, one ``fakeram_256x128``)
     - 2,809.0 um2
   * - core area at 54%
     - 12,081 um2
   * - outline (width x height)
     - 106.704 x 113.400 um
   * - rows (core)
     - 106.704 x 112.860 um, one row short of the south and north edges
   * - utilization at the floorplan
     - 54.2% of the rows

The outline was derived from the netlist of the 800 MHz grade and is now a setting of the lane (``outline`` in ``flow/encoder_lane.tcl``), which every product but the compact one keeps, so that the top's lane slots stay the same on their common die. The floorplan still prints the outline that the netlist's area would give. The 1 GHz lane stands at 54.2% of the rows at the floorplan, and the derivative's at 54.7%. The compact lane has its own outline and utilization (see Compact lane).

The rows stop one row short of the south and north edges, as in the top, because a supply rail on the outline would put half its width and its vias outside the lane. The memories still stand flush with the outline, outside the rows. The scan flops that replace the plain flops after the floorplan add about 600 um2, and repair adds more, so the placed lane stands near 61%. The lane has no ring.

Memories
--------

The lane has no horizontal routing layer above M4, and M4 is closed over every memory. A memory's pins are all on one long edge on M4, and each needs a horizontal M4 escape before it can turn up onto M5. No memory's pin edge therefore faces another macro closer than 20 um, which is the room that the 139 nets of a bank stack need to turn onto M5 at half the track density, with the halos.

Bank 0 (two ``fakeram7_256x32`` that share address and enables) stands at the west edge with its pins turned east (MY), and bank 1 at the east edge with its pins facing west (R0). Both stacks stand flush with the spine edge, where the landing buffer and the FIFOs are, and are placed on the M4 track grid. The two memories of a stack are 0.288 um apart, because the pin nearest the join had no room for its access wire when they abutted.

The CDF memory stands between the logic with its pin edge facing west, toward the mapper, flush with the far edge and centred between the stacks. It was first laid on its side along the far edge with its pins toward the spine. The global route of that trial was clean, but the detailed router left 423 violations, every one at the turned memory's pin edge, since a turned M4 pin can only be reached along the edge, between the ends of the memory's own supply stripes. Standing, the same lane routed without a violation (the routing-trial run record has the figures). Global routing alone therefore does not decide this placement.

In the 1 GHz grade a hold cell on the read from the reorder banks to the CDF memory's address would be delay on one of the lane's longest paths, and the memory's 50 ps hold at every one of its pins rules out a later clock there. Hold repair in that grade therefore leaves alone every net that the read reaches on its way to ``addr_in``, and puts its hold cells on the write address, the held address and the select's controls. The 800 MHz lane is repaired without that restriction.

Each memory has a 2 um halo that is kept free of rows. Row pieces shorter than 14 um are dropped, because no tap cell is placed in them.

The band between the north end of the CDF memory and the spine edge is the only way between the two halves of the lane. The registers of each substream FIFO entry lie on both sides of the memory, so its clock gate is copied when the clock tree is built, one copy for the registers west of the memory, and only the gate's enable and clock input cross the band. The gates of one array (the entries of one FIFO, on one side of the memory) are then moved together to the centre of all their registers, which lie interleaved bit by bit, so that the tree reaches them through one driver (``flow/clock_gates.tcl``); the top does the same with its egress and ingress FIFOs, and leaves the lane dispatch column gates, whose registers lie up to 83 um apart, where they are. The lane's tree is built with a skew limit of 12 ps. The memories' clock pins are driven by buffers of their own, each beside an ungated leaf of the tree.

Derivative lane
---------------

The 128x64 derivative splits each reorder bank by depth into two ``fakeram7_128x64``, each 16.72 x 21.6 um with all 138 signal pins on M4 along one 21.6 um edge. The lane keeps the outline, the pin order, the power grid, the spare grid and the clock plan of the 800 MHz lane, laid by the same scripts for the new macro places.

Each bank stands as a stack of its two macros at the west (bank 0, MY) or east (bank 1, R0) edge, flush with the spine edge and 0.288 um apart, from y = 69.888 to 113.376 um, with the pins facing into the lane. The stacks are twice as wide as the 256x32 stacks, so the lane's pins between them run from x = 20.72 to 85.98 um, and the top is laid out again for them. The CDF memory keeps its orientation and the far edge, and overlaps the stacks in height by about 14 um. There bank 0's pin edge faces the CDF memory's pin edge, and bank 1's faces its back, so the CDF memory stands 6 um east of the middle (``cdf_shift`` in the lane's settings), which leaves 34.3 um between the first two edges and 22.3 um in front of bank 1. Routing trials of the placed lane chose this over the centred memory, which had twice the global overflow. Both routed without a violation (the derivative's floorplan record has the figures).

.. list-table:: Derivative lane
   :header-rows: 1

   * - item
     - value
   * - outline
     - 106.704 x 113.400 um (12,100 um2), as the other products
   * - utilization at the floorplan
     - 54.7% of the rows
   * - bank stacks
     - two ``fakeram7_128x64`` each, 16.72 x 43.488 um, at x = 0 and 89.984 um
   * - CDF memory
     - x = 50.992 um, y = 0
   * - lane pins
     - x = 20.72 to 85.98 um, alternating M5 and M3, in the order of every product
   * - spare clusters
     - 20, no standard cell farther than 25 um from one (worst 21.1 um)

Compact lane
------------

The compact product lays the 800 MHz lane out at a partition utilization of 62%. Its netlists are those of the 800 MHz grade, synthesized again under the product's own name and equal to them byte for byte, so the lane's 3,714.7 um2 of standard cells and 2,809.0 um2 of memories give a core area of 10,522 um2. The spine, channels and strips keep their widths, which are at or near the 10 um limit, so a lane of w x h um gives a die of (36.288 + 3w) x (14.04 + 2h) um, and a die of about 3:2 needs a nearly square lane. One width step costs about 46 um2 and one row about 27 um2, so the outline is set on the grid (``outline`` in the lane's ``product_settings``) rather than rounded up from the area.

.. list-table:: Compact lane
   :header-rows: 1

   * - item
     - value
   * - outline
     - 98.928 x 106.380 um (229 width steps, 394 rows), 10,524.0 um2 against the goal of at most 10,530 um2
   * - rows (core)
     - 98.928 x 105.840 um, one row short of the south and north edges
   * - utilization at the floorplan
     - 62.3% of the rows, against the compact lane's target of 62%
   * - die that it gives
     - 333.072 x 226.800 um, 75,540.7 um2 against the goal of at most 75,700 um2, ratio 1.469
   * - CDF memory
     - x = 45.104 um, y = 0, 4 um east of the middle
   * - lane pins
     - 328 signal pins over 74.21 um, in the order of every product
   * - placement density
     - 0.70, against 0.62 in the other products
   * - spare clusters
     - 20, no standard cell of the routed lane farther than 19.1 um from one
   * - routed cells without memories, taps and fill
     - 23,584, 549 fewer than in the 800 MHz lane

The figures are those of the working build of commit e9016fa: the floorplan stage (``make GRADE=compact lane-floorplan``), the sign-off of ``encoder_lane_compact`` and the project's floorplan check of the routed lane.

At 62% of the outline the cells fill about 67% of the rows that the memories and their halos leave free, above the placement density of 0.62 that the other products use, so the compact lane is placed at 0.70. The memories keep the edges and orientations of the 800 MHz lane, and the CDF memory stands 4 um east of the middle (``cdf_shift``). Bank 0's side then carries the two facing pin edges (bank 0's and the CDF memory's) with 36.7 um between them, and bank 1's single edge has 28.7 um in front of it, while the centred memory leaves 32.7 um on each side. Route trials of the placed lane found 1,920 tracks of global overflow with the memory 4 um east and 2,422 with it centred, and both routed without a violation. Through the whole lane flow only the shifted arrangement closed, with a global route overflow of 2,605 and +94.0 ps of setup and +7.9 ps of hold at sign-off, while the ECO's reroute of the centred one left 30 violations (run record Floorplan of the compact lane).

The lane pins keep their order and layers and start 12.36 um in from each edge as before, so they stand on 74.21 um rather than 81.98 um. The power grid, the spare grid (three columns and three rows of clusters in each half and two in the band), the 20 scan chains and the clock plan with its skew limit of 12 ps are those of the 800 MHz lane, laid again by the same scripts for the new outline. The lane's clock tree skew at SS is 21.1 ps by sign-off, against the target of 15 ps that release 1.1 set, and stays open as the 800 MHz lane's 25.5 ps does. What the density costs against the 800 MHz lane (overflow, repair buffers, hold cells, wire length, power) is given in the run record Closure of the compact product.

Lane pins
---------

Every signal pin is on the spine edge (north in the lane's own frame), between the bank stacks, alternating between M5 and M3. The north row of the top is mirrored, so that edge faces the spine in every lane. The pins follow the data flow from west to east, since the dispatch path enters from the west and the egress leaves on the east.

.. list-table:: Lane pin order, west to east
   :header-rows: 1

   * - group
     - pins
   * - dispatch
     - ``in_valid``, ``in_kind``, ``in_data``
   * - status
     - ``in_credit``, ``busy``, ``table_valid``, ``load_fault``
   * - clock, reset and scan
     - ``rst_n``, ``core_clk``, ``scan_en``, ``scan_in``, ``scan_out``
   * - merger
     - ``pull_valid``, ``pull_stream``, ``avail0``, ``avail1``, ``word_*``

Top
---

The die holds the six lanes with a 9.99 um spine (37 rows) between the rows, 8.208 um channels between the columns, 9.936 um strips on the west and east, and a 4.05 um strip on the north for the reset synchronizers and the pin escape. No channel or strip is wider than 10 um. The three products of release 3.0 share one die, and the compact product's smaller lane gives a die of its own.

.. list-table:: Top die
   :header-rows: 1

   * - quantity
     - 800 MHz, 1 GHz and derivative
     - compact
   * - width
     - 2 x 9.936 + 3 x 106.704 + 2 x 8.208 = 356.400 um
     - 2 x 9.936 + 3 x 98.928 + 2 x 8.208 = 333.072 um
   * - height
     - 2 x 113.400 + 9.990 + 4.050 = 240.840 um
     - 2 x 106.380 + 9.990 + 4.050 = 226.800 um
   * - ratio
     - 1.48
     - 1.47
   * - lane columns (x)
     - 9.936, 124.848, 239.760 um
     - 9.936, 117.072, 224.208 um
   * - lane rows (y)
     - 0 (R0) and 123.390 um (MX)
     - 0 (R0) and 116.370 um (MX)

The rows of the top stop one row short of the die's south and north edges, because a supply rail on the die edge would lie half outside it. The south lanes stand on the die edge below the first row.

The registers of the ingress and egress units and of the reset synchronizers are held to regions for global placement, together with the logic in front of them up to the next register, port or lane. The placer keeps every other cell out of a region's boxes, so logic left outside a region would be pushed away from its registers. For the same reason the regions are removed before repair, since the buffers that repair and the clock tree add belong to no region. Units that serve both ends of the spine (the acknowledgement queue, the merger and the egress FIFO's pointers) have no region, and the placer puts them between the units they serve.

.. list-table:: Top regions
   :header-rows: 1

   * - region
     - registers
     - place
   * - west strip
     - ``ingress_parser`` (without its acknowledgement queue), the head register of ``lane_dispatch``
     - 110 um of the strip, centred on the spine
   * - east strip
     - storage of ``egress_fifo``, ``egress_slice``
     - 230 um of the strip, centred on the spine (216 um in the compact product)
   * - north strip
     - both ``reset_sync``
     - the whole strip

The egress FIFO's 2,336 storage registers and its read multiplexer fill about 60% of the east strip, so the storage spreads over nearly its whole height, and the slice stands near the middle, where the egress pins are.

The heights of the west and east strip regions are a setting of the top (``strip_region_height``), which the compact product sets in its ``product_settings``. On the compact die a 230 um east strip region, centred on the spine at y = 111.375 um, would pass the die's south edge by 3.6 um and overlap the north strip's region, which starts at y = 222.75 um. The compact top therefore takes 216 um for the east strip and keeps 110 um for the west strip. The top's floorplan stops unless every region box lies inside the die and no two boxes overlap (``flow/regions.tcl``). The boxes are held to the die and not to the rows, because the north strip's box reaches the die's north edge, one row past the last row. ``make check-regions-fault``, a step of CI, runs the check on the compact die and sees it pass the product's own regions and fail on a 230 um east strip region.

Bus stages
^^^^^^^^^^

The two stages of the pass-through bus are fixed in the spine before placement. Stage 1 is spread evenly along the west third and stage 2 along the east third, with the bits of the south pins in spine rows 9 to 15 and those of the north pins in rows 21 to 27, counted from the spine's south edge. The placer would otherwise crowd each stage at the end of its third nearest the other stage, and every bit would then leave the spine at the same few microns.

Between the stages each bit runs over the lanes on M6 at the height of its west pin, so the bus takes 256 of the 1,770 M6 tracks over each lane row, about a seventh, and 256 of the 1,662 over a compact lane row, about 15%. The inverter between the stages is moved into the repeater band of the first channel, and a buffer is added in the repeater band of the second, so that no run between repeaters is longer than about 120 um. Both repeaters are fixed and kept from repair, which would otherwise buffer the bus along the spine and crowd it.

Lane abstract
^^^^^^^^^^^^^

The top reads the lane's abstract as the lane's layout writes it, with every lane layer closed up to the outline and open only at the pins. Nothing of the lane lies outside its outline, and the GDS stream of each level fails if anything does.

A 1.08 um band along the middle of the spine and of each channel is a soft blockage, which keeps rows free for the repeaters of the bus and the spine nets. Each lane has a halo of 0.54 um. Every row piece in the channels and strips begins and ends with a tap cell, so no cell is farther than 30 um from a tap.

Top pins
^^^^^^^^

The west edge carries ``bus_in`` in two halves around the ``npu_*`` pins, and the east edge ``bus_out`` in two halves around the ``egress_*`` pins, so that the ingress and egress registers sit near the middle of their strips. Both edges use M4 and M6. The north edge carries the clocks, resets, ``scan_en`` and the chains on M5 and M7, with each lane's chains above its column and the top's own chains between the columns. The compact top has the same pins on the same edges and layers in the same order, spread over its shorter edges (integration notes, Pins).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width (um)
     - pitch (um)
   * - lane
     - M1, M2
     - rails
     - 0.018
     - row
   * - lane
     - M5
     - straps and supply pins, over the memories too
     - 0.120
     - 4.608
   * - top
     - M5
     - straps in the top's own rows
     - 0.120
     - 2.400
   * - top
     - M6
     - straps, joined to the lanes' M5 pins
     - 0.288
     - 5.400
   * - top
     - M7
     - straps
     - 0.544
     - 10.800
   * - top
     - M8, M9
     - straps, supply pins on M9
     - 2.000
     - 6.000

The memories' M4 supply stripes run across the lane's M5 straps and are joined to each of them. M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias one of 0.114 um, since the generator's default arrays break the kit's via spacing there. M8 and M9 carry no signal, so their straps are as wide as the kit allows and leave only the spacing that wide metal needs. With straps of 1.6 um every 21.6 um, the drop from the bumps to the lanes' south edge was 3.5%, more than twice the top's share. Sign-off feeds the top's grid at the chip's bumps, a checkerboard of VDD and VSS bumps 43.2 um apart across the M9 straps and 40 um along them, each feeding every strap of its rail under its 16 um pad.

Each die's bumps are written by ``scripts/bump_grid.py`` from the M9 straps of the top's floorplan (``make bump-grid``). The grid keeps the chip's pitch, is centred on the die with VDD at the south-west bump, and takes as many columns as leave every bump a strap of its rail and as many rows as keep every feed point on the straps. On the die of release 3.0 it gives 9 x 6 bumps, 27 a rail, equal point for point to the list that sign-off used before the generator (``signoff/entropy_encoder.bumps.toml``), and on the compact die 8 x 6 bumps, 24 a rail (``signoff/entropy_encoder_compact.bumps.toml``). ``make check-bumps``, one of the project's checks of every product, compares the committed list with the one that the routed top's straps give. The M8 and M9 grid of the compact die is laid by the same settings over the smaller die.

Both grades use this grid unchanged. The 1 GHz grade draws more power on it, and its shares of the 2.5% limit are 0.5% in the lane and 2.0% in the top (specification, Power, scan and cells). Its drops stay within them, so its M6 and M7 straps and their joins to the lanes' M5 pins were left as in the 800 MHz grade. The compact product lays the same grid over its lane and die, and its 24 bumps a rail carry nearly the same power as the 27 of the 800 MHz die, so it shares the limit as the 1 GHz grade does.

.. list-table:: Worst static IR drop of either rail, against each level's share
   :header-rows: 1

   * - grade
     - lane
     - top
     - run
   * - 800 MHz
     - 0.32% of 1.0%
     - 1.27% of 1.5%
     - sign-off of ``encoder_lane`` and ``entropy_encoder``
   * - 1 GHz
     - 0.35% of 0.5%
     - 1.58% of 2.0%
     - sign-off of ``encoder_lane_1ghz`` and ``entropy_encoder_1ghz``
   * - compact
     - 0.25% of 0.5%
     - 1.29% of 2.0%
     - sign-off of ``encoder_lane_compact`` and ``entropy_encoder_compact``

The figures of the grades are those of the clean build of commit 12ae124, and those of the compact product of the working build of commit e9016fa (integration notes, Runs). Each rail's drop is given in the integration notes (IR drop).

Sign-off extracts the routed wires for its power, so it cannot judge a placed top. A static drop run of the placed top at the product's bumps (``make top-ir-placed``), in which each lane draws the power of its sign-off run, gives a first look at a die's bumps before routing. In the working build it read 0.71% on the compact die and 0.97% on the 800 MHz die, whose routed sign-off reads 1.27%. It reads both dies lower than sign-off and ranks them the other way round, so it serves only as a first look.

Scan
----

After the floorplan every flop is replaced by its scan twin of the same drive and threshold (a DFFHQN by an SDFH). The SDFH has only QN, so each chain inverts at every stage. After a first global placement the flops of each clock domain are ordered along a serpentine over horizontal bands, two bands to a chain, and cut into chains of equal length. The lane has 20 chains on ``core_clk``. The top has 12 chains on ``core_clk`` and 4 on ``fabric_clk``, on ports 120 to 135. Once the clock tree stands, the chains are ordered again (``flow/scan_order.tcl``): the flops of each domain take a serpentine over bands of 5.4 um, and within each window of 256 flops along it each next flop is the nearest by wire plus a price for the levels of the clock tree that the link does not share with the flop before it. A scan link has only the clock-to-output delay to cover hold, and the derates on the unshared part of the two clock paths, which reconvergence pessimism does not give back, decided whether it needed hold cells; the price table comes from the links of the lane's global route. The order is cut into chains of equal length on the same ports, and buffers that fed only an old link go. A chain that would end on a synchronizer's first stage has its last two flops swapped. Each scan output is driven through a buffer from the last flop of its chain. ``scan_en`` reaches every scan flop through the buffer tree that placement repair builds under the fanout limit of 32.

Spare cells
-----------

From release 2.1 each level holds spare clusters for metal-only fixes (specification, Spare cells). The spare stage (``flow/spares.tcl``, with its procedures in ``flow/spare_cells.tcl``) runs after global placement and, in the top, after the placement regions are removed, since the placer keeps other cells out of a region and a cluster put in while the east strip's region stood would be legalized out of the strip, away from the egress FIFO. It runs before repair and the clock tree, so that their buffers are legalized around the clusters. The positions of the clusters depend only on the core, the macros, the lanes, the fixed cells and the blockages, which the two grades share, and the two grades' spare lists are identical; the compact product's lane and die are smaller, so its clusters stand at other places. The integration notes list every cluster with its place.

Cluster grid
^^^^^^^^^^^^

Each level's settings (``spare_pieces``) cut its standard-cell area into pieces, each a box between the edges of the core and of named instances, found by query, and each cut into columns x rows equal tiles with a grid point at each tile's centre. The grid is finer where the cells are: the lane's halves, which hold nearly all its cells, get three columns of clusters each, and the band north of the CDF memory two; in the top the strips and channels get a column of four, the spine a row of three and the north strip a row of five. A cluster is two abutting rows, the register, tie cell, XOR and buffer in the south row (2.376 um) and the ten small gates in the north row (2.484 um), placed at the nearest pair of rows with a common free span of 2.484 um, on the sites of both rows. Free means outside every fixed or firm cell and its halo, every placement blockage (the repeater bands of the spine and channels are soft blockages), the bus stages' landing rows (spine rows 9 to 15 and 21 to 27, kept free across the core's width) and the clusters already placed. Globally placed cells are not in the way: legalization moves them. The spares are placed firm, so no later legalization moves them.

.. list-table:: Cluster grid of each level
   :header-rows: 1

   * - level
     - piece
     - bounded by
     - columns x rows
     - tile (um)
     - clusters
   * - lane
     - west half
     - core west edge to the CDF memory's west edge, core height
     - 3 x 3
     - 15.0 x 37.6
     - 9
   * - lane
     - east half
     - the CDF memory's east edge to the core east edge, core height
     - 3 x 3
     - 15.0 x 37.6
     - 9
   * - lane
     - band
     - the CDF memory's width, from its north edge to the core north edge
     - 1 x 2
     - 16.7 x 14.6
     - 2
   * - top
     - west and east strips
     - core edge to the lanes, core height
     - 1 x 4 each
     - 9.9 x 60.1
     - 8
   * - top
     - channels 1 and 2
     - between the lane columns, core south edge to the north lanes' north edge
     - 1 x 4 each
     - 8.2 x 59.1
     - 8
   * - top
     - spine
     - the lanes' width, between the lane rows
     - 3 x 1
     - 112.2 x 10.0
     - 3
   * - top
     - north strip
     - core width, north of the north lanes
     - 5 x 1
     - 71.3 x 3.8
     - 5

Counts and distances
^^^^^^^^^^^^^^^^^^^^

The distance rule asks for every standard cell within 25 um (lane) or 40 um (top) of the centre of a whole cluster. A tile's corner is half its diagonal from its centre, and legalization moves a cluster a little from its grid point; the spare stage also measures, on a 0.5 um grid over each piece, the farthest that any point of the piece lies from a cluster, which bounds every cell that legalization, repair or the clock tree may put there. The figures below are from the working build's spare stages, which gave the same places in both grades.

* Lane: a half is 45.0 um wide. Three columns give tiles of 15.0 x 37.6 um, whose corners lie 20.2 um from the centre; two columns of four rows would give 18.0 um with 18 clusters, and the three columns keep the plan's count of about 20. The grid points of the west column in the bank stacks' rows lie in the bank's halo and move 4.2 um east to the first free site (east column likewise). The farthest point of the west half is 22.0 um from a cluster, of the east half 21.7 um and of the band 11.1 um, all within 25 um. The lane has 20 clusters, 280 spare cells, 1.26% of the placed lane's cells.
* Top: the channels and strips are 8 to 10 um wide and 237 to 241 um long. Three clusters along a strip would leave its corners 40.4 um from the nearest, so each strip takes four, and its farthest point is then 30.4 um from a cluster. Three along a channel would leave 39.9 um, with the 1.8 um by which the repeater band moves each cluster, within the rule by less than a row's height; each channel takes four for that margin, and its farthest point is 30.1 um from a cluster. The north strip's cells lie along its whole 356 um, from the reset synchronizers to the scan ports' buffers, and no channel or strip cluster reaches it: four clusters would leave 44.6 um, five leave no point farther than 36.3 um. The spine's three clusters, between the channel junctions, and the channels' and strips' clusters nearest the spine cover it to 37.9 um, at its west end; two would leave its middle more than 60 um from any cluster. The least grid of this form is 22 clusters, with three in each channel; the top has 24, 336 spare cells, 1.95% of the placed top's own cells, against the estimate of about 18, which this grid cannot meet.
* Compact product: the same grid is laid over the smaller pieces, 20 clusters in the lane and 24 in the top. In the working build of commit e9016fa the spare stage found no point of a lane half farther than 21.1 um from a cluster and none of the band farther than 9.9 um. In the top no point of a strip or channel lies farther than 28.8 um from one, of the north strip 33.8 um and of the spine 35.7 um. The floorplan check measured 19.1 um on the routed lane and 35.6 um on the routed top.
* East strip: the egress FIFO's storage registers near (351, 60) um, which design review finding SP-5 found 53 um or more from any cluster had the clusters gone in before the regions were removed, are 30.1 um from the strip's clusters at (351.4, 30.2) and (351.4, 90.5) um; the floorplan check gives the figure of each routed top (integration notes, Spare cells).

.. figure:: ../runs/entropy_encoder_spares.png

   The 800 MHz top with the spare clusters marked, the top's in blue, the lanes' in green (``make spare-picture``, from the routed DEFs of the working build).

Checks
------

A project script holds each placed level to these targets and fails on any miss: utilization at the floorplan within one point of the product's target (54%, or 62% in the compact lane), the die's width over its height within 1.4 to 1.6 in the top, the compact product's area goals (at most 10,530 um2 for the lane and 75,700 um2 for the die), channels and strips at most 10 um, pins on their planned edge and layers, no memory pin edge facing another macro, no row or cell inside a halo, lanes in their rows with their pins toward the spine, the planned number of chains with at most 500 flops, each on one clock, every scan flop on a chain, routing and supply layers within the locked limits, and no ``fakeram_256x64``. From release 2.1 it also counts the whole spare clusters against the level's grid, checks that spares are at least 1% of the level's cells, that every spare input is tied to its cluster's tie cell and every other spare output is open, that no spare register is on a chain (the spares are the one exception to every scan flop on a chain), and measures the distance rule on the placed and the routed level.
