Puffin-EC latent entropy encoder
================================

The encoder takes the context parameters that the NPU computes for a latent tile, reorders them into the order in which a parallel decoder consumes them, and range-codes them in six identical lanes of 32 channels each. Each lane runs two interleaved coder states, and each state fills one substream. The merger interleaves the 12 substreams into tagged packets and sends them through an asynchronous FIFO to a 128-bit AXI4-Stream egress on the fabric clock. A 512-bit NPU-to-NoC bus crosses the block west to east through two flop stages on the fabric clock.

The block is built on ASAP7 as a top level, ``entropy_encoder``, holding six placements of one hardened partition, ``encoder_lane``. Four products are built from one RTL: two speed grades, a derivative whose reorder banks use another memory, and a compact product that lays the 800 MHz grade out on a smaller outline (see Products). The ports, packet formats and status codes are in the interface document. This document gives the function, the pipeline with its cycle counts, the clocks and resets, the floorplan and the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - top
     - ``entropy_encoder``
     - one
   * - partition
     - ``encoder_lane``
     - ``u_lane0`` to ``u_lane5``

Lane ``u_laneN`` codes channels 32N to 32N+31 and fills substreams 2N and 2N+1. The lane's RTL has no parameter that differs between copies, and a lane does not know its index. The merger adds the tag.

.. list-table:: Lane units
   :header-rows: 1

   * - unit
     - function
   * - ``lane_ingress``
     - four-beat landing buffer, beat decode, credit return
   * - ``reorder_buffer``
     - raster writes, wavefront reads, two banks by row parity
   * - ``reorder_bank`` (two)
     - SRAM wrapper on two memories, split by width or by depth according to the product
   * - ``symbol_mapper``
     - entry select, scale clamp, residual to bin, escape tail
   * - ``cdf_table``
     - SRAM wrapper on one ``fakeram_256x128``, CDF writes, row checks and row valid bits
   * - ``range_coder``
     - two interleaved states, renormalization, carry resolution, bypass bits, tile-end flush
   * - ``substream_packer`` (two)
     - bytes into 128-bit words with byte count and tile flags
   * - ``substream_fifo`` (two)
     - ``SUBSTREAM_DEPTH`` words
   * - ``lane_output``
     - pull interface to the merger

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
     - place
   * - ``ingress_parser``
     - port registers, header decode, raster count, configuration ordering, acknowledgements
     - west strip
   * - ``lane_dispatch``
     - registered 128-bit broadcast with a valid per lane, credit counters
     - west strip and spine
   * - ``merger``
     - round-robin over 12 substreams and the acknowledgement queue, merge return path
     - middle of the spine
   * - ``egress_fifo``
     - asynchronous packet FIFO, reset exchange
     - east strip
   * - ``egress_slice``
     - AXI4-Stream register slice
     - east strip
   * - ``bus_pipe``
     - two 512-bit stages on ``fabric_clk``
     - spine
   * - ``reset_sync`` (two)
     - reset synchronizers
     - north

Clock gates, synchronizers and SRAMs are instantiated only through the wrappers ``clock_gate``, ``sync_cell``, ``reset_sync``, ``reorder_bank`` and ``cdf_table``.

Products
--------

Four products are built from the same RTL, with the same module and instance names. The two speed grades differ in the period of ``core_clk`` in mode ``func`` and in what follows from it: the bounds on crossings and reset pins, the lane port budgets, the use of SLVT cells, and the power and IR drop shares. The 128x64 derivative serves a die whose memory set offers the ``fakeram7_128x64`` and not the ``fakeram7_256x32``. It has the clocks, budgets, modes, layers, die outline, top pins and pin order of the 800 MHz grade and differs from it only in its reorder banks (see Reorder bank organisation), unless its lane has to grow to route (see Floorplan). The compact product serves a fourth die, a cost-down version of the 800 MHz chip. It has the RTL, defines, period, memories, clocks, budgets, modes, layers, pin edges and pin order of the 800 MHz grade, and its lanes are laid out at a partition utilization of 62% rather than 54%, on a smaller outline that gives a smaller die (see Floorplan). Its die has fewer bumps, so it shares the IR drop limit between the levels as the 1 GHz grade does (see Power, scan and cells). Each product has its own sign-off configurations (``signoff/NAME.toml``) and build folders. The product is chosen with the variable ``GRADE``, which ``constraints/grade.tcl`` reads together with the product's core period and bank organisation (constraints document, section Modes and grades).

