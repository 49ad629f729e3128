Cell census and hold cells
==========================

Every instance of both levels is counted at synthesis, after detailed placement, after each layout stage and in the finished layout, and each hold cell of the finished levels is classed by the path it sits on. All figures here come from one run of ``make cell-counts`` (``scripts/census.mk``) on the layouts in the build folder, the same databases that the last passing sign-off runs of the lane and the top read. The run took 58 s on four threads and at most 0.8 GB, and it writes its tables, logs and path reports to ``build/census``. The layouts are read as they stand and are never rebuilt by the target.

Counting
--------

An instance is classed by the name that the stage which made it gives, and that kind also fixes the masters it may have. A netlist name is classed by its master. A name that fits a kind but not its masters, a delay cell outside hold repair, or a name of no kind on a cell that is not a register, clock gate or macro stops the count with an error, so the classes below cover every instance.

.. list-table:: Classes and the instances they take
   :header-rows: 1

   * - class
     - instance names
     - masters
     - made by
   * - logic
     - ``_N_``
     - the kit's combinational cells and ties
     - synthesis
   * - flops
     - netlist names
     - scan flops (``SDFH``)
     - synthesis and the scan swap
   * - clock gates
     - netlist names, and copies ``*_west``
     - ``ICG``
     - synthesis, the lane's clock tree stage
   * - memories, lanes
     - netlist names
     - ``fakeram*``, ``encoder_lane``
     - synthesis
   * - clock tree buffers
     - ``clkbuf_N_*``, ``clkbuf_leaf_*``, ``clkbuf_macro_*``, ``lane_clock_buffer*``
     - buffers and inverters
     - the tree builder, the memory and lane clock pin buffers
   * - hold buffers and delay cells
     - ``holdN``
     - buffers and the ``hold_cells`` delay cells
     - hold repair
   * - other repair buffers
     - ``rebufferN``, ``load_slewN``, ``fanoutN``
     - buffers and inverters
     - setup, slew and fanout repair
   * - port buffers
     - ``inputN``, ``port_bufferN``, ``scan_out_buffer_N``
     - buffers
     - the lane's input buffers, the top's port buffers, the scan stitch
   * - bus repeaters
     - ``bus_repeater_N``
     - ``BUFx4``
     - the top's floorplan
   * - tap and end cells
     - ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``
     - ``tap_cell``
     - the floorplan
   * - fill
     - ``FILLER_*``
     - ``filler_cells``
     - the finish stage

The bus repeater pairs keep their inverter from the netlist, which is counted as logic. The flow places no decap cells. The synthesized counts agree with synthesis's own ``cell_count.txt`` in cells, registers, clock gates and macros, which the target checks.

.. list-table:: Instances by level, stage and class
   :header-rows: 1

   * - class
     - lane synthesized
     - lane placed
     - lane routed
     - top synthesized
     - top placed
     - top routed
   * - logic
     - 11,705
     - 11,390
     - 11,319
     - 7,062
     - 6,645
     - 6,641
   * - flops
     - 8,345
     - 8,345
     - 8,345
     - 5,986
     - 5,986
     - 5,986
   * - clock gates
     - 52
     - 52
     - 100
     - 24
     - 24
     - 24
   * - memories
     - 5
     - 5
     - 5
     - 0
     - 0
     - 0
   * - lanes
     - 0
     - 0
     - 0
     - 6
     - 6
     - 6
   * - clock tree buffers
     - 0
     - 0
     - 762
     - 0
     - 0
     - 348
   * - hold buffers and delay cells
     - 0
     - 10
     - 3,565
     - 0
     - 2
     - 5,387
   * - other repair buffers
     - 0
     - 1,867
     - 2,205
     - 0
     - 4,181
     - 4,201
   * - port buffers
     - 0
     - 20
     - 160
     - 0
     - 15
     - 128
   * - bus repeaters
     - 0
     - 0
     - 0
     - 0
     - 512
     - 512
   * - tap and end cells
     - 0
     - 1,955
     - 1,955
     - 0
     - 7,193
     - 7,193
   * - fill
     - 0
     - 0
     - 126,432
     - 0
     - 0
     - 273,278
   * - cells without macros, taps and fill
     - **20,102**
     - **21,684**
     - **26,456**
     - **13,072**
     - **17,365**
     - **23,227**
   * - all instances
     - 20,107
     - 23,644
     - 154,848
     - 13,078
     - 24,564
     - 303,704

