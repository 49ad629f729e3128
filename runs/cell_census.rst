Cell census and hold cells
==========================

Release 1.2, clean build of commit d3299e5
------------------------------------------

The lane and the frozen top of release 1.2 are those of 1.1, and ``make cell-counts`` in the clean build of commit d3299e5 gave the tables of the 1.1 section below line for line. ECO 1's routed top was counted by the census of commit 8531239, pulled into the same clone, which adds two kinds: ``eco_logic`` for the gates that the ECO copies from the patched netlist (``eco1_gateN``) and ``eco_clock`` for its copies of clock leaf buffers (``eco1_clock_N``). The ECO's new flops are registers and its repair buffers keep the repair's own names.

.. list-table:: The top before and after ECO 1, routed, without lanes, taps and fill
   :header-rows: 1

   * - class
     - 1.1 top
     - ECO's top
   * - logic
     - 6,890
     - 6,992 (108 ``eco_logic``, 6 inverters fewer)
   * - flops
     - 5,986
     - 6,064
   * - clock tree
     - 346
     - 355 (9 ``eco_clock``)
   * - clock gates
     - 24
     - 24
   * - repair
     - 3,479
     - 3,487 (22 buffers added, 14 slew buffers removed)
   * - port buffers
     - 238
     - 238
   * - bus repeaters
     - 512
     - 512
   * - hold
     - 1,793
     - 1,796
   * - all
     - 19,268
     - 19,468

The ECO removed 20 start cells: six inverters of the old word select of bits 25:20 and the 14 slew buffers on their nets. Its repair added 22 buffers on the changed nets and 3 hold cells, and the three hold cells sit on scan links between start flops (``pull_ack_entry[5]`` to ``pull_ack_entry[1]``, ``column_data[251]`` to ``pull_lane[0]``, ``storage[9].word[47]`` to ``storage[10].word[47]``), whose clock arrivals moved by the new loads and copies. The block comes to 160,240 routed cells and 5,144 hold cells.

Release 1.1, clean build of commit 1b16b38
------------------------------------------

Every instance of both levels was counted again by ``make cell-counts`` (``scripts/census.mk``) in the clean build of release 1.1, a fresh clone of commit 1b16b38 in which ``make signoff`` had built both levels and signed them off in release runs; the census read the same databases. The tables in this section are the target's own output (``build/census/cell_census.rst``, written by ``scripts/cell_census.py``), copied here unchanged. The counting rules are those described under release 1.0 below, with one kind added: repair's ``wireN`` buffers on long nets, which appeared once the top kept none of the placer's own buffers, count as other repair buffers. The census's hold estimates use the flow's own extraction of the finished levels, as before.

Against release 1.0, the block's hold cells fell from 26,677 to 5,141 and its routed cells from 182,288 to 160,040. The lane's hold cells on scan links fell from 3,185 to 212, and the top's from 2,836 to 833; the causes and the tries are in ``runs/hold_recovery.rst``. What remains at the lane is mostly real: the input paths from ``in_data`` (154 cells) and the memories' 50 ps hold on ``wd_in`` and ``addr_in`` (176). At the top, the input paths from ``npu_data`` and ``bus_in`` keep 841 cells, which the port budgets need at both corners. The 104 top cells on paths from lane pins are still needed in no scene by the estimate (706 in 1.0), and the lane keeps 125 and the top 245 cells that the estimate finds needed in neither corner; these were not taken out. Sign-off's own ``placed_cells`` of the finished levels (23,462 and 19,268) equal the census's cells without macros, taps and fill.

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
     - 11,399
     - 11,358
     - 7,062
     - 6,890
     - 6,890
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
     - 970
     - 0
     - 0
     - 346
   * - hold buffers and delay cells
     - 0
     - 5
     - 558
     - 0
     - 3
     - 1,793
   * - other repair buffers
     - 0
     - 1,979
     - 1,979
     - 0
     - 3,416
     - 3,479
   * - port buffers
     - 0
     - 12
     - 152
     - 0
     - 16
     - 238
   * - bus repeaters
     - 0
     - 0
     - 0
     - 0
     - 512
     - 512
   * - tap and end cells
     - 0
     - 1,943
     - 1,943
     - 0
     - 7,193
     - 7,193
   * - fill
     - 0
     - 0
     - 129,642
     - 0
     - 0
     - 283,354
   * - cells without macros, taps and fill
     - **20,102**
     - **21,792**
     - **23,462**
     - **13,072**
     - **16,847**
     - **19,268**
   * - all instances
     - 20,107
     - 23,740
     - 155,052
     - 13,078
     - 24,046
     - 309,821

