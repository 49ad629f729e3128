Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had no part in it and read only the requirements and the plan, its ECO 1, release 2.0 and release 2.1 once more each before that work was done, and releases 3.0, 3.1 and 3.2 once more each. Each row is a failing case that a reviewer worked through, with its fix and the test or run that covers it. Every cover has been run, the layout covers on the clean builds of the Runs folder's clean-build record, those of the release 3.0 review on its ninth clean build.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-1
     - tile height 4, a CDF load after row 0: the load waits for row 0 to code, row 0 needs row 1, which is queued behind the load, and ingress stops for good
     - high
     - configuration packets are accepted only at a tile boundary of the raster count, and are discarded with status 5 elsewhere
     - testbench run ``config``: loads after one row and after an odd number of rows (status 5, no hang, data intact) and at a boundary (applied)
   * - DR-2
     - a core reset while a packet of substream 5 is half sent on egress loses its last words, so the next packet of that tag joins it. A write pointer cleared one cycle early is read as ten stored words
     - high
     - packet commit in the egress FIFO, a fabric side that starts only committed packets, and pointers cleared only by the request and acknowledge exchange of the Reset exchange section
     - testbench run ``resets``: each reset alone in mid-traffic and in each cycle of a packet crossing the FIFO, with ``egress_tready`` low and high
   * - DR-3
     - a parameter packet that ends on beat 47 of 48 shifts every later position by one beat. A height of 0 passes an evenness check
     - high
     - header faults discard the packet whole. A length fault at ``npu_last`` completes the packet with pad entries or discards extra beats, keeps the raster count, and is reported
     - testbench run ``malformed``: every header fault and short and long packets of each kind, each followed by a good packet
   * - DR-4
     - both reorder stacks at the west edge: the west stack's 139 nets must climb to M5 in front of the east stack's back, which holds 41 M5 tracks
     - high
     - bank 0 at the west edge facing east, bank 1 at the east edge facing west, and the CDF macro standing between the logic with its pins toward the mapper, after a routing trial with it turned along the far edge left 423 violations at its pins
     - the CDF routing trial (turned 423 violations, standing none), and the routed lane of the clean build: no router violation, and sign-off's DRC and routing checks pass
   * - DR-5
     - with a three-flop synchronizer, up to four beats transfer on each port after its reset pin falls
     - high
     - ``npu_ready`` and ``egress_tvalid`` are ANDed with their reset pins after the port registers, each path under its own ``set_max_delay``
     - testbench assertion in every run: no handshake completes while the port's reset pin is low
   * - DR-6
     - egress back-pressure fills the substream FIFOs and stalls the coders, so the cycle count depends on the clocks' phase
     - medium
     - the model is cycle-accurate to the coder's acceptance of each item, the workload holds ``egress_tready`` high, and back-pressure runs compare data and order only
     - testbench runs ``workload`` (cycles against the model) and ``backpressure``
   * - DR-7
     - a load with a reversed pair wraps the range, and parameters before any load read an unwritten CDF macro
     - medium
     - every row is checked as it is written, and parameter packets are refused while any row is invalid
     - testbench run ``config``: reversed pair, overlapping bins, wrong end value, parameters before any load
   * - DR-8
     - 16 um edge strips exceed the 10 um channel limit
     - medium
     - both strips are 10 um and the merger's arbitration moves into the spine, where placement puts it in the middle third
     - the floorplan check measures every channel and strip
   * - DR-9
     - a register after the CDF macro puts the fourth entry in the coder at cycle 7
     - low
     - bin select works on the CDF macro output and the coder input register loads at the end of cycle 2
     - lane assertion of at most six advancing cycles from a read to each entry's coder entry, and the slow-corner timing of that path
   * - DR-10
     - both bus stages in the spine leave up to 230 um from each bus pin to its stage, so the pins cannot be registered
     - low
     - the bus ports are exempt from pin registers, the segments are budgeted at 867 ps and repeater rows are kept free
     - the top's routed timing in the clean build of release 1.2, at SS in ``func``: ``bus_in`` to stage 1 +498.9 ps, stage 1 to stage 2 +914.7 ps, stage 2 to ``bus_out`` +329.2 ps, and hold +13.9 ps at least at FF; every sign-off run and flat timing pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-11
     - with AV1's minimum share of 4, R = 32768 and a tail bin of frequency 1, the bound beside it is 32704 + 124 = 32828, above R, and the bin's share is negative
     - high
     - a minimum share of 2, so at most 62 is added, below the 64 that truncation leaves
     - model test of that table and range, and the lane assertion that u never exceeds R
   * - DR-12
     - the egress FIFO has one free slot, the merger has written one word of four, and a fabric reset stops reads, so the exchange never reaches a packet boundary
     - high
     - the merger grants a packet, acknowledgements included, only when the FIFO has room for all of it
     - testbench run ``resets`` with ``egress_tready`` low until the FIFO is full
   * - DR-13
     - a single table-valid flag is set by one good row, so a later packet reads unwritten or failed rows
     - high
     - a valid bit per row, cleared by reset and by the row's first write, set when the row passes. The table is valid when all 32 are
     - testbench run ``config``: scale 0 alone after reset, then parameters (status 9)
   * - DR-14
     - a write pointer that advances by a whole packet of up to four words changes several Gray bits at once, and the fabric side can sample a false count
     - high
     - the crossing carries a Gray count of committed packets, which steps by one, and the fabric side finds each packet's end by a stored last flag
     - RTL assertion that every crossing Gray count changes by at most one bit per cycle
   * - DR-15
     - after a fabric reset alone, substream 0 resumes at tile k+1 and substream 11 inside tile k, and a receiver that matches tile ends pairs different tiles
     - medium
     - ``egress_tuser`` is 8 bits and carries tile-start and tile-end flags and the tile number modulo 64, and the receiver drops a tile without its first word
     - testbench run ``resets``: the receiver rule of the interface document recovers whole tiles after each reset
   * - DR-16
     - the first parameter packet of a tile has a bad mask and is discarded at position 0, so the rest of the tile and every later tile are built from halves of two tiles
     - medium
     - a discarded parameter packet puts the parser in resynchronizing state, which discards parameter data until a geometry packet completes the open tile with pad entries and restarts the raster
     - testbench run ``malformed``: the resynchronizing case and the output after the geometry packet

