diff --git a/rtl/rmc_pipe_arb.sv b/rtl/rmc_pipe_arb.sv
index 4f0ea36..e4f6792 100644
--- a/rtl/rmc_pipe_arb.sv
+++ b/rtl/rmc_pipe_arb.sv
@@ -246,6 +246,35 @@ module rmc_pipe_arb
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Error status of a turned-away request or snoop
+  // ---------------------------------------------------------------------------
+  // A request or snoop that met an uncorrectable tag error and was then turned
+  // away keeps its error status here until it is accepted. Only the head of
+  // the input queue, and only the snoop at the head of the host link's FIFO,
+  // can be turned away, so one flag for each is enough. The request behind
+  // the head may issue in the cycle in which the head is accepted, so the
+  // flag goes only to a request that issues with no request in cycle 2. A
+  // host reset drops the waiting snoop with the FIFO, and its flag with it.
+  logic req_err_held;
+  logic snoop_err_held;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      req_err_held <= 1'b0;
+    end else if (op_valid & op_req) begin
+      req_err_held <= op_err_seen & !verdict_accept;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || host_down) begin
+      snoop_err_held <= 1'b0;
+    end else if (op_valid & op_snoop) begin
+      snoop_err_held <= op_err_seen & !verdict_accept;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Cycle-1 register
   // ---------------------------------------------------------------------------
@@ -271,12 +300,19 @@ module rmc_pipe_arb
       op_fill   <= take_fill;
       op_snoop  <= take_snoop;
 
+      // A snoop or fill from the host link is dropped with the link's FIFO
+      // at a host reset, so its issue again would never come and would hold
+      // every other source. The repair write has been made, and the next
+      // operation reads the row again. An abort is not dropped, since it
+      // comes from the miss file.
       if (row_fix) begin
         recirculate      <= 1'b1;
         recirculate_err  <= row_uncorrectable;
         recirculate_kind <= {op_req, op_replay, op_fill, op_snoop};
       end else if (issue) begin
         recirculate <= 1'b0;
+      end else if (host_down & (recirculate_kind[0] | (recirculate_kind[1] & !op_abort))) begin
+        recirculate <= 1'b0;
       end
 
       s3_tag  <= op_valid & (verdict_tag_write | row_fix);
@@ -301,7 +337,8 @@ module rmc_pipe_arb
   always_ff @(posedge s2_clk) begin
     op_line       <= issue_line;
     op_held       <= recirculate;
-    op_err_seen   <= recirculate & recirculate_err;
+    op_err_seen   <= (recirculate & recirculate_err) | (take_req & req_err_held & !(op_valid & op_req))
+                     | (take_snoop & snoop_err_held);
     op_abort      <= take_fill & fill_is_abort;
     op_snoop_type <= snoop_type;
     op_grant      <= fill_is_abort ? GRANT_ERROR : fill_grant;
