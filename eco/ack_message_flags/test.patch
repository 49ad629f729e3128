diff --git a/model/encoder.py b/model/encoder.py
index 7278024..6ff4240 100644
--- a/model/encoder.py
+++ b/model/encoder.py
@@ -28,6 +28,9 @@ RESET_HEIGHT = 2
 MAX_HEIGHT = 254
 WORD_BYTES = 16
 
+# an acknowledgement is a message of one word, so it carries both the first and the last word flag
+ACK_USER = 0x03
+
 FIFO_DEPTH = 4
 CREDITS = 4
 LANDING_DEPTH = 4
@@ -50,6 +53,10 @@ class Word:
     end: bool
     tile: int
 
+    @property
+    def user(self):
+        return (self.tile & 0x3F) << 2 | self.start << 1 | self.end
+
 
 @dataclass(frozen=True)
 class Ack:
@@ -62,6 +69,10 @@ class Ack:
     def word(self):
         return self.seq & 0xFF | (self.status & 0xFF) << 8 | (self.opcode & 0xF) << 16 | (self.tables & 0x3F) << 20
 
+    @property
+    def user(self):
+        return ACK_USER
+
 
 @dataclass
 class Result:
diff --git a/model/tests/test_encoder.py b/model/tests/test_encoder.py
index a85d938..820d6e8 100644
--- a/model/tests/test_encoder.py
+++ b/model/tests/test_encoder.py
@@ -260,6 +260,7 @@ def test_acknowledgement_word():
     result = run(setup() + bare(15, 0, 0xFF, 0))
     assert [ack.word for ack in result.acks] == [0x3F20000, 0x3F30001, 0x3FF01FF]
     assert all(ack.word >> 26 == 0 for ack in result.acks)
+    assert [ack.user for ack in result.acks] == [0x03, 0x03, 0x03]
 
 
 def test_row_check():
@@ -327,3 +328,5 @@ def test_word_bytes():
     assert words[0].data & 0xFF == 1 and words[2].data >> 48 == 39
     assert [word.tile for word in words] == [1, 1, 1]
     assert encoder.tile_bytes(words) == [(1, data)]
+    assert [word.user for word in words] == [0x06, 0x04, 0x05]
+    assert [word.user for word in encoder.pack_words(data[:5], 63)] == [0xFF]
diff --git a/tb/README.rst b/tb/README.rst
index c055fdf..3b232af 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -36,9 +36,9 @@ The reset cases also run with other ``+phase_ps`` values, which move the crossin
 Checks
 ------
 
-- Every egress word matches the model's next word of its tag in data, ``egress_tkeep``, tile number and tile flags, and every acknowledgement matches in all 128 bits, the table-valid bits 25:20 included. A word that the model does not have next fails the run, except that the first word of a tag after a fabric reset may skip up to 24 words, which the reset discarded.
+- Every egress word matches the model's next word of its tag in data, ``egress_tkeep`` and all eight bits of ``egress_tuser``, and every acknowledgement matches in all 128 bits, the table-valid bits 25:20 included. A word that differs from the model only in ``egress_tuser`` is reported as such. A word that the model does not have next fails the run, except that the first word of a tag after a fabric reset may skip up to 24 words, which the reset discarded.
 - A fabric reset loses the word shown on egress when ``fabric_rst_n`` falls and the rest of its packet, and the rest of a packet cut by the reset. The next word of that tag must come from a later packet, so it must lie past the shown word, and past the following word too when the shown word has no ``egress_tlast``.