ECO 1 review
------------

The plan of ECO 1 (table state in every acknowledgement) was reviewed by one reviewer, by reading, before the patches and the ECO stage were written.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - ECO-1
     - the locked testbench compares whole egress words with ``words.hex`` of ``tests/cases``, so the ECO's top, which acknowledges the first full load of ``workload`` with ``0x3F20001``, fails every bench, gate-level, coverage, mutant and power run, or passes them only against the frozen top
     - high
     - the test patch changes the model and the case generator, which write every case again in the ECO's copy, and the testbench takes its case folder from ``+cases``, with ``tests/cases/`` as the default. The ECO's design file names the patched RTL, the patched testbench and the copy's cases
     - the bench, gate-level, coverage and mutant checks of ``entropy_encoder_eco1`` in its release run, and ``bench-eco1`` in CI
   * - ECO-2
     - the top already has 12 bench runs, the most that sign-off's design check allows, so a new case fails it
     - medium
     - the new stimulus joins the copy's ``config`` (loads lane by lane, a failed row in one lane and in two lanes of a mask, parameters while some lanes have no table) and ``resets`` (a core reset between loads, and a header fault acknowledged in the first cycle ``npu_ready`` is high after it)
     - the design check of ``entropy_encoder_eco1``, and the acknowledgements of ``config`` and ``resets`` compared word by word, which fail on the frozen RTL
   * - ECO-3
     - a new queue bit hooked to the gated clock of a neighbouring register (the ingress FIFO entries, the dispatch head, the egress FIFO storage) is not written when a header fault pushes its acknowledgement, and carries the entry's previous bits or X
     - high
     - each new flop takes the clock net of the nearest bit of the register that it widens, which the ECO stage traces to ``core_clk`` through buffers alone, and stops on a clock gate. Where that leaf net already has the constraints' fanout limit of 32 sinks, the flop takes a copy of the leaf's buffer on the same parent net
     - sign-off's equiv and rtl against the patched RTL, gate-level simulation of ``malformed``, and the clock line of each new flop in the ECO's run record
   * - ECO-4
     - 78 new flops add 78 ``scan_en`` and 78 clock loads, ``scan_en`` is constant under case analysis so repair gives it no slew, and extra clock loads move hold on paths that the ECO does not touch, with the top at +11.1 ps against its 10 ps margin
     - high
     - after the change is routed, the flow's all-net repair with the case analysis lifted, and hold repair at the flow's ECO margin of 13 ps, with every start cell held in place and size
     - sign-off's electrical check and hold at FF of ``entropy_encoder_eco1``, with the figures before and after in the ECO's run record
   * - ECO-5
     - the ECO's configuration ran only in ``make signoff``, outside CI, so an error in either patch would land unseen
     - medium
     - CI applies both patches, runs the patched model's tests, the ECO configuration's lock, design and bench checks, and early sign-off on the patched synthesized netlist
     - the CI steps ``eco1-model-test``, ``bench-eco1`` and ``early-eco1``, seen to fail on a broken RTL patch in the ECO's run record

