--- a/tb/rmc_slice_tb.sv
+++ b/tb/rmc_slice_tb.sv
@@ -1310,6 +1310,7 @@
       "errors":   return 180000;
       "limits":   return 21000;
       "resets":   return 90000;
+      "link":     return 30000;
       default:    return 15000;
     endcase
   endfunction
@@ -1824,6 +1825,46 @@
     rst_cfg_n = 1'b1;
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Link outage in the register model
+  // ---------------------------------------------------------------------------
+  // The outage starts for the model when rst_core_n or rst_host_n falls, a few
+  // cycles ahead of host_down, and ends 16 clk_core cycles after
+  // host_fill_ready is first high with both pins released, which is after
+  // host_down has fallen. IRQ_STATUS is therefore not read right after a pin
+  // falls, and bit 2 is cleared only after STATUS bit 9 has read 0.
+  int unsigned link_resets;
+  int          link_wait;
+
+  initial begin
+    link_resets = 0;
+    link_wait   = 0;
+  end
+
+  always @(negedge rst_core_n or negedge rst_host_n) begin
+    link_resets++;
+    if (regs != null) begin
+      regs.host_link(1);
+    end
+  end
+
+  always @(rst_cfg_n) begin
+    if (regs != null && !$isunknown(rst_cfg_n)) begin
+      regs.cfg_reset(!rst_cfg_n);
+    end
+  end
+
+  always @(negedge clk_core) begin
+    if (rst_core_n !== 1'b1 || rst_host_n !== 1'b1) begin
+      link_wait = 0;
+    end else if (link_wait > 0 || host_fill_ready === 1'b1) begin
+      link_wait++;
+    end
+    if (link_wait == 16 && regs != null) begin
+      regs.host_link(0);
+    end
+  end
+
   // ===========================================================================
   // Tests
   // ===========================================================================
@@ -1844,7 +1885,7 @@
     build_pool(3, 6);
     run_limit_cycles = run_bound(test_name);
     power_on();
-    if (!(test_name inside {"workload", "random", "directed", "errors", "limits", "resets", "cfg"})) begin
+    if (!(test_name inside {"workload", "random", "directed", "errors", "limits", "resets", "cfg", "link"})) begin
       abort_bench($sformatf("unknown test %s", test_name));
     end
     tests_go = 1;
@@ -1913,5 +1954,13 @@
       end_run();
     end
   end
+
+  initial begin
+    wait (tests_go);
+    if (test_name == "link") begin
+      test_link();
+      end_run();
+    end
+  end
 
 endmodule
--- a/tb/rmc_slice_tests.svh
+++ b/tb/rmc_slice_tests.svh
@@ -2932,3 +2932,446 @@
     case_end("cfg_reset_divider");
     case_scan_clock_select();
   endtask
+
+  // ===========================================================================
+  // link: link-down interrupt, IRQ_STATUS[2] and IRQ_ENABLE[2]
+  // ===========================================================================
+  localparam logic [31:0] IRQ_LINK = 32'h0000_0004;
+
+  bit          irq_watched;
+  int unsigned irq_watch_number;
+
+  initial begin
+    irq_watched      = 0;
+    irq_watch_number = 0;
+  end
+
+  // STATUS read until bit 9 is low, with no reset pin asserted since the read
+  // began; the model then knows the link is up
+  task automatic wait_link_up(int limit = 200);
+    logic [31:0] value;
+    int unsigned resets;
+    bit          released;
+    int          polls;
+    polls = 0;
+    forever begin
+      resets   = link_resets;
+      released = rst_core_n === 1'b1 && rst_host_n === 1'b1;
+      check_reg(REG_STATUS, value);
+      if (value[9] === 1'b0 && released && resets == link_resets) begin
+        break;
+      end
+      if (++polls > limit) begin
+        abort_bench($sformatf("STATUS bit 9 still high after %0d reads", limit));
+      end
+    end
+    regs.host_link(0);
+  endtask
+
+  // the handler's acknowledge, once the link is up
+  task automatic clear_link_bit();
+    logic [31:0] value;
+    wait_link_up();
+    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
+    check_reg(REG_IRQ_STATUS, value);
+  endtask
+
+  // host_down reaches cfg_irq within a few clk_cfg cycles of the pin
+  task automatic expect_irq_rise(string what);
+    int cycles;
+    cycles = 0;
+    while (cfg_irq !== 1'b1) begin
+      @(negedge cfg_aclk);
+      if (++cycles > 8) begin
+        error($sformatf("cfg_irq still low 8 clk_cfg cycles after %s", what));
+        return;
+      end
+    end
+  endtask
+
+  // cfg_irq held to one level at every clk_cfg cycle while irq_watched is
+  // set; the first miss is reported
+  task automatic watch_irq(logic level, string what);
+    int unsigned number;
+    number      = ++irq_watch_number;
+    irq_watched = 1;
+    fork
+      begin
+        while (irq_watched && number == irq_watch_number) begin
+          @(negedge cfg_aclk);
+          if (irq_watched && number == irq_watch_number && cfg_irq !== level) begin
+            error($sformatf("cfg_irq %b %s", cfg_irq, what));
+            break;
+          end
+        end
+      end
+    join_none
+  endtask
+
+  // A host reset alone in mid-traffic sets IRQ_STATUS[2], which raises
+  // cfg_irq only while IRQ_ENABLE[2] is set.
+  task automatic case_link_down_host_reset();
+    logic [31:0] value;
+
+    case_begin();
+    clear_link_bit();
+    for (int enabled = 0; enabled < 2; enabled++) begin
+      write_reg(REG_IRQ_ENABLE, enabled ? 32'h5 : 32'h1, 4'h1);
+      check_irq();
+      fork
+        random_traffic(200);
+      join_none
+      core_cycles(50 + below(100));
+      fork
+        host_reset_pulse(RESET_NS);
+      join_none
+      wait (rst_host_n === 1'b0);
+      if (enabled) begin
+        expect_irq_rise("a host reset with IRQ_ENABLE[2] set");
+      end else begin
+        watch_irq(1'b0, "during a host reset with IRQ_ENABLE[2] clear");
+      end
+      wait_quiet();
+      host_reset_settle();
+      wait_link_up();
+      irq_watched = 0;
+      check_reg(REG_IRQ_STATUS, value);
+      check_irq();
+
+      write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
+      check_reg(REG_IRQ_STATUS, value);
+      check_irq();
+    end
+    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
+    case_end("link_down_host_reset");
+  endtask
+
+  // A write of 1 to IRQ_STATUS[2] loses to the set while the link is down,
+  // so cfg_irq stays high through it, and clears the bit once the link is up.
+  task automatic case_link_clear_in_outage();
+    logic [31:0] value;
+
+    case_begin();
+    clear_link_bit();
+    write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
+    fork
+      host_reset_pulse(400.0);
+    join_none
+    wait (rst_host_n === 1'b0);
+    expect_irq_rise("a host reset with IRQ_ENABLE[2] set");
+    watch_irq(1'b1, "across a write of 1 to IRQ_STATUS[2] during the outage");
+    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
+    check_reg(REG_IRQ_STATUS, value);
+    irq_watched = 0;
+    check_irq();
+    if (rst_host_n !== 1'b0) begin
+      error("the host reset ended before the write of 1 and the read of IRQ_STATUS");
+    end
+
+    wait (rst_host_n === 1'b1);
+    wait_quiet();
+    host_reset_settle();
+    wait_link_up();
+    check_reg(REG_IRQ_STATUS, value);
+    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
+    check_reg(REG_IRQ_STATUS, value);
+    check_irq();
+    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
+    case_end("link_clear_in_outage");
+  endtask
+
+  // The handler of the interface specification while the host reset is held
+  // far longer than the handler takes: the enable is cleared, STATUS bit 9 is
+  // polled until the link is up, the bit is cleared and the enable set again.
+  // cfg_irq stays low from the cleared enable on.
+  task automatic case_link_handler();
+    logic [31:0] value;
+    int          polls;
+
+    case_begin();
+    clear_link_bit();
+    write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
+    check_irq();
+    fork
+      random_traffic(100);
+    join_none
+    core_cycles(30 + below(30));
+    fork
+      host_reset_pulse(2000.0);
+    join_none
+    wait (rst_host_n === 1'b0);
+    expect_irq_rise("a host reset with IRQ_ENABLE[2] set");
+
+    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
+    check_irq();
+    watch_irq(1'b0, "after the handler cleared IRQ_ENABLE[2]");
+    polls = 0;
+    do begin
+      check_reg(REG_STATUS, value);
+      polls++;
+      if (polls > 2000) begin
+        abort_bench("STATUS bit 9 never fell after a held host reset");
+      end
+    end while (value[9] !== 1'b0);
+    if (polls < 2) begin
+      error("STATUS bit 9 read 0 at the handler's first poll, during a held host reset");
+    end
+    if (rst_host_n !== 1'b1) begin
+      error("STATUS bit 9 read 0 while rst_host_n was asserted");
+    end
+    regs.host_link(0);
+    check_reg(REG_IRQ_STATUS, value);
+    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
+    check_reg(REG_IRQ_STATUS, value);
+    write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
+    check_irq();
+    irq_watched = 0;
+    check_reg(REG_IRQ_ENABLE, value);
+
+    wait_quiet();
+    host_reset_settle();
+    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
+    case_end("link_down_handler");
+  endtask
+
+  // read presented while rst_cfg_n is asserted and taken in the first cycle
+  // after the release; cfg_irq is checked low from the pin's fall on
+  task automatic read_across_cfg_reset(logic [11:0] addr, output logic [31:0] data);
+    int guard;
+
+    @(negedge cfg_aclk);
+    cfg_arvalid = 1'b1;
+    cfg_araddr  = addr;
+    cfg_rready  = 1'b1;
+    fork
+      cfg_reset_pulse(RESET_NS);
+    join_none
+    wait (rst_cfg_n === 1'b0);
+    #(0.001);
+    if (cfg_irq !== 1'b0) begin
+      error("cfg_irq high 1 ps after rst_cfg_n fell");
+    end
+    guard = 0;
+    while (!(rst_cfg_n === 1'b1 && cfg_arready === 1'b1)) begin
+      @(negedge cfg_aclk);
+      if (rst_cfg_n !== 1'b1 && cfg_irq !== 1'b0) begin
+        error("cfg_irq high while rst_cfg_n is asserted");
+      end
+      if (++guard > 200) begin
+        abort_bench("AXI read never accepted after the cfg reset");
+      end
+    end
+    @(negedge cfg_aclk);
+    cfg_arvalid = 1'b0;
+    while (cfg_rvalid !== 1'b1) begin
+      @(negedge cfg_aclk);
+      if (++guard > 400) begin
+        abort_bench("AXI read never answered after the cfg reset");
+      end
+    end
+    data = cfg_rdata;
+    if (cfg_rresp !== RESP_OKAY || data !== regs.read(addr)) begin
+      error($sformatf("register %h read %h with response %b in the first cycle after the cfg reset, expected %h",
+                      addr, data, cfg_rresp, regs.read(addr)));
+    end
+    @(negedge cfg_aclk);
+    cfg_rready = 1'b0;
+  endtask
+
+  // A cfg reset alone in mid-traffic clears both bits, with cfg_irq low from
+  // the pin's fall although the bit and its enable were set.
+  task automatic case_link_cfg_reset();
+    logic [31:0] value;
+
+    case_begin();
+    clear_link_bit();
+    write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
+    host_reset_pulse(RESET_NS);
+    wait_quiet();
+    host_reset_settle();
+    wait_link_up();
+    check_irq();
+    if (cfg_irq !== 1'b1) begin
+      error("cfg_irq low before the cfg reset, with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
+    end
+
+    fork
+      random_traffic(200);
+    join_none
+    core_cycles(40 + below(40));
+    read_across_cfg_reset(REG_IRQ_STATUS, value);
+    check_reg(REG_IRQ_ENABLE, value);
+    check_reg(REG_IRQ_STATUS, value);
+    check_irq();
+    wait_quiet();
+    case_end("link_cfg_reset");
+  endtask
+
+  // A core reset, or all three together, at the minimum length from a random
+  // start. host_down is high through the reset and the link restart, so bit
+  // 2 is set. The core reset keeps IRQ_ENABLE and the cfg reset clears it.
+  task automatic case_link_core_resets(bit all);
+    logic [31:0] value;
+
+    case_begin();
+    for (int round = 0; round < 3; round++) begin
+      clear_link_bit();
+      write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
+      check_irq();
+      fork
+        random_traffic(150);
+      join_none
+      core_cycles(20 + below(200));
+      if (all) begin
+        fork
+          core_reset_pulse(RESET_NS);
+          host_reset_pulse(RESET_NS);
+          cfg_reset_pulse(RESET_NS);
+        join
+      end else begin
+        core_reset_pulse(RESET_NS);
+      end
+      regs.reset_core();
+      wait_ready();
+      wait_quiet();
+      if (all) begin
+        host_reset_settle();
+      end
+      wait_link_up();
+      check_reg(REG_IRQ_STATUS, value);
+      check_reg(REG_IRQ_ENABLE, value);
+      check_irq();
+    end
+    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
+    case_end(all ? "link_all_resets" : "link_core_reset");
+  endtask
+
+  // Software of release 1.3 that writes all ones to IRQ_ENABLE enables bit 2
+  // on release 1.4, and an outage then raises cfg_irq. A write of 1 to
+  // IRQ_ENABLE[2] reads back 1 on release 1.4 and 0 on release 1.3.
+  task automatic case_link_enable_all_ones();
+    logic [31:0] value;
+
+    case_begin();
+    clear_link_bit();
+    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
+    check_reg(REG_IRQ_ENABLE, value);
+    check_irq();
+    host_reset_pulse(RESET_NS);
+    expect_irq_rise("a host reset with all ones written to IRQ_ENABLE");
+    wait_quiet();
+    host_reset_settle();
+    wait_link_up();
+    check_irq();
+    write_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF);
+    check_reg(REG_IRQ_STATUS, value);
+    check_irq();
+
+    write_reg(REG_IRQ_ENABLE, IRQ_LINK, 4'h1);
+    check_reg(REG_IRQ_ENABLE, value);
+    if (value[2] !== 1'b1) begin
+      error("IRQ_ENABLE[2] reads 0 after a write of 1, as on release 1.3");
+    end
+    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
+    case_end("link_enable_all_ones");
+  endtask
+
+  // Bits 0 and 1 and the error counters beside bit 2. A driver that writes 0
+  // to IRQ_ENABLE[2] sees cfg_irq as on release 1.3 through an outage.
+  task automatic case_link_error_bits_kept();
+    logic [LINE_ADDR_BITS-1:0] x;
+    logic [31:0]               value;
+    int unsigned               tag;
+
+    case_begin();
+    clear_link_bit();
+    write_reg(REG_IRQ_ENABLE, 32'h3, 4'h1);
+
+    // corrected error, then an outage
+    x = fresh_line(10, 0);
+    load_line(x, GRANT_E, flows[0]);
+    arm_injection(7'h01);
+    void'(send(OP_PUT, flows[0], line_addr(x, 0), '1, random_line()));
+    wait_quiet();
+    injection_applied();
+    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
+    wait_quiet();
+    expect_status(tag, STATUS_OKAY, "get over a corrected tag error");
+    regs.count(0);
+    check_counters();
+    host_reset_pulse(RESET_NS);
+    wait_quiet();
+    host_reset_settle();
+    wait_link_up();
+    check_counters();
+    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
+    check_counters();
+    write_reg(REG_IRQ_STATUS, 32'h2, 4'h1);
+    check_counters();
+
+    // uncorrectable error, acknowledged during an outage
+    x = fresh_line(11, 1);
+    load_line(x, GRANT_E, flows[0]);
+    arm_injection(7'h06);
+    void'(send(OP_PUT, flows[0], line_addr(x, 0), '1, random_line()));
+    wait_quiet();
+    injection_applied();
+    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
+    wait_quiet();
+    expect_status(tag, STATUS_TAG_ERROR, "get over an uncorrectable tag error");
+    regs.count(1);
+    check_counters();
+    line_lost(x);
+    fork
+      host_reset_pulse(400.0);
+    join_none
+    wait (rst_host_n === 1'b0);
+    #(10.0);
+    check_reg(REG_IRQ_STATUS, value);
+    check_irq();
+    write_reg(REG_IRQ_STATUS, 32'h1, 4'h1);
+    check_reg(REG_IRQ_STATUS, value);
+    check_irq();
+    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
+    check_reg(REG_IRQ_STATUS, value);
+    if (rst_host_n !== 1'b0) begin
+      error("the host reset ended before the acknowledge of bit 0");
+    end
+    wait (rst_host_n === 1'b1);
+    wait_quiet();
+    host_reset_settle();
+    wait_link_up();
+    check_counters();
+    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
+    check_counters();
+    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
+    case_end("link_error_bits_kept");
+  endtask
+
+  // +case=NAME runs one case alone
+  string link_case;
+
+  initial begin
+    link_case = "";
+    void'($value$plusargs("case=%s", link_case));
+  end
+
+  function automatic bit link_case_runs(string name);
+    return link_case == "" || link_case == name;
+  endfunction
+
+  task automatic test_link();
+    calm_host();
+    east_mode             = READY_RANDOM;
+    board.allow_tag_error = 1;
+    build_pool(2, 5);
+
+    if (link_case_runs("link_down_host_reset"))  case_link_down_host_reset();
+    if (link_case_runs("link_clear_in_outage"))  case_link_clear_in_outage();
+    if (link_case_runs("link_down_handler"))     case_link_handler();
+    if (link_case_runs("link_cfg_reset"))        case_link_cfg_reset();
+    if (link_case_runs("link_core_reset"))       case_link_core_resets(0);
+    if (link_case_runs("link_all_resets"))       case_link_core_resets(1);
+    if (link_case_runs("link_enable_all_ones"))  case_link_enable_all_ones();
+    if (link_case_runs("link_error_bits_kept"))  case_link_error_bits_kept();
+  endtask
