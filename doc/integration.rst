Integration notes
=================

The encoder is delivered as one hard block, ``entropy_encoder``, on ASAP7. It holds six placements of the hardened lane ``encoder_lane`` in two rows of three, a spine between the rows, channels between the lane columns and strips on the west, east and north edges. The NPU feeds it from the west on ``core_clk``, the NoC takes its egress on the east on ``fabric_clk``, and a 512-bit bus from the NPU to the NoC passes through it from west to east. Clocks, resets and scan enter on the north edge. Supplies enter only through the M9 straps from bumps above the block.

The block is built as four products from one RTL, with the same module and instance names. The 800 MHz and 1 GHz grades differ in the period of ``core_clk`` in mode ``func`` and in what follows from it. The 128x64 derivative runs at 800 MHz and differs from the 800 MHz grade only in the memories of its reorder banks (specification, Reorder bank organisation). The compact product is the 800 MHz grade laid out on smaller lanes and the smaller die that they give (specification, Floorplan). The pins, pin order, layers and the block's own port budgets are the same in every product. The outline and supplies are the same in the three products of release 3.0, and the compact product has its own, with the same pins spread over its shorter edges. The derivative's lane was allowed to grow if it could not route otherwise (specification, Floorplan), and its 3.0 layout keeps the lane outline. Each product has its own sign-off configurations, layouts and hand-off views, and a chip takes one product's views only.

.. list-table:: Products
   :header-rows: 1

   * - product
     - ``core_clk`` in ``func``
     - memories of the block
     - sign-off configurations (lane, top)
     - build folders (lane, top)
     - hand-off views
   * - 800 MHz (``GRADE=800mhz``, the default)
     - 1.25 ns
     - 24 ``fakeram7_256x32``, 6 ``fakeram_256x128``
     - ``encoder_lane``, ``entropy_encoder``
     - ``build/lane``, ``build/top``
     - ``build/handoff/``
   * - 1 GHz (``GRADE=1ghz``)
     - 1.0 ns
     - 24 ``fakeram7_256x32``, 6 ``fakeram_256x128``
     - ``encoder_lane_1ghz``, ``entropy_encoder_1ghz``
     - ``build/lane_1ghz``, ``build/top_1ghz``
     - ``build/handoff_1ghz/``
   * - 128x64 derivative (``GRADE=128x64``)
     - 1.25 ns
     - 24 ``fakeram7_128x64``, 6 ``fakeram_256x128``
     - ``encoder_lane_128x64``, ``entropy_encoder_128x64``
     - ``build/lane_128x64``, ``build/top_128x64``
     - ``build/handoff_128x64/``
   * - compact (``GRADE=compact``)
     - 1.25 ns
     - 24 ``fakeram7_256x32``, 6 ``fakeram_256x128``
     - ``encoder_lane_compact``, ``entropy_encoder_compact``
     - ``build/lane_compact``, ``build/top_compact``
     - ``build/handoff_compact/``

.. list-table:: Dies and the releases they take
   :header-rows: 1

   * - die
     - block
     - release
     - masks
   * - the existing die at 800 MHz
     - 800 MHz grade
     - 2.2
     - base masks of 2.1, ECO 2 in metal
   * - the existing die at 1 GHz
     - 1 GHz grade
     - 2.2
     - base masks of 2.1, ECO 2 in metal
   * - the next base-mask version of either existing die
     - its grade
     - 3.0
     - all masks from the 3.0 layout
   * - the third die
     - 128x64 derivative, in the slot of the 800 MHz block
     - 3.0
     - all masks from the 3.0 layout
   * - the fourth die, a cost-down version of the 800 MHz chip
     - compact product, on a smaller block of 333.072 x 226.800 um
     - 3.1
     - all masks from the 3.1 layout

The two dies in production keep release 2.2 (see Release 2.2). Their views are built from the commit of that release, and a later metal fix of either die starts there, since only that commit rebuilds the databases whose base masks the dies carry. The 3.0 layouts of the two grades are the next base-mask version of those products, for a spin that takes new base masks, and do not replace 2.2 on the existing dies. The derivative is for a third die whose memory set offers the ``fakeram7_128x64`` and not the ``fakeram7_256x32``. It takes the slot of the 800 MHz block, with its clocks, budgets, pins and pin order. The compact product is for a fourth die, a cost-down version of the 800 MHz chip. It has the 800 MHz block's clocks, budgets, pins and pin order on a smaller block with bumps of its own, so it does not fit the slot of the 800 MHz block.

In every product bits [25:20] of every acknowledgement word carry the table-valid bit of each lane, which releases 1.0 and 1.1 leave at 0, and every acknowledgement carries ``egress_tuser`` = ``8'h03``, which release 2.1 leaves at 0 (interface document, Acknowledgements). Release 2.2 set that field by a metal fix, and release 3.0 sets it in the RTL. From release 2.1 the 800 MHz lane is no longer the routed lane of release 1.1, and both levels of every product carry spare cells (see Spare cells).

Every figure below is of the release 3.0 layouts of the three products, or of the compact product's layouts of release 3.1. Release 3.2 kept the lanes and laid every top out again, and the figures below that depend on a top's layout (its slacks, clock latencies, drop and cell counts) were not measured again for these notes. The release 3.2 tops' sign-off figures are in the README's table of targets and in the clean-build record under Runs. The figures of the three products were read from the working build of commit 02bb6bd, in which every level of every product ran its sign-off and the project's checks ran, and the clean build of the same commit reproduced its six routed DEFs byte for byte and signed off all six configurations in release runs, as described under Runs. The figures of the two dies in production, which carry release 2.2, are not repeated here. They stay in the integration notes of the 2.2 commit (2328db9). The figures of the compact product were read from the working build of commit e9016fa, and the clean build of commit 9ae450c reproduced its two routed DEFs byte for byte and the six of the other products, and signed off all eight configurations in release runs, as described under Runs. Where a figure differs between the products, its table gives each. Each table names the run that gave its figures, or the configuration that they were computed from.

Placement and orientation
-------------------------

The block is signed off in orientation R0 only, with the NPU on its west edge and the NoC on its east edge. Mirroring about the y axis would reverse the pass-through bus, and no other orientation has a bump plan or a sign-off run. The south edge has no signal pins.

The routed tops of the three products of release 3.0 have the same die, rows, tracks, lane placements, pins and supply straps. Each of these sections is identical in the three top DEFs, so the derivative drops into the slot of the 800 MHz block. The compact top has the same tracks and the same pins on the same edges and layers in the same order, on a smaller die with its own rows, lane placements, pin positions and supply straps. This section, Pins and Supplies give both. The routed lanes of the two grades have the same die, rows, pins and supply straps. The derivative's lane has the same die, tracks and extent of rows, but its rows are cut around its own memories, its M5 straps differ and its lane pins are moved inward along the spine edge, none of which the chip sees. The compact product's lane has its own outline, rows, pins and straps.

.. list-table:: Outline
   :header-rows: 1

   * - quantity
     - 800 MHz, 1 GHz and derivative
     - compact
     - source
   * - die (width x height)
     - 356.400 x 240.840 um, 85,835.4 um2
     - 333.072 x 226.800 um, 75,540.7 um2
     - sign-off of every top, derived in the floorplan document (Top)
   * - rows
     - y = 0.27 um to 240.57 um, one row short of the south and north edges
     - y = 0.27 um to 226.53 um, likewise
     - routed tops
   * - lanes, south row (R0)
     - ``u_lane0``, ``u_lane1``, ``u_lane2`` at x = 9.936, 124.848, 239.760 um, y = 0
     - the same lanes at x = 9.936, 117.072, 224.208 um, y = 0
     - routed tops
   * - lanes, north row (MX)
     - ``u_lane3``, ``u_lane4``, ``u_lane5`` at the same x, y = 123.390 um
     - the same lanes at the same x, y = 116.370 um
     - routed tops
   * - lane outline
     - 106.704 x 113.400 um
     - 98.928 x 106.380 um
     - sign-off of every lane
   * - lane rows
     - y = 0.27 um to 113.13 um, one row short of the lane's south and north edges
     - y = 0.27 um to 106.11 um, likewise
     - routed lanes