From release 2.0 the patches are the tree's RTL, model, case generator, cases and testbench, and the ECO's stage, configuration and CI steps are gone with them. ECO-1 and ECO-2 are now covered by the bench, gate-level, coverage and mutant checks of all four configurations of release 2.0. The covers of ECO-3 to ECO-5 ran on release 1.2 and stay in its records at the tag ``v1.2``, since no ECO is made on a routed database any more.

Release 2.0 review
------------------

The plan of release 2.0 (ECO 1 in the RTL and a 1 GHz grade) was reviewed by one reviewer, by reading, before the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - GR-1
     - a later clock at the CDF memory, offered to close the reorder read to its address at 1.0 ns, returns as hold at every one of its 138 input pins, so repair puts the buffers back on the read path, and the 128 write-data bits of six lanes need 1,800 to 4,300 hold cells
     - high
     - no useful skew at the CDF memory. Its address takes its hold cells on the short branches (the write address and the select), never on the nets that the read from the reorder banks shares, and the read path's cells may be SLVT
     - the 1 GHz lane's address paths at SS with no hold cell on a net of the read (``make lane-cdf-report``), before and after the change in the closure record of the 1 GHz grade
   * - GR-2
     - both grades' synthesis writes ``build/synth/<module>/synth.v``, so the 1 GHz lane is placed from the 1.25 ns netlist or overwrites the netlist that the other grade's sign-off names, and equivalence passes either way
     - high
     - every built file of a grade lies under a path named after its configuration, each configuration's ``[files]`` names its own grade's netlist, and a stamp with the grade's period is a prerequisite of its synthesis, whose log must show that period
     - the clean build of both grades, with each netlist's period and SLVT count in the census of its grade
   * - GR-3
     - a crossing bound left at 1,250 ps in the 1 GHz grade passes a locked longest bound of 1.25 ns, and two Gray bits of the committed count, one slow and one fast, arrive out of order, so the fabric side counts 3 packets with 2 stored
     - high
     - the constraints write every crossing bound and every bound from a reset pin to a register as the grade's core period, and the target check fails any such bound above the core period. ``fabric_rst_n`` to ``egress_tvalid`` keeps 1.25 ns, because the outside 900 ps count in it
     - ``check-bounds`` in CI for both grades, ``check-bounds-fault`` in CI, which sees the check fail on a crossing of 1,250 ps at 1 GHz, and the bounds in sign-off's effective constraints of ``entropy_encoder_1ghz`` in the closure record
   * - GR-4
     - shared as 0.7% in the lane and 1.8% in the top, the 2.5% of IR drop fails at the top at 1.82% while the lane has room, since the lanes draw most of the power and both drops grow together
     - medium
     - shares in proportion to the 800 MHz drops, 0.5% in the lane and 2.0% in the top
     - sign-off's ir of ``encoder_lane_1ghz`` and ``entropy_encoder_1ghz``
   * - GR-5
     - once the tree holds the 2.0 testbench, cases and limits, release 1.2 signed off with the present ones beside it fails its lock check
     - low
     - release 1.2 builds from its own commit, which holds its limits, testbench and cases
     - the README's build instructions for releases 1.2, 1.1 and 1.0