.. list-table:: Whole block, 6 lanes and the top
   :header-rows: 1

   * - class
     - synthesized
     - placed
     - routed
   * - logic
     - 77,292
     - 75,284
     - 75,038
   * - flops
     - 56,056
     - 56,056
     - 56,056
   * - clock gates
     - 336
     - 336
     - 624
   * - memories
     - 30
     - 30
     - 30
   * - clock tree buffers
     - 0
     - 0
     - 6,166
   * - hold buffers and delay cells
     - 0
     - 33
     - 5,141
   * - other repair buffers
     - 0
     - 15,290
     - 15,353
   * - port buffers
     - 0
     - 88
     - 1,150
   * - bus repeaters
     - 0
     - 512
     - 512
   * - tap and end cells
     - 0
     - 18,851
     - 18,851
   * - fill
     - 0
     - 0
     - 1,061,206
   * - cells without memories, taps and fill
     - **133,684**
     - **147,599**
     - **160,040**
   * - against the estimate of 147,000
     - -9.1%
     - +0.4%
     - +8.9%

.. list-table:: Cells of each level against its estimate
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed
     - routed
   * - lane
     - 22,000
     - 20,102 (-8.6%)
     - 21,792 (-0.9%)
     - 23,462 (+6.6%)
   * - top
     - 15,000
     - 13,072 (-12.9%)
     - 16,847 (+12.3%)
     - 19,268 (+28.5%)

.. list-table:: Kinds of the routed levels
   :header-rows: 1

   * - class
     - kind
     - lane routed
     - top routed
     - masters
   * - logic
     - ``logic``
     - 11,358
     - 6,890
     - INVx1_R 3375, OA332x1_R 2843, AO32x1_R 2791, 127 more
   * - flops
     - ``flop``
     - 8,345
     - 5,986
     - SDFHx1_R 13289, SDFHx3_R 1024, SDFHx1_L 14, 2 more
   * - clock gates
     - ``clock_gate``
     - 52
     - 24
     - ICGx1_R 76
   * - clock gates
     - ``gate_copy``
     - 48
     - 0
     - ICGx1_R 48
   * - memories
     - ``memory``
     - 5
     - 0
     - fakeram7_256x32 4, fakeram_256x128 1
   * - lanes
     - ``lane``
     - 0
     - 6
     - encoder_lane 6
   * - clock tree buffers
     - ``clock_leaf``
     - 686
     - 250
     - BUFx6f_L 347, BUFx8_L 268, BUFx12f_L 230, 2 more
   * - clock tree buffers
     - ``clock_root``
     - 279
     - 90
     - BUFx12f_L 212, BUFx6f_L 72, BUFx4_L 53, 2 more
   * - clock tree buffers
     - ``lane_clock``
     - 0
     - 6
     - BUFx2_R 5, BUFx4_R 1
   * - clock tree buffers
     - ``memory_clock``
     - 5
     - 0
     - BUFx4_L 5
   * - hold buffers and delay cells
     - ``hold``
     - 558
     - 1,793
     - BUFx2_R 1328, BUFx4_R 526, HB1xp67_R 274, 4 more
   * - other repair buffers
     - ``fanout``
     - 5
     - 1
     - BUFx2_R 2, BUFx3_R 2, BUFx2_L 1, 1 more
   * - other repair buffers
     - ``load_slew``
     - 214
     - 2,029
     - BUFx3_R 1054, BUFx2_R 525, BUFx4_R 220, 12 more
   * - other repair buffers
     - ``rebuffer``
     - 1,760
     - 1,443
     - BUFx3_R 1400, BUFx2_R 818, INVx1_R 207, 36 more
   * - other repair buffers
     - ``wire``
     - 0
     - 6
     - BUFx3_R 5, BUFx4_R 1
   * - port buffers
     - ``input_buffer``
     - 144
     - 0
     - BUFx2_R 141, BUFx6f_L 3
   * - port buffers
     - ``port_buffer``
     - 0
     - 222
     - BUFx4_R 222
   * - port buffers
     - ``scan_out``
     - 8
     - 16
     - BUFx2_R 7, BUFx2_L 6, BUFx4_R 5, 3 more
   * - bus repeaters
     - ``bus_repeater``
     - 0
     - 512
     - BUFx4_R 512
   * - tap and end cells
     - ``endcap``
     - 1,472
     - 6,850
     - TAPCELL_R 8322
   * - tap and end cells
     - ``tap``
     - 471
     - 343
     - TAPCELL_R 814
   * - fill
     - ``filler``
     - 129,642
     - 283,354
     - FILLER_R 383999, FILLER_L 14280, FILLERxp5_R 13909, 1 more