The pins of the block sit on the kit's routing tracks as ``make_tracks.tcl`` of the platform lays them from the block's origin (M4 and M5 at 0.012 um plus multiples of 0.048 um, M6 and M7 at 0.016 um plus multiples of 0.064 um). Where the chip lays its tracks the same way from its own origin, the block's origin must lie on a multiple of 0.192 um in x and y for every pin to land on a chip track. A grid of 1.728 um in x and 8.64 um in y also keeps the block on the chip's placement sites (0.054 um) and rows (0.27 um). These grids are computed from the TRACKS and ROW statements of the routed tops, whose track offsets and pitches are the same on both dies.

Keep-outs
^^^^^^^^^

The chip places no cell and routes no wire inside the die on M1 to M9, because the block uses every one of those layers (see Routing over the block). The block's M1 and M2 rails run to the west and east edges, its M5 to M9 straps and its signal pins to the die edge, and the supply shapes at the edge are part of the VDD and VSS pins. A chip shape closer to the edge than the layer's spacing must therefore be on the same net as the block's shape it meets. Beside the 2 um straps this spacing is 1.0 um (M8 at the west and east edges, M9 at the south and north edges, from the kit's spacing table). Because the rails alternate between VDD and VSS from row to row, a chip row must not abut the west or east edge unless its rails match the block's.

The rows of the block and of the lanes stop one row short of the south and north edges, so no row of cells reaches those edges. All eight layouts stay inside their dies. Read with KLayout's Python module, the shapes of ``build/top/final.gds``, ``build/top_1ghz/final.gds`` and ``build/top_128x64/final.gds`` span (0, 0) to (356.400, 240.840) um, and those of ``build/lane/final.gds``, ``build/lane_1ghz/final.gds`` and ``build/lane_128x64/final.gds`` (0, 0) to (106.704, 113.400) um. Those of ``build/top_compact/final.gds`` span (0, 0) to (333.072, 226.800) um and those of ``build/lane_compact/final.gds`` (0, 0) to (98.928, 106.380) um. Each top was placed and signed off with its own product's lane abstract, whose outline is the lane's die. The chip therefore needs no keep-out beyond the die.

Pins
----

Signal pins alternate between two layers pin by pin along each edge, starting at the south end (west and east) or the west end (north) with the lower layer. Each bus is in bit order from south to north or from west to east. Every pin shape touches the die edge and measures 0.084 x 0.024 um on M4, 0.070 x 0.032 um on M6, 0.024 x 0.084 um on M5 and 0.032 x 0.070 um on M7. The layout follows the pin plan of ``flow/entropy_encoder.tcl``. The positions are the pin centres along the edge in the routed tops. The compact top spreads the same pins, in the same order and on the same layers, over its shorter edges.

.. list-table:: West edge (643 pins, M4 and M6, position is y)
   :header-rows: 1

   * - pins
     - from (um)
     - to (um)
     - from, compact (um)
     - to, compact (um)
   * - ``bus_in[255:0]``
     - 1.020
     - 95.888
     - 1.020
     - 90.320
   * - ``npu_data[127:0]``
     - 96.252
     - 143.504
     - 90.636
     - 135.120
   * - ``npu_last`` (M4), ``npu_ready`` (M6), ``npu_valid`` (M4)
     - 143.868
     - 144.636
     - 135.468
     - 136.188
   * - ``bus_in[511:256]``
     - 144.976
     - 239.868
     - 136.528
     - 225.804

.. list-table:: East edge (671 pins, M4 and M6, position is y)
   :header-rows: 1

   * - pins
     - from (um)
     - to (um)
     - from, compact (um)
     - to, compact (um)
   * - ``bus_out[255:0]``
     - 1.020
     - 91.920
     - 1.020
     - 86.544
   * - ``egress_tdata[127:0]``
     - 92.268
     - 137.552
     - 86.892
     - 129.552
   * - ``egress_tid[3:0]``
     - 137.916
     - 138.960
     - 129.852
     - 130.832
   * - ``egress_tkeep[15:0]``
     - 139.308
     - 144.656
     - 131.196
     - 136.208
   * - ``egress_tlast`` (M4), ``egress_tready`` (M6)
     - 145.020
     - 145.360
     - 136.572
     - 136.912
   * - ``egress_tuser[7:0]``
     - 145.740
     - 148.240
     - 137.244
     - 139.600
   * - ``egress_tvalid`` (M4)
     - 148.572
     - 148.572
     - 139.932
     - 139.932
   * - ``bus_out[511:256]``
     - 148.944
     - 239.868
     - 140.240
     - 225.804

.. list-table:: North edge (277 pins, M5 and M7, position is x)
   :header-rows: 1

   * - pins
     - chains of
     - from (um)
     - to (um)
     - from, compact (um)
     - to, compact (um)
   * - ``scan_in[19:0]``, then ``scan_out[19:0]``
     - ``u_lane0``
     - 1.020
     - 51.088
     - 1.020
     - 47.824
   * - ``scan_in[79:60]``, then ``scan_out[79:60]``
     - ``u_lane3``
     - 52.380
     - 102.480
     - 48.972
     - 95.760
   * - ``core_clk`` (M5), ``core_rst_n`` (M7), ``scan_en`` (M5)
     -
     - 103.740
     - 106.284
     - 96.972
     - 99.372
   * - ``scan_in[127:120]``, then ``scan_out[127:120]``
     - top, ``core_clk``
     - 107.600
     - 126.828
     - 100.560
     - 118.572
   * - ``scan_in[39:20]``, then ``scan_out[39:20]``
     - ``u_lane1``
     - 128.144
     - 178.188
     - 119.760
     - 166.572
   * - ``scan_in[99:80]``, then ``scan_out[99:80]``
     - ``u_lane4``
     - 179.472
     - 229.596
     - 167.760
     - 214.524
   * - ``fabric_clk`` (M7), ``fabric_rst_n`` (M5)
     -
     - 230.864
     - 232.140
     - 215.760
     - 216.924
   * - ``scan_in[135:128]``, then ``scan_out[135:128]``
     - top, ``core_clk`` and ``fabric_clk``
     - 233.424
     - 252.684
     - 218.128
     - 236.124
   * - ``scan_in[59:40]``, then ``scan_out[59:40]``
     - ``u_lane2``
     - 253.968
     - 304.044
     - 237.328
     - 284.124
   * - ``scan_in[119:100]``, then ``scan_out[119:100]``
     - ``u_lane5``
     - 305.360
     - 355.404
     - 285.328
     - 332.076

Supplies
--------

The supply pins are the M9 straps, which run the full height of the die. M8 carries straps of the same width and pitch from west to east below them. Sign-off fed the grid at bumps above the block, laid over each die as its own grid at the chip's pitch, and every IR figure below rests on the bump plan of its die. The straps and pins are those of the routed tops.

.. list-table:: M9 supply pins
   :header-rows: 1

   * - net
     - die
     - straps
     - x of the strap centres (um)
     - width (um)
   * - VDD
     - 800 MHz, 1 GHz and derivative
     - 59
     - 4 + 6k, k = 0 to 58
     - 2.0
   * - VSS
     - 800 MHz, 1 GHz and derivative
     - 60
     - 1 + 6k, k = 0 to 59
     - 2.0
   * - VDD
     - compact
     - 55
     - 4 + 6k, k = 0 to 54
     - 2.0
   * - VSS
     - compact
     - 56
     - 1 + 6k, k = 0 to 55
     - 2.0