Release 2.1 review
------------------

The plan of release 2.1 (spare cells in both grades) and of the metal-only fix that follows it in release 2.2 (ECO 2) was reviewed by one reviewer, by reading, before the spares were built. SP-2 and SP-3 concern that fix, and their covers ran on the ECO tops of release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - SP-1
     - with every spare ``dont_touch``, the spare register too, the clock tree builder stops on it, so no 2.1 layout of either level reaches routing, and the fix has no start
     - high
     - the spare gates and tie cells are ``dont_touch``, the spare register is not; every layout stage after the spare stage checks that each spare is in place, unresized and tied, with its outputs open, and stops if not (``check_spares`` in ``flow/spare_cells.tcl``); a fix clears ``dont_touch`` on the spares that it uses
     - the 2.1 layouts of both levels in both grades through routing, with the check in every stage's log, and the census's table of spare cells by type after each layout stage
   * - SP-2
     - every register is an SDFH with only QN, so the net of ``merged_start`` carries its inverse and drives the next flop's scan input; an OR of the inverted nets in front of every load stores ``merged_start & final_ack``, drops ``egress_tuser[1]`` from the first word of every tile and ORs two chain bits in shift
     - high
     - the fix chooses its gates from the polarity that it finds on each net and connects them in front of the functional loads only, leaving every scan input and scan-link hold cell on its register
     - sign-off of ``entropy_encoder_eco2`` and ``entropy_encoder_1ghz_eco2``: equivalence with the patched synthesis, and the patched testbench 12 of 12 on the RTL, the synthesized and the ECO netlists; ``make eco2-checks`` in both grades: scan shift through all 136 chains of each ECO top. Each flag's scan input stays on its register (ECO 2 record), and ``make eco2-bench-fault`` sees the patched bench fail on the 2.1 RTL
   * - SP-3
     - the distance rule needs every top cell within 40 um of a whole cluster; the fix uses three cells of the cluster nearest the merger, so the rule and the count fail on the fixed tops although the fix is sound
     - medium
     - the distance rule and the count are judged on the 2.1 databases; on a database after a metal-only fix the check reports the spares used and left by type and cluster
     - ``check-floorplan-final`` on the 2.1 tops of both grades (count and rule), and in its ECO mode on both ECO tops (3 of 336 spares used, all in cluster 18, 333 left, no other spare changed); ``check-floorplan-eco-fault`` in CI sees the ECO mode fail on a used spare that the list does not name
   * - SP-4
     - the placed-design check requires every scan flop on a chain, and the spare registers (20 in each lane, 24 in the top) are on none, so CI and ``make signoff`` fail on every 2.1 build
     - high
     - the chain checks name the spares as their one exception by the instance prefix ``spare_``, and check instead that their inputs are tied and outputs open; the flow's scan ordering and the census's scan trace skip them by the same prefix
     - ``check-floorplan`` and ``check-floorplan-fault`` in CI: the fault step sees the check fail on a spare register with its clock pin untied and on a cluster removed; ``check-floorplan-final`` in the project's checks of both grades
   * - SP-5
     - clusters inserted right after global placement, while the top's regions stand, are legalized out of the east strip, so an egress storage register at (351, 60) um is at least 53 um from any cluster and the 40 um rule fails for the egress FIFO
     - high
     - the clusters go in after the regions are removed, before repair and the clock tree
     - the distance rule on the placed and routed 2.1 tops, and the east strip's nearest clusters in the spare record: the registers near (351, 60) um are 30.1 um from the strip's clusters