-- Egress framing: one to four words up to ``egress_tlast``, one ``egress_tid`` per packet, no tile start after the first word, ``egress_tlast`` on every tile-end word, a full ``egress_tkeep`` on every word but a tile's last, and ``egress_tlast`` on every acknowledgement. A packet may stay open only when a fabric reset cuts it.
+- Egress framing: one to four words up to ``egress_tlast``, one ``egress_tid`` per packet, no tile start after the first word, ``egress_tlast`` on every tile-end word, a full ``egress_tkeep`` on every word but a tile's last, and ``egress_tlast`` and ``egress_tuser`` = 8'h03 (the first and last word of a message) on every acknowledgement. A packet may stay open only when a fabric reset cuts it.
 - A receiver assembles tiles from the tile-start flag and tile number and drops the tiles that are open at a reset. Each stretch between core resets must give the case's number of whole tiles.
 - After a core reset the old stretch's packets may start only within 16 fabric cycles with ``egress_tready`` high of the reset pin's fall, and the new stretch is expected from the first cycle with ``npu_ready`` high.
 - ``npu_ready`` is low in every ``core_clk`` cycle in which ``core_rst_n`` is low, and ``egress_tvalid`` in every ``fabric_clk`` cycle in which ``fabric_rst_n`` is low.
diff --git a/tb/entropy_encoder_tb.sv b/tb/entropy_encoder_tb.sv
index 1f73061..d569b99 100644
--- a/tb/entropy_encoder_tb.sv
+++ b/tb/entropy_encoder_tb.sv
@@ -9,6 +9,7 @@ module entropy_encoder_tb;
   localparam int MAX_PARAMS = 16 + MAX_BLOCKS * BLOCK_STRIDE;
   localparam int TAGS = 16;
   localparam int ACK_TAG = 15;
+  localparam logic [7:0] ACK_USER = 8'h03;
   localparam int MAX_ERRORS = 20;
 
   // each fabric reset drops at most the egress FIFO, the slice and the packet on the port
