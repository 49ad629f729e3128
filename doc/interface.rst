Interface
=========

The encoder has one ingress stream from the NPU on ``core_clk``, one AXI4-Stream egress to the NoC on ``fabric_clk``, a 512-bit pass-through bus on ``fabric_clk``, and the clock, reset and scan pins. Everything a testbench needs to check the block from its ports is given here. The internal pipeline and its cycle counts are in the specification.

Every product of the block has this interface. The 800 MHz and 1 GHz grades differ only in the period of ``core_clk``. The 128x64 derivative differs from the 800 MHz product only in the memories of its reorder banks, and its interface, pins and pin order are those of the 800 MHz product.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 10 48

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     -
     - north
     - core clock, 800 MHz, or 1 GHz in the 1 GHz grade
   * - ``fabric_clk``
     - in
     -
     - north
     - fabric clock, 600 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - north
     - core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - async
     - north
     - fabric domain reset, active low
   * - ``scan_en``
     - in
     - both
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in[135:0]``
     - in
     - both
     - north
     - scan chain inputs
   * - ``scan_out[135:0]``
     - out
     - both
     - north
     - scan chain outputs
   * - ``npu_valid``
     - in
     - core
     - west
     - ingress beat valid
   * - ``npu_ready``
     - out
     - core
     - west
     - ingress ready
   * - ``npu_data[127:0]``
     - in
     - core
     - west
     - ingress beat
   * - ``npu_last``
     - in
     - core
     - west
     - last beat of a packet
   * - ``egress_tvalid``
     - out
     - fabric
     - east
     - AXI4-Stream TVALID
   * - ``egress_tready``
     - in
     - fabric
     - east
     - AXI4-Stream TREADY
   * - ``egress_tdata[127:0]``
     - out
     - fabric
     - east
     - TDATA
   * - ``egress_tkeep[15:0]``
     - out
     - fabric
     - east
     - TKEEP, bytes from bit 0 upward
   * - ``egress_tlast``
     - out
     - fabric
     - east
     - TLAST, last word of an egress packet
   * - ``egress_tid[3:0]``
     - out
     - fabric
     - east
     - TID, substream tag 0 to 11, or 15 for an acknowledgement
   * - ``egress_tuser[7:0]``
     - out
     - fabric
     - east
     - TUSER, tile flags and tile number, or ``8'h03`` on an acknowledgement
   * - ``bus_in[511:0]``
     - in
     - fabric
     - west
     - pass-through bus input
   * - ``bus_out[511:0]``
     - out
     - fabric
     - east
     - pass-through bus output, ``bus_in`` delayed by two ``fabric_clk`` cycles

A transfer happens on a rising edge of the port's clock at which both valid and ready are high. ``npu_ready`` is low whenever ``core_rst_n`` is low, and ``egress_tvalid`` is low whenever ``fabric_rst_n`` is low, in the same cycle, so no transfer completes while the logic behind the port is in reset. Scan chains ``scan_in[20N+19:20N]`` to ``scan_out[20N+19:20N]`` run through lane ``u_laneN`` (N = 0 to 5), chains 120 to 131 are the top's ``core_clk`` chains and chains 132 to 135 its ``fabric_clk`` chains. In functional mode ``scan_en`` is 0 and ``scan_out`` carries no function.

Packets
-------

A packet is a header beat followed by its payload beats. ``npu_last`` marks the final beat of a packet. Beats are 128 bits. Fields not listed are ignored.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - opcode
     - 1 parameters, 2 CDF load, 3 geometry; any other value is an opcode fault
   * - ``[9:4]``
     - lane mask
     - bit N selects lane N. A CDF load needs a nonzero mask. Parameter and geometry packets need ``6'h3F``
   * - ``[23:16]``
     - sequence
     - echoed in the acknowledgement
   * - ``[47:32]``
     - length
     - payload beats after the header
   * - ``[52:48]``
     - first scale
     - CDF load only: the scale index of the first row written
   * - ``[79:64]``
     - height
     - geometry only: tile height in rows

.. list-table:: Header checks, in the order applied
   :header-rows: 1
   :widths: 25 75

   * - fault
     - condition
   * - opcode
     - opcode is not 1, 2 or 3
   * - mask
     - CDF load with mask 0, or a parameter or geometry packet with a mask other than ``6'h3F``
   * - length
     - parameters: length 0 or not a multiple of 24. CDF load: length 0, not a multiple of 8, or first scale + length/8 above 32. Geometry: length not 0
   * - height
     - geometry: height odd, below 2 or above 254

Parameter packets
^^^^^^^^^^^^^^^^^

Each payload beat holds eight 16-bit entries, entry e in bits ``[16e+15:16e]``. An entry is a 10-bit two's complement residual in bits 9:0 and a 6-bit scale index in bits 15:10. Beats are in raster order of the tile: position (row y, column x) for x = 0 to 31, then row y+1. A position is 24 beats, beat b carrying channels 8b to 8b+7, and beats 4N to 4N+3 of a position go to lane N. A tile has 32 columns, 192 channels and the height last set by a geometry packet (2 after a core reset). A parameter packet may start and end anywhere on a position boundary and may span tiles. Parameter packets are acknowledged only when they fail.

