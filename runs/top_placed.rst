Top placed with six placed lanes
================================

The top was taken through the same stages as the lane: floorplan from the lane outline, scan swap, a first placement, chain stitching, timing-driven placement with repair, and detailed placement with setup repair. The lanes are blocks from the abstract and the slow-corner timing view written from the placed lane, which has no clock tree yet, so every path into or out of a lane is an estimate. The netlist is the synthesized top with 136 scan ports (13,023 cells, 5,986 flops, 24 clock gates).

::

   die: 356.400 x 240.840 um from lanes of 106.704 x 113.400 um
   scan stitch: chain 120 on core_clk, 385 flops ... chain 131 on core_clk, 377 flops
   scan stitch: chain 132 on fabric_clk, 344 flops ... chain 135 on fabric_clk, 342 flops
   [INFO GPL-1002] Placed Cell Area             3746.6664
   worst slack max 50.65
   worst slack min -6.93
   tns max 0.00

The floorplan check passes: strips of 9.936 um, channels of 8.208 um, a spine of 9.990 um and a north strip of 4.050 um, the north row mirrored with its pins toward the spine, every pin on its planned edge, and 16 chains each on one clock. The placer reports the top's cells at a density of 0.67 of the free area it was given.

.. list-table:: Worst paths
   :header-rows: 1

   * - slack (ps)
     - depth
     - wire (ps)
     - from, to
   * - 50.6
     - 6
     - 61.2
     - ``fabric_rst_n``, ``egress_tvalid`` (pin to port, under its own maximum delay)
   * - 77.5
     - 27
     - 19.0
     - ``u_egress_fifo.reserve_pointer``, itself
   * - 129.2
     - 5
     - 35.7
     - ``u_merger.lane_pull_stream``, ``u_lane0``
   * - 162.1
     - 25
     - 83.6
     - ``u_ingress_parser.fifo_read_pointer``, ``u_ingress_parser.ack_count``
   * - 222.5
     - 9
     - 104.3
     - ``bus_in``, bus stage 1
   * - 224.2
     - 15
     - 125.5
     - bus stage 2, ``bus_out``

The fabric reset's path to ``egress_tvalid`` crosses the east strip from the north edge, which explains its wire. The egress FIFO's reserve pointer is a 27-cell adder and compare loop in one cycle, the deepest logic of the top. The bus's first and last segments keep over 220 ps of their 867 ps, through chains of repeaters.

The run stops at its last check, as it should, because the constraints leave the two reset pins without an input delay and the first stage of the core reset synchronizer unconstrained:

::

   [ERROR STA-9760] check_setup: 2 input port(s) missing set_input_delay, first core_rst_n.
   [ERROR STA-9764] check_setup: 2 unconstrained endpoint(s), first u_core_reset_sync.stage[0]$_DFF_P_/D.

Each reset pin now has an input delay of 0 on the clock of its synchronizer, which gives the timer a start point, and keeps its bound of 1.25 ns with no hold check. The placed run then ends on its checks, and the early sign-off of the top passes:

::

   PASS  exceptions   3 of 3 items passed, 47 s
   PASS  constrained  12 of 12 items passed, 47 s
   PASS  sdc          23 of 23 items passed, 50 s
   SIGNOFF PARTIAL entropy_encoder (not signed off): 4 passed; not applicable: placement

The picture ``entropy_encoder_placed.png`` beside this record is drawn from the placed DEF by ``make top-picture``.

Not checked here: the lanes' clock latency, hold, the clock tree, routing, and the shift mode. The top is to be placed again on the lane's views from its clock tree stage.