.. list-table:: Products
   :header-rows: 1

   * - product
     - ``GRADE``
     - ``core_clk`` in ``func``
     - memories of the block
     - configurations
     - build folders
   * - 800 MHz
     - ``800mhz``, the default
     - 1.25 ns
     - 24 ``fakeram7_256x32`` in banks split by width, 6 ``fakeram_256x128``
     - ``encoder_lane``, ``entropy_encoder``
     - ``build/lane``, ``build/top``
   * - 1 GHz
     - ``1ghz``
     - 1.0 ns
     - the same
     - ``encoder_lane_1ghz``, ``entropy_encoder_1ghz``
     - ``build/lane_1ghz``, ``build/top_1ghz``
   * - 128x64 derivative
     - ``128x64``
     - 1.25 ns
     - 24 ``fakeram7_128x64`` in banks split by depth, 6 ``fakeram_256x128``
     - ``encoder_lane_128x64``, ``entropy_encoder_128x64``
     - ``build/lane_128x64``, ``build/top_128x64``
   * - compact
     - ``compact``
     - 1.25 ns
     - 24 ``fakeram7_256x32`` in banks split by width, 6 ``fakeram_256x128``
     - ``encoder_lane_compact``, ``entropy_encoder_compact``
     - ``build/lane_compact``, ``build/top_compact``

Data flow
---------

Ingress
^^^^^^^

``npu_valid``, ``npu_data`` and ``npu_last`` are registered at the pins. The input register writes a four-entry ingress FIFO. ``npu_ready`` comes from a register, so the parser cannot stop a beat already on the pins, and the FIFO keeps room for it. The parser takes at most one beat from the FIFO head each cycle.

The parser decodes a header in the cycle in which it takes it. The outcome of each packet is given in the interface document. A parameter packet's payload beats go to the lanes in raster order. Beat b of a position (0 to 23) goes to lane b/4 and needs a credit of that lane. Configuration packets wait until every lane is idle (the drain), then pass to the lanes named by the mask and are acknowledged. Acknowledgements enter an eight-entry queue to the merger, and the parser waits when the queue is full. An entry holds the packet's sequence number, status and opcode and, from release 1.2, the six table-valid bits that the dispatch registers from the lanes (22 bits). The bits are those of the cycle in which the entry is written. A lane's bit settles two cycles after the lane writes its last row, and the drain that precedes a CDF load's acknowledgement ends a cycle later at the earliest, so an acknowledgement shows the outcome of its own load. The merger carries the six bits with the entry through its return path into bits 25:20 of the acknowledgement word.

Dispatch
^^^^^^^^

The dispatch path is two register stages: the parser's output register in the west strip, and one register per lane column in the spine. A beat issued by the parser in cycle t is at the lane input in cycle t+2. Each lane has a four-entry landing buffer and the parser keeps a credit counter of four for each lane. The lane returns one credit for every landing entry it frees, through one register in the spine.

.. list-table:: Beat kinds on the dispatch path
   :header-rows: 1

   * - ``in_kind``
     - beat
     - lane action
   * - 0
     - parameter beat
     - two 64-bit writes into the reorder bank of its row
   * - 1
     - CDF word
     - one write into the CDF table at the load pointer, row check, pointer + 1
   * - 2
     - configuration header
     - CDF load: load pointer = first scale x 8 and the load fault flag is cleared. Geometry: tile height
   * - 3
     - unused
     - the entry is dropped and its credit returned

Partition ports
^^^^^^^^^^^^^^^

Every lane port is on ``core_clk``. Outputs are driven from registers, except ``scan_out`` in functional mode. The word outputs are 0 whenever ``word_valid`` is 0, so the top can OR the six lanes.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - scan chains
   * - ``in_valid``
     - in
     - a dispatch beat is present
   * - ``in_kind[1:0]``
     - in
     - beat kind
   * - ``in_data[127:0]``
     - in
     - beat
   * - ``in_credit``
     - out
     - one landing entry was freed in the previous cycle
   * - ``busy``
     - out
     - the lane holds data not yet coded (see Cycle model)
   * - ``table_valid``
     - out
     - all 32 CDF rows are valid
   * - ``load_fault``
     - out
     - a row written since the last CDF load header failed its check
   * - ``avail0[2:0]``, ``avail1[2:0]``
     - out
     - words of substream 0 or 1 that the merger may take as one packet (0 to 4)
   * - ``pull_valid``, ``pull_stream``
     - in
     - pop the head word of substream ``pull_stream``
   * - ``word_valid``
     - out
     - a popped word, one cycle after its pull
   * - ``word_data[127:0]``
     - out
     - its bytes
   * - ``word_count[3:0]``
     - out
     - its byte count minus 1
   * - ``word_start``, ``word_end``
     - out
     - its tile-start and tile-end flags
   * - ``word_tile[5:0]``
     - out
     - its tile number modulo 64
   * - ``word_stream``
     - out
     - its substream, 0 or 1

``avail`` in cycle t counts every pull made up to cycle t-2, so a merger that grants a substream again no earlier than two cycles after its last pull of it never pulls an empty FIFO.

Reorder buffer
^^^^^^^^^^^^^^

The buffer holds two rows of the tile for the lane's 32 channels. Bank b holds rows of parity b. Address 8x+k of a bank holds channels 4k to 4k+3 of column x as four 16-bit entries, channel 4k in bits 15:0. A lane beat m of a position (0 to 3) is two words, addresses 8x+2m and 8x+2m+1. Every write is a whole word. How the two memories of a bank hold its words depends on the product (see Reorder bank organisation).

