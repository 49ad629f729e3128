ECO 1: table state in every acknowledgement
===========================================

Release 1.2 adds the lanes' table-valid bits to bits 25:20 of every acknowledgement word (interface document, Acknowledgements). The change is made as an ECO on the signed routed top of release 1.1, which make still builds from the frozen RTL and scripts. ``eco/ack_table_state/rtl.patch`` widens the acknowledgement queue of ``ingress_parser`` from 8 x 16 to 8 x 22 bits, fed from the dispatch's registered ``table_valid_q``, and carries the six bits through the merger's pull register, stages 2 to 4 and final register into ``ack_word[25:20]``. ``eco/ack_table_state/test.patch`` changes the model, the case generator and the testbench's case folder. make applies both to a copy in ``build/eco1/tree``, writes every case again there, and synthesizes the patched top with the frozen synthesis script. ``flow/eco_ack_table_state.tcl`` then edits ``build/top/final.odb`` into ``build/eco1/top``.

From release 2.0 the patches are the tree's own RTL, model, case generator, cases and testbench, and the ECO's patches, stage script, configuration and patch derivation are no longer in the tree. They, and the commands below, stand at the tag ``v1.2``.

The figures below are from the working build of release 1.2, at commit 3b8a4c5 for the layout and sign-off, and the clean build of the release repeats them (clean-build record).

How the change was derived
--------------------------

``scripts/eco_derive.py`` compares the patched top's synthesized netlist with the netlist of the routed start, ``build/top/final.v``. Synthesis of the patched copy maps logic far from the change differently, and the layout's timing repair has rebuffered the start's logic, in places through inverters, so a net's name or its driver's name says little about its function. Both netlists are therefore simulated on the same 8,192 random patterns of ports, register outputs (by register name) and lane pins, and a patched net is paired with a start net that has the same values on every pattern. Nets of equal structure pair too, and a net that is nearly constant over the patterns pairs only where a decision diagram of both cones shows the same function. A patched register input whose function has no pair is a changed input. The gates behind the new flops and the changed inputs are copied back to the first paired nets, whose drivers in the routed database then feed the copies.

.. list-table:: The patch, from the patched netlist against the routed start
   :header-rows: 1

   * - item
     - count
   * - new flops (``ack_store[0..7][16..21]``, ``pull_ack_entry[16..21]``, ``stage_ack_table[0..17]``, ``final_ack_entry[16..21]``)
     - 78
   * - copied gates (48 OAI22 queue write selects, the six 8:1 read selects, the word selects)
     - 108
   * - changed register inputs (``u_egress_fifo.storage[0..15].word[20..25]``)
     - 96
   * - start nets that feed the copies
     - 39 drivers
   * - start cells left without loads (6 inverters and the 14 slew buffers of their nets)
     - 20

Pairing by structure alone had found 945 changed inputs, and pairing with the synthesized netlist of 1.1 instead of the routed one took the enable of the new ``pull_ack_entry`` bits from ``_16266_``, an inverter whose output the layout's repair had turned to the other polarity. The sign-off run of that layout failed equiv and rtl on those six registers, which led to the routed start as the reference. The patch is an estimate: equivalence in sign-off is its proof.

The registers of the merger's stages are flattened by synthesis into one vector, so widening ``stage_ack_entry[4:2]`` to 22 bits would have renumbered 32 of the stage flops of 1.1. The RTL patch therefore keeps the stages' table bits in a register of their own, ``stage_ack_table``, and the 1.1 flops keep their names.

Placement, clocks and scan
--------------------------

