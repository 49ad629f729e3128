Spare cells, release 2.1
========================

Release 2.1 adds spare clusters to both levels of both grades and changes nothing else of release 2.0: RTL, constraints, testbench, outline, pins, floorplan and budgets stay. This record gives the cluster grid, the counts and distances, the timing and cells before and after, and what failed on the way. The design and derivation are in the floorplan document (Spare cells) and the specification (Spare cells); the integration notes list every cluster with its place.

"Before" is the clean build of release 2.0 (commit 12ae124, ``runs/clean_build.rst``). "After" is the working build of the flow of commit 2b7887c, whose four sign-off runs passed, laid out with both grades side by side (``make layouts``) at the default thread counts; the clean build of release 2.1 is in ``runs/clean_build.rst``.

Flow
----

The spare stage (``flow/spares.tcl``, ``5_spares.odb``) stands between global placement with the region removal (``5_place.odb``) and the detail stage (``6_place_detail.odb``), which now begins with the repair of slew, load and fanout that the placement stage used to end with, so that repair buffers are legalized around the clusters. Each of the stages after it (placement detail, clock tree, global and detailed route, ECO, finish) runs ``check_spares`` before it writes its database: every spare of the stage's list in place, of its cell, its inputs on its cluster's tie net, its outputs open, the gates and tie cells ``dont_touch`` and the register not. Every stage log of the four layouts ends its spare check with ``spares: 280 cells in place, unresized and tied, outputs open`` (lane) or ``336`` (top).

The spare lists of the two grades are identical, file for file (``5_spares.tsv`` of each level), since the clusters' places depend only on the core, the macros and lanes, the fixed cells and the blockages.

Grid, counts and distances
--------------------------

.. list-table:: Clusters and spare cells
   :header-rows: 1

   * - level
     - grid
     - clusters
     - spare cells
     - share of the level's cells, placed / routed, 800 MHz
     - share, placed / routed, 1 GHz
   * - lane
     - halves 3 x 3, band 1 x 2
     - 20
     - 280
     - 1.26% / 1.17%
     - 1.24% / 1.16%
   * - top
     - strips and channels 1 x 4, spine 3 x 1, north strip 5 x 1
     - 24
     - 336
     - 1.95% / 1.70%
     - 2.10% / 1.66%
   * - block
     -
     - 144
     - 2,016
     -
     -

The shares are the floorplan check's: spare cells against every core cell of the level but taps and fill. Grid points on sites that a cluster may not take moved to the nearest free ones: four lane clusters by 4.2 um (the west column's points beside bank 0's rows and the east column's beside bank 1's), the spine's three by 2.8 um (out of the repeater band and the landing rows), the channels' eight by 1.8 um (beside the repeater band), one north-strip cluster by 1.2 um, and the rest by 0.1 um or less (the spare stage's log).

.. list-table:: Distance from a standard cell to the nearest whole cluster, by the floorplan check
   :header-rows: 1

   * - level
     - rule
     - placed, 800 MHz
     - routed, 800 MHz
     - placed, 1 GHz
     - routed, 1 GHz
   * - lane
     - 25 um
     - 20.2 um
     - 20.2 um
     - 20.2 um
     - 20.2 um
   * - top
     - 40 um
     - 37.8 um
     - 37.8 um
     - 37.8 um
     - 37.8 um

The spare stage measures the same over the whole area of each grid piece on a 0.5 um grid, which bounds any cell that later stages put there: lane west half 22.0 um, east half 21.7 um, band 11.1 um; top strips 30.4 um, channels 30.1 um, spine 37.9 um (at its west end), north strip 36.3 um.

East strip: in the routed 800 MHz top the farthest cell of the east strip is 30.5 um from a whole cluster, at (356.1, 180.5) um; the egress FIFO's storage registers near (351, 60) um, which design review finding SP-5 expected at 53 um or more had the clusters gone in while the regions stood, are 30.1 um from the strip's clusters at (351.4, 30.2) and (351.4, 90.5) um. The floorplan check's per-piece figures of the routed 800 MHz top: west strip 30.5, channel 1 29.6, channel 2 29.7, east strip 30.5, spine 37.8, north strip 35.9 um; those of the routed 1 GHz top are within 0.4 um of them.

