diff --git a/model/encoder.py b/model/encoder.py
index 647767e..7278024 100644
--- a/model/encoder.py
+++ b/model/encoder.py
@@ -56,6 +56,11 @@ class Ack:
     seq: int
     status: int
     opcode: int
+    tables: int
+
+    @property
+    def word(self):
+        return self.seq & 0xFF | (self.status & 0xFF) << 8 | (self.opcode & 0xF) << 16 | (self.tables & 0x3F) << 20
 
 
 @dataclass
@@ -307,7 +312,7 @@ class Parser:
         return self.raster != 0 or self.beat != 0
 
     def acknowledge(self, status):
-        self.port.ack(Ack(self.packet.seq, status, self.packet.opcode))
+        self.port.ack(Ack(self.packet.seq, status, self.packet.opcode, self.port.table_bits()))
 
     def discard_then(self, after, last):
         if last:
@@ -460,7 +465,7 @@ class Parser:
         return True
 
     def on_load_end(self):
-        # a second drain lets every lane finish its row checks before the status is read
+        # a second drain lets every lane finish its row checks before the status and table bits are read
         if not self.port.drained():
             return False
         status = self.status
@@ -498,6 +503,10 @@ def lanes_of(mask):
     return [lane for lane in range(LANES) if mask >> lane & 1]
 
 
+def table_bits(lanes):
+    return sum(lane.table_valid << number for number, lane in enumerate(lanes))
+
+
 class FunctionalPort:
     """Parser surroundings without timing: every credit is there and every drain is over."""
 
@@ -527,6 +536,9 @@ class FunctionalPort:
     def tables_valid(self):
         return all(lane.table_valid for lane in self.lanes)
 
+    def table_bits(self):
+        return table_bits(self.lanes)
+
     def load_fault(self, mask):
         return any(self.lanes[lane].load_fault for lane in lanes_of(mask))
 
@@ -799,6 +811,9 @@ class CycleModel:
     def tables_valid(self):
         return all(lane.table_valid for lane in self.lanes)
 
+    def table_bits(self):
+        return table_bits(self.lanes)
+
     def load_fault(self, mask):
         return any(self.lanes[lane].load_fault for lane in lanes_of(mask))
 
diff --git a/model/tests/stimulus.py b/model/tests/stimulus.py
index fdd7e0b..6e8a261 100644
--- a/model/tests/stimulus.py
+++ b/model/tests/stimulus.py
@@ -59,3 +59,7 @@ def pad_positions(count):
 
 def statuses(result):
     return [(ack.seq, ack.status) for ack in result.acks]
+
+
+def tables(result):
+    return [ack.tables for ack in result.acks]
diff --git a/model/tests/test_encoder.py b/model/tests/test_encoder.py
index d26e985..a85d938 100644
--- a/model/tests/test_encoder.py
+++ b/model/tests/test_encoder.py
@@ -9,7 +9,7 @@ from model.encoder import (
 )
 from model.packets import Beat, geometry_packet, header, param_packet
 from model.tests.stimulus import (
-    TABLE, check_tiles, load, pad_positions, rows, setup, statuses,
+    TABLE, check_tiles, load, pad_positions, rows, setup, statuses, tables,
 )
 
 
@@ -129,6 +129,7 @@ def test_short_load_leaves_table_invalid():
     beats = setup() + short + param_packet(rows(1), 3)
     result = run(beats)
     assert statuses(result)[2:] == [(2, SHORT), (3, NO_TABLE)]
+    assert tables(result) == [0x3F, 0x3F, 0, 0]
     assert result.symbols == 0
 
 
@@ -148,6 +149,7 @@ def test_parameters_before_any_load():
     beats += load(4) + param_packet(tile, 5) + geometry_packet(2, 6) + param_packet(tile, 7)
     result = run(beats)
     assert statuses(result) == [(0, NO_TABLE), (1, RESYNC), (2, OK), (3, NO_TABLE), (4, OK), (5, RESYNC), (6, OK)]
+    assert tables(result) == [0, 0, 0, 0, 0x3F, 0x3F, 0x3F]
     check_tiles(result, [(2, tile)])
 
 
@@ -155,12 +157,15 @@ def test_partial_load_after_reset():
     beats = packets.cdf_load_packet(TABLE[:1], 0, packets.ALL_LANES, 0) + param_packet(rows(2), 1)
     result = run(beats)
     assert statuses(result) == [(0, OK), (1, NO_TABLE)]
+    assert tables(result) == [0, 0]
     assert result.symbols == 0
 
 
 def test_load_with_one_lane_missing():
     beats = load(0, mask=0x1F) + param_packet(rows(2), 1)
