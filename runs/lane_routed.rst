Lane routed to GDS and signed off
=================================

The lane at a substream FIFO depth of 24 was taken from detailed placement through the clock tree, global and detailed routing, repair on extracted wires, fill, the GDS merge and its timing views (``make lane-final lane-views``). Every stage from the clock tree on times both modes, ``func`` and ``shift``, at the slow and fast corners in one session, repairs setup at the slow corner and hold at both with 6 ps of margin, and holds the clock tree to 30 ps of skew. The whole flow from the floorplan takes about four minutes on eight threads. Three whole sign-off runs and three runs of ``--only slack,electrical`` decided the fixes below. The last whole run gave ``SIGNOFF PASS encoder_lane: 27 passed``.

Misses and fixes
----------------

The first run of slack and electrical on the routed lane met setup (+49.9 ps) and hold (+7.2 ps), and failed two items:

::

   fail slew/func/SS: 67 pins over; worst u_output.word_data[116]$_SDFF_PP0_/SE 0.4208 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: in_valid, pull_stream, pull_valid, rst_n

Every switching input now gets a buffer at its pin before the tree. The scan enable is held constant by case analysis in both modes, so the timer gives its tree no slew and no repair sees it. The first attempt buffered it before routing with 20% of slew in hand, and the second run then found it built of the kit's delay cells, which had been freed for every repair:

::

   fail slew/func/SS: 54 pins over; worst rebuffer158/A 0.4857 ns (at most 0.32)
   fail slew/func/TT: 63.716 ps (at most 60), u_output.word_data[126]$_SDFF_PP0_/CLK; 37 of 8345 pins over

The delay cells now serve hold repair alone. The clock slew came from the memories, whose clock pin loads 25 fF, as much as forty flops, and which had been joined to the nearest leaf net. Each memory now gets a buffer of its own beside that leaf buffer, fed from the same net, and the clock slew at typical fell to 33.7 ps.

The first whole run passed timing but failed on function. Every testbench run failed on the final netlist, and equivalence found three memory clock pins that differ from the synthesized netlist:

::

   fail macros: 3 of 311 macro inputs differ from the synthesised netlist: u_reorder.g_bank[1].u_bank.u_high/clk,
        u_reorder.g_bank[0].u_bank.u_low/clk, u_cdf.u_ram/clk

The nearest leaf buffer of those memories stood behind a substream FIFO entry's clock gate, so the memory was clocked only when that entry was written. Memories now take their buffer from a leaf whose path to the clock port passes no gate. The second whole run passed everything but one item, the scan enable again:

::

   fail slew/func/SS: 37 pins over; worst g_stream[1].u_fifo.g_entry[8].u_gate.u_icg/SE 0.4109 ns (at most 0.32)

The clock gate copies of the tree stage add scan enable loads across the lane, and a buffer at x = 19 um drove a gate at x = 80 um. Every repair now lifts the case analysis on ``scan_en`` while it runs and sets each mode's value again after, so the tree is repaired on extracted wires like any other net.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold at FF (ps)
     - clock slew at TT (ps)
     - failing items
   * - slack and electrical, first route
     - +49.9
     - +7.2
     - not run
     - scan enable slew, 4 unbuffered inputs
   * - slack, electrical and clocks, input buffers
     - +66.2
     - +8.7
     - 63.7
     - scan enable slew, clock pin slew
   * - slack, electrical and clocks, memory clock buffers
     - +77.7
     - +9.0
     - 33.7
     - none
   * - whole run, commit 2bbce5f
     - +77.7
     - +9.0
     - 33.7
     - gate netlist runs, equivalence, power and IR drop (the workload failed)
   * - whole run, commit 766b0d3
     - +48.7
     - +9.6
     - 33.7
     - scan enable slew
   * - whole run, commit b3365b4
     - +78.0
     - +10.3
     - 30.9
     - none

.. list-table:: Last whole run
   :header-rows: 1

   * - figure
     - value
   * - cells (no fill, taps or memories)
     - 26,456 placed, 4,905.6 um2, 64.2% of the core with taps and memories
   * - clock tree
     - 100 clock gates (48 of them copies), 762 buffers, latency 226 ps at SS, skew 25.6 ps, port skew 10.3 ps
   * - hold cells
     - 3,565, mostly HB1xp67
   * - global route
     - 265 tracks of overflow, tightest 110% at (38.8, 100.3) um by the landing buffer, 2.2% of the die over 100%
   * - detailed route
     - 0 violations, 238.7 mm of wire, 315,379 vias
   * - power (top's workload at ``dut.u_lane0``, TT)
     - 26.9 mW, of which 23.5 mW in the memories
   * - static IR drop
     - 0.29% (2.0 mV), against the lane's share of 1.0%
   * - DRC and LVS
     - no marker beyond the 14,910 of rules that stock blocks break too, and no open or short
   * - threshold voltage
     - 0% SLVT, 12% LVT

The memories have a typical view only, so every path through them is an estimate, and they are black boxes in DRC and LVS, since the kit has no GDS for them. The GDS merge keeps their LEF pins. Equivalence proved 25,478 of 25,498 points and left 20 on 20,000 random cycles. The DRC deck ran on 36 of the die's 132 windows.

Not checked here: flat timing at the top, which needs the top's own layout, and hold with the 4 to 6 ps that flat timing takes from a block, which the 10.3 ps of hold at FF should cover.