The bumps form a checkerboard of 27 VDD and 27 VSS bumps in nine columns about 43.2 um apart and six rows 40 um apart. Each bump has a 16 um pad and feeds every strap of its rail under the pad at three points, at its row's y and 6 um either side of it (180 points on VDD and 198 on VSS in ``signoff/entropy_encoder.bumps.toml``, which the sign-off configurations of the three tops of release 3.0 share). In even columns the VDD bumps are in rows 0, 2 and 4 and the VSS bumps in rows 1, 3 and 5, and odd columns are the other way round. The rows are at y = 20.42 + 40j um (j = 0 to 5).

The compact die has 24 VDD and 24 VSS bumps in eight columns and six rows at the same pitch, centred on the die, with VDD at the south-west bump as above (180 points on VDD and 153 on VSS in ``signoff/entropy_encoder_compact.bumps.toml``). Its rows are at y = 13.4 + 40j um (j = 0 to 5). Both lists are written by ``scripts/bump_grid.py`` from the straps of the top's floorplan, and the project's checks compare each with the straps of the routed top (floorplan document, Power grid).

.. list-table:: Bump columns and the straps they feed, die of release 3.0 (x, um)
   :header-rows: 1

   * - column
     - VDD straps
     - VSS straps
   * - 0
     - 4, 10
     - 1, 7
   * - 1
     - 46, 52
     - 43, 49, 55
   * - 2
     - 88, 94
     - 85, 91, 97
   * - 3
     - 130, 136, 142
     - 133, 139
   * - 4
     - 172, 178, 184
     - 175, 181
   * - 5
     - 220, 226
     - 217, 223
   * - 6
     - 262, 268
     - 259, 265, 271
   * - 7
     - 304, 310
     - 301, 307, 313
   * - 8
     - 346, 352
     - 349, 355

.. list-table:: Bump columns and the straps they feed, compact die (x, um)
   :header-rows: 1

   * - column
     - VDD straps
     - VSS straps
   * - 0
     - 10, 16, 22
     - 13, 19
   * - 1
     - 52, 58, 64
     - 55, 61
   * - 2
     - 100, 106
     - 97, 103
   * - 3
     - 142, 148
     - 139, 145, 151
   * - 4
     - 184, 190
     - 187, 193
   * - 5
     - 226, 232, 238
     - 229, 235
   * - 6
     - 268, 274, 280
     - 271, 277
   * - 7
     - 316, 322
     - 313, 319

A chip that feeds the block differently must run the block's static drop again on its own plan. The supply pin shapes at the die edge on M1, M2 and M5 to M8 come from straps and rails extended to the boundary. They are not meant as supply connections, and the drop was computed with supplies on M9 only.

IR drop
^^^^^^^

The specification's limit is 2.5% per rail. Drops add through the hierarchy, so the limit is shared between the levels, with shares that depend on the product (specification, Power, scan and cells). The top's analysis runs from the bumps to its own cells and to the lanes' M5 supply pins, where each lane draws the power of its own run as one instance. The lane's analysis runs from its M5 pins to its cells. The worst drop of the block is therefore at most the sum of the two, although the two worst points lie in different places. The percentages are of 0.7 V, the typical supply at which sign-off computes the drop.

.. list-table:: Static IR drop per rail
   :header-rows: 1

   * - product
     - level
     - share
     - VDD
     - VSS
     - run
   * - 800 MHz
     - lane, M5 pins to cells
     - 1.0%
     - 0.17% (1.19 mV)
     - 0.26% (1.82 mV)
     - sign-off of ``encoder_lane``
   * - 800 MHz
     - top, bumps to cells and lane pins
     - 1.5%
     - 1.27% (8.91 mV)
     - 1.21% (8.44 mV)
     - sign-off of ``entropy_encoder``
   * - 800 MHz
     - sum of the two
     - 2.5%
     - 1.44% (10.10 mV)
     - 1.47% (10.26 mV)
     - computed
   * - 800 MHz
     - left for the chip in front of the bumps
     -
     - 1.06% (7.40 mV)
     - 1.03% (7.24 mV)
     - computed, 2.5% less the sum
   * - 1 GHz
     - lane, M5 pins to cells
     - 0.5%
     - 0.20% (1.38 mV)
     - 0.33% (2.29 mV)
     - sign-off of ``encoder_lane_1ghz``
   * - 1 GHz
     - top, bumps to cells and lane pins
     - 2.0%
     - 1.59% (11.11 mV)
     - 1.50% (10.52 mV)
     - sign-off of ``entropy_encoder_1ghz``
   * - 1 GHz
     - sum of the two
     - 2.5%
     - 1.78% (12.48 mV)
     - 1.83% (12.82 mV)
     - computed
   * - 1 GHz
     - left for the chip in front of the bumps
     -
     - 0.72% (5.02 mV)
     - 0.67% (4.68 mV)
     - computed, 2.5% less the sum
   * - derivative
     - lane, M5 pins to cells
     - 1.0%
     - 0.26% (1.81 mV)
     - 0.25% (1.78 mV)
     - sign-off of ``encoder_lane_128x64``
   * - derivative
     - top, bumps to cells and lane pins
     - 1.5%
     - 1.27% (8.88 mV)
     - 1.23% (8.61 mV)
     - sign-off of ``entropy_encoder_128x64``
   * - derivative
     - sum of the two
     - 2.5%
     - 1.53% (10.70 mV)
     - 1.48% (10.39 mV)
     - computed
   * - derivative
     - left for the chip in front of the bumps
     -
     - 0.97% (6.80 mV)
     - 1.02% (7.11 mV)
     - computed, 2.5% less the sum
   * - compact
     - lane, M5 pins to cells
     - 0.5%
     - 0.25% (1.77 mV)
     - 0.24% (1.67 mV)
     - sign-off of ``encoder_lane_compact``
   * - compact
     - top, bumps to cells and lane pins
     - 2.0%
     - 1.29% (9.04 mV)
     - 1.07% (7.50 mV)
     - sign-off of ``entropy_encoder_compact``
   * - compact
     - sum of the two
     - 2.5%
     - 1.54% (10.81 mV)
     - 1.31% (9.18 mV)
     - computed
   * - compact
     - left for the chip in front of the bumps
     -
     - 0.96% (6.69 mV)
     - 1.19% (8.32 mV)
     - computed, 2.5% less the sum

The shares take the whole 2.5%, so the chip's drop up to the bumps has room only in the margin that the two runs leave, and the 1 GHz grade leaves the least of it. A rebuild that raises either level's drop takes that room from the chip. All drops are estimates, because the memories draw the power that each product's lane configuration gives them (specification, Power, scan and cells) and not a power from their own views. The derivative's lane configuration counts 2 mW for each ``fakeram7_128x64`` and has the shares of the 800 MHz grade. The compact product's configurations count the memory power of the 800 MHz grade and have the shares of the 1 GHz grade, since its die has 24 bumps a rail rather than 27. The sums and margins are computed from the unrounded percentages of the reports.

.. list-table:: Power on the sustained workload at TT (estimates)
   :header-rows: 1

   * - figure
     - 800 MHz
     - 1 GHz
     - derivative
     - compact
     - run
   * - block, lanes included
     - 173.1 mW
     - 214.6 mW
     - 173.9 mW
     - 173.0 mW
     - sign-off of each product's top
   * - each lane
     - 27.0 mW, of which 23.5 mW in the memories
     - 33.7 mW, of which 29.2 mW in the memories
     - 27.1 mW, of which 23.5 mW in the memories
     - 27.0 mW, of which 23.5 mW in the memories
     - sign-off of each product's lane
   * - supply current at 0.7 V
     - 247 mA, about 9.2 mA for each of the 27 bumps of a rail
     - 307 mA, about 11.4 mA for each of the 27 bumps of a rail
     - 248 mA, about 9.2 mA for each of the 27 bumps of a rail
     - 247 mA, about 10.3 mA for each of the 24 bumps of a rail
     - computed from the block's power