Each new cell is placed at the mean of the cells that it joins and legalized with every start cell locked. The 186 cells landed 6.3 um from their estimate on average, and 9 of them more than 30 um away (the final stage's flops by up to 58.9 um), where the merger's rows had no free site nearer.

The queue and the return path are plain enable registers, so each new flop is clocked from the ungated branch of the register that it widens, never from a clock gate (the stage script traces each branch to ``core_clk`` and stops on an ICG). A flop shares the leaf net of a bit of its register where that leaf has fewer than the constraints' 32 sinks and the flop stands within the box of the leaf's sinks. The first layout shared every leaf with room and failed the clock slew limit at TT (81.4 ps against 60) on ``clknet_leaf_19_core_clk``, which five ``pull_ack_entry`` flops 80 um from its buffer had stretched. Elsewhere the flop takes a copy of its bit's leaf buffer on the same parent net, shared by the later flops of that leaf. The queue's leaves had 13 free sinks for 48 flops.

.. list-table:: Clock nets of the new flops
   :header-rows: 1

   * - register widened
     - on its own leaf net
     - on a copy of its leaf buffer
   * - ``ack_store[0]``
     - 2 (``clknet_leaf_22``)
     - 4 (``eco1_clock_0``)
   * - ``ack_store[1]``
     - 2 (``clknet_leaf_23``)
     - 4 (``eco1_clock_1``)
   * - ``ack_store[2]``
     - 6 (``clknet_leaf_24``, ``clknet_leaf_25``)
     - 0
   * - ``ack_store[3]``
     - 2 (``clknet_leaf_24``)
     - 4 (``eco1_clock_2``, ``eco1_clock_3``)
   * - ``ack_store[4]``
     - 1 (``clknet_leaf_26``)
     - 5 (``eco1_clock_2``, ``eco1_clock_4``)
   * - ``ack_store[5]`` to ``ack_store[7]``
     - 0
     - 18 (``eco1_clock_0``, ``eco1_clock_1``, ``eco1_clock_2``, ``eco1_clock_4``)
   * - ``pull_ack_entry``
     - 0
     - 6 (``eco1_clock_6``, copy of ``clkbuf_leaf_19``)
   * - ``stage_ack_entry``, stages 2 to 4
     - 8 (``clknet_leaf_32``, ``clknet_leaf_35``)
     - 10 (``eco1_clock_7``, ``eco1_clock_8``)
   * - ``final_ack_entry``
     - 0
     - 6 (``eco1_clock_5``, copy of ``clkbuf_leaf_51``)

Each line of ``build/eco1/top/reports/eco_record.txt`` names a flop, its clock net and the bit or leaf buffer that gave it. Every new flop joins the scan chain just ahead of the bit whose leaf it took or copied, so its links in and out share a leaf or a parent net. The top's ``core_clk`` chains then hold 377 to 424 flops (377 to 385 in 1.1, chains 124 to 126 took the 78 flops), and all 136 chains of the block shift their pattern (``make checks-eco1``).

Routing and repair
------------------

The changed nets were routed incrementally, then every net whose load changed was repaired with the case analysis lifted, and hold with the ECO margin of 13 ps, with every start cell set dont-touch so that the repairs buffered and resized no start cell. The flow's extraction read 102 slew misses after the first routing (the 78 new ``scan_en`` loads among them), and none after repair:

.. code-block:: text

   routed    fast        setup    200.3 ps  hold      9.4 ps
   routed    slew misses 102  load misses 0  fanout misses 0
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0035] Found 4 fanout violations.
   [INFO RSZ-0038] Inserted 22 buffers in 22 nets.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   final     fast        setup    200.3 ps  hold     13.1 ps
   final     slew misses 0  load misses 0  fanout misses 0

The 220 added cells are the 78 flops, 108 gates, 9 clock buffer copies, 22 repair buffers and 3 hold buffers. The router left no violation.

Sign-off
--------

``signoff run signoff/entropy_encoder_eco1.toml`` gave SIGNOFF PASS with 30 checks. Its frozen check against ``build/top/final.def``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
         cells_added 220, cells_removed 20, cells_resized 0, cells_moved 0, nets_rerouted 1033
   PASS  goals        5 of 5 items passed
         cells_moved 0 (at most 0), cells_added 220 (at most 230), cells_removed 20 (at most 24)

