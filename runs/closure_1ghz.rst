Closure of the 1 GHz grade
==========================

The 1 GHz grade was laid out with the flow of the 800 MHz grade and three changes that apply only to it: SLVT libraries, LEF and fill cells are read, SLVT cells are allowed in setup repair and nowhere else in layout, and the netlists come from synthesis at 1.0 ns with SLVT offered (the trial synthesis record). Each level was taken to GDS and judged by sign-off before anything else was changed. Two lane runs decided something; the top closed on its first run. Slack is sign-off's at SS for setup and FF for hold unless a line says otherwise.

Lane, first run
---------------

The first lane run (the flow of commit af93448 without ``repair_hold``, hold repair as in the 800 MHz grade) reached GDS with +29.8 ps of setup and +6.2 ps of hold at global route, and sign-off passed every check but the record, which had no row yet for ``encoder_lane_1ghz``: setup +47.4 ps, hold +7.8 ps, IR drop 0.347%, power 33.57 mW at TT.

The paths that the plan expected to bind did not. Synthesis at 1.0 ns with SLVT rebuilt the reorder read to the CDF address, and its three worst bits met with 82.6 to 85.4 ps. The coder recurrence was not among the worst paths either. The worst path of the lane ran from the ingress read pointer to ``u_cdf.table_valid``.

The CDF address report of that run showed the fault that the design review's GR-1 warns of. Hold repair had placed four delay cells and one buffer (``hold4327``, ``hold4334``, ``hold4366``, ``hold5037`` and ``hold4331``) on nets that the read from the reorder banks also drives, behind the select of the fresh and the held address:

::

    u_cdf.u_ram/addr_in[3] slack 110.5 ps, 17 cells, hold cells 2 hold4366 hold5037
    u_cdf.u_ram/addr_in[6] slack 118.6 ps, 16 cells, hold cells 2 hold4366 hold4327
    u_cdf.u_ram/addr_in[7] slack 117.1 ps, 16 cells, hold cells 2 hold4366 hold4334

Those bits still met, but each such cell is delay on the read path, and repair chooses where to put it by the slack of the moment, so it would return on the worst bits in another run.

Lane, second run
----------------

Cause and fix: the hold repair ran on the whole lane at once, and its cheapest place for a cell was often the shared segment after the select. The flow's hold repair (``repair_hold`` in ``flow/load_corners.tcl``) now sets the nets that the read from the reorder banks reaches on its way to ``addr_in`` as untouchable while it runs, in the grades that the lane's settings name (``read_segment_grades``, the 1 GHz grade only, so the 800 MHz lane is unchanged). That is 270 nets at each of the three hold repairs. Hold cells then go on the short branches: the write address ``load_pointer``, the held address ``entry_address`` and the select's controls. The second run is the flow of commit af93448.