Timing and cells, before and after
----------------------------------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - 2.0, 800 MHz
     - 2.1, 800 MHz
     - 2.0, 1 GHz
     - 2.1, 1 GHz
   * - lane setup at SS
     - +55.1 ps
     - +30.7 ps
     - +52.9 ps
     - +61.8 ps
   * - lane hold at FF
     - +7.6 ps
     - +7.5 ps
     - +7.8 ps
     - +7.5 ps
   * - top setup at SS
     - +90.1 ps
     - +126.1 ps
     - +104.2 ps
     - +90.4 ps
   * - top hold at FF
     - +11.1 ps
     - +11.4 ps
     - +10.8 ps
     - +11.3 ps
   * - lane clock tree skew at SS
     - 23.4 ps
     - 25.4 ps
     - 26.0 ps
     - 25.4 ps
   * - top mean clock latency at SS
     - 423.4 ps
     - 420.5 ps
     - 450.5 ps
     - 411.1 ps
   * - IR drop, lane and top
     - 0.32%, 1.27%
     - 0.26%, 1.27%
     - 0.35%, 1.58%
     - 0.33%, 1.58%
   * - power at TT, block
     - 172.90 mW
     - 173.22 mW
     - 213.92 mW
     - 214.46 mW

.. list-table:: Cells by the census (``make cell-counts``)
   :header-rows: 1

   * - figure
     - 2.0, 800 MHz
     - 2.1, 800 MHz
     - 2.0, 1 GHz
     - 2.1, 1 GHz
   * - lane, routed
     - 23,462
     - 24,023 (280 spares)
     - 23,852
     - 24,092 (280 spares)
   * - top without lanes, routed
     - 19,131
     - 19,717 (336 spares)
     - 20,277
     - 20,210 (336 spares)
   * - block, routed
     - 159,903
     - 163,855 (2,016 spares)
     - 163,389
     - 164,762 (2,016 spares)
   * - hold cells, lane and top
     - 558, 1,522
     - 572, 1,723
     - 614, 1,872
     - 589, 1,305
   * - hold cells, block
     - 4,870
     - 5,155
     - 5,556
     - 4,839

