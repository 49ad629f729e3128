Lane placed at a substream FIFO depth of 24
===========================================

The lane netlist of the depth-24 synthesis (20,107 cells, 8,345 flops) was taken through the floorplan, the scan swap, a first placement, chain stitching, timing-driven placement with repair, and detailed placement with setup repair. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, the memories' 10%, 40 ps of setup uncertainty and ideal clocks, from placement estimates. The memories have a typical view only, so every path through them is an estimate.

::

   outline: cells 3714.7 um2, macros 2809.0 um2, core 106.704 x 113.400 um at 53.9%
   scan stitch: chain 0 on core_clk, 418 flops ... chain 19 on core_clk, 403 flops
   worst slack max 64.05
   worst slack min -5.63
   tns max 0.00
   Design area 7365 um^2 61% utilization.

Setup is met with 64 ps to spare, which is 5% of the period. Hold is left for the clock tree stage, and the -5.6 ps is against ideal clocks. The floorplan check passes: 20 chains of 403 to 418 flops on ``core_clk``, every pin on the spine edge, no memory pin edge facing another macro, and no row or cell in a halo.

Worst paths
-----------

The worst paths are long chains of logic with little wire, so they are the RTL's to shorten if the clock tree and routing take the margin. Depth counts the cells on the path, wire the net delay summed along it.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth
     - wire (ps)
     - largest fanout
     - from, to
   * - 64.0
     - 26
     - 4.2
     - 15
     - ``u_coder.g_state[0].queue_head``, ``u_coder.g_state[0].pending``
   * - 64.2
     - 23
     - 18.3
     - 22
     - ``u_ingress.read_pointer``, ``u_cdf.table_valid``
   * - 70.9
     - 26
     - 2.2
     - 6
     - ``u_packer.held_run_length`` to itself
   * - 73.0
     - 15
     - 16.7
     - 25
     - ``u_mapper.word_first``, address of ``u_cdf.u_ram``
   * - 80.7
     - 12
     - 55.0
     - 24
     - ``pull_valid`` (port), ``u_output.word_data``
   * - 91.9
     - 32
     - 3.2
     - 5
     - ``u_coder.step_increment``, ``u_coder.g_state[1].queue_head``

The coder's pending-byte count and queue pointers run through 24 to 32 cells, mostly the two-input ANDs of an incrementer's carry chain. The packer's held run length feeds back on itself through 26 cells. The CDF address path in cycle 1 has 73 ps, and the path from the CDF memory's output into the coder input register in cycle 2 has 706 ps, its 240 ps of clock-to-output included. The merger's pull ports reach the word output mux with 55 to 63 ps of wire, since those pins sit at the east end of the spine edge and the two FIFOs (6,476 flops) fill the east half of the lane. The placer put the mapper, the coder and the landing buffer west of the CDF memory, which faces them.

An earlier run let timing repair rebuild cones of logic and reached 72.8 ps. Repair now keeps logic and pin order, which costs those 9 ps and keeps the placed netlist close to the synthesized one for the equivalence proof.

The picture of the placed lane has since given way to that of the routed lane, ``encoder_lane_routed.png``, which ``make lane-picture`` draws.

Not checked here: hold, clock tree, routing, slew and capacitance after routing, and the shift mode.