CDF load packets
^^^^^^^^^^^^^^^^

A CDF load writes ``length/8`` whole rows of the CDF table, from the first scale upward, in every lane of the mask. A row is the 32 bins of one scale in eight beats. Beat w of a row holds bins 4w to 4w+3, bin 4w+p in bits ``[32p+31:32p]`` with its low cumulative frequency in ``[32p+14:32p]`` and its high one in ``[32p+30:32p+16]``. Bits ``32p+15`` and ``32p+31`` are ignored.

A row passes its check when the low of bin 0 is 0, the low of each later bin equals the high of the bin before, every high is above its own low, and the high of bin 31 is 32767. Each lane keeps a valid bit for each of its 32 rows. A core reset clears all of them, the first beat written to a row clears that row's bit, and the row's eighth beat sets it if the row passed. A lane's table is valid when all 32 bits are set.

Geometry packets
^^^^^^^^^^^^^^^^

A geometry packet is a header alone. It sets the tile height for the next tile in every lane.

Acceptance and ordering
-----------------------

The encoder counts the raster position of parameter data it has accepted. At a tile boundary the count is 0. The encoder is either in normal state or in resynchronizing state. A core reset leaves it in normal state.

.. list-table:: Outcome of each packet
   :header-rows: 1
   :widths: 28 22 50

   * - packet
     - state and position
     - outcome
   * - any, header fault
     - any
     - discarded through its ``npu_last``, acknowledged with the fault. A parameter packet also enters resynchronizing state
   * - parameters
     - normal, every lane's table valid
     - coded
   * - parameters
     - normal, some lane's table invalid
     - discarded through ``npu_last``, status 9, enters resynchronizing state
   * - parameters
     - resynchronizing
     - discarded through ``npu_last``, status 10
   * - CDF load
     - at a tile boundary
     - applied once every lane has finished the tile, then acknowledged with status 0 or 8
   * - CDF load
     - inside a tile
     - discarded through ``npu_last``, status 5
   * - geometry
     - normal, at a tile boundary
     - applied once every lane has finished the tile, status 0
   * - geometry
     - normal, inside a tile
     - discarded, status 5
   * - geometry
     - resynchronizing
     - the open tile, if any, is completed with pad entries, then the packet is applied as at a boundary, status 0, and the state returns to normal

A CDF load in resynchronizing state is handled as in normal state, and the state does not change. The pad entry is ``16'h0000``. A completed tile is coded and sent like any other.

A packet whose header passed and whose ``npu_last`` comes before its declared length is completed with pad beats (parameters, pad entries) or zero beats (CDF load, so the unfinished rows fail their check), and is acknowledged with status 6. A packet without ``npu_last`` on its declared last beat has its further beats discarded through ``npu_last`` and is acknowledged with status 7, which for a geometry or CDF load packet replaces status 0 (the packet is still applied). The raster count follows the declared length in both cases. A CDF load whose rows fail in any lane of the mask reports status 8 in place of 0, and status 6 or 7 takes precedence over it. A packet discarded with status 5, 9 or 10 keeps that status when it is also short or long.

A CDF load or geometry packet stops ingress until every lane has finished the open tile, so the NPU must send them between tiles. Packets are processed in arrival order. Acknowledgements leave in the order of their packets.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 25 65

   * - code
     - name
     - meaning
   * - 0
     - ok
     - configuration applied
   * - 1
     - opcode
     - opcode fault, packet discarded
   * - 2
     - mask
     - mask fault, packet discarded
   * - 3
     - length
     - length fault in the header, packet discarded
   * - 4
     - height
     - height fault, packet discarded
   * - 5
     - inside tile
     - configuration packet inside a tile, discarded
   * - 6
     - short
     - ``npu_last`` before the declared length, packet completed
   * - 7
     - long
     - beats after the declared length, discarded
   * - 8
     - table
     - a written CDF row failed its check
   * - 9
     - no table
     - parameter packet while a lane's table is invalid, discarded
   * - 10
     - resync
     - parameter packet discarded until a geometry packet

Egress
------

Egress carries substream packets and acknowledgements. A packet is one to four words with ``egress_tlast`` on the last, and all its words have the same ``egress_tid``. Packets of different tags interleave in any order. Acknowledgements keep their order among themselves.

Substreams
^^^^^^^^^^

Lane N codes two substreams, 2N (coder state 0) and 2N+1 (coder state 1). Each tile of a substream is a byte string, packed into words from ``egress_tdata[7:0]`` upward. Every word of a tile holds 16 bytes except the tile's last, which holds 1 to 16. A packet never holds words of two tiles.