From release 3.0 ECO 2 is in the RTL, and its stage, configurations and make targets are gone from the tree. The covers of SP-2 and SP-3 on the ECO tops ran on release 2.2 and stay in its records at the tag ``v2.2`` (commit 20624a0). The ECO mode of the floorplan check and its fault step in CI remain for the next metal fix.

Release 3.0 review
------------------

The plan of release 3.0 (ECO 2 in the RTL, and a derivative on 128x64 reorder banks) was reviewed by one reviewer, by reading.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DV-1
     - a 128x64 stack is 16.72 um wide against 8.36 um, so with the lane's pins left in place 18 pins at each end of their span lie over a macro, those on M3 over its obstruction; the stacks (y 69.9 to 113.4 um) overlap the CDF memory (y 0 to 84 um) by about 14 um, which leaves 26.3 um in front of each stack rather than 30 um, and two stacks, two rooms of 30 um and the CDF memory need 114.2 um of the 106.704 um lane
     - high
     - the lane's pins move inward with the stacks (about 20.7 to 86.0 um) in the same order, and the top is laid out again for them; the arrangement is worked out from the real sizes and judged by a detailed route trial of the lane, the CDF memory may move east, and after three well-founded tries that fail the lane grows by the least that routes, with the area goals listed as misses
     - the derivative lane's route trials in ``runs/lane_128x64_floorplan.rst``: the first sketch (CDF memory centred) left 905 tracks of global overflow and no router violation, and the CDF memory 6 um east 457 tracks and none; the lane kept its outline, and both area goals are met (12,100 and 85,835 um2)
   * - DV-2
     - the 800 MHz block routes at 163,855 cells against the project's 165,000; the repair margin adds about 660 cells to the block and the half select about 768 more with its repair, so a derivative held to 165,000 fails on its select alone, and the 800 MHz grade keeps about 485 cells in hand
     - medium
     - the derivative has no cell bound beyond the locked ceilings, and its routed count is recorded with the added cells counted by cause; the 800 MHz grade keeps 165,000, and its margin is chosen on the first routed lane with that count in view
     - ``make cell-counts`` for all three products in the clean build: 163,422 routed cells at 800 MHz, 167,857 at 1 GHz and 167,784 in the derivative, whose 4,362 cells over the 800 MHz block are counted by cause in ``runs/cell_census.rst``
   * - DV-3
     - the derivative's read path to the CDF address was budgeted from release 2.1's +92.3 ps, which is high only because the repair's floor fell on a coder path there; in 2.0 the path held the floor at +55.1 ps, which leaves about +25 to +35 ps after the half select, and the repair margin was named for the two grades only
     - medium
     - the clock tree and global route repairs of every lane keep the 40 ps margin, the derivative's included; the derivative needs no negative slack, and its record names the read path's slack and cells; the +50 ps bar binds the 800 MHz lane only
     - sign-off's setup report of ``encoder_lane_128x64`` (+82.9 ps, a coder path) and ``runs/lane_128x64_timing.rst``: the bank read to the CDF address keeps +127.0 ps through 14 cells; the 800 MHz lane keeps +84.7 ps
   * - DV-4
     - CI ran the bench only on banks split by width, so the half select and the project's model of the ``fakeram7_128x64`` would first be simulated in ``make signoff``, and a third product added to every CI step would take CI past its 20 minutes
     - medium
     - CI runs design and bench on the derivative with its own define and memory model, and its lane through synthesis, global placement, equivalence and early sign-off (the steps ``designs``, ``synth-lane``, ``synth-top``, ``bench-lane``, ``bench-xcheck``, ``lane-place``, ``check-macros``, ``equivalence-lane``, ``equivalence-lane-placed`` and ``early-lane`` with ``GRADE=128x64``); its top, which is the 800 MHz top's RTL at the same period, is left to ``make signoff``
     - the CI steps and their time in the README: 42 steps passed in 18 min 46 s in a fresh clone of commit 802b7ac
   * - DV-5
     - the two dies in production carry 2.1's base masks with ECO 2 in metal; laying the two grades out again from the folded RTL gives new placements and spare positions, so a later metal fix of those dies cannot start from the present tree, and the testbench and nine ``words.hex`` of the 2.2 commit differ from the present lock, so its lock check fails beside it
     - medium
     - the existing dies keep release 2.2, whose commit (2328db9, records on 20624a0) builds without the present lock beside it, and a later metal fix of them starts there; the 3.0 layouts of the two grades are the next base-mask version of those products
     - the README's build instructions for 2.2 and its table of products and dies