-    assert statuses(run(beats)) == [(0, OK), (1, NO_TABLE)]
+    result = run(beats)
+    assert statuses(result) == [(0, OK), (1, NO_TABLE)]
+    assert tables(result) == [0x1F, 0x1F]
 
 
 def damaged(kind):
@@ -185,9 +190,78 @@ def test_bad_rows(kind):
     beats += param_packet(tile, 4)
     result = run(beats)
     assert statuses(result) == [(0, TABLE_FAULT), (1, NO_TABLE), (2, OK), (3, OK)]
+    assert tables(result) == [0, 0, 0x3F, 0x3F]
+    check_tiles(result, [(2, tile)])
+
+
+def test_table_state_lane_by_lane():
+    beats = []
+    for seq, lane in enumerate((2, 0, 5)):
+        beats += load(seq, mask=1 << lane)
+    beats += param_packet(rows(1), 3) + geometry_packet(2, 4)
+    for seq, lane in enumerate((1, 4, 3), start=5):
+        beats += load(seq, mask=1 << lane)
+    tile = rows(2, seed=19)
+    result = run(beats + param_packet(tile, 8))
+    assert statuses(result) == [(0, OK), (1, OK), (2, OK), (3, NO_TABLE), (4, OK), (5, OK), (6, OK), (7, OK)]
+    assert tables(result) == [0x04, 0x05, 0x25, 0x25, 0x25, 0x27, 0x37, 0x3F]
+    check_tiles(result, [(2, tile)])
+
+
+def wrong_end(scale):
+    row = list(TABLE[scale])
+    row[31] = (row[31][0], 32766)
+    assert not packets.row_ok(row)
+    return row
+
+
+def test_table_state_after_failed_rows():
+    beats = setup()
+    beats += packets.cdf_load_packet([wrong_end(22)], 22, 0x10, 2)
+    beats += packets.cdf_load_packet([wrong_end(2)], 2, 0x0A, 3)
+    beats += packets.cdf_load_packet([TABLE[2]], 2, 0x28, 4)
+    beats += param_packet(rows(1), 5) + geometry_packet(2, 6)
+    beats += packets.cdf_load_packet([TABLE[22]], 22, 0x12, 7)
+    beats += packets.cdf_load_packet([TABLE[2]], 2, 0x02, 8)
+    tile = rows(2, seed=20)
+    result = run(beats + param_packet(tile, 9))
+    assert statuses(result)[2:] == [(2, TABLE_FAULT), (3, TABLE_FAULT), (4, OK), (5, NO_TABLE), (6, OK), (7, OK), (8, OK)]
+    assert tables(result) == [0x3F, 0x3F, 0x2F, 0x25, 0x2D, 0x2D, 0x2D, 0x3D, 0x3F]
     check_tiles(result, [(2, tile)])
 
 
+def test_table_state_of_discarded_and_cut_loads():
+    tile = rows(2, seed=21)
+    beats = setup() + param_packet(tile[:20], 2)
+    beats += packets.cdf_load_packet([wrong_end(5)], 5, 0x3F, 3)
+    beats += bare(packets.CDF_LOAD, 0x3F, 4, 16, first_scale=31, payload=16)
+    beats += param_packet(tile[20:], 5)
+    short = load(6, mask=0x01)[:1 + 8 * 5 + 3]
+    short[-1].last = True
+    beats += short + param_packet(rows(1), 7) + geometry_packet(2, 8)
+    long = load(9, mask=0x01)
+    long[-1].last = False
+    long += [Beat(0, False), Beat(0, True)]
+    result = run(beats + long)
+    assert statuses(result)[2:] == [(3, INSIDE_TILE), (4, LENGTH_FAULT), (6, SHORT), (7, NO_TABLE), (8, OK), (9, LONG)]
+    assert tables(result) == [0x3F, 0x3F, 0x3F, 0x3F, 0x3E, 0x3E, 0x3E, 0x3F]
+    check_tiles(result, [(2, tile)])
+
+
+def test_first_acknowledgement_after_reset():
+    result = run(bare(0, 0, 1, 0) + load(2, mask=0x38) + geometry_packet(2, 3))
+    assert statuses(result) == [(1, OPCODE_FAULT), (2, OK), (3, OK)]
+    assert tables(result) == [0, 0x38, 0x38]
+
+
+def test_acknowledgement_word():
+    ack = encoder.Ack(0xA5, TABLE_FAULT, packets.CDF_LOAD, 0x2B)
+    assert ack.word == 0x2B << 20 | packets.CDF_LOAD << 16 | TABLE_FAULT << 8 | 0xA5
+    result = run(setup() + bare(15, 0, 0xFF, 0))
+    assert [ack.word for ack in result.acks] == [0x3F20000, 0x3F30001, 0x3FF01FF]
+    assert all(ack.word >> 26 == 0 for ack in result.acks)
+
+
 def test_row_check():
     assert all(packets.row_ok(row) for row in TABLE)
     assert len(TABLE) == 32 and all(high - low >= 1 for row in TABLE for low, high in row)
