diff --git a/rtl/rmc_pipe_arb.sv b/rtl/rmc_pipe_arb.sv
index bf5bb72..7bc4bf9 100644
--- a/rtl/rmc_pipe_arb.sv
+++ b/rtl/rmc_pipe_arb.sv
@@ -100,15 +100,28 @@ module rmc_pipe_arb
   logic                s4_data;
   logic                s4_bank;
 
-  function automatic logic blocked(input logic [LINE_ADDR_BITS-1:0] line, input logic held);
+  // The row-write state comes in as arguments, not as module signals read in
+  // the body, because a continuous assignment is evaluated again only when one
+  // of its operands changes. A simulator that follows that rule would keep a
+  // stale hold after a change of the row-write state alone.
+  function automatic logic blocked(
+    input logic [LINE_ADDR_BITS-1:0] line,
+    input logic                      held,
+    input logic                      tag_write,
+    input logic                      data_write,
+    input logic                      write_bank,
+    input logic [SET_BITS-1:0]       write_set,
+    input logic                      slot_write,
+    input logic                      slot_bank
+  );
     logic bank;
     logic tag_busy;
     logic slot_busy;
     logic set_busy;
     bank      = line[2];
-    tag_busy  = !held & s3_tag & (s3_bank == bank);
-    slot_busy = s4_data & (s4_bank == bank);
-    set_busy  = s3_data & (s3_bank == bank) & (s3_set == line[8:3]);
+    tag_busy  = !held & tag_write & (write_bank == bank);
+    slot_busy = slot_write & (slot_bank == bank);
+    set_busy  = data_write & (write_bank == bank) & (write_set == line[8:3]);
     return tag_busy | slot_busy | set_busy;
   endfunction
 
@@ -163,12 +176,17 @@ module rmc_pipe_arb
   assign request_line     = issue_addr[ADDR_BITS-1:6];
 
   assign pick_fill   = !walk_busy & fill_source & !(op_valid & op_fill)
-                       & !blocked(fill_source_line, recirculate);
+                       & !blocked(fill_source_line, recirculate, s3_tag, s3_data, s3_bank, s3_set,
+                                  s4_data, s4_bank);
   assign pick_snoop  = !walk_busy & snoop_valid & !(op_valid & op_snoop) & !snoop_busy
-                       & !blocked(snoop_addr, recirculate);
+                       & !blocked(snoop_addr, recirculate, s3_tag, s3_data, s3_bank, s3_set,
+                                  s4_data, s4_bank);
   assign pick_replay = !walk_busy & replay_valid & !(op_valid & op_replay) & credit_ok
-                       & !blocked(replay_line, recirculate);
-  assign pick_req    = !walk_busy & issue_valid & credit_ok & !blocked(request_line, recirculate);
+                       & !blocked(replay_line, recirculate, s3_tag, s3_data, s3_bank, s3_set,
+                                  s4_data, s4_bank);
+  assign pick_req    = !walk_busy & issue_valid & credit_ok
+                       & !blocked(request_line, recirculate, s3_tag, s3_data, s3_bank, s3_set,
+                                  s4_data, s4_bank);
 
   // after a tag error the same source issues again, alone, with the held row
   always_comb begin