.. list-table:: Cells after each layout stage
   :header-rows: 1

   * - level
     - class
     - placed
     - clock tree
     - global route
     - eco
     - routed
   * - lane
     - clock tree buffers
     - 0
     - 970
     - 970
     - 970
     - 970
   * - lane
     - hold buffers and delay cells
     - 5
     - 489
     - 511
     - 558
     - 558
   * - lane
     - other repair buffers
     - 1,979
     - 1,900
     - 1,979
     - 1,979
     - 1,979
   * - lane
     - port buffers
     - 12
     - 152
     - 152
     - 152
     - 152
   * - lane
     - clock gates
     - 52
     - 100
     - 100
     - 100
     - 100
   * - lane
     - cells without macros, taps and fill
     - 21,792
     - 23,314
     - 23,415
     - 23,462
     - 23,462
   * - top
     - clock tree buffers
     - 0
     - 346
     - 346
     - 346
     - 346
   * - top
     - hold buffers and delay cells
     - 3
     - 1,223
     - 1,610
     - 1,793
     - 1,793
   * - top
     - other repair buffers
     - 3,416
     - 3,441
     - 3,479
     - 3,479
     - 3,479
   * - top
     - port buffers
     - 16
     - 238
     - 238
     - 238
     - 238
   * - top
     - clock gates
     - 24
     - 24
     - 24
     - 24
     - 24
   * - top
     - cells without macros, taps and fill
     - 16,847
     - 18,660
     - 19,085
     - 19,268
     - 19,268

.. list-table:: Hold cells of the lane by path class, and where each is needed (margin 6 ps)
   :header-rows: 1

   * - class
     - cells
     - share
     - fast only
     - slow and fast
     - slow only
     - neither
     - in func
     - in shift
     - least slack without (ps)
   * - scan links
     - 212
     - 38.0%
     - 136
     - 13
     - 0
     - 63
     - 149
     - 149
     - -52.2
   * - register to register
     - 177
     - 31.7%
     - 119
     - 0
     - 0
     - 58
     - 119
     - 119
     - -25.5
   * - in from an input
     - 169
     - 30.3%
     - 9
     - 156
     - 0
     - 4
     - 165
     - 165
     - -38.1
   * - out to an output
     - 0
     - 0.0%
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 
   * - to or from a lane pin
     - 0
     - 0.0%
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 
   * - crossings between clocks
     - 0
     - 0.0%
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 
   * - all
     - 558
     - 100%
     - 264
     - 169
     - 0
     - 125
     - 433
     - 433
     - -52.2

.. list-table:: Hold cells of the lane by the ends of their worst path
   :header-rows: 1

   * - class
     - path
     - cells
   * - scan links
     - flop to SI, other clock gate
     - 195
   * - scan links
     - scan_in to SI
     - 14
   * - scan links
     - flop to SI, same clock gate
     - 3
   * - register to register
     - flop to memory wd_in
     - 148
   * - register to register
     - flop to memory addr_in
     - 28
   * - register to register
     - flop to memory ce_in
     - 1
   * - in from an input
     - in_data to flop D
     - 154
   * - in from an input
     - in_kind to flop D
     - 6
   * - in from an input
     - pull_valid to flop D
     - 6
   * - in from an input
     - in_valid to flop D
     - 2
   * - in from an input
     - rst_n to flop D
     - 1

