Timing findings of release 2.1
==============================

Release 2.1 added spare clusters to the six ``encoder_lane`` partitions and to ``entropy_encoder`` and left the RTL, constraints and floorplan of release 2.0 alone. Two figures moved more than the spares alone would explain. The 800 MHz lane's setup slack at SS fell from +55.1 to +30.7 ps, and the clock arrival of the lanes against the top moved, with the 1 GHz top's mean clock latency falling from 450.5 to 411.1 ps. This record gives the cause of each, from the two working builds that sign-off passed: release 2.0 (flow of commit 12ae124) and release 2.1 (flow of commit 2b7887c, the build that the record of the spare cells describes).

Unless a table says otherwise, the figures are from scripts written for this record and run in the layout tool on the builds' databases in a scratch folder outside the repository, at SS in mode ``func``. Routed figures use each build's own extraction (``final.spef``), which reads 4 to 7 ps under sign-off on the lane. Stage figures use the placement estimate. Late arrivals carry the 5% derate, as flat timing reports them, and sign-off's mean latency is the midpoint of early and late.

Lane setup slack at 800 MHz
---------------------------

The routed lane's worst paths moved from the read of a reorder bank into the CDF memory's address to the coder's queue update.

.. list-table:: Worst setup paths of the routed 800 MHz lane, sign-off at SS
   :header-rows: 1

   * - build
     - start
     - end
     - slack (ps)
   * - 2.0
     - ``u_reorder.g_bank[1].u_bank.u_high/rd_out[9]``
     - ``u_cdf.u_ram/addr_in[1]``
     - +55.1
   * - 2.0
     - ``u_reorder.g_bank[1].u_bank.u_high/rd_out[9]``
     - ``u_cdf.u_ram/addr_in[0]``
     - +57.9
   * - 2.0
     - ``u_coder.input_phase[1]$_SDFFE_PP0P_``
     - ``u_coder.step_range[14]$_DFFE_PP_``
     - +79.1
   * - 2.1
     - ``u_coder.waiting[0][0]$_SDFFE_PP0P_``
     - ``u_coder.g_state[1].queue_head[23]$_DFFE_PP_``
     - +30.7
   * - 2.1
     - ``u_coder.waiting[0][0]$_SDFFE_PP0P_``
     - ``u_coder.g_state[0].queue_head[23]$_DFFE_PP_``
     - +31.5
   * - 2.1
     - ``u_coder.g_state[1].queue_head[26]$_DFFE_PP_``
     - ``u_coder.g_state[1].pending[19]$_SDFFE_PP0P_``
     - +38.8

In 2.1 the CDF read has +92.3 ps. In 2.0 the 2.1 worst path has +111.4 ps, by the endpoint slacks of sign-off's own timing data::

   slack  max  setup  0  0.111368  u_coder.g_state[1].queue_head[23]$_DFFE_PP_/D  u_coder.waiting[0][0]$_SDFFE_PP0P_/QN   (2.0)
   slack  max  setup  0  0.030748  u_coder.g_state[1].queue_head[23]$_DFFE_PP_/D  u_coder.waiting[0][0]$_SDFFE_PP0P_/QN   (2.1)

The path runs through 31 (2.0) or 32 (2.1) gates of the range coder's multiply and carry logic, all of them within a box of 6 by 15 um in the west half of the lane. The same gates come from the same synthesized netlist in both builds. What differs is their size and threshold.

.. list-table:: ``u_coder.waiting[0][0]`` to ``u_coder.g_state[1].queue_head[23]``, routed lane
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - slack by sign-off
     - +111.4 ps
     - +30.7 ps
   * - slack on the build's own extraction
     - +105.9 ps
     - +23.5 ps
   * - clock at the launch register
     - 273.5 ps
     - 264.6 ps
   * - clock at the capture register
     - 233.5 ps
     - 223.3 ps
   * - reconvergence credit
     - 20.7 ps
     - 19.1 ps
   * - clock to output
     - 105.2 ps
     - 101.9 ps
   * - output to D
     - 959.1 ps
     - 1,041.9 ps
   * - wire delay in it
     - 3.7 ps
     - 3.7 ps
   * - gates on RVT
     - 0 of 31
     - 8 of 32
   * - launch to capture register
     - 16.7 um
     - 21.0 um
   * - cell to cell along the path
     - 23.1 um
     - 27.2 um
   * - nearest spare cluster to a cell of the path
     -
     - 5.3 um

