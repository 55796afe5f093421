diff --git a/tb/rmc_slice_tb.sv b/tb/rmc_slice_tb.sv
index f496e21..492b956 100644
--- a/tb/rmc_slice_tb.sv
+++ b/tb/rmc_slice_tb.sv
@@ -1087,6 +1087,7 @@ module rmc_slice_tb;
       error($sformatf("snoop answer for line %h has unknown bits", line));
       return;
     end
+    board.snoop_answered(line, err);
     if (err && !(snoop_error_allowed || snoop.reset_lost)) begin
       error($sformatf("snoop answer err=1 for line %h without an injected error or core reset", line));
     end
@@ -1290,7 +1291,7 @@ module rmc_slice_tb;
       "workload": return 21000;
       "random":   return 180000;
       "directed": return 90000;
-      "errors":   return 15000;
+      "errors":   return 40000;
       "limits":   return 21000;
       "resets":   return 90000;
       default:    return 15000;
diff --git a/tb/rmc_slice_tests.svh b/tb/rmc_slice_tests.svh
index 239fe69..7ad9c95 100644
--- a/tb/rmc_slice_tests.svh
+++ b/tb/rmc_slice_tests.svh
@@ -1248,6 +1248,13 @@
       wait_quiet();
     end
 
+    // error status kept while a request or snoop waits
+    case_tag_error_behind_full_entry();
+    case_tag_error_behind_failed_entry();
+    case_tag_error_request_behind();
+    case_snoop_error_without_slot();
+    case_snoop_error_host_reset();
+
     // counter clear and interrupt acknowledge
     write_reg(REG_COUNT_CLEAR, 32'h1, 4'h1);
     check_counters();
@@ -1256,6 +1263,347 @@
     check_counters();
   endtask
 
