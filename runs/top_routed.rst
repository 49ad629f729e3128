Top routed on the lane's views
==============================

The top was taken from placement to GDS on the routed lane's abstract and its views at the slow, typical and fast corners. Each stage from the clock tree on loads the slow and fast corners in both modes, with the lane's own view at each corner, and the checks below come from ``signoff run signoff/entropy_encoder.toml --only slack,electrical`` on the extracted layout.

Mirrored lanes
--------------

The first detailed route stopped before routing anything:

::

   [ERROR DRT-0073] No access point for u_lane3/word_data[1] (encoder_lane). 489 pins have none
                    (encoder_lane/avail0[1] FS: 3, encoder_lane/avail1[0] FS: 3, ...)

The 489 pins are the 163 M3 pins of each mirrored lane. The lane's abstract closes every layer 23 nm past the outline, because the rails on its south and north edges reach that far, and with that band the router found no way into an M3 pin of a lane in FS orientation, while it reached the same pins of the R0 lanes. A copy of the abstract with the obstructions held to the outline routed every pin. The copy keeps the band on M1 and M2, and on M4 where a strap meets the edge. Keeping it on M3 at the straps too left eight pins of each mirrored lane without access, so the M3 via pads past the edge are not in the copy, and only the DRC sees them. The top's DRC passed in the whole runs that followed.

Misses on the routed top
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - electrical
     - cause and fix
   * - first route through GDS
     - +144.0
     - +14.2
     - ``core_rst_n`` and ``egress_tvalid`` meet logic with no buffer
     - a buffer beside the pin of each port that meets logic or more than one cell
   * - port buffers added
     - +135.9
     - +9.7
     - ``core_rst_n`` still without its buffer
     - setup repair had taken the buffer out again on the pin-to-port path; port buffers are now kept from repair
   * - port buffers kept
     -
     -
     - 89 ``scan_en`` pins over the slew limit of 320 ps at SS, worst 509 ps
     - the timer gives a net held constant by case analysis no slew, so the repairs never saw the tree; slew and load are now repaired with the case analysis lifted, with 20% of the limit in hand before routing
   * - scan enable tree repaired
     - +127.3
     - +11.5
     - every item passes
     -

The third run was stopped before it printed its slack figures, once its electrical items were in. The bus stage flops were also changed from the x1 to the x3 drive, since the x1 could not drive the jog from the spine to the channel repeater within the slew limit at global routing (three pins, worst 362 ps).

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        setup 0.12731 ns (SS), hold 0.011508 ns (FF), both modes

The worst setup path is the egress FIFO's reserve pointer, a 27-cell compare and add in one core cycle, and the worst hold path a scan link between ingress FIFO entries at the fast corner.

.. list-table:: Routed top
   :header-rows: 1

   * - figure
     - value
   * - top cells, without fill and taps
     - 23,479 (3,807 um2)
   * - hold buffers
     - 5,587
   * - core tree, latency at the top's registers
     - 450 to 478 ps at SS, the lane clock pins 203 to 205 ps before the lanes' own insertion
   * - detailed route
     - 0 violations, 0 open wires

Not checked here: the IR drop, DRC and LVS, which only the whole run makes. The first whole run found the IR drop over the top's share (run record of the top's sign-off).