The 82.4 ps lost are 82.8 ps of gate delay between the registers, less 3.3 ps of clock to output, plus 2.9 ps net from the clock tree. The gates that changed are ``_29363_``, ``_29377_``, ``_29378_``, ``_29384_``, ``_29388_``, ``_29827_`` and ``_30086_`` (LVT in 2.0, RVT in 2.1), ``_29339_`` and ``_29828_`` (AO22x2 in 2.0, AO22x1 in 2.1), ``_29456_`` (INVx5 in 2.0, INVx2 in 2.1) and ``rebuffer4332``, an RVT INVx3 that 2.1 adds behind ``_29456_``. Every other gate of the path has the same cell in both builds.

The same path at each stage shows where the slack went. The path was as good in 2.1 as in 2.0 through detailed placement, so the repair of limits that moved into the detail stage did not hurt it. Both builds' detail stages inserted about the same number of repair buffers (148 and 157).

.. list-table:: Slack of the path and of the lane by stage
   :header-rows: 1

   * - stage
     - path, 2.0
     - path, 2.1
     - lane, 2.0
     - lane, 2.1
   * - detailed placement (ideal clocks)
     - +131.9
     - +135.8
     - +97.7
     - +63.6
   * - clock tree
     - +96.0
     - +67.2
     - +18.8
     - +23.9
   * - global route
     - +107.4
     - +24.1
     - +17.5
     - +24.1
   * - routed, the build's own extraction
     - +105.9
     - +23.5
     - +51.3
     - +23.5
   * - sign-off
     - +111.4
     - +30.7
     - +55.1
     - +30.7

The cause is the setup repair of the clock tree and global route stages. Before detailed routing it resizes cells on paths that meet as well as on those that fail, trading slack for area and leakage down to a floor of about 20 to 30 ps by its own estimate. In 2.1 the clock tree stage's repair started with no failing end and still resized 997 cells, 282 of them to another threshold. It moved six gates of this path from LVT to RVT. The global route stage's repair added ``rebuffer4332``, moved two more gates to RVT, downsized three and ended with this endpoint as its worst (+25.1 ps by its estimate). In 2.0 the same repair left the path on LVT at +107 ps and stopped the floor on the CDF read instead. Both global route stages ended at the same worst slack by their own estimate (+19.2 ps in 2.0, +19.1 ps in 2.1).

The two builds differ because of where the floor fell. The CDF read is estimated pessimistically, so 2.0's worst path at global route (+17.5 ps on the placement estimate) gained 33.8 ps at extraction (+51.3 ps), and sign-off read +55.1 ps. The coder path is made of gates, with 3.7 ps of wire, so its estimate at global route (+24.1 ps) held at extraction (+23.5 ps). The +55.1 ps of release 2.0 rested on that estimate. No stage after global route repairs setup on a path that meets, so nothing gives the slack back.

The evidence rules out the other causes.

- The spare clusters are not in the way. The nearest (cluster 00 at (7.5, 19.2) um and cluster 01 at (22.5, 19.2) um) lie south of the path, 5.3 um or more from any of its cells. The path's wire delay is 3.7 ps in both builds, and its cells stand 4 um further apart in 2.1.
- The repair of limits in the detail stage left the path at +135.8 ps after detailed placement, against +131.9 ps in 2.0.
- The clock tree costs 2.9 ps net. The launch clock is 8.9 ps earlier in 2.1, the capture clock 10.2 ps earlier and the reconvergence credit 1.6 ps smaller. Sign-off's own midpoint arrivals give 3.8 ps (launch and capture at 252.2 and 252.9 ps in 2.0, 245.2 and 242.1 ps in 2.1).