The whole block is six lanes and the top. The specification's estimate of 22,000 cells a lane and 15,000 in the top gives 147,000 for it as placed, and the placed block comes within 0.3% of that. The layout then adds 34,494 cells, of which 26,715 are hold cells and 4,920 clock tree buffers.

.. list-table:: Whole block against the estimate
   :header-rows: 1

   * - class
     - synthesized
     - placed
     - routed
   * - logic
     - 77,292
     - 74,985
     - 74,555
   * - flops
     - 56,056
     - 56,056
     - 56,056
   * - clock gates
     - 336
     - 336
     - 624
   * - clock tree buffers
     - 0
     - 0
     - 4,920
   * - hold buffers and delay cells
     - 0
     - 62
     - 26,777
   * - other repair buffers
     - 0
     - 15,383
     - 17,431
   * - port buffers
     - 0
     - 135
     - 1,088
   * - bus repeaters
     - 0
     - 512
     - 512
   * - cells without memories, taps and fill
     - **133,684**
     - **147,469**
     - **181,963**
   * - against 147,000
     - -9.1%
     - +0.3%
     - +23.8%
   * - memories
     - 30
     - 30
     - 30
   * - tap and end cells
     - 0
     - 18,923
     - 18,923
   * - fill
     - 0
     - 0
     - 1,031,870

Against its own estimate, the lane is 1.4% under as placed (21,684) and 20.3% over when routed. The top is 15.8% over as placed (17,365), since placement repair adds 4,181 buffers and the floorplan 512 bus repeaters, and 54.8% over when routed (23,227). The routed top now holds 252 cells fewer than the 23,479 of its earlier routed run, and the README's figure of 132,503 cells for the whole block is not a count of these layouts.

.. list-table:: Cells added by the layout stages
   :header-rows: 1

   * - level
     - class
     - placed
     - clock tree
     - global route
     - ECO
     - routed
   * - lane
     - hold buffers and delay cells
     - 10
     - 1,933
     - 2,769
     - 3,565
     - 3,565
   * - lane
     - clock tree buffers
     - 0
     - 762
     - 762
     - 762
     - 762
   * - lane
     - other repair buffers
     - 1,867
     - 1,945
     - 2,205
     - 2,205
     - 2,205
   * - lane
     - cells without macros, taps and fill
     - 21,684
     - 24,588
     - 25,660
     - 26,456
     - 26,456
   * - top
     - hold buffers and delay cells
     - 2
     - 2,010
     - 4,540
     - 5,387
     - 5,387
   * - top
     - clock tree buffers
     - 0
     - 348
     - 348
     - 348
     - 348
   * - top
     - other repair buffers
     - 4,181
     - 4,154
     - 4,201
     - 4,201
     - 4,201
   * - top
     - cells without macros, taps and fill
     - 17,365
     - 19,803
     - 22,380
     - 23,227
     - 23,227

Hold cells
----------

Each hold cell's worst hold path through its output was found in each mode at each corner on the finished database with its own extracted wires (``final.spef``), one corner to a session and both modes in each. A session with both corners loaded, as the layout stages run, counts the port budgets from one reference register for the two corners, so port paths read a few ps off. In a separate session with both corners loaded, the input path through ``hold2907`` read 22.9 ps at the fast corner and 75.1 ps at the slow one, against 24.4 ps and 72.6 ps with one corner. The lane path through the top's ``hold9510`` read 61.0 ps either way.

