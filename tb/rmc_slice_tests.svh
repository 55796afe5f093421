// -----------------------------------------------------------------------------
// rmc_slice_tests.svh : runs and directed cases of the slice testbench
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Shared steps
  // ===========================================================================
  int unsigned fresh_count;

  initial begin
    fresh_count = 0;
  end

  // a line that no earlier case touched, in the given set and bank
  function automatic logic [LINE_ADDR_BITS-1:0] fresh_line(int unsigned set, int unsigned bank);
    fresh_count++;
    return make_line(32'h0010_0000 + fresh_count * 32'h0000_1F31, set, bank, fresh_count % 4);
  endfunction

  function automatic logic [ADDR_BITS-1:0] word_addr(logic [LINE_ADDR_BITS-1:0] line, int unsigned word);
    return {line, 3'(word), 3'(below(8))};
  endfunction

  function automatic logic [LINE_BITS-1:0] merge(logic [LINE_BITS-1:0] old, logic [LINE_BYTES-1:0] mask,
                                                 logic [LINE_BITS-1:0] data);
    logic [LINE_BITS-1:0] bits;
    bits = expand_mask(mask);
    return (old & ~bits) | (data & bits);
  endfunction

  // bring a line in with the given grant and wait until all is quiet
  task automatic load_line(logic [LINE_ADDR_BITS-1:0] line, logic [1:0] grant, logic [FLOW_BITS-1:0] flow);
    int unsigned tag;
    grant_for_line[line] = grant;
    tag = send(OP_GET, flow, line_addr(line, 0), '0, '0);
    wait_done(tag);
    wait_quiet();
    grant_for_line.delete(line);
  endtask

  // a put that leaves the line dirty
  task automatic dirty_line(logic [LINE_ADDR_BITS-1:0] line, logic [FLOW_BITS-1:0] flow);
    int unsigned tag;
    tag = send(OP_PUT, flow, line_addr(line, 0), rand64(), random_line());
    wait_done(tag);
    wait_quiet();
  endtask

  task automatic snoop_and_wait(bit invalidate, logic [LINE_ADDR_BITS-1:0] line, output logic [2:0] answer);
    int unsigned number;
    int          guard;
    while (!queue_snoop(invalidate, line)) begin
      @(negedge clk_host);
    end
    number = snoop_number;
    guard  = 0;
    while (!snoop_answer.exists(number)) begin
      @(negedge clk_host);
      if (++guard > 20000) begin
        abort_bench($sformatf("snoop of line %h never answered", line));
      end
    end
    answer = snoop_answer[number];
  endtask

  function automatic int unsigned reads_of(logic [LINE_ADDR_BITS-1:0] line);
    return read_kind_of.exists(line) ? read_kind_of[line].size() : 0;
  endfunction

  task automatic wait_read_of(logic [LINE_ADDR_BITS-1:0] line, int unsigned count, int limit = 20000);
    int guard;
    guard = 0;
    while (reads_of(line) < count) begin
      @(negedge clk_host);
      if (++guard > limit) begin
        abort_bench($sformatf("no host read for line %h", line));
      end
    end
  endtask

  function automatic void calm_host();
    host_req_mode      = READY_ALWAYS;
    host_wb_mode       = READY_ALWAYS;
    host_snp_rsp_mode  = READY_ALWAYS;
    fill_delay_min     = 4;
    fill_delay_max     = 12;
    snoop_percent      = 0;
    host_write_percent = 0;
    grant_error_percent = 0;
  endfunction

  function automatic void busy_host();
    host_req_mode       = READY_RANDOM;
    host_wb_mode        = READY_RANDOM;
    host_snp_rsp_mode   = READY_RANDOM;
    host_ready_percent  = 70;
    fill_delay_min      = 4;
    fill_delay_max      = 80;
    snoop_percent       = 4;
    host_write_percent  = 40;
    grant_error_percent = 2;
    board.allow_host_error = 1;
  endfunction

  // ===========================================================================
  // workload: back-to-back get hits
  // ===========================================================================
  task automatic test_workload();
    logic [LINE_ADDR_BITS-1:0] hot[$];
    int unsigned               reads_before;
    int unsigned               tag;
    int                        first;
    int                        last;
    int                        total;
    real                       rate;

    calm_host();
    east_mode = READY_ALWAYS;
    for (int set = 0; set < SETS; set += 2) begin
      hot.push_back(fresh_line(set, 0));
      hot.push_back(fresh_line(set + 1, 1));
    end
    foreach (hot[i]) begin
      void'(send(OP_GET, flows[i % 4], line_addr(hot[i], 0), '0, '0));
    end
    wait_quiet();
    reads_before = reads_seen;

    // isolated hits
    latency_enable = 1;
    for (int i = 0; i < 24; i++) begin
      tag = send(OP_GET, flows[i % 4], line_addr(hot[below(hot.size())], below(64)), '0, '0);
      wait_done(tag);
      core_cycles(3);
    end

    // sustained hits
    for (int i = 0; i < 4000; i++) begin
      void'(send(OP_GET, flows[below(4)], line_addr(hot[below(hot.size())], below(64)), random_line()[63:0], '0));
    end
    wait_quiet();
    latency_enable = 0;
    if (reads_seen != reads_before) begin
      error($sformatf("%0d host reads during the hit workload", reads_seen - reads_before));
    end

    total = east_seen_cycle.size();
    first = total - 4000 + 200;
    last  = total - 200;
    rate  = real'(last - first) / real'(east_seen_cycle[last] - east_seen_cycle[first]);
    $display("FIGURE get_hits_per_cycle %0.4f", rate);
    $display("FIGURE get_hit_latency_cycles %0d", max_latency);
    if (rate < 1.0) begin
      error($sformatf("get hits per cycle %0.4f below 1", rate));
    end
    if (max_latency > 7) begin
      error($sformatf("get hit latency %0d cycles above 7", max_latency));
    end

    // mixed traffic on the same lines for a realistic activity
    pool = hot;
    random_traffic(1500, 25, 15);
  endtask

  // ===========================================================================
  // random: traffic with random east ready, host backpressure and snoops
  // ===========================================================================
  task automatic test_random();
    busy_host();
    east_mode          = READY_RANDOM;
    east_ready_percent = 60;
    west_idle_percent  = 10;

    // each seed meets the lines differently: few hot lines, evictions, many flows
    case (seed % 3)
      0: begin
        build_pool(2, 4);
      end
      1: begin
        build_pool(3, 6);
        for (int i = 0; i < 3; i++) begin
          pool.push_back(fresh_line(40 + i, i % 2));
        end
      end
      default: begin
        build_pool(4, 7);
        build_flows(8);
      end
    endcase
    case_begin();
    random_traffic(3000);

    // response buffer full for a while, then drained
    east_mode = READY_NEVER;
    random_traffic_cycles(300);
    east_mode = READY_RANDOM;
    random_traffic(1500);

    // write-backs stalled
    host_wb_mode = READY_NEVER;
    random_traffic_cycles(400);
    host_wb_mode = READY_RANDOM;

    // bursts without idle cycles, mostly writes
    east_ready_percent = 90;
    west_idle_percent  = 0;
    random_traffic(2000, 40, 25);
    wait_quiet();
    board.settle_all();
    case_end("east_ready_random");
  endtask

  // ===========================================================================
  // directed: review findings and second-review fixes
  // ===========================================================================
  task automatic case_turn_away_order();
    logic [LINE_ADDR_BITS-1:0] lines[$];
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] y;
    int unsigned               get_x;
    int unsigned               put_x;
    int unsigned               get_y;
    int unsigned               base;
    logic [LINE_BITS-1:0]      original;
    logic [31:0]               status_value;

    case_begin();

    // full miss file: the next miss and every flow behind it wait
    y = fresh_line(50, 1);
    load_line(y, GRANT_E, flows[1]);
    base = reads_seen;
    hold_all_fills = 1;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      lines.push_back(fresh_line(i * 2, 0));
      void'(send(OP_GET, flows[i % 4], line_addr(lines[i], below(64)), '0, '0));
    end
    lines.push_back(fresh_line(61, 0));
    void'(send(OP_GET, flows[0], line_addr(lines[MISS_ENTRIES], 0), '0, '0));
    get_y = send(OP_GET, flows[2], line_addr(y, 0), '0, '0);
    void'(send(OP_PUT, flows[0], line_addr(lines[0], 0), 64'hFF, random_line()));
    wait_reads(base + MISS_ENTRIES);
    core_cycles(300);
    if (reads_seen != base + MISS_ENTRIES) begin
      error($sformatf("%0d host reads with a full miss file of %0d", reads_seen - base, MISS_ENTRIES));
    end
    check_reg(REG_STATUS, status_value);
    if (status_value[4:0] != 5'(MISS_ENTRIES)) begin
      error($sformatf("STATUS live entries %0d with a full miss file", status_value[4:0]));
    end
    if (tag_done(get_y)) begin
      error("a hit behind a turned-away request was answered first");
    end
    hold_all_fills = 0;
    wait_quiet();

    // a put behind a get target of the same line waits, and the get misses its data
    x = fresh_line(52, 0);
    original = memory_of(x);
    hold_line[x] = 1;
    get_x = send(OP_GET, flows[0], line_addr(x, 0), '0, '0);
    put_x = send(OP_PUT, flows[1], line_addr(x, 0), '1, random_line());
    get_y = send(OP_GET, flows[2], line_addr(y, 0), '0, '0);
    wait_read_of(x, 1);
    core_cycles(100);
    hold_line[x] = 0;
    wait_quiet();
    expect_status(get_x, STATUS_OKAY, "get ahead of a put");
    expect_data(get_x, original, "get ahead of a put");
    expect_status(put_x, STATUS_OKAY, "put behind a get target");
    expect_before(get_x, put_x, "get ahead of a put");

    // a put behind an atomic target of a pending put entry waits as well
    for (int round = 0; round < 2; round++) begin
      logic [LINE_BITS-1:0] first_data;
      logic [LINE_BITS-1:0] expected;
      int unsigned          put_first;
      int unsigned          add_x;
      int unsigned          put_late;
      x = fresh_line(54 + round, 0);
      first_data = random_line();
      expected   = merge(memory_of(x), 64'h0000_0000_00FF_00FF, first_data);
      hold_line[x] = 1;
      put_first = send(OP_PUT, flows[3], line_addr(x, 0), 64'h0000_0000_00FF_00FF, first_data);
      add_x     = send(round == 0 ? OP_ADD : OP_CAS, flows[1], {x, 3'd2, 3'd0}, '0, random_line());
      put_late  = send(OP_PUT, flows[2], line_addr(x, 0), '1, random_line());
      wait_read_of(x, 1);
      core_cycles(80);
      hold_line[x] = 0;
      wait_quiet();
      expect_data(add_x, {448'b0, expected[191:128]}, "atomic between two puts of a pending line");
      expect_before(add_x, put_late, "put behind an atomic target");
    end
    case_end("turn_away_order");
  endtask

  task automatic case_put_fill_evict();
    logic [LINE_ADDR_BITS-1:0] set_lines[$];
    logic [LINE_ADDR_BITS-1:0] z;
    logic [LINE_BITS-1:0]      data;
    logic [LINE_BYTES-1:0]     mask;
    logic [LINE_BITS-1:0]      expected;
    logic [2:0]                answer;
    int unsigned               tag;
    int unsigned               wb_before;

    case_begin();
    for (int i = 0; i < 2 * WAYS + 1; i++) begin
      set_lines.push_back(fresh_line(33, 1));
    end

    // put to an uncached line, then push it out of its set
    mask     = 64'h00FF_0000_F0F0_00FF;
    data     = random_line();
    expected = merge(memory_of(set_lines[0]), mask, data);
    tag = send(OP_PUT, flows[0], line_addr(set_lines[0], 0), mask, data);
    wait_done(tag);
    wait_quiet();
    wb_before = writebacks_seen;
    for (int i = 1; i < set_lines.size(); i++) begin
      tag = send(OP_GET, flows[1], line_addr(set_lines[i], 0), '0, '0);
      wait_done(tag);
    end
    wait_quiet();
    if (writebacks_seen == wb_before) begin
      error("the dirty line was not written back when it was evicted");
    end
    if (memory_of(set_lines[0]) !== expected) begin
      error("host memory lacks the put bytes after the eviction");
    end
    tag = send(OP_GET, flows[2], line_addr(set_lines[0], 0), '0, '0);
    wait_done(tag);
    expect_data(tag, expected, "get after the put's eviction");

    // a snoop after the fill returns the dirty data
    z        = fresh_line(34, 0);
    data     = random_line();
    expected = merge(memory_of(z), '1, data);
    tag = send(OP_PUT, flows[3], line_addr(z, 0), '1, data);
    wait_done(tag);
    wait_quiet();
    snoop_and_wait(1, z, answer);
    if (answer[2:1] != 2'b11) begin
      error($sformatf("snoop of a line filled under a put answered hit %b dirty %b", answer[2], answer[1]));
    end
    if (memory_of(z) !== expected) begin
      error("snoop write-back lacks the put bytes");
    end
    wait_quiet();
    case_end("put_fill_evict");
  endtask

  task automatic case_put_behind_flow_miss();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] y;
    logic [LINE_BITS-1:0]      data;
    int unsigned               get_x;
    int unsigned               put_y;
    int unsigned               get_y;

    case_begin();
    x = fresh_line(36, 0);
    y = fresh_line(37, 1);
    load_line(y, GRANT_E, flows[1]);
    hold_line[x] = 1;
    data  = random_line();
    get_x = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    put_y = send(OP_PUT, flows[1], line_addr(y, 0), 64'hFFFF_0000_0000_FFFF, data);
    get_y = send(OP_GET, flows[1], line_addr(y, 0), '0, '0);
    wait_read_of(x, 1);
    core_cycles(150);
    if (tag_done(put_y)) begin
      error("put answered ahead of the miss of its flow");
    end
    hold_line[x] = 0;
    wait_quiet();
    expect_before(get_x, put_y, "put behind a miss of its flow");
    expect_data(get_y, merge(memory_of(y), 64'hFFFF_0000_0000_FFFF, data), "get after the put in its flow");
    case_end("put_behind_flow_miss");
  endtask

  task automatic case_miss_behind_writeback();
    logic [LINE_ADDR_BITS-1:0] set_lines[$];
    logic [LINE_BITS-1:0]      data;
    logic [LINE_BITS-1:0]      expected;
    int unsigned               tag;
    int unsigned               reads_before;

    case_begin();
    for (int i = 0; i < WAYS + 1; i++) begin
      set_lines.push_back(fresh_line(38, 0));
    end
    data     = random_line();
    expected = merge(memory_of(set_lines[0]), '1, data);
    tag = send(OP_PUT, flows[0], line_addr(set_lines[0], 0), '1, data);
    wait_done(tag);
    wait_quiet();

    // the set's other lines push the dirty line out while write-backs are stalled
    host_wb_mode = READY_NEVER;
    for (int i = 1; i < set_lines.size(); i++) begin
      tag = send(OP_GET, flows[1], line_addr(set_lines[i], 0), '0, '0);
      wait_done(tag);
    end
    core_cycles(60);
    if (host_wb_valid !== 1'b1) begin
      error("no write-back of the dirty victim is offered");
    end
    reads_before = reads_of(set_lines[0]);
    tag = send(OP_GET, flows[2], line_addr(set_lines[0], 0), '0, '0);
    core_cycles(300);
    if (reads_of(set_lines[0]) != reads_before) begin
      error("a miss read its line while the line's write-back was still held");
    end
    if (tag_done(tag)) begin
      error("a get was answered while its line's write-back was still held");
    end
    host_wb_mode = READY_RANDOM;
    wait_quiet();
    expect_data(tag, expected, "get behind the write-back");
    case_end("miss_behind_writeback");
  endtask

  task automatic case_atomic_after_shared_fill();
    logic [LINE_ADDR_BITS-1:0] a;
    logic [LINE_BITS-1:0]      operand;
    logic [LINE_BITS-1:0]      original;
    logic [LINE_BITS-1:0]      updated;
    int unsigned               get_a;
    int unsigned               add_a;
    int unsigned               check_a;

    case_begin();
    a       = fresh_line(39, 1);
    original  = memory_of(a);
    operand = random_line();
    grant_for_line[a] = GRANT_S;
    hold_line[a]      = 1;
    get_a = send(OP_GET, flows[0], line_addr(a, 0), '0, '0);
    add_a = send(OP_ADD, flows[1], {a, 3'd5, 3'd0}, '0, operand);
    wait_read_of(a, 1);
    core_cycles(60);
    hold_line[a] = 0;
    wait_quiet();
    grant_for_line.delete(a);
    check_a = send(OP_GET, flows[2], line_addr(a, 0), '0, '0);
    wait_quiet();
    updated = original;
    updated[64*5 +: 64] = original[64*5 +: 64] + operand[63:0];
    expect_data(get_a, original, "get with a shared fill");
    expect_data(add_a, {448'b0, original[64*5 +: 64]}, "atomic after a shared fill");
    expect_data(check_a, updated, "get after the atomic");
    if (reads_of(a) != 2 || read_kind_of[a][0] != HREQ_READ_SHARED || read_kind_of[a][1] != HREQ_READ_OWN) begin
      error($sformatf("expected a shared read then an ownership read of the line, saw %0d reads", reads_of(a)));
    end
    case_end("atomic_after_shared_fill");
  endtask

  task automatic case_same_set_tag_write();
    logic [LINE_ADDR_BITS-1:0] p;
    logic [LINE_ADDR_BITS-1:0] q;
    logic [LINE_ADDR_BITS-1:0] r;
    int unsigned               tag;

    case_begin();
    p = fresh_line(41, 0);
    q = fresh_line(41, 0);
    r = fresh_line(41, 0);
    load_line(p, GRANT_E, flows[0]);
    load_line(q, GRANT_S, flows[0]);

    // state change of one way, then reads of the row right behind it
    for (int round = 0; round < 4; round++) begin
      void'(send(OP_PUT, flows[0], line_addr(p, 0), rand64(), random_line()));
      void'(send(OP_GET, flows[0], line_addr(q, 0), '0, '0));
      void'(send(OP_GET, flows[0], line_addr(p, 0), '0, '0));
      void'(send(OP_SWAP, flows[0], word_addr(p, round), '0, random_line()));
      void'(send(OP_GET, flows[1], line_addr(p, 0), '0, '0));
    end
    wait_quiet();

    // allocation in the row, then a hit in the same row
    void'(send(OP_GET, flows[2], line_addr(r, 0), '0, '0));
    void'(send(OP_GET, flows[2], line_addr(q, 0), '0, '0));
    void'(send(OP_PUT, flows[2], line_addr(r, 0), rand64(), random_line()));
    void'(send(OP_GET, flows[2], line_addr(r, 0), '0, '0));
    tag = send(OP_GET, flows[2], line_addr(p, 0), '0, '0);
    wait_quiet();
    case_end("same_set_tag_write");
  endtask

  task automatic case_second_entry_put();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] y;
    logic [LINE_BITS-1:0]      first_data;
    logic [LINE_BITS-1:0]      second_data;
    logic [LINE_BITS-1:0]      expected;
    int unsigned               put_first;
    int unsigned               get_y;
    int unsigned               put_second;
    int unsigned               tag;

    case_begin();
    x = fresh_line(43, 1);
    y = fresh_line(44, 0);
    hold_line[x] = 1;
    hold_line[y] = 1;
    first_data  = random_line();
    second_data = random_line();
    expected    = merge(merge(memory_of(x), 64'h0000_0000_FFFF_FFFF, first_data), 64'hFFFF_0000_0000_0000, second_data);
    put_first  = send(OP_PUT, flows[2], line_addr(x, 0), 64'h0000_0000_FFFF_FFFF, first_data);
    get_y      = send(OP_GET, flows[1], line_addr(y, 0), '0, '0);
    put_second = send(OP_PUT, flows[1], line_addr(x, 0), 64'hFFFF_0000_0000_0000, second_data);
    wait_read_of(x, 1);
    wait_read_of(y, 1);
    core_cycles(100);
    hold_line[x] = 0;
    wait_done(put_first);
    core_cycles(100);
    hold_line[y] = 0;
    wait_quiet();
    expect_before(get_y, put_second, "second put behind its flow");
    tag = send(OP_GET, flows[3], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_data(tag, expected, "line with puts of two entries");
    case_end("second_entry_put");
  endtask

  task automatic case_mask_after_snoop();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] y;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    int unsigned               put_x;
    int unsigned               tag;

    case_begin();

    // put on an E line waits for its flow, and a snoop takes the line first
    x = fresh_line(45, 0);
    y = fresh_line(46, 1);
    load_line(x, GRANT_E, flows[0]);
    hold_line[y] = 1;
    data  = random_line();
    void'(send(OP_GET, flows[1], line_addr(y, 0), '0, '0));
    put_x = send(OP_PUT, flows[1], line_addr(x, 0), '1, data);
    wait_read_of(y, 1);
    core_cycles(40);
    snoop_and_wait(1, x, answer);
    if (answer != 3'b110) begin
      error($sformatf("snoop of a line with a put pending answered %b, expected hit and dirty", answer));
    end
    if (memory_of(x) !== data) begin
      error("snoop write-back lacks the bytes of the waiting put");
    end
    host_write_line(x);
    hold_line[y] = 0;
    wait_quiet();
    tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_data(tag, memory_of(x), "get after the snoop took the line");

    // the mask of an ownership fill is cleared, so a later fill keeps host data
    x = fresh_line(47, 0);
    tag = send(OP_PUT, flows[3], line_addr(x, 0), 64'h0F0F, random_line());
    wait_quiet();
    snoop_and_wait(1, x, answer);
    host_write_line(x);
    grant_for_line[x] = GRANT_E;
    tag = send(OP_GET, flows[3], line_addr(x, 0), '0, '0);
    wait_quiet();
    grant_for_line.delete(x);
    expect_data(tag, memory_of(x), "refill after a snoop");
    case_end("mask_after_snoop");
  endtask

  // snoop answer for a victim whose write-back leaves around the snoop
  task automatic wait_answer(int unsigned number, output logic [2:0] answer);
    int guard;
    guard = 0;
    while (!snoop_answer.exists(number)) begin
      @(negedge clk_host);
      if (++guard > 20000) begin
        abort_bench($sformatf("snoop %0d never answered", number));
      end
    end
    answer = snoop_answer[number];
  endtask

  // gets to new lines of the set until the dirty line shows on host_wb
  task automatic evict_to_buffer(logic [LINE_ADDR_BITS-1:0] line, int unsigned set, int unsigned bank);
    int unsigned tag;
    int          guard;
    guard = 0;
    while (!(host_wb_valid === 1'b1 && host_wb_addr == line)) begin
      tag = send(OP_GET, flows[1], line_addr(fresh_line(set, bank), 0), '0, '0);
      wait_done(tag);
      core_cycles(30);
      if (++guard > 4 * WAYS) begin
        abort_bench($sformatf("line %h never left its set", line));
      end
    end
  endtask

  task automatic case_snoop_meets_leaving_writeback();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    int unsigned               tag;
    int unsigned               number;
    int unsigned               met;
    int unsigned               missed;

    case_begin();
    met    = 0;
    missed = 0;

    // the write-back is let go a growing number of host cycles after the snoop
    for (int offset = 0; offset < 16; offset++) begin
      x    = fresh_line(1 + offset % 2, 1);
      data = random_line();
      tag  = send(OP_PUT, flows[0], line_addr(x, 0), '1, data);
      wait_done(tag);
      wait_quiet();
      host_wb_mode = READY_NEVER;
      evict_to_buffer(x, 1 + offset % 2, 1);
      void'(queue_snoop(1, x));
      number = snoop_number;
      while (snoop_queue.size() != 0) begin
        @(negedge clk_host);
      end
      host_cycles(offset);
      host_wb_mode = READY_ALWAYS;
      wait_answer(number, answer);
      case (answer)
        3'b110:  met++;
        3'b000:  missed++;
        default: error($sformatf("snoop of a victim leaving the eviction buffer answered %b (offset %0d)",
                                 answer, offset));
      endcase
      if (memory_of(x) !== data) begin
        error("the victim's write-back lacks its data");
      end
      wait_quiet();
    end

    // the latest releases must meet the line in its slot
    if (met < 4) begin
      error($sformatf("only %0d of 16 snoops met the victim in the eviction buffer", met));
    end
    tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_data(tag, data, "get after the victim left");
    case_end("snoop_meets_leaving_writeback");
  endtask

  // an INVALIDATE sent as early as H3 allows after an S fill acts after the fill
  task automatic case_fill_before_snoop_order();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [2:0]                answer;
    int unsigned               tag;
    int unsigned               number;
    int unsigned               reads_before;

    case_begin();
    for (int round = 0; round < 8; round++) begin
      x = fresh_line(3, 1);
      grant_for_line[x] = GRANT_S;
      tag = send(OP_GET, flows[round % 4], line_addr(x, 0), '0, '0);
      while (!(fill_active && fill_current.line == x)) begin
        @(negedge clk_host);
      end
      host_cycles(round / 4);
      while (!queue_snoop(1, x)) begin
        @(negedge clk_host);
      end
      number = snoop_number;
      wait_answer(number, answer);
      wait_done(tag);
      wait_quiet();
      grant_for_line.delete(x);
      if (answer !== 3'b100) begin
        error($sformatf("INVALIDATE right after an S fill answered %b, expected hit", answer));
      end

      // A get replayed after the snoop misses and reads the line again, which
      // shows that the snoop took it. Without that read the line must be gone.
      reads_before = reads_of(x);
      if (reads_before == 1) begin
        tag = send(OP_GET, flows[(round + 1) % 4], line_addr(x, 0), '0, '0);
        wait_done(tag);
        wait_quiet();
        if (reads_of(x) != reads_before + 1) begin
          error($sformatf("line %h still held after the INVALIDATE that followed its fill", x));
        end
      end else if (reads_before != 2) begin
        error($sformatf("%0d host reads of line %h for one get", reads_before, x));
      end
    end
    case_end("fill_before_snoop_order");
  endtask

  // a put that joins an owned entry on an E line makes the line dirty
  task automatic case_put_joins_owned_entry();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] y;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    int unsigned               tag;
    int                        guard;

    case_begin();
    x = fresh_line(4, 1);
    y = fresh_line(5, 1);

    // the older get of the flow keeps the entry of x live after its fill
    hold_line[y] = 1;
    void'(send(OP_GET, flows[0], line_addr(y, 0), '0, '0));
    wait_read_of(y, 1);

    // an empty put mask leaves the line in E after its ownership fill
    void'(send(OP_PUT, flows[0], line_addr(x, 0), '0, random_line()));
    wait_read_of(x, 1);
    guard = 0;
    while (!fills_done_of.exists(x)) begin
      @(negedge clk_host);
      if (++guard > 2000) begin
        abort_bench("ownership fill of the put never sent");
      end
    end
    core_cycles(30);
    data = random_line();
    tag  = send(OP_PUT, flows[0], line_addr(x, 0), '1, data);
    core_cycles(40);
    hold_line[y] = 0;
    wait_done(tag);
    wait_quiet();

    snoop_and_wait(1, x, answer);
    if (answer !== 3'b110) begin
      error($sformatf("snoop after a put joined the entry of an E line answered %b, expected hit and dirty",
                      answer));
    end
    if (memory_of(x) !== data) begin
      error("snoop write-back lacks the bytes of the put that joined the entry");
    end
    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_data(tag, data, "get after the snoop");
    case_end("put_joins_owned_entry");
  endtask

  // a dirty victim waits while the host link is down, so it is not dropped
  task automatic case_victim_waits_for_link();
    logic [LINE_ADDR_BITS-1:0] held[$];
    logic [LINE_ADDR_BITS-1:0] owned[$];
    logic [LINE_BITS-1:0]      data[$];
    logic [LINE_BITS-1:0]      held_data[$];
    int unsigned               tags[$];
    int unsigned               tag;
    int unsigned               reads_before;

    case_begin();
    for (int i = 0; i < WAYS + EVICT_SLOTS; i++) begin
      held.push_back(fresh_line(6, 1));
    end
    for (int i = 0; i < WAYS + 1; i++) begin
      owned.push_back(fresh_line(8, 1));
    end

    // every way of both sets dirty
    for (int i = 0; i < WAYS; i++) begin
      held_data.push_back(random_line());
      void'(send(OP_PUT, flows[i % 4], line_addr(held[i], 0), '1, held_data[i]));
      data.push_back(random_line());
      void'(send(OP_PUT, flows[i % 4], line_addr(owned[i], 0), '1, data[i]));
    end
    wait_quiet();

    // both slots taken, and the next dirty victim waits for one
    host_wb_mode = READY_NEVER;
    for (int i = WAYS; i < held.size(); i++) begin
      tags.push_back(send(OP_GET, flows[i % 4], line_addr(held[i], 0), '0, '0));
    end
    foreach (tags[i]) begin
      wait_done(tags[i]);
    end
    reads_before = reads_seen;
    void'(send(OP_GET, flows[3], line_addr(owned[WAYS], 0), '0, '0));
    core_cycles(100);
    if (reads_seen != reads_before) begin
      error("miss with a dirty victim sent its read with both eviction slots taken");
    end

    // host reset: the lines in the slots are written back after it
    host_reset_pulse(RESET_NS, 0.0);
    host_wb_mode = READY_ALWAYS;
    host_reset_settle();

    // both sets kept their data
    for (int i = 0; i < WAYS; i++) begin
      tag = send(OP_GET, flows[i % 4], line_addr(owned[i], 0), '0, '0);
      wait_done(tag);
      expect_data(tag, data[i], "get of a dirty line after a host reset");
      tag = send(OP_GET, flows[i % 4], line_addr(held[i], 0), '0, '0);
      wait_done(tag);
      expect_data(tag, held_data[i], "get of a line of the full set after a host reset");
    end
    wait_quiet();
    case_end("victim_waits_for_link");
  endtask

  // both slots serve again: two dirty victims with their write-backs held
  task automatic both_slots_serve(int unsigned first_set);
    int unsigned tags[$];
    for (int k = 0; k < EVICT_SLOTS; k++) begin
      for (int i = 0; i < WAYS; i++) begin
        void'(send(OP_PUT, flows[i % 4], line_addr(fresh_line(first_set + k, 1), 0), '1, random_line()));
      end
    end
    wait_quiet();
    host_wb_mode = READY_NEVER;
    for (int k = 0; k < EVICT_SLOTS; k++) begin
      tags.push_back(send(OP_GET, flows[k], line_addr(fresh_line(first_set + k, 1), 0), '0, '0));
    end
    foreach (tags[k]) begin
      wait_done(tags[k], 3000);
    end
    host_wb_mode = READY_ALWAYS;
    wait_quiet();
  endtask

  // A host reset in 0.3 ns steps around a dirty victim's slot reservation. A
  // victim read into its slot before the core sees host_down is written back
  // once the link is up, so every line of the set keeps the put's data.
  task automatic case_slot_written_back_after_host_reset();
    logic [LINE_ADDR_BITS-1:0] lines[WAYS];
    logic [LINE_BITS-1:0]      data[WAYS];
    logic [LINE_ADDR_BITS-1:0] z;
    int unsigned               sets[$];
    int unsigned               banks[$];
    int unsigned               earlier[WAYS];
    int unsigned               tag;
    int unsigned               kept;

    case_begin();
    for (int set = 9; set < 33; set++) begin
      sets.push_back(set);
      banks.push_back(1);
    end
    for (int set = 16; set < 34; set++) begin
      sets.push_back(set);
      banks.push_back(0);
    end
    for (int set = 51; set < 64; set++) begin
      sets.push_back(set);
      banks.push_back(1);
    end

    // the reset falls from 8 ns before to 8 ns after the request is offered
    kept = 0;
    for (int offset = 0; offset < sets.size(); offset++) begin
      for (int i = 0; i < WAYS; i++) begin
        lines[i] = fresh_line(sets[offset], banks[offset]);
        data[i]  = random_line();
        void'(send(OP_PUT, flows[i % 4], line_addr(lines[i], 0), '1, data[i]));
      end
      wait_quiet();
      z = fresh_line(sets[offset], banks[offset]);
      @(negedge clk_core);
      fork
        begin
          #(0.3 * offset);
          host_reset_pulse(RESET_NS);
        end
      join_none
      core_cycles(8);
      tag = send(OP_GET, flows[offset % 4], line_addr(z, 0), '0, '0);
      #(RESET_NS + 12.0);
      for (int i = 0; i < WAYS; i++) begin
        earlier[i] = writebacks_of.exists(lines[i]) ? writebacks_of[lines[i]] : 0;
      end
      host_reset_settle();

      // A victim written back after the release, for a get that failed, sat
      // in its slot through the reset.
      for (int i = 0; i < WAYS; i++) begin
        if (writebacks_of.exists(lines[i])) begin
          if (memory_of(lines[i]) !== data[i]) begin
            error($sformatf("victim %h written back without the put's data, reset offset %0d", lines[i], offset));
          end
          if (writebacks_of[lines[i]] > earlier[i] && op_by_tag[tag].status == STATUS_HOST_ERROR) begin
            kept++;
          end
        end
      end
      for (int i = 0; i < WAYS; i++) begin
        tag = send(OP_GET, flows[i % 4], line_addr(lines[i], 0), '0, '0);
        wait_done(tag);
        expect_data(tag, data[i], $sformatf("line of the set after a host reset, offset %0d", offset));
      end
      wait_quiet();
    end
    $display("slot_written_back_after_host_reset: %0d of %0d victims kept in their slot through the reset",
             kept, sets.size());
    if (kept == 0) begin
      error("no victim was in its slot through the host reset");
    end

    both_slots_serve(34);
    case_end("slot_written_back_after_host_reset");
  endtask

  // The same sweep with slot 0 taken by a write-back that the host holds, so
  // the victim reserves slot 1. The host reset cuts the held write-back, and
  // it is sent again in full once the link is up.
  task automatic case_second_slot_written_back_after_host_reset();
    logic [LINE_ADDR_BITS-1:0] lines[WAYS];
    logic [LINE_BITS-1:0]      data[WAYS];
    logic [LINE_BITS-1:0]      data_of[logic [LINE_ADDR_BITS-1:0]];
    logic [LINE_ADDR_BITS-1:0] z;
    logic [LINE_ADDR_BITS-1:0] held_line;
    logic [LINE_ADDR_BITS-1:0] line;
    int unsigned               held_set;
    int unsigned               sweep_set;
    int unsigned               tag;

    case_begin();
    for (int offset = 0; offset < 20; offset++) begin
      held_set  = 2 * offset + 2;
      sweep_set = 2 * offset + 3;
      data_of.delete();
      for (int i = 0; i < WAYS; i++) begin
        line = fresh_line(held_set, 0);
        data_of[line] = random_line();
        void'(send(OP_PUT, flows[i % 4], line_addr(line, 0), '1, data_of[line]));
        lines[i] = fresh_line(sweep_set, 0);
        data[i]  = random_line();
        void'(send(OP_PUT, flows[i % 4], line_addr(lines[i], 0), '1, data[i]));
      end
      wait_quiet();
      host_wb_mode = READY_NEVER;
      tag = send(OP_GET, flows[offset % 4], line_addr(fresh_line(held_set, 0), 0), '0, '0);
      wait_done(tag);
      core_cycles(20);
      held_line = host_wb_addr;
      if (host_wb_valid !== 1'b1 || !data_of.exists(held_line)) begin
        error("no write-back offered for the victim that should hold slot 0");
      end

      // the reset falls from 5 ns to 11 ns after the request is offered
      z = fresh_line(sweep_set, 0);
      @(negedge clk_core);
      fork
        begin
          #(5.0 + 0.3 * offset);
          host_reset_pulse(RESET_NS);
        end
      join_none
      core_cycles(8);
      void'(send(OP_GET, flows[(offset + 1) % 4], line_addr(z, 0), '0, '0));
      #(RESET_NS + 12.0);
      host_wb_mode = READY_ALWAYS;
      host_reset_settle();

      // the held line reached host memory, and the sweep set kept its data
      if (data_of.exists(held_line) && memory_of(held_line) !== data_of[held_line]) begin
        error($sformatf("write-back of line %h cut by the host reset not sent again after link-up, offset %0d",
                        held_line, offset));
      end
      for (int i = 0; i < WAYS; i++) begin
        tag = send(OP_GET, flows[i % 4], line_addr(lines[i], 0), '0, '0);
        wait_done(tag);
        expect_data(tag, data[i], $sformatf("line of the swept set after a host reset, offset %0d", offset));
      end
      wait_quiet();
    end
    both_slots_serve(44);
    case_end("second_slot_written_back_after_host_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Dirty lines across a host reset
  // ---------------------------------------------------------------------------
  // first time at or after AT_PS at which step_off_edges lets a reset pin change
  function automatic longint clear_of_edges(longint at_ps);
    while (since_edge(at_ps, core_edge_ps, core_gap_ps) == 0 ||
           since_edge(at_ps, host_edge_ps, host_gap_ps) == 0 ||
           since_edge(at_ps, core_fall_ps, core_gap_ps) <= 5 ||
           since_edge(at_ps, host_fall_ps, host_gap_ps) <= 5) begin
      at_ps++;
    end
    return at_ps;
  endfunction

  // first clk_core rising edge after AT_PS
  function automatic longint next_core_edge(longint at_ps);
    return at_ps + core_gap_ps - since_edge(at_ps, core_edge_ps, core_gap_ps);
  endfunction

  task automatic wait_fill_ready(int limit = 400);
    int guard;
    guard = 0;
    while (rst_host_n !== 1'b1 || host_fill_ready !== 1'b1) begin
      @(negedge clk_host);
      if (++guard > limit) begin
        abort_bench("host_fill_ready never rose after the host reset");
      end
    end
  endtask

  // Four dirty lines fill a row, and a get of a fifth line of the row is
  // accepted at the first clk_core edge after rst_host_n falls, before the
  // core has seen host_down. The fall is swept over 40 phases of clk_host.
  // The get is held or answered HOST_ERROR, and the four lines keep the
  // puts' data.
  task automatic case_host_reset_dirty_row();
    localparam int PHASES = 40;
    logic [LINE_ADDR_BITS-1:0] lines[WAYS];
    logic [LINE_BITS-1:0]      data[WAYS];
    logic [LINE_ADDR_BITS-1:0] z;
    int unsigned               tags[WAYS];
    int unsigned               tag;
    int unsigned               reads_before;
    int unsigned               first_edge;
    int unsigned               host_errors;
    longint                    phase_ps;
    longint                    fall_ps;
    longint                    edge_ps;

    case_begin();
    first_edge  = 0;
    host_errors = 0;
    for (int k = 0; k < PHASES; k++) begin
      phase_ps = 5 + 950 * k / (PHASES - 1);

      // four puts granted E, then four hits show the row holds them
      for (int i = 0; i < WAYS; i++) begin
        lines[i] = fresh_line((7 * k + 3) % SETS, k % 2);
        data[i]  = random_line();
        tag = send(OP_PUT, flows[i], line_addr(lines[i], 0), '1, data[i]);
        wait_done(tag);
      end
      wait_quiet();
      reads_before = reads_seen;
      for (int i = 0; i < WAYS; i++) begin
        void'(send(OP_GET, flows[i], line_addr(lines[i], 0), '0, '0));
      end
      wait_quiet();
      if (reads_seen != reads_before) begin
        error($sformatf("row of set %0d bank %0d not held in the cache before the host reset", (7 * k + 3) % SETS, k % 2));
      end

      // the pin falls PHASE_PS after a clk_host edge, and the get is presented for the next clk_core edge
      z = fresh_line((7 * k + 3) % SETS, k % 2);
      @(negedge clk_host);
      fall_ps = clear_of_edges(host_edge_ps + 4 * host_gap_ps + phase_ps);
      edge_ps = next_core_edge(fall_ps);
      fork
        host_reset_pulse(RESET_NS, real'(fall_ps - now_ps()) / 1000.0);
      join_none
      #(real'(edge_ps - 3 * core_gap_ps / 4 - now_ps()) / 1000.0);
      tag = send(OP_GET, flows[k % 4], line_addr(z, 0), '0, '0);
      wait (rst_host_n === 1'b0);
      wait (rst_host_n === 1'b1);
      wait_fill_ready();

      // the row read back once the link is up
      for (int i = 0; i < WAYS; i++) begin
        tags[i] = send(OP_GET, flows[i], line_addr(lines[i], 0), '0, '0);
      end
      for (int i = 0; i < WAYS; i++) begin
        wait_done(tags[i]);
        expect_data(tags[i], data[i], $sformatf("line %0d of the row after a host reset %0d ps after a clk_host edge",
                                                i, phase_ps));
      end
      wait_done(tag);
      if (op_by_tag[tag].accept_ps == edge_ps) begin
        first_edge++;
      end
      if (op_by_tag[tag].status == STATUS_HOST_ERROR) begin
        host_errors++;
      end else if (op_by_tag[tag].status != STATUS_OKAY) begin
        error($sformatf("get accepted as the host reset fell answered status %0d", op_by_tag[tag].status));
      end
      host_reset_settle();
    end
    $display("host_reset_dirty_row: %0d of %0d gets accepted at the first clk_core edge after the fall, %0d answered HOST_ERROR",
             first_edge, PHASES, host_errors);
    if (first_edge != PHASES) begin
      error($sformatf("only %0d of %0d gets accepted at the first clk_core edge after the fall", first_edge, PHASES));
    end
    case_end("host_reset_dirty_row");
  endtask

  // An INVALIDATE of a dirty line is taken 0.2 to 2.4 ns before rst_host_n
  // falls, so the reset drops it unanswered. The line keeps its data, in the
  // cache or written back to host memory.
  task automatic case_host_reset_snooped_line();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      data;
    int unsigned               tag;
    int                        guard;
    real                       lead_ns;

    case_begin();
    for (int step = 1; step <= 12; step++) begin
      lead_ns = 0.2 * step;
      x    = fresh_line(16 + step, step % 2);
      data = random_line();
      tag  = send(OP_PUT, flows[step % 4], line_addr(x, 0), '1, data);
      wait_done(tag);
      wait_quiet();

      // the snoop driver has taken the snoop for the next clk_host edge
      if (!queue_snoop(1, x)) begin
        error($sformatf("snoop of line %h refused by the host model", x));
      end
      guard = 0;
      do begin
        @(negedge clk_host);
        #(0.010);
        if (++guard > 2000) begin
          abort_bench("INVALIDATE never taken on host_snp");
        end
      end while (snoops_out.size() == 0);
      host_reset_pulse(RESET_NS, real'(host_edge_ps + host_gap_ps - now_ps()) / 1000.0 + lead_ns);
      wait_fill_ready();

      tag = send(OP_GET, flows[(step + 1) % 4], line_addr(x, 0), '0, '0);
      wait_done(tag);
      expect_data(tag, data, $sformatf("get of a dirty line whose INVALIDATE was taken %0.1f ns before a host reset",
                                       lead_ns));
      host_reset_settle();
    end
    case_end("host_reset_snooped_line");
  endtask

  // A DOWNGRADE leaves a dirty line in S with its write-back presented and
  // held, and a host reset of about 40 ns follows. After the link is up, a
  // get, an INVALIDATE and a second get must see the same data, so the copy in
  // S never differs from host memory.
  task automatic case_host_reset_shared_copy();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    int unsigned               tag;
    int unsigned               first;
    int unsigned               second;
    int                        guard;

    case_begin();
    for (int round = 0; round < 6; round++) begin
      x    = fresh_line(30 + round, round % 2);
      data = random_line();
      tag  = send(OP_PUT, flows[round % 4], line_addr(x, 0), '1, data);
      wait_done(tag);
      wait_quiet();

      // snoop write-back presented and held
      host_wb_mode = READY_NEVER;
      if (!queue_snoop(0, x)) begin
        error($sformatf("snoop of line %h refused by the host model", x));
      end
      guard = 0;
      while (!(host_wb_valid === 1'b1 && host_wb_addr == x)) begin
        @(negedge clk_host);
        if (++guard > 2000) begin
          abort_bench("DOWNGRADE of a dirty line sent no write-back");
        end
      end
      host_cycles(2 * round);
      host_reset_pulse(40.0);
      host_wb_mode = READY_ALWAYS;
      wait_fill_ready();

      // get, INVALIDATE, get
      first = send(OP_GET, flows[round % 4], line_addr(x, 0), '0, '0);
      wait_done(first);
      snoop_and_wait(1, x, answer);
      if (answer !== 3'b100) begin
        error($sformatf("INVALIDATE of the copy in S after the host reset answered %b, expected hit only", answer));
      end
      second = send(OP_GET, flows[(round + 1) % 4], line_addr(x, 0), '0, '0);
      wait_done(second);
      expect_data(first, data, "get of the copy in S after the host reset");
      expect_data(second, data, "get after the INVALIDATE of the copy in S");
      host_reset_settle();
    end
    case_end("host_reset_shared_copy");
  endtask

  // A host that keeps host_wb_ready high through a host reset. The pin falls
  // 0.05 to 0.95 ns after the edge that takes beat 0 of a snoop write-back,
  // so host_wb_valid is low at the edge that would take beat 1. The write-back
  // must be sent again after link-up, since the INVALIDATE left the line only
  // in its slot.
  task automatic case_host_reset_between_writeback_beats();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      data;
    int unsigned               tag;
    int                        guard;
    real                       after_ns;

    case_begin();
    wb_ready_in_reset = 1;
    for (int round = 0; round < 10; round++) begin
      after_ns = 0.05 + 0.1 * round;
      x    = fresh_line(50 + round, round % 2);
      data = random_line();
      tag  = send(OP_PUT, flows[round % 4], line_addr(x, 0), '1, data);
      wait_done(tag);
      wait_quiet();

      // beat 0 is taken at the next clk_host edge
      if (!queue_snoop(1, x)) begin
        error($sformatf("snoop of line %h refused by the host model", x));
      end
      guard = 0;
      do begin
        @(negedge clk_host);
        #(0.010);
        if (++guard > 2000) begin
          abort_bench("INVALIDATE of a dirty line sent no write-back");
        end
      end while (!wb_beat0_seen);
      host_reset_pulse(RESET_NS, real'(host_edge_ps + host_gap_ps - now_ps()) / 1000.0 + after_ns);
      wait_fill_ready();

      tag = send(OP_GET, flows[(round + 1) % 4], line_addr(x, 0), '0, '0);
      wait_done(tag);
      expect_data(tag, data, $sformatf("get after a host reset %0.2f ns after beat 0 of its write-back was taken",
                                       after_ns));
      host_reset_settle();
    end
    wb_ready_in_reset = 0;
    case_end("host_reset_between_writeback_beats");
  endtask

  // A second snoop of a dirty line, sent as soon as the answer to the first
  // has been taken, must find the line as that answer left it.
  task automatic case_second_snoop_after_answer();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    logic [2:0]                expected;
    int unsigned               tag;
    int unsigned               number;
    int                        guard;

    case_begin();
    for (int round = 0; round < 4; round++) begin
      x    = fresh_line(10 + round, round % 2);
      data = random_line();
      tag  = send(OP_PUT, flows[round], line_addr(x, 0), '1, data);
      wait_done(tag);
      wait_quiet();

      // the write-back is held for 40 host cycles, and the answer waits for it
      host_wb_mode = READY_NEVER;
      void'(queue_snoop(round < 2, x));
      number = snoop_number;
      guard  = 0;
      while (!snoop_answer.exists(number)) begin
        @(negedge clk_host);
        guard++;
        if (guard == 40) begin
          host_wb_mode = READY_ALWAYS;
        end
        if (guard > 20000) begin
          abort_bench($sformatf("snoop of line %h never answered", x));
        end
      end
      if (snoop_answer[number] !== 3'b110) begin
        error($sformatf("snoop of a dirty line answered %b, expected hit and dirty", snoop_answer[number]));
      end

      // INVALIDATE at the next host cycle: the line is gone, or still in S
      if (!queue_snoop(1, x)) begin
        error($sformatf("second snoop of line %h refused by the host model", x));
      end
      number = snoop_number;
      host_wb_mode = READY_ALWAYS;
      wait_answer(number, answer);
      expected = round < 2 ? 3'b000 : 3'b100;
      if (answer !== expected) begin
        error($sformatf("second snoop of line %h answered %b, expected %b", x, answer, expected));
      end
      if (memory_of(x) !== data) begin
        error("the snoop write-back lacks the put's data");
      end
      tag = send(OP_GET, flows[round], line_addr(x, 0), '0, '0);
      wait_quiet();
      expect_data(tag, data, "get after the second snoop");
    end
    case_end("second_snoop_after_answer");
  endtask

  // Forty snoops of distinct lines while the host takes no answer. The slice
  // takes 31 of them and then holds host_snp_ready low. Once answers are taken
  // again, every one comes in snoop order and right for its line.
  task automatic case_snoops_without_answers();
    logic [LINE_ADDR_BITS-1:0] lines[$];
    logic [LINE_BITS-1:0]      data[$];
    logic [2:0]                expected[$];
    logic [2:0]                answer;
    int unsigned               first;
    int                        guard;
    bit                        reported;

    case_begin();

    // a third each not held, held clean (S or E) and held dirty, one line a row
    for (int i = 0; i < 40; i++) begin
      lines.push_back(fresh_line(12 + i / 2, i % 2));
      data.push_back(random_line());
      case (i % 3)
        0: expected.push_back(3'b000);
        1: begin
          expected.push_back(3'b100);
          grant_for_line[lines[i]] = (i % 2 == 0) ? GRANT_S : GRANT_E;
          void'(send(OP_GET, flows[i % 4], line_addr(lines[i], 0), '0, '0));
        end
        default: begin
          expected.push_back(3'b110);
          void'(send(OP_PUT, flows[i % 4], line_addr(lines[i], 0), '1, data[i]));
        end
      endcase
    end
    wait_quiet();
    grant_for_line.delete();

    // all forty offered back to back with host_snp_rsp_ready low
    host_snp_rsp_mode = READY_NEVER;
    first = snoop_number + 1;
    foreach (lines[i]) begin
      if (!queue_snoop((i / 3) % 2 == 0, lines[i])) begin
        error($sformatf("snoop of line %h refused by the host model", lines[i]));
      end
    end
    guard = 0;
    while (snoops_out.size() < 31 && guard < 800) begin
      @(negedge clk_host);
      guard++;
    end

    // no further snoop while none of the 31 is answered
    reported = 0;
    repeat (300) begin
      @(negedge clk_host);
      #(0.01);
      if (host_snp_ready === 1'b1 && snoops_out.size() >= 31 && !reported) begin
        error($sformatf("host_snp_ready high with %0d snoops awaiting their answers", snoops_out.size()));
        reported = 1;
      end
    end
    if (snoops_out.size() != 31) begin
      error($sformatf("%0d of 40 snoops taken while no answer was taken, expected 31", snoops_out.size()));
    end

    // answers in snoop order
    host_snp_rsp_mode = READY_ALWAYS;
    foreach (lines[i]) begin
      wait_answer(first + i, answer);
      if (answer !== expected[i]) begin
        error($sformatf("snoop %0d of line %h answered %b, expected %b", i, lines[i], answer, expected[i]));
      end
      if (expected[i] == 3'b110 && memory_of(lines[i]) !== data[i]) begin
        error($sformatf("snoop write-back of line %h lacks the put's data", lines[i]));
      end
    end
    wait_quiet();
    case_end("snoops_without_answers");
  endtask

  // A fill held back by the host is presented behind 12 to 24 snoops whose
  // answers the host does not take yet. The slice takes the snoops and the
  // fill, and the answers then follow.
  task automatic case_fill_behind_unanswered_snoops();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [2:0]                answer;
    int unsigned               count;
    int unsigned               first;
    int unsigned               tag;
    int                        guard;

    case_begin();
    for (int round = 0; round < 4; round++) begin
      count = 12 + 4 * round;
      x     = fresh_line(34 + round, round % 2);
      hold_line[x] = 1;
      tag = send(OP_GET, flows[round], line_addr(x, 0), '0, '0);
      wait_read_of(x, 1);

      // snoops of lines that are not held
      host_snp_rsp_mode = READY_NEVER;
      first = snoop_number + 1;
      for (int i = 0; i < count; i++) begin
        void'(queue_snoop(i % 2 == 0, fresh_line(38 + i, i % 2)));
      end
      guard = 0;
      while (snoops_out.size() < count && guard < 400) begin
        @(negedge clk_host);
        guard++;
      end
      if (snoops_out.size() != count) begin
        error($sformatf("%0d of %0d snoops taken while no answer was taken", snoops_out.size(), count));
      end

      // the fill goes while the answers still wait
      hold_line[x] = 0;
      guard = 0;
      while (!fills_done_of.exists(x) && guard < 1000) begin
        @(negedge clk_host);
        guard++;
      end
      if (!fills_done_of.exists(x)) begin
        error($sformatf("fill of line %h not taken within 1000 clk_host cycles behind %0d snoops with no answer taken",
                        x, count));
      end

      host_snp_rsp_mode = READY_ALWAYS;
      for (int i = 0; i < count; i++) begin
        wait_answer(first + i, answer);
        if (answer !== 3'b000) begin
          error($sformatf("snoop of a line not held answered %b", answer));
        end
      end
      wait_done(tag);
      wait_quiet();
      expect_data(tag, memory_of(x), "get whose fill came behind the snoops");
    end
    case_end("fill_behind_unanswered_snoops");
  endtask

  // A put that waits for its own flow joins the entry of another flow's put
  // while that entry's fill is still held.
  task automatic case_second_entry_put_join();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] y;
    logic [LINE_ADDR_BITS-1:0] z;
    logic [LINE_BITS-1:0]      first_data;
    logic [LINE_BITS-1:0]      second_data;
    logic [LINE_BITS-1:0]      expected;
    logic [31:0]               status_value;
    logic [2:0]                answer;
    int unsigned               put_first;
    int unsigned               get_y;
    int unsigned               put_second;
    int unsigned               get_z;
    int unsigned               tag;
    int                        guard;

    case_begin();
    x = fresh_line(48, 1);
    y = fresh_line(49, 0);
    z = fresh_line(57, 1);
    load_line(z, GRANT_E, flows[0]);
    hold_line[x] = 1;
    hold_line[y] = 1;
    grant_for_line[x] = GRANT_E;
    first_data  = random_line();
    second_data = random_line();
    expected    = merge(merge(memory_of(x), 64'h0000_0000_FFFF_FFFF, first_data), 64'hFFFF_0000_0000_0000, second_data);

    // the second put is turned away while its flow waits on the entry of y
    put_first  = send(OP_PUT, flows[2], line_addr(x, 0), 64'h0000_0000_FFFF_FFFF, first_data);
    get_y      = send(OP_GET, flows[1], line_addr(y, 0), '0, '0);
    put_second = send(OP_PUT, flows[1], line_addr(x, 0), 64'hFFFF_0000_0000_0000, second_data);
    wait_read_of(x, 1);
    wait_read_of(y, 1);
    if (read_kind_of[x][0] != HREQ_READ_OWN) begin
      error($sformatf("put miss of line %h sent read type %0d, expected READ_OWN", x, read_kind_of[x][0]));
    end
    get_z = send(OP_GET, flows[3], line_addr(z, 0), '0, '0);
    core_cycles(100);
    if (tag_done(get_z)) begin
      error("hit behind the turned-away put answered while the put was held");
    end

    // y first: the get is answered and the put joins the entry of x, which
    // lets the hit behind it go
    hold_line[y] = 0;
    wait_done(get_y);
    guard = 0;
    while (!tag_done(get_z) && guard < 2000) begin
      @(negedge clk_core);
      guard++;
    end
    if (!tag_done(get_z)) begin
      error("put still held at the head of the input queue after the get of its flow was answered");
    end
    core_cycles(40);
    check_reg(REG_STATUS, status_value);
    if (status_value[4:0] != 5'd1) begin
      error($sformatf("STATUS live entries %0d after the put joined the entry of x, expected 1", status_value[4:0]));
    end
    if (tag_done(put_first) || tag_done(put_second)) begin
      error("put to line x answered before its fill");
    end
    if (reads_of(x) != 1) begin
      error($sformatf("%0d host reads of line %h, expected one entry", reads_of(x), x));
    end

    // x with grant E: both puts merge into the fill, and the way is M
    hold_line[x] = 0;
    wait_quiet();
    grant_for_line.delete(x);
    expect_status(put_first, STATUS_OKAY, "put that allocated the entry");
    expect_status(put_second, STATUS_OKAY, "put that joined the entry");
    expect_before(get_y, put_second, "second put behind the get of its flow");
    tag = send(OP_GET, flows[3], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_data(tag, expected, "fill merged with the bytes of both puts");
    snoop_and_wait(1, x, answer);
    if (answer !== 3'b110) begin
      error($sformatf("INVALIDATE of the merged line answered %b, expected hit and dirty", answer));
    end
    if (memory_of(x) !== expected) begin
      error("snoop write-back lacks the bytes of both puts");
    end
    case_end("second_entry_put_join");
  endtask

  task automatic test_directed();
    calm_host();
    east_mode = READY_ALWAYS;
    case_turn_away_order();
    case_put_fill_evict();
    case_put_behind_flow_miss();
    case_miss_behind_writeback();
    case_atomic_after_shared_fill();
    case_same_set_tag_write();
    case_second_entry_put();
    case_mask_after_snoop();
    case_snoop_meets_leaving_writeback();
    case_fill_before_snoop_order();
    case_put_joins_owned_entry();
    case_victim_waits_for_link();
    case_slot_written_back_after_host_reset();
    case_second_slot_written_back_after_host_reset();
    case_host_reset_dirty_row();
    case_host_reset_snooped_line();
    case_host_reset_shared_copy();
    case_host_reset_between_writeback_beats();
    case_second_snoop_after_answer();
    case_snoops_without_answers();
    case_fill_behind_unanswered_snoops();
    case_second_entry_put_join();
  endtask

  // ===========================================================================
  // errors: tag error injection
  // ===========================================================================
  task automatic arm_injection(logic [6:0] flips);
    write_reg(REG_INJECT, {1'b1, 24'b0, flips}, 4'hF);
  endtask

  // the armed mask has been applied once the tag write is done
  task automatic injection_applied();
    logic [31:0] value;
    regs.inject[31] = 1'b0;
    check_reg(REG_INJECT, value);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    check_reg(REG_CORRECTED_COUNT, value);
    check_reg(REG_UNCORRECTED_COUNT, value);
    check_reg(REG_IRQ_STATUS, value);
    check_irq();
  endtask

  // a line lost to an uncorrectable error starts again from host memory
  function automatic void line_lost(logic [LINE_ADDR_BITS-1:0] line);
    void'(board.settle_line(line, 1, memory_of(line), '1));
    slice_state[line] = STATE_I;
  endfunction

  task automatic test_errors();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    int unsigned               tag;
    int unsigned               get_tag;

    calm_host();
    east_mode              = READY_ALWAYS;
    board.allow_tag_error  = 1;
    snoop_error_allowed    = 1;

    // miss against a waiting snoop, on empty rows
    case_snoop_error_victim_race();

    // get path, single error: corrected and replayed from the corrected row
    case_begin();
    x = fresh_line(10, 0);
    load_line(x, GRANT_E, flows[0]);
    arm_injection(7'h01);
    data = random_line();
    tag = send(OP_PUT, flows[0], line_addr(x, 0), '1, data);
    wait_quiet();
    injection_applied();
    get_tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_status(get_tag, STATUS_OKAY, "get over a corrected tag error");
    expect_data(get_tag, data, "get over a corrected tag error");
    regs.count(0);
    check_counters();
    write_reg(REG_IRQ_ENABLE, 32'h3, 4'h1);
    check_irq();
    write_reg(REG_IRQ_STATUS, 32'h2, 4'h1);
    check_counters();
    case_end("tag_error_stuck_bit");

    // get path, double error: the dirty way is lost and the get reports it
    x = fresh_line(11, 1);
    load_line(x, GRANT_E, flows[0]);
    arm_injection(7'h06);
    tag = send(OP_PUT, flows[0], line_addr(x, 0), '1, random_line());
    wait_quiet();
    injection_applied();
    get_tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_status(get_tag, STATUS_TAG_ERROR, "get over an uncorrectable tag error");
    regs.count(1);
    check_counters();
    line_lost(x);
    get_tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_status(get_tag, STATUS_OKAY, "get after an uncorrectable tag error");
    expect_data(get_tag, memory_of(x), "get after an uncorrectable tag error");

    // put path, single and double
    x = fresh_line(12, 0);
    load_line(x, GRANT_E, flows[2]);
    arm_injection(7'h40);
    void'(send(OP_PUT, flows[2], line_addr(x, 0), rand64(), random_line()));
    wait_quiet();
    injection_applied();
    tag = send(OP_PUT, flows[3], line_addr(x, 0), rand64(), random_line());
    wait_quiet();
    expect_status(tag, STATUS_OKAY, "put over a corrected tag error");
    regs.count(0);
    check_counters();

    x = fresh_line(13, 1);
    load_line(x, GRANT_E, flows[2]);
    arm_injection(7'h11);
    void'(send(OP_PUT, flows[2], line_addr(x, 0), rand64(), random_line()));
    wait_quiet();
    injection_applied();
    tag = send(OP_PUT, flows[3], line_addr(x, 0), rand64(), random_line());
    wait_quiet();
    expect_status(tag, STATUS_TAG_ERROR, "put over an uncorrectable tag error");
    regs.count(1);
    check_counters();
    line_lost(x);
    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    wait_quiet();

    // fill path: the armed mask lands on the fill's tag write, and the
    // entry's own replay is the first lookup to meet it
    for (int flips = 1; flips <= 2; flips++) begin
      x = fresh_line(14 + flips, 0);
      hold_line[x] = 1;
      get_tag = send(OP_GET, flows[0], line_addr(x, 0), '0, '0);
      wait_read_of(x, 1);
      core_cycles(30);
      arm_injection(flips == 1 ? 7'h08 : 7'h24);
      hold_line[x] = 0;
      wait_quiet();
      injection_applied();
      expect_status(get_tag, STATUS_OKAY, "get whose fill met a tag error");
      expect_data(get_tag, memory_of(x), "get whose fill met a tag error");
      if (reads_of(x) != flips) begin
        error($sformatf("%0d host reads for a fill with %0d flipped check bits", reads_of(x), flips));
      end
      regs.count(flips == 2);
      check_counters();
      tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
      wait_quiet();
      expect_status(tag, STATUS_OKAY, "get after a fill with a tag error");
    end

    // snoop path, single and double
    for (int flips = 1; flips <= 2; flips++) begin
      x = fresh_line(20 + flips, 1);
      load_line(x, GRANT_E, flows[0]);
      arm_injection(flips == 1 ? 7'h02 : 7'h50);
      data = random_line();
      void'(send(OP_PUT, flows[0], line_addr(x, 0), '1, data));
      wait_quiet();
      injection_applied();
      snoop_and_wait(1, x, answer);
      if (flips == 1 && answer != 3'b110) begin
        error($sformatf("snoop over a corrected tag error answered %b, expected hit and dirty", answer));
      end
      if (flips == 2 && answer[0] != 1'b1) begin
        error($sformatf("snoop over an uncorrectable tag error answered %b, expected err", answer));
      end
      regs.count(flips == 2);
      check_counters();
      if (flips == 2) begin
        line_lost(x);
      end
      wait_quiet();
    end

    // error status kept while a request or snoop waits
    case_tag_error_behind_full_entry();
    case_tag_error_behind_failed_entry();
    case_tag_error_request_behind();
    case_snoop_error_without_slot();
    case_snoop_error_host_reset();

    // issue again only while the source presents the same operation
    case_abort_fill_in_window();
    case_abort_marked_in_window();
    case_replay_ready_in_window();
    case_fill_marked_in_window();

    // counter clear and interrupt acknowledge
    write_reg(REG_COUNT_CLEAR, 32'h1, 4'h1);
    check_counters();
    write_reg(REG_COUNT_CLEAR, 32'h2, 4'h1);
    write_reg(REG_IRQ_STATUS, 32'h3, 4'h1);
    check_counters();
  endtask

  // an uncorrectable error in the way of a line, placed by a put on it in E
  task automatic break_way(logic [LINE_ADDR_BITS-1:0] line, logic [FLOW_BITS-1:0] flow, logic [6:0] flips);
    load_line(line, GRANT_E, flow);
    arm_injection(flips);
    void'(send(OP_PUT, flow, line_addr(line, 0), '1, random_line()));
    wait_quiet();
    injection_applied();
  endtask

  // youngest entry of a flow full, its fill held
  task automatic fill_entry(logic [LINE_ADDR_BITS-1:0] line, logic [FLOW_BITS-1:0] flow,
                            ref int unsigned targets[$]);
    hold_line[line] = 1;
    for (int i = 0; i < MISS_TARGETS; i++) begin
      targets.push_back(send(OP_GET, flow, word_addr(line, i), '0, '0));
    end
    wait_read_of(line, 1);
    core_cycles(20);
  endtask

  // A get meets an uncorrectable error while the youngest entry of its flow
  // holds four targets, so it is turned away. It keeps its TAG_ERROR status
  // at the head of the input queue and is answered after those targets,
  // with no host read and no effect. A reserved opcode in its place is
  // answered BAD_OPCODE.
  task automatic case_tag_error_behind_full_entry();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] z;
    logic [2:0]                opcode;
    logic [1:0]                status;
    int unsigned               targets[$];
    int unsigned               tag;
    int unsigned               reads_before;

    case_begin();
    board.row_errors_only = 1;
    for (int round = 0; round < 2; round++) begin
      opcode = round == 0 ? OP_GET : 3'd5;
      status = round == 0 ? STATUS_TAG_ERROR : STATUS_BAD_OPCODE;
      x = fresh_line(25, 1);
      z = fresh_line(26, 0);
      targets.delete();
      break_way(x, flows[0], 7'h06);
      fill_entry(z, flows[1], targets);

      // the request to x meets the error and waits
      board.row_error(x);
      reads_before = reads_of(x);
      tag = send(opcode, flows[1], line_addr(x, 0), '0, '0);
      core_cycles(200);
      if (tag_done(tag)) begin
        error("request that met a tag error answered ahead of the full entry of its flow");
      end
      if (reads_of(x) != reads_before) begin
        error("request that met an uncorrectable tag error sent a host read");
      end

      // the entry retires, then the request is answered
      hold_line[z] = 0;
      wait_quiet();
      expect_status(tag, status, "request turned away by a full entry after a tag error");
      expect_data(tag, '0, "request turned away by a full entry after a tag error");
      foreach (targets[i]) begin
        expect_status(targets[i], STATUS_OKAY, "target of the full entry");
        expect_before(targets[i], tag, "error answer after the targets of the full entry");
      end
      if (reads_of(x) != reads_before) begin
        error("request that met an uncorrectable tag error sent a host read");
      end
      regs.count(1);
      check_counters();
      line_lost(x);
      tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
      wait_quiet();
      expect_status(tag, STATUS_OKAY, "get of the line lost to the tag error");
    end
    board.row_errors_only = 0;
    case_end("tag_error_behind_full_entry");
  endtask

  // The request behind a turned-away one issues in the cycle in which that
  // one is accepted, and must not take its error status. The get of x waits
  // behind an entry that retires in error once the older entry of its flow
  // has retired, and a put to a line in E of another flow waits behind it.
  // The get may be answered TAG_ERROR or, as in release 1.0, as a miss; the
  // put must write its bytes and be answered OKAY.
  task automatic case_tag_error_request_behind();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] a;
    logic [LINE_ADDR_BITS-1:0] z;
    logic [LINE_ADDR_BITS-1:0] p;
    logic [LINE_BITS-1:0]      data;
    logic [LINE_BITS-1:0]      expected;
    int unsigned               tag;
    int unsigned               put_tag;
    int unsigned               older;
    int unsigned               failing;

    case_begin();
    x = fresh_line(32, 1);
    a = fresh_line(33, 0);
    z = fresh_line(34, 0);
    p = fresh_line(35, 0);
    break_way(x, flows[0], 7'h0A);
    line_lost(x);
    load_line(p, GRANT_E, flows[3]);
    board.allow_host_error = 1;
    fail_behind(a, z, flows[1], older, failing);

    // the get of x waits, the put waits behind it
    data     = random_line();
    expected = merge(memory_of(p), 64'hFF00_FF00_0F0F_F00F, data);
    void'(send(OP_GET, flows[1], line_addr(x, 0), '0, '0));
    put_tag  = send(OP_PUT, flows[2], line_addr(p, 0), 64'hFF00_FF00_0F0F_F00F, data);
    core_cycles(200);

    // both entries retire, then the get is answered and the put goes
    hold_line[a] = 0;
    wait_quiet();
    grant_for_line.delete(z);
    board.allow_host_error = 0;
    expect_status(put_tag, STATUS_OKAY, "put behind a get turned away after a tag error");
    regs.count(1);
    check_counters();
    line_lost(x);
    tag = send(OP_GET, flows[3], line_addr(p, 0), '0, '0);
    wait_quiet();
    expect_data(tag, expected, "get after the put behind the turned-away get");
    case_end("tag_error_request_behind");
  endtask

  // older entry of a flow held, its youngest entry granted ERROR behind it
  task automatic fail_behind(logic [LINE_ADDR_BITS-1:0] held, logic [LINE_ADDR_BITS-1:0] failed,
                             logic [FLOW_BITS-1:0] flow, output int unsigned older, output int unsigned failing);
    int guard;
    hold_line[held]        = 1;
    grant_for_line[failed] = GRANT_ERROR;
    older   = send(OP_GET, flow, line_addr(held, 0), '0, '0);
    failing = send(OP_GET, flow, line_addr(failed, 0), '0, '0);
    wait_read_of(held, 1);
    wait_read_of(failed, 1);
    guard = 0;
    while (read_pending(failed) || (fill_active && fill_current.line == failed)) begin
      @(negedge clk_host);
      if (++guard > 2000) begin
        abort_bench("ERROR fill of the youngest entry never sent");
      end
    end
    core_cycles(40);
  endtask

  // The same with the youngest entry of the flow retiring in error. Its fill
  // came with grant ERROR, and it waits for an older entry of its flow, so
  // it stays closed until that entry retires.
  task automatic case_tag_error_behind_failed_entry();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] a;
    logic [LINE_ADDR_BITS-1:0] z;
    int unsigned               older;
    int unsigned               failing;
    int unsigned               tag;
    int unsigned               reads_before;

    case_begin();
    board.row_errors_only = 1;
    x = fresh_line(27, 0);
    a = fresh_line(28, 1);
    z = fresh_line(29, 1);
    break_way(x, flows[0], 7'h30);

    // older entry held, youngest entry granted ERROR behind it
    board.allow_host_error = 1;
    fail_behind(a, z, flows[1], older, failing);

    // the get of x meets the error and waits
    board.row_error(x);
    reads_before = reads_of(x);
    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    core_cycles(200);
    if (tag_done(failing) || tag_done(tag)) begin
      error("answer ahead of the older entry of the flow");
    end
    if (reads_of(x) != reads_before) begin
      error("get that met an uncorrectable tag error sent a host read");
    end

    // both entries retire, then the get is answered
    hold_line[a] = 0;
    wait_quiet();
    grant_for_line.delete(z);
    board.allow_host_error = 0;
    expect_status(older, STATUS_OKAY, "older entry of the flow");
    expect_status(failing, STATUS_HOST_ERROR, "entry granted ERROR");
    expect_status(tag, STATUS_TAG_ERROR, "get turned away by an entry retiring in error after a tag error");
    expect_data(tag, '0, "get turned away by an entry retiring in error after a tag error");
    expect_before(older, failing, "older entry first");
    expect_before(failing, tag, "HOST_ERROR ahead of TAG_ERROR");
    if (reads_of(x) != reads_before) begin
      error("get that met an uncorrectable tag error sent a host read");
    end
    regs.count(1);
    check_counters();
    line_lost(x);
    tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_status(tag, STATUS_OKAY, "get of the line lost to the tag error");
    board.row_errors_only = 0;
    case_end("tag_error_behind_failed_entry");
  endtask

  // An INVALIDATE of a line in M meets an uncorrectable error in another way
  // of its row while both eviction slots hold write-backs that the host
  // keeps waiting. It waits at the head of the FIFO for a slot and is then
  // answered hit, dirty and err, with the line's data on host_wb.
  task automatic case_snoop_error_without_slot();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] k;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    int unsigned               tags[$];
    int unsigned               tag;
    int unsigned               number;

    case_begin();
    x = fresh_line(31, 0);
    k = fresh_line(31, 0);
    data = random_line();
    tag  = send(OP_PUT, flows[0], line_addr(x, 0), '1, data);
    wait_done(tag);
    wait_quiet();
    break_way(k, flows[1], 7'h41);

    // both slots taken by dirty victims, their write-backs held
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      for (int i = 0; i < WAYS; i++) begin
        void'(send(OP_PUT, flows[i % 4], line_addr(fresh_line(35 + s, 1), 0), '1, random_line()));
      end
    end
    wait_quiet();
    host_wb_mode = READY_NEVER;
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      tags.push_back(send(OP_GET, flows[s], line_addr(fresh_line(35 + s, 1), 0), '0, '0));
    end
    foreach (tags[i]) begin
      wait_done(tags[i], 3000);
    end
    core_cycles(20);

    // the snoop meets the error and waits for a slot
    board.row_error(x, 1);
    if (!queue_snoop(1, x)) begin
      error($sformatf("snoop of line %h refused by the host model", x));
    end
    number = snoop_number;
    host_cycles(200);
    if (snoop_answer.exists(number)) begin
      error("snoop of a line in M answered while both eviction slots were taken");
    end

    // slots free, then the snoop is answered
    host_wb_mode = READY_ALWAYS;
    wait_answer(number, answer);
    if (answer !== 3'b111) begin
      error($sformatf("snoop that met an uncorrectable tag error and waited for a slot answered %b, expected hit, dirty and err",
                      answer));
    end
    wait_quiet();
    if (memory_of(x) !== data) begin
      error("snoop write-back lacks the put's data");
    end
    regs.count(1);
    check_counters();
    line_lost(k);
    tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_data(tag, data, "get after the snoop took the line");
    case_end("snoop_error_without_slot");
  endtask

  // ---------------------------------------------------------------------------
  // Phase of clk_host against clk_core
  // ---------------------------------------------------------------------------
  // The phase of a clk_host rising edge is its time after the last clk_core
  // rising edge, read from the edges as simulated. It moves by the difference
  // of the two periods every host cycle, so any bin of it comes within one
  // beat of the clocks. At equal periods it stands still: the wait then gives
  // up after two cycles, the case runs at the phase it has, and its count of
  // phases met says so.
  int unsigned phases_met;
  int unsigned phases_tried;

  function automatic void phase_sweep_begin();
    phases_met   = 0;
    phases_tried = 0;
  endfunction

  // waits at falling edges of clk_host until the rising edge LATER host cycles
  // after the next one falls in phase bin BIN of BIN_COUNT
  task automatic wait_core_phase(int bin, int bin_count, int later);
    longint step;
    longint bound;
    longint phase;
    phases_tried++;
    for (longint cycles = 0; ; cycles++) begin
      @(negedge clk_host);
      step  = host_gap_ps % core_gap_ps;
      step  = step < core_gap_ps - step ? step : core_gap_ps - step;
      bound = step == 0 ? 2 : 2 * core_gap_ps / step + 2 * bin_count;
      phase = core_phase_ps(host_edge_ps + longint'(1 + later) * host_gap_ps);
      if (phase * bin_count / core_gap_ps == longint'(bin)) begin
        phases_met++;
        return;
      end
      if (cycles >= bound) begin
        return;
      end
    end
  endtask

  // A sweep may miss phases only when the two periods are equal.
  function automatic void phase_sweep_end(string name);
    $display("phases %s: %0d of %0d met (clk_core %0d ps, clk_host %0d ps)", name, phases_met, phases_tried,
             core_gap_ps, host_gap_ps);
    if (phases_met < phases_tried && core_gap_ps != host_gap_ps) begin
      error($sformatf("%s met %0d of %0d phases", name, phases_met, phases_tried));
    end
  endfunction

  // A snoop meets an uncorrectable error, and a host reset takes the link
  // down before the snoop issues again, which drops it with the FIFO. The
  // reset falls within the host cycle after the edge that takes the snoop,
  // and the sweep takes the snoop at each sixteenth of the core period
  // against clk_core. The hits behind the snoop are served while the link is
  // down, and the next snoop is answered from its own row with err=0.
  task automatic case_snoop_error_host_reset();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] h;
    logic [LINE_ADDR_BITS-1:0] y;
    logic [2:0]                answer;
    int unsigned               tags[$];

    case_begin();
    phase_sweep_begin();
    for (int offset = 0; offset < 16; offset++) begin
      x = fresh_line(40 + offset % 8, offset % 2);
      h = fresh_line(48 + offset % 8, 0);
      y = fresh_line(56 + offset % 8, 1);
      load_line(h, GRANT_E, flows[1]);
      load_line(y, GRANT_E, flows[2]);
      break_way(x, flows[0], 7'h03);

      // snoop taken at the host edge of the chosen phase, reset 0.05 to 0.95 ns later
      wait_core_phase(offset, 16, 0);
      if (!queue_snoop(1, x)) begin
        error($sformatf("snoop of line %h refused by the host model", x));
      end
      @(posedge clk_host);
      fork
        host_reset_pulse(RESET_NS);
      join_none
      #(2.0);
      tags.delete();
      for (int i = 0; i < 4; i++) begin
        tags.push_back(send(OP_GET, flows[3], line_addr(h, 0), '0, '0));
      end
      core_cycles(40);
      if (!tag_done(tags[3])) begin
        error($sformatf("hits not served while the host link was down, reset %0d", offset));
      end

      // a snoop of another set once the link is up
      #(RESET_NS + 20.0);
      snoop_and_wait(1, y, answer);
      if (answer !== 3'b100) begin
        error($sformatf("INVALIDATE of a line in E after the host reset answered %b, expected hit, reset %0d",
                        answer, offset));
      end
      host_reset_settle();
      regs.count(1);
      check_counters();
      line_lost(x);
    end
    phase_sweep_end("snoop_error_host_reset");
    case_end("snoop_error_host_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Issue again of the same operation
  // ---------------------------------------------------------------------------
  int unsigned window_start [WINDOW_KINDS][WINDOW_SPAN];

  function automatic void window_begin();
    window_start = window_seen;
  endfunction

  // The window counts come from a monitor bound into the RTL. A case fails
  // when it met its window in fewer than LEAST rounds at some age from nearest
  // to farthest cycles before the issue again. The netlist runs have no
  // monitor and take no count.
  function automatic void window_end(string name, int kind, int nearest = 1, int farthest = 2,
                                     int unsigned least = 1);
    int unsigned count;
    if (!monitor_present) begin
      $display("window %s: not counted, no monitor in this build", name);
      return;
    end
    for (int offset = nearest; offset <= farthest; offset++) begin
      count = window_seen[kind][offset] - window_start[kind][offset];
      $display("window %s: %0d issues again with the other operation %0d cycle(s) old", name, count, offset);
      if (count == 0) begin
        error($sformatf("%s never met its window %0d cycle(s) before the issue again", name, offset));
      end else if (count < least) begin
        error($sformatf("%s met its window %0d cycle(s) before the issue again in %0d round(s), fewer than %0d",
                        name, offset, count, least));
      end
    end
  endfunction

  // An abort meets a correctable error while a put to a line in S, accepted
  // as the host link goes down, allocates a lower entry that is marked. The
  // put's line must be invalid after the host reset. The held entry sits in
  // entry 1 with entry 0 free, and the reset falls in 0.3 ns steps around the
  // put. A put in the held line's bank adds its cycle-4 data write, which
  // moves the issue again one cycle later.
  task automatic case_abort_marked_in_window();
    logic [LINE_ADDR_BITS-1:0] broken;
    logic [LINE_ADDR_BITS-1:0] shared;
    logic [LINE_ADDR_BITS-1:0] older;
    logic [LINE_ADDR_BITS-1:0] held;
    logic [LINE_BITS-1:0]      original;
    int unsigned               held_bank;
    int unsigned               shared_bank;
    int unsigned               older_tag;
    int unsigned               held_tag;
    int unsigned               tag;

    case_begin();
    window_begin();
    for (int round = 0; round < 32; round++) begin
      held_bank   = round % 2;
      shared_bank = round < 16 ? 1 - held_bank : held_bank;

      // broken way beside the held line, shared line elsewhere
      broken = fresh_line(2 + round, held_bank);
      shared = fresh_line(34 + round % 24, shared_bank);
      load_line(broken, GRANT_E, flows[2]);
      load_line(shared, GRANT_S, flows[3]);
      original = memory_of(shared);

      // held line in entry 1, entry 0 free again
      older = fresh_line(60, 1 - held_bank);
      held  = fresh_line(2 + round, held_bank);
      hold_line[older] = 1;
      hold_line[held]  = 1;
      older_tag = send(OP_GET, flows[1], line_addr(older, 0), '0, '0);
      held_tag  = send(OP_GET, flows[0], line_addr(held, 0), '0, '0);
      wait_read_of(older, 1);
      wait_read_of(held, 1);
      hold_line[older] = 0;
      wait_done(older_tag);

      // correctable error in the held line's row
      arm_injection(7'h01);
      tag = send(OP_PUT, flows[2], line_addr(broken, 0), '1, random_line());
      wait_done(tag);
      injection_applied();

      // host reset around the put
      @(negedge clk_core);
      fork
        begin
          #(0.3 * (round % 16));
          host_reset_pulse(RESET_NS);
        end
      join_none
      core_cycles(3);
      void'(send(OP_PUT, flows[3], line_addr(shared, 0), 64'h00FF_F0F0_0FF0_FF00, random_line()));
      #(RESET_NS + 12.0);
      hold_line[held] = 0;
      host_reset_settle();
      expect_status(held_tag, STATUS_HOST_ERROR, "get waiting for a fill at the host reset");

      tag = send(OP_GET, flows[2], line_addr(shared, 0), '0, '0);
      wait_done(tag);
      expect_data(tag, original, "get after a put that failed at the host reset");
      regs.count(0);
    end
    check_counters();
    window_end("abort_marked_in_window", WINDOW_MARKED);
    case_end("abort_marked_in_window");
  endtask

  // An abort meets a correctable error while a fill reaches the head of the
  // FIFO. Eight entries hold puts to lines in S of bank 1, each row with a
  // correctable error, and are marked at the host reset. Entries 2 to 6 wait
  // behind entry 7 in one flow, so their answers do not take the free cycles,
  // and entries 0 and 1 retire at once and leave room for two misses. The two
  // misses, in bank 0, go to a row whose four ways hold dirty lines, so both
  // are turned away until host_down falls and are taken in the first cycles
  // with the link up, whatever the two clock periods. Puts to lines in E of
  // bank 1 queue behind them, take the free cycles and hold the bank with
  // their tag and data writes, which stretches the rest of the train. Their
  // fills come back to back: the first one delays the next abort by two
  // cycles, and a put taken in between holds that abort's issue again for one
  // more cycle with its cycle-4 data write, so the second fill can reach the
  // head one or two cycles before it. Each miss evicts one of the dirty lines,
  // and all four must keep their data.
  //
  // The host reset pin is held for 1 ns, below the 32 ns minimum, which in
  // func every unit takes whatever its length (RMC Slice Specification,
  // section 7.5). The outage is then at its shortest, 10 or 11 core cycles,
  // and the train lasts past the first fills at any clk_core period. After a
  // 32 ns pulse the outage takes 36 to 39 core cycles, which the train does
  // not outlast while the misses hold the puts behind them.
  task automatic fill_window_round(int unsigned round, int unsigned delay, int unsigned gap);
    logic [LINE_ADDR_BITS-1:0] shared[MISS_ENTRIES];
    logic [LINE_ADDR_BITS-1:0] broken[MISS_ENTRIES];
    logic [LINE_ADDR_BITS-1:0] spacer[$];
    logic [LINE_ADDR_BITS-1:0] fillers[$];
    logic [LINE_ADDR_BITS-1:0] dirty[WAYS];
    logic [LINE_ADDR_BITS-1:0] missed[2];
    logic [LINE_BITS-1:0]      original[MISS_ENTRIES];
    logic [LINE_BITS-1:0]      written[WAYS];
    logic [FLOW_BITS-1:0]      own_flow[2];
    int unsigned               tags[$];
    int unsigned               put_tags[MISS_ENTRIES];
    int unsigned               miss_tags[2];
    int unsigned               tag;
    int unsigned               reads_before;
    int                        guard;

    // lines: marked puts and broken ways in bank 1, spacers beside them
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      shared[k] = fresh_line(1 + k + 9 * (round % 3), 1);
      broken[k] = fresh_line(1 + k + 9 * (round % 3), 1);
      load_line(shared[k], GRANT_S, flows[2]);
      load_line(broken[k], GRANT_E, flows[2]);
      original[k] = memory_of(shared[k]);
    end
    for (int k = 0; k < 10; k++) begin
      spacer.push_back(fresh_line(30 + k + 10 * (round % 3), 1));
      load_line(spacer[k], GRANT_E, flows[2]);
    end

    // Every way of the misses' row in bank 0 dirty. The row may hold older
    // lines, so the puts go round until all four hit.
    for (int k = 0; k < 2; k++) begin
      missed[k] = fresh_line(40 + round % 20, 0);
    end
    for (int k = 0; k < WAYS; k++) begin
      dirty[k]   = fresh_line(40 + round % 20, 0);
      written[k] = random_line();
    end
    guard = 0;
    do begin
      reads_before = reads_seen;
      for (int k = 0; k < WAYS; k++) begin
        tag = send(OP_PUT, flows[2], line_addr(dirty[k], 0), '1, written[k]);
        wait_done(tag);
      end
      wait_quiet();
      if (++guard > 4) begin
        abort_bench("the dirty lines of the misses' row never all hit");
      end
    end while (reads_seen != reads_before);

    // entry 7 first, behind seven held misses
    for (int k = 0; k < MISS_ENTRIES - 1; k++) begin
      fillers.push_back(fresh_line(2 + k, 0));
      hold_line[fillers[k]] = 1;
      tags.push_back(send(OP_GET, flows[3], line_addr(fillers[k], 0), '0, '0));
    end
    foreach (shared[k]) begin
      hold_line[shared[k]] = 1;
    end
    put_tags[MISS_ENTRIES - 1] = send(OP_PUT, flows[0], line_addr(shared[MISS_ENTRIES - 1], 0), 64'hFF, random_line());
    wait_read_of(shared[MISS_ENTRIES - 1], 2);
    foreach (fillers[k]) begin
      hold_line[fillers[k]] = 0;
    end
    foreach (tags[i]) begin
      wait_done(tags[i]);
    end

    // entries 0 and 1 in flows of their own, entries 2 to 6 behind entry 7
    own_flow = '{flows[1], 8'h3C};
    for (int k = 0; k < 2; k++) begin
      put_tags[k] = send(OP_PUT, own_flow[k], line_addr(shared[k], 0), 64'hFF, random_line());
    end
    for (int k = 2; k < MISS_ENTRIES - 1; k++) begin
      put_tags[k] = send(OP_PUT, flows[0], line_addr(shared[k], 0), 64'hFF, random_line());
    end
    for (int k = 0; k < MISS_ENTRIES - 1; k++) begin
      wait_read_of(shared[k], 2);
    end

    // a correctable error in every marked entry's row
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      arm_injection(7'h01);
      tag = send(OP_PUT, flows[2], line_addr(broken[k], 0), '1, random_line());
      wait_done(tag);
      injection_applied();
      regs.count(0);
    end

    // host reset, the two misses once host_down is high, and the puts behind them
    hold_line[missed[0]] = 1;
    hold_line[missed[1]] = 1;
    @(negedge clk_core);
    fork
      host_reset_pulse(1.0);
    join_none
    core_cycles(6);
    miss_tags[0] = send(OP_GET, flows[2], line_addr(missed[0], 0), '0, '0);
    miss_tags[1] = send(OP_GET, flows[2], line_addr(missed[1], 0), '0, '0);
    for (int k = 0; k < spacer.size(); k++) begin
      void'(send(OP_PUT, flows[3], line_addr(spacer[k], 0), 64'hF0, random_line()));
    end

    // first fill at the chosen host cycle after its read, the second after the gap
    wait (rst_host_n === 1'b1);
    wait_read_of(missed[0], 1, 400);
    host_cycles(delay);
    hold_line[missed[0]] = 0;
    guard = 0;
    while (!(fill_active && fill_current.line == missed[0])) begin
      @(negedge clk_host);
      if (++guard > 200) begin
        abort_bench("first held fill never started");
      end
    end
    host_cycles(1 + gap);
    hold_line[missed[1]] = 0;
    foreach (shared[k]) begin
      hold_line[shared[k]] = 0;
    end
    host_reset_settle();

    // the dirty lines of the fills' row kept their data, and every failed put left its line
    for (int k = 0; k < 2; k++) begin
      expect_status(miss_tags[k], STATUS_OKAY, "get whose fill met the abort train");
      expect_data(miss_tags[k], memory_of(missed[k]), "get whose fill met the abort train");
    end
    for (int k = 0; k < WAYS; k++) begin
      tag = send(OP_GET, flows[1], line_addr(dirty[k], 0), '0, '0);
      wait_done(tag);
      expect_data(tag, written[k], "get of a dirty way in the row of the fills");
    end
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      expect_status(put_tags[k], STATUS_HOST_ERROR, "put marked at the host reset");
      tag = send(OP_GET, flows[1], line_addr(shared[k], 0), '0, '0);
      wait_done(tag);
      expect_data(tag, original[k], "get after a put that failed at the host reset");
    end
    wait_quiet();
  endtask

  task automatic case_abort_fill_in_window();
    case_begin();
    window_begin();
    fill_delay_min = 0;
    fill_delay_max = 0;
    for (int round = 0; round < 12; round++) begin
      fill_window_round(round, round % 6, 2 * (round / 6));
    end
    calm_host();
    check_counters();
    window_end("abort_fill_in_window", WINDOW_FILL);
    case_end("abort_fill_in_window");
  endtask

  // A replay meets a correctable error in the row that its fill wrote, while
  // the fill of a lower entry, taken one cycle before, makes that entry ready.
  // Each line must be read from the host once. The second fill follows the
  // first after a swept gap, in the other bank or, in the second half, in the
  // same bank, whose cycle-4 data write moves the issue again a cycle later.
  task automatic case_replay_ready_in_window();
    logic [LINE_ADDR_BITS-1:0] lower;
    logic [LINE_ADDR_BITS-1:0] upper;
    int unsigned               lower_tag;
    int unsigned               upper_tag;
    int unsigned               upper_bank;
    int unsigned               gap;
    int                        guard;

    case_begin();
    window_begin();
    for (int round = 0; round < 32; round++) begin
      upper_bank = round % 2;
      gap        = (round / 2) % 4;
      lower = fresh_line(3 + round, round < 16 ? 1 - upper_bank : upper_bank);
      upper = fresh_line(40 + round % 20, upper_bank);

      // two misses, both fills held
      hold_line[lower] = 1;
      hold_line[upper] = 1;
      lower_tag = send(OP_GET, flows[0], line_addr(lower, 0), '0, '0);
      upper_tag = send(OP_GET, flows[1], line_addr(upper, 0), '0, '0);
      wait_read_of(lower, 1);
      wait_read_of(upper, 1);
      core_cycles(20);
      arm_injection(7'h02);

      // the upper fill takes the flip, the lower fill follows
      hold_line[upper] = 0;
      guard = 0;
      while (!(fill_active && fill_current.line == upper)) begin
        @(negedge clk_host);
        if (++guard > 200) begin
          abort_bench("held fill never started");
        end
      end
      host_cycles(gap + round % 3);
      hold_line[lower] = 0;
      wait_quiet();
      injection_applied();

      expect_status(lower_tag, STATUS_OKAY, "get of the lower entry");
      expect_data(lower_tag, memory_of(lower), "get of the lower entry");
      expect_status(upper_tag, STATUS_OKAY, "get whose fill met the tag error");
      expect_data(upper_tag, memory_of(upper), "get whose fill met the tag error");
      if (reads_of(lower) != 1 || reads_of(upper) != 1) begin
        error($sformatf("host reads %0d and %0d for two misses, expected one each", reads_of(lower),
                        reads_of(upper)));
      end
      regs.count(0);
    end
    check_counters();
    window_end("replay_ready_in_window", WINDOW_REPLAY);
    case_end("replay_ready_in_window");
  endtask

  // presents a put at the given falling edge of clk_core from now
  task automatic put_on_core_edge(logic [LINE_ADDR_BITS-1:0] line, int edges);
    repeat (edges) @(negedge clk_core);
    void'(send(OP_PUT, flows[2], line_addr(line, 0), 64'h0000_0000_0000_00FF, random_line()));
  endtask

  // A fill meets a correctable error in its row, and a host reset drops the
  // FIFO before the fill issues again, so that the fill source presents the
  // abort of a lower marked entry instead. That entry holds a put to a line in
  // S of another row, and the line must be invalid after the host reset. The
  // pin falls within the host cycle after the fill's last beat, and the rounds
  // take that beat at each sixteenth of the core period. The put's row is in
  // the other bank in half of them.
  //
  // The last beat and host_down follow clk_host edges one host cycle apart.
  // Near equal periods that places the abort in the cycle of the issue again
  // in every phase, so the second sixteen rounds add a put to a line in E of
  // the fill's bank at the first to fourth clk_core falling edge after the
  // fill starts. Its tag and data writes hold the fill's first issue or its
  // issue again for a cycle, and some edge does so in every phase.
  task automatic case_fill_marked_in_window();
    logic [LINE_ADDR_BITS-1:0] shared;
    logic [LINE_ADDR_BITS-1:0] broken;
    logic [LINE_ADDR_BITS-1:0] filled;
    logic [LINE_ADDR_BITS-1:0] blocker;
    logic [LINE_BITS-1:0]      original;
    logic [LINE_BITS-1:0]      written;
    int unsigned               fill_bank;
    bit                        delayed;
    int unsigned               put_tag;
    int unsigned               fill_tag;
    int unsigned               tag;
    int                        guard;

    case_begin();
    window_begin();
    phase_sweep_begin();
    for (int round = 0; round < 32; round++) begin
      fill_bank = round % 2;
      delayed   = round >= 16;

      // shared line in another row, broken way beside the filled line
      shared  = fresh_line(8 + round % 16, round % 4 < 2 ? 1 - fill_bank : fill_bank);
      broken  = fresh_line(40 + round % 16, fill_bank);
      filled  = fresh_line(40 + round % 16, fill_bank);
      written = random_line();
      load_line(shared, GRANT_S, flows[3]);
      load_line(broken, GRANT_E, flows[2]);
      if (delayed) begin
        blocker = fresh_line(24 + round % 16, fill_bank);
        load_line(blocker, GRANT_E, flows[2]);
      end
      original = memory_of(shared);

      // put in entry 0, the filled line's miss in entry 1, both fills held
      hold_line[shared] = 1;
      hold_line[filled] = 1;
      put_tag  = send(OP_PUT, flows[0], line_addr(shared, 0), 64'h0FF0_00FF_F00F_FF00, random_line());
      wait_read_of(shared, 2);
      fill_tag = send(OP_GET, flows[1], line_addr(filled, 0), '0, '0);
      wait_read_of(filled, 1);

      // correctable error in the filled line's row
      arm_injection(7'h04);
      tag = send(OP_PUT, flows[2], line_addr(broken, 0), '1, written);
      wait_done(tag);
      injection_applied();
      core_cycles(20);

      // the fill starts at this falling edge of clk_host, and its last beat is
      // taken at the second rising edge after it
      wait_core_phase(round % 16, 16, 1);
      hold_line[filled] = 0;
      if (delayed) begin
        fork
          put_on_core_edge(blocker, 1 + round % 4);
        join_none
      end

      // host reset within the host cycle after the last beat
      guard = 0;
      do begin
        @(negedge clk_host);
        #(0.01);
        if (++guard > 200) begin
          abort_bench("held fill never sent");
        end
      end while (!last_fill_cycle.exists(filled));
      @(posedge clk_host);
      fork
        host_reset_pulse(RESET_NS);
      join_none
      #(RESET_NS + 12.0);
      hold_line[shared] = 0;
      host_reset_settle();

      // the put failed and left its line, the dirty way of the fill's row stays
      expect_status(put_tag, STATUS_HOST_ERROR, "put marked at the host reset");
      if (tag_done(fill_tag) && op_by_tag[fill_tag].status == STATUS_OKAY) begin
        expect_data(fill_tag, memory_of(filled), "get whose fill met the tag error");
      end else begin
        expect_status(fill_tag, STATUS_HOST_ERROR, "get whose fill met the tag error");
      end
      tag = send(OP_GET, flows[3], line_addr(shared, 0), '0, '0);
      wait_done(tag);
      expect_data(tag, original, "get after a put that failed at the host reset");
      tag = send(OP_GET, flows[3], line_addr(broken, 0), '0, '0);
      wait_done(tag);
      expect_data(tag, written, "get of the dirty way in the row of the fill");
      tag = send(OP_GET, flows[3], line_addr(filled, 0), '0, '0);
      wait_done(tag);
      expect_data(tag, memory_of(filled), "get of the line whose fill was dropped");
      wait_quiet();
      regs.count(0);
    end
    check_counters();
    phase_sweep_end("fill_marked_in_window");
    window_end("fill_marked_in_window", WINDOW_ABORT, 0, 1, 3);
    case_end("fill_marked_in_window");
  endtask

  // ---------------------------------------------------------------------------
  // Victim against a waiting snoop
  // ---------------------------------------------------------------------------
  // An INVALIDATE of a line X in M meets an uncorrectable error in another way
  // of its row while both eviction slots hold write-backs that the host keeps
  // waiting, so it waits with its error status. A miss to the same row then
  // needs X's way as its victim, because entries of a waiting flow reserve or
  // pin the three other ways, and it waits for a slot as well. When the host
  // takes the write-backs, the miss or the snoop gets the freed slot first,
  // swept over the release cycle. The answer is hit, dirty and err either way,
  // with X's data in host memory. The case runs first, on empty rows.
  task automatic case_snoop_error_victim_race();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] pinned[2];
    logic [LINE_ADDR_BITS-1:0] k;
    logic [LINE_ADDR_BITS-1:0] w;
    logic [LINE_ADDR_BITS-1:0] z;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    int unsigned               tags[$];
    int unsigned               tag;
    int unsigned               slot_tags[$];
    int unsigned               number;
    int unsigned               races_before;
    int                        guard;

    case_begin();
    races_before = victim_races;
    for (int round = 0; round < 16; round++) begin

      // X in M in way 0, two clean lines in ways 1 and 2
      x    = fresh_line(round, 1);
      data = random_line();
      tag  = send(OP_PUT, flows[2], line_addr(x, 0), '1, data);
      wait_done(tag);
      for (int i = 0; i < 2; i++) begin
        pinned[i] = fresh_line(round, 1);
        load_line(pinned[i], GRANT_E, flows[2]);
      end

      // a held miss, then entries of its flow pin ways 1 and 2 and reserve way 3
      w = fresh_line(round + 16, 1);
      k = fresh_line(round, 1);
      hold_line[w] = 1;
      hold_line[k] = 1;
      tags.delete();
      tags.push_back(send(OP_GET, flows[0], line_addr(w, 0), '0, '0));
      tags.push_back(send(OP_GET, flows[0], line_addr(pinned[0], 0), '0, '0));
      tags.push_back(send(OP_GET, flows[0], line_addr(pinned[1], 0), '0, '0));
      tags.push_back(send(OP_GET, flows[0], line_addr(k, 0), '0, '0));
      wait_read_of(w, 1);
      wait_read_of(k, 1);
      core_cycles(20);

      // the fill of way 3 takes an uncorrectable error
      arm_injection(7'h0C);
      hold_line[k] = 0;
      guard = 0;
      while (!fills_done_of.exists(k)) begin
        @(negedge clk_host);
        if (++guard > 2000) begin
          abort_bench("held fill never sent");
        end
      end
      core_cycles(20);
      injection_applied();

      // both slots taken by dirty victims, their write-backs held
      slot_tags.delete();
      for (int s = 0; s < EVICT_SLOTS; s++) begin
        for (int i = 0; i < WAYS; i++) begin
          slot_tags.push_back(send(OP_PUT, flows[3], line_addr(fresh_line(2 * round + s, 0), 0), '1, random_line()));
        end
      end
      foreach (slot_tags[i]) begin
        wait_done(slot_tags[i]);
      end
      core_cycles(10);
      host_wb_mode = READY_NEVER;
      for (int s = 0; s < EVICT_SLOTS; s++) begin
        slot_tags.push_back(send(OP_GET, flows[3], line_addr(fresh_line(2 * round + s, 0), 0), '0, '0));
      end
      foreach (slot_tags[i]) begin
        wait_done(slot_tags[i]);
      end
      core_cycles(20);

      // the snoop meets the error and waits, the miss needs X's way
      board.row_error(x, 1);
      if (!queue_snoop(1, x)) begin
        error($sformatf("snoop of line %h refused by the host model", x));
      end
      number = snoop_number;
      host_cycles(40);
      z = fresh_line(round, 1);
      tags.push_back(send(OP_GET, flows[1], line_addr(z, 0), '0, '0));
      core_cycles(30 + round);
      if (snoop_answer.exists(number) || tag_done(tags[tags.size() - 1])) begin
        error("snoop or miss went ahead while both eviction slots were held");
      end

      // the host takes the write-backs, then the flow's first miss is filled
      host_wb_mode = READY_ALWAYS;
      wait_answer(number, answer);
      if (answer !== 3'b111) begin
        error($sformatf("waiting snoop of a line in M answered %b, expected hit, dirty and err", answer));
      end
      hold_line[w] = 0;
      wait_quiet();
      foreach (tags[i]) begin
        expect_status(tags[i], STATUS_OKAY, "get of the row of the waiting snoop");
      end
      if (memory_of(x) !== data) begin
        error("host memory lacks the data of the line that the waiting snoop took");
      end
      regs.count(1);
      line_lost(k);
      tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
      wait_done(tag);
      expect_data(tag, data, "get of the line that the waiting snoop took");
    end
    check_counters();
    if (monitor_present) begin
      $display("window snoop_error_victim_race: %0d misses took the waiting snoop's line as victim",
               victim_races - races_before);
      if (victim_races == races_before) begin
        error("no miss took the waiting snoop's line as its victim");
      end
    end else begin
      $display("window snoop_error_victim_race: not counted, no monitor in this build");
    end
    case_end("snoop_error_victim_race");
  endtask

  // ===========================================================================
  // limits: full structures
  // ===========================================================================
  // the two ways used last are never the victim of the next miss
  task automatic case_recent_ways_kept();
    logic [LINE_ADDR_BITS-1:0] lines[$];
    int unsigned               sets[$];
    int unsigned               tag;
    int unsigned               reads_before;
    int                        round;

    case_begin();
    sets  = '{1, 2, 3, 4, 6, 7, 8, 9, 11, 12, 13, 14};
    round = 0;
    for (int first = 0; first < WAYS; first++) begin
      for (int second = 0; second < WAYS; second++) begin
        if (first != second) begin
          lines.delete();
          for (int i = 0; i < WAYS; i++) begin
            lines.push_back(fresh_line(sets[round], 0));
            tag = send(OP_GET, flows[0], line_addr(lines[i], 0), '0, '0);
            wait_done(tag);
          end
          tag = send(OP_GET, flows[0], line_addr(lines[first], 0), '0, '0);
          wait_done(tag);
          tag = send(OP_GET, flows[0], line_addr(lines[second], 0), '0, '0);
          wait_done(tag);
          tag = send(OP_GET, flows[0], line_addr(fresh_line(sets[round], 0), 0), '0, '0);
          wait_done(tag);
          wait_quiet();
          reads_before = reads_seen;
          tag = send(OP_GET, flows[1], line_addr(lines[first], 0), '0, '0);
          wait_done(tag);
          tag = send(OP_GET, flows[1], line_addr(lines[second], 0), '0, '0);
          wait_done(tag);
          wait_quiet();
          if (reads_seen != reads_before) begin
            error($sformatf("miss in set %0d evicted one of the two ways used last", sets[round]));
          end
          round++;
        end
      end
    end
    case_end("recent_ways_kept");
  endtask

  task automatic test_limits();
    logic [LINE_ADDR_BITS-1:0] lines[$];
    logic [LINE_ADDR_BITS-1:0] x;
    logic [31:0]               status_value;
    int unsigned               base;
    int unsigned               tags[$];

    calm_host();
    east_mode = READY_ALWAYS;
    case_recent_ways_kept();

    // full miss file, then release in random order
    base = reads_seen;
    hold_all_fills = 1;
    for (int i = 0; i < MISS_ENTRIES + 4; i++) begin
      lines.push_back(fresh_line(i * 5 % SETS, i % 2));
      void'(send(i % 3 == 0 ? OP_PUT : OP_GET, flows[i % 4], line_addr(lines[i], 0), rand64(), random_line()));
    end
    wait_reads(base + MISS_ENTRIES);
    core_cycles(200);
    if (reads_seen != base + MISS_ENTRIES) begin
      error($sformatf("%0d host reads with a miss file of %0d entries", reads_seen - base, MISS_ENTRIES));
    end
    check_reg(REG_STATUS, status_value);
    if (status_value[4:0] != 5'(MISS_ENTRIES)) begin
      error($sformatf("STATUS live entries %0d, expected %0d", status_value[4:0], MISS_ENTRIES));
    end
    fill_delay_min = 1;
    fill_delay_max = 200;
    hold_all_fills = 0;
    wait_quiet();
    check_reg(REG_STATUS, status_value);
    if (status_value[9:0] != 10'h0) begin
      error($sformatf("STATUS %h when idle", status_value));
    end

    // full target list of one entry
    x = fresh_line(60, 1);
    hold_line[x] = 1;
    for (int i = 0; i < MISS_TARGETS + 3; i++) begin
      void'(send(i % 4 == 3 ? OP_ADD : OP_GET, flows[0], word_addr(x, i % 8), '0, random_line()));
    end
    void'(send(OP_GET, flows[1], line_addr(lines[0], 0), '0, '0));
    wait_read_of(x, 1);
    core_cycles(200);
    hold_line[x] = 0;
    wait_quiet();

    // all ways of a set reserved
    lines.delete();
    for (int i = 0; i < WAYS + 2; i++) begin
      lines.push_back(fresh_line(62, 0));
    end
    hold_all_fills = 1;
    base = reads_seen;
    foreach (lines[i]) begin
      void'(send(OP_GET, flows[i % 4], line_addr(lines[i], 0), '0, '0));
    end
    wait_reads(base + WAYS);
    core_cycles(200);
    if (reads_seen != base + WAYS) begin
      error($sformatf("%0d reads into one set of %0d ways", reads_seen - base, WAYS));
    end
    hold_all_fills = 0;
    wait_quiet();

    // full eviction buffer: dirty victims with write-backs stalled
    lines.delete();
    for (int i = 0; i < WAYS + EVICT_SLOTS + 2; i++) begin
      lines.push_back(fresh_line(63, 1));
    end
    for (int i = 0; i < WAYS; i++) begin
      void'(send(OP_PUT, flows[i % 4], line_addr(lines[i], 0), '1, random_line()));
    end
    wait_quiet();
    host_wb_mode = READY_NEVER;
    for (int i = WAYS; i < lines.size(); i++) begin
      void'(send(OP_PUT, flows[i % 4], line_addr(lines[i], 0), rand64(), random_line()));
    end
    void'(send(OP_GET, flows[0], line_addr(lines[0], 0), '0, '0));
    core_cycles(400);
    host_wb_mode = READY_RANDOM;
    wait_quiet();
    foreach (lines[i]) begin
      void'(send(OP_GET, flows[i % 4], line_addr(lines[i], 0), '0, '0));
    end
    wait_quiet();

    // response buffer full: nothing is lost while rsp_ready is low
    east_mode = READY_NEVER;
    for (int i = 0; i < 40; i++) begin
      void'(send(OP_GET, flows[i % 4], line_addr(lines[i % lines.size()], 0), '0, '0));
    end
    core_cycles(200);
    if (board.outstanding() > RSP_ENTRIES + QUEUE_ENTRIES + 8) begin
      error($sformatf("%0d requests taken with rsp_ready low", board.outstanding()));
    end
    east_mode = READY_RANDOM;
    wait_quiet();
  endtask

  // ===========================================================================
  // resets
  // ===========================================================================
  // AXI read that is presented while the cfg reset is asserted
  task automatic axi_read_across_reset(real length_ns);
    logic [31:0] data;
    int          guard;
    @(negedge cfg_aclk);
    cfg_arvalid = 1'b1;
    cfg_araddr  = REG_IRQ_ENABLE;
    cfg_rready  = 1'b1;
    fork
      cfg_reset_pulse(length_ns);
    join_none
    #(1.0);
    guard = 0;
    while (!(rst_cfg_n === 1'b1 && cfg_arready === 1'b1)) begin
      @(negedge cfg_aclk);
      if (++guard > 200) begin
        abort_bench("AXI read never accepted after the cfg reset");
      end
    end
    @(negedge cfg_aclk);
    cfg_arvalid = 1'b0;
    while (cfg_rvalid !== 1'b1) begin
      @(negedge cfg_aclk);
      if (++guard > 400) begin
        abort_bench("AXI read never answered after the cfg reset");
      end
    end
    data = cfg_rdata;
    @(negedge cfg_aclk);
    cfg_rready = 1'b0;
    if (data !== 32'h1 || cfg_rresp !== RESP_OKAY) begin
      error($sformatf("IRQ_ENABLE read %h right after the cfg reset, expected reset value 1", data));
    end
  endtask

  // snoop offered from the first host cycle after a host reset
  task automatic snoop_across_reset(real length_ns);
    logic [LINE_ADDR_BITS-1:0] line;
    logic [2:0]                answer;
    line = pool[below(pool.size())];
    fork
      host_reset_pulse(length_ns);
    join_none
    #(2.0);
    snoop_and_wait(chance(50), line, answer);
  endtask

  // reset at each host cycle after a fill's last beat
  task automatic sweep_fill(bit core_side, int offset);
    logic [LINE_ADDR_BITS-1:0] x;
    int unsigned               filled;
    int unsigned               tag;
    x = fresh_line(below(SETS), below(2));
    hold_line[x] = 1;
    tag = send(chance(50) ? OP_GET : OP_PUT, flows[below(4)], line_addr(x, 0), rand64(), random_line());
    void'(send(OP_GET, flows[below(4)], line_addr(pool[below(pool.size())], 0), '0, '0));
    wait_read_of(x, 1);
    filled = fills_sent;
    hold_line[x] = 0;
    while (fills_sent == filled) begin
      @(negedge clk_host);
    end
    host_cycles(offset);
    if (core_side) begin
      core_reset_pulse(RESET_NS);
    end else begin
      host_reset_pulse(RESET_NS);
    end
    wait_ready();
    wait_quiet();
    if (!core_side) begin
      host_reset_settle();
    end
    tag = send(OP_GET, flows[below(4)], line_addr(x, 0), '0, '0);
    wait_quiet();
  endtask

  // reset at each host cycle after a snoop was taken
  task automatic sweep_snoop(bit core_side, int offset);
    logic [LINE_ADDR_BITS-1:0] x;
    int unsigned               answered;
    x = fresh_line(below(SETS), below(2));
    dirty_line(x, flows[below(4)]);
    answered = snoops_answered;
    void'(queue_snoop(chance(50), x));
    while (snoops_out.size() == 0) begin
      @(negedge clk_host);
    end
    host_cycles(offset);
    if (core_side) begin
      core_reset_pulse(RESET_NS);
    end else begin
      host_reset_pulse(RESET_NS);
    end
    wait_ready();
    wait_quiet();
    if (core_side && snoops_answered != answered + 1) begin
      error("snoop under way at a core reset was not answered exactly once");
    end
    if (!core_side) begin
      host_reset_settle();
    end
    void'(send(OP_GET, flows[below(4)], line_addr(x, 0), '0, '0));
    wait_quiet();
  endtask

  // reset at each core cycle after a miss was taken on the west port
  task automatic sweep_request(bit core_side, int offset);
    logic [LINE_ADDR_BITS-1:0] x;
    int unsigned               tag;
    x = fresh_line(below(SETS), below(2));
    tag = send(chance(50) ? OP_GET : OP_SWAP, flows[below(4)], line_addr(x, 0), rand64(), random_line());
    while (!op_by_tag.exists(tag)) begin
      @(negedge clk_core);
    end
    core_cycles(offset);
    if (core_side) begin
      core_reset_pulse(RESET_NS);
    end else begin
      host_reset_pulse(RESET_NS);
    end
    wait_ready();
    wait_quiet();
    if (!core_side) begin
      host_reset_settle();
    end
    void'(send(OP_GET, flows[below(4)], line_addr(x, 0), '0, '0));
    wait_quiet();
  endtask

  task automatic case_core_reset_snoop_writeback();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      data;
    int unsigned               tag;
    int unsigned               answered;
    int                        guard;
    case_begin();
    x = fresh_line(27, 0);
    data = random_line();
    tag = send(OP_PUT, flows[0], line_addr(x, 0), '1, data);
    wait_quiet();
    host_wb_mode = READY_NEVER;
    answered = snoops_answered;
    void'(queue_snoop(1, x));
    guard = 0;
    while (host_wb_valid !== 1'b1) begin
      @(negedge clk_host);
      if (++guard > 2000) begin
        abort_bench("snoop of a dirty line sent no write-back");
      end
    end
    host_cycles(3);
    fork
      core_reset_pulse(RESET_NS);
    join_none
    #(5.0);
    host_wb_mode = READY_RANDOM;
    #(RESET_NS);
    wait_ready();
    wait_quiet();
    if (snoops_answered != answered + 1) begin
      error("snoop pending at a core reset was not answered exactly once");
    end
    if (memory_of(x) !== data) begin
      error("write-back held in host registers did not complete through the core reset");
    end
    board.settle_all();
    void'(board.settle_line(x, 1, memory_of(x), '1));
    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_data(tag, data, "get after the core reset");
    case_end("core_reset_snoop_writeback");
  endtask

  task automatic case_host_reset_shared_put();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      original;
    int unsigned               put_tag;
    int unsigned               get_tag;
    case_begin();
    x = fresh_line(28, 1);
    load_line(x, GRANT_S, flows[0]);
    original = memory_of(x);
    hold_line[x] = 1;
    put_tag = send(OP_PUT, flows[1], line_addr(x, 0), '1, random_line());
    wait_read_of(x, 2);
    core_cycles(20);
    host_reset_pulse(RESET_NS);
    hold_line[x] = 0;
    wait_quiet();
    expect_status(put_tag, STATUS_HOST_ERROR, "put waiting for ownership at a host reset");
    get_tag = send(OP_GET, flows[2], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_status(get_tag, STATUS_OKAY, "get after the failed put");
    expect_data(get_tag, original, "get after the failed put");
    host_reset_settle();
    case_end("host_reset_shared_put");
  endtask

  // The err=1 answer of a core reset is presented while the snooped line's
  // write-back still waits on host_wb. The host takes the write-back first (H6).
  task automatic case_core_reset_err_answer_before_writeback();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    int unsigned               tag;
    int unsigned               number;
    int unsigned               writebacks_before;
    int                        guard;

    case_begin();
    x = fresh_line(29, 1);
    data = random_line();
    tag = send(OP_PUT, flows[0], line_addr(x, 0), '1, data);
    wait_done(tag);
    wait_quiet();

    // snoop write-back presented and held
    host_wb_mode = READY_NEVER;
    writebacks_before = writebacks_seen;
    if (!queue_snoop(1, x)) begin
      error($sformatf("snoop of line %h refused by the host model", x));
    end
    number = snoop_number;
    guard = 0;
    while (!(host_wb_valid === 1'b1 && host_wb_addr == x)) begin
      @(negedge clk_host);
      if (++guard > 2000) begin
        abort_bench("snoop of a dirty line sent no write-back");
      end
    end
    host_cycles(3);

    // core reset with host_wb_ready still low
    core_reset_pulse(RESET_NS, 1, 1);
    guard = 0;
    while (host_snp_rsp_valid !== 1'b1 && guard < 200) begin
      @(negedge clk_host);
      guard++;
    end
    if (host_snp_rsp_valid !== 1'b1) begin
      error("no snoop answer presented after the core reset");
    end else if ({host_snp_rsp_hit, host_snp_rsp_dirty, host_snp_rsp_err} !== 3'b001) begin
      error($sformatf("snoop answer after the core reset is %b, expected err only",
                      {host_snp_rsp_hit, host_snp_rsp_dirty, host_snp_rsp_err}));
    end
    if (!(host_wb_valid === 1'b1 && host_wb_addr == x)) begin
      error("write-back in host-side registers withdrawn at the core reset");
    end
    if (snoop_answer.exists(number) || writebacks_seen != writebacks_before) begin
      error("snoop answer or write-back taken while host_wb_ready was low");
    end

    // both beats go once host_wb_ready rises, then the answer is taken
    host_wb_mode = READY_ALWAYS;
    wait_answer(number, answer);
    if (answer !== 3'b001) begin
      error($sformatf("snoop pending at a core reset answered %b, expected err only", answer));
    end
    if (writebacks_seen != writebacks_before + 1 || memory_of(x) !== data) begin
      error("write-back held in host registers did not complete with the put's data");
    end
    wait_ready();
    wait_quiet();
    board.settle_all();
    void'(board.settle_line(x, 1, memory_of(x), '1));
    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_data(tag, data, "get after the core reset and the held write-back");
    case_end("core_reset_err_answer_before_writeback");
  endtask

  // After a core reset a get of a line whose snoop write-back still waits in
  // host-side registers misses and sends its read while the write-back is
  // presented. The host serves the read after the write-back, so the get
  // returns the put's data.
  task automatic case_core_reset_read_behind_writeback();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      data;
    logic [2:0]                answer;
    int unsigned               tag;
    int unsigned               get_tag;
    int unsigned               number;
    int unsigned               reads_before;
    int unsigned               writebacks_before;
    int                        guard;

    case_begin();
    x = fresh_line(30, 0);
    data = random_line();
    tag = send(OP_PUT, flows[2], line_addr(x, 0), '1, data);
    wait_done(tag);
    wait_quiet();

    // snoop write-back presented and held
    host_wb_mode = READY_NEVER;
    writebacks_before = writebacks_seen;
    if (!queue_snoop(1, x)) begin
      error($sformatf("snoop of line %h refused by the host model", x));
    end
    number = snoop_number;
    guard = 0;
    while (!(host_wb_valid === 1'b1 && host_wb_addr == x)) begin
      @(negedge clk_host);
      if (++guard > 2000) begin
        abort_bench("snoop of a dirty line sent no write-back");
      end
    end

    // core reset with host_wb_ready low, then a get of the line after the tag walk
    core_reset_pulse(RESET_NS, 1, 1);
    wait_ready();
    reads_before = reads_of(x);
    get_tag = send(OP_GET, flows[3], line_addr(x, 0), '0, '0);
    wait_read_of(x, reads_before + 1);
    if (!(host_wb_valid === 1'b1 && host_wb_addr == x)) begin
      error("write-back held across the core reset no longer presented when the read of its line came");
    end
    host_cycles(100);
    if (tag_done(get_tag)) begin
      error("get answered while the write-back of its line was still held");
    end
    if (snoop_answer.exists(number) || writebacks_seen != writebacks_before) begin
      error("snoop answer or write-back taken while host_wb_ready was low");
    end

    // the write-back goes first, then the answer and the fill
    host_wb_mode = READY_ALWAYS;
    wait_answer(number, answer);
    if (answer !== 3'b001) begin
      error($sformatf("snoop pending at a core reset answered %b, expected err only", answer));
    end
    wait_done(get_tag);
    wait_quiet();
    if (writebacks_seen != writebacks_before + 1 || memory_of(x) !== data) begin
      error("write-back held in host registers did not complete with the put's data");
    end
    expect_status(get_tag, STATUS_OKAY, "get behind a write-back held across a core reset");
    expect_data(get_tag, data, "get behind a write-back held across a core reset");
    case_end("core_reset_read_behind_writeback");
  endtask

  // A core reset falls while a victim's EVICT waits on host_wb, and an
  // INVALIDATE of the victim is taken once the link is up again. The host holds
  // host_wb_ready low for a bounded time after link-up and acts on any answer
  // that lets it, so an answer that comes ahead of the EVICT lets the EVICT
  // overwrite the host's newer write. Rounds 0 to 7 reset 10 to 30 cycles after
  // the EVICT is presented. Rounds 8 to 23 reset 0 to 7.5 ns after the miss is
  // accepted, so that some EVICTs reach host_wb only after the pin has fallen.
  task automatic case_core_reset_snoop_behind_evict();
    logic [LINE_ADDR_BITS-1:0] row[$];
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_BITS-1:0]      written;
    logic [2:0]                answer;
    int unsigned               number;
    int unsigned               tag;
    int unsigned               writebacks_before;
    int unsigned               held_rounds;
    int unsigned               late_rounds;
    int unsigned               early;
    int unsigned               overwritten;
    int                        guard;
    int                        held;
    bit                        acted;
    bit                        wrote;
    bit                        reported;
    bit                        in_row;
    bit                        presented_at_pin;

    case_begin();
    held_rounds = 0;
    late_rounds = 0;
    early       = 0;
    overwritten = 0;
    for (int round = 0; round < 24; round++) begin

      // four M lines in one row
      row.delete();
      for (int i = 0; i < WAYS; i++) begin
        row.push_back(fresh_line(40 + round, round % 2));
        void'(send(OP_PUT, flows[i], line_addr(row[i], 0), '1, random_line()));
      end
      wait_quiet();

      // a fifth line pushes one of them out, and its EVICT is held
      host_wb_mode = READY_NEVER;
      tag = send(OP_GET, flows[round % 4], line_addr(fresh_line(40 + round, round % 2), 0), '0, '0);
      guard = 0;
      if (round < 8) begin
        while (host_wb_valid !== 1'b1) begin
          @(negedge clk_core);
          if (++guard > 2000) begin
            abort_bench("no EVICT offered for a dirty victim");
          end
        end
        core_cycles(10 + 20 * round / 7);
      end else begin
        while (!op_by_tag.exists(tag)) begin
          @(negedge clk_core);
          if (++guard > 2000) begin
            abort_bench("miss with a dirty victim never accepted");
          end
        end
        #(0.5 * (round - 8));
      end
      writebacks_before = writebacks_seen;

      // core reset, with the INVALIDATE presented while the pin is asserted
      fork
        core_reset_pulse(RESET_NS, 1, 1);
      join_none
      wait (rst_core_n === 1'b0);
      presented_at_pin = host_wb_valid === 1'b1;
      #(RESET_NS / 2.0);
      if (host_wb_valid !== 1'b1) begin
        wait (rst_core_n === 1'b1);
        host_wb_mode = READY_ALWAYS;
        wait_ready();
        wait_quiet();
        continue;
      end
      x = host_wb_addr;
      in_row = 0;
      foreach (row[i]) begin
        in_row = in_row || row[i] == x;
      end
      if (!in_row || host_wb_kind !== WB_EVICT) begin
        error($sformatf("write-back of line %h kind %b is not the EVICT of a line of the row", x, host_wb_kind));
      end
      held_rounds++;
      if (!presented_at_pin) begin
        late_rounds++;
      end
      if (!queue_snoop(1, x)) begin
        error($sformatf("snoop of line %h refused by the host model", x));
      end
      number = snoop_number;
      guard  = 0;
      while (!(rst_core_n === 1'b1 && host_fill_ready === 1'b1)) begin
        @(negedge clk_host);
        if (++guard > 400) begin
          abort_bench("host link not up after the core reset");
        end
      end

      // The answer and the EVICT are watched at every clk_host cycle. The host
      // raises host_wb_ready 200 clk_host cycles after link-up, as H1 asks.
      acted    = 0;
      wrote    = 0;
      reported = 0;
      held     = 0;
      while (!acted || writebacks_seen == writebacks_before) begin
        @(negedge clk_host);
        #(0.01);
        if (host_snp_rsp_valid === 1'b1 && host_snp_rsp_err === 1'b0 &&
            !(host_snp_rsp_hit === 1'b1 && host_snp_rsp_dirty === 1'b1) && writeback_presented(x) && !reported) begin
          error($sformatf("snoop answer hit %b dirty %b err 0 for line %h while its EVICT is still held on host_wb (%0d clk_host cycles after link-up)",
                          host_snp_rsp_hit, host_snp_rsp_dirty, x, held));
          reported = 1;
          early++;
        end
        if (!acted && snoop_answer.exists(number)) begin
          acted  = 1;
          answer = snoop_answer[number];
          if (answer[0] === 1'b0 && answer[2:1] !== 2'b11) begin
            written = random_line();
            board.host_write(x, memory_of(x), '1, written, host_edge_ps + host_gap_ps);
            memory[x] = written;
            wrote     = 1;
            trace(x, "host writes the line after the answer");
          end
        end
        if (++held == 200) begin
          host_wb_mode = READY_ALWAYS;
        end
        if (held > 4000) begin
          abort_bench($sformatf("snoop of line %h or its EVICT still not taken %0d clk_host cycles after link-up", x, held));
        end
      end
      if (wrote && memory_of(x) !== written) begin
        error($sformatf("EVICT of line %h overwrote the host's write made after the snoop answer %b", x, answer));
        overwritten++;
      end

      // the line as the host last wrote it
      wait_ready();
      wait_quiet();
      tag = send(OP_GET, flows[(round + 1) % 4], line_addr(x, 0), '0, '0);
      wait_quiet();
      if (!wrote || memory_of(x) === written) begin
        expect_data(tag, memory_of(x), "get after the EVICT held across a core reset");
      end
    end
    host_wb_mode = READY_ALWAYS;
    $display("core_reset_snoop_behind_evict: %0d of 24 EVICTs held across the reset, %0d presented only after the pin fell, %0d answered ahead of the EVICT, %0d host writes overwritten",
             held_rounds, late_rounds, early, overwritten);
    if (held_rounds < 8) begin
      error($sformatf("only %0d EVICTs held across the core reset", held_rounds));
    end
    case_end("core_reset_snoop_behind_evict");
  endtask

  // IDs across a core reset (RMC Slice Specification, sections 4.1 and 7.2).
  // A host reset first leaves no ID outstanding or stale. One read goes out
  // and its fill is held through a core reset. Its ID must stay unused until
  // that fill arrives, while every other ID serves a new miss. Once the fill
  // has arrived and been dropped, one more miss gets that ID. A second core
  // reset, with no read outstanding, must leave the whole miss file usable.
  task automatic id_of_read(logic [LINE_ADDR_BITS-1:0] line, output int id);
    id = -1;
    foreach (reads[i]) begin
      if (reads[i].line == line) begin
        id = int'(reads[i].id);
      end
    end
    if (id < 0) begin
      abort_bench($sformatf("no host read of line %h on record", line));
    end
  endtask

  task automatic case_core_reset_ids();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [LINE_ADDR_BITS-1:0] lines[$];
    int unsigned               tags[$];
    int                        x_id;
    int                        id;
    int unsigned               base;
    int                        guard;

    case_begin();
    calm_host();
    wait_quiet();
    host_reset_pulse(RESET_NS);
    host_reset_settle();

    // one read outstanding at the core reset, its fill held
    x = fresh_line(10, 0);
    hold_line[x] = 1;
    void'(send(OP_GET, flows[0], line_addr(x, 0), '0, '0));
    wait_read_of(x, 1);
    id_of_read(x, x_id);
    core_reset_pulse(RESET_NS);
    wait_ready();

    // the other MISS_ENTRIES - 1 IDs serve new misses whose fills are held
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      lines.push_back(fresh_line(11 + i, i % 2));
      hold_line[lines[i]] = 1;
    end
    for (int i = 0; i < MISS_ENTRIES - 1; i++) begin
      tags.push_back(send(OP_GET, flows[i % 4], line_addr(lines[i], 0), '0, '0));
    end
    for (int i = 0; i < MISS_ENTRIES - 1; i++) begin
      wait_read_of(lines[i], 1, 2000);
      id_of_read(lines[i], id);
      if (id == x_id) begin
        error($sformatf("ID %0d of a read outstanding at the core reset used again before its fill", x_id));
      end
    end

    // with those fills held, only the stale ID can serve one more miss, once its fill is in
    tags.push_back(send(OP_GET, flows[3], line_addr(lines[MISS_ENTRIES - 1], 0), '0, '0));
    host_cycles(200);
    if (reads_of(lines[MISS_ENTRIES - 1]) != 0) begin
      error("a miss beyond the IDs free after the core reset was sent before the stale fill arrived");
    end
    hold_line[x] = 0;
    wait_read_of(lines[MISS_ENTRIES - 1], 1, 2000);
    id_of_read(lines[MISS_ENTRIES - 1], id);
    if (id != x_id) begin
      error($sformatf("miss after the stale fill sent with ID %0d, expected the stale fill's ID %0d", id, x_id));
    end
    foreach (lines[i]) begin
      hold_line[lines[i]] = 0;
    end
    wait_quiet();
    foreach (tags[i]) begin
      expect_status(tags[i], STATUS_OKAY, "get after a core reset with a fill held");
    end

    // a core reset with no read outstanding, after reads that all got their fills, blocks no ID
    for (int i = 0; i < 2; i++) begin
      void'(send(OP_GET, flows[i], line_addr(fresh_line(20 + MISS_ENTRIES + i, i), 0), '0, '0));
    end
    wait_quiet();
    core_reset_pulse(RESET_NS);
    wait_ready();
    wait_quiet();
    lines.delete();
    hold_all_fills = 1;
    base = reads_seen;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      lines.push_back(fresh_line(20 + i, i % 2));
      void'(send(OP_GET, flows[i % 4], line_addr(lines[i], 0), '0, '0));
    end
    guard = 0;
    while (reads_seen < base + MISS_ENTRIES) begin
      @(negedge clk_host);
      if (++guard > 2000) begin
        abort_bench($sformatf("%0d host reads after a core reset with no read outstanding, expected %0d",
                              reads_seen - base, MISS_ENTRIES));
      end
    end
    hold_all_fills = 0;
    wait_quiet();
    case_end("core_reset_ids");
  endtask

  // with rst_core_n and rst_cfg_n both asserted the divider stops
  task automatic count_stopped_divider();
    int edges;
    #(6.0);
    edges = 0;
    fork
      begin
        while (rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1) begin
          @(posedge cfg_aclk);
          if (rst_core_n !== 1'b1 && rst_cfg_n !== 1'b1) edges++;
        end
      end
      begin
        #(RESET_NS);
      end
    join_any
    disable fork;
    if (edges > 0) begin
      error($sformatf("cfg_aclk gave %0d edges while rst_core_n and rst_cfg_n were both asserted", edges));
    end
  endtask

  task automatic test_resets();
    busy_host();
    grant_error_percent = 0;
    east_mode           = READY_RANDOM;
    east_ready_percent  = 80;
    build_pool(2, 6);

    // random start state
    random_traffic(400);

    // each reset alone in mid-traffic, with an access in the first cycle after it
    fork
      random_traffic(300);
    join_none
    core_cycles(150);
    core_reset_pulse(RESET_NS);
    wait_ready();
    wait_quiet();

    fork
      random_traffic(300);
    join_none
    core_cycles(150);
    snoop_across_reset(RESET_NS);
    wait_quiet();
    host_reset_settle();

    fork
      random_traffic(300);
    join_none
    core_cycles(100);
    axi_read_across_reset(RESET_NS);
    wait_quiet();
    regs.reset_cfg();

    // all together at the minimum length from a random start state
    fork
      random_traffic(200);
    join_none
    core_cycles(120);
    fork
      core_reset_pulse(RESET_NS);
      host_reset_pulse(RESET_NS);
      cfg_reset_pulse(RESET_NS);
      count_stopped_divider();
    join
    wait_ready();
    wait_quiet();
    host_reset_settle();

    // resets in each cycle of a transfer between clocks
    calm_host();
    host_req_mode = READY_RANDOM;
    case_begin();
    for (int offset = 0; offset < 8; offset++) begin
      sweep_fill(1, offset);
      sweep_fill(0, offset);
      sweep_snoop(1, offset);
      sweep_snoop(0, offset);
      sweep_request(1, 2 * offset + seed % 2);
      sweep_request(0, 2 * offset + seed % 2);
    end
    case_end("reset_alone_crossings");

    case_core_reset_snoop_writeback();
    case_host_reset_shared_put();
    case_core_reset_err_answer_before_writeback();
    case_core_reset_read_behind_writeback();
    case_core_reset_snoop_behind_evict();
    case_core_reset_ids();
  endtask

  // ===========================================================================
  // cfg: registers and the cfg reset alone
  // ===========================================================================
  // in scan mode every domain runs on clk_scan, so the tag walk takes 64 of its cycles
  task automatic case_scan_clock_select();
    int edges;

    case_begin();
    wait_quiet();
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_cfg_n  = 1'b0;
    trace_event("all resets asserted for scan mode");
    host_model_reset();
    core_cycles(40);
    scan_mode      = 1'b1;
    scan_clock_run = 1;
    repeat (8) @(posedge clk_scan);
    rst_host_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    edges = 0;
    while (req_ready !== 1'b1) begin
      @(posedge clk_scan);
      if (++edges > 400) begin
        abort_bench("req_ready never rose in scan mode");
      end
    end
    if (edges < 64) begin
      error($sformatf("req_ready rose %0d clk_scan cycles after the reset in scan mode, within the tag walk", edges));
    end

    // back to function mode through a full reset
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (4) @(posedge clk_scan);
    scan_clock_run = 0;
    scan_mode      = 1'b0;
    slice_state.delete();
    writebacks_of.delete();
    writebacks_at_fill.delete();
    regs.reset_cfg();
    regs.reset_core();
    power_on();
    foreach (board.lines[l]) begin
      void'(board.settle_line(l, 1, memory_of(l), '1, now_ps()));
    end
    case_end("scan_clock_select");
  endtask

  task automatic test_cfg();
    logic [31:0] value;
    logic [LINE_ADDR_BITS-1:0] x;
    realtime     edge_time;
    realtime     last_edge;
    int          edges;

    calm_host();
    east_mode = READY_RANDOM;
    board.allow_tag_error = 1;

    // reset values and access rules
    check_reg(REG_ID, value);
    check_reg(REG_CONFIG, value);
    check_reg(REG_IRQ_STATUS, value);
    check_reg(REG_IRQ_ENABLE, value);
    check_reg(REG_CORRECTED_COUNT, value);
    check_reg(REG_UNCORRECTED_COUNT, value);
    check_reg(REG_COUNT_CLEAR, value);
    check_reg(REG_INJECT, value);
    check_reg(REG_STATUS, value);
    if (value[9:0] != 10'h0) begin
      error($sformatf("STATUS %h after reset", value));
    end
    check_reg(12'h024, value);
    check_reg(12'hFFC, value);
    check_reg(12'h002, value);
    write_reg(12'h100, 32'hFFFF_FFFF, 4'hF);
    write_reg(12'h00D, 32'h0000_0000, 4'hF);
    check_reg(REG_IRQ_ENABLE, value);
    write_reg(REG_ID, 32'h0, 4'hF);
    check_reg(REG_ID, value);
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFE, 4'hE);
    check_reg(REG_IRQ_ENABLE, value);
    write_reg(REG_IRQ_ENABLE, 32'h0000_0002, 4'h1);
    check_reg(REG_IRQ_ENABLE, value);
    write_reg(REG_INJECT, 32'h0000_007F, 4'h1);
    check_reg(REG_INJECT, value);
    write_reg(REG_INJECT, 32'h0000_0000, 4'hF);
    check_reg(REG_INJECT, value);
    write_reg(REG_IRQ_ENABLE, 32'h1, 4'hF);
    check_irq();

    // a counted error, so that the cfg reset can be seen to keep the counters
    x = fresh_line(7, 0);
    load_line(x, GRANT_E, flows[0]);
    write_reg(REG_INJECT, 32'h8000_0004, 4'hF);
    void'(send(OP_PUT, flows[0], line_addr(x, 0), '1, random_line()));
    wait_quiet();
    regs.inject[31] = 1'b0;
    void'(send(OP_GET, flows[0], line_addr(x, 0), '0, '0));
    wait_quiet();
    regs.count(0);
    check_reg(REG_CORRECTED_COUNT, value);
    check_reg(REG_IRQ_STATUS, value);

    // cfg reset alone with traffic running; the divided clock keeps running
    case_begin();
    build_pool(2, 5);
    fork
      random_traffic(600);
    join_none
    core_cycles(100);
    fork
      cfg_reset_pulse(RESET_NS);
    join_none
    #(2.0);
    edges     = 0;
    last_edge = 0;
    while (rst_cfg_n !== 1'b1) begin
      @(posedge cfg_aclk);
      edge_time = $realtime;
      if (edges > 0 && (edge_time - last_edge < 0.002 * real'(core_gap_ps) - 0.01 ||
                        edge_time - last_edge > 0.002 * real'(core_gap_ps) + 0.01)) begin
        error($sformatf("cfg_aclk period %0.4f ns during the cfg reset", edge_time - last_edge));
      end
      last_edge = edge_time;
      edges++;
    end
    if (edges < 10) begin
      error($sformatf("cfg_aclk gave %0d edges during a 32 ns cfg reset", edges));
    end
    check_reg(REG_IRQ_ENABLE, value);
    check_reg(REG_IRQ_STATUS, value);
    check_reg(REG_CORRECTED_COUNT, value);
    check_reg(REG_INJECT, value);
    check_reg(REG_ID, value);
    wait_quiet();

    // the core reset alone also leaves the divider running, and clears the counters
    fork
      core_reset_pulse(RESET_NS);
    join_none
    #(3.0);
    edges = 0;
    while (rst_core_n !== 1'b1) begin
      @(posedge cfg_aclk);
      edges++;
    end
    if (edges < 10) begin
      error($sformatf("cfg_aclk gave %0d edges during a 32 ns core reset", edges));
    end
    regs.reset_core();
    check_reg(REG_STATUS, value);
    if (value[8] !== 1'b1) begin
      error("STATUS does not show the tag walk right after a core reset");
    end
    wait_ready();
    check_reg(REG_CORRECTED_COUNT, value);
    check_reg(REG_STATUS, value);
    if (value[8] !== 1'b0) begin
      error("STATUS shows the tag walk after req_ready rose");
    end

    // host link reset shows in STATUS, through the clk_cfg synchronizer
    fork
      host_reset_pulse(RESET_NS);
    join_none
    #(10.0);
    check_reg(REG_STATUS, value);
    if (value[9] !== 1'b1) begin
      error("STATUS does not show the host link in reset");
    end
    wait_quiet();
    host_reset_settle();
    check_reg(REG_STATUS, value);
    case_end("cfg_reset_divider");
    case_scan_clock_select();
  endtask

  // ===========================================================================
  // link: link-down interrupt, IRQ_STATUS[2] and IRQ_ENABLE[2]
  // ===========================================================================
  localparam logic [31:0] IRQ_LINK = 32'h0000_0004;

  bit          irq_watched;
  int unsigned irq_watch_number;

  initial begin
    irq_watched      = 0;
    irq_watch_number = 0;
  end

  // STATUS read until bit 9 is low, with no reset pin asserted since the read
  // began; the model then knows the link is up
  task automatic wait_link_up(int limit = 200);
    logic [31:0] value;
    int unsigned resets;
    bit          released;
    int          polls;
    polls = 0;
    forever begin
      resets   = link_resets;
      released = rst_core_n === 1'b1 && rst_host_n === 1'b1;
      check_reg(REG_STATUS, value);
      if (value[9] === 1'b0 && released && resets == link_resets) begin
        break;
      end
      if (++polls > limit) begin
        abort_bench($sformatf("STATUS bit 9 still high after %0d reads", limit));
      end
    end
    regs.host_link(0);
  endtask

  // the handler's acknowledge, once the link is up
  task automatic clear_link_bit();
    logic [31:0] value;
    wait_link_up();
    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
    check_reg(REG_IRQ_STATUS, value);
  endtask

  // host_down reaches cfg_irq within a few clk_cfg cycles of the pin
  task automatic expect_irq_rise(string what);
    int cycles;
    cycles = 0;
    while (cfg_irq !== 1'b1) begin
      @(negedge cfg_aclk);
      if (++cycles > 8) begin
        error($sformatf("cfg_irq still low 8 clk_cfg cycles after %s", what));
        return;
      end
    end
  endtask

  // cfg_irq held to one level at every clk_cfg cycle while irq_watched is
  // set; the first miss is reported
  task automatic watch_irq(logic level, string what);
    int unsigned number;
    number      = ++irq_watch_number;
    irq_watched = 1;
    fork
      begin
        while (irq_watched && number == irq_watch_number) begin
          @(negedge cfg_aclk);
          if (irq_watched && number == irq_watch_number && cfg_irq !== level) begin
            error($sformatf("cfg_irq %b %s", cfg_irq, what));
            break;
          end
        end
      end
    join_none
  endtask

  // A host reset alone in mid-traffic sets IRQ_STATUS[2], which raises
  // cfg_irq only while IRQ_ENABLE[2] is set.
  task automatic case_link_down_host_reset();
    logic [31:0] value;

    case_begin();
    clear_link_bit();
    for (int enabled = 0; enabled < 2; enabled++) begin
      write_reg(REG_IRQ_ENABLE, enabled ? 32'h5 : 32'h1, 4'h1);
      check_irq();
      fork
        random_traffic(200);
      join_none
      core_cycles(50 + below(100));
      fork
        host_reset_pulse(RESET_NS);
      join_none
      wait (rst_host_n === 1'b0);
      if (enabled) begin
        expect_irq_rise("a host reset with IRQ_ENABLE[2] set");
      end else begin
        watch_irq(1'b0, "during a host reset with IRQ_ENABLE[2] clear");
      end
      wait_quiet();
      host_reset_settle();
      wait_link_up();
      irq_watched = 0;
      check_reg(REG_IRQ_STATUS, value);
      check_irq();

      write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
      check_reg(REG_IRQ_STATUS, value);
      check_irq();
    end
    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
    case_end("link_down_host_reset");
  endtask

  // A write of 1 to IRQ_STATUS[2] loses to the set while the link is down,
  // so cfg_irq stays high through it, and clears the bit once the link is up.
  task automatic case_link_clear_in_outage();
    logic [31:0] value;

    case_begin();
    clear_link_bit();
    write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
    fork
      host_reset_pulse(400.0);
    join_none
    wait (rst_host_n === 1'b0);
    expect_irq_rise("a host reset with IRQ_ENABLE[2] set");
    watch_irq(1'b1, "across a write of 1 to IRQ_STATUS[2] during the outage");
    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
    check_reg(REG_IRQ_STATUS, value);
    irq_watched = 0;
    check_irq();
    if (rst_host_n !== 1'b0) begin
      error("the host reset ended before the write of 1 and the read of IRQ_STATUS");
    end

    wait (rst_host_n === 1'b1);
    wait_quiet();
    host_reset_settle();
    wait_link_up();
    check_reg(REG_IRQ_STATUS, value);
    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
    check_reg(REG_IRQ_STATUS, value);
    check_irq();
    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
    case_end("link_clear_in_outage");
  endtask

  // The handler of the interface specification while the host reset is held
  // far longer than the handler takes: the enable is cleared, STATUS bit 9 is
  // polled until the link is up, the bit is cleared and the enable set again.
  // cfg_irq stays low from the cleared enable on.
  task automatic case_link_handler();
    logic [31:0] value;
    int          polls;

    case_begin();
    clear_link_bit();
    write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
    check_irq();
    fork
      random_traffic(100);
    join_none
    core_cycles(30 + below(30));
    fork
      host_reset_pulse(2000.0);
    join_none
    wait (rst_host_n === 1'b0);
    expect_irq_rise("a host reset with IRQ_ENABLE[2] set");

    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
    check_irq();
    watch_irq(1'b0, "after the handler cleared IRQ_ENABLE[2]");
    polls = 0;
    do begin
      check_reg(REG_STATUS, value);
      polls++;
      if (polls > 2000) begin
        abort_bench("STATUS bit 9 never fell after a held host reset");
      end
    end while (value[9] !== 1'b0);
    if (polls < 2) begin
      error("STATUS bit 9 read 0 at the handler's first poll, during a held host reset");
    end
    if (rst_host_n !== 1'b1) begin
      error("STATUS bit 9 read 0 while rst_host_n was asserted");
    end
    regs.host_link(0);
    check_reg(REG_IRQ_STATUS, value);
    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
    check_reg(REG_IRQ_STATUS, value);
    write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
    check_irq();
    irq_watched = 0;
    check_reg(REG_IRQ_ENABLE, value);

    wait_quiet();
    host_reset_settle();
    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
    case_end("link_down_handler");
  endtask

  // read presented while rst_cfg_n is asserted and taken in the first cycle
  // after the release; cfg_irq is checked low from the pin's fall on
  task automatic read_across_cfg_reset(logic [11:0] addr, output logic [31:0] data);
    int guard;

    @(negedge cfg_aclk);
    cfg_arvalid = 1'b1;
    cfg_araddr  = addr;
    cfg_rready  = 1'b1;
    fork
      cfg_reset_pulse(RESET_NS);
    join_none
    wait (rst_cfg_n === 1'b0);
    #(0.001);
    if (cfg_irq !== 1'b0) begin
      error("cfg_irq high 1 ps after rst_cfg_n fell");
    end
    guard = 0;
    while (!(rst_cfg_n === 1'b1 && cfg_arready === 1'b1)) begin
      @(negedge cfg_aclk);
      if (rst_cfg_n !== 1'b1 && cfg_irq !== 1'b0) begin
        error("cfg_irq high while rst_cfg_n is asserted");
      end
      if (++guard > 200) begin
        abort_bench("AXI read never accepted after the cfg reset");
      end
    end
    @(negedge cfg_aclk);
    cfg_arvalid = 1'b0;
    while (cfg_rvalid !== 1'b1) begin
      @(negedge cfg_aclk);
      if (++guard > 400) begin
        abort_bench("AXI read never answered after the cfg reset");
      end
    end
    data = cfg_rdata;
    if (cfg_rresp !== RESP_OKAY || data !== regs.read(addr)) begin
      error($sformatf("register %h read %h with response %b in the first cycle after the cfg reset, expected %h",
                      addr, data, cfg_rresp, regs.read(addr)));
    end
    @(negedge cfg_aclk);
    cfg_rready = 1'b0;
  endtask

  // A cfg reset alone in mid-traffic clears both bits, with cfg_irq low from
  // the pin's fall although the bit and its enable were set.
  task automatic case_link_cfg_reset();
    logic [31:0] value;

    case_begin();
    clear_link_bit();
    write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
    host_reset_pulse(RESET_NS);
    wait_quiet();
    host_reset_settle();
    wait_link_up();
    check_irq();
    if (cfg_irq !== 1'b1) begin
      error("cfg_irq low before the cfg reset, with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
    end

    fork
      random_traffic(200);
    join_none
    core_cycles(40 + below(40));
    read_across_cfg_reset(REG_IRQ_STATUS, value);
    check_reg(REG_IRQ_ENABLE, value);
    check_reg(REG_IRQ_STATUS, value);
    check_irq();
    wait_quiet();
    case_end("link_cfg_reset");
  endtask

  // The cfg domain leaves reset within a few clk_cfg cycles of the fall of
  // host_down. A read of STATUS held across the cfg reset is taken at the
  // first clk_cfg edge out of reset, so its bit 9 is host_down at that edge.
  // Then IRQ_STATUS[2] must read 1 exactly when that bit 9 was 1: no later
  // edge sees host_down high, and no edge in reset may set the bit. The
  // release of rst_cfg_n sweeps from 4 ns before to 8 ns after that of
  // rst_host_n in 0.4 ns steps, less than a clk_cfg period, so that in some
  // rounds host_down falls between the last edge in reset and the first out
  // of it.
  task automatic case_link_cfg_release();
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0]  resp;
    int          rounds_down;
    int          rounds_up;
    int          guard;

    case_begin();
    rounds_down = 0;
    rounds_up   = 0;
    for (int round = 0; round < 31; round++) begin
      clear_link_bit();
      wait_quiet();

      // both pins together, the read of STATUS waiting across the cfg reset
      @(negedge cfg_aclk);
      cfg_arvalid = 1'b1;
      cfg_araddr  = REG_STATUS;
      cfg_rready  = 1'b1;
      fork
        host_reset_pulse(RESET_NS, 4.3);
        cfg_reset_pulse(RESET_NS + 0.4 * round, 0.3);
      join_none
      wait (rst_cfg_n === 1'b0);
      guard = 0;
      while (!(rst_cfg_n === 1'b1 && cfg_arready === 1'b1)) begin
        @(negedge cfg_aclk);
        if (++guard > 200) begin
          abort_bench("STATUS read never accepted after the cfg reset");
        end
      end
      @(negedge cfg_aclk);
      cfg_arvalid = 1'b0;
      while (cfg_rvalid !== 1'b1) begin
        @(negedge cfg_aclk);
        if (++guard > 400) begin
          abort_bench("STATUS read never answered after the cfg reset");
        end
      end
      status = cfg_rdata;
      @(negedge cfg_aclk);
      cfg_rready = 1'b0;

      // bit 2 follows host_down at the first edge out of reset
      wait_quiet();
      host_reset_settle();
      wait_link_up();
      axi_read(REG_IRQ_STATUS, value, resp);
      if (value[2] !== status[9]) begin
        error($sformatf("IRQ_STATUS %h after a cfg reset that ended with STATUS bit 9 %b, release %0.1f ns after the host pin",
                        value, status[9], 0.4 * real'(round) - 4.0));
      end
      regs.irq_status[2] = status[9];
      if (status[9]) begin
        rounds_down++;
      end else begin
        rounds_up++;
      end
    end
    $display("link_cfg_release: %0d rounds left the cfg reset with host_down high, %0d with it low",
             rounds_down, rounds_up);
    if (rounds_down == 0 || rounds_up == 0) begin
      error("the cfg release sweep did not straddle the fall of host_down");
    end
    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
    case_end("link_cfg_release");
  endtask

  // A core reset, or all three together, at the minimum length from a random
  // start. host_down is high through the reset and the link restart, so bit
  // 2 is set. The core reset keeps IRQ_ENABLE and the cfg reset clears it.
  task automatic case_link_core_resets(bit all);
    logic [31:0] value;

    case_begin();
    for (int round = 0; round < 3; round++) begin
      clear_link_bit();
      write_reg(REG_IRQ_ENABLE, 32'h5, 4'h1);
      check_irq();
      fork
        random_traffic(150);
      join_none
      core_cycles(20 + below(200));
      if (all) begin
        fork
          core_reset_pulse(RESET_NS);
          host_reset_pulse(RESET_NS);
          cfg_reset_pulse(RESET_NS);
        join
      end else begin
        core_reset_pulse(RESET_NS);
      end
      regs.reset_core();
      wait_ready();
      wait_quiet();
      if (all) begin
        host_reset_settle();
      end
      wait_link_up();
      check_reg(REG_IRQ_STATUS, value);
      check_reg(REG_IRQ_ENABLE, value);
      check_irq();
    end
    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
    case_end(all ? "link_all_resets" : "link_core_reset");
  endtask

  // Software of release 1.3 that writes all ones to IRQ_ENABLE enables bit 2
  // on release 1.4, and an outage then raises cfg_irq. A write of 1 to
  // IRQ_ENABLE[2] reads back 1 on release 1.4 and 0 on release 1.3.
  task automatic case_link_enable_all_ones();
    logic [31:0] value;

    case_begin();
    clear_link_bit();
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
    check_reg(REG_IRQ_ENABLE, value);
    check_irq();
    host_reset_pulse(RESET_NS);
    expect_irq_rise("a host reset with all ones written to IRQ_ENABLE");
    wait_quiet();
    host_reset_settle();
    wait_link_up();
    check_irq();
    write_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF);
    check_reg(REG_IRQ_STATUS, value);
    check_irq();

    write_reg(REG_IRQ_ENABLE, IRQ_LINK, 4'h1);
    check_reg(REG_IRQ_ENABLE, value);
    if (value[2] !== 1'b1) begin
      error("IRQ_ENABLE[2] reads 0 after a write of 1, as on release 1.3");
    end
    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
    case_end("link_enable_all_ones");
  endtask

  // Bits 0 and 1 and the error counters beside bit 2. A driver that writes 0
  // to IRQ_ENABLE[2] sees cfg_irq as on release 1.3 through an outage.
  task automatic case_link_error_bits_kept();
    logic [LINE_ADDR_BITS-1:0] x;
    logic [31:0]               value;
    int unsigned               tag;

    case_begin();
    clear_link_bit();
    write_reg(REG_IRQ_ENABLE, 32'h3, 4'h1);

    // corrected error, then an outage
    x = fresh_line(10, 0);
    load_line(x, GRANT_E, flows[0]);
    arm_injection(7'h01);
    void'(send(OP_PUT, flows[0], line_addr(x, 0), '1, random_line()));
    wait_quiet();
    injection_applied();
    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_status(tag, STATUS_OKAY, "get over a corrected tag error");
    regs.count(0);
    check_counters();
    host_reset_pulse(RESET_NS);
    wait_quiet();
    host_reset_settle();
    wait_link_up();
    check_counters();
    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
    check_counters();
    write_reg(REG_IRQ_STATUS, 32'h2, 4'h1);
    check_counters();

    // uncorrectable error, acknowledged during an outage
    x = fresh_line(11, 1);
    load_line(x, GRANT_E, flows[0]);
    arm_injection(7'h06);
    void'(send(OP_PUT, flows[0], line_addr(x, 0), '1, random_line()));
    wait_quiet();
    injection_applied();
    tag = send(OP_GET, flows[1], line_addr(x, 0), '0, '0);
    wait_quiet();
    expect_status(tag, STATUS_TAG_ERROR, "get over an uncorrectable tag error");
    regs.count(1);
    check_counters();
    line_lost(x);
    fork
      host_reset_pulse(400.0);
    join_none
    wait (rst_host_n === 1'b0);
    #(10.0);
    check_reg(REG_IRQ_STATUS, value);
    check_irq();
    write_reg(REG_IRQ_STATUS, 32'h1, 4'h1);
    check_reg(REG_IRQ_STATUS, value);
    check_irq();
    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
    check_reg(REG_IRQ_STATUS, value);
    if (rst_host_n !== 1'b0) begin
      error("the host reset ended before the acknowledge of bit 0");
    end
    wait (rst_host_n === 1'b1);
    wait_quiet();
    host_reset_settle();
    wait_link_up();
    check_counters();
    write_reg(REG_IRQ_STATUS, IRQ_LINK, 4'h1);
    check_counters();
    write_reg(REG_IRQ_ENABLE, 32'h1, 4'h1);
    case_end("link_error_bits_kept");
  endtask

  // +case=NAME runs one case alone
  string link_case;

  initial begin
    link_case = "";
    void'($value$plusargs("case=%s", link_case));
  end

  function automatic bit link_case_runs(string name);
    return link_case == "" || link_case == name;
  endfunction

  task automatic test_link();
    calm_host();
    east_mode             = READY_RANDOM;
    board.allow_tag_error = 1;
    build_pool(2, 5);

    if (link_case_runs("link_down_host_reset"))  case_link_down_host_reset();
    if (link_case_runs("link_clear_in_outage"))  case_link_clear_in_outage();
    if (link_case_runs("link_down_handler"))     case_link_handler();
    if (link_case_runs("link_cfg_reset"))        case_link_cfg_reset();
    if (link_case_runs("link_cfg_release"))      case_link_cfg_release();
    if (link_case_runs("link_core_reset"))       case_link_core_resets(0);
    if (link_case_runs("link_all_resets"))       case_link_core_resets(1);
    if (link_case_runs("link_enable_all_ones"))  case_link_enable_all_ones();
    if (link_case_runs("link_error_bits_kept"))  case_link_error_bits_kept();
  endtask