The layouts part before the spare stage. The global placements of the two builds differ although their stitched databases are equal, because release 2.1 bars the clock inverters (``CKINVDC*``) from repair and so from the placer's timing-driven sizing. A rerun of the lane's global placement from 2.1's stitched database put the path's 36 cells where 2.1 has them, and the same rerun with the clock inverters allowed put them where 2.0 has them. The spare clusters and the legalization around them change the layout further. Which path the repair leaves at its floor then differs from build to build, and the lane's slack follows.

This is a fault of the flow, since it keeps no setup margin in hand at the stages that resize the whole lane. A later release should give the setup repair of the clock tree and global route stages of the lane a margin (``repair_timing -setup_margin``, set in the settings of the lane). A scratch copy of the flow was run from the placed 2.1 lane through the finish with a margin of 40 ps on those two repairs. The same copy without the margin reproduced the slack and area of the routed 2.1 lane to the last digit.

.. list-table:: The 2.1 lane laid out again from its placement, with and without a setup margin
   :header-rows: 1

   * - figure
     - no margin (2.1 as built)
     - margin 40 ps
   * - worst setup slack, the layout's own extraction
     - +23.5 ps
     - +76.5 ps
   * - the coder path above
     - +23.5 ps
     - +105.4 ps
   * - worst hold slack, slow and fast corners
     - +9.1 ps
     - +9.1 ps
   * - cells (memories included)
     - 24,028
     - 24,138
   * - LVT cells
     - 1,799
     - 2,152
   * - design area
     - 7,654 um2
     - 7,661 um2
   * - router violations
     - 0
     - 0

With the margin the worst path is ``u_coder.g_state[1].pending[19]`` at +76.5 ps. Six lanes with 110 more cells each stay within the block's cell count by 485. Sign-off was not run on the trial, and the 1 GHz lane and the top were not tried with a margin.

Lane skew against the top and the tops' clock latency
------------------------------------------------------

The top's core clock tree feeds the lanes' clock pins early, by the lanes' own insertion delay, and the top's 4,690 registers through 11 to 14 cells. After the tree the clock tree stage gives each lane's clock pin the buffer that brings the lane's mean register arrival nearest the top's, counted on the placement estimate with the lane's latency from its views. The mean latency of the 800 MHz top at SS by sign-off is 423.4 ps in 2.0 and 420.5 ps in 2.1. That of the 1 GHz top is 450.5 ps and 411.1 ps.

.. list-table:: Core clock of the routed tops at SS, the build's own extraction, late arrivals (ps)
   :header-rows: 1

   * - part of the tree
     - 800 MHz, 2.0
     - 800 MHz, 2.1
     - 1 GHz, 2.0
     - 1 GHz, 2.1
   * - port to root buffer output
     - 41.3
     - 44.0
     - 41.7
     - 46.3
   * - trunk, root output to the leaf buffer's input (mean)
     - 365.6
     - 366.9
     - 400.9
     - 352.4
   * - leaf buffer to the register (mean)
     - 46.9
     - 39.8
     - 42.4
     - 46.9
   * - the top's registers (mean)
     - 453.8
     - 450.7
     - 485.0
     - 445.6
   * - the same, midpoint of early and late
     - 422.9
     - 420.4
     - 452.2
     - 415.1
   * - cells from the port to a register
     - 13 to 14
     - 11 to 12
     - 12 to 13
     - 12 to 14
   * - the leaf output that feeds a lane's buffer
     - 147.7 to 160.6
     - 153.1 to 160.1
     - 153.0 to 165.8
     - 148.2 to 163.3
   * - lane clock buffer stage
     - 25.8 to 43.4
     - 36.0 to 45.6
     - 50.5 to 55.6
     - 26.9 to 33.2
   * - lanes' clock pins
     - 184.0 to 191.7
     - 196.9 to 205.0
     - 209.3 to 222.2
     - 176.9 to 197.1
   * - lanes' own latency (flat timing less the pin)
     - 273.2 to 276.7
     - 265.7 to 270.1
     - 273.0 to 277.4
     - 263.7 to 267.4
   * - lanes against the top, by flat timing
     - +6.3 to +13.5
     - +11.7 to +21.8
     - +3.4 to +15.5
     - +1.5 to +20.2

