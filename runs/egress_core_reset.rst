Old packets after a core reset
==============================

The interface lets committed packets start on egress for up to 16 ``fabric_clk`` cycles after ``core_rst_n`` falls. With ``egress_tready`` low at the fall, every product sent one more packet long after that: the word on egress left when ``egress_tready`` rose, and the next cycle presented the first word of a packet that had waited in the egress slice behind it (102 fabric cycles after the fall with one-word packets, and a whole four-word packet in another run). A receiver knows the old stream from the new one only by that window, since tile numbers restart at 0 with no marker.

Cause
-----

In its finishing state the fabric side of the egress FIFO waited for ``!in_packet && read_drained``, that is, until the egress slice was empty, and kept reading while ``in_packet``. The slice's spare register could hold the first word of a packet that had been read before the request was seen but never presented. Emptying the slice sent it, and ``in_packet``, set by that read, made the FIFO read the rest of its packet.

The bench did not see it, because it counted only fabric cycles with ``egress_tready`` high and judged a packet when its first word was taken.

Repair
------

From the cycle in which the fabric side sees the request (``read_finish``), the slice drops a spare word that begins a packet (the word on egress ends its packet), and the FIFO clears ``in_packet`` in the same cycle, so it reads nothing more of that packet. The exchange's clear drops the rest with the other committed packets. The packet on egress is still sent to its end. The bench now counts every fabric cycle from the fall and takes a packet's start as the cycle in which its first word is first shown. ``resets`` opens with the stalled case on one-word packets, and ``reset_sweep_core`` adds six passes with ``egress_tready`` held low across the reset, which give four-word packets.

.. list-table:: Bench runs of the two cases (1.25 ns core period, phase 300 ps)
   :header-rows: 1

   * - RTL
     - ``resets``
     - ``reset_sweep_core``
   * - before the repair (1804b04), new bench
     - FAIL: ``tag 4 packet of the old stretch first shown on egress 102 fabric cycles after core_rst_n fell, later than 16``, and 47 cycles in the older stalled block
     - FAIL: 22 and 23 cycles in the older stall passes, 102 in a held pass (four-word packet)
   * - before the repair, bench of release 3.1
     - pass
     - pass
   * - repaired (4a04a8e), new bench
     - pass
     - pass; old packets start at most 5 fabric cycles after the fall

The failures repeat at phases 517, 911 and 1250 ps and at the 1.0 ns period. On the repaired RTL every case passes at both periods and those phases, and the reset cases pass from random starts (seeds 1 to 3) in every product.

Layout
------

The repair changes the top units ``egress_fifo`` and ``egress_slice`` only, 28 cells more in the synthesized top. The lanes' netlists and layouts are unchanged (their routed DEFs equal release 3.1's), and every product's top was laid out again with the flow of 3.1.

The 128x64 top's finish stage first failed its own hold check by -2.7 ps, on the path from ``scan_in[126]`` to ``u_lane_dispatch.column_data[71]``. The constraints place the port budgets at the mean clock arrival of the port registers, measured when they are read, and the finish stage had read them before extraction (386.1 ps), while the ECO's repair, after its own second reading, had seen the extracted tree (402.8 ps) and +14.0 ps. Both finish stages now read the constraints again after extraction. Only their reports change.

A trial of setup repair by sizing alone after the top's placement was not kept. Sizing met setup in every top at placement (800 MHz: -46.7 to +42.4 ps) and left out 1,122 buffers there, but the clock tree stage's repair, starting from +26.3 ps, sized to -10.7 ps and added 1,144 buffers, so the 800 MHz block came to 164,983 cells against 164,603 with the buffering step. In the same trial the 1 GHz top's global route left two slew misses (``rebuffer20147/Y`` and ``u_bus_pipe.bus_out[86]/D`` at 361 ps against 320) after its second round of limit repair, whose reroute around the congestion had lengthened the net. A third round mended them, and the stage now repeats the repair until no miss is left, in up to three rounds. The tops as laid out need only the second round, so the loop leaves them unchanged.

Sign-off
--------

Every level of every product passed sign-off in the working build of commit 7033413 with ``--record``, and the project's checks passed, nine of nine, for each product. The lanes' rows of ``runs/signoff.csv`` came out unchanged, and the tops' rows are new.

.. list-table:: Tops of release 3.2 against 3.1 (sign-off, setup at SS and hold at FF)
   :header-rows: 1

   * - top
     - synthesized cells
     - setup (ps)
     - hold (ps)
     - flat setup / hold at SS, hold at FF (ps)
     - lanes against the top (ps)
   * - 800 MHz
     - 13,314 (13,286)
     - +158.6 (+88.3)
     - +11.1 (+10.7)
     - +84.5 / +25.5, +8.0
     - +1.5 to +15.8
   * - 1 GHz
     - 13,336 (13,283)
     - +91.6 (+74.2)
     - +11.0 (+11.1)
     - +67.8 / +24.7, +8.1
     - +3.8 to +20.3
   * - derivative
     - 13,314 (13,286)
     - +107.6 (+121.9)
     - +11.6 (+10.5)
     - +82.9 / +11.4, +7.7
     - -1.0 to +8.4
   * - compact
     - 13,314 (13,286)
     - +90.2 (+127.4)
     - +11.0 (+11.2)
     - +88.9 / +29.7, +8.0
     - +2.9 to +23.0

::

   SIGNOFF PASS entropy_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS entropy_encoder_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS entropy_encoder_128x64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS entropy_encoder_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutant draws leave only survivors that the testbench notes list with their reasons, none in the repaired units. The 128x64 top's worst hold at SS in ``func`` is +11.6 ps by sign-off, so the -2.7 ps of the first finish report was the stage's own reading.

What was not checked
--------------------

- No bench case stops a clock. The bound holds only while ``core_clk`` runs from the fall of ``core_rst_n`` through the reset's minimum length, which the interface document now requires.
- The bench does not check at the ports that a shown egress word stays until it is taken; the slice's assertion does, in RTL runs only.
- The 22 words that a fabric reset alone may lose are not checked as a bound; the bench allows 24 skipped words a tag.
