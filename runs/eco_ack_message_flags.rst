ECO 2: message flags on acknowledgements
========================================

Release 2.2 sets ``egress_tuser`` to ``8'h03`` on every acknowledgement, as a metal-only change of the routed 2.1 top of each grade. In the merger, ``write_tuser[1:0]`` becomes ``{merged_start | final_ack, merged_end | final_ack}`` (``eco/ack_message_flags/rtl.patch``). The stage ``flow/eco_ack_message_flags.tcl`` makes it from spare cells of release 2.1 on ``build/top/final.odb`` and ``build/top_1ghz/final.odb``, into ``build/eco2/top`` and ``build/eco2/top_1ghz``. The lanes are those of 2.1. Figures are from the working build of commit 90eec56, whose 2.1 databases are those of the clean build of 2b7887c. The clean build of commit 2328db9 (clean-build record) reproduced both ECO tops DEF for DEF and gave SIGNOFF PASS in release runs of both ECO configurations.

Nets, loads and polarity
------------------------

The stage finds the registers by their RTL names, ``u_merger.merged_word[133]`` (``merged_start``), ``u_merger.merged_word[132]`` (``merged_end``) and ``u_merger.final_ack``, and follows each QN net through buffers and inverters to its ends. In both grades each flag reaches the D pins of the 16 storage bits of its ``egress_tuser`` bit (``u_egress_fifo.storage[*].word[137]`` and ``[136]``) and one scan input, and nothing else; the stage stops if it finds any other end. It cuts each flag at the first pin on the QN net whose every end is a storage bit, so the scan input, and any hold cell on the scan link, stays on the register. Every cut takes the inverse of its flag, so each needs ``~(flag | final_ack)`` from two inverted nets: an ``AND2x2``, or a ``NAND2xp5`` with an ``INVx2`` where the cluster's ``AND2x2`` is taken. The inverse of ``final_ack`` comes from the net of its tree with an odd number of inversions that lies nearest the gates.