::

    hold repair: 270 nets of the read into u_cdf.u_ram/addr_in* left alone
    cdf address: 5 hold cells on the longest address paths, 3 groups of hold cells in the fan-in
    u_cdf.u_ram/addr_in[0] slack 82.4 ps, 13 cells, hold cells 0
    u_cdf.u_ram/addr_in[1] slack 84.0 ps, 13 cells, hold cells 0
    u_cdf.u_ram/addr_in[2] slack 99.1 ps, 12 cells, hold cells 0
    hold cells from u_mapper.entry_address: 8
    hold cells from u_cdf.load_pointer: 3
    hold cells from (the select's controls in u_coder, u_mapper and g_stream): 2

No hold cell stands on a net of the read. The five counted on the longest paths are one select cell (``hold4369``) on the paths of bits 3 to 7, which meet with 173 to 178 ps. Sign-off passed all 28 checks that apply:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup at SS
     - +47.4 ps
     - +52.9 ps
   * - hold at FF
     - +7.8 ps
     - +7.8 ps
   * - hold cells on nets of the read into the CDF address
     - 5
     - 0
   * - worst CDF address bit at SS (flow's extraction)
     - +82.6 ps
     - +82.4 ps
   * - SLVT cells, routed
     - 1,650
     - 1,865
   * - IR drop
     - 0.347%
     - 0.347%
   * - power at TT
     - 33.57 mW
     - 33.59 mW

The worst setup path at SS of the second run, from sign-off's report, runs from ``u_ingress.read_pointer[0]`` (an SLVT scan flop) through the ingress FIFO's read select to ``u_cdf.table_valid`` and holds no hold cell. It arrives at 1.131 ns against a required time of 1.184 ns.

The plan's four paths
---------------------

The plan named four paths that would miss at 1.0 ns with the delays of the 800 MHz build. Each was timed again on the routed levels of both grades of the clean build's layouts (the working build, DEF for DEF the same), at SS with the flow's own extraction, by a timing query in the layout tool from the path's start registers to its end. None binds at 1.0 ns.

.. list-table:: Slack of the plan's paths at SS, flow's extraction (ps)
   :header-rows: 1

   * - path
     - level
     - plan, 1.25 ns delays at 1.0 ns
     - 2.0, 800 MHz
     - 2.0, 1 GHz
   * - reorder bank read to ``u_cdf.u_ram`` address
     - lane
     - -195
     - +51.3
     - +82.4
   * - ``u_coder.input_phase`` to ``u_coder.step_range``
     - lane
     - -171
     - +66.2
     - +56.9
   * - egress FIFO synchronized read pointer to ``reserve_pointer``
     - top
     - -120
     - +69.4
     - +90.7
   * - ``ingress_parser`` read pointer to ``ack_store``
     - top
     - -58
     - +190.1
     - +174.8

The 1 GHz figures come from synthesis at 1.0 ns with SLVT offered and from setup repair, with no RTL change and no useful skew. The 800 MHz top's egress pointer path reads +69.4 ps here against the plan's +130.0 ps for release 1.2. The top was laid out again from the RTL that holds the table bits, and the two figures come from different extractions; the path meets, and it was not looked at further.

SLVT
----

SLVT cells come from two places only, synthesis at 1.0 ns and setup repair. Electrical and hold repair have them set as cells not to use, and the clock tree is built from LVT buffers as in the 800 MHz grade.

.. list-table:: SLVT cells of the 1 GHz lane by stage (second run)
   :header-rows: 1

   * - stage
     - SLVT
     - LVT
     - RVT
   * - placed
     - 682
     - 1,475
     - 20,035
   * - clock tree
     - 1,046
     - 2,551
     - 20,093
   * - global route
     - 1,865
     - 3,486
     - 18,413
   * - routed
     - 1,865
     - 3,486
     - 18,501

That is 7.8% of the lane's cells against the limit of 25%. The census of the clean build gives the counts of both levels by class.

Top
---

The top's first run, from the second lane run's views, closed with +90.7 ps of setup and +35.3 ps of hold by the flow's own report at the final stage, and sign-off passed all 29 checks that apply: setup +104.2 ps at SS, hold +10.8 ps at FF against the margin of 10 ps, IR drop 1.583% against the share of 2.0%, and block power 213.92 mW at TT (201.51 mW of it in the memories at 2.5 and 5 mW each, 0.011 mW of leakage in the top's own cells). Its latest path is the one that the plan named, from the egress FIFO's synchronized read pointer to ``reserve_pointer``. Its SLVT count is 395 of 20,277 routed cells (1.9%).

Sign-off's effective constraints of ``entropy_encoder_1ghz`` in mode ``func`` hold the bounds of the grade:

::

    set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {fabric_clk}] 1.000000
    set_max_delay -ignore_clock_latency -from [get_clocks {fabric_clk}] -to [get_clocks {core_clk}] 1.000000
    set_max_delay -from [get_ports {core_rst_n}] -to [get_ports {npu_ready}] 1.000000
    set_max_delay -from [get_ports {fabric_rst_n}] -to [get_ports {egress_tvalid}] 1.250000
    set_max_delay -ignore_clock_latency -from [list [get_ports {core_rst_n}] [get_ports {fabric_rst_n}]] 1.000000

Sign-off's figure ``max_delays_ns`` reads 2.25 for this configuration and 1.25 for ``entropy_encoder``. It is the sum of the distinct ``set_max_delay`` values of the main mode, and no bound: the effective constraints above, read from the working build's release run of ``entropy_encoder_1ghz`` (``timing/func/SS/effective.sdc``), hold two values, 1.0 ns (the crossings, the reset to registers and ``core_rst_n`` to ``npu_ready``) and 1.25 ns (``fabric_rst_n`` to ``egress_tvalid``), which sum to the reported 2.25; the 800 MHz top's effective constraints hold 1.25 ns alone. The figure sits in the report's ``exceptions`` check with the count of exceptions (10) and of excepted endpoints (1,320), and is recorded there, not judged against a limit. The longest bound is 1.25 ns in both grades, which the constrained check holds to the locked 1.25 ns.

Not tried
---------

No RTL change was made for timing, because no path report called for one. The M6 and M7 straps of the top and the joins to the lanes' M5 pins were left as they are, because both levels' IR drop stays within the 1 GHz shares. No target of the grade went to the pending list.