.. list-table:: Hold cells of the top by path class, and where each is needed (margin 10 ps)
   :header-rows: 1

   * - class
     - cells
     - share
     - fast only
     - slow and fast
     - slow only
     - neither
     - in func
     - in shift
     - least slack without (ps)
   * - scan links
     - 833
     - 46.5%
     - 694
     - 5
     - 0
     - 134
     - 699
     - 699
     - -25.0
   * - register to register
     - 9
     - 0.5%
     - 4
     - 0
     - 0
     - 5
     - 4
     - 4
     - -7.6
   * - in from an input
     - 847
     - 47.2%
     - 2
     - 843
     - 0
     - 2
     - 845
     - 845
     - -71.7
   * - out to an output
     - 0
     - 0.0%
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 
   * - to or from a lane pin
     - 104
     - 5.8%
     - 0
     - 0
     - 0
     - 104
     - 0
     - 0
     - 13.5
   * - crossings between clocks
     - 0
     - 0.0%
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 
   * - all
     - 1,793
     - 100%
     - 700
     - 848
     - 0
     - 245
     - 1,548
     - 1,548
     - -71.7

.. list-table:: Hold cells of the top by the ends of their worst path
   :header-rows: 1

   * - class
     - path
     - cells
   * - scan links
     - flop to SI, other clock gate
     - 819
   * - scan links
     - flop to SI, same clock gate
     - 12
   * - scan links
     - scan_in to SI
     - 2
   * - register to register
     - flop to flop D
     - 9
   * - in from an input
     - npu_data to flop D
     - 586
   * - in from an input
     - bus_in to flop D
     - 255
   * - in from an input
     - npu_last to flop D
     - 5
   * - in from an input
     - npu_valid to flop D
     - 1
   * - to or from a lane pin
     - lane word_data to flop D
     - 81
   * - to or from a lane pin
     - lane word_tile to flop D
     - 8
   * - to or from a lane pin
     - lane avail0 to flop D
     - 6
   * - to or from a lane pin
     - lane avail1 to flop D
     - 5
   * - to or from a lane pin
     - lane word_count to flop D
     - 3
   * - to or from a lane pin
     - lane word_start to flop D
     - 1

Release 1.0, clean build of commit 18e96d7
------------------------------------------


Every instance of both levels is counted at synthesis, after detailed placement, after each layout stage and in the finished layout, and each hold cell of the finished levels is classed by the path it sits on. All figures here come from a run of ``make cell-counts`` (``scripts/census.mk``) in a clean build of commit 18e96d7. That build is a fresh clone in which ``make signoff`` synthesized both levels, took them to GDS and ran both sign-off runs and the project's checks. Both sign-off runs passed as release runs. The census read the same databases. Its first run failed, and the census scripts of commit 629fd28 were pulled into the clone before the second, which took 51.6 s of wall time (1 min 7.7 s of CPU) on four threads. The target writes its tables, logs and path reports to ``build/census``. The layouts are read as they stand and are never rebuilt by the target.

Counting
~~~~~~~~

An instance is classed by the name that the stage which made it gives, and that kind also fixes the masters it may have. A netlist name is classed by its master. A name that fits a kind but not its masters, or a name of no kind on a cell that is not a register, clock gate or macro, stops the count with an error, so the classes below cover every instance.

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

The delay cells are allowed only during hold repair. Hold repair can also resize a buffer that already sits on the path into a delay cell, and such a cell keeps its name. A delay cell named as a repair buffer, a port buffer or a netlist cell therefore keeps its class under a kind of its own (``input_buffer_resized_for_hold``, for example). A delay cell of any other kind stops the count. The bus repeater pairs keep their inverter from the netlist, which is counted as logic. The flow places no decap cells. The synthesized counts agree with synthesis's own ``cell_count.txt`` in cells, registers, clock gates and macros, which the target checks.

First run and fix
~~~~~~~~~~~~~~~~~

The first run in the clone stopped after 2.8 s, at the lane's global route database:

::

   census: 26355 instances of build/lane/7_cts.odb
   Error: cell_census.tcl, 21 census: input3089 is a delay cell (HB2xp67_ASAP7_75t_R) outside hold repair
   make: *** [scripts/census.mk:38: cell-counts] Error 1

None of the lane's 144 input buffers is a delay cell after the clock tree stage. The global route stage's hold repair reported ``Resized 35 instances``, and 30 of the resized cells are input buffers that became delay cells (15 ``HB1xp67``, 15 ``HB2xp67``). Of these, 22 take their input straight from ``in_data`` and one from ``in_kind``. The census had allowed a delay cell only under a hold name, so it stopped. The fix keeps such a cell in its class under the kind described above and still stops on a delay cell of any other kind. The 30 cells stay the same up to the finished lane, and the top has none.

To see the check still fail, a clock tree leaf buffer of the finished lane (``clkbuf_leaf_0_core_clk``) was swapped in memory to ``HB1xp67`` and classed. The count stopped with ``census: clkbuf_leaf_0_core_clk is a delay cell (HB1xp67_ASAP7_75t_R) outside hold repair``, and ``input3089`` of the same database was classed as a port buffer of the new kind. The fix changes only ``scripts/cell_census_rules.tcl``, which only the census and the hold classes read, so the pull into the clone changed no input of a layout or sign-off target. The clone's ``lane_clock_buffer*`` instances (two ``BUFx4``, one ``BUFx6f``, two ``BUFx8`` and one ``BUFx12f``, one for each lane) fitted the existing kind.

Cell counts
~~~~~~~~~~~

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
     - 11,399
     - 11,355
     - 7,062
     - 6,646
     - 6,645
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
     - 700
     - 0
     - 0
     - 353
   * - hold buffers and delay cells
     - 0
     - 5
     - 3,608
     - 0
     - 0
     - 5,029
   * - other repair buffers
     - 0
     - 1,979
     - 2,305
     - 0
     - 4,034
     - 4,119
   * - port buffers
     - 0
     - 12
     - 156
     - 0
     - 15
     - 206
   * - bus repeaters
     - 0
     - 0
     - 0
     - 0
     - 512
     - 512
   * - tap and end cells
     - 0
     - 1,943
     - 1,943
     - 0
     - 7,193
     - 7,193
   * - fill
     - 0
     - 0
     - 124,705
     - 0
     - 0
     - 274,857
   * - cells without macros, taps and fill
     - **20,102**
     - **21,792**
     - **26,569**
     - **13,072**
     - **17,217**
     - **22,874**
   * - all instances
     - 20,107
     - 23,740
     - 153,222
     - 13,078
     - 24,416
     - 304,930

The lane's port buffers include the 30 resized input buffers. Sign-off's own ``placed_cells`` of the finished levels (26,569 and 22,874) equal the census's cells without macros, taps and fill.

The whole block is six lanes and the top. The specification's 147,000 cells as placed is its estimate of 22,000 cells a lane and 15,000 in the top. The placed block comes to 147,969, which is 0.7% over. The layout then adds 34,319 cells, of which 26,647 are hold cells and 4,553 clock tree buffers.

.. list-table:: Whole block against the specification's 147,000 cells
   :header-rows: 1

   * - class
     - synthesized
     - placed
     - routed
   * - logic
     - 77,292
     - 75,040
     - 74,775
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
     - 4,553
   * - hold buffers and delay cells
     - 0
     - 30
     - 26,677
   * - other repair buffers
     - 0
     - 15,908
     - 17,949
   * - port buffers
     - 0
     - 87
     - 1,142
   * - bus repeaters
     - 0
     - 512
     - 512
   * - cells without memories, taps and fill
     - **133,684**
     - **147,969**
     - **182,288**
   * - against 147,000
     - -9.1%
     - +0.7%
     - +24.0%
   * - memories
     - 30
     - 30
     - 30
   * - tap and end cells
     - 0
     - 18,851
     - 18,851
   * - fill
     - 0
     - 0
     - 1,023,087

Against its own estimate, the lane is 0.9% under as placed (21,792) and 20.8% over when routed (26,569). The top is 14.8% over as placed (17,217), since placement repair adds 4,034 buffers and the floorplan 512 bus repeaters, and 52.5% over when routed (22,874).