The reader covers a row pair (y, y+1) in 35 steps. Step j reads column j of row y and then column j-3 of row y+1, leaving out a column outside 0 to 31. Each position is read as its eight words in address order, and each word as its four entries in channel order. Symbol n of a tile in a lane (counted from 0 in read order) goes to coder state n mod 2. A decoder of the two rows in parallel then has every neighbour of the 5x5 masked context, because (y+1, x) needs (y, x+2), which is read one step earlier.

Positions are tracked by a global row number g that runs across tiles, with bank g mod 2. Tile heights are even, so bank parity follows the row within the tile.

- A read of position (g, x) may issue only after the last of its eight words was written, in an earlier cycle.
- A write to position (g, x) with g of 2 or more may happen only after the last read of position (g-2, x) was issued, in an earlier cycle.
- A bank does one access per cycle. A read takes the port, and a write to that bank waits.

Both conditions are monotonic, the reader of a pair needs only rows of that pair, and a write of row g needs only reads of row g-2. The buffer therefore cannot deadlock while ingress carries parameter data. Configuration packets are accepted only at tile boundaries because a configuration packet inside a tile would wait on data queued behind it.

Reorder bank organisation
^^^^^^^^^^^^^^^^^^^^^^^^^

Every product has the address map, the port schedule and the cycle counts above. The products differ only in how the two memories of a bank hold its 256 words of 64 bits. The organisation is the parameter ``BY_DEPTH`` of ``reorder_bank``, which takes the value of the define ``REORDER_BANK_BY_DEPTH``. Each product's design files set the define and name its bank memory, and synthesis and equivalence read them, so every netlist is built and proved against its own organisation. Without the define a bank is split by width. Module and instance names above the bank are the same in every product.

.. list-table:: Reorder bank of each product
   :header-rows: 1

   * - product
     - ``REORDER_BANK_BY_DEPTH``
     - memories of a bank
     - word at address a
   * - 800 MHz, 1 GHz, compact
     - 0
     - two ``fakeram7_256x32``, ``u_low`` and ``u_high``, split by width
     - bits 31:0 in ``u_low`` and bits 63:32 in ``u_high``, both at address a
   * - 128x64 derivative
     - 1
     - two ``fakeram7_128x64``, ``u_lower`` and ``u_upper``, split by depth
     - all 64 bits in ``u_lower`` at address a for a of 0 to 127 (columns 0 to 15), and in ``u_upper`` at address a - 128 for a of 128 to 255 (columns 16 to 31)

In a bank split by width the two memories share address, chip enable and write enable and act in lockstep, and no select follows them. In a bank split by depth they share address bits 6:0, the write data and the write enable, and each has its own chip enable, so an access enables only the memory that holds its address.

.. list-table:: Memory pins of a bank split by depth
   :header-rows: 1

   * - pin
     - ``u_lower``
     - ``u_upper``
   * - ``addr_in[6:0]``
     - bank address bits 6:0
     - bank address bits 6:0
   * - ``wd_in[63:0]``
     - write data
     - write data
   * - ``we_in``
     - write
     - write
   * - ``ce_in``
     - enable and not address bit 7
     - enable and address bit 7
   * - ``rd_out[63:0]``
     - read data of an address below 128
     - read data of an address of 128 or above

.. list-table:: Register of a bank split by depth
   :header-rows: 1

   * - register
     - loads
     - reset
     - function
   * - ``read_upper``
     - address bit 7, at the end of each cycle in which the bank reads (enable high, write low)
     - none
     - selects the output of ``u_upper`` when 1 and of ``u_lower`` when 0

A memory's output holds data only in the cycle after it was enabled and is unknown otherwise. ``read_upper`` changes only on a read, so in the cycle after a read it selects the memory that the read enabled, and the output of the disabled memory never passes the select. A write leaves it unchanged. The reorder buffer then selects between the two banks by ``read_bank_last``, the registered parity of the last read, as in every product. In the derivative the word that reaches the entry select therefore passes a 4:1 select whose two controls are registers. The read order passes from column 15 to column 16 in every row and from column 31 of one pair to column 0 of the next, so every coded tile reads each half of a bank right after the other.

The kit's simulation model of the ``fakeram7_128x64`` is an empty module. Simulation of the derivative uses the project's model (``tb/models/fakeram7_128x64.v``), written from the memory's Liberty and LEF pins with the behaviour of the model of the ``fakeram7_256x32``: read data in the cycle after an access (the old word on a write), unknown after a cycle without one.

Symbol pipeline
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - the reader drives address and chip enable of a bank, which samples them at the end of the cycle
   * - 1
     - the bank output holds the word, in the derivative after the half select of its bank. Entry select, scale clamp, bin mapping and the CDF address are combinational, and the CDF macro samples the address at the end of the cycle
   * - 2
     - bin select works on the CDF macro output, and the coder input register loads at the end of the cycle
   * - 3 to 6
     - the word's four entries are in the coder input register on consecutive cycles