Clocks
------

``core_clk`` (1 GHz in the 1 GHz grade, 800 MHz in the other products) and ``fabric_clk`` (600 MHz in every product) are asynchronous. The block bounds every path between them inside itself, so the chip times no relation between the two clocks at this block. Either clock may stop in functional mode, alone or with the other, and the block resumes when it runs again. A reset needs its own clock to run from its fall until its minimum length has passed (interface document, Resets). In scan shift the tester drives both clocks at 100 MHz through the same ports, with ``scan_en`` at 1. No chain crosses between the clocks, so the two shift clocks need no phase relation. The clock ports were signed off driven by a BUFx8_ASAP7_75t_R.

Each bound below is one core period of the product, except that from ``fabric_rst_n`` to ``egress_tvalid``, and each of these paths is cut for hold (constraints document, Crossings and reset pins). The constraints of the derivative and of the compact product give the bounds of the 800 MHz grade.

.. list-table:: Bounds in the effective constraints of each top's sign-off, mode ``func`` (ns)
   :header-rows: 1

   * - paths
     - 800 MHz
     - 1 GHz
     - derivative
     - compact
   * - ``core_clk`` to ``fabric_clk`` and ``fabric_clk`` to ``core_clk``
     - 1.25
     - 1.0
     - 1.25
     - 1.25
   * - each reset pin to its synchronizer
     - 1.25
     - 1.0
     - 1.25
     - 1.25
   * - ``core_rst_n`` to ``npu_ready``, with the outside 500 ps
     - 1.25
     - 1.0
     - 1.25
     - 1.25
   * - ``fabric_rst_n`` to ``egress_tvalid``, with the outside 900 ps
     - 1.25
     - 1.25
     - 1.25
     - 1.25

The port budgets count from the mean clock arrival at the block's own registers. The chip's tree must therefore reach the block's clock pin earlier than the neighbour's port registers by that mean arrival, which acts as the pin's insertion delay and is given in the table below. Any skew left between the neighbour's registers and the block's mean arrival is taken from the port budget. The insertion delay falls by 38% to 41% from SS to FF on both clocks in every product, and the chip's tree will not scale in the same ratio, so the difference at the corner that the chip does not balance also comes out of the budgets.

.. list-table:: Insertion delay to balance, the mean clock arrival at the top's registers (ps)
   :header-rows: 1

   * - clock
     - product
     - SS
     - TT
     - FF
     - spread of the port registers from the mean at SS
     - run
   * - ``core_clk``
     - 800 MHz
     - 425.1
     - 317.1
     - 255.9
     - 10.9 (155 registers, sign-off allows 62.5)
     - sign-off of ``entropy_encoder``
   * - ``core_clk``
     - 1 GHz
     - 423.1
     - 314.7
     - 253.4
     - 11.2 (155 registers, sign-off allows 50.0)
     - sign-off of ``entropy_encoder_1ghz``
   * - ``core_clk``
     - derivative
     - 425.2
     - 314.0
     - 250.8
     - 16.2 (154 registers, sign-off allows 62.5)
     - sign-off of ``entropy_encoder_128x64``
   * - ``core_clk``
     - compact
     - 400.0
     - 299.0
     - 242.1
     - 20.0 (155 registers, sign-off allows 62.5)
     - sign-off of ``entropy_encoder_compact``
   * - ``fabric_clk``
     - 800 MHz
     - 207.8
     - 156.1
     - 127.4
     - 9.1 (1,341 registers, sign-off allows 83.3)
     - sign-off of ``entropy_encoder``
   * - ``fabric_clk``
     - 1 GHz
     - 208.4
     - 156.8
     - 128.3
     - 8.6 (1,341 registers, sign-off allows 83.3)
     - sign-off of ``entropy_encoder_1ghz``
   * - ``fabric_clk``
     - derivative
     - 237.5
     - 179.1
     - 146.6
     - 8.0 (1,341 registers, sign-off allows 83.3)
     - sign-off of ``entropy_encoder_128x64``
   * - ``fabric_clk``
     - compact
     - 196.8
     - 147.7
     - 120.4
     - 9.2 (1,341 registers, sign-off allows 83.3)
     - sign-off of ``entropy_encoder_compact``

The lanes' registers are reached through the top's tree and a buffer beside each lane's clock pin. The top's tree stage chooses this buffer for each lane from BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8 and BUFx12f, or none, as the one that brings the mean arrival at the lane's registers nearest the mean at the top's ``core_clk`` registers. The four tops chose different buffers (table below). The chip sees none of this at the ports.

Flat timing links both routed levels of a product and reads the late arrival at every register, with the 5% derate, so its figures lie above the sign-off means. The lanes' port budgets allow 30 ps between the lanes' registers and the top's (constraints document, Lane port budgets), and every lane stays within it in every product.

.. list-table:: Budgets of the lane's functional ports, from the effective constraints of each lane's sign-off in mode ``func`` (ps)
   :header-rows: 1

   * - product
     - input
     - output
   * - 800 MHz
     - 350
     - 550
   * - 1 GHz
     - 300
     - 450
   * - derivative
     - 350
     - 550
   * - compact
     - 350
     - 550

.. list-table:: Late clock arrival in flat timing (ps)
   :header-rows: 1

   * - clock
     - product
     - clock pins
     - SS, range
     - SS, mean
     - FF, range
     - FF, mean
   * - ``core_clk``
     - 800 MHz
     - top registers (4,690)
     - 432.7 to 475.9
     - 455.3
     - 255.9 to 281.5
     - 273.1
   * - ``core_clk``
     - 800 MHz
     - each lane, registers and memories (8,350)
     - 448.7 to 514.4
     - 460.2 to 472.6
     - 261.5 to 301.3
     - 268.9 to 279.4
   * - ``fabric_clk``
     - 800 MHz
     - top registers (1,374)
     - 218.7 to 232.3
     - 223.0
     - 132.8 to 142.1
     - 136.3
   * - ``core_clk``
     - 1 GHz
     - top registers (4,690)
     - 436.6 to 470.3
     - 453.4
     - 257.0 to 286.0
     - 270.4
   * - ``core_clk``
     - 1 GHz
     - each lane, registers and memories (8,350)
     - 439.8 to 512.2
     - 452.9 to 468.3
     - 259.1 to 304.4
     - 267.2 to 277.6
   * - ``fabric_clk``
     - 1 GHz
     - top registers (1,374)
     - 213.9 to 231.8
     - 223.3
     - 129.2 to 143.0
     - 137.0
   * - ``core_clk``
     - derivative
     - top registers (4,690)
     - 441.3 to 469.3
     - 455.5
     - 258.7 to 277.6
     - 267.8
   * - ``core_clk``
     - derivative
     - each lane, registers and memories (8,352)
     - 441.5 to 507.3
     - 452.7 to 464.9
     - 259.3 to 305.3
     - 269.3 to 278.2
   * - ``fabric_clk``
     - derivative
     - top registers (1,374)
     - 250.0 to 262.8
     - 254.2
     - 151.7 to 164.5
     - 156.4
   * - ``core_clk``
     - compact
     - top registers (4,690)
     - 403.9 to 443.5
     - 429.4
     - 244.6 to 266.5
     - 258.8
   * - ``core_clk``
     - compact
     - each lane, registers and memories (8,350)
     - 418.0 to 482.4
     - 430.3 to 443.6
     - 249.2 to 286.6
     - 257.0 to 265.1
   * - ``fabric_clk``
     - compact
     - top registers (1,374)
     - 201.0 to 221.7
     - 211.3
     - 121.6 to 135.4
     - 129.0