The lane clock buffers of lanes 0 to 5 are BUFx3, x12f, x12f, x4, x6f and x12f in the 800 MHz top of 2.0 and BUFx2, x4, x8, x2, x2 and x4 in 2.1. In the 1 GHz top they are BUFx2, x2, x4, x2, x2 and x2 in 2.0 and BUFx12f, x12f, x12f, x6f, x6f and x6f in 2.1. The flat timing lines of lane 0 and the top (``checks/flat/slow/clock_arrival.tsv``, 800 MHz, registers, earliest, latest and mean)::

   core_clk  top      4690  441.5  468.4  454.4   (2.0)
   core_clk  u_lane0  8350  449.3  501.4  460.7   (2.0)
   core_clk  top      4690  440.6  466.0  450.9   (2.1)
   core_clk  u_lane0  8350  457.4  513.0  468.2   (2.1)

In the 800 MHz top the latency barely moved. The top's registers are 3.1 ps earlier, because their leaf stage is 7.1 ps shorter and the root and trunk 4.0 ps longer. The lanes' skew grew at their clock pins, which are 7.5 to 18.0 ps later. The tree above the lanes' buffers moved by 7 ps at most, and the rest lies in the lane clock buffers, which the clock tree stage chose weaker in 2.1. The view of the 2.1 lane gives a latency 10.2 ps lower (259.1 ps against 269.3 ps), and the top's registers stood 4.8 ps later on the stage's estimate, so the choice put the pins about 15 ps later. It was right on that estimate, where the log of the 2.1 stage put the lanes within 9 ps of the top::

   lane clock: u_lane0 takes BUFx2_ASAP7_75t_R, registers -0.5 ps from the top's (none -44.1, ...
   lane clock: u_lane3 takes BUFx2_ASAP7_75t_R, registers -8.7 ps from the top's (none -48.6, ...