Release 3.1 review
------------------

The plan of release 3.1 (the 800 MHz product on a compact outline) was reviewed by one reviewer, by reading.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - CO-1
     - the 800 MHz block of 3.0 routes at 163,422 cells, 1,578 under the project's 165,000; the derivative, which changed only the lanes' pin places and memories, grew by 2,502 cells in layout alone, and the same growth here gives 165,924, while the plan kept the 40 ps lane repair margin and named no split of the bound and no lever
     - high
     - the 1,578 cells are shared out before the first route (about 100 a lane, 900 for the top) and checked at the compact lane's global route; the levers in order are the compact lane's repair margin, lowered to the least that keeps +50 ps, then the top's repair settings, and a block still over stands as a listed miss with its figure and cause
     - ``make cell-counts`` of the compact product and ``runs/compact_closure.rst``: the lane stood at 23,568 cells at global route (526 under the 800 MHz lane there), which projected about 160,900 for the block; the block routes at 160,964 cells, 2,458 under the 800 MHz block (lanes -549 each, top +836, by cause), so no lever was used
   * - CO-2
     - 62% gives 10,522 um2 against the lane goal of 10,530 um2, and one width step costs about 46 um2 and one row about 27 um2; the floorplan script rounds both up and gives 99.792 x 105.840 um (10,562 um2) and a die of 75,766 um2, so both goals fail, and the floorplan check holds every lane within one point of 54%
     - high
     - the outline is a setting of the compact product on the grid, 98.928 x 106.380 um (229 width steps, 394 rows), and the floorplan check takes the compact lane's own target of 62% and the product's area goals
     - the floorplan check and early sign-off of the compact lane's placement in CI (``check-floorplan-lane`` and ``early-lane`` with ``GRADE=compact``): 10,524 um2 and 62.3% of the rows; the die is 333.072 x 226.800 um (75,541 um2, ratio 1.469), checked at the top's floorplan check and sign-off's goals
   * - CO-3
     - the bump list has 27 bumps a rail on the 356.4 um die; a die about 330 um wide holds 8 columns, 24 a rail, which scales the top's 1.27% to about 1.43% of its 1.5% share, and at the present origin a die of 226.8 um keeps only 20 a rail, about 1.71%
     - high
     - the bumps of each die are written by ``scripts/bump_grid.py`` at the chip's pitch, centred over the die (8 x 6 on the compact die), from the top's own M9 straps, and checked against the routed top by ``make check-bumps``; the compact product shares the 2.5% as 0.5% in the lane and 2.0% in the top in its locked limits
     - the project's drop run on the first placed compact top (``make top-ir-placed``, 0.71%, against 0.97% on the 800 MHz die, which sign-off reads at 1.27%), then sign-off's ir of both compact levels: lane 0.25%, top 1.29% (``runs/compact_closure.rst``)
   * - CO-4
     - the plan's table understated the crowding: 328 pins on 74.21 um, the free rows about 67% full at placement against a density setting of 0.62, the area in front of the pins, where the 3.0 lane's worst gcell lies, a third smaller, and a first sketch with the CDF memory centred, the arrangement that the derivative's trials rejected
     - medium
     - the first trial moves the CDF memory 4 um east with a placement density of 0.70, the centred memory is tried beside it, and each next try follows from the congestion map
     - ``runs/lane_compact_floorplan.rst``: 1,920 overflow tracks and no router violation with the memory 4 um east, 2,422 and none centred; through the whole flow the first closed at +94.0 ps and the second left 30 router violations at its ECO, so the first was chosen and no further try was needed
   * - CO-5
     - the east strip's placement region is 230 um high and centred on the spine, which in a die of 226.8 um runs from -3.6 to 226.4 um, below the die and into the north strip's region, which starts at 222.75 um
     - medium
     - the strip regions' heights are settings per product, 216 um for the compact top's east strip and 230 um in the products of 3.0, and the top's floorplan stops on any region box outside the die or overlapping another
     - the compact top's floorplan (three regions inside the die and apart) and its placement and sign-off; ``make check-regions-fault`` in CI, which sees the check fail on the 230 um east strip on the compact die