The 800 MHz block stays within its 165,000 cells by 1,145. Beyond the 2,016 spares it has 1,936 more cells than release 2.0: 1,160 repair buffers of layouts that differ throughout, since every cell after global placement is legalized around the clusters, 285 hold cells, 272 port buffers (the top's buffered ports, below) and 219 others. In the first 2.1 tops, before every port got its buffer, the top's hold cells had risen to 1,795 (800 MHz) and 2,194 (1 GHz), mostly on the input paths from ``npu_data`` and ``bus_in``. With a buffer at every port the 800 MHz top has 1,723 and the 1 GHz top 1,305, fewer than in release 2.0, since the buffer's delay serves the inputs' hold at FF.

The 800 MHz lane is no longer release 1.1's layout: its setup slack fell from +55.1 to +30.7 ps, and its clock tree is 25.4 ps wide at SS against 23.4 ps, and against the 15 ps target of release 1.1, which stays in ``signoff/pending`` with the new figure. No new try at the lane's tree was made in this release.

Flat timing (``make checks``, ``make GRADE=1ghz checks``, eight of eight checks passed in each grade): setup +30.2 ps at SS and hold +7.5 ps at FF at 800 MHz, +57.9 and +7.6 ps at 1 GHz. The lanes' registers lie +11.7 to +21.8 ps (800 MHz) and +1.5 to +20.2 ps (1 GHz) from the top's at SS, within 30 ps.

What failed on the way
----------------------

1. The lane's placed report failed at once: the timer's setup check lists the spare registers' clock pins, tied low, as unclocked register pins. The report (``flow/report_placed.tcl``) and flat timing (``scripts/flat_timing.tcl``) now take the spare registers' clock pins as the one exception, and fail on any other line or on a count of unclocked pins other than the spare clock pins listed. The flat timing filter was seen to fail on its report with one register more (a lane register's clock pin added to the list and the count raised to 145).
2. Sign-off's netlist reader stopped on the first routed lane: the tie net was named ``spare_00_tie``, like the tie cell, which Verilog does not allow. The tie nets are now ``spare_NN_low``, and both grades were laid out again.
3. Sign-off's electrical check of the second lane failed ``port_buffers``: ``scan_in[3]``, ``[4]``, ``[5]`` and ``[7]`` drove a flop's scan input with no buffer between. The scan ordering after the clock tree gave a chain's new head the scan port's own net, not the net behind the port's buffer; in release 2.0 repair had put a buffer on each such net by chance. The new head now takes the net at the old head's scan input (``flow/scan_order.tcl``), and both grades were laid out again from the clock tree.
4. Sign-off's electrical check of the first 1 GHz top failed ``port_buffers`` on ``bus_in[184]`` and ``bus_in[188]``, which met their bus stage registers with no buffer between, and the same path was the top's worst hold at FF (+8.7 ps, under the 10 ps target). The top's port buffering before the clock tree had left a port alone when a register was its one load, and repair had put a buffer on every such port in release 2.0 by chance. Every top port other than the clocks and ``scan_en`` that meets anything but a buffer or inverter now gets its buffer (``flow/cts_top.tcl``): 422 ports in the 800 MHz top and 787 in the 1 GHz top, against 180 and 219 in release 2.0. The top's hold at FF is then +11.4 ps (800 MHz) and +11.3 ps (1 GHz).
5. With those buffers the 1 GHz top's global route stage ended with two pins over the slew limit, the east bus stage input ``u_bus_pipe.bus_out[106]`` at 328 ps against 320, behind an inverter pair that setup repair had added on a net it had not yet routed. A second repair of limits on the re-routed nets was added to the top's global route stage (``flow/route_global_top.tcl``), for both grades.
6. The project's scan shift check would have listed the spare registers as scan flops on no chain; it now names them as the one exception by their prefix and fails if one is on a chain. Both grades' shift runs trace 8,345 of 8,345 lane scan flops and 56,134 of 56,134 in the block, with 20 and 144 spare registers on no chain.

Equivalence, testbench and scan with the spares in
--------------------------------------------------

Sign-off's equivalence, the testbench on the final netlists (``gatesim``, whose final-netlist runs include the four-state run ``test=xcheck`` and the reset tests from three random start states and all ones), coverage and mutants passed in all four configurations with the spares in. The equivalence of the placed lane (``make equivalence-lane-placed``) found the netlists equal, with the spares among the candidate's dropped instances. The project's scan shift moved a pattern through every chain of both grades. The project's own four-state run and random-start resets (``bench-xcheck``, ``bench-random``) simulate the RTL, which holds no spare cell.

Findings from reading release 2.0
---------------------------------

- ``constraints/grade.tcl`` named a script that does not exist as make's reader; it now names ``grade.mk``, which sources it in tclsh.
- The SLVT reading, its fill cells and ``with_slvt`` stood in three loaders (``flow/load.tcl``, ``flow/load_corners.tcl``, ``flow/load_top.tcl``); they are now in ``flow/cells.tcl``, which the loaders and the pictures source.
- Setup repair of the 1 GHz top had put clock inverters (``CKINVDC``) on three scan links, and the floorplan check and scan trace had been changed to pass them. Both levels' settings now keep ``CKINVDC*`` out of every repair, and the scan traces of the flow and of the floorplan check no longer pass clock inverters, so such a link fails them. Release 2.0's routed DEFs held 7 (800 MHz lane), 1 (800 MHz top), 2 (1 GHz lane) and 5 (1 GHz top) clock inverters; release 2.1's hold none.
- Sign-off's ``max_delays_ns`` (2.25 for the 1 GHz top) is the sum of the distinct ``set_max_delay`` values of the main mode, 1.0 and 1.25 ns, and not a bound; the 1 GHz closure record says so, with the effective constraints that show it.