Entry k of a word reaches the coder 3 + k cycles after its read in every product, so the fourth entry arrives at cycle 6, the specification's limit. The derivative's half select adds one gate level to cycle 1, which has no register to spare, and changes no cycle count. Reads of consecutive words issue four cycles apart, and the lane codes one symbol per cycle. The path in cycle 2 is the CDF macro's clock-to-output, a 4:1 select of 30 bits and the wire, with nothing between the macro and the coder input register.

Stage 1 holds a word for four cycles. Because a macro output is defined only in the cycle after its read, stage 1 copies the word into a holding register in its first cycle and selects entries 1 to 3 from there. Stage 2 likewise repeats the CDF read while it is stalled.

All three stages advance together. The coder input register holds one entry, which the coder takes as a sequence of items: the bin, then the escape tail bits one per item, then, for the last entry of a tile, a flush item for state 0 and one for state 1. An item of state s is accepted in the first cycle in which state s accepted nothing in the previous cycle. An entry whose last item is accepted leaves the register in that cycle, and the stages behind it advance. In every other cycle in which the register holds an entry, the pipeline stalls, and no read issues. A read issues in a cycle in which the pipeline advances, stage 1 is empty or holds its word's last entry, and the next word may be read.

Stall cycles are the only difference from the six-cycle path: an escape with a tail of T bits costs 2T cycles, and a tile end costs 2. The latency rule is asserted in the lane as at most six cycles from a read to the entry of its fourth entry into the coder, counting only cycles in which the pipeline advances.

Symbol mapper
^^^^^^^^^^^^^

An entry's residual r (-512 to 511) maps to z = 2r for r of 0 or more and z = -2r - 1 otherwise. The bin is z for z below 31, and 31 (escape) otherwise. An escape codes n = z - 31 (0 to 992) as an order-0 Exp-Golomb tail: with k = floor(log2(n+1)), k zero bits, then n+1 in k+1 bits, most significant first, so T = 2k + 1 bits, at most 19. The scale index is clamped to min(scale, 31). The CDF address is scale x 8 + bin/4, and bin mod 4 selects one of the four pairs of the word.

Range coder
^^^^^^^^^^^

Each state holds a range R of 16 bits, a code value C and a bit count n. A tile starts with C = 0, R = 32768 and n = 0. The arithmetic is exact integer arithmetic, and C is unbounded in this description. For a symbol with bin s (0 to 31) and the bin's low and high cumulative frequencies cl and ch:

::

   fl = 32767 - cl
   fh = 32767 - ch
   A(f) = ((R >> 8) * (f >> 6)) >> 1
   v = A(fh) + 2 * (31 - s)
   u = R                          if s = 0
   u = A(fl) + 2 * (32 - s)       otherwise
   C = C + R - u
   R = u - v

The product is of the range's top 8 bits and the CDF's top 9 bits. The minimum share is 2 for each bin above s: with 32 bins the added terms are at most 62, below the 64 that truncation leaves under R, so u never exceeds R and every bin of a checked table gets at least 2. A bypass bit b uses h = R >> 1: for b = 0, R = R - h, and for b = 1, C = C + R - h and R = h.

After every item the state renormalizes: d = 15 - floor(log2 R), then R, C and n are shifted left by d (n grows by d). R therefore lies in 32768 to 65535 between items, and d is at most 14.

A flush item ends the state's tile. With p = (8 - ((n + 16) mod 8)) mod 8 and B = (n + 16 + p) / 8, the tile's substream is the B bytes of C x 2^p, most significant byte first. The state then starts the next tile.

The hardware keeps C as a 16-bit window, a count of bits waiting to form a byte, one cached byte and a count of pending 0xFF bytes, so that a carry out of the window reaches bytes that have not been sent. It emits the same bytes as the description. A substream of one tile holds fewer than 2^20 bytes, which sizes the pending count.

Update of a state takes two cycles. The first forms the product, u, v and the new interval. The second renormalizes, updates the window and hands bytes to the packer. The two states alternate, so the coder accepts one item per cycle.

Packer and substream FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^

Each packer collects its state's bytes into 16-byte words. A word is written to the substream FIFO when full, except that a full word is held until the packer knows whether it is the tile's last. At a flush the last word is written with its byte count (1 to 16) and the tile-end flag. Bytes of the last word beyond its count are 0. The first word of a tile carries the tile-start flag, and every word carries the lane's tile number modulo 64. The packer takes every byte the coder emits in the cycle it is emitted, except that a released run of pending 0xFF bytes is taken at 16 bytes per cycle. The coder waits when the substream FIFO is full, and it can also wait behind a run of more than 28 bytes inside a tile, which needs a table that gives one bin nearly all of the range. A stimulus whose cycles are compared must not produce such a run. The FIFO depth, ``SUBSTREAM_DEPTH``, is 24 (see Sizing).