.. list-table:: Cells after each layout stage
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
     - 5
     - 1,698
     - 2,812
     - 3,608
     - 3,608
   * - lane
     - clock tree buffers
     - 0
     - 700
     - 700
     - 700
     - 700
   * - lane
     - other repair buffers
     - 1,979
     - 2,009
     - 2,305
     - 2,305
     - 2,305
   * - lane
     - port buffers
     - 12
     - 156
     - 156
     - 156
     - 156
   * - lane
     - cells without macros, taps and fill
     - 21,792
     - 24,407
     - 25,773
     - 26,569
     - 26,569
   * - top
     - hold buffers and delay cells
     - 0
     - 1,967
     - 4,176
     - 5,029
     - 5,029
   * - top
     - clock tree buffers
     - 0
     - 353
     - 353
     - 353
     - 353
   * - top
     - other repair buffers
     - 4,034
     - 4,057
     - 4,119
     - 4,119
     - 4,119
   * - top
     - port buffers
     - 15
     - 206
     - 206
     - 206
     - 206
   * - top
     - cells without macros, taps and fill
     - 17,217
     - 19,751
     - 22,021
     - 22,874
     - 22,874

The earlier census read an older working build. The clean build differs from it as follows.

.. list-table:: Earlier working build and clean build
   :header-rows: 1

   * - figure
     - working build
     - clean build, 18e96d7
   * - lane placed
     - 21,684
     - 21,792
   * - lane routed
     - 26,456
     - 26,569
   * - top placed
     - 17,365
     - 17,217
   * - top routed
     - 23,227
     - 22,874
   * - block placed
     - 147,469
     - 147,969
   * - block routed
     - 181,963
     - 182,288
   * - hold cells, lane
     - 3,565
     - 3,608
   * - hold cells, top
     - 5,387
     - 5,029
   * - hold cells on scan links, block
     - 22,406
     - 21,946

Sign-off's cell count
~~~~~~~~~~~~~~~~~~~~~

The top's sign-off report gives ``all_levels_cells`` as 132,503. This equals six times the lane's ``logic_cells`` (19,929) plus the top's (12,929), which was checked against both reports. ``logic_cells`` is the synthesized netlist without memories, buffers and ties. For the lane that is 20,102 cells less 172 buffers and one tie cell, and for the top 13,072 less 142 buffers and one tie cell, as synthesis's ``cell_count.txt`` gives them. Sign-off's size check says so in its own words:

::

   19929 cells (at most 66000), buffers and ties aside; 44000 planned
   12929 cells (at most 45000), buffers and ties aside; 30000 planned

The figure therefore counts flops, clock gates, inverters and logic of the synthesized netlists, and no cell that the layout adds. It is 9.9% under 147,000, against the placed block's 147,969 and the routed block's 182,288. The README's table of targets gives 132,503 as the routed count, which it is not.

Hold cells
~~~~~~~~~~

Each hold cell's worst hold path through its output was found in each mode at each corner on the finished database with its own extracted wires (``final.spef``), one corner to a session and both modes in each. With both corners in one session, the constraints' port budgets take one reference register for the two corners, and port paths then read a few ps off their own corner's figure.

The path class follows from the path's ends. A path into a flop's SI pin or out to a ``scan_out`` port is a scan link, one from an input port or to an output port is a port path, one from or to a lane pin is a lane path, and the rest are register to register. A cell is counted as needed in a scene if its worst path there would fall short of the repair's margin (6 ps at the lane, 10 ps at the top) with every hold cell on that path taken out. Removing cells also changes loads and wires, so this is an estimate.

.. list-table:: Hold cells of one lane (margin 6 ps)
   :header-rows: 1

   * - class
     - cells
     - needed at fast only
     - at both corners
     - at neither
     - in func
     - in shift
     - least slack without them (ps)
   * - scan links
     - 3,185 (88.3%)
     - 1,528
     - 17
     - 1,640
     - 1,545
     - 1,545
     - -28.1
   * - in from an input
     - 300 (8.3%)
     - 29
     - 260
     - 11
     - 289
     - 289
     - -43.0
   * - register to register
     - 123 (3.4%)
     - 29
     - 0
     - 94
     - 29
     - 29
     - -8.3
   * - all
     - 3,608
     - 1,586
     - 277
     - 1,745
     - 1,863
     - 1,863
     - -43.0