diff --git a/tb/README.rst b/tb/README.rst
index f0ac155..673d2c9 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,7 +1,7 @@
 Testbench
 =========
 
-``entropy_encoder_tb`` drives the encoder through its ports only and checks every egress word, flag, tag and acknowledgement against the reference model. It plays one case of ``tests/cases`` (see the README there), chosen with ``+test=NAME``, and ends with ``BENCH PASS`` or with ``BENCH FAIL`` lines and a fatal error. The design is instantiated once as ``dut`` with its own parameters.
+``entropy_encoder_tb`` drives the encoder through its ports only and checks every egress word, flag, tag and acknowledgement against the reference model. It plays one case (see the README of ``tests/cases``), chosen with ``+test=NAME`` from the folder given with ``+cases=FOLDER`` (``tests/cases/`` by default, and a missing final slash is added), and ends with ``BENCH PASS`` or with ``BENCH FAIL`` lines and a fatal error. The design is instantiated once as ``dut`` with its own parameters.
 
 Runs
 ----
@@ -15,7 +15,7 @@ Runs
    * - ``+test=workload``
      - sustained throughput, cycle count against the model, activity for power
    * - ``+test=config``
-     - table loads, geometry, acknowledgements, loads inside a tile, row checks
+     - table loads, geometry, acknowledgements, loads inside a tile, row checks, table-valid bits lane by lane
    * - ``+test=escapes``
      - escape tails and extremes in every lane and coder state
    * - ``+test=malformed``
@@ -23,7 +23,7 @@ Runs
    * - ``+test=backpressure``
      - long and random stalls of ``egress_tready``, data and order only
    * - ``+test=resets``
-     - each reset alone and both together in mid-traffic
+     - each reset alone and both together in mid-traffic, an acknowledgement right after each core reset, a core reset between table loads
    * - ``+test=reset_sweep_core``
      - core reset in each cycle of packets crossing the egress FIFO
    * - ``+test=reset_sweep_fabric``
@@ -36,7 +36,7 @@ The reset cases also run with other ``+phase_ps`` values, which move the crossin
 Checks
 ------
 
-- Every egress word matches the model's next word of its tag in data, ``egress_tkeep``, tile number and tile flags, and every acknowledgement matches in all 128 bits. A word that the model does not have next fails the run, except that the first word of a tag after a fabric reset may skip up to 24 words, which the reset discarded.
+- Every egress word matches the model's next word of its tag in data, ``egress_tkeep``, tile number and tile flags, and every acknowledgement matches in all 128 bits, the table-valid bits 25:20 included. A word that the model does not have next fails the run, except that the first word of a tag after a fabric reset may skip up to 24 words, which the reset discarded.
 - A fabric reset loses the word shown on egress when ``fabric_rst_n`` falls and the rest of its packet, and the rest of a packet cut by the reset. The next word of that tag must come from a later packet, so it must lie past the shown word, and past the following word too when the shown word has no ``egress_tlast``.
 - Egress framing: one to four words up to ``egress_tlast``, one ``egress_tid`` per packet, no tile start after the first word, ``egress_tlast`` on every tile-end word, a full ``egress_tkeep`` on every word but a tile's last, and ``egress_tlast`` on every acknowledgement. A packet may stay open only when a fabric reset cuts it.
 - A receiver assembles tiles from the tile-start flag and tile number and drops the tiles that are open at a reset. Each stretch between core resets must give the case's number of whole tiles.
diff --git a/tb/entropy_encoder_tb.sv b/tb/entropy_encoder_tb.sv
index 10b52cd..1f73061 100644
--- a/tb/entropy_encoder_tb.sv
+++ b/tb/entropy_encoder_tb.sv
@@ -290,13 +290,13 @@ module entropy_encoder_tb;
 
   function automatic string describe(logic [159:0] word, int tag);
     if (tag == ACK_TAG)
-      return $sformatf("ack seq %0d status %0d opcode %0d", word[7:0], word[15:8], word[19:16]);
+      return $sformatf("ack seq %0d status %0d opcode %0d tables %b", word[7:0], word[15:8], word[19:16], word[25:20]);
     return $sformatf("tile %0d count %0d start %b end %b data %h", word[141:136], word[132:128], word[133], word[134], word[127:0]);
   endfunction
 
   function automatic string describe_port(logic [127:0] data, logic [15:0] keep, logic [7:0] user, logic last, int tag);
     if (tag == ACK_TAG)