Merger and egress
^^^^^^^^^^^^^^^^^

Each lane shows the merger, for each substream, how many words (0 to 4) it may take as one packet: up to four, and ending at a tile-end word. The merger grants the 12 substreams and the acknowledgement queue in round-robin order. It grants only when the egress FIFO has room for the whole packet, then pulls the words one per cycle over the merge return path, a registered AND-OR multiplexer along the spine, and writes them with their tag and flags. An acknowledgement is written with both flags set, ``write_tuser[1:0]`` = ``{merged_start | final_ack, merged_end | final_ack}``, since it is a message of one word. The return path is idle under an acknowledgement, so its tile bits stay 0. The RTL does this from release 3.0. Release 2.2 made the same change in metal on the routed tops of release 2.1 (ECO 2), and releases 1.0 to 2.1 write an acknowledgement with both flags clear.

The egress FIFO holds 16 words in ``core_clk`` flops. The core side commits whole packets: a Gray-coded count of committed packets crosses to the fabric side, stepping by one. The fabric side starts a packet only when the count shows it committed, then reads its words up to the stored last flag. Its word read pointer crosses back in Gray code, also stepping by one, and gives the core side its free space. Words go through the egress slice, a two-entry register slice, so ``egress_tready`` reaches only flops.

Pass-through bus
^^^^^^^^^^^^^^^^

``bus_pipe`` holds two 512-bit register stages on ``fabric_clk``, the first in the west third of the spine and the second in the east third. The bus ports are not registered at the pins.

Cycle model
-----------

The Python reference model reproduces, cycle for cycle, every event from the ingress pins to the coder's acceptance of each item for the planned design with two 256x64 reorder banks. Both rebanked organisations have the same address map and port schedule, so the counts are the same in every product. The rules above fix the schedule, and the following fix the remaining register timing.

- The input register takes a beat at every edge at which ``npu_valid`` and ``npu_ready`` are high, and writes the ingress FIFO at the next edge. ``npu_ready`` in cycle t+1 is 1 when, at the start of cycle t+1, the FIFO count plus the input register's beat is at most 3, so the FIFO can fill all four entries.
- The parser takes the FIFO head in the cycle it is popped. A parameter header costs one cycle. A payload beat for lane N issues in a cycle in which lane N's credit count is above 0, and the count falls at the end of that cycle.
- The lane writes the beat into its landing buffer at the end of cycle t+2. The buffer head can start a write in cycle t+3. Word 0 and word 1 of a beat are written in two different cycles, each in the first cycle that the rules allow. The entry is freed at the end of the cycle of the second write.
- A freed entry raises the lane's credit output in the next cycle. The spine register holds it one cycle later, and the parser's count rises at the end of that cycle.
- A CDF word or configuration header spends one cycle at the landing buffer head, from cycle t+3 at the earliest, and its entry is freed at the end of that cycle.
- The drain is tested from the cycle in which the parser takes the configuration header. A CDF load issues its header to the lanes of the mask in the cycle its first drain ends, then its payload words one per cycle from the next cycle, each when every lane of the mask has a credit. A second drain is tested from the cycle after the last word issues, and the acknowledgement enters the queue in the cycle that drain ends.
- The lane's ``busy`` output is a register. It is 1 in cycle t+1 when, at the start of cycle t, the landing buffer holds a beat, the reorder buffer holds a written word not yet read, or a pipeline stage holds a word or an entry. The top registers it once more. The drain ends in the first cycle in which every credit count is four and every registered ``busy`` is 0. A geometry packet then issues its header to the lanes and its acknowledgement in that cycle, and the parser takes the next FIFO head in the next cycle.
- Beats discarded after a header fault, a status 5, 9 or 10 or a long packet's declared length are popped one per cycle through ``npu_last``. The acknowledgement of a header fault or a status 5, 9 or 10 enters the queue in the cycle the parser takes the header, and that of a long parameter packet in the cycle its ``npu_last`` is popped, each when the queue has room. Pad beats issue one per cycle from the cycle after ``npu_last``, each when its lane has a credit, and a geometry packet in resynchronizing state issues its pads before its drain.

The workload's ``FIGURE cycles`` counts core cycles from the cycle in which the first payload beat of a coded parameter packet is accepted at ingress to the cycle in which the last beat of the stimulus is accepted, both included. The stimulus ends with eight geometry packets that keep the tile height. Each waits for the drain, and the ingress FIFO fills behind the first, so the last acceptance follows the last symbol's entry into a coder by a fixed number of cycles that the model reproduces. Every run whose cycles are compared fails if a substream FIFO or the egress FIFO becomes full, because a stall that crosses the asynchronous FIFO depends on the phase between the clocks.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func period
     - shift period
     - contents
   * - ``core_clk``
     - ``core_clk``
     - by product
     - 10 ns
     - ingress, dispatch, lanes, merger, write side and storage of the egress FIFO
   * - ``fabric_clk``
     - ``fabric_clk``
     - 1.6667 ns (600 MHz)
     - 10 ns
     - read side of the egress FIFO, egress slice, pass-through bus