.. list-table:: Hold cells of the top (margin 10 ps)
   :header-rows: 1

   * - class
     - cells
     - needed at fast only
     - at both corners
     - at neither
     - in func
     - in shift
     - least slack without them (ps)
   * - scan links
     - 2,836 (56.4%)
     - 1,953
     - 3
     - 880
     - 1,956
     - 1,956
     - -17.9
   * - in from an input
     - 1,471 (29.3%)
     - 52
     - 1,334
     - 85
     - 1,386
     - 1,386
     - -77.0
   * - from a lane pin
     - 706 (14.0%)
     - 0
     - 0
     - 706
     - 0
     - 0
     - 27.0
   * - register to register
     - 16 (0.3%)
     - 0
     - 0
     - 16
     - 0
     - 0
     - 14.8
   * - all
     - 5,029
     - 2,005
     - 1,337
     - 1,687
     - 3,342
     - 3,342
     - -77.0

No cell at either level is needed at the slow corner alone, and none sits on a path out to an output or on a crossing between clocks, whose hold checks the constraints set false. Each cell was compared scene by scene, and every cell is needed in both modes or in neither. The SI pin keeps its hold check in functional mode, where ``scan_en`` is held at 0, and hold does not depend on the period, so each scan link reads the same slack in both modes (to 0.01 ps). There are no other scan paths in functional mode, since ``scan_en`` is constant in both.

At the lane the input paths mostly come from ``in_data`` (281) and the register paths end at the memories (109 cells on ``wd_in``, 13 on ``addr_in``). At the top the input paths come from ``npu_data`` (1,010) and ``bus_in`` (446), and the lane paths mostly from ``word_data`` (528). Across the block, scan links hold 21,946 of the 26,677 hold cells (82.3%).

Report lines
~~~~~~~~~~~~

A scan link of the lane at the fast corner, between two entries of one substream FIFO. The two flops are 29.3 ps apart in clock arrival, and the 15.6 ps delay cell is what keeps the link above the margin:

::

   Startpoint: g_stream[1].u_fifo.g_entry[17].stored_data[1]$_DFF_P_
   Endpoint: g_stream[1].u_fifo.g_entry[13].stored_data[1]$_DFF_P_
                  125.3  125.3   clock network delay (propagated)
      1.2   15.6   36.4  161.8 v g_stream[1].u_fifo.g_entry[17].stored_data[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.6    7.7   15.6  177.4 v hold3811/Y (HB1xp67_ASAP7_75t_R)
                  154.6  154.6   clock network delay (propagated)
                   -7.3  155.3   clock reconvergence pessimism
                    9.3  164.7   library hold time
                          12.7   slack (MET)

An input path of the lane at the fast corner, through one of the input buffers that kept its buffer:

::

   Startpoint: in_valid (input port clocked by core_clk)
                  131.9  131.9   clock network delay (propagated)
      5.8   19.3   17.7  150.0 v input3216/Y (BUFx2_ASAP7_75t_R)
      0.6    7.5   13.0  186.8 v hold3722/Y (HB1xp67_ASAP7_75t_R)
                  145.2  145.2   clock network delay (propagated)
                          26.4   slack (MET)

A register path into the lane's CDF table, where the memory's 50 ps hold time sets the need:

::

   Endpoint: u_cdf.u_ram (rising edge-triggered flip-flop clocked by core_clk)
      5.4   17.9   26.2  232.7 v hold3386/Y (BUFx2_ASAP7_75t_R)
                   50.0  215.1   library hold time
                          18.3   slack (MET)

A top scan link from the ingress parser's FIFO to its tile registers, and a lane output into the merger with 65.1 ps above the check:

::

   Startpoint: u_ingress_parser.fifo_entry[3].beat[19]$_DFF_P_
   Endpoint: u_ingress_parser.tile_last_row[4]$_SDFFE_PP0P_
                  229.4  229.4   clock network delay (propagated)
                  272.1  272.1   clock network delay (propagated)
                  -22.3  257.8   clock reconvergence pessimism
                          19.5   slack (MET)

   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by core_clk)
      2.0    8.7  194.5  297.8 v u_lane0/word_data[50] (encoder_lane)
      0.7    5.4   17.2  337.2 v hold11393/Y (BUFx2_ASAP7_75t_R)
                          65.1   slack (MET)