Release 3.2 review
------------------

The change of release 3.2 (step 2 of the reset exchange, and the rules on resets, the receiver and stopped clocks written into the documents with it) was reviewed by one reviewer, by reading, after its RTL had been written.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - RX-1
     - the documents let either clock stop in functional mode, but the core side raises its request only through the synchronizer on ``core_clk``; with ``core_clk`` stopped at the fall of ``core_rst_n`` no request is raised, the fabric side keeps starting committed packets past the 16 cycles, and a receiver that has reset joins a stale tile with the new tile 0
     - high
     - a reset's minimum length counts cycles of its own clock, which must run from the reset's fall until that length has passed (interface document, Resets); the request then rises within five core cycles of the fall, inside the reset. No RTL change, since a fabric-side synchronizer of ``core_rst_n`` would be a new feature
     - reading only: every bench case runs both clocks without a stop, so no run shows a reset with its clock stopped
   * - RX-2
     - on a die of release 2.2 the receiver, resetting once the packet on egress at the 16th fabric cycle has ended, meets the late packet that the repair removes and opens a stale tile with it; the documents said that releases 1.0 to 3.1 break the bound but gave such a receiver no rule, and named the wrong release for the dies in production
     - medium
     - the integration notes (Resets) say that at most one packet follows so, with its first word shown in the cycle after the packet on egress ends, and that a receiver on those dies also waits for its end; the dies keep release 2.2
     - testbench runs ``resets`` and ``reset_sweep_core`` on the RTL before the repair, whose traces show the word on egress taken and the late packet shown in the next cycle (one-word and four-word packets)
   * - RX-3
     - the 22 words that a fabric reset alone may lose look 4 words loose: the FIFO holds 16 unread words and the slice 2, so 18
     - low
     - none: the 18 leaves out the words that leave the slice while ``fabric_rst_n`` is low, with ``egress_tvalid`` held low by the pin, before the synchronized reset clears the slice three cycles later, and one cycle of settling in the synchronizer, which give 21 and 22
     - reading only; the bench allows 24 skipped words a tag after a fabric reset, and ``reset_sweep_fabric`` passes
   * - RX-4
     - a fabric reset after the 16th fabric cycle of a core reset loses the packet then on egress, and a receiver that waits for that packet's end never resets for the core reset
     - low
     - a fabric reset in the meantime resets the receiver at once (interface document, Resets, and the integration notes, Receiving egress after a reset)
     - reading only