The path class follows from the path's ends: a path into a flop's SI pin or out to a ``scan_out`` port is a scan link, one from an input port or to an output port is a port path, one from or to a lane pin is a lane path, and the rest are register to register. A cell is counted as needed in a scene if its worst path there would fall short of the repair's margin (6 ps at the lane, 10 ps at the top) with every hold cell on that path taken out. Removing cells also changes loads and wires, so this is an estimate.

.. list-table:: Hold cells of one lane
   :header-rows: 1

   * - class
     - cells
     - needed at fast only
     - at both corners
     - at neither
     - least slack without them (ps)
   * - scan links
     - 3,231 (90.6%)
     - 1,735
     - 13
     - 1,483
     - -26.6
   * - in from an input
     - 170 (4.8%)
     - 0
     - 165
     - 5
     - -56.7
   * - register to register
     - 164 (4.6%)
     - 96
     - 0
     - 68
     - -16.1
   * - all
     - 3,565
     - 1,831
     - 178
     - 1,556
     - -56.7

.. list-table:: Hold cells of the top
   :header-rows: 1

   * - class
     - cells
     - needed at fast only
     - at both corners
     - at neither
     - least slack without them (ps)
   * - scan links
     - 3,020 (56.1%)
     - 2,254
     - 9
     - 757
     - -16.8
   * - in from an input
     - 1,262 (23.4%)
     - 44
     - 1,063
     - 155
     - -80.2
   * - from a lane pin
     - 1,077 (20.0%)
     - 0
     - 0
     - 1,077
     - 11.2
   * - register to register
     - 28 (0.5%)
     - 9
     - 0
     - 19
     - 4.2
   * - all
     - 5,387
     - 2,307
     - 1,072
     - 2,008
     - -80.2

No cell at either level is needed at the slow corner alone, and none sits on a path out to an output or on a crossing between clocks, whose hold checks the constraints set false. Every cell is needed in both modes or in neither. The SI pin keeps its hold check in functional mode, where ``scan_en`` is held at 0, and hold does not depend on the period, so each scan link reads the same slack in both modes. There are no other scan paths in functional mode, since ``scan_en`` is constant in both.

At the lane the register paths end at the memories (140 cells on ``wd_in``, 24 on ``addr_in``) and the input paths mostly come from ``in_data`` (161). At the top the input paths come from ``npu_data`` (707) and ``bus_in`` (546), and the lane paths mostly from ``word_data`` (863). Across the block, scan links hold 22,406 of the 26,777 hold cells (83.7%).

Report lines
------------

A scan link of the lane at the fast corner, between two substream FIFO entries. The 15.5 ps delay cell is all that keeps it above the margin:

::

   Startpoint: g_stream[1].u_fifo.g_entry[15].stored_data[29]$_DFF_P_
   Endpoint: g_stream[0].u_fifo.g_entry[4].stored_data[29]$_DFF_P_
                  119.9  119.9   clock network delay (propagated)
      1.1   15.3   35.5  155.5 v g_stream[1].u_fifo.g_entry[15].stored_data[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.6    7.8   15.5  171.0 v hold3678/Y (HB1xp67_ASAP7_75t_R)
                  151.1  151.1   clock network delay (propagated)
                   -9.7  149.3   clock reconvergence pessimism
                    9.2  158.5   library hold time
                          12.5   slack (MET)

An input path of the lane at the fast corner, with the input's minimum delay of 0 counted from the mean clock arrival:

::

   Startpoint: in_data[119] (input port clocked by core_clk)
                  123.5  123.5   clock network delay (propagated)
      1.1    6.1   13.9  139.3 v hold2911/Y (BUFx2_ASAP7_75t_R)
      0.6   11.8   30.6  169.9 v hold3653/Y (HB3xp67_ASAP7_75t_R)
                  140.8  140.8   clock network delay (propagated)
                          16.9   slack (MET)

A register path into a reorder bank of the lane, where the memory's 50 ps hold time sets the need:

::

   Endpoint: u_reorder.g_bank[0].u_bank.u_low
     17.1   45.7   28.3  226.1 v hold3492/Y (BUFx2_ASAP7_75t_L)
                   50.0  208.8   library hold time
                          19.2   slack (MET)

A top input from the pass-through bus into its west stage, and a top scan link between two egress FIFO entries:

::

   Startpoint: bus_in[360] (input port clocked by fabric_clk)
      0.6    6.4   31.8  158.4 v hold9022/Y (BUFx2_ASAP7_75t_R)
      0.8    6.7   16.7  175.1 v hold9891/Y (BUFx4_ASAP7_75t_R)
                          24.7   slack (MET)

   Startpoint: u_egress_fifo.storage[11].word[32]$_DFF_P_
   Endpoint: u_egress_fifo.storage[9].word[32]$_DFF_P_
                  228.8  228.8   clock network delay (propagated)
                  266.0  266.0   clock network delay (propagated)
                          19.6   slack (MET)

A lane output into the merger at the fast corner, 61 ps above the check with its hold cell and 34 ps without:

::

   Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
     12.2   37.5   29.3  308.7 v _15665_/Y (OA21x2_ASAP7_75t_R)
      0.6    6.3   26.6  335.3 v hold9510/Y (BUFx2_ASAP7_75t_R)
                          61.0   slack (MET)

Scan links
----------

A scan link joins one flop's QN straight to the next flop's SI, so it has only the clock-to-output delay against the SI hold time (9.2 ps at FF), the 8 ps hold uncertainty and whatever skew lies between the two flops. Links within one clock gate share the clock path down to the gate or a leaf, and reconvergence pessimism takes back most of the derate on it. Links between flops behind different gates do not, and their skew reaches the tree's bound (31 ps in the lane example above). The census reports:

::

   lane: scan links between flops: 8325, of which 6442 join flops behind different clock gates
   top:  scan links between flops: 5970, of which 2441 join flops behind different clock gates

Of the lane's 3,216 hold cells on links between flops, 3,187 sit on links across clock gates, and only 29 on the 1,883 links within one gate. At the top the split is 2,955 and 47. The scan stitch orders the flops in serpentine bands by their place after the first placement. The FIFO entries each have a clock gate of their own, and the example link, from bit 29 of entry 15 of one stream to bit 29 of entry 4 of the other, shows them lying side by side bit by bit, so a band passes from one entry to another at most steps.

A plain fix exists. The stitch already traces each flop's clock back through buffers and gates to its port, so it can sort the flops by clock gate first and by band and place within each gate. A chain then crosses a gate boundary about once for each gate it spans, some 120 times in the lane (52 gates, 48 of which the clock tree stage splits in two, and 20 chains) in place of 6,442. At the rates seen, the lane's scan links would need some 250 hold cells instead of 3,231, which saves about 18,000 cells over six lanes and 2,800 at the top. This is an estimate and has not been tried. The chains' wires grow, and since the scan nets take part in the timing-driven placement that follows the stitch, the placement of the FIFO entries may change too.

Other findings
--------------

The 1,077 top hold cells on paths from lane outputs are needed at no corner on the finished wires. Without them the least of those paths still keeps 11.2 ps, against the top's margin of 10 ps. The global route stage added 1,022 of them and the clock tree stage 55, and the cause was not found here. More widely, 1,556 of the lane's and 2,008 of the top's hold cells are needed in no scene by this estimate. The stage logs show the repair inserting far more cells than it reports endpoints under the margin, for example in the lane's ECO stage::

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 796 hold buffers.

The top's global route stage reported 575 endpoints and inserted 2,530 cells, and its ECO stage 22 endpoints and 847 cells. Whether a smaller hold margin in those stages would drop these cells without losing the margin that flat timing needs was not tried.

Not checked
-----------

The need of a cell is an estimate made without taking the cell out. The slack figures use the flow's own extraction, not the sign-off extraction by corner. The memories have typical timing views only, so the paths into them are estimates. The stage that inserted each lane path cell was read once from the stage databases by cell name, outside the target.