.. list-table:: Substream word
   :header-rows: 1
   :widths: 25 75

   * - signal
     - value
   * - ``egress_tdata``
     - bytes of the substream, byte 0 of the word in bits 7:0
   * - ``egress_tkeep``
     - ``16'hFFFF`` for a full word, else the low ``count`` bits set
   * - ``egress_tid``
     - substream, 0 to 11
   * - ``egress_tuser[0]``
     - the word is the last of its tile
   * - ``egress_tuser[1]``
     - the word is the first of its tile
   * - ``egress_tuser[7:2]``
     - tile number modulo 64, counted from 0 after a core reset

Acknowledgements
^^^^^^^^^^^^^^^^

An acknowledgement is a one-word packet with ``egress_tid`` = 15, ``egress_tkeep`` = ``16'hFFFF`` and ``egress_tuser`` = ``8'h03``. Bit 0 marks it as the last and bit 1 as the first word of its message, as they mark the end and the start of a tile in a substream, so a receiver that ends a message at ``egress_tuser[0]`` releases it at once. Bits 7:2 are 0.

The RTL sets these bits from release 3.0, in every product. Release 2.2 set them by a metal-only change (ECO 2) on the routed tops of release 2.1, so the dies that carry 2.2 show the same acknowledgement at the ports (integration notes, Release 2.2). In releases 1.0 to 2.1 an acknowledgement carries ``egress_tuser`` = 0, and a receiver that waits for ``egress_tuser[0]`` holds it until a later word ends a message.

.. list-table:: Acknowledgement word
   :header-rows: 1
   :widths: 25 75

   * - bits
     - value
   * - ``[7:0]``
     - sequence number of the packet
   * - ``[15:8]``
     - status code
   * - ``[19:16]``
     - opcode field of the packet as received
   * - ``[25:20]``
     - table-valid bit of each lane, bit 20+N for lane N, after the packet's own effect (from release 1.2)
   * - ``[127:26]``
     - 0

Bits ``[25:20]`` show which lanes hold a valid table once the packet has taken effect. For a CDF load they are read after its rows have been checked, so a lane of the mask shows 1 only if all 32 of its rows are valid, and a lane outside the mask shows its state from before the packet. For a packet that was discarded, and for every other packet, they show the state that the packet found. A core reset clears every bit, so the first acknowledgement after a core reset shows only the tables loaded since. The bits are taken when the acknowledgement enters the queue, and a table changes only through a CDF load, which is acknowledged only after every lane has finished its rows, so no later table change can reach an earlier acknowledgement. Releases 1.0 and 1.1 leave these bits 0. Status 8 and 9 are unchanged, so a host that reads only the status works as before.

Decoding a substream
^^^^^^^^^^^^^^^^^^^^

A receiver collects each tag's words, cuts them into tiles at the tile-end flag and matches the 12 substreams of a tile by tile number. A tile of which a substream lacks its first word was cut by a reset and is dropped. The coding of the bytes is in the specification.

Resets
------

Each reset pin is asynchronous to both clocks and is synchronized inside. Both pins must be low together at power-up, each for at least its minimum length. The length counts cycles of the reset's own clock, which must run from the reset's fall until that length has passed.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 25 25 50

   * - reset
     - minimum low time
     - reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - three-flop synchronizer, two-stage lane distribution, one cycle to clear every flop
   * - ``fabric_rst_n``
     - 6 ``fabric_clk`` cycles
     - three-flop synchronizer, one cycle to clear every flop, and the egress slice

A reset of one domain alone runs an exchange between the two halves of the egress FIFO, so that no word is lost in part and no stale word is sent.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - core side
     - fabric side
   * - ``core_rst_n`` alone
     - all ingress, lane, CDF table state and unsent words are lost. ``npu_ready`` stays low until the exchange ends, a few cycles of each clock after the fabric side has finished its packet
     - the packet on egress is sent to its end, then packets not yet started are dropped
   * - ``fabric_rst_n`` alone
     - the merger finishes the packet it is writing and stops, packets not yet started on egress are dropped, lanes keep coding
     - the word on egress and the rest of its packet are lost
   * - both
     - as for the core reset
     - as for the fabric reset

Packets already committed may still start on egress for up to 16 ``fabric_clk`` cycles after ``core_rst_n`` falls, until the fabric side sees the core's request. A packet starts on egress when its first word is presented with ``egress_tvalid`` high. After a core reset, each substream starts with the first word of tile 0. A core reset also resets the receiver, once 16 ``fabric_clk`` cycles have passed since ``core_rst_n`` fell and the packet on egress at that point has ended, or at once on a fabric reset in the meantime, and the receiver drops every tile that it has not completed. A fabric reset alone loses at most 22 words, and in each tag the lost words are consecutive, at the point of the reset. A fabric reset also resets the receiver, which drops every tile that was open. After a fabric reset alone, a substream may resume inside a tile, which the receiver drops because it lacks its first word. The ``egress_tvalid`` and ``npu_ready`` ports may rise in the first cycle after the exchange ends, and accept a transfer there.

Pass-through bus
----------------

``bus_out`` equals ``bus_in`` two ``fabric_clk`` edges earlier. The bus has no reset and no handshake.