.. list-table:: Cuts and gates
   :header-rows: 1

   * - grade
     - flag
     - cut (takes the inverse)
     - gates, cluster 18
     - cluster to cut
     - ``~final_ack`` from
   * - 800 MHz
     - start
     - ``_15715_/A`` (INVx6)
     - ``spare_18_and``
     - 15.1 um
     - ``net20340`` (after two inverters)
   * - 800 MHz
     - end
     - ``load_slew18723/A`` (BUFx3)
     - ``spare_18_nand_0``, ``spare_18_inv_0``
     - 26.6 um
     - ``net20340``
   * - 1 GHz
     - start
     - ``load_slew20000/A`` (BUFx2)
     - ``spare_18_and``
     - 32.5 um
     - ``_06030_`` (the register's QN)
   * - 1 GHz
     - end
     - ``_15419_/A`` (INVx1)
     - ``spare_18_nand_0``, ``spare_18_inv_0``
     - 15.2 um
     - ``_06030_``

Cluster 18 in the spine at (289.1, 115.3) um is the nearest to both cuts in both grades. The stage clears ``dont_touch`` on the three spares, takes their inputs off the tie net ``spare_18_low`` (whose own ``dont_touch`` it lifts for the disconnection and sets again) and writes ``eco_spares.tsv``, which the floorplan check and the stage's own spare check read.

Netlist before and after, 800 MHz (``reports/eco_record.txt``)::

   before start _02520_: u_merger.merged_word[133]/QN -> _15715_/A INVx6, u_merger.merged_word[87]/SI
   before start   _08526_: _15715_/Y -> load_slew18724/A BUFx3
   before start     net18724: load_slew18724/Y -> 16 storage bits D
   after  start _02520_: u_merger.merged_word[133]/QN -> u_merger.merged_word[87]/SI, spare_18_and/A
   after  start   eco2_start_flags: spare_18_and/Y -> _15715_/A INVx6
   before end _02519_: u_merger.merged_word[132]/QN -> load_slew18723/A BUFx3, u_merger.merged_word[117]/SI
   before end   net18723: load_slew18723/Y -> _15714_/A INVx4
   before end     _08525_: _15714_/Y -> 16 storage bits D
   after  end _02519_: u_merger.merged_word[132]/QN -> u_merger.merged_word[117]/SI, spare_18_nand_0/A
   after  end   eco2_end_flags_or: spare_18_nand_0/Y -> spare_18_inv_0/A
   after  end     eco2_end_flags: spare_18_inv_0/Y -> load_slew18723/A BUFx3
   ack net20340: rebuffer20340/Y INVx4 -> 15 gates of write_data and write_count, load_slew18558/A, spare_18_and/B, spare_18_nand_0/B

1 GHz::

   before start _02520_: u_merger.merged_word[133]/QN -> load_slew20000/A BUFx2, u_merger.column_word[366]/SI
   after  start _02520_: u_merger.merged_word[133]/QN -> u_merger.column_word[366]/SI, spare_18_and/A
   after  start   eco2_start_flags: spare_18_and/Y -> load_slew20000/A BUFx2
   before end _02519_: u_merger.merged_word[132]/QN -> u_merger.column_word[332]/SI, _15419_/A INVx1
   after  end _02519_: u_merger.merged_word[132]/QN -> u_merger.column_word[332]/SI, spare_18_nand_0/A
   after  end   eco2_end_flags_or: spare_18_nand_0/Y -> spare_18_inv_0/A
   after  end     eco2_end_flags: spare_18_inv_0/Y -> _15419_/A INVx1
   ack _06030_: u_merger.final_ack/QN -> rebuffer INVx3, u_merger.merged_word[32]/SI, spare_18_and/B, spare_18_nand_0/B

Below each cut the buffers to the 16 storage bits are those of 2.1. The wiring of the ECO's nets is drawn in ``runs/entropy_encoder_eco2_wiring.png`` and ``runs/entropy_encoder_1ghz_eco2_wiring.png`` (``make eco2-picture``).

.. figure:: entropy_encoder_1ghz_eco2_wiring.png

   The 1 GHz ECO top around cluster 18: the spares used (yellow), the cells on the ECO's nets (dark grey) and the wiring of its six nets, from its DEF.

Routing and masks
-----------------

The changed nets (the three new ones, both flags' QN nets, the ``~final_ack`` net and the tie net) lose their wires and are routed again by the global and detailed router in incremental mode. The detailed router met 17 violations in its first pass at 800 MHz and none after its second, and moved neighbouring nets to clear them. ``scripts/route_diff.py`` compares the NETS sections of the 2.1 and ECO DEFs (``make eco2-layout`` writes ``reports/route_diff.txt``).

.. list-table:: Nets rerouted and layers changed
   :header-rows: 1

   * - grade
     - nets changed
     - of them neighbours
     - layers whose shapes differ
     - layers unchanged
   * - 800 MHz
     - 17
     - 10, among them ``clknet_leaf_68_core_clk``
     - M1 to M6, V1 to V5
     - M7 to M9, V6 to V8
   * - 1 GHz
     - 40
     - 33, among them ``bus_out[83]``
     - M1 to M7, V1 to V6
     - M8, M9, V7, V8

A 2.2 die therefore needs new masks for M1 to M6 and V1 to V5 in the 800 MHz grade and M1 to M7 and V1 to V6 in the 1 GHz grade. The rerouted QN nets used M5 and M6 before, so their old wiring alone changes those layers. Holding the neighbours' wiring (routing the changed nets with every other net held as special wiring, and splicing the result into the DEF) would have kept them out, and was not tried.

Sign-off
--------

Each grade's ECO top has its own configuration with the grade's locked top limits and a ``[frozen]`` table whose start is the grade's routed 2.1 DEF. Both gave SIGNOFF PASS, 30 checks, the 1 GHz run with ``--record``.

.. list-table:: Frozen check and goals
   :header-rows: 1

   * - item
     - 800 MHz
     - 1 GHz
   * - base_layers, ports, pins, pin_order, outline
     - 0 changes each
     - 0 changes each
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets_rerouted (recorded, no bound)
     - 17
     - 40

.. list-table:: Sign-off of the 2.1 top and of the ECO top
   :header-rows: 1

   * - figure
     - 2.1, 800 MHz
     - 2.2, 800 MHz
     - 2.1, 1 GHz
     - 2.2, 1 GHz
   * - setup at SS
     - +126.1 ps
     - +126.1 ps
     - +90.4 ps
     - +90.4 ps
   * - hold at FF
     - +11.4 ps
     - +11.4 ps
     - +11.3 ps
     - +11.3 ps
   * - hold at SS
     - +33.4 ps
     - +34.4 ps
     - +34.7 ps
     - +34.7 ps
   * - mean clock latency at SS
     - 420.5 ps
     - 420.5 ps
     - 411.1 ps
     - 411.1 ps
   * - power at TT
     - 173.22 mW
     - 173.22 mW
     - 214.46 mW
     - 214.46 mW
   * - IR drop
     - 1.27%
     - 1.27%
     - 1.58%
     - 1.58%
   * - wire length
     - 627,031 um
     - 627,100 um
     - 634,221 um
     - 634,351 um
   * - bench, workload
     - 12 of 12; 17,824 cycles, 5,521
     - 12 of 12; 17,824 cycles, 5,521
     - 12 of 12
     - 12 of 12
   * - coverage, mutants
     - 99.3/96.3%, 90/90%
     - 99.3/96.3%, 90/90%
     - the same
     - the same

The paths through the new gates are far from binding. The stage's own report (``reports/final_timing.rpt``, its extraction) gives at 800 MHz a worst setup at SS of +622.7 ps from ``final_ack`` and a worst hold at FF of +119.6 ps from ``merged_word[132]``, and at 1 GHz +357.0 ps and +179.4 ps. Equivalence compares the ECO netlist with the patched top's synthesis in functional mode (``scan_en`` at 0) and passes in both grades, as does ``rtl`` against the patched RTL.

Project checks on the ECO tops
------------------------------

``make eco2-checks`` runs the project's checks with the ECO top's netlist and extraction from its sign-off, the 2.1 lane, the floorplan check in its ECO mode and the bench runs on the patched copy. Both grades passed 8 of 8.

.. list-table:: Project checks on the ECO tops
   :header-rows: 1

   * - check
     - 800 MHz
     - 1 GHz
   * - flat timing, SS and FF
     - +30.2 / +7.5 ps
     - +57.9 / +7.6 ps
   * - lanes against the top
     - +11.7 to +21.8 ps
     - +1.5 to +20.2 ps
   * - scan shift
     - 136 of 136 chains of the top, 342 to 418 flops, and 20 of the lane's
     - the same
   * - floorplan, ECO mode
     - 3 of 336 spares used (cluster 18: ``and``, ``inv_0``, ``nand_0``), 333 left, no other spare changed
     - the same
   * - four-state run, random-start resets (3 seeds)
     - pass on the patched RTL
     - pass on the patched RTL
   * - bounds, targets, macros
     - pass
     - pass

Sign-off's equivalence compares the functional mode only, so the scan shift through every chain is the cover of the scan inputs that the cuts left on their registers (design review, SP-2). The floorplan check's ECO mode compares every spare with the 2.1 DEF (SP-3). The cluster count and the distance rule stay with the normal check of the 2.1 tops, which passes in both grades.

The patched testbench compares all eight bits of ``egress_tuser`` on every word and names an acknowledgement that lacks ``8'h03``. ``make eco2-bench-fault`` runs it on the 2.1 RTL, where it fails as it must::

   BENCH FAIL workload at 531.239 ns: acknowledgement seq 1 has egress_tuser 00, not 03

``make check-floorplan-eco-fault`` uses a spare of the placed lane on real nets and sees the ECO mode pass with a list that names it and fail with one that names another spare.

What failed on the way
----------------------

- Disconnecting a spare input stopped the stage with ODB-0372, since the tie net is ``dont_touch``. The stage lifts the net's ``dont_touch`` around each disconnection.
- Parasitics read before the edits made the timer stop on a gate pin that they lack (STA-3192). The stage no longer extracts the start; the 2.1 top's own reports give its timing.
- The first sign-off run of the 800 MHz ECO top passed every check but ``record``, which had no row for the new configuration; it was run again with ``--record``.

No slew, load, fanout, setup or hold miss arose, so the stage's repair with spare cells was never needed. The stage stops on any such miss, and no repair with spare cells is written yet.

Not done: the neighbours' wiring was not held, as said above. The 1 GHz ECO takes the inverse of ``final_ack`` from the register's own QN, which adds two gate inputs and about 30 um of wire to an ``SDFHx1`` output; timing passes with the margins above.