The two clocks are asynchronous. In mode ``func``, ``scan_en`` is 0 by case analysis. In mode ``shift``, the tester drives both clocks at 100 MHz and ``scan_en`` is 1. Every chain stays in one clock domain, so no chain needs a lockup latch. Crossings, and each reset pin to its synchronizer, are bounded by ``set_max_delay -ignore_clock_latency`` of one core period of the product with ``set_false_path -hold``, not by clock groups. The Gray count of committed packets can step at every core edge, so a longer bound would let two of its bits arrive in the wrong order.

Setup uncertainty is 40 ps on ``core_clk`` and 50 ps on ``fabric_clk``, hold uncertainty 8 ps. Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

Port budgets, counted from the mean clock arrival at the registers, are 500 ps for ``npu_*`` on ``core_clk``, 900 ps for ``egress_*`` and 750 ps for ``bus_*`` on ``fabric_clk``. Every ``npu_*`` and ``egress_*`` port is registered next to its pin. A bus bit runs about 220 um from its west pin to stage 1, about 310 um between the stages and about 220 um to its east pin. The first and last segments have 1,667 - 750 - 50 = 867 ps, and repeater rows are kept free in the spine, channels and strips because repeaters cannot sit over a lane.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the pins. Each is synchronized by a three-flop ``reset_sync``. Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. The synchronized core reset reaches the lanes through two register stages, and the lane's ``rst_n`` is synchronous to ``core_clk``. A reset therefore acts three to five cycles after the pin. To keep the ports closed during that time, ``npu_ready`` is ANDed with ``core_rst_n`` and ``egress_tvalid`` with ``fabric_rst_n`` after their port registers. Each of these pin-to-port paths has its own ``set_max_delay``.

The minimum low times in the interface document follow from this: three synchronizer cycles and the two lane stages plus one cycle to act give 6 core cycles, rounded up to 8; three synchronizer cycles, the slice and one cycle to act give 5 fabric cycles, rounded up to 6.

Reset exchange
^^^^^^^^^^^^^^

The egress FIFO's pointers are cleared only by an exchange between its two sides, never by a domain reset directly, because a pointer cleared on one side alone would cross as a jump of several Gray bits. Each side has a state machine whose reset state is the state it takes in the exchange. The signals cross through ``sync_cell`` wrappers (two flops).

1. A core reset puts the core side in its request state at once. A fabric reset puts the fabric side in its acknowledge state at once, which the core side takes as a request. Otherwise the core side, seeing the fabric's acknowledge, finishes the packet the merger is writing, grants nothing more and enters its request state.
2. In its request state the core side raises its request. The fabric side, seeing it, starts no new packet and sends only the rest of the packet that has started on egress. A first word of a later packet that waits in the egress slice behind the word on egress is dropped, and the FIFO reads no further word of that packet. Once the slice is empty, the fabric side clears its read pointers and raises its acknowledge.
3. The core side, seeing the acknowledge and a zero read pointer, clears its write pointers, but not before its request has been high for four core cycles. When it is no longer in reset it drops its request.
4. The fabric side, seeing the request low and a zero committed count, and no longer in reset, drops its acknowledge and resumes.
5. The core side, seeing the acknowledge low, resumes. After a core reset, ``npu_ready`` rises only now.

The storage is never cleared, so the packet that has started on egress is read and sent to its end during a core reset. Committed packets that have not started on egress are dropped by either reset. A reset of both domains runs the same exchange, which then completes when both are released.

After a fabric reset the acknowledge is already high when the request rises, so neither it nor a read pointer that happens to be zero shows that the fabric side has seen the request. The four-cycle hold in step 3 lets the fabric side see it. The fabric side keeps its read pointers until it sees the request, because the core side may still be using them for its free space, and it drops its acknowledge only after it has seen the request, because a committed count can be zero by wrap-around. If the acknowledge has not fallen 32 core cycles after the request was dropped, the core side raises its request again, since a fabric reset can cut the exchange short.

Floorplan
---------

The first outline, which trial synthesis corrects, is a die of about 330 x 226 um. The lanes form two rows of three, each lane about 98 x 104 um. The spine between the rows is 10 um high and the channels between lane columns are 8 um wide. A 10 um strip on the west holds the ingress and the head of the dispatch path, and a 10 um strip on the east holds the egress FIFO and slice. The merger's arbitration sits in the spine between the lane columns, which it serves in the same cycle (Floorplan document, Top). No top channel or strip is wider than 10 um. The north row of lanes is mirrored about the x axis, so every lane's pins face the spine.

.. list-table::
   :header-rows: 1

   * - lane row
     - west column
     - middle column
     - east column
   * - north (MX)
     - ``u_lane3``
     - ``u_lane4``
     - ``u_lane5``
   * - south (R0)
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``