.. list-table:: Buffer at each lane's clock pin, and the mean arrival at the lane's registers less that at the top's in flat timing (ps)
   :header-rows: 1

   * - lane
     - 800 MHz, buffer
     - SS
     - FF
     - 1 GHz, buffer
     - SS
     - FF
     - derivative, buffer
     - SS
     - FF
     - compact, buffer
     - SS
     - FF
   * - ``u_lane0``
     - BUFx3_ASAP7_75t_R
     - +7.5
     - -4.2
     - BUFx4_ASAP7_75t_R
     - +11.5
     - +1.7
     - BUFx2_ASAP7_75t_R
     - +8.1
     - +1.7
     - BUFx4_ASAP7_75t_R
     - +7.8
     - +0.3
   * - ``u_lane1``
     - BUFx4_ASAP7_75t_R
     - +13.6
     - +0.5
     - BUFx6f_ASAP7_75t_R
     - -0.5
     - -3.2
     - BUFx8_ASAP7_75t_R
     - -0.4
     - +1.6
     - BUFx8_ASAP7_75t_R
     - +0.9
     - -1.8
   * - ``u_lane2``
     - BUFx3_ASAP7_75t_R
     - +4.9
     - +2.2
     - BUFx6f_ASAP7_75t_R
     - -0.1
     - +2.2
     - BUFx6f_ASAP7_75t_R
     - -2.8
     - +5.4
     - BUFx8_ASAP7_75t_R
     - +2.0
     - +3.0
   * - ``u_lane3``
     - BUFx2_ASAP7_75t_R
     - +17.3
     - -0.1
     - BUFx2_ASAP7_75t_R
     - +14.9
     - +1.3
     - BUFx2_ASAP7_75t_R
     - +7.8
     - +1.5
     - BUFx4_ASAP7_75t_R
     - +8.0
     - +0.4
   * - ``u_lane4``
     - BUFx2_ASAP7_75t_R
     - +16.7
     - 0.0
     - BUFx3_ASAP7_75t_R
     - +11.0
     - +1.2
     - BUFx4_ASAP7_75t_R
     - +9.4
     - +5.4
     - BUFx4_ASAP7_75t_R
     - +10.6
     - +2.0
   * - ``u_lane5``
     - BUFx2_ASAP7_75t_R
     - +15.0
     - +6.3
     - BUFx8_ASAP7_75t_R
     - +7.9
     - +7.2
     - BUFx8_ASAP7_75t_R
     - +5.2
     - +10.4
     - BUFx2_ASAP7_75t_R
     - +14.2
     - +6.3

The buffers are the drivers of the lanes' ``core_clk`` pins in the routed tops, and the differences are computed from the means of flat timing.

.. list-table:: Worst slack of flat timing (ps)
   :header-rows: 1

   * - product
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - 800 MHz
     - 84.5
     - 29.5
     - 195.3
     - 8.0
   * - 1 GHz
     - 67.8
     - 24.7
     - 199.4
     - 8.1
   * - derivative
     - 82.9
     - 27.0
     - 201.6
     - 7.7
   * - compact
     - 93.3
     - 29.7
     - 203.0
     - 8.0

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the pins. Each meets a three-flop synchronizer inside the block, so the chip may release a reset at any phase of either clock. Both must be low together at power-up, each for at least its minimum length. The lengths and their reasons are given in the interface document (Resets) and derived in the specification (Resets).

.. list-table:: Reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - at the functional clocks, 800 MHz grade
     - at the functional clocks, 1 GHz grade
     - at the functional clocks, derivative
     - at the functional clocks, compact
     - at the 100 MHz shift clock
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - 10 ns
     - 8 ns
     - 10 ns
     - 10 ns
     - 80 ns
   * - ``fabric_rst_n``
     - 6 ``fabric_clk`` cycles
     - 10 ns
     - 10 ns
     - 10 ns
     - 10 ns
     - 60 ns

A reset of one domain alone runs the exchange between the two halves of the egress FIFO that the specification describes (Reset exchange). The chip sees the following at the ports.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - ingress and lanes
     - egress
   * - ``core_rst_n``
     - ingress, lane and CDF table state and unsent words are lost. ``npu_ready`` is low while the pin is low and stays low until the exchange ends
     - the packet on egress is sent to its end, and committed packets may still start for up to 16 ``fabric_clk`` cycles after the pin falls. Packets not yet started are dropped. Each substream then starts with the first word of tile 0
   * - ``fabric_rst_n``
     - the lanes keep coding. The merger finishes the packet it is writing and stops until the exchange ends
     - ``egress_tvalid`` is low while the pin is low. The word on egress and the rest of its packet are lost, and packets not yet started are dropped. A substream may resume inside a tile

Releases 1.0 to 3.1 can break this bound, release 2.2 of the dies in production among them. When ``core_rst_n`` falls while ``egress_tready`` is low, a committed packet whose first word waits in the egress slice behind the packet on egress is sent after it, later than the 16 cycles. At most one packet follows so, and its first word is shown in the cycle after the packet on egress ends, so a receiver on those dies must also wait for the end of such a packet before it resets. Release 3.2 drops that packet.

``npu_ready`` and ``egress_tvalid`` are ANDed with their reset pins after their port registers. The paths from ``core_rst_n`` to ``npu_ready`` and from ``fabric_rst_n`` to ``egress_tvalid`` are therefore combinational through the block. Each is bounded with the port's outside budget included, as the bounds under Clocks give for each product (constraints document, Crossings and reset pins). To avoid a change of these outputs at an arbitrary phase at the neighbour's register, the chip should assert each reset from a register on the port's clock, or hold the neighbour in reset at the same time. Both ports may rise in the first cycle after the exchange ends and accept a transfer in it.

Scan
----

Every flop of the block is an SDFH scan flop on one of 136 chains, and every chain stays in one clock domain. The SDFH has only a QN output, so each flop inverts, as does any inverter on a scan link, and a chain's output is inverted where their count is odd. The scan shift check of each product traced every chain from its scan input through the SI pins of the signed netlists, with the buffers and inverters between them, and then moved a pattern through it. The lengths are the same in the two grades and the compact product, and the derivative's lane chains of ``scan_in[20N+19]`` hold two flops more. The chains of ``scan_in[20N+6]`` and ``scan_in[131]`` differ in inversion between the products, and the compact product inverts only the chains of ``scan_in[20N+1]``, so test patterns must be generated for each product's own netlists. Patterns of releases 1.1 and 1.2 fit no product, because their top chains have other lengths. The routed DEFs hold no SCANCHAINS section, so the order of a chain is read from the netlist, from its scan input through the SI pins.

.. list-table:: Scan chains (N = 0 to 5)
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops per chain
     - output inverted, 800 MHz
     - output inverted, 1 GHz
     - output inverted, derivative
     - output inverted, compact
   * - ``scan_in[20N+5:20N]`` and ``scan_in[20N+18:20N+7]`` to the ``scan_out`` of the same index
     - ``u_laneN``
     - ``core_clk``
     - 418
     - no
     - no
     - no
     - ``scan_in[20N+1]`` only
   * - ``scan_in[20N+6]`` to ``scan_out[20N+6]``
     - ``u_laneN``
     - ``core_clk``
     - 418
     - no
     - yes
     - no
     - no
   * - ``scan_in[20N+19]`` to ``scan_out[20N+19]``
     - ``u_laneN``
     - ``core_clk``
     - 403 in the grades and the compact product, 405 in the derivative
     - yes
     - yes
     - yes
     - no
   * - ``scan_in[130:120]`` to ``scan_out[130:120]``
     - top
     - ``core_clk``
     - 391
     - yes
     - yes
     - yes
     - no
   * - ``scan_in[131]`` to ``scan_out[131]``
     - top
     - ``core_clk``
     - 389
     - yes
     - no
     - no
     - no
   * - ``scan_in[134:132]`` to ``scan_out[134:132]``
     - top
     - ``fabric_clk``
     - 344
     - no
     - no
     - no
     - no
   * - ``scan_in[135]`` to ``scan_out[135]``
     - top
     - ``fabric_clk``
     - 342
     - no
     - no
     - no
     - no