From that estimate (on the stage's database) to the routed top, the top's registers came 26.3 ps earlier in 2.1 (477.0 to 450.7 ps) against 18.4 ps in 2.0 (472.2 to 453.8 ps), while the lanes' pins came 9 to 16 ps earlier in 2.1 and 11 to 18 ps in 2.0. The lanes' own latency in flat timing also stands 6.6 to 11.0 ps above the view's figure in 2.1 against 3.9 to 7.4 ps in 2.0. Together these leave the lanes 11.7 to 21.8 ps behind the top, within the 30 ps that the flat check allows. Why the 2.1 tree's estimate ran further from its extraction was not separated.

In the 1 GHz top the whole drop lies in the trunk, which is 48.5 ps shorter, while the root and the leaf stages are each about 4.5 ps longer. The drop comes out of the clock tree builder itself. The 2.0 tree was the one tree of both builds built with skew on purpose, with 58 ps of its 60 ps skew limit kept back for it, and its trunk holds one more buffer level above the clock gates. The 2.1 tree was built balanced. The lanes' clock pins followed the top down by 24 to 33 ps, almost all of it in stronger lane clock buffers (their stage is 50.5 to 55.6 ps in 2.0 and 26.9 to 33.2 ps in 2.1).

The input of the builder changed in four ways. Global placement differs before the spare stage, and a rerun of the 800 MHz top's global placement matched 2.0 only with both the clock inverters allowed and the 2.0 lane view. The spare clusters take sites in the strips, channels, spine and north strip. The port buffering before the tree now buffers 787 ports in the 1 GHz top and 422 in the 800 MHz top, against 219 and 180 in release 2.0. The views of the 2.1 lanes give a lower insertion delay. The clock tree stage was run again in a scratch copy of the flow on each placement, with the lane views of its own release and each rule of port buffering, and on the 2.1 global placement laid out in detail without the spare stage. The four as-built runs reproduced the trees, lane buffers and logs of the builds, and the scratch detail stage run from the 2.1 spare database of the 1 GHz top reproduced its placed cells.

.. list-table:: The top's clock tree stage run again on each placement with the lane views of its release, mean late arrival at the top's registers on the stage's placement estimate (ps)
   :header-rows: 1

   * - placement
     - port buffering
     - 800 MHz
     - 1 GHz
   * - 2.0
     - 2.0 (as built)
     - 472.2 (180 ports)
     - 509.5 (219 ports, skew on purpose)
   * - 2.0
     - 2.1
     - 462.8 (411 ports)
     - 491.6 (448 ports)
   * - 2.1
     - 2.0
     - 489.6 (192 ports)
     - 495.1 (257 ports)
   * - 2.1
     - 2.1 (as built)
     - 477.0 (422 ports)
     - 460.0 (787 ports)
   * - 2.1 without the spare clusters
     - 2.1
     - 488.1 (422 ports, skew on purpose)
     - 497.9 (746 ports, skew on purpose)

Each of the 2.1 changes moves the top's latency on its own. In the 1 GHz top, the 2.1 port buffering shortens the tree by 17.9 ps on 2.0's placement and by 35.1 ps on 2.1's, and the spare clusters shorten it by 37.9 ps. Without the clusters the builder chose skew on purpose again in both grades. In the 800 MHz top the port buffering takes 9 to 13 ps off, the spare clusters 11.1 ps, and the 2.1 placement as a whole adds 14 to 17 ps, which leaves 4.8 ps more at the stage and 3.1 ps less when routed. The latency of the top therefore rests on a choice of the builder that small changes of its input turn either way. Port budgets count from the mean arrival, so the latency matters mainly through the lanes' skew against it. Choosing the lane buffers again after global routing might hold that skew closer, but this was not tried.

Also from the same runs, the fabric clock's tree is 6 cells deep in both 2.1 tops against 4 in 2.0, and its mean latency by sign-off rose from 207.1 to 225.3 ps (800 MHz) and from 195.7 to 227.8 ps (1 GHz). This was not examined further.

What was read and run
---------------------

Sign-off's setup reports, endpoint slacks, clock arrivals and figures were read for the four configurations of both builds, with the logs and reports of the layout stages of both lanes and all four tops, the clock arrivals of flat timing in both grades, and the flow's placement, spare, clock tree and route scripts with their changes since release 2.0.

These were run in a scratch folder with 4 threads, and nothing was written into either build:

- path, stage and clock reports of the 800 MHz lanes and of the tops of both grades, in both builds, from the databases of each stage from detailed placement on,
- the global placement of the 800 MHz lane from the 2.1 stitched database, with and without the clock inverter bar, and that of both tops with the bar and lane view of each release (for the 800 MHz top also with each mixed pair),
- the 2.1 lane from its placement through the finish, as built and with a setup margin of 40 ps,
- the clock tree stage of the tops in both grades, for both placements with both rules of port buffering, and for the 2.1 global placement laid out in detail without the spare stage.

The 2.0 global placement of the 1 GHz top was not reproduced with the 2.0 bar and either of the two 1 GHz lane views kept in the 2.0 build. Its logs first differ from the build's at iteration 100, in the sixth digit, so in that grade the share of each cause in the placement is open. Sign-off and flat timing were not run on any trial. The margin was not tried on the 1 GHz lane or on the tops, the FF corner and the shift mode were not looked at for these paths, and the rise of the 1 GHz lane from +52.9 to +61.8 ps was not examined.
