Lane sign-off
=============

The routed lane (``build/lane/final.def`` and ``final.gds`` of the flow at commit 6be06a5, with the sign-off configuration of commit 02b383a) was judged by ``signoff run signoff/encoder_lane.toml``, every check in both modes and at the SS, TT and FF corners. The verdict was SIGNOFF PASS, and its figures are recorded in ``signoff.csv`` beside this record.

::

   PASS  slack        setup/func/SS 0.077994 ns, u_coder.waiting[0][0] to u_coder.g_state[0].queue_head[21]
   PASS  slack        hold/func/SS 0.025799 ns, scan_in[5] to a FIFO entry's scan input
   PASS  clocks       slew/func/TT 30.88 ps (at most 60); port_skew/func/SS 0.0103 ns (at most 0.0625)
   PASS  ir           drop/VDD 0.2 %, drop/VSS 0.292 % (at most 1)
   PASS  power        26.88 mW on the run test=workload, mode func, corner TT
   PASS  routing      0 violations, 0 of 27023 signal nets open, 0 nets above M5
   PASS  drc          ran 258 rules on 36 of the die's 132 windows
   PASS  lvs          0 shorts, 0 of 330 ports lack their label
   PASS  rtl          8325 of 8345 registers proved, 20 compare points on 20000 random cycles
   SIGNOFF PASS encoder_lane

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner
     - +78.0 ps
   * - hold slack, worst corner
     - +10.3 ps
   * - clock latency, skew
     - 226 ps, 25.6 ps
   * - utilization
     - 64.2% of the core, 12,100 um2
   * - cell area
     - 4,905.6 um2
   * - power at TT
     - 26.9 mW, memories counted at 2 mW and 4 mW
   * - IR drop
     - 0.29% (the lane's share is 1.0%)

The two whole runs before this one failed, the first on the function of the final netlist (a memory clocked behind a FIFO entry's clock gate) and the second on the slew at the test enable pins of the FIFO clock gates (37 pins, worst 0.411 ns against 0.32 ns at SS). The record of the routed lane gives their report lines and fixes.

What the run does not cover: the memories have typical timing views only, so paths through them carry a 10% derate and are estimates, and their power is the configured figure. The DRC deck ran on a sample of 36 windows, and 14,910 markers in the nine rules that stock blocks also break are not judged. ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins without extracting devices. Flat timing with the top is a separate project check.