The chains hold 56,134 flops in all in the grades and the compact product (8,345 in each lane, 4,690 on the top's ``core_clk`` and 1,374 on its ``fabric_clk``) and 56,146 in the derivative, whose lanes hold 8,347 each. The longest chain sets a full load at 418 shift cycles, 4.18 us at 100 MHz. The 512 flops of each bus stage are on the ``fabric_clk`` chains, so ``bus_out`` changes on every shift cycle and the east neighbour must ignore it during test.

``scan_en`` is one port and drives the scan enable of every flop and the test enable of every clock gate through a buffer tree of fanout 32 at most. It must be 0 in functional mode. Each mode holds ``scan_en`` constant, so its paths to the flops are not timed and it must change only while both clocks are stopped.

Pass-through bus
----------------

``bus_out`` equals ``bus_in`` two ``fabric_clk`` edges earlier, with no reset, no handshake and no valid bit. The neighbours count on exactly these two stages. Both stages are ``fabric_clk`` registers in the top's spine, the first spread over the west third and the second over the east third (floorplan document, Bus stages), and neither port is registered at its pin. The chip's tree must reach the neighbours' bus registers at the block's ``fabric_clk`` mean arrival, as for egress (see Clocks). The bus bits run over the lanes on M6 between the stages, with a repeater in each channel.

.. list-table:: Bus segments, time inside the block at SS and worst hold slack at FF (ps)
   :header-rows: 1

   * - segment
     - wire (about)
     - budget inside the block
     - time, 800 MHz
     - time, 1 GHz
     - time, derivative
     - time, compact
     - hold, 800 MHz
     - hold, 1 GHz
     - hold, derivative
     - hold, compact
   * - ``bus_in`` pin to stage 1
     - 220 um
     - 867
     - 313
     - 387
     - 345
     - 279
     - 13.8
     - 15.8
     - 12.3
     - 13.6
   * - stage 1 to stage 2
     - 310 um
     - 1,617
     - 635
     - 995
     - 704
     - 677
     - 109.9
     - 127.9
     - 126.7
     - 117.1
   * - stage 2 to ``bus_out`` pin
     - 220 um
     - 867
     - 486
     - 567
     - 507
     - 482
     - 64.8
     - 61.0
     - 63.1
     - 61.6

The inside budget of the middle segment is the period less the 50 ps setup uncertainty, and that of the outer segments is less the 750 ps outside budget too. The time inside the block is the budget less the worst setup slack of the segment in mode ``func`` at SS. The slacks are the endpoint slacks of each top's sign-off timing in mode ``func``, at SS for setup and at FF for hold, with the minimum input and output delay of 0 at the pins. The worst endpoints at SS are ``u_bus_pipe.west_stage[503]``, ``u_bus_pipe.bus_out[87]`` and ``bus_out[43]`` in the 800 MHz top, ``u_bus_pipe.west_stage[490]``, ``u_bus_pipe.bus_out[29]`` and ``bus_out[304]`` in the 1 GHz top, ``u_bus_pipe.west_stage[496]``, ``u_bus_pipe.bus_out[10]`` and ``bus_out[21]`` in the derivative's top, and ``u_bus_pipe.west_stage[473]``, ``u_bus_pipe.bus_out[511]`` and ``bus_out[3]`` in the compact top. The wire lengths are those of the specification (Pass-through bus), for the die of release 3.0. They were not measured on the compact die, which is 23.3 um narrower.

Port budgets
------------

These are the budgets that the chip's side of each port must meet, in ps and counted from the mean clock arrival at the block's registers. An input budget holds the neighbour's clock-to-output, the wire to the pin and any clock skew. An output budget holds the wire from the pin, the neighbour's setup and any clock skew. The minimum of 0 leaves the whole hold margin to the chip, so the chip's shortest path on each port must cover the neighbour's hold time and any clock skew between the neighbour and the block. The drivers and loads are those the block was signed off with, and the constraints document gives their reasons (Drivers and loads).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (max, min)
     - output (max, min)
     - driver assumed
     - load assumed
   * - ``npu_valid``, ``npu_data``, ``npu_last``
     - ``core_clk``
     - 500, 0
     -
     - BUFx4_ASAP7_75t_R
     -
   * - ``npu_ready``
     - ``core_clk``
     -
     - 500, 0
     -
     - 4 fF
   * - ``egress_tready``
     - ``fabric_clk``
     - 900, 0
     -
     - BUFx4_ASAP7_75t_R
     -
   * - ``egress_tvalid``, ``egress_tdata``, ``egress_tkeep``, ``egress_tlast``, ``egress_tid``, ``egress_tuser``
     - ``fabric_clk``
     -
     - 900, 0
     -
     - 10 fF
   * - ``bus_in``
     - ``fabric_clk``
     - 750, 0
     -
     - BUFx4_ASAP7_75t_R
     -
   * - ``bus_out``
     - ``fabric_clk``
     -
     - 750, 0
     -
     - 10 fF
   * - ``scan_in[131:0]``, ``scan_out[131:0]``
     - ``core_clk``
     - 20% of the period, 0
     - 20% of the period, 0
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``scan_in[135:132]``, ``scan_out[135:132]``
     - ``fabric_clk``
     - 20% of the period, 0
     - 20% of the period, 0
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``core_rst_n``, ``fabric_rst_n``, ``scan_en``
     - none
     -
     -
     - BUFx2_ASAP7_75t_R
     -

The budgets are the same in both modes and in every product. The ``npu_*`` ports assume the NPU's port register within about 10 um of the west edge, and the ``egress_*`` and ``bus_*`` ports assume the NoC's repeaters some 40 um from the east and west edges.

Receiving egress after a reset
------------------------------

The chip's receiver of egress must follow the rule of the interface document (Decoding a substream). It collects each tag's words, cuts them into tiles at the tile-end flag and matches the 12 substreams of a tile by tile number. A tile of which a substream lacks its first word was cut by a reset and is dropped. A fabric reset must also reset the receiver, which then drops every tile that was open (interface document, Resets). A core reset also resets the receiver, once 16 ``fabric_clk`` cycles have passed since ``core_rst_n`` fell and the packet on egress at that point has ended, or at once on a fabric reset in the meantime, and the receiver drops every tile that it has not completed. After a core reset every substream starts again at tile 0, and after a fabric reset alone a substream can resume inside a tile.

Routing over the block
----------------------

No chip wire may pass over the block. The top routes its signals on M2 to M7 and the lanes on M2 to M5, and M6 and M7 over the lanes carry the pass-through bus, the dispatch and merge buses and the M6 and M7 straps. M8 and M9 carry power only. Their straps are 2 um wide with a strap every 3 um, alternating VDD and VSS, so two thirds of each layer is metal. The chip reaches the block from above only through V9 onto the M9 straps at its bumps.

.. list-table:: Wire by layer in the routed top, lanes apart (mm)
   :header-rows: 1

   * - product
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8, M9
     - run
   * - 800 MHz
     - 0
     - 36.9
     - 46.6
     - 66.3
     - 47.5
     - 234.4
     - 180.1
     - 0
     - sign-off of ``entropy_encoder``
   * - 1 GHz
     - 0
     - 43.6
     - 62.9
     - 69.7
     - 66.5
     - 231.8
     - 180.0
     - 0
     - sign-off of ``entropy_encoder_1ghz``
   * - derivative
     - 0
     - 38.9
     - 57.8
     - 67.6
     - 60.6
     - 233.1
     - 179.2
     - 0
     - sign-off of ``entropy_encoder_128x64``
   * - compact
     - 0
     - 39.7
     - 53.8
     - 62.8
     - 53.9
     - 217.3
     - 164.9
     - 0
     - sign-off of ``entropy_encoder_compact``

What the views leave out
------------------------

The views and the sign-off runs rest on models and checks that are not complete for ASAP7. The figures that depend on them are estimates.

.. list-table::
   :header-rows: 1

   * - gap
     - effect on the views
     - figures that are estimates
   * - the memories have typical timing views only
     - paths through a memory carry a 10% derate at SS and FF in place of 5%, in the lane's Liberty views too
     - every lane slack on a path that touches a memory, and the block's Liberty on paths into and out of the lanes
   * - the memories' power is configured for each product (specification, Power, scan and cells)
     - no power or current of the memories comes from their own views
     - all power and IR drop figures
   * - the kit's simulation model of the ``fakeram7_128x64`` is an empty module
     - every simulation of the derivative, sign-off's included, uses the project's model ``tb/models/fakeram7_128x64.v``, written from the memory's Liberty and LEF pins with the behaviour of the model of the ``fakeram7_256x32``
     - none, but the derivative's simulations are only as good as that model
   * - the kit has no layout of the memories
     - the GDS holds each memory as its LEF pins, and DRC and LVS treat them as black boxes
     - none, but the GDS is not complete without the memories' own layout
   * - sign-off's DRC runs on a sample of windows
     - each lane ran on 36 of its 132 windows, each top on 180 of its 900, and on the compact die the lane on 36 of 110 and the top on 157 of 782. Markers of the rules that stock blocks also break are not judged (in 9 rules, 15,172 in the 800 MHz lane, 15,006 in the 1 GHz lane and 15,656 in the derivative's lane, and in 14 rules, 214,253, 220,913 and 215,615 in the three tops; in 10 rules, 16,824 in the compact lane, and in 14 rules, 199,557 in the compact top)
     - the clean DRC result holds for the sampled windows only
   * - ASAP7 has no LVS deck
     - LVS traced metal and vias to the cells' pins and extracted no device, and the top runs did not trace inside the lanes
     - the clean LVS result
   * - the kit has no antenna rules
     - antennas were not checked
     -
   * - equivalence compared the netlists with ``scan_en`` at 0 only
     - the scan paths are covered by the scan shift check, not by equivalence. The next states of 20 of the lane's 8,345 registers at 800 MHz and in the compact product, 21 at 1 GHz and 20 of the derivative lane's 8,347 (as many of the lane's 25,498 compare points, 25,628 in the derivative) were compared against the RTL in 64 random runs of 20,000 cycles rather than proved
     -
   * - the tops were signed off on the lanes' Liberty views
     - flat timing of both routed levels is a separate check of the project
     - the block's Liberty on paths across the lane boundary. Flat timing of the same layouts met setup and hold in every product (see Clocks)
   * - activity comes from a run without cell delays
     - glitch power is left out
     - all power figures

Spare cells
-----------

From release 2.1 the top and every lane hold spare clusters for metal-only fixes (specification, Spare cells): 24 in the top and 20 in each lane, 144 in the block, each of 14 LVT cells (two ``INVx2``, two ``NAND2xp5``, two ``NOR2xp33``, ``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``AO21x1``, ``BUFx4``, ``HB1xp67``, ``SDFHx1`` and ``TIELOx1``). They are in the hand-off netlists and layouts of every product. They stand at the same places in both grades, and the derivative's top places them as the grades' top does. The derivative's lane lays its grid again around its own memories, so its lane clusters stand elsewhere, and the list below gives them in a table of their own. The compact product lays the grids of both levels again over its smaller lane and die, so its lane and top clusters stand at other places, and the list below gives them in two tables of their own. The list is written from the spare stage's lists of every level and product, which must agree wherever they share a table. A spare is named ``spare_NN_PART``, with ``NN`` its cluster and ``PART`` its part in it (the table of cells below); the cluster's tie net is ``spare_NN_low``. Every input of a cluster is on its tie net and every output other than the tie cell's is open. The register ``spare_NN_flop`` has its clock, data, scan input and scan enable tied low, so it is on no scan chain and no sink of the clock tree until a fix connects it to a nearby leaf net of the tree.

A fix takes the cells that it needs from the nearest whole cluster, takes their inputs off the tie net, clears ``dont_touch`` on them (the gates and the tie cell are ``dont_touch``, the register is not), and connects them in metal (see Metal fixes). A lane fix applies to the lane's layout and so to all six lanes. The places below are the south-west corners and centres of the clusters in each level's own frame; a lane cluster's place in the top follows from the lane's placement and orientation (Placement and orientation). The floorplan check requires every standard cell of a lane to lie within 25 um of a whole cluster and every cell of the top within 40 um. On the routed levels the farthest cell lies 20.2 um from one in the lanes of the two grades, 20.6 um in the derivative's lane and 37.8 um in each of the three tops of release 3.0, and 19.1 um in the compact lane and 35.6 um in the compact top (Runs).

.. include:: spare_clusters.rst

Release 2.2
-----------

Release 2.2 set ``egress_tuser`` to ``8'h03`` on every acknowledgement by ECO 2, a metal-only change of the routed 2.1 top of each grade, and the two dies in production carry it. Three spare cells of top cluster 18, in the spine at (289.1, 115.3) um, made the two OR functions in both grades, and the lanes were not touched. No cell was added, removed, moved or resized, so the base layers are those of 2.1. The router moved neighbouring nets while it routed the changed ones, however, so a 2.2 die took new masks for M1 to M6 and V1 to V5 at 800 MHz and for M1 to M7 and V1 to V6 at 1 GHz. After the change the top keeps 333 of its 336 spare cells and each lane all 280.

Release 2.2 builds from its own commit, 2328db9, with its records on 20624a0 (tag ``v2.2``). It must build without the present lock beside it, because its testbench and the expected words of nine of its cases differ from those that the present lock holds. That commit holds the ECO's patches, stage, sign-off configurations and hand-off targets, and its integration notes list the spares used and the nets rerouted. From release 3.0 the change is in the RTL, and none of the ECO's files remain in the present tree.

Metal fixes
-----------

A metal fix of a product of release 3.0, or of the compact product of release 3.1, starts from the routed database of that product's release build, which make rebuilds from the release commit, and connects spare cells in metal. The layouts of the three products of 3.0 are the same in both releases. A fix of a die in production starts from the commit of release 2.2 instead (see Release 2.2). The tools kept for it are the spare stage (``flow/spares.tcl`` with ``flow/spare_cells.tcl``), which places and lists the clusters, the procedures of ``flow/eco_spares.tcl``, which read, write and check the fix's list of used spares, and the ECO mode of the floorplan check, which compares the fixed database with its start and reports the spares used and left by type and cluster. CI's step ``check-floorplan-eco-fault`` sees that mode fail on a used spare that the list does not name. The stage that makes a fix, and its sign-off configuration, are written for that fix.

The fix must hold the wiring of every net that it does not change, clock nets above all, because a moved clock wire shifts clock arrival and hold on paths that the fix does not touch. ECO 2 did not hold it. At 800 MHz its router moved ten neighbouring nets, among them the clock leaf net ``clknet_leaf_68_core_clk``, and at 1 GHz 33, among them ``bus_out[83]``, so its changed masks reached M6 at 800 MHz and M7 at 1 GHz. The wiring is held as follows:

1. Connect the spares on the database as the fix requires, and write the patched database, its DEF and the list of used spares. The changed nets are the new nets and every net that gains or loses a pin, the tie nets of the spares used included, and no others.
2. Start a scratch session from the patched DEF with the technology and cell LEF, so that the held nets can be turned into special nets before any router step sees them.
3. Make every net other than the changed nets special, with its routed shapes as special wires, so that the router treats them as fixed and cannot move them. Remove the wiring of the changed nets.
4. Route only the changed nets, first global and then detailed routing. A changed net that cannot be routed around the held wiring fails the step, and no neighbour is moved to make room for it.
5. Write the scratch session's DEF and splice the wiring of the changed nets into the patched DEF in place of theirs. Every other net keeps its entry of the start DEF unchanged. The spliced DEF is the one that extraction, the views and sign-off read.
6. Compare the spliced DEF with the start DEF layer by layer.

The fix may change only these masks: the metal layers of the changed nets' own wiring, before and after the fix, and the via layers of their vias. Any other mask change, and any change in the wiring of a net outside the changed nets, stops the fix. The base layers never change.

The fix has its own sign-off configuration with the product's locked limits and a ``[frozen]`` table whose start is the routed DEF of the level that it fixes. It keeps the base layers, ports, pins, pin order and outline, with goals of 0 on cells added, removed, moved and resized, and records the nets rerouted, which must be exactly the changed nets. The project's checks run on the fixed level, scan shift through every chain included, and the floorplan check runs in its ECO mode against the start DEF.

This procedure has not been run in this project. No metal fix of a 3.0 product has been made, and ECO 2 was routed without holding the other nets.

Hand-off views
--------------

``make handoff`` collects the hand-off views of each product from that product's signed lane and top, into ``build/handoff/`` (800 MHz), ``build/handoff_1ghz/`` (1 GHz), ``build/handoff_128x64/`` (derivative) and ``build/handoff_compact/`` (compact). The views keep the design's names (``entropy_encoder``, ``encoder_lane``) in every product, so a chip reads one of the folders only. ``make handoff-check`` reads each product's abstracts and Liberty views as chip integration would. None of the views is committed. The views of release 2.2 are built at its own commit.

.. list-table:: Views of each product
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block with the six lanes merged, the memories as their LEF pins
   * - LEF
     - the block's abstract
   * - Liberty
     - the block's timing views at SS, TT and FF
   * - netlists
     - the routed netlists of the top and of the lane
   * - SPEF
     - the extracted wires of both levels at SS, TT and FF
   * - SDC
     - the block's constraints in mode ``func`` and mode ``shift``, with the product's core period
   * - macro set
     - the script that builds the memory set without the ``fakeram_256x64``, with the product's reorder memory
   * - manifest
     - the list of the hand-off files

Runs
----

The figures of Release 2.2 come from the ECO's run record, in which ECO 2 ran on the 2.1 tops of commit 2b7887c in the working build of commit 90eec56 and gave SIGNOFF PASS in both grades. The other figures were read from the release 3.0 working build of commit 02bb6bd. Each level of each product ran its sign-off there by its own configuration in a recording run (``--record``), and the project's checks of each product then passed, eight of eight, in ``build/checks/`` (800 MHz), ``build/checks_1ghz/`` (1 GHz) and ``build/checks_128x64/`` (derivative). Their floorplan check measured the distances to the spare clusters on the routed levels.

Five of the six recording runs gave SIGNOFF PASS there. The run of ``entropy_encoder`` gave SIGNOFF FAIL on its ``levels`` check alone, because it started before the recording run of ``encoder_lane`` and read the lane's earlier report, which had failed only on its ``record`` check; every other check of that run passed. The tops of the two grades were laid out again after the port fix of commit ce9425d, and their routed DEFs equal, byte for byte, those that their sign-off runs read. The clean build of commit 02bb6bd (the Runs folder's clean-build record) then ran every configuration's release sign-off in a fresh clone: all six gave SIGNOFF PASS with every recorded figure within the record, its six routed DEFs and census tables equal the working build's, and its project checks passed, eight of eight, for each product.

The figures of the compact product come from the working build of commit e9016fa, in which the 800 MHz product's routed DEFs equal those of the clean build of commit 02bb6bd. Both of its levels ran their sign-off by their own configurations with ``--record`` and gave SIGNOFF PASS, ``encoder_lane_compact`` with 28 checks passed and ``entropy_encoder_compact`` with 29. The project's checks of the product (``make GRADE=compact checks``) then passed, nine of nine with the bump check added, in ``build/checks_compact/``, and their floorplan check measured the distances to the spare clusters on the routed levels. The clean build of commit 9ae450c (release 3.1) laid out all four products from a fresh clone, reproduced the compact product's two routed DEFs and the six of release 3.0 byte for byte, gave SIGNOFF PASS in release runs of all eight configurations, passed the project's checks, nine of nine, for each product, and wrote and read back the four hand-offs (``runs/clean_build.rst``).

.. list-table::
   :header-rows: 1

   * - run named in the tables
     - run or file
     - read from
   * - sign-off of ``encoder_lane``
     - ``signoff run signoff/encoder_lane.toml --record``
     - ``build/signoff/encoder_lane/report.json`` and its effective constraints
   * - sign-off of ``entropy_encoder``
     - ``signoff run signoff/entropy_encoder.toml --record``
     - ``build/signoff/entropy_encoder/report.json``, its effective constraints, and the endpoint slacks of its timing in mode ``func`` at SS and FF for the bus segments
   * - sign-off of ``encoder_lane_1ghz``
     - ``signoff run signoff/encoder_lane_1ghz.toml --record``
     - ``build/signoff/encoder_lane_1ghz/report.json`` and its effective constraints
   * - sign-off of ``entropy_encoder_1ghz``
     - ``signoff run signoff/entropy_encoder_1ghz.toml --record``
     - ``build/signoff/entropy_encoder_1ghz/report.json``, its effective constraints, and the endpoint slacks of its timing in mode ``func`` at SS and FF for the bus segments
   * - sign-off of ``encoder_lane_128x64``
     - ``signoff run signoff/encoder_lane_128x64.toml --record``
     - ``build/signoff/encoder_lane_128x64/report.json`` and its effective constraints
   * - sign-off of ``entropy_encoder_128x64``
     - ``signoff run signoff/entropy_encoder_128x64.toml --record``
     - ``build/signoff/entropy_encoder_128x64/report.json``, its effective constraints, and the endpoint slacks of its timing in mode ``func`` at SS and FF for the bus segments
   * - sign-off of ``encoder_lane_compact``
     - ``signoff run signoff/encoder_lane_compact.toml --record``
     - ``build/signoff/encoder_lane_compact/report.json`` and its effective constraints
   * - sign-off of ``entropy_encoder_compact``
     - ``signoff run signoff/entropy_encoder_compact.toml --record``
     - ``build/signoff/entropy_encoder_compact/report.json``, its effective constraints, and the endpoint slacks of its timing in mode ``func`` at SS and FF for the bus segments
   * - flat timing
     - ``make flat-timing`` within ``make checks``, ``make GRADE=1ghz checks``, ``make GRADE=128x64 checks`` and ``make GRADE=compact checks``
     - ``build/checks/flat/``, ``build/checks_1ghz/flat/``, ``build/checks_128x64/flat/`` and ``build/checks_compact/flat/``, at the slow and fast corners, and the logs ``build/checks_800.log``, ``build/checks_1ghz.log``, ``build/checks_128x64.log`` and ``build/checks_compact.log``
   * - scan shift
     - ``make scan-shift`` within the same
     - ``build/checks/scan_shift/``, ``build/checks_1ghz/scan_shift/``, ``build/checks_128x64/scan_shift/`` and ``build/checks_compact/scan_shift/``
   * - floorplan check
     - ``make check-floorplan-final`` within the same
     - the same logs
   * - routed tops and lanes
     - ``final.def`` of ``build/top``, ``build/top_1ghz``, ``build/top_128x64``, ``build/top_compact``, ``build/lane``, ``build/lane_1ghz``, ``build/lane_128x64`` and ``build/lane_compact``, the layouts that the sign-off runs read
     - rows, tracks, lane placements, pins, supply straps and lane clock buffers
   * - streamed layouts
     - ``final.gds`` of the same eight folders
     - layout extents

Figures marked as computed were derived from these outputs or from the committed configurations, as each table says. The bump plan comes from each die's bump list, which the tops' sign-off configurations include. The port budgets, drivers and loads come from the constraints, and the reset lengths and bus wire lengths from the specification. None of these was measured in the build.
