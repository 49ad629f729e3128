diff --git a/rtl/top/entropy_encoder.sv b/rtl/top/entropy_encoder.sv
--- a/rtl/top/entropy_encoder.sv
+++ b/rtl/top/entropy_encoder.sv
@@ -52,12 +52,13 @@
   logic [5:0]        credit_ok;
   logic              lanes_idle;
   logic              tables_valid;
+  logic [5:0]        table_valid;
   logic [5:0]        load_fault;
   logic [5:0]        issue_valid;
   logic [1:0]        issue_kind;
   logic [127:0]      issue_data;
   logic              ack_valid;
-  logic [15:0]       ack_entry;
+  logic [21:0]       ack_entry;
   logic              ack_pop;
   logic              ingress_open;
 
@@ -74,6 +75,7 @@
     .credit_ok(credit_ok),
     .lanes_idle(lanes_idle),
     .tables_valid(tables_valid),
+    .table_valid(table_valid),
     .load_fault(load_fault),
     .issue_valid(issue_valid),
     .issue_kind(issue_kind),
@@ -101,6 +103,7 @@
     .credit_ok(credit_ok),
     .lanes_idle(lanes_idle),
     .tables_valid(tables_valid),
+    .table_valid(table_valid),
     .load_fault(load_fault),
     .lane_in_valid(lane_in_valid),
     .lane_in_kind(lane_in_kind),
diff --git a/rtl/top/ingress_parser.sv b/rtl/top/ingress_parser.sv
--- a/rtl/top/ingress_parser.sv
+++ b/rtl/top/ingress_parser.sv
@@ -14,13 +14,14 @@
   input  logic [5:0]   credit_ok,
   input  logic         lanes_idle,
   input  logic         tables_valid,
+  input  logic [5:0]   table_valid,
   input  logic [5:0]   load_fault,
   output logic [5:0]   issue_valid,
   output logic [1:0]   issue_kind,
   output logic [127:0] issue_data,
 
   output logic         ack_valid,
-  output logic [15:0]  ack_entry,
+  output logic [21:0]  ack_entry,
   input  logic         ack_pop
 );
 
@@ -204,13 +205,13 @@
   assign head_opcode = head_data[3:0];
 
   // acknowledgement queue
-  logic [15:0] ack_store [8];
+  logic [21:0] ack_store [8];
   logic [2:0]  ack_write_pointer;
   logic [2:0]  ack_read_pointer;
   logic [3:0]  ack_count;
   logic        ack_room;
   logic        ack_push;
-  logic [15:0] ack_push_entry;
+  logic [21:0] ack_push_entry;
 
   assign ack_room = !ack_count[3];
   assign ack_valid = ack_count != 4'd0;
@@ -549,11 +550,13 @@
     endcase
   end
 
+  // the table bits are taken from the dispatch register, a cycle behind the lanes,
+  // because a load is acknowledged only after a drain that outlasts that cycle
   always_comb begin
     if (ack_for_head) begin
-      ack_push_entry = {head_opcode, ack_status, head_data[23:16]};
+      ack_push_entry = {table_valid, head_opcode, ack_status, head_data[23:16]};
     end else begin
-      ack_push_entry = {packet_opcode, ack_status, packet_sequence};
+      ack_push_entry = {table_valid, packet_opcode, ack_status, packet_sequence};
     end
   end
 
diff --git a/rtl/top/lane_dispatch.sv b/rtl/top/lane_dispatch.sv
--- a/rtl/top/lane_dispatch.sv
+++ b/rtl/top/lane_dispatch.sv
@@ -9,6 +9,7 @@
   output logic [5:0]       credit_ok,
   output logic             lanes_idle,
   output logic             tables_valid,
+  output logic [5:0]       table_valid,
   output logic [5:0]       load_fault,
 
   output logic [5:0]       lane_in_valid,
@@ -130,6 +131,7 @@
 
   assign lanes_idle = (&credit_full) && (busy_q == 6'd0);
   assign tables_valid = &table_valid_q;
+  assign table_valid = table_valid_q;
   assign load_fault = load_fault_q;
 
   // assertions
diff --git a/rtl/top/merger.sv b/rtl/top/merger.sv
--- a/rtl/top/merger.sv
+++ b/rtl/top/merger.sv
@@ -15,7 +15,7 @@
   input  logic [5:0]        lane_word_stream,
 
   input  logic              ack_valid,
-  input  logic [15:0]       ack_entry,
+  input  logic [21:0]       ack_entry,
   output logic              ack_pop,
 
   input  logic              grant_enable,
@@ -124,7 +124,7 @@
   logic        pull_ack;
   logic [3:0]  pull_tag;
   logic        pull_last;
-  logic [15:0] pull_ack_entry;
+  logic [21:0] pull_ack_entry;
   logic [5:0]  pull_lane;
 
   always_ff @(posedge clk) begin
@@ -167,17 +167,19 @@
     lane_pull_stream <= {6{pull_tag[0]}};
   end
 
-  // packet control, carried alongside the return path
+  // packet control, carried alongside the return path. The table bits of the stages stand in a
+  // register of their own, so that the stage flops of release 1.1 keep their names and places.
   logic [4:2]        stage_valid;
   logic [4:2]        stage_ack;
   logic [4:2]        stage_last;
   logic [4:2][3:0]   stage_tag;
   logic [4:2][15:0]  stage_ack_entry;
+  logic [4:2][5:0]   stage_ack_table;
   logic              final_valid;
   logic              final_ack;
   logic              final_last;
   logic [3:0]        final_tag;
-  logic [15:0]       final_ack_entry;
+  logic [21:0]       final_ack_entry;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -193,11 +195,12 @@
     stage_ack <= {stage_ack[3:2], pull_ack};
     stage_last <= {stage_last[3:2], pull_last};
     stage_tag <= {stage_tag[3:2], pull_tag};
-    stage_ack_entry <= {stage_ack_entry[3:2], pull_ack_entry};
+    stage_ack_entry <= {stage_ack_entry[3:2], pull_ack_entry[15:0]};
+    stage_ack_table <= {stage_ack_table[3:2], pull_ack_entry[21:16]};
     final_ack <= stage_ack[4];
     final_last <= stage_last[4];
     final_tag <= stage_tag[4];
-    final_ack_entry <= stage_ack_entry[4];
+    final_ack_entry <= {stage_ack_table[4], stage_ack_entry[4]};
   end
 
   // return path, where the lanes drive zero while idle, so an OR per column
@@ -242,6 +245,7 @@
     ack_word[7:0] = final_ack_entry[7:0];
     ack_word[11:8] = final_ack_entry[11:8];
     ack_word[19:16] = final_ack_entry[15:12];
+    ack_word[25:20] = final_ack_entry[21:16];
   end
 
   assign write_valid = final_valid;