Scan links
~~~~~~~~~~

A scan link joins one flop's QN straight to the next flop's SI, so it has only the clock-to-output delay against the SI hold time (about 9 ps at FF), the 8 ps hold uncertainty and whatever skew lies between the two flops. Links within one clock gate share the clock path down to the gate or a leaf, and reconvergence pessimism takes back most of the derate on it. Links between flops behind different gates do not, and their skew can reach some 30 ps (29.3 ps in the lane example above). The census reports:

::

   lane: scan links between flops: 8325, of which 6419 join flops behind different clock gates
   top:  scan links between flops: 5970, of which 2441 join flops behind different clock gates

Of the lane's 3,168 hold cells on links between two flops, 3,124 sit on links across clock gates and only 44 on the 1,906 links within one gate. At the top the split is 2,776 and 38. The scan stitch orders the flops in serpentine bands by their place after the first placement. The FIFO entries each have a clock gate of their own and lie side by side bit by bit, as the example link from entry 17 to entry 13 shows, so a band passes from one entry to another at most steps.

A plain fix exists. The stitch already traces each flop's clock back through buffers and gates to its port, so it can sort the flops by clock gate first and by band and place within each gate. A chain then crosses a gate boundary about once for each gate it spans, some 120 times in the lane (52 gates, 48 of which the clock tree stage splits in two, and 20 chains) in place of 6,419. At the rates seen here, the lane's scan links would need some 250 hold cells instead of 3,185, which would save about 17,500 cells over six lanes and 2,700 at the top. This is an estimate. The chains' wires grow, and since the scan nets take part in the timing-driven placement that follows the stitch, the placement of the FIFO entries may change too.

A milder form was tried on the lane at commit 471a2a2 and not taken. It ordered the flops of each chain by clock gate within each window of 64 flops along the serpentine. The hold buffers fell, but the lane's routing demand and its setup slack grew much worse, so the trial was stopped before detailed routing:

.. list-table:: Lane stitch ordered by clock gate in windows of 64 flops, commit 471a2a2
   :header-rows: 1

   * - figure
     - serpentine order
     - ordered by gate
   * - hold buffers of the clock tree stage
     - 1,892
     - 614
   * - global route demand (track units)
     - 427,267
     - 507,779
   * - overflow over the adjusted capacity (tracks)
     - 1,043
     - 6,061
   * - setup at global route (ps)
     - -5.7
     - -38.3

The trial's figures were not repeated on the clean build. The full sort by gate was not tried, and since it moves flops further along a chain than the windowed form, its wire is likely to cost more still. Reducing the hold cells remains later work.

Other findings
~~~~~~~~~~~~~~

The 706 top hold cells on paths from lane outputs are needed at no corner on the finished wires. Without them the least of those paths still keeps 27.0 ps, against the top's margin of 10 ps, and the cause was not found here. More widely, 1,745 of the lane's and 1,687 of the top's hold cells are needed in no scene by this estimate. The stage logs show the repair inserting cells where it finds no endpoint under the margin, for example in the lane's ECO stage, where it also pads 1,545 endpoints that meet hold narrowly:

::

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0032] Inserted 796 hold buffers.

The top's global route stage reported 574 endpoints and inserted 2,209 cells, and its ECO stage 12 endpoints and 853 cells. Whether a smaller hold margin in those stages would drop these cells without losing the margin that flat timing needs was not tried.

Not checked
~~~~~~~~~~~

The need of a cell is an estimate made without taking the cell out. The 30 input buffers that hold repair resized are counted as port buffers and are not among the hold cells classed above, so the delay they add is not taken out of their paths' estimate. The slack figures use the flow's own extraction, not the sign-off extraction by corner. The memories have typical timing views only, so the paths into them are estimates. The census run's peak memory was not recorded.