All lane signal pins are on the spine edge, on M5 and M3. A lane has no horizontal routing layer above M4, M4 is blocked over the macros, and M6 belongs to the top, so no macro's pin edge faces another macro and no lane signal crosses a macro from west to east. Bank 0 (two 256x32 stacked, 84 um tall) stands at the lane's west edge with its pins facing east, and bank 1 at the east edge with its pins facing west. The CDF macro (16.72 x 84 um) stands between the logic on the far edge with its pin edge facing the mapper, since a routing trial with it turned along the far edge left the turned pins without access in detailed routing (Floorplan document, Memories). The mapper and coder sit in the middle, and the FIFOs and output registers along the spine edge. The pass-through bus runs over the partitions on M6 and takes 256 of the 1,770 M6 tracks over each lane row, about a seventh. The dispatch and merge buses run along the spine and over the lanes on M6 and M7.

In the derivative each bank is a stack of two ``fakeram7_128x64`` (16.72 x 43.2 um), twice as wide as a stack of two ``fakeram7_256x32`` and half as tall. Each memory has its 138 signal pins on M4 along one 21.6 um edge, so a bank has 276 pins and 203 nets on its pin edges, against 150 pins and 139 nets along 84 um in the other products. Pin access at the stacks therefore sets the arrangement of the derivative's lane, and route trials of the lane choose it (the run record of the derivative's floorplan). The derivative keeps the lane outline (106.704 x 113.400 um) and the order of the lane pins, which move inward with the wider stacks, so the top's outline, pins and pin order are those of the 800 MHz product and only the inside of its top is laid out again. If no arrangement routes within the outline after three well-founded tries, the lane grows by the least that routes, the die grows with it, and the derivative's area goals are listed as misses with their figures.

The compact product keeps the arrangement of the 800 MHz grade (the memories on the same edges in the same orientations, the lane pins in the same order, the same spine, channels and strips) and raises the partition utilization to 62%. Its lane outline is set on the placement grid at 98.928 x 106.380 um (10,524 um2), and the die follows from the lanes, the spine, the channels and the strips at 333.072 x 226.800 um (75,541 um2). Its area goals are at most 10,530 um2 for the lane and at most 75,700 um2 for the die. The top pins keep their edges, layers and order and are spread over the shorter edges. The derivation of the outline, the place of the CDF memory and the placement density are in the floorplan document (Compact lane). In every product the die's width over its height lies between 1.4 and 1.6 (1.48 on the die of the other three products, 1.47 on the compact die).

Power, scan and cells
---------------------

Lanes use M1 to M5. The lane grid is M1 and M2 rails with M5 straps, which also cross the macros, and the lane's supply pins are on M5. The top routes signals up to M7, has M6 and M7 straps joined to the lane pins, and uses M8 and M9 for power only, with supply pins on M9. Static IR drop is within 2.5% per rail in total. The drops of the two levels add, so the limit is shared between them as in the table below. The lanes draw 93% of the block's power, so both drops grow together at 1 GHz, and the 1 GHz shares are in proportion to the worst drops of the 800 MHz grade (0.32% in the lane and 1.27% in the top). Memory power is scaled with the clock. The compact die is fed by 24 bumps a rail rather than 27 (Floorplan document, Power grid) for nearly the same power, so the compact product takes the shares of the 1 GHz grade.

.. list-table:: IR drop shares and memory power
   :header-rows: 1

   * - product
     - lane share
     - top share
     - each reorder memory
     - ``fakeram_256x128``
   * - 800 MHz
     - 1.0%
     - 1.5%
     - 2 mW (``fakeram7_256x32``)
     - 4 mW
   * - 1 GHz
     - 0.5%
     - 2.0%
     - 2.5 mW (``fakeram7_256x32``)
     - 5 mW
   * - 128x64 derivative
     - 1.0%
     - 1.5%
     - 2 mW (``fakeram7_128x64``)
     - 4 mW
   * - compact
     - 0.5%
     - 2.0%
     - 2 mW (``fakeram7_256x32``)
     - 4 mW

Full scan uses ASAP7's SDFH flops in chains of at most 500 flops, stitched by location after the first global placement and ordered again once the clock tree stands. A lane has 20 chains of at most about 420 flops, which its scan ports carry to top ports on the north edge. The top has 12 chains on ``core_clk`` and 4 on ``fabric_clk``. ``scan_en`` drives every clock gate's test enable and has its own buffer tree. No chain ends on a synchronizer's first stage.

Synthesis and repair use LVT and RVT cells, and SLVT cells are offered in the 1 GHz grade only. In that grade synthesis may take an SLVT cell where a path needs it, weighing the leakier cell as a larger one, and layout allows SLVT in setup repair only, not in electrical or hold repair. SLVT stays within 25% of the cells of each level, which the project's target check counts for each level and product, and its leakage counts in power.

