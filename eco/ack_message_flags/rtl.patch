--- a/rtl/top/merger.sv
+++ b/rtl/top/merger.sv
@@ -252,7 +252,9 @@
   assign write_data = merged_data | ({128{final_ack}} & ack_word);
   assign write_count = merged_count | {4{final_ack}};
   assign write_tid = final_tag;
-  assign write_tuser = {merged_tile, merged_start, merged_end};
+  // An acknowledgement is a message of one word, so it carries the first and the last word's flags
+  // in bits 1 and 0; bits 7:2 stay zero, since the return path is idle under an acknowledgement.
+  assign write_tuser = {merged_tile, merged_start | final_ack, merged_end | final_ack};
   assign write_last = final_last;
 
   assign busy = (remaining != 2'd0) || pull_valid || (stage_valid != '0) || final_valid;
