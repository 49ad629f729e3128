Timing findings of release 3.0
==============================

Release 3.0 lays out both grades again from the RTL that holds ECO 2, with the two flow items that the timing findings of release 2.1 left open: a setup margin for the lane's repairs, and the depth of the fabric clock tree at the top. The flat timing check's hold figure was also examined. Figures are from the working build of release 3.0, whose commit and sign-off runs the README's table of results names.

Setup margin of the lane's repairs
----------------------------------

In 2.1 the setup repair after the clock tree and at global route resized meeting paths down to a floor of 20 to 30 ps, and detailed routing left the 800 MHz lane at +30.7 ps. Both repairs of every lane now keep a margin, ``setup_margin`` in the lane's settings (``repair_timing -setup_margin``). The margin was chosen on the first routed lane, the 800 MHz one, at the 40 ps that the 2.1 trial had used, with the block's bound of 165,000 routed cells in view. That lane came out at the trial's cost to the cell, so no other value was tried.

.. list-table:: Lanes with the 40 ps margin, against release 2.1 (sign-off at SS, routed cells without memories, taps and fill)
   :header-rows: 1

   * - lane
     - setup, 2.1
     - setup, 3.0
     - worst path, 3.0
     - routed cells, 2.1
     - routed cells, 3.0
   * - 800 MHz
     - +30.7 ps
     - +84.7 ps
     - ``u_coder.g_state[1].queue_head[26]`` to ``u_coder.g_state[1].pending[19]``
     - 24,023
     - 24,133 (+110)
   * - 1 GHz
     - +61.8 ps
     - +68.4 ps
     - ``u_coder.g_state[1].queue_head[25]`` to ``u_coder.g_state[1].pending[19]``
     - 24,092
     - 24,590 (+498)
   * - derivative
     - 
     - +82.9 ps
     - ``u_coder.input_state`` to ``u_coder.step_range[10]``
     - 
     - 24,661

The stage logs of the 800 MHz lane read +42.9 ps after the tree and +71.4 ps at global route, against +27.0 and +19.1 ps in 2.1. The 800 MHz block (six lanes and the top) routes at 163,422 cells, within the 165,000 by 1,578. The top itself came out 1,093 cells smaller than in 2.1 (18,624 against 19,717), with 1,240 fewer repair buffers and 265 fewer hold cells, from the same synthesized top but five cells. That change was not traced. At 1 GHz the margin costs 498 cells a lane and gains 6.6 ps, since the repair cannot reach the margin everywhere at that period. The 1 GHz block has no cell bound and routes at 167,857 cells. The derivative's lane is in :doc:`lane_128x64_timing`.

Fabric clock tree
-----------------

In both 2.1 tops the ``fabric_clk`` tree was 6 cells deep against 4 in 2.0, and its mean latency by sign-off rose from 207.1 to 225.3 ps (800 MHz) and from 195.7 to 227.8 ps (1 GHz). The trees were walked from the port in the 2.1 databases, and in reproductions of the 2.0 clock tree stage, and the 2.1 stage was run again on the 2.1 placed top with one change at a time.

.. list-table:: The fabric tree at the clock tree stage
   :header-rows: 1

   * - figure
     - 800 MHz 2.0
     - 800 MHz 2.1
     - 1 GHz 2.0
     - 1 GHz 2.1
   * - levels
     - 4
     - 6
     - 4
     - 6
   * - tree cells
     - 54
     - 67
     - 64
     - 58
   * - trunk cells with one fanout
     - 0
     - 7
     - 0
     - 2
   * - latency by the stage's estimate
     - 217.6 to 231.8 ps
     - 239.4 to 246.9 ps
     - 208.3 to 220.4 ps
     - 237.3 to 247.2 ps
   * - skew by the stage's estimate
     - 14.3 ps
     - 7.4 ps
     - 12.1 ps
     - 9.9 ps

The sinks are the same 1,374 registers at the same places in both releases (median move 0.00 um). The two extra levels are single-fanout trunk buffers: in 2.0 the root stands in the spine under the port and branches at once, while in 2.1 it stands in channel 2 above the spine, and at 800 MHz its west branch passes two buffers of one fanout each before it splits. Run again on the 2.1 placed top, the stage reproduced the build exactly, and none of these changes brought the tree back to 4 levels:

::

   trial (800 MHz)                               depth  latency (ps)  skew (ps)  setup / hold (ps)
   2.1 as built                                  6      239.4-246.9   7.4        +113.8 / +10.0
   spare cells deleted before the tree           6      239.4-246.9   7.4        +121.5 / +10.0
   clock inverters allowed                       7      244.7-249.4   4.7        +109.1 / +10.0
   2.0 scripts of the stage, 2.0 port buffers    7      244.4-249.2   4.8        (not reached)
   tree built without timing                     6      244.8-251.6   6.8        +112.7 / +10.0
   sink clusters of at most 32                   6      233.9-239.0   5.1        +121.5 / +10.0
   buffer distance 150 um                        6      239.4-246.9   7.4        +113.8 / +10.0
   fabric tree built alone                       6      239.4-246.9   7.4        (not reached)

Scratch runs of the 2.1 findings give the other half: on the 2.0 placements the tree was 4 deep with the port buffering of either release, and on the 2.1 placements 6 or 7 deep with either. The depth therefore follows the placement of the top's other cells, around which the tree builder puts its root and trunk, and no setting of the clock tree stage that changed from 2.0 to 2.1 causes it. Which placed cells steer the builder was not found.

It is not a fault. The trunk is shared by every fabric register, so it cancels in register-to-register checks, the port budgets count from the mean arrival, the stage's skew is lower than in 2.0, and both tops pass sign-off with the fabric paths. The cost is 13 more tree cells at 800 MHz (6 fewer at 1 GHz) and 18.2 and 32.1 ps more latency under the 5% derate. The flow is unchanged, and the 3.0 tops were laid out with the same clock tree stage. Their fabric trees, walked in the same way at the clock tree stage, came out 5 levels deep with 58 cells (800 MHz), 5 with 59 (1 GHz) and 7 with 79 (derivative, whose lanes' pins stand further in), which again follows each top's placement. Sign-off, routing, the shift mode and the FF corner were not run on any of these trials.

Hold in the flat timing check
-----------------------------

The flat check (``make flat-timing``, both levels linked at each corner) gave hold +30.2 ps at SS at 800 MHz in 2.1, the same figure as its setup, and +25.5 ps at 1 GHz, while sign-off gave the lanes' own hold at SS as +19.7 and +17.0 ps. The check was run again on the 2.1 databases, and the constraints in force were written out. It applies sign-off's hold uncertainty (8 ps on both clocks), the 0.95/1.05 derate on the whole design and 0.90/1.10 on the memories' cells, and the expanded worst path shows the 8 ps and a 49.6 ps reconvergence credit. Without the derates the same run gave hold +40.3 ps and setup +92.8 ps. The two 800 MHz figures are two different paths that both round to 30.2 ps: setup +30.180 ps (``u_coder.waiting[0][0]`` to ``g_state[1].queue_head[23]``) and hold +30.223 ps.

.. list-table:: Worst hold path of the flat check, release 2.1 (the same in all six lanes)
   :header-rows: 1

   * - grade, corner
     - path
     - slack
   * - 800 MHz, SS
     - ``u_lane0/u_coder.input_state`` to ``u_lane0/u_coder.range_value[0][7]/SI``
     - +30.2 ps
   * - 1 GHz, SS
     - ``u_lane3/u_ingress.read_pointer[1]`` to ``u_lane3/u_ingress.g_entry[1].stored_data[67]/SI``
     - +25.5 ps
   * - 800 MHz, FF
     - ``u_lane2/g_stream[0].u_fifo.g_entry[0].stored_data[57]`` to ``...g_entry[7].stored_data[57]/SI``
     - +7.5 ps
   * - 1 GHz, FF
     - ``u_lane0/g_stream[1].u_fifo.g_entry[16].stored_data[79]`` to ``...g_entry[0].stored_data[15]/SI``
     - +7.6 ps

All four are scan links inside a lane. The lanes' own sign-off reads less at SS because its worst hold there is a port path, ``scan_in[10]`` to a FIFO flop's scan input, timed against the lane's own input budget (a minimum input delay of 0 from the mean clock arrival). In the flat design that pin is driven by the real chain, and the same endpoints hold +92 to +145 ps (800 MHz) and +93 to +159 ps (1 GHz). The lane sign-off's worst register-to-register hold is the flat check's path, +30.236 and +25.423 ps at SS. The check needed no change, and the 2.1 figures stand. With the hold uncertainty raised to 40 ps in a copy of the top's constraints, the check printed ``flat timing: negative slack at the slow corner, setup 30.2 ps, hold -1.8 ps`` and failed. The shift mode and the TT corner were not run in flat timing.

Lane tree skew
--------------

The skew of the lane's own tree by sign-off is 25.5 ps at 800 MHz, 25.9 ps at 1 GHz and 23.7 ps in the derivative, against the 15 ps target of release 1.1. No new cause was found, and no new try was made, so the 800 MHz item stays on the pending list.