-      return $sformatf("ack seq %0d status %0d opcode %0d (upper %h) tkeep %h tuser %h tlast %b", data[7:0], data[15:8], data[19:16], data[127:20], keep, user, last);
+      return $sformatf("ack seq %0d status %0d opcode %0d tables %b (upper %h) tkeep %h tuser %h tlast %b", data[7:0], data[15:8], data[19:16], data[25:20], data[127:26], keep, user, last);
     return $sformatf("tile %0d tkeep %h start %b end %b tlast %b data %h", user[7:2], keep, user[1], user[0], last, data);
   endfunction
 
@@ -760,12 +760,17 @@ module entropy_encoder_tb;
   endfunction
 
   function automatic bit load_case();
+    string cases;
     string folder;
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=NAME given");
       return 1'b0;
     end
-    folder = {"tests/cases/", test_name, "/"};
+    cases = "tests/cases/";
+    void'($value$plusargs("cases=%s", cases));
+    if (cases.len() > 0 && cases.getc(cases.len() - 1) != "/")
+      cases = {cases, "/"};
+    folder = {cases, test_name, "/"};
     if (!readable({folder, "script.hex"}) || !readable({folder, "words.hex"}) || !readable({folder, "params.hex"})) begin
       fail($sformatf("case files missing in %s", folder));
       return 1'b0;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 281fd9a..9dadc71 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -1,7 +1,7 @@
 Testbench cases
 ===============
 
-Every folder here is written by ``tests/gen_cases.py`` from the reference model and is committed with it. Run ``python3 tests/gen_cases.py`` from the repository root to write all cases, or name the cases to write. The testbench reads a case with ``+test=NAME``.
+Every folder here is written by ``tests/gen_cases.py`` from the reference model and is committed with it. Run ``python3 tests/gen_cases.py`` from the repository root to write all cases, or name the cases to write. The testbench reads a case with ``+test=NAME``, from this folder unless ``+cases=FOLDER`` names another.
 
 .. list-table::
    :header-rows: 1
@@ -12,7 +12,7 @@ Every folder here is written by ``tests/gen_cases.py`` from the reference model
    * - ``workload``
      - full table load, height 4, four tiles of realistic residuals in one-row packets, eight geometry packets
    * - ``config``
-     - parameters before any load and with only scale 0 loaded, partial loads, loads and geometry inside a tile after one and after three rows, a second table in lanes 0, 2 and 4, rows with a reversed pair, overlapping bins, a wrong end, a wrong start and an empty bin, each repaired row by row
+     - parameters before any load and with only scale 0 loaded, partial loads, loads and geometry inside a tile after one and after three rows, a second table in lanes 0, 2 and 4, rows with a reversed pair, overlapping bins, a wrong end, a wrong start and an empty bin, each repaired row by row. Then a bad first row in every lane, repaired one lane at a time out of lane order with parameters while three lanes have no table, a bad row in lane 4 alone and one over lanes 1 and 3, good rows over masks that repair some of their lanes and leave others without a table, and a bad row and a faulty load header discarded inside a tile
    * - ``escapes``
      - one tile in which 14% of the entries are escapes, extremes or bin edges, with one position of extremes in every row
    * - ``malformed``
@@ -20,7 +20,7 @@ Every folder here is written by ``tests/gen_cases.py`` from the reference model
    * - ``backpressure``
      - three tiles under long stretches of ``egress_tready`` low and random stalls. Then a tile of long runs of pending 0xFF bytes (a table row gives bin 31 a small share), coded while the substream FIFOs are full and egress opens only briefly, with tile ends on pending runs of 1 to 48 bytes and a tile coded right behind it. Last, six tiles of two or three words a substream that queue behind ``egress_tready`` low
    * - ``resets``
-     - a core reset alone, a fabric reset alone and both together in mid-traffic, one with ``egress_tready`` low across it, and a fabric reset after 200 fabric cycles of ``egress_tready`` low
+     - a core reset alone, a fabric reset alone and both together in mid-traffic, one with ``egress_tready`` low across it, and a fabric reset after 200 fabric cycles of ``egress_tready`` low. The first packet after each core reset is a header fault, so its acknowledgement is the earliest that ingress allows and must show no valid table. Last, a core reset falls between a load of lanes 0 to 2 and one of lanes 3 to 5, with parameters and a tile after it
    * - ``reset_sweep_core``
      - a core reset moved one core cycle further on each of 8 passes with ``egress_tready`` high, 14 passes in which ``egress_tready`` falls one cycle later each time in the middle of the packets on egress just before the reset, then a whole pass
    * - ``reset_sweep_fabric``
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index f6eb782..000e601 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -226,7 +226,7 @@ class Case:
 
 class AckWord:
     def __init__(self, ack):
