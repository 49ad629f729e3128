Trial synthesis at 1.0 ns
=========================

Both levels were synthesized at the 1 GHz grade's core period with the merged RTL (table bits in the acknowledgement), once with the LVT and RVT libraries of the 800 MHz grade and once with SLVT added, to see whether synthesis alone closes the paths that the 800 MHz build leaves short at 1.0 ns and how many SLVT cells it takes for that. The runs are ``make GRADE=1ghz trial-synthesis`` at commit a97a2e2, which writes ``build/synth/trial_1ghz/`` and times each netlist at SS with ideal clocks and no wires (``scripts/unit_slack.tcl``). The top is timed with the 1 GHz lane's slow view.

.. list-table:: Cells and slack
   :header-rows: 1

   * - level
     - thresholds
     - cells
     - registers
     - area (um2)
     - SLVT
     - worst slack, wires by fanout (ps)
     - synthesis's estimate with layout (ps)
   * - lane
     - LVT, RVT
     - 20,305
     - 8,345
     - 6,506.0
     - 0
     - -202.7
     - +15
   * - lane
     - LVT, RVT, SLVT
     - 20,131
     - 8,345
     - 6,479.1
     - 722 (3.6%)
     - -115.7
     - +5
   * - top
     - LVT, RVT
     - 13,297
     - 6,064
     - 2,431.8
     - 0
     - -29.4
     - +9
   * - top
     - LVT, RVT, SLVT
     - 13,256
     - 6,064
     - 2,427.2
     - 183 (1.4%)
     - -17.9
     - +3

The 800 MHz grade's netlists have 20,102 and 13,281 cells. Synthesis at 1.0 ns adds few cells and takes SLVT only where a path needs it: 3.6% of the lane and 1.4% of the top.

.. list-table:: Worst setup slack by unit at SS, ideal clocks, no wires (ps)
   :header-rows: 1

   * - unit
     - lane, LVT and RVT
     - lane, with SLVT
   * - ``u_output``
     - -36.8 (11 endpoints)
     - +54.8
   * - ``u_coder``
     - +127.8
     - +75.0
   * - ``g_stream``
     - +142.0
     - +121.2
   * - ``u_ingress``
     - +146.1
     - +149.3
   * - ``u_cdf``
     - +125.8
     - +156.3
   * - ``u_reorder``
     - +197.4
     - +160.3

.. list-table:: Worst setup slack by unit at SS, ideal clocks, no wires (ps)
   :header-rows: 1

   * - unit
     - top, LVT and RVT
     - top, with SLVT
   * - ``u_egress_fifo``
     - +95.8
     - +106.5
   * - ``u_ingress_parser``
     - +105.2
     - +151.8
   * - ``u_merger``
     - +119.9
     - +138.3
   * - ``u_lane_dispatch``
     - +189.1
     - +182.3

Without SLVT, the lane's port paths from ``pull_valid`` into ``u_output`` miss by 37 ps before any wire, and synthesis's latest path with wires by fanout runs from the ingress read pointer to ``u_cdf.table_valid``. With SLVT, the latest path of the lane is the coder recurrence, from ``u_coder.waiting`` through the 9x8 product rows to ``u_coder.g_state[0].queue_head``, which synthesis estimates at +5 ps once laid out. The reorder read to the CDF memory's address is no longer among the latest paths. At the top the latest path is the one that the plan named, from the egress FIFO's synchronized read pointer to ``reserve_pointer``, in both runs.

The grade therefore synthesizes with SLVT offered, and the 1 GHz configuration's netlist is the second of each pair (``build/synth/encoder_lane_1ghz``, ``build/synth/entropy_encoder_1ghz``), equal to the trial's. The layout then allows SLVT in setup repair only, which the closure record follows. Not tried: a synthesis target tighter than 1.0 ns, and an RTL change, since no path report called for one.