.. list-table:: The top before and after the ECO, sign-off runs of the working build
   :header-rows: 1

   * - figure
     - 1.1 top (``entropy_encoder``)
     - ECO top (``entropy_encoder_eco1``)
   * - setup at SS, worst of both modes
     - +118.1 ps
     - +118.1 ps
   * - hold at FF
     - +11.1 ps
     - +11.1 ps
   * - slew, capacitance and fanout
     - pass
     - pass, worst slew 304.7 ps on ``ack_store[6][19]/SE`` (limit 320), fanout 32 (limit 32)
   * - clock slew at TT
     - pass
     - 41.6 ps (limit 60)
   * - registers, synthesized cells
     - 5,986, 13,072
     - 6,064, 13,281
   * - cell area
     - 3,494.9 um2
     - 3,538.0 um2
   * - wire length
     - 637,200 um
     - 642,615 um
   * - power at TT, block
     - 173.06 mW
     - 173.22 mW
   * - static IR drop, top
     - 1.27%
     - 1.27%
   * - coverage, lines and branches
     - 99.3%, 96.3%
     - 99.3%, 96.3%
   * - mutants caught, all and control
     - 90%, 95%
     - 90%, 90%
   * - flat timing, setup at SS and hold at FF
     - +54.2, +7.6 ps
     - +54.2, +7.6 ps
   * - core_clk skew, lanes against the top
     - -9.7 to +5.8 ps
     - -10.6 to +4.6 ps

The ECO configuration's bench runs the 12 runs of ``eco/ack_table_state/design.json`` on the patched RTL with the copy's cases, and gate-level simulation runs them on the patched synthesized netlist and the ECO's final netlist. ``config`` and ``resets`` hold the new stimulus, and their acknowledgements are compared word by word. Run on the frozen RTL, the patched bench fails both on bits 25:20 alone. Two control mutants survive, against one in the 1.1 run. ``u_merger.decide`` stuck at 1 in the enable of ``pull_ack_entry`` survives in both: stage 2 copies that register in the cycle after each pull, so reloading it in other cycles changes no output, and no test can catch it. Mutant 97 (``remaining == 16'd1`` read as 3 in ``next_drain_action`` of ``ingress_parser``) was proved to change no output in the 1.1 run, and its proof did not finish in the ECO's run, where it counts as a survivor. The patch does not touch that logic.

CI
--

CI applies both patches, runs the patched model's tests, the ECO configuration's lock, design and bench checks (``make bench-eco1``) and early sign-off on the patched synthesized netlist (``make early-eco1``). ``.ci/run`` with an empty HOME in a fresh clone of commit 8531239 passed all 18 steps in 11 min 42 s. A copy of the project with the RTL patch broken on one line (``ack_word[25:20] = final_ack_entry[20:15]``) failed ``bench-eco1``:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 21 s
         fail run/test=reset_sweep_core,phase_ps=911,cases=: BENCH FAIL reset_sweep_core at 530.183 ns: tag 15 word 0 of
         epoch 0: expected ack seq 1 status 0 opcode 2 tables 111111, got ack seq 1 status 0 opcode 2 tables 111110
   SIGNOFF FAIL entropy_encoder_eco1 (not signed off): 2 passed; failed: bench

What failed or went unchecked
-----------------------------

- The first sign-off of the ECO failed equiv and rtl (the rebuffered inverter above), the clock slew at TT (the stretched leaf above), and the frozen check, whose reader refused the layout tool's database; the start is now given as DEF.
- 57 of the 78 new flops are on copies of their register's leaf buffer, on the same parent net, and not on the register's own leaf net, since the leaves were full or the flops stood outside them. One copy (``eco1_clock_8``) serves a single flop, where a bit of the same register on a leaf with room lay farther than the 20 um reach.
- Before the first ECO run the estimate from the patched netlist was 186 cells added (78 flops and 108 gates) and 6 removed, gates only. The goals of ``signoff/entropy_encoder_eco1.toml`` (at most 230 added and 24 removed) were set after the first layouts had shown the layout's own share: copies of clock leaf buffers, repair and hold buffers, and the slew buffers on the nets that the word select gave up.
- The pairing of nets rests on random simulation and decision diagrams of small cones, and only equivalence in sign-off proves the result.
- Nine new cells stand more than 30 um from their estimate. Setup is unchanged, but their wires are longer than a placement with free sites beside the merger would give.
- ``u_merger.decide`` stuck at 1 survives as a mutant that changes no output, and mutant 97, proved equivalent in 1.1, survives undecided.