Hold is repaired at FF to a margin of 6 ps in the lane and 10 ps in the top in every product, and the block may contain at most 8,000 hold cells. The CDF memory's 50 ps hold applies at every one of its input pins, so its clock gets no useful skew, and its address takes its hold cells on the write branch (``load_pointer`` into the select by ``read_enable``), not on the segment that the read path shares.

The lane's clock tree is built inside the partition. The top's tree balances the lane clock pins against its own flops, with the lanes' insertion delay from their timing views, which is not the mean latency at the lanes' registers. Each lane's clock pin then gets the buffer, or none, that brings the mean arrival at the lane's registers nearest the mean at the top's, with the lane's own mean latency written with its views. This keeps the lanes' registers within 30 ps of the top's in every product, as the lane port budgets assume. Flat timing across the hierarchy is a project script.

Spare cells
-----------

From release 2.1 both levels of every product carry spare cells, so that a late fix after the base masks can be made in metal alone. A spare cluster is 14 LVT cells that can build any two-input function, a 2:1 select, a buffer chain and one register:

.. list-table:: One spare cluster
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``INVx2``, ``NAND2xp5``, ``NOR2xp33``
     - two each
     - inversion and any two-input function
   * - ``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``AO21x1``
     - one each
     - two-input functions and a 2:1 select
   * - ``BUFx4``, ``HB1xp67``
     - one each
     - a buffer, and a delay cell for a hold fix
   * - ``SDFHx1``
     - one
     - a scan register, which a fix can also stitch into a chain in metal
   * - ``TIELOx1``
     - one
     - ties every input of the others low

Every input of a spare is tied to its cluster's tie cell and every output is open, so a spare has no observable output until a fix connects it: equivalence, scan and the four-state run treat the spares as such logic. The spare register's clock, data, scan input and scan enable are tied low, so it is on no scan chain and no sink of the clock tree until a fix connects it to a nearby leaf net of the tree. The chain checks name the spares as their one exception, by the instance prefix ``spare_``, and check instead that their inputs are tied and their outputs open. The spare gates and the tie cells are ``dont_touch``; the spare register is not, since the clock tree builder stops on a ``dont_touch`` register, and every layout stage checks that each spare is still in place, unresized and tied.

.. list-table:: Spare clusters of each level
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - distance rule
   * - lane
     - 20
     - 280, at least 1% of the lane's cells
     - every standard cell within 25 um of the centre of a whole cluster
   * - top
     - 24
     - 336, at least 1% of the top's own cells
     - every standard cell of the spine, channels and strips within 40 um of the centre of a whole cluster

The clusters stand at the points of a grid over each level's standard-cell area (Floorplan document, Spare cells), inserted after global placement and, in the top, after the placement regions are removed, before repair and the clock tree. The top needs 24 clusters rather than about 18, because its north strip holds cells along its whole width (356 um, 333 um on the compact die) and needs a row of clusters of its own, and each channel and side strip needs four to keep every point of it within 40 um (Floorplan document, Spare cells). The spare cells are counted in the routed block's cells, and the cell census lists them apart by type, level and grade. The integration notes list every cluster with its place. The derivative's lane follows the same rules, with its grid laid again around its own memories, and the compact product lays the grids of both levels again over its smaller lane and die.

Sizing
------

.. list-table:: Planned sizes (cells)
   :header-rows: 1

   * - level
     - estimate
     - main contents
   * - lane
     - 22,000
     - FIFOs 11,000, coder 3,500, reorder and landing 3,000, mapper and CDF path 1,500, packers 1,500, other 1,500
   * - top
     - 15,000
     - egress FIFO 4,500, merger and return path 3,500, ingress and dispatch 3,000, bus stages 1,300, other 2,700

``SUBSTREAM_DEPTH`` moves the lane's size most. The plan set it at 16 and accepts 8 to 24. Trial synthesis (recorded with the runs) gave 13,683 cells at depth 8, 16,881 at 16 and 20,107 at 24, so the depth is 24, the nearest to the estimate of 22,000. Each step of one word adds about 420 cells and 266 flops per lane. The lane then has about 8,350 flops, which is why it has 20 scan chains rather than 16. A deeper FIFO only adds room, so the throughput, which the workload measures with the FIFOs never full, holds at this depth.

The 800 MHz block and the compact block each stay within 165,000 routed cells, not counting memories, taps and fill. The derivative's half selects add 64 two-input selects to each bank, 768 in the block, and their repair, so the derivative has no cell bound beyond the locked ceilings of 44,000 cells in a lane and 30,000 in the top. Its routed count is recorded with the added cells counted by cause.

Throughput
----------

A lane codes one symbol per cycle once its first row pair can start. Six lanes then code six symbols per cycle, and the specification's floor is 5.5, which leaves 8.3% for the start of the stream, the tile-end flushes and escape tails. Ingress carries eight entries per beat, so it needs 75% of its beats to feed six lanes. Egress carries 96 bits per core cycle at 800 MHz and 76.8 at 1 GHz, far above the coded rate, so the measured workload holds ``egress_tready`` high and back-pressure has no share of the budget.