-        self.data = ack.seq & 0xFF | (ack.status & 0xFF) << 8 | (ack.opcode & 0xF) << 16
+        self.data = ack.word
         self.count = 16
         self.start = False
         self.end = False
@@ -587,6 +587,35 @@ def config():
     case.send(packets.cdf_load_packet([table[30], table[31]], 30, 0x02, case.seq()))
     case.send(packets.cdf_load_packet([other[30], other[31]], 30, 0x01, case.seq()))
     row_packets(case, realistic_tile(rng, 2))
+
+    # a bad first row in every lane, then the good row one lane at a time, out of lane order
+    case.send(packets.cdf_load_packet([wrong_start], 0, 0x3F, case.seq()))
+    positions_packet(case, flat(realistic_tile(rng, 2))[:1])
+    case.send(packets.geometry_packet(2, case.seq()))
+    for mask in (0x04, 0x01, 0x20, 0x02, 0x10, 0x08):
+        case.send(packets.cdf_load_packet([(other if mask & 0x15 else table)[0]], 0, mask, case.seq()))
+        if mask == 0x20:
+            positions_packet(case, flat(realistic_tile(rng, 2))[:1])
+            case.send(packets.geometry_packet(2, case.seq()))
+
+    # a bad row in lane 4 alone and one over lanes 1 and 3, then good rows over masks that
+    # repair some of their lanes and leave others without a table
+    case.send(packets.cdf_load_packet([wrong_end], 22, 0x10, case.seq()))
+    case.send(packets.cdf_load_packet([overlap], 2, 0x0A, case.seq()))
+    case.send(packets.cdf_load_packet([table[2]], 2, 0x28, case.seq()))
+    positions_packet(case, flat(realistic_tile(rng, 2))[:1])
+    case.send(packets.geometry_packet(2, case.seq()))
+    case.send(packets.cdf_load_packet([table[22]], 22, 0x12, case.seq()))
+    positions_packet(case, flat(realistic_tile(rng, 2))[:1])
+    case.send(packets.geometry_packet(2, case.seq()))
+    case.send(packets.cdf_load_packet([table[2]], 2, 0x02, case.seq()))
+
+    # a bad row and a faulty header inside a tile are discarded and leave every table valid
+    tile = flat(realistic_tile(rng, 2))
+    positions_packet(case, tile[:20])
+    case.send(packets.cdf_load_packet([reversed_pair], 6, 0x3F, case.seq()))
+    header_only(case, 2, 0x3F, 16, first_scale=31, payload=16, rng=rng)
+    positions_packet(case, tile[20:])
     case.end()
     return case
 
@@ -760,6 +789,9 @@ def resets():
 
     # fabric reset alone, a whole tile, then both resets together
     case.new_block(min_tiles=1)
+
+    # a header fault first, acknowledged as early as ingress allows and with every table bit clear
+    header_only(case, 0, 0x3F, 0)
     case.send(load)
     tile = wide_tile(rng, 2)
     beats = []
@@ -778,6 +810,7 @@ def resets():
     # fabric reset after egress_tready has been low long enough to fill the egress FIFO, so a
     # word waits on egress and must be lost with the rest of its packet, then a clean tile
     case.new_block(min_tiles=1)
+    header_only(case, 2, 0x00, 0)
     case.send(load)
     tile = wide_tile(rng, 2)
     beats = []
@@ -788,6 +821,19 @@ def resets():
     case.reset(FABRIC, 200)
     case.send(beats[1000:])
     row_packets(case, wide_tile(rng, 2))
+
+    # a core reset between table loads, lanes 0 to 2 before it and 3 to 5 after it
+    case.send(packets.cdf_load_packet(table, 0, 0x07, case.seq()))
+    case.idle(1500)
+    case.reset(CORE, 10)
+    case.resume()
+    case.new_block(min_tiles=1)
+    header_only(case, 0, 0x3F, 0)
+    case.send(packets.cdf_load_packet(table, 0, 0x38, case.seq()))
+    positions_packet(case, flat(wide_tile(rng, 2))[:1])
+    case.send(packets.geometry_packet(2, case.seq()))
+    case.send(packets.cdf_load_packet(table, 0, 0x07, case.seq()))
+    row_packets(case, wide_tile(rng, 2))
     case.end()
     return case
 