@@ -278,19 +279,18 @@ module entropy_encoder_tb;
     return count >= 16 ? 16'hFFFF : 16'((32'd1 << count) - 1);
   endfunction
 
-  function automatic bit word_matches(logic [159:0] word, logic [127:0] data, logic [15:0] keep, logic [7:0] user, int tag);
-    logic [15:0] want_keep;
-    logic [7:0] want_user;
-    if (tag == ACK_TAG)
-      return data === word[127:0] && keep === 16'hFFFF && user === 8'h00;
-    want_keep = keep_of(int'(word[132:128]));
-    want_user = {word[141:136], word[133], word[134]};
-    return data === word[127:0] && keep === want_keep && user === want_user;
+  // egress_tuser of an expected word, an acknowledgement's included
+  function automatic logic [7:0] user_of(logic [159:0] word);
+    return {word[141:136], word[133], word[134]};
+  endfunction
+
+  function automatic bit word_matches(logic [159:0] word, logic [127:0] data, logic [15:0] keep, logic [7:0] user);
+    return data === word[127:0] && keep === keep_of(int'(word[132:128])) && user === user_of(word);
   endfunction
 
   function automatic string describe(logic [159:0] word, int tag);
     if (tag == ACK_TAG)
-      return $sformatf("ack seq %0d status %0d opcode %0d tables %b", word[7:0], word[15:8], word[19:16], word[25:20]);
+      return $sformatf("ack seq %0d status %0d opcode %0d tables %b tuser %h", word[7:0], word[15:8], word[19:16], word[25:20], user_of(word));
     return $sformatf("tile %0d count %0d start %b end %b data %h", word[141:136], word[132:128], word[133], word[134], word[127:0]);
   endfunction
 
@@ -399,6 +399,7 @@ module entropy_encoder_tb;
     int base;
     int count;
     int found;
+    logic [159:0] want;
     tag = int'(tid);
 
     // framing
@@ -418,6 +419,8 @@ module entropy_encoder_tb;
     if (tag == ACK_TAG) begin
       if (last !== 1'b1)
         fail("acknowledgement without egress_tlast");
+      if (user !== ACK_USER)
+        fail($sformatf("acknowledgement seq %0d has egress_tuser %h, not %h", data[7:0], user, ACK_USER));
     end else if (tag > 11) begin
       fail($sformatf("egress_tid %0d is neither a substream nor an acknowledgement", tag));
       return;
@@ -439,7 +442,7 @@ module entropy_encoder_tb;
     count = block_words(current_block, tag);
     found = -1;
     for (int index = position[tag]; index < lost_until[tag] && index < count; index++)
-      if (found < 0 && word_matches(expected[base + index], data, keep, user, tag)) begin
+      if (found < 0 && word_matches(expected[base + index], data, keep, user)) begin
         fail($sformatf("tag %0d word %0d of epoch %0d was on egress or in the packet there when fabric_rst_n fell, and must be lost: %s",
                        tag, index, epoch, describe_port(data, keep, user, last, tag)));
         found = index;
@@ -447,16 +450,20 @@ module entropy_encoder_tb;
     if (found < 0)
       for (int index = position[tag] > lost_until[tag] ? position[tag] : lost_until[tag];
            index < count && index <= position[tag] + skip_budget[tag]; index++)
-        if (found < 0 && word_matches(expected[base + index], data, keep, user, tag))
+        if (found < 0 && word_matches(expected[base + index], data, keep, user))
           found = index;
     if (found >= 0)
       skipped_words += found - position[tag];
     if (found < 0) begin
-      if (position[tag] < count)
-        fail($sformatf("tag %0d word %0d of epoch %0d: expected %s, got %s", tag, position[tag], epoch,
-                       describe(expected[base + position[tag]], tag), describe_port(data, keep, user, last, tag)));
-      else
+      want = expected[base + position[tag]];
+      if (position[tag] >= count)
         fail($sformatf("tag %0d extra word after all %0d of epoch %0d: %s", tag, count, epoch, describe_port(data, keep, user, last, tag)));
+      else if (data === want[127:0] && keep === keep_of(int'(want[132:128])))
+        fail($sformatf("tag %0d word %0d of epoch %0d: egress_tuser %h, the model has %h for %s", tag, position[tag], epoch,
+                       user, user_of(want), describe(want, tag)));
+      else
+        fail($sformatf("tag %0d word %0d of epoch %0d: expected %s, got %s", tag, position[tag], epoch,
+                       describe(want, tag), describe_port(data, keep, user, last, tag)));
       position[tag]++;
       if (tag != ACK_TAG)
         tile_open[tag] = 1'b0;
@@ -522,7 +529,7 @@ module entropy_encoder_tb;
       base = block_start(current_block, tag);
       index = position[tag];
       while (index < block_words(current_block, tag) && index <= position[tag] + skip_budget[tag]
-             && !word_matches(expected[base + index], data, keep, user, tag))
+             && !word_matches(expected[base + index], data, keep, user))
         index++;
       if (index < block_words(current_block, tag) && index <= position[tag] + skip_budget[tag])
         lost_until[tag] = index + (last === 1'b1 ? 1 : 2);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 9dadc71..aa8fb78 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -103,11 +103,11 @@ Each file starts with one comment line. ``script.hex`` holds one record per line
    * - ``[132:128]``
      - byte count, 1 to 16
    * - ``[133]``
-     - tile-start flag
+     - tile-start flag (``egress_tuser[1]``), 1 for an acknowledgement
    * - ``[134]``
-     - tile-end flag
+     - tile-end flag (``egress_tuser[0]``), 1 for an acknowledgement
    * - ``[141:136]``
-     - tile number
+     - tile number (``egress_tuser[7:2]``), 0 for an acknowledgement
    * - ``[147:144]``
      - tag, 15 for an acknowledgement
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 000e601..06fd5ce 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -228,9 +228,9 @@ class AckWord:
     def __init__(self, ack):
         self.data = ack.word
         self.count = 16
-        self.start = False
-        self.end = False
-        self.tile = 0
+        self.start = bool(ack.user >> 1 & 1)
+        self.end = bool(ack.user & 1)
+        self.tile = ack.user >> 2
 
 
 def word_value(word, tag):
