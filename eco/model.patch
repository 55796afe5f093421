diff --git a/model/rmc_ref_pkg.sv b/model/rmc_ref_pkg.sv
index 8e6ea8b..0d21d7a 100644
--- a/model/rmc_ref_pkg.sv
+++ b/model/rmc_ref_pkg.sv
@@ -28,6 +28,7 @@ package rmc_ref_pkg;
     bit                    responded;
     bit                    dropped;
     bit                    optional;
+    bit                    meets_error;
     logic [1:0]            status;
     logic [LINE_BITS-1:0]  rsp_data;
 
@@ -46,6 +47,7 @@ package rmc_ref_pkg;
       responded      = 0;
       dropped        = 0;
       optional       = 0;
+      meets_error    = 0;
       status         = '0;
       rsp_data       = '0;
     endfunction
@@ -422,6 +424,9 @@ package rmc_ref_pkg;
     bit               allow_host_error;
     bit               allow_tag_error;
     bit               quiet;
+    bit               row_errors_only;
+    bit               request_error_row[logic [6:0]];
+    bit               snoop_error_row[logic [6:0]];
 
     function new();
       next_serial      = 1;
@@ -431,6 +436,7 @@ package rmc_ref_pkg;
       budget           = 4000000;
       allow_host_error = 0;
       allow_tag_error  = 0;
+      row_errors_only  = 0;
       quiet            = 0;
     endfunction
 
@@ -450,6 +456,28 @@ package rmc_ref_pkg;
       return lines[line];
     endfunction
 
+    // An uncorrectable tag error placed in the row {bank, set} of a line is met
+    // by the next request accepted to that row, or by the next snoop of it.
+    // The request is answered TAG_ERROR in flow order and the snoop err=1,
+    // also when either is turned away and issued again before its answer.
+    // With row_errors_only set, no other request may be answered TAG_ERROR.
+    function void row_error(logic [LINE_ADDR_BITS-1:0] line, bit by_snoop = 0);
+      if (by_snoop) begin
+        snoop_error_row[line[8:2]] = 1;
+      end else begin
+        request_error_row[line[8:2]] = 1;
+      end
+    endfunction
+
+    function void snoop_answered(logic [LINE_ADDR_BITS-1:0] line, logic err);
+      if (snoop_error_row.exists(line[8:2])) begin
+        if (err !== 1'b1) begin
+          fail($sformatf("snoop of line %h met an uncorrectable tag error and was answered err=0", line));
+        end
+        snoop_error_row.delete(line[8:2]);
+      end
+    endfunction
+
     // a host write while the slice holds no copy
     function void host_write(logic [LINE_ADDR_BITS-1:0] line, logic [LINE_BITS-1:0] old_memory,
                              logic [LINE_BYTES-1:0] mask, logic [LINE_BITS-1:0] data, longint now_ps);
@@ -501,6 +529,10 @@ package rmc_ref_pkg;
       op.accept_ps    = now_ps;
       op.accept_cycle = cycle;
       op.response_ps  = 64'h7FFF_FFFF_FFFF_FFFF;
+      if (request_error_row.exists(op.line()[8:2])) begin
+        op.meets_error = !op.is_reserved();
+        request_error_row.delete(op.line()[8:2]);
+      end
       pending[int'(flow)].push_back(op);
       if (!op.is_reserved()) begin
         void'(history(op.line(), memory));
@@ -530,6 +562,9 @@ package rmc_ref_pkg;
       if (opcode != op.opcode) begin
         fail($sformatf("flow %02h: response opcode %0d, oldest request is %s", flow, opcode, op.describe()));
       end
+      if (op.meets_error && status != STATUS_TAG_ERROR) begin
+        fail($sformatf("request that met an uncorrectable tag error answered status %0d: %s", status, op.describe()));
+      end
       if (op.is_reserved()) begin
         if (status != STATUS_BAD_OPCODE || data != '0) begin
           fail($sformatf("reserved opcode answered status %0d data %h: %s", status, data, op.describe()));
@@ -551,7 +586,7 @@ package rmc_ref_pkg;
           end
         end
         STATUS_TAG_ERROR: begin
-          if (!allow_tag_error) begin
+          if (!allow_tag_error || (row_errors_only && !op.meets_error)) begin
             fail($sformatf("TAG_ERROR without an injected error: %s", op.describe()));
           end
         end
