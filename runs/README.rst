Runs
====

Each row is one run that decided something, with its record beside this file. Slack figures are at the slow corner unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, depth 24
     - ``encoder_lane``
     - e271c7e
     - synthesis
     - 2 (estimate)
     -
     -
     -
     -
     - 6,482.8
     - :doc:`trial_synthesis`
   * - trial synthesis
     - ``entropy_encoder``
     - e271c7e
     - synthesis
     - 2 (estimate)
     -
     -
     -
     -
     - 2,894.3
     - :doc:`trial_synthesis`
   * - lane placement, depth 24
     - ``encoder_lane``
     - 78219cb
     - detailed placement
     - +64.0
     - 0
     - -5.6 (ideal clocks)
     -
     -
     - 7,365
     - :doc:`lane_placed`
   * - CDF memory routing trial
     - ``encoder_lane``
     - 78219cb
     - detailed route (trial)
     - +64.0 standing, +78.2 turned
     - 0
     -
     - 539 standing, 1 turned
     - 0 standing, 423 turned
     - 7,365
     - :doc:`lane_cdf_trial`
   * - top placement
     - ``entropy_encoder``
     - 78219cb
     - detailed placement
     - +50.6 (estimate)
     - 0
     - -6.9 (ideal clocks)
     -
     -
     - 3,978 (cells)
     - :doc:`top_placed`
   * - lane clock tree, one branch per FIFO clock gate
     - ``encoder_lane``
     - before 2bbce5f
     - global route
     - -169.1 (before repair)
     -
     - -118.6 (before repair)
     - 6,919 tracks, 141%
     -
     - 7,904 (cells and memories)
     - :doc:`lane_clock_congestion`
   * - lane routed, first whole sign-off
     - ``encoder_lane``
     - 2bbce5f
     - GDS, SIGNOFF FAIL (gate netlist, equivalence)
     - +77.7
     - 0
     - +9.0
     - 275 tracks, 111%
     - 0
     - 12,100 (die)
     - :doc:`lane_routed`
   * - lane routed, second whole sign-off
     - ``encoder_lane``
     - 766b0d3
     - GDS, SIGNOFF FAIL (scan enable slew)
     - +48.7
     - 0
     - +9.6
     - 420 tracks, 111%
     - 0
     - 12,100 (die)
     - :doc:`lane_routed`
   * - lane sign-off
     - ``encoder_lane``
     - 02b383a
     - GDS, SIGNOFF PASS
     - +78.0
     - 0
     - +10.3
     - 0
     - 0
     - 12,100 (die)
     - :doc:`lane_signoff`
   * - top global route on the placed lane's abstract
     - ``entropy_encoder``
     - ce1c671
     - global route
     - +125.6 (estimate)
     - 0
     - +27.1 (estimate)
     - 0 (551 tracks over the adjusted capacity, all on free tracks)
     -
     -
     - :doc:`top_global_route`
   * - top routed on the lane's views
     - ``entropy_encoder``
     - efe1ea1
     - GDS, slack and electrical pass
     - +127.3
     - 0
     - +11.5
     - 0
     - 0
     - 3,807 (cells)
     - :doc:`top_routed`
   * - top sign-off
     - ``entropy_encoder``
     - efe1ea1
     - GDS, SIGNOFF FAIL (IR drop, one crossing entry, record)
     - +127.3
     - 0
     - +11.5
     - 0
     - 0
     - 85,835 (die)
     - :doc:`top_signoff`
   * - top sign-off, recorded
     - ``entropy_encoder``
     - 0bed35f
     - GDS, SIGNOFF OPEN (IR drop)
     - +127.3
     - 0
     - +11.5
     - 0
     - 0
     - 85,835 (die)
     - :doc:`top_signoff`
   * - top sign-off, M8 and M9 grid reworked
     - ``entropy_encoder``
     - 74ec84c
     - GDS, SIGNOFF PASS
     - +114.1
     - 0
     - +13.5
     - 0
     - 0
     - 85,835 (die)
     - :doc:`top_grid`
   * - top sign-off, lane clock pins buffered
     - ``entropy_encoder``
     - a69cb7a
     - GDS, SIGNOFF PASS
     - +111.9
     - 0
     - +13.5
     - 0
     - 0
     - 85,835 (die)
     - :doc:`top_grid`
   * - lane rows inside the outline, memories inside the rows
     - ``encoder_lane``
     - cbfb6c9
     - global route, stopped
     - -680.8
     -
     - +9.0
     - 503 over the adjusted capacity
     -
     - 12,100 (die)
     - :doc:`lane_rows`
   * - lane rows inside the outline, memories on it
     - ``encoder_lane``
     - 471a2a2
     - GDS, flow reports
     - +42.1
     - 0
     - +9.2
     - 1,043 over the adjusted capacity at global route
     - 0
     - 12,100 (die)
     - :doc:`lane_rows`
   * - first clean build, lane
     - ``encoder_lane``
     - 471a2a2
     - GDS, SIGNOFF FAIL (record)
     - +58.5
     - 0
     - +8.5
     -
     - 0
     - 12,100 (die)
     - :doc:`clean_build`
   * - first clean build, top
     - ``entropy_encoder``
     - 471a2a2
     - GDS, SIGNOFF FAIL (levels, record), skew check missed
     - +112.7
     - 0
     - +11.2
     -
     - 0
     - 85,835 (die)
     - :doc:`clean_build`
   * - second clean build, lane
     - ``encoder_lane``
     - 8946d19
     - GDS, SIGNOFF PASS
     - +58.3
     - 0
     - +9.2
     -
     - 0
     - 12,100 (die)
     - :doc:`clean_build`
   * - second clean build, top
     - ``entropy_encoder``
     - 8946d19
     - GDS, SIGNOFF FAIL (electrical)
     - +113.7
     - 0
     - +11.0
     -
     - 0
     - 85,835 (die)
     - :doc:`clean_build`
   * - third clean build, lane
     - ``encoder_lane``
     - 18e96d7
     - GDS, SIGNOFF PASS (release)
     - +58.3
     - 0
     - +9.2
     -
     - 0
     - 12,100 (die)
     - :doc:`clean_build`
   * - third clean build, top
     - ``entropy_encoder``
     - 18e96d7
     - GDS, SIGNOFF PASS (release), checks pass
     - +123.0
     - 0
     - +11.2
     -
     - 0
     - 85,835 (die)
     - :doc:`clean_build`
   * - cell census of the clean build
     - both levels
     - 18e96d7
     - counts and hold classes
     -
     -
     -
     -
     -
     - 147,969 cells placed
     - :doc:`cell_census`
   * - hand-off views of the clean build
     - both levels
     - 18e96d7
     - 76 views, load check passes
     -
     -
     -
     -
     -
     -
     - :doc:`handoff_views`
   * - lane clock tree stage tries (scan order, gate arrays, skew limits, gate copies)
     - ``encoder_lane``
     - 92fe379 and scratch copies
     - clock tree, some to global route
     - +6.9 to +40.3 (stage's own)
     -
     - +6.7 to +7.7
     - 664 to 791
     -
     - 484 to 2,283 hold cells
     - :doc:`hold_recovery`
   * - fractional-drive cells allowed
     - ``encoder_lane``
     - flow of working build 1 (before e78ad9a), cell bars lifted, scratch copy
     - GDS
     - +59.2 (after detailed route)
     -
     - +5.7
     - 676
     - 0
     - 11,783 (die, sized from the netlist)
     - :doc:`hold_recovery`
   * - working build 2, lane
     - ``encoder_lane``
     - e78ad9a
     - GDS, SIGNOFF PASS (whole run)
     - +55.1
     - 0
     - +7.6
     - 787
     - 0
     - 12,100 (die)
     - :doc:`hold_recovery`
   * - lane clock nets on M4 and M5 only
     - ``encoder_lane``
     - e78ad9a with the clock layers changed, scratch copy
     - GDS, slack and clocks
     - +42.1
     -
     - +7.4
     - 771
     - 0
     - 12,100 (die)
     - :doc:`hold_recovery`
   * - fourth clean build (release 1.1), lane
     - ``encoder_lane``
     - 1b16b38
     - GDS, SIGNOFF PASS (release)
     - +55.1
     - 0
     - +7.6
     - 787
     - 0
     - 12,100 (die)
     - :doc:`clean_build`
   * - fourth clean build (release 1.1), top
     - ``entropy_encoder``
     - 1b16b38
     - GDS, SIGNOFF PASS (release), checks pass
     - +118.1
     - 0
     - +11.1
     - 55
     - 0
     - 85,835 (die)
     - :doc:`clean_build`
   * - cell census of the fourth clean build
     - both levels
     - 1b16b38
     - counts and hold classes
     -
     -
     -
     -
     -
     - 160,040 cells routed, 5,141 hold cells
     - :doc:`cell_census`
   * - hand-off views of the fourth clean build
     - both levels
     - 1b16b38
     - 76 views, load check passes
     -
     -
     -
     -
     -
     -
     - :doc:`handoff_views`
   * - ECO 1, first layout (leaves shared, patch against the synthesized netlist)
     - ``entropy_encoder_eco1``
     - eb64cf0
     - GDS, SIGNOFF FAIL: equiv, rtl, clock slew, frozen
     - +118.1
     - 0
     - +11.1
     -
     - 0
     - 85,835 (die)
     - :doc:`eco_ack_table_state`
   * - ECO 1, working build
     - ``entropy_encoder_eco1``
     - 3b8a4c5
     - GDS, SIGNOFF PASS, checks pass
     - +118.1
     - 0
     - +11.1
     -
     - 0
     - 85,835 (die)
     - :doc:`eco_ack_table_state`
   * - CI step on a broken RTL patch
     - ``entropy_encoder_eco1``
     - d3299e5 with one line of the patch changed
     - bench: 0 of 12 runs pass
     -
     -
     -
     -
     -
     -
     - :doc:`eco_ack_table_state`
   * - fifth clean build (release 1.2), lane
     - ``encoder_lane``
     - d3299e5
     - GDS, SIGNOFF PASS (release), checks pass
     - +55.1
     - 0
     - +7.6
     - 787
     - 0
     - 12,100 (die)
     - :doc:`clean_build`
   * - fifth clean build (release 1.2), frozen top
     - ``entropy_encoder``
     - d3299e5
     - GDS, SIGNOFF PASS (release), checks pass
     - +118.1
     - 0
     - +11.1
     - 55
     - 0
     - 85,835 (die)
     - :doc:`clean_build`
   * - fifth clean build (release 1.2), ECO 1 on the top
     - ``entropy_encoder_eco1``
     - d3299e5
     - GDS, SIGNOFF PASS (release), checks pass
     - +118.1
     - 0
     - +11.1
     -
     - 0
     - 85,835 (die)
     - :doc:`eco_ack_table_state`
   * - cell census of the fifth clean build
     - both levels and the ECO's top
     - d3299e5, census of 8531239
     - counts and hold classes
     -
     -
     -
     -
     -
     - 160,240 cells routed, 5,144 hold cells
     - :doc:`cell_census`
   * - hand-off views of the fifth clean build
     - lane and the ECO's top
     - d3299e5
     - 76 views, load check passes
     -
     -
     -
     -
     -
     -
     - :doc:`handoff_views`
   * - trial synthesis at 1.0 ns, LVT and RVT, and with SLVT
     - ``encoder_lane``
     - a97a2e2
     - synthesis
     - -202.7 and -115.7 (wires by fanout), +15 and +5 (estimate)
     -
     -
     -
     -
     - 6,506.0 and 6,479.1
     - :doc:`trial_synthesis_1ghz`
   * - trial synthesis at 1.0 ns, LVT and RVT, and with SLVT
     - ``entropy_encoder``
     - a97a2e2
     - synthesis
     - -29.4 and -17.9 (wires by fanout), +9 and +3 (estimate)
     -
     -
     -
     -
     - 2,431.8 and 2,427.2
     - :doc:`trial_synthesis_1ghz`
   * - 1 GHz lane, hold repair as at 800 MHz
     - ``encoder_lane_1ghz``
     - af93448 without ``repair_hold``
     - GDS, every sign-off check but the record passed
     - +47.4
     - 0
     - +7.8
     -
     - 0
     - 4,764.9
     - :doc:`closure_1ghz`
   * - 1 GHz lane, hold cells off the read into the CDF address
     - ``encoder_lane_1ghz``
     - af93448
     - GDS, SIGNOFF PASS
     - +52.9
     - 0
     - +7.8
     -
     - 0
     - 4,757.5
     - :doc:`closure_1ghz`
   * - 1 GHz top
     - ``entropy_encoder_1ghz``
     - af93448
     - GDS, SIGNOFF PASS
     - +104.2
     - 0
     - +10.8
     -
     - 0
     - 3,543.2
     - :doc:`closure_1ghz`
   * - sixth clean build (release 2.0), 800 MHz lane
     - ``encoder_lane``
     - 12ae124
     - GDS, SIGNOFF PASS (release), checks pass
     - +55.1
     - 0
     - +7.6
     -
     - 0
     - 12,100 (die)
     - :doc:`clean_build`
   * - sixth clean build (release 2.0), 800 MHz top
     - ``entropy_encoder``
     - 12ae124
     - GDS, SIGNOFF PASS (release), checks pass
     - +90.1
     - 0
     - +11.1
     -
     - 0
     - 85,835 (die)
     - :doc:`clean_build`
   * - sixth clean build (release 2.0), 1 GHz lane
     - ``encoder_lane_1ghz``
     - 12ae124
     - GDS, SIGNOFF PASS (release), checks pass
     - +52.9
     - 0
     - +7.8
     -
     - 0
     - 12,100 (die)
     - :doc:`clean_build`
   * - sixth clean build (release 2.0), 1 GHz top
     - ``entropy_encoder_1ghz``
     - 12ae124
     - GDS, SIGNOFF PASS (release), checks pass
     - +104.2
     - 0
     - +10.8
     -
     - 0
     - 85,835 (die)
     - :doc:`clean_build`
   * - cell census of the sixth clean build
     - both grades
     - 12ae124, census of d9ac303
     - counts, thresholds and hold classes
     -
     -
     -
     -
     -
     - 159,903 and 163,389 cells routed, 4,870 and 5,556 hold cells
     - :doc:`cell_census`
   * - hand-off views of the sixth clean build
     - both grades
     - 12ae124
     - 76 views a grade, load check passes
     -
     -
     -
     -
     -
     -
     - :doc:`handoff_views`
   * - spare clusters, first layouts of both grades
     - both levels
     - fd0c1d1
     - sign-off of the lane
     -
     -
     -
     -
     -
     -
     - :doc:`spare_cells`, failures 1 to 3: unclocked spare registers, the tie net's name, scan ports without a buffer
   * - spare clusters, scan order head fixed
     - both levels
     - 4c563ea
     - four sign-off runs
     - lane +30.7
     -
     - top 1 GHz +8.7
     -
     -
     -
     - :doc:`spare_cells`, failure 4 (the 1 GHz top's port buffers and its hold), and failure 5 on the layouts that fixed it
   * - spare clusters, working build of release 2.1
     - both grades
     - 2b7887c
     - SIGNOFF PASS, four configurations, recorded
     - lane +30.7 / +61.8, top +126.1 / +90.4
     - 0
     - lane +7.5 / +7.5, top +11.4 / +11.3
     -
     - 0
     -
     - :doc:`spare_cells`, 800 MHz / 1 GHz
   * - seventh clean build, release 2.1
     - both grades
     - 2b7887c
     - SIGNOFF PASS, four release runs, checks 8 of 8 each grade
     - lane +30.7 / +61.8, top +126.1 / +90.4
     - 0
     - lane +7.5 / +7.5, top +11.4 / +11.3
     -
     - 0
     -
     - :doc:`clean_build`, 800 MHz / 1 GHz
   * - cell census of the seventh clean build
     - both grades
     - 2b7887c
     - counts, thresholds, hold classes and spare cells
     -
     -
     -
     -
     -
     - 163,855 and 164,762 cells routed, 2,016 spares, 5,155 and 4,839 hold cells
     - :doc:`cell_census`
   * - hand-off views of the seventh clean build
     - both grades
     - 2b7887c
     - 76 views a grade, load check passes
     -
     -
     -
     -
     -
     -
     - :doc:`handoff_views`
   * - timing findings of release 2.1: lane setup and clock latency traced, 40 ps setup margin tried
     - ``encoder_lane``, ``entropy_encoder``, both grades
     - 2b7887c
     - routed (scratch reruns of placement, clock tree and the lane to finish)
     - +76.5 (lane with the margin, own extraction)
     -
     - +9.1
     -
     - 0
     - 7,661 (lane)
     - :doc:`timing_findings_2_1`
   * - ECO 2 on the routed 2.1 top, 800 MHz
     - ``entropy_encoder_eco2``
     - 90eec56
     - sign-off PASS, 30 checks; project checks 8 of 8
     - +126.1
     - 0
     - +11.4
     -
     - 0
     - 17 nets rerouted, 0 cells added, removed, moved or resized
     - :doc:`eco_ack_message_flags`
   * - ECO 2 on the routed 2.1 top, 1 GHz
     - ``entropy_encoder_1ghz_eco2``
     - 90eec56
     - sign-off PASS, 30 checks; project checks 8 of 8
     - +90.4
     - 0
     - +11.3
     -
     - 0
     - 40 nets rerouted, 0 cells added, removed, moved or resized
     - :doc:`eco_ack_message_flags`
   * - eighth clean build, release 2.2: six release runs, checks of both tops in each grade, census, four hand-offs
     - both grades, six configurations
     - 2328db9
     - SIGNOFF PASS at all six; checks 8 of 8 four times; DEFs equal to the working build's
     - +30.7 / +126.1 / +126.1 and +61.8 / +90.4 / +90.4
     - 0
     - +7.5 / +11.4 / +11.4 and +7.5 / +11.3 / +11.3
     -
     - 0
     - 17 and 40 nets rerouted by ECO 2
     - :doc:`clean_build`
   * - derivative lane, routing trial, CDF memory centred (first sketch)
     - ``encoder_lane_128x64``
     - ea24f4f
     - global and detailed route of the placed lane, no clock tree
     -
     -
     -
     - 905 tracks, 3.6% of the die above 100%
     - 0
     - 12,100
     - :doc:`lane_128x64_floorplan`
   * - derivative lane, routing trial, CDF memory 6 um east (chosen)
     - ``encoder_lane_128x64``
     - be58854
     - global and detailed route of the placed lane, no clock tree
     -
     -
     -
     - 457 tracks, 2.9% of the die above 100%
     - 0
     - 12,100
     - :doc:`lane_128x64_floorplan`
   * - release 3.0 working build, lanes with the 40 ps setup margin
     - ``encoder_lane``, ``encoder_lane_1ghz``, ``encoder_lane_128x64``
     - be58854
     - sign-off PASS (800 MHz, 1 GHz); derivative all but the record row
     - +84.7 / +68.4 / +82.9
     - 0
     - +8.1 / +8.1 / +7.7
     - 
     - 0
     - 24,133 / 24,590 / 24,661 routed cells
     - :doc:`timing_findings_3_0`, :doc:`lane_128x64_timing`
   * - timing findings of release 3.0: fabric clock tree traced, flat hold explained
     - ``entropy_encoder``, both grades (2.1 databases)
     - 20624a0
     - scratch reruns of the top's clock tree stage, flat timing at SS and FF
     -
     -
     - +30.2 / +25.5 (flat, SS)
     -
     -
     -
     - :doc:`timing_findings_3_0`
   * - ninth clean build, release 3.0: six release runs, checks of each product, census, three hand-offs
     - three products, six configurations
     - 02bb6bd
     - SIGNOFF PASS at all six; checks 8 of 8 three times; DEFs equal to the working build's
     - +84.7 / +88.3, +68.4 / +74.2 and +82.9 / +121.9
     - 0
     - +8.1 / +10.7, +8.1 / +11.1 and +7.7 / +10.5
     -
     - 0
     - 163,422, 167,857 and 167,784 routed cells
     - :doc:`clean_build`, :doc:`cell_census`
   * - compact lane, routing trial, CDF memory 4 um east (chosen)
     - ``encoder_lane_compact``
     - e9016fa
     - global and detailed route of the placed lane, no clock tree
     -
     -
     -
     - 1,920 tracks, 3.5% of the die's gcells congested
     - 0
     - 10,524
     - :doc:`lane_compact_floorplan`
   * - compact lane, routing trial, CDF memory centred
     - ``encoder_lane_compact``
     - e9016fa (``cdf_shift`` of the compact product removed)
     - global and detailed route of the placed lane, no clock tree
     -
     -
     -
     - 2,422 tracks, 4.0% of the die's gcells congested
     - 0
     - 10,524
     - :doc:`lane_compact_floorplan`
   * - compact lane through the flow, CDF memory centred
     - ``encoder_lane_compact``
     - e9016fa (``cdf_shift`` of the compact product removed)
     - ECO stage failed: 30 router violations after the reroute
     - -17.7 (flow, before the ECO)
     -
     -
     - 4,791 tracks at global route
     - 30
     - 10,524
     - :doc:`lane_compact_floorplan`
   * - release 3.1 working build, compact product, sign-off with ``--record``
     - ``encoder_lane_compact``, ``entropy_encoder_compact``
     - e9016fa
     - SIGNOFF PASS at both levels; checks 9 of 9
     - +94.0 / +127.4
     - 0
     - +7.9 / +11.2
     - 2,605 tracks at the lane's global route
     - 0
     - lane 10,524, die 75,541; 160,964 routed cells
     - :doc:`lane_compact_floorplan`, :doc:`compact_closure`
   * - tenth clean build, release 3.1: eight release runs, checks of each product, census, four hand-offs
     - four products, eight configurations
     - 9ae450c
     - SIGNOFF PASS at all eight; checks 9 of 9 four times; the six DEFs of release 3.0 equal to its clean build's
     - +84.7 / +88.3, +68.4 / +74.2, +82.9 / +121.9 and +94.0 / +127.4
     - 0
     - +8.1 / +10.7, +8.1 / +11.1, +7.7 / +10.5 and +7.9 / +11.2
     -
     - 0
     - 163,422, 167,857, 167,784 and 160,964 routed cells
     - :doc:`clean_build`, :doc:`cell_census`
   * - bench on the RTL before the egress repair, stalled core-reset cases
     - ``entropy_encoder`` (RTL)
     - 1804b04 with the bench of db4bf8f
     - ``resets`` and ``reset_sweep_core`` fail: old packets start 102, 47, 22 and 23 fabric cycles after the fall
     -
     -
     -
     -
     -
     -
     - :doc:`egress_core_reset`
   * - placed check on a second make, lane constraints without the scan output delays
     - ``encoder_lane``
     - 4a04a8e, then 824e3ba
     - before: first run fails, second passes with no stage run; after: both fail at the constraint check
     -
     -
     -
     -
     -
     -
     - :doc:`placed_check_repeat`
   * - 128x64 top, first layout of release 3.2
     - ``entropy_encoder_128x64``
     - 4a04a8e
     - finish stage failed its hold check: -2.7 ps on port budgets read before extraction
     - +94.5 (flow)
     -
     - -2.7 (flow, SS), +14.0 on the extracted tree
     -
     - 0
     -
     - :doc:`egress_core_reset`
   * - tops with setup repair by sizing alone after placement (trial, not kept)
     - four tops
     - 6202d18 with the trial setting
     - 1 GHz top stopped at global route with two slew misses (361 ps against 320); the others routed
     -
     -
     -
     -
     -
     - 800 MHz block 164,983 routed cells
     - :doc:`egress_core_reset`
   * - release 3.2 working build, every product, sign-off with ``--record``
     - four products, eight configurations
     - 7033413
     - SIGNOFF PASS at all eight; checks 9 of 9 four times; lane DEFs equal to release 3.1's
     - tops +158.6, +91.6, +107.6 and +90.2
     - 0
     - tops +11.1, +11.0, +11.6 and +11.0
     -
     - 0
     - 800 MHz block 164,603 routed cells
     - :doc:`egress_core_reset`
   * - eleventh clean build, release 3.2: eight release runs, checks of each product, census, four hand-offs
     - four products, eight configurations
     - f061de8
     - SIGNOFF PASS at all eight; checks 9 of 9 four times; lanes equal to release 3.1's, tops equal to the working build's
     - +84.7 / +158.6, +68.4 / +91.6, +82.9 / +107.6 and +94.0 / +90.2
     - 0
     - +8.1 / +11.1, +8.1 / +11.0, +7.7 / +11.6 and +7.9 / +11.0
     -
     - 0
     - 164,603, 168,079, 167,531 and 160,395 routed cells
     - :doc:`clean_build`, :doc:`cell_census`