+  // an uncorrectable error in the way of a line, placed by a put on it in E
+  task automatic break_way(logic [LINE_ADDR_BITS-1:0] line, logic [FLOW_BITS-1:0] flow, logic [6:0] flips);
+    load_line(line, GRANT_E, flow);
+    arm_injection(flips);
+    void'(send(OP_PUT, flow, line_addr(line, 0), '1, random_line()));
+    wait_quiet();
+    injection_applied();
+  endtask
+
+  // youngest entry of a flow full, its fill held
+  task automatic fill_entry(logic [LINE_ADDR_BITS-1:0] line, logic [FLOW_BITS-1:0] flow,
+                            ref int unsigned targets[$]);
+    hold_line[line] = 1;
+    for (int i = 0; i < MISS_TARGETS; i++) begin
+      targets.push_back(send(OP_GET, flow, word_addr(line, i), '0, '0));
+    end
+    wait_read_of(line, 1);
+    core_cycles(20);
+  endtask
+
+  // A get meets an uncorrectable error while the youngest entry of its flow
+  // holds four targets, so it is turned away. It keeps its TAG_ERROR status
+  // at the head of the input queue and is answered after those targets,
+  // with no host read and no effect. A reserved opcode in its place is
+  // answered BAD_OPCODE.
+  task automatic case_tag_error_behind_full_entry();
+    logic [LINE_ADDR_BITS-1:0] x;
+    logic [LINE_ADDR_BITS-1:0] z;
+    logic [2:0]                opcode;
+    logic [1:0]                status;
+    int unsigned               targets[$];
+    int unsigned               tag;
+    int unsigned               reads_before;
+
+    case_begin();
+    board.row_errors_only = 1;
+    for (int round = 0; round < 2; round++) begin
+      opcode = round == 0 ? OP_GET : 3'd5;
+      status = round == 0 ? STATUS_TAG_ERROR : STATUS_BAD_OPCODE;
+      x = fresh_line(25, 1);
+      z = fresh_line(26, 0);
+      targets.delete();
+      break_way(x, flows[0], 7'h06);
+      fill_entry(z, flows[1], targets);
+
+      // the request to x meets the error and waits
+      board.row_error(x);
+      reads_before = reads_of(x);
+      tag = send(opcode, flows[1], line_addr(x, 0), '0, '0);
+      core_cycles(200);
+      if (tag_done(tag)) begin
+        error("request that met a tag error answered ahead of the full entry of its flow");
+      end
+      if (reads_of(x) != reads_before) begin
+        error("request that met an uncorrectable tag error sent a host read");
+      end
+
+      // the entry retires, then the request is answered
+      hold_line[z] = 0;
+      wait_quiet();
+      expect_status(tag, status, "request turned away by a full entry after a tag error");
+      expect_data(tag, '0, "request turned away by a full entry after a tag error");
+      foreach (targets[i]) begin
+        expect_status(targets[i], STATUS_OKAY, "target of the full entry");
+        expect_before(targets[i], tag, "error answer after the targets of the full entry");
+      end
+      if (reads_of(x) != reads_before) begin
+        error("request that met an uncorrectable tag error sent a host read");
+      end
+      regs.count(1);
+      check_counters();
+      line_lost(x);
+      tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
+      wait_quiet();
+      expect_status(tag, STATUS_OKAY, "get of the line lost to the tag error");
+    end
+    board.row_errors_only = 0;
+    case_end("tag_error_behind_full_entry");
+  endtask
+
+  // The request behind a turned-away one issues in the cycle in which that
+  // one is accepted, and must not take its error status. The get of x waits
+  // behind an entry that retires in error once the older entry of its flow
+  // has retired, and a put to a line in E of another flow waits behind it.
+  // The get may be answered TAG_ERROR or, as in release 1.0, as a miss; the
+  // put must write its bytes and be answered OKAY.
+  task automatic case_tag_error_request_behind();
+    logic [LINE_ADDR_BITS-1:0] x;
+    logic [LINE_ADDR_BITS-1:0] a;
+    logic [LINE_ADDR_BITS-1:0] z;
+    logic [LINE_ADDR_BITS-1:0] p;
+    logic [LINE_BITS-1:0]      data;
+    logic [LINE_BITS-1:0]      expected;
+    int unsigned               tag;
+    int unsigned               put_tag;
+    int unsigned               older;
+    int unsigned               failing;
+
+    case_begin();
+    x = fresh_line(32, 1);
+    a = fresh_line(33, 0);
+    z = fresh_line(34, 0);
+    p = fresh_line(35, 0);
+    break_way(x, flows[0], 7'h0A);
+    line_lost(x);
+    load_line(p, GRANT_E, flows[3]);
+    board.allow_host_error = 1;
+    fail_behind(a, z, flows[1], older, failing);
+
+    // the get of x waits, the put waits behind it
+    data     = random_line();
+    expected = merge(memory_of(p), 64'hFF00_FF00_0F0F_F00F, data);
+    void'(send(OP_GET, flows[1], line_addr(x, 0), '0, '0));
+    put_tag  = send(OP_PUT, flows[2], line_addr(p, 0), 64'hFF00_FF00_0F0F_F00F, data);
+    core_cycles(200);
+
+    // both entries retire, then the get is answered and the put goes
+    hold_line[a] = 0;
+    wait_quiet();
+    grant_for_line.delete(z);
+    board.allow_host_error = 0;
+    expect_status(put_tag, STATUS_OKAY, "put behind a get turned away after a tag error");
+    regs.count(1);
+    check_counters();
+    line_lost(x);
+    tag = send(OP_GET, flows[3], line_addr(p, 0), '0, '0);
+    wait_quiet();
+    expect_data(tag, expected, "get after the put behind the turned-away get");
+    case_end("tag_error_request_behind");
+  endtask
+
+  // older entry of a flow held, its youngest entry granted ERROR behind it
+  task automatic fail_behind(logic [LINE_ADDR_BITS-1:0] held, logic [LINE_ADDR_BITS-1:0] failed,
+                             logic [FLOW_BITS-1:0] flow, output int unsigned older, output int unsigned failing);
+    int guard;
+    hold_line[held]        = 1;
+    grant_for_line[failed] = GRANT_ERROR;
+    older   = send(OP_GET, flow, line_addr(held, 0), '0, '0);
+    failing = send(OP_GET, flow, line_addr(failed, 0), '0, '0);
+    wait_read_of(held, 1);
+    wait_read_of(failed, 1);
+    guard = 0;
+    while (read_pending(failed) || (fill_active && fill_current.line == failed)) begin
+      @(negedge clk_host);
+      if (++guard > 2000) begin
+        abort_bench("ERROR fill of the youngest entry never sent");
+      end
+    end
+    core_cycles(40);
+  endtask
+
+  // The same with the youngest entry of the flow retiring in error. Its fill
+  // came with grant ERROR, and it waits for an older entry of its flow, so
+  // it stays closed until that entry retires.
+  task automatic case_tag_error_behind_failed_entry();
+    logic [LINE_ADDR_BITS-1:0] x;
+    logic [LINE_ADDR_BITS-1:0] a;
+    logic [LINE_ADDR_BITS-1:0] z;
+    int unsigned               older;
+    int unsigned               failing;
+    int unsigned               tag;
+    int unsigned               reads_before;
+
+    case_begin();
+    board.row_errors_only = 1;
+    x = fresh_line(27, 0);
+    a = fresh_line(28, 1);
+    z = fresh_line(29, 1);
+    break_way(x, flows[0], 7'h30);
+
+    // older entry held, youngest entry granted ERROR behind it
+    board.allow_host_error = 1;
+    fail_behind(a, z, flows[1], older, failing);
+
+    // the get of x meets the error and waits
+    board.row_error(x);
+    reads_before = reads_of(x);
+    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
+    core_cycles(200);
+    if (tag_done(failing) || tag_done(tag)) begin
+      error("answer ahead of the older entry of the flow");
+    end
+    if (reads_of(x) != reads_before) begin
+      error("get that met an uncorrectable tag error sent a host read");
+    end
+
+    // both entries retire, then the get is answered
+    hold_line[a] = 0;
+    wait_quiet();
+    grant_for_line.delete(z);
+    board.allow_host_error = 0;
+    expect_status(older, STATUS_OKAY, "older entry of the flow");
+    expect_status(failing, STATUS_HOST_ERROR, "entry granted ERROR");
+    expect_status(tag, STATUS_TAG_ERROR, "get turned away by an entry retiring in error after a tag error");
+    expect_data(tag, '0, "get turned away by an entry retiring in error after a tag error");
+    expect_before(older, failing, "older entry first");
+    expect_before(failing, tag, "HOST_ERROR ahead of TAG_ERROR");
+    if (reads_of(x) != reads_before) begin
+      error("get that met an uncorrectable tag error sent a host read");
+    end
+    regs.count(1);
+    check_counters();
+    line_lost(x);
+    tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
+    wait_quiet();
+    expect_status(tag, STATUS_OKAY, "get of the line lost to the tag error");
+    board.row_errors_only = 0;
+    case_end("tag_error_behind_failed_entry");
+  endtask
+
+  // An INVALIDATE of a line in M meets an uncorrectable error in another way
+  // of its row while both eviction slots hold write-backs that the host
+  // keeps waiting. It waits at the head of the FIFO for a slot and is then
+  // answered hit, dirty and err, with the line's data on host_wb.
+  task automatic case_snoop_error_without_slot();
+    logic [LINE_ADDR_BITS-1:0] x;
+    logic [LINE_ADDR_BITS-1:0] k;
+    logic [LINE_BITS-1:0]      data;
+    logic [2:0]                answer;
+    int unsigned               tags[$];
+    int unsigned               tag;
+    int unsigned               number;
+
+    case_begin();
+    x = fresh_line(31, 0);
+    k = fresh_line(31, 0);
+    data = random_line();
+    tag  = send(OP_PUT, flows[0], line_addr(x, 0), '1, data);
+    wait_done(tag);
+    wait_quiet();
+    break_way(k, flows[1], 7'h41);
+
+    // both slots taken by dirty victims, their write-backs held
+    for (int s = 0; s < EVICT_SLOTS; s++) begin
+      for (int i = 0; i < WAYS; i++) begin
+        void'(send(OP_PUT, flows[i % 4], line_addr(fresh_line(35 + s, 1), 0), '1, random_line()));
+      end
+    end
+    wait_quiet();
+    host_wb_mode = READY_NEVER;
+    for (int s = 0; s < EVICT_SLOTS; s++) begin
+      tags.push_back(send(OP_GET, flows[s], line_addr(fresh_line(35 + s, 1), 0), '0, '0));
+    end
+    foreach (tags[i]) begin
+      wait_done(tags[i], 3000);
+    end
+    core_cycles(20);
+
+    // the snoop meets the error and waits for a slot
+    board.row_error(x, 1);
+    if (!queue_snoop(1, x)) begin
+      error($sformatf("snoop of line %h refused by the host model", x));
+    end
+    number = snoop_number;
+    host_cycles(200);
+    if (snoop_answer.exists(number)) begin
+      error("snoop of a line in M answered while both eviction slots were taken");
+    end
+
+    // slots free, then the snoop is answered
+    host_wb_mode = READY_ALWAYS;
+    wait_answer(number, answer);
+    if (answer !== 3'b111) begin
+      error($sformatf("snoop that met an uncorrectable tag error and waited for a slot answered %b, expected hit, dirty and err",
+                      answer));
+    end
+    wait_quiet();
+    if (memory_of(x) !== data) begin
+      error("snoop write-back lacks the put's data");
+    end
+    regs.count(1);
+    check_counters();
+    line_lost(k);
+    tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
+    wait_quiet();
+    expect_data(tag, data, "get after the snoop took the line");
+    case_end("snoop_error_without_slot");
+  endtask
+
+  // A snoop meets an uncorrectable error, and a host reset takes the link
+  // down before the snoop issues again, which drops it with the FIFO. The
+  // reset falls within the host cycle after the edge that takes the snoop,
+  // and the sweep takes the snoop at each sixteenth of the core period
+  // against clk_core. The hits behind the snoop are served while the link is
+  // down, and the next snoop is answered from its own row with err=0.
+  task automatic case_snoop_error_host_reset();
+    logic [LINE_ADDR_BITS-1:0] x;
+    logic [LINE_ADDR_BITS-1:0] h;
+    logic [LINE_ADDR_BITS-1:0] y;
+    logic [2:0]                answer;
+    int unsigned               tags[$];
+    real                       phase;
+
+    case_begin();
+    for (int offset = 0; offset < 16; offset++) begin
+      x = fresh_line(40 + offset % 8, offset % 2);
+      h = fresh_line(48 + offset % 8, 0);
+      y = fresh_line(56 + offset % 8, 1);
+      load_line(h, GRANT_E, flows[1]);
+      load_line(y, GRANT_E, flows[2]);
+      break_way(x, flows[0], 7'h03);
+
+      // Snoop taken at the host edge of the chosen phase, reset 0.05 to 0.95 ns
+      // later. clk_core rises at 0.001 ns plus half a period, then each period.
+      do begin
+        @(negedge clk_host);
+        phase = $realtime + host_period_ns / 2.0 - 0.001 - core_period_ns / 2.0;
+        phase = phase - core_period_ns * $floor(phase / core_period_ns);
+      end while (int'($floor(phase * 16.0 / core_period_ns)) != offset);
+      if (!queue_snoop(1, x)) begin
+        error($sformatf("snoop of line %h refused by the host model", x));
+      end
+      @(posedge clk_host);
+      fork
+        host_reset_pulse(RESET_NS);
+      join_none
+      #(2.0);
+      tags.delete();
+      for (int i = 0; i < 4; i++) begin
+        tags.push_back(send(OP_GET, flows[3], line_addr(h, 0), '0, '0));
+      end
+      core_cycles(40);
+      if (!tag_done(tags[3])) begin
+        error($sformatf("hits not served while the host link was down, reset %0d", offset));
+      end
+
+      // a snoop of another set once the link is up
+      #(RESET_NS + 20.0);
+      snoop_and_wait(1, y, answer);
+      if (answer !== 3'b100) begin
+        error($sformatf("INVALIDATE of a line in E after the host reset answered %b, expected hit, reset %0d",
+                        answer, offset));
+      end
+      host_reset_settle();
+      regs.count(1);
+      check_counters();
+      line_lost(x);
+    end
+    case_end("snoop_error_host_reset");
+  endtask
+
   // ===========================================================================
   // limits: full structures
   // ===========================================================================
