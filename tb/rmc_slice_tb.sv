// -----------------------------------------------------------------------------
// rmc_slice_tb.sv : self-checking testbench of the cache slice
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

`include "model/rmc_ref_pkg.sv"

// Window counts of the issue-again cases. The monitor that fills them is bound
// into the RTL with the premises, so the netlist runs leave them at zero.
package rmc_window_pkg;
  localparam int WINDOW_FILL   = 0;
  localparam int WINDOW_MARKED = 1;
  localparam int WINDOW_REPLAY = 2;
  localparam int WINDOW_ABORT  = 3;
  localparam int WINDOW_KINDS  = 4;
  localparam int WINDOW_SPAN   = 4;

  bit          monitor_present;
  int unsigned window_seen [WINDOW_KINDS][WINDOW_SPAN];
  int unsigned victim_races;
endpackage

module rmc_slice_tb;

  import rmc_pkg::*;
  import rmc_ref_pkg::*;
  import rmc_window_pkg::*;

  // ===========================================================================
  // Clocks and run settings
  // ===========================================================================
  real    core_period_ns;
  real    host_period_ns;
  string  test_name;
  int     seed;
  longint core_cycle;
  longint host_cycle;
  longint cfg_cycle;
  longint core_edge_ps;
  longint host_edge_ps;
  longint core_fall_ps;
  longint host_fall_ps;
  longint core_gap_ps;
  longint host_gap_ps;

  logic clk_core;
  logic clk_host;
  logic clk_scan;
  logic rst_core_n;
  logic rst_host_n;
  logic rst_cfg_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  initial begin
    core_period_ns = 1.06667;
    host_period_ns = 1.0;
    test_name      = "random";
    seed           = 1;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
  end

  // clk_core from +period_ns; clk_host starts at an odd phase to stay asynchronous
  initial begin
    clk_core     = 1'b0;
    core_cycle   = 0;
    core_edge_ps = 0;
    core_fall_ps = 0;
    core_gap_ps  = longint'(core_period_ns * 1000.0);
    #(0.001);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = 1'b1;
      #(core_period_ns - core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_host     = 1'b0;
    host_cycle   = 0;
    host_edge_ps = 0;
    host_fall_ps = 0;
    host_gap_ps  = longint'(host_period_ns * 1000.0);
    #(0.377);
    forever begin
      #(host_period_ns / 2.0);
      clk_host = 1'b1;
      #(host_period_ns / 2.0);
      clk_host = 1'b0;
    end
  end

  // Edge times and periods as simulated. The half periods are rounded to
  // 1 ps, so every timing aim of the bench reads these and never the
  // requested period.
  always @(posedge clk_core) begin
    core_cycle   <= core_cycle + 1;
    core_edge_ps <= now_ps();
    if (core_cycle > 0) begin
      core_gap_ps <= now_ps() - core_edge_ps;
    end
  end

  always @(posedge clk_host) begin
    host_cycle   <= host_cycle + 1;
    host_edge_ps <= now_ps();
    if (host_cycle > 0) begin
      host_gap_ps <= now_ps() - host_edge_ps;
    end
  end

  always @(negedge clk_core) begin
    core_fall_ps <= now_ps();
  end

  always @(negedge clk_host) begin
    host_fall_ps <= now_ps();
  end

  // Time in ps. Sign-off's simulator reads $realtime as whole ns inside a
  // cast of a product, so the value goes through a real variable first.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // time since the last edge of a train, 0 at the edge itself
  function automatic longint since_edge(longint at_ps, longint edge_ps, longint gap_ps);
    longint since;
    since = (at_ps - edge_ps) % gap_ps;
    return since < 0 ? since + gap_ps : since;
  endfunction

  // phase of a clk_host rising edge against the clk_core rising edges, in ps
  function automatic longint core_phase_ps(longint host_rise_ps);
    return since_edge(host_rise_ps, core_edge_ps, core_gap_ps);
  endfunction

  // Steps time by 1 ps while it sits on a rising edge, or on a falling edge or
  // the 5 ps after it, where the bench's drivers and monitors run. A reset pin
  // that changed there would leave the outcome to the simulator's order of
  // events.
  function automatic bit near_edge();
    longint at_ps;
    at_ps = now_ps();
    return since_edge(at_ps, core_edge_ps, core_gap_ps) == 0 ||
           since_edge(at_ps, host_edge_ps, host_gap_ps) == 0 ||
           since_edge(at_ps, core_fall_ps, core_gap_ps) <= 5 ||
           since_edge(at_ps, host_fall_ps, host_gap_ps) <= 5;
  endfunction

  task automatic step_off_edges();
    while (near_edge()) begin
      #(0.001);
    end
  endtask

  // clk_scan runs only for the scan clock check of the cfg run, at its 10 ns target
  bit scan_clock_run;

  initial begin
    clk_scan       = 1'b0;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    scan_clock_run = 0;
    forever begin
      wait (scan_clock_run);
      #(5.0);
      clk_scan = 1'b1;
      #(5.0);
      clk_scan = 1'b0;
    end
  end

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic                  req_valid;
  logic                  req_ready;
  logic [2:0]            req_opcode;
  logic [FLOW_BITS-1:0]  req_flow;
  logic [ADDR_BITS-1:0]  req_addr;
  logic [LINE_BYTES-1:0] req_mask;
  logic [LINE_BITS-1:0]  req_data;

  logic                  rsp_valid;
  logic                  rsp_ready;
  logic [2:0]            rsp_opcode;
  logic [FLOW_BITS-1:0]  rsp_flow;
  logic [1:0]            rsp_status;
  logic [LINE_BITS-1:0]  rsp_data;

  logic                      host_req_valid;
  logic                      host_req_ready;
  logic [1:0]                host_req_type;
  logic [4:0]                host_req_id;
  logic [LINE_ADDR_BITS-1:0] host_req_addr;
  logic                      host_fill_valid;
  logic                      host_fill_ready;
  logic [4:0]                host_fill_id;
  logic [1:0]                host_fill_grant;
  logic                      host_fill_last;
  logic [BEAT_BITS-1:0]      host_fill_data;
  logic                      host_wb_valid;
  logic                      host_wb_ready;
  logic                      host_wb_kind;
  logic [LINE_ADDR_BITS-1:0] host_wb_addr;
  logic                      host_wb_last;
  logic [BEAT_BITS-1:0]      host_wb_data;
  logic                      host_snp_valid;
  logic                      host_snp_ready;
  logic                      host_snp_type;
  logic [LINE_ADDR_BITS-1:0] host_snp_addr;
  logic                      host_snp_rsp_valid;
  logic                      host_snp_rsp_ready;
  logic                      host_snp_rsp_hit;
  logic                      host_snp_rsp_dirty;
  logic                      host_snp_rsp_err;

  logic        cfg_aclk;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [11:0] cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;

  rmc_slice dut (
    .clk_core           (clk_core),
    .clk_host           (clk_host),
    .clk_scan           (clk_scan),
    .rst_core_n         (rst_core_n),
    .rst_host_n         (rst_host_n),
    .rst_cfg_n          (rst_cfg_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_opcode         (req_opcode),
    .req_flow           (req_flow),
    .req_addr           (req_addr),
    .req_mask           (req_mask),
    .req_data           (req_data),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_opcode         (rsp_opcode),
    .rsp_flow           (rsp_flow),
    .rsp_status         (rsp_status),
    .rsp_data           (rsp_data),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_type      (host_req_type),
    .host_req_id        (host_req_id),
    .host_req_addr      (host_req_addr),
    .host_fill_valid    (host_fill_valid),
    .host_fill_ready    (host_fill_ready),
    .host_fill_id       (host_fill_id),
    .host_fill_grant    (host_fill_grant),
    .host_fill_last     (host_fill_last),
    .host_fill_data     (host_fill_data),
    .host_wb_valid      (host_wb_valid),
    .host_wb_ready      (host_wb_ready),
    .host_wb_kind       (host_wb_kind),
    .host_wb_addr       (host_wb_addr),
    .host_wb_last       (host_wb_last),
    .host_wb_data       (host_wb_data),
    .host_snp_valid     (host_snp_valid),
    .host_snp_ready     (host_snp_ready),
    .host_snp_type      (host_snp_type),
    .host_snp_addr      (host_snp_addr),
    .host_snp_rsp_valid (host_snp_rsp_valid),
    .host_snp_rsp_ready (host_snp_rsp_ready),
    .host_snp_rsp_hit   (host_snp_rsp_hit),
    .host_snp_rsp_dirty (host_snp_rsp_dirty),
    .host_snp_rsp_err   (host_snp_rsp_err),
    .cfg_aclk           (cfg_aclk),
    .cfg_awvalid        (cfg_awvalid),
    .cfg_awready        (cfg_awready),
    .cfg_awaddr         (cfg_awaddr),
    .cfg_wvalid         (cfg_wvalid),
    .cfg_wready         (cfg_wready),
    .cfg_wdata          (cfg_wdata),
    .cfg_wstrb          (cfg_wstrb),
    .cfg_bvalid         (cfg_bvalid),
    .cfg_bready         (cfg_bready),
    .cfg_bresp          (cfg_bresp),
    .cfg_arvalid        (cfg_arvalid),
    .cfg_arready        (cfg_arready),
    .cfg_araddr         (cfg_araddr),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rready         (cfg_rready),
    .cfg_rdata          (cfg_rdata),
    .cfg_rresp          (cfg_rresp),
    .cfg_irq            (cfg_irq)
  );

  always @(posedge cfg_aclk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // ===========================================================================
  // Random numbers, errors and verdict
  // ===========================================================================
  // one generator per driving process, so that the traffic depends on +seed
  // alone and not on the order in which the simulator wakes those processes
  typedef enum int {
    STREAM_TEST, STREAM_TRAFFIC, STREAM_CORE_RESET, STREAM_HOST_RESET, STREAM_CFG_RESET, STREAM_CFG, STREAM_WEST, STREAM_EAST,
    STREAM_HOST_READ, STREAM_FILL, STREAM_WRITEBACK, STREAM_SNOOP, STREAM_SNOOP_ANSWER, STREAM_COUNT
  } stream_t;

  longint unsigned rng_state[STREAM_COUNT];
  rmc_scoreboard   board;
  rmc_reg_model    regs;
  int unsigned     bench_errors;
  int              core_reset_age;
  int              host_reset_age;
  int              core_reset_age_host;
  int              cfg_reset_age;
  longint          core_release_cycle;
  longint          watchdog_limit_cycles;
  longint          run_limit_cycles;
  int unsigned     reads_seen;
  int unsigned     writebacks_seen;
  int unsigned     snoops_answered;
  int unsigned     host_resets_started;
  int unsigned     cases_failed;
  bit              finished;

  function automatic void seed_streams(int value);
    for (int i = 0; i < STREAM_COUNT; i++) begin
      rng_state[i] = 64'h2545_F491_4F6C_DD1D ^ (64'(value) * 64'h9E37_79B9_7F4A_7C15) ^
                     (64'(i + 1) * 64'hD1B5_4A32_D192_ED03);
      repeat (4) begin
        void'(rand64(stream_t'(i)));
      end
    end
  endfunction

  function automatic longint unsigned rand64(stream_t stream = STREAM_TEST);
    longint unsigned state;
    state = rng_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    rng_state[stream] = state;
    return state;
  endfunction

  function automatic int unsigned below(int unsigned limit, stream_t stream = STREAM_TEST);
    if (limit == 0) begin
      return 0;
    end
    return int'(rand64(stream) % longint'(limit));
  endfunction

  function automatic bit chance(int unsigned percent, stream_t stream = STREAM_TEST);
    return below(100, stream) < percent;
  endfunction

  function automatic logic [LINE_BITS-1:0] random_line(stream_t stream = STREAM_TEST);
    logic [LINE_BITS-1:0] value;
    for (int w = 0; w < LINE_BITS / 64; w++) begin
      value[64*w +: 64] = rand64(stream);
    end
    return value;
  endfunction

  function automatic void error(string text);
    bench_errors++;
    if (bench_errors <= 30) begin
      $display("BENCH ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, text);
    end
  endfunction

  function automatic int unsigned total_errors();
    return bench_errors + board.errors;
  endfunction

  task automatic finish_bench();
    board.settle_all();
    if (total_errors() == 0 && cases_failed == 0) begin
      $display("requests %0d, responses %0d, host reads %0d, write-backs %0d, snoops %0d, host resets %0d",
               board.accepted, board.answered, reads_seen, writebacks_seen, snoops_answered, host_resets_started);
      $display("BENCH PASS");
    end else begin
      $display("errors %0d (bench %0d, scoreboard %0d), cases failed %0d",
               total_errors(), bench_errors, board.errors, cases_failed);
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish;
  endtask

  task automatic abort_bench(string text);
    error(text);
    $display("BENCH FAIL");
    $error("%s", text);
    finished = 1;
    $finish;
  endtask

  // event trace of one line (+trace_line=HEX) or of all lines (+trace_all)
  bit                        trace_all;
  bit                        trace_one;
  logic [LINE_ADDR_BITS-1:0] trace_line;

  initial begin
    trace_all = $test$plusargs("trace_all");
    trace_one = $value$plusargs("trace_line=%h", trace_line);
  end

  function automatic void trace(logic [LINE_ADDR_BITS-1:0] line, string text);
    if (trace_all || (trace_one && line == trace_line)) begin
      $display("trace %0.3f ns core %0d host %0d line %h: %s", $realtime, core_cycle, host_cycle, line, text);
    end
  endfunction

  function automatic void trace_event(string text);
    if (trace_all || trace_one) begin
      $display("trace %0.3f ns core %0d host %0d: %s", $realtime, core_cycle, host_cycle, text);
    end
  endfunction

  // directed case verdict, from the errors seen while it ran
  int unsigned case_start_errors;

  function automatic void case_begin();
    case_start_errors = total_errors();
  endfunction

  function automatic void case_end(string name);
    if (total_errors() == case_start_errors) begin
      $display("CASE %s PASS", name);
    end else begin
      $display("CASE %s FAIL", name);
      cases_failed++;
    end
  endfunction

  // ===========================================================================
  // Address pool
  // ===========================================================================
  // Lines are built from {tag high, set, bank, tag low}, so lines of one pool
  // set differ only in tag bits and meet in the same row and ways.
  function automatic logic [LINE_ADDR_BITS-1:0] make_line(int unsigned tag_high, int unsigned set,
                                                          int unsigned bank, int unsigned tag_low);
    logic [ADDR_BITS-1:0] addr;
    addr        = '0;
    addr[45:15] = 31'(tag_high);
    addr[14:9]  = 6'(set);
    addr[8]     = 1'(bank);
    addr[7:6]   = 2'(tag_low);
    return addr[ADDR_BITS-1:6];
  endfunction

  logic [LINE_ADDR_BITS-1:0] pool[$];
  logic [FLOW_BITS-1:0]      flows[$];

  function automatic void build_pool(int sets, int lines_per_set);
    pool.delete();
    for (int s = 0; s < sets; s++) begin
      int unsigned set;
      int unsigned bank;
      set  = (s * 23 + 5 + below(3)) % SETS;
      bank = s % 2;
      for (int l = 0; l < lines_per_set; l++) begin
        pool.push_back(make_line(below(32'h7FFF_FFFF) | 1, set, bank, l % 4));
      end
    end
  endfunction

  function automatic void build_flows(int count);
    logic [FLOW_BITS-1:0] fixed[4];
    fixed = '{8'h00, 8'hFF, 8'h5A, 8'hA3};
    flows.delete();
    for (int i = 0; i < count; i++) begin
      flows.push_back(i < 4 ? fixed[i] : FLOW_BITS'(below(256)));
    end
  endfunction

  // ===========================================================================
  // Host memory
  // ===========================================================================
  logic [LINE_BITS-1:0] memory[logic [LINE_ADDR_BITS-1:0]];

  function automatic logic [LINE_BITS-1:0] memory_of(logic [LINE_ADDR_BITS-1:0] line);
    logic [LINE_BITS-1:0] value;
    if (!memory.exists(line)) begin
      for (int w = 0; w < LINE_BITS / 64; w++) begin
        value[64*w +: 64] = {24'h0, line} * 64'h9E37_79B9_7F4A_7C15 + 64'(w) * 64'h0101_0101_0101_0101;
      end
      memory[line] = value;
    end
    return memory[line];
  endfunction

  // ===========================================================================
  // West driver
  // ===========================================================================
  typedef struct {
    int unsigned           tag;
    logic [2:0]            opcode;
    logic [FLOW_BITS-1:0]  flow;
    logic [ADDR_BITS-1:0]  addr;
    logic [LINE_BYTES-1:0] mask;
    logic [LINE_BITS-1:0]  data;
  } request_t;

  request_t     west_queue[$];
  rmc_op        op_by_tag[int unsigned];
  int unsigned  next_tag;
  int unsigned  west_idle_percent;
  bit           west_presenting;
  longint       last_progress_cycle;

  function automatic int unsigned send(logic [2:0] opcode, logic [FLOW_BITS-1:0] flow,
                                       logic [ADDR_BITS-1:0] addr, logic [LINE_BYTES-1:0] mask,
                                       logic [LINE_BITS-1:0] data);
    request_t request;
    next_tag++;
    request.tag    = next_tag;
    request.opcode = opcode;
    request.flow   = flow;
    request.addr   = addr;
    request.mask   = mask;
    request.data   = data;
    west_queue.push_back(request);
    return next_tag;
  endfunction

  function automatic logic [ADDR_BITS-1:0] line_addr(logic [LINE_ADDR_BITS-1:0] line, int unsigned offset);
    return {line, 6'(offset)};
  endfunction

  initial begin
    req_valid         = 1'b0;
    req_opcode        = '0;
    req_flow          = '0;
    req_addr          = '0;
    req_mask          = '0;
    req_data          = '0;
    next_tag          = 0;
    west_idle_percent = 0;
    west_presenting   = 0;
  end

  // Each driver starts its own few picoseconds after the falling edge, so the
  // drivers and the test sequence share state in one fixed order on every build.
  always @(negedge clk_core) begin
    #(0.002);
    if (!finished) begin
      if (!west_presenting && west_queue.size() > 0 && !chance(west_idle_percent, STREAM_WEST)) begin
        west_presenting = 1;
      end
      if (west_presenting) begin
        req_valid  = 1'b1;
        req_opcode = west_queue[0].opcode;
        req_flow   = west_queue[0].flow;
        req_addr   = west_queue[0].addr;
        req_mask   = west_queue[0].mask;
        req_data   = west_queue[0].data;
        if (req_ready === 1'b1) begin
          rmc_op op;
          op = board.accept(req_opcode, req_flow, req_addr, req_mask, req_data,
                            core_edge_ps + core_gap_ps, core_cycle, memory_of(req_addr[ADDR_BITS-1:6]));
          op_by_tag[west_queue[0].tag] = op;
          trace(op.line(), $sformatf("west accepts %s", op.describe()));
          void'(west_queue.pop_front());
          west_presenting     = 0;
          last_progress_cycle = core_cycle;
        end
      end else begin
        req_valid  = 1'b0;
        req_opcode = 3'(below(8, STREAM_WEST));
        req_flow   = FLOW_BITS'(below(256, STREAM_WEST));
        req_addr   = {rand64(STREAM_WEST), rand64(STREAM_WEST)};
        req_mask   = rand64(STREAM_WEST);
        req_data   = random_line(STREAM_WEST);
      end
    end
  end

  // ===========================================================================
  // East monitor
  // ===========================================================================
  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_NEVER } ready_mode_t;

  ready_mode_t          east_mode;
  int unsigned          east_ready_percent;
  bit                   east_holding;
  logic [2:0]           east_held_opcode;
  logic [FLOW_BITS-1:0] east_held_flow;
  logic [1:0]           east_held_status;
  logic [LINE_BITS-1:0] east_held_data;
  int                   max_latency;
  bit                   latency_enable;
  longint               east_count;
  longint               east_seen_cycle[$];

  initial begin
    rsp_ready          = 1'b0;
    east_mode          = READY_ALWAYS;
    east_ready_percent = 70;
    east_holding       = 0;
    max_latency        = 0;
    latency_enable     = 0;
    east_count         = 0;
  end

  always @(negedge clk_core) begin
    #(0.003);
    if (!finished) begin
      case (east_mode)
        READY_ALWAYS: rsp_ready = 1'b1;
        READY_NEVER:  rsp_ready = 1'b0;
        default:      rsp_ready = chance(east_ready_percent, STREAM_EAST);
      endcase

      if (rst_core_n !== 1'b1) begin
        east_holding = 0;
      end else if (rsp_valid === 1'b1) begin
        if (!east_holding) begin
          rmc_op op;
          op = board.respond(rsp_opcode, rsp_flow, rsp_status, rsp_data, core_edge_ps, core_cycle);
          east_count++;
          east_seen_cycle.push_back(core_cycle);
          if (east_seen_cycle.size() > 8192) begin
            void'(east_seen_cycle.pop_front());
          end
          last_progress_cycle = core_cycle;
          if (op != null) begin
            trace(op.line(), $sformatf("east answers %s data %h", op.describe(), op.rsp_data[63:0]));
            check_status_source(op);
            if (latency_enable && op.opcode == OP_GET && int'(core_cycle - op.accept_cycle) > max_latency) begin
              max_latency = int'(core_cycle - op.accept_cycle);
            end
          end
          east_holding     = 1;
          east_held_opcode = rsp_opcode;
          east_held_flow   = rsp_flow;
          east_held_status = rsp_status;
          east_held_data   = rsp_data;
        end else if (rsp_opcode !== east_held_opcode || rsp_flow !== east_held_flow ||
                     rsp_status !== east_held_status || rsp_data !== east_held_data) begin
          error("east response changed while rsp_ready was low");
        end
        if (rsp_ready) begin
          east_holding = 0;
        end
      end else begin
        if (east_holding) begin
          error("east response withdrawn before it was taken");
        end
        east_holding = 0;
      end
    end
  end

  // ===========================================================================
  // Host model
  // ===========================================================================
  typedef struct {
    int unsigned               id;
    logic [1:0]                kind;
    logic [LINE_ADDR_BITS-1:0] line;
    longint                    due_cycle;
    bit                        stale;
    logic [1:0]                grant;
  } host_read_t;

  typedef struct {
    bit                        invalidate;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [1:0]                state_at_send;
    int unsigned               writebacks_at_send;
    int unsigned               fills_at_send;
    bit                        caused_writeback;
    longint                    caused_cycle;
    bit                        reset_lost;
    int unsigned               number;
  } host_snoop_t;

  // channel settings
  ready_mode_t host_req_mode;
  ready_mode_t host_wb_mode;
  ready_mode_t host_snp_rsp_mode;
  int unsigned host_ready_percent;
  int unsigned fill_delay_min;
  int unsigned fill_delay_max;
  int unsigned grant_e_percent;
  int unsigned grant_error_percent;
  int unsigned snoop_percent;
  int unsigned host_write_percent;
  bit          hold_all_fills;
  bit          hold_line[logic [LINE_ADDR_BITS-1:0]];
  logic [1:0]  grant_for_line[logic [LINE_ADDR_BITS-1:0]];

  // host records
  host_read_t  reads[$];
  bit          id_busy[int unsigned];
  logic [1:0]  slice_state[logic [LINE_ADDR_BITS-1:0]];
  int unsigned fill_in_flight[logic [LINE_ADDR_BITS-1:0]];
  int unsigned writebacks_of[logic [LINE_ADDR_BITS-1:0]];
  int unsigned writebacks_at_fill[logic [LINE_ADDR_BITS-1:0]];
  int unsigned fills_done_of[logic [LINE_ADDR_BITS-1:0]];
  longint      last_fill_cycle[logic [LINE_ADDR_BITS-1:0]];
  bit          error_granted[logic [LINE_ADDR_BITS-1:0]];
  host_snoop_t snoop_queue[$];
  host_snoop_t snoops_out[$];
  int unsigned snoop_number;
  logic [2:0]  snoop_answer[int unsigned];
  logic [1:0]  read_kind_of[logic [LINE_ADDR_BITS-1:0]][$];
  int unsigned fills_sent;
  bit          snoop_error_allowed;
  bit          host_error_window;
  bit          core_reset_grace;
  bit          writeback_across_reset;
  bit          wb_ready_in_reset;

  // fill in progress
  bit                   fill_active;
  int                   fill_beat;
  host_read_t           fill_current;
  logic [LINE_BITS-1:0] fill_line_data;

  // write-back in progress
  bit                        wb_beat0_seen;
  logic                      wb_kind_seen;
  logic [LINE_ADDR_BITS-1:0] wb_addr_seen;
  logic [BEAT_BITS-1:0]      wb_data_seen;

  initial begin
    host_req_ready      = 1'b0;
    host_fill_valid     = 1'b0;
    host_fill_id        = '0;
    host_fill_grant     = '0;
    host_fill_last      = 1'b0;
    host_fill_data      = '0;
    host_wb_ready       = 1'b0;
    host_snp_valid      = 1'b0;
    host_snp_type       = 1'b0;
    host_snp_addr       = '0;
    host_snp_rsp_ready  = 1'b0;
    host_req_mode       = READY_RANDOM;
    host_wb_mode        = READY_RANDOM;
    host_snp_rsp_mode   = READY_RANDOM;
    host_ready_percent  = 75;
    fill_delay_min      = 4;
    fill_delay_max      = 60;
    grant_e_percent     = 50;
    grant_error_percent = 0;
    snoop_percent       = 0;
    host_write_percent  = 0;
    hold_all_fills      = 0;
    snoop_number        = 0;
    reads_seen          = 0;
    writebacks_seen     = 0;
    snoops_answered     = 0;
    fills_sent          = 0;
    snoop_error_allowed = 0;
    host_error_window   = 0;
    core_reset_grace    = 0;
    writeback_across_reset = 0;
    wb_ready_in_reset   = 0;
    fill_active         = 0;
    fill_beat           = 0;
    wb_beat0_seen       = 0;
  end

  function automatic logic [1:0] state_of(logic [LINE_ADDR_BITS-1:0] line);
    return slice_state.exists(line) ? slice_state[line] : STATE_I;
  endfunction

  function automatic bit ready_value(ready_mode_t mode, stream_t stream);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER:  return 1'b0;
      default:      return chance(host_ready_percent, stream);
    endcase
  endfunction

  // a fill whose last beat goes at the coming edge still counts, so that no
  // snoop of its line is taken at that same edge
  function automatic bit line_filling(logic [LINE_ADDR_BITS-1:0] line);
    if (last_fill_cycle.exists(line) && last_fill_cycle[line] == host_cycle) begin
      return 1;
    end
    return fill_in_flight.exists(line) && fill_in_flight[line] != 0;
  endfunction

  function automatic bit read_pending(logic [LINE_ADDR_BITS-1:0] line);
    foreach (reads[i]) begin
      if (reads[i].line == line && !reads[i].stale) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit snoop_pending(logic [LINE_ADDR_BITS-1:0] line);
    foreach (snoop_queue[i]) begin
      if (snoop_queue[i].line == line) return 1;
    end
    foreach (snoops_out[i]) begin
      if (snoops_out[i].line == line) return 1;
    end
    return 0;
  endfunction

  // a snoop for a line with a fill under way would break H3, and one for a
  // line whose last snoop is still unanswered would break H5
  function automatic bit queue_snoop(bit invalidate, logic [LINE_ADDR_BITS-1:0] line);
    host_snoop_t snoop;
    if (line_filling(line) || snoop_pending(line)) begin
      return 0;
    end
    snoop.invalidate         = invalidate;
    snoop.line               = line;
    snoop.state_at_send      = STATE_I;
    snoop.writebacks_at_send = 0;
    snoop.fills_at_send      = 0;
    snoop.caused_writeback   = 0;
    snoop.caused_cycle       = 0;
    snoop.reset_lost         = 0;
    snoop.number             = ++snoop_number;
    snoop_queue.push_back(snoop);
    return 1;
  endfunction

  // host write of a line that the slice does not hold
  function automatic void host_write_line(logic [LINE_ADDR_BITS-1:0] line);
    logic [LINE_BYTES-1:0] mask;
    logic [LINE_BITS-1:0]  data;
    logic [LINE_BITS-1:0]  old;
    logic [LINE_BITS-1:0]  bits;
    mask = rand64(STREAM_SNOOP_ANSWER);
    data = random_line(STREAM_SNOOP_ANSWER);
    old  = memory_of(line);
    bits = expand_mask(mask);
    board.host_write(line, old, mask, data, host_edge_ps + host_gap_ps);
    trace(line, "host writes the line");
    memory[line] = (old & ~bits) | (data & bits);
  endfunction

  // read requests
  always @(negedge clk_host) begin
    #(0.002);
    if (!finished) begin
      host_req_ready = (rst_host_n === 1'b1) ? ready_value(host_req_mode, STREAM_HOST_READ) : chance(50, STREAM_HOST_READ);
      if (rst_host_n === 1'b1 && host_req_valid === 1'b1 && host_req_ready) begin
        host_read_t read;
        int unsigned delay;
        reads_seen++;
        last_progress_cycle = core_cycle;
        read.id    = int'(host_req_id);
        read.kind  = host_req_type;
        read.line  = host_req_addr;
        read.stale = 0;
        read.grant = GRANT_ERROR;
        delay      = fill_delay_min + below(fill_delay_max - fill_delay_min + 1, STREAM_HOST_READ);
        read.due_cycle = host_cycle + longint'(delay);
        if (host_req_type > HREQ_READ_OWN) begin
          error($sformatf("host read type %0d for line %h", host_req_type, host_req_addr));
        end
        if (read.id >= MISS_ENTRIES) begin
          error($sformatf("host read id %0d outside the miss file", read.id));
        end
        if (id_busy.exists(read.id) && id_busy[read.id]) begin
          error($sformatf("host read id %0d reused before its fill arrived (line %h)", read.id, read.line));
        end
        if (read_pending(read.line)) begin
          error($sformatf("second host read for line %h while one is outstanding", read.line));
        end
        if (wb_beat0_seen && wb_addr_seen == read.line) begin
          error($sformatf("host read for line %h in the middle of its write-back", read.line));
        end
        id_busy[read.id] = 1;
        reads.push_back(read);
        trace(read.line, $sformatf("host read type %0d id %0d", read.kind, read.id));
        read_kind_of[read.line].push_back(read.kind);
      end
    end
  end

  // fills
  always @(negedge clk_host) begin
    #(0.003);
    if (!finished) begin
      if (rst_host_n !== 1'b1) begin
        host_fill_valid = (host_cycle % 3) == 0;
        host_fill_id    = 5'(below(32, STREAM_FILL));
        host_fill_last  = 1'(below(2, STREAM_FILL));
        host_fill_data  = random_line(STREAM_FILL);
        if (host_reset_age > 2 && host_fill_ready === 1'b1) begin
          error("host_fill_ready high while rst_host_n is asserted");
        end
      end else begin
        // start the next due fill, in any order
        if (!fill_active) begin
          int pick;
          pick = -1;
          foreach (reads[i]) begin
            // A read waits for a write-back of its line that host_wb presents. After a
            // core reset the slice can send such a read while the write-back is held.
            if (reads[i].due_cycle <= host_cycle && !hold_all_fills &&
                !(hold_line.exists(reads[i].line) && hold_line[reads[i].line]) &&
                !(host_snp_valid === 1'b1 && host_snp_addr == reads[i].line) &&
                !(host_wb_valid === 1'b1 && host_wb_addr == reads[i].line)) begin
              if (pick < 0 || chance(30, STREAM_FILL)) begin
                pick = i;
              end
            end
          end
          if (pick >= 0) begin
            fill_current = reads[pick];
            reads.delete(pick);
            if (grant_for_line.exists(fill_current.line) &&
                (fill_current.kind == HREQ_READ_SHARED || grant_for_line[fill_current.line] == GRANT_ERROR)) begin
              fill_current.grant = grant_for_line[fill_current.line];
            end else if (chance(grant_error_percent, STREAM_FILL)) begin
              fill_current.grant = chance(50, STREAM_FILL) ? GRANT_ERROR : 2'd3;
            end else if (fill_current.kind == HREQ_READ_OWN || chance(grant_e_percent, STREAM_FILL)) begin
              fill_current.grant = GRANT_E;
            end else begin
              fill_current.grant = GRANT_S;
            end
            if (fill_current.grant == GRANT_ERROR || fill_current.grant == 2'd3) begin
              error_granted[fill_current.line] = 1;
            end
            fill_line_data = memory_of(fill_current.line);
            trace(fill_current.line, $sformatf("fill starts id %0d grant %0d%s", fill_current.id,
                                               fill_current.grant, fill_current.stale ? " (stale)" : ""));
            fill_active    = 1;
            fill_beat      = 0;
            if (!fill_in_flight.exists(fill_current.line)) begin
              fill_in_flight[fill_current.line] = 0;
            end
            fill_in_flight[fill_current.line]++;
          end
        end

        if (fill_active) begin
          host_fill_valid = 1'b1;
          host_fill_id    = 5'(fill_current.id);
          host_fill_grant = fill_current.grant;
          host_fill_last  = 1'(fill_beat);
          host_fill_data  = fill_line_data[BEAT_BITS*fill_beat +: BEAT_BITS];
        end else begin
          host_fill_valid = 1'b0;
          host_fill_id    = 5'(below(32, STREAM_FILL));
          host_fill_grant = 2'(below(4, STREAM_FILL));
          host_fill_last  = 1'(below(2, STREAM_FILL));
          host_fill_data  = random_line(STREAM_FILL);
        end

        // the beat is taken at the next rising edge
        if (fill_active && host_fill_ready === 1'b1) begin
          last_progress_cycle = core_cycle;
          if (fill_beat == 1) begin
            finish_fill();
          end else begin
            fill_beat = 1;
          end
        end
      end
    end
  end

  function automatic void finish_fill();
    logic [LINE_ADDR_BITS-1:0] line;
    line        = fill_current.line;
    fill_active = 0;
    last_fill_cycle[line] = host_cycle;
    trace(line, $sformatf("fill last beat taken id %0d", fill_current.id));
    fills_sent++;
    id_busy[fill_current.id] = 0;
    if (fill_in_flight.exists(line) && fill_in_flight[line] > 0) begin
      fill_in_flight[line]--;
    end
    if (!fill_current.stale && (fill_current.grant == GRANT_S || fill_current.grant == GRANT_E)) begin
      fills_done_of[line] = fills_done_of.exists(line) ? fills_done_of[line] + 1 : 1;
      slice_state[line]   = fill_current.grant == GRANT_E ? STATE_E : STATE_S;
      writebacks_at_fill[line] = writebacks_of.exists(line) ? writebacks_of[line] : 0;
    end
  endfunction

  // write-backs
  always @(negedge clk_host) begin
    #(0.004);
    if (!finished) begin
      if (rst_host_n !== 1'b1) begin
        host_wb_ready = wb_ready_in_reset;
        wb_beat0_seen = 0;
        if (host_reset_age > 2 && host_wb_valid === 1'b1) begin
          error("host_wb_valid high while rst_host_n is asserted");
        end
      end else begin
        if (wb_beat0_seen && host_wb_valid !== 1'b1) begin
          error("write-back beats not back to back");
        end
        host_wb_ready = ready_value(host_wb_mode, STREAM_WRITEBACK);
        if (host_wb_valid === 1'b1 && host_wb_ready) begin
          last_progress_cycle = core_cycle;
          if (!wb_beat0_seen) begin
            if (host_wb_last !== 1'b0) begin
              error($sformatf("write-back of line %h starts with last set", host_wb_addr));
            end
            wb_beat0_seen = 1;
            wb_kind_seen  = host_wb_kind;
            wb_addr_seen  = host_wb_addr;
            wb_data_seen  = host_wb_data;
          end else begin
            if (host_wb_last !== 1'b1 || host_wb_kind !== wb_kind_seen || host_wb_addr !== wb_addr_seen) begin
              error($sformatf("write-back beat 1 of line %h: last %b kind %b addr %h", wb_addr_seen,
                              host_wb_last, host_wb_kind, host_wb_addr));
            end
            wb_beat0_seen = 0;
            complete_writeback(wb_addr_seen, wb_kind_seen, {host_wb_data, wb_data_seen});
          end
        end
      end
    end
  end

  // the host records before the last write-back completed, for a host reset
  // that falls before the edge that takes its beat 1
  logic [LINE_ADDR_BITS-1:0] undo_line;
  logic [LINE_BITS-1:0]      undo_memory;
  logic [1:0]                undo_state;
  bit                        undo_state_kept;
  longint                    undo_cycle = -1;

  function automatic void complete_writeback(logic [LINE_ADDR_BITS-1:0] line, logic kind,
                                             logic [LINE_BITS-1:0] data);
    bit snooped;
    undo_line       = line;
    undo_memory     = memory_of(line);
    undo_state      = state_of(line);
    undo_state_kept = slice_state.exists(line);
    undo_cycle      = host_cycle;
    writebacks_seen++;
    trace(line, $sformatf("write-back kind %0d done, host state %0d", kind, state_of(line)));

    // a write-back held in host-side registers across a core reset completes after the release
    if (!core_reset_grace && !writeback_across_reset) begin
      if (state_of(line) != STATE_E) begin
        error($sformatf("write-back (kind %0d) of line %h that the host never granted E (state %0d)",
                        kind, line, state_of(line)));
      end
      if (read_pending(line)) begin
        error($sformatf("write-back of line %h while the slice has a read outstanding for it", line));
      end
    end
    snooped = 0;
    foreach (snoops_out[i]) begin
      if (snoops_out[i].line == line && !snooped) begin
        snooped = 1;
        if (kind == WB_SNOOP) begin
          snoops_out[i].caused_writeback = 1;
          snoops_out[i].caused_cycle     = host_cycle;
        end
      end
    end
    if (kind == WB_SNOOP && !snooped && !core_reset_grace && !writeback_across_reset) begin
      if (cut_writeback.exists(line)) begin
        cut_writeback.delete(line);
      end else begin
        error($sformatf("snoop write-back of line %h with no snoop outstanding", line));
      end
    end
    writeback_across_reset = 0;
    memory[line] = data;
    if (!writebacks_of.exists(line)) begin
      writebacks_of[line] = 0;
    end
    writebacks_of[line]++;
    if (kind == WB_EVICT && !snooped) begin
      slice_state[line] = STATE_I;
    end
  endfunction

  // snoops
  always @(negedge clk_host) begin
    #(0.005);
    if (!finished) begin
      if (rst_host_n !== 1'b1) begin
        host_snp_valid = 1'b0;
        if (host_reset_age > 2 && host_snp_ready === 1'b1) begin
          error("host_snp_ready high while rst_host_n is asserted");
        end
      end else begin
        if (snoop_percent != 0 && chance(snoop_percent, STREAM_SNOOP) && snoop_queue.size() < 2 && pool.size() > 0) begin
          void'(queue_snoop(chance(60, STREAM_SNOOP), pool[below(pool.size(), STREAM_SNOOP)]));
        end
        // a fill may have started since the snoop was queued, and H3 then holds the snoop back
        if (snoop_queue.size() > 0 && !line_filling(snoop_queue[0].line)) begin
          host_snp_valid = 1'b1;
          host_snp_type  = snoop_queue[0].invalidate ? SNOOP_INVALIDATE : SNOOP_DOWNGRADE;
          host_snp_addr  = snoop_queue[0].line;
        end else begin
          host_snp_valid = 1'b0;
          host_snp_type  = 1'(below(2, STREAM_SNOOP));
          host_snp_addr  = {rand64(STREAM_SNOOP)};
        end

        // the snoop is taken at the next rising edge
        if (host_snp_valid && host_snp_ready === 1'b1) begin
          host_snoop_t sent;
          sent = snoop_queue.pop_front();
          sent.state_at_send      = state_of(sent.line);
          sent.writebacks_at_send = writebacks_at_fill.exists(sent.line) ? writebacks_at_fill[sent.line] : 0;
          sent.fills_at_send      = fills_done_of.exists(sent.line) ? fills_done_of[sent.line] : 0;
          if (rst_core_n !== 1'b1) begin
            sent.reset_lost = 1;
          end
          snoops_out.push_back(sent);
          last_progress_cycle = core_cycle;
          trace(sent.line, $sformatf("snoop %0d %s taken, host state %0d", sent.number,
                                     sent.invalidate ? "INVALIDATE" : "DOWNGRADE", sent.state_at_send));
        end
      end
    end
  end

  // snoop answers
  always @(negedge clk_host) begin
    #(0.006);
    if (!finished) begin
      host_snp_rsp_ready = (rst_host_n === 1'b1) ? ready_value(host_snp_rsp_mode, STREAM_SNOOP_ANSWER) : 1'b0;

      // H6: an err=1 answer is taken only once a write-back of its line that
      // host_wb presents has been taken, at this edge at the latest
      if (host_snp_rsp_valid === 1'b1 && host_snp_rsp_err === 1'b1 && snoops_out.size() > 0 &&
          writeback_presented(snoops_out[0].line)) begin
        host_snp_rsp_ready = 1'b0;
      end
      if (rst_host_n === 1'b1 && host_snp_rsp_valid === 1'b1 && host_snp_rsp_ready) begin
        last_progress_cycle = core_cycle;
        if (snoops_out.size() == 0) begin
          error("snoop answer with no snoop outstanding");
        end else begin
          host_snoop_t snoop;
          snoop = snoops_out.pop_front();
          snoops_answered++;
          snoop_answer[snoop.number] = {host_snp_rsp_hit, host_snp_rsp_dirty, host_snp_rsp_err};
          check_snoop_answer(snoop, host_snp_rsp_hit, host_snp_rsp_dirty, host_snp_rsp_err);
        end
      end
    end
  end

  function automatic bit writeback_presented(logic [LINE_ADDR_BITS-1:0] line);
    return host_wb_valid === 1'b1 && host_wb_addr == line && !(host_wb_ready && host_wb_last === 1'b1);
  endfunction

  function automatic void check_snoop_answer(host_snoop_t snoop, logic hit, logic dirty, logic err);
    logic [LINE_ADDR_BITS-1:0] line;
    line = snoop.line;
    trace(line, $sformatf("snoop %0d answered hit %b dirty %b err %b", snoop.number, hit, dirty, err));
    if ($isunknown({hit, dirty, err})) begin
      error($sformatf("snoop answer for line %h has unknown bits", line));
      return;
    end
    board.snoop_answered(line, err);
    if (err && !(snoop_error_allowed || snoop.reset_lost)) begin
      error($sformatf("snoop answer err=1 for line %h without an injected error or core reset", line));
    end
    if (dirty && !hit) begin
      error($sformatf("snoop answer for line %h: dirty without hit", line));
    end
    // the write-back of a dirty answer leaves after the grant that the snoop met; a line
    // still in the eviction buffer answers dirty after the same write-back again
    if (dirty) begin
      if (!writebacks_of.exists(line) || writebacks_of[line] <= snoop.writebacks_at_send) begin
        error($sformatf("dirty snoop answer for line %h before any write-back of its data", line));
      end
    end else if (!err && snoop.caused_writeback) begin
      // a write-back taken at the same edge as this answer belongs to the next snoop of the line
      bit passed;
      passed = 0;
      if (snoop.caused_cycle == host_cycle) begin
        foreach (snoops_out[i]) begin
          if (!passed && snoops_out[i].line == line) begin
            snoops_out[i].caused_writeback = 1;
            snoops_out[i].caused_cycle     = host_cycle;
            passed = 1;
          end
        end
      end
      if (!passed) begin
        error($sformatf("snoop answer for line %h is clean after the snoop write-back it caused", line));
      end
    end
    if (hit && !err && snoop.state_at_send == STATE_I && !snoop.reset_lost) begin
      error($sformatf("snoop answer hit=1 for line %h that the slice does not hold", line));
    end
    if (dirty && snoop.state_at_send != STATE_E && !snoop.reset_lost) begin
      error($sformatf("snoop answer dirty=1 for line %h never granted E", line));
    end

    // a grant that completed after the snoop was sent is not touched by it
    if (fills_done_of.exists(line) && fills_done_of[line] > snoop.fills_at_send) begin
      return;
    end
    if (snoop.invalidate) begin
      slice_state[line] = STATE_I;
      if (!err && !snoop.reset_lost && host_write_percent != 0 && !line_filling(line) &&
          chance(host_write_percent, STREAM_SNOOP_ANSWER)) begin
        host_write_line(line);
      end
    end else if (state_of(line) == STATE_E) begin
      slice_state[line] = STATE_S;
    end
  endfunction

  // status sources seen at the host
  function automatic void check_status_source(rmc_op op);
    if (op.status == STATUS_HOST_ERROR && !host_error_window &&
        !(error_granted.exists(op.line()) && error_granted[op.line()])) begin
      error($sformatf("HOST_ERROR for line %h that never had an error grant: %s", op.line(), op.describe()));
    end
  endfunction

  // ===========================================================================
  // AXI4-Lite master on cfg_aclk
  // ===========================================================================
  initial begin
    cfg_cycle   = 0;
    cfg_awvalid = 1'b0;
    cfg_awaddr  = '0;
    cfg_wvalid  = 1'b0;
    cfg_wdata   = '0;
    cfg_wstrb   = '0;
    cfg_bready  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr  = '0;
    cfg_rready  = 1'b0;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int order;
    int guard;
    order        = below(3, STREAM_CFG);
    address_done = 0;
    data_done    = 0;
    guard        = 0;
    @(negedge cfg_aclk);
    while (!(address_done && data_done)) begin
      cfg_awvalid = !address_done && (order != 2 || data_done);
      cfg_awaddr  = addr;
      cfg_wvalid  = !data_done && (order != 1 || address_done);
      cfg_wdata   = data;
      cfg_wstrb   = strb;
      cfg_bready  = chance(50, STREAM_CFG);
      if (cfg_awvalid && cfg_awready === 1'b1) address_done = 1;
      if (cfg_wvalid && cfg_wready === 1'b1) data_done = 1;
      @(negedge cfg_aclk);
      if (++guard > 2000) begin
        abort_bench($sformatf("AXI write to %h never accepted", addr));
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_awaddr  = 12'(below(4096, STREAM_CFG));
    cfg_wdata   = 32'(rand64(STREAM_CFG));
    forever begin
      cfg_bready = chance(70, STREAM_CFG);
      if (cfg_bvalid === 1'b1 && cfg_bready) begin
        resp = cfg_bresp;
        @(negedge cfg_aclk);
        cfg_bready = 1'b0;
        break;
      end
      @(negedge cfg_aclk);
      if (++guard > 4000) begin
        abort_bench($sformatf("AXI write to %h never answered", addr));
      end
    end
    regs.write(addr, data, strb);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int guard;
    guard = 0;
    @(negedge cfg_aclk);
    forever begin
      cfg_arvalid = 1'b1;
      cfg_araddr  = addr;
      cfg_rready  = chance(50, STREAM_CFG);
      if (cfg_arready === 1'b1) begin
        break;
      end
      @(negedge cfg_aclk);
      if (++guard > 2000) begin
        abort_bench($sformatf("AXI read of %h never accepted", addr));
      end
    end
    @(negedge cfg_aclk);
    cfg_arvalid = 1'b0;
    cfg_araddr  = 12'(below(4096, STREAM_CFG));
    forever begin
      cfg_rready = chance(70, STREAM_CFG);
      if (cfg_rvalid === 1'b1 && cfg_rready) begin
        data = cfg_rdata;
        resp = cfg_rresp;
        @(negedge cfg_aclk);
        cfg_rready = 1'b0;
        break;
      end
      @(negedge cfg_aclk);
      if (++guard > 4000) begin
        abort_bench($sformatf("AXI read of %h never answered", addr));
      end
    end
  endtask

  // read a register and compare with the model (STATUS is compared by its caller)
  task automatic check_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0]  resp;
    logic [31:0] expect_value;
    axi_read(addr, data, resp);
    if (rmc_reg_model::mapped(addr)) begin
      if (resp !== RESP_OKAY) begin
        error($sformatf("register %h read answered %b", addr, resp));
      end
      expect_value = regs.read(addr);
      if (addr != REG_STATUS && data !== expect_value) begin
        error($sformatf("register %h read %h, expected %h", addr, data, expect_value));
      end
    end else begin
      if (resp !== RESP_SLVERR || data !== 32'h0) begin
        error($sformatf("unmapped offset %h read %h with response %b", addr, data, resp));
      end
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (rmc_reg_model::mapped(addr) && resp !== RESP_OKAY) begin
      error($sformatf("register %h write answered %b", addr, resp));
    end
    if (!rmc_reg_model::mapped(addr) && resp !== RESP_SLVERR) begin
      error($sformatf("unmapped offset %h write answered %b", addr, resp));
    end
  endtask

  task automatic check_irq();
    repeat (4) @(negedge cfg_aclk);
    if (cfg_irq !== regs.irq()) begin
      error($sformatf("cfg_irq is %b, expected %b (status %b enable %b)", cfg_irq, regs.irq(),
                      regs.irq_status, regs.irq_enable));
    end
  endtask

  // ===========================================================================
  // Port rules under reset and the watchdog
  // ===========================================================================
  // cycle bound of each run, about three times its length
  function automatic longint run_bound(string name);
    case (name)
      "workload": return 21000;
      "random":   return 180000;
      "directed": return 160000;
      "errors":   return 180000;
      "limits":   return 21000;
      "resets":   return 90000;
      "link":     return 30000;
      default:    return 15000;
    endcase
  endfunction

  initial begin
    core_reset_age        = 0;
    host_reset_age        = 0;
    core_reset_age_host   = 0;
    cfg_reset_age         = 0;
    core_release_cycle    = 0;
    last_progress_cycle   = 0;
    watchdog_limit_cycles = 4000;
    run_limit_cycles      = 15000;
    host_resets_started   = 0;
    finished              = 0;
    bench_errors          = 0;
    cases_failed          = 0;
  end

  always @(negedge clk_core) begin
    #(0.001);
    if (!finished) begin
      core_reset_age = (rst_core_n === 1'b1) ? 0 : core_reset_age + 1;
      if (core_reset_age > 2 && req_ready !== 1'b0) begin
        error("req_ready high while rst_core_n is asserted");
      end
      if (core_reset_age > 2 && rsp_valid !== 1'b0) begin
        error("rsp_valid high while rst_core_n is asserted");
      end
      if (rst_core_n === 1'b1 && core_cycle - core_release_cycle < 64 && req_ready === 1'b1 && core_release_cycle != 0) begin
        error($sformatf("req_ready rose %0d cycles after reset release, before the tag walk could end",
                        core_cycle - core_release_cycle));
      end

      // watchdog: a stall with work outstanding, an error flood, or a run past its bound
      if (!work_outstanding()) begin
        last_progress_cycle = core_cycle;
      end
      if (core_cycle - last_progress_cycle > watchdog_limit_cycles) begin
        report_state();
        abort_bench($sformatf("watchdog: no request taken, no response and no host transfer for %0d cycles with work outstanding",
                              watchdog_limit_cycles));
      end
      if (total_errors() > 200) begin
        report_state();
        abort_bench($sformatf("watchdog: run stopped after %0d errors", total_errors()));
      end
      if (core_cycle > run_limit_cycles) begin
        report_state();
        abort_bench($sformatf("watchdog: run %s still going after %0d core cycles", test_name, run_limit_cycles));
      end
    end
  end

  always @(negedge clk_host) begin
    #(0.001);
    host_reset_age      = (rst_host_n === 1'b1) ? 0 : host_reset_age + 1;
    core_reset_age_host = (rst_core_n === 1'b1) ? 0 : core_reset_age_host + 1;
    if (!finished && core_reset_age_host > 4 && {host_fill_ready, host_snp_ready} !== 2'b0) begin
      error("host_fill_ready or host_snp_ready high while rst_core_n is asserted");
    end
  end

  always @(negedge cfg_aclk) begin
    #(0.001);
    if (!finished) begin
      cfg_reset_age = (rst_cfg_n === 1'b1) ? 0 : cfg_reset_age + 1;
      if (cfg_reset_age > 2 && {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_bresp,
                                cfg_rresp, cfg_rdata, cfg_irq} !== 38'b0) begin
        error("cfg_ outputs not low while rst_cfg_n is asserted");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // host_ outputs at a host reset
  // ---------------------------------------------------------------------------
  // The valids and readies fall with the pin, through the clear of the reset
  // synchronizer. host_wb_last falls at the first clk_host edge, and
  // host_wb_data then shows beat 0 of the last write-back. The other outputs
  // hold until their channel raises its valid again.
  typedef struct packed {
    logic [1:0]                req_type;
    logic [4:0]                req_id;
    logic [LINE_ADDR_BITS-1:0] req_addr;
    logic                      wb_kind;
    logic [LINE_ADDR_BITS-1:0] wb_addr;
    logic                      wb_last;
    logic [BEAT_BITS-1:0]      wb_data;
    logic [2:0]                answer;
  } host_payload_t;

  host_payload_t        payload_at_reset;
  logic [BEAT_BITS-1:0] wb_beat0_shown;

  function automatic host_payload_t host_payload();
    host_payload_t value;
    value.req_type = host_req_type;
    value.req_id   = host_req_id;
    value.req_addr = host_req_addr;
    value.wb_kind  = host_wb_kind;
    value.wb_addr  = host_wb_addr;
    value.wb_last  = host_wb_last;
    value.wb_data  = host_wb_data;
    value.answer   = {host_snp_rsp_hit, host_snp_rsp_dirty, host_snp_rsp_err};
    return value;
  endfunction

  always @(negedge clk_host) begin
    if (host_wb_valid === 1'b1 && host_wb_last === 1'b0) begin
      wb_beat0_shown = host_wb_data;
    end
  end

  // the payload is taken as the pin falls, before the synchronizer clears
  always @(negedge rst_host_n) begin
    if ($realtime > 0.0 && scan_mode === 1'b0 && !finished) begin
      payload_at_reset = host_payload();
      host_resets_started++;
      fork
        check_host_reset(host_resets_started);
      join_none
    end
  end

  task automatic check_host_reset(int unsigned number);
    host_payload_t held;
    host_payload_t now;
    logic [4:0]    handshake;
    bit            link_down;
    longint        fall_cycle;
    longint        edges;
    int            released;
    bit            req_open;
    bit            wb_open;
    bit            answer_open;

    held       = payload_at_reset;
    link_down  = rst_core_n !== 1'b1 || core_cycle - core_release_cycle < 40;
    fall_cycle = host_cycle;
    released   = 0;

    // straight from the pin
    #(0.001);
    handshake = {host_req_valid, host_fill_ready, host_wb_valid, host_snp_ready, host_snp_rsp_valid};
    if (handshake !== 5'b0) begin
      error($sformatf("host reset: req_valid, fill_ready, wb_valid, snp_ready, snp_rsp_valid %b, not low 1 ps after rst_host_n fell",
                      handshake));
    end
    if (host_payload() !== held && host_cycle == fall_cycle) begin
      error($sformatf("host reset: payload outputs changed with the pin (host_wb_last %b, was %b)",
                      host_wb_last, held.wb_last));
    end

    // at each clk_host cycle until every channel has presented again
    req_open    = 1;
    wb_open     = 1;
    answer_open = 1;
    while (req_open || wb_open || answer_open) begin
      @(negedge clk_host);
      #(0.001);
      if (finished || scan_mode !== 1'b0 || number != host_resets_started) begin
        break;
      end
      edges = host_cycle - fall_cycle;
      if (rst_host_n === 1'b1) begin
        released++;
      end
      handshake = {host_req_valid, host_fill_ready, host_wb_valid, host_snp_ready, host_snp_rsp_valid};
      if (released <= 2 && handshake !== 5'b0) begin
        error($sformatf("host reset: req_valid, fill_ready, wb_valid, snp_ready, snp_rsp_valid %b within the reset",
                        handshake));
      end
      now = host_payload();

      if (req_open && host_req_valid === 1'b1) begin
        req_open = 0;
      end else if (req_open && {now.req_type, now.req_id, now.req_addr} !== {held.req_type, held.req_id, held.req_addr}) begin
        error("host reset: host_req_type, host_req_id or host_req_addr changed before the next read request");
        req_open = 0;
      end

      // beat 1 on show turns to beat 0 at the first edge
      if (edges != 0 && held.wb_last !== 1'b0) begin
        held.wb_last = 1'b0;
        held.wb_data = wb_beat0_shown;
      end
      if (wb_open && host_wb_valid === 1'b1) begin
        wb_open = 0;
      end else if (wb_open && {now.wb_kind, now.wb_addr, now.wb_last, now.wb_data} !==
                              {held.wb_kind, held.wb_addr, held.wb_last, held.wb_data}) begin
        error($sformatf("host reset: host_wb_kind, addr, last or data changed %0d clk_host edges after the pin fell (last %b, expected %b)",
                        edges, now.wb_last, held.wb_last));
        wb_open = 0;
      end

      // owed snoops are answered err=1 at the first edge when the link was already down
      if (answer_open && host_snp_rsp_valid === 1'b1) begin
        answer_open = 0;
      end else if (answer_open && now.answer !== held.answer) begin
        if (link_down && edges == 1 && now.answer === 3'b001) begin
          held.answer = now.answer;
        end else begin
          error($sformatf("host reset: snoop answer hit, dirty, err changed from %b to %b with valid low",
                          held.answer, now.answer));
          answer_open = 0;
        end
      end
    end
  endtask

  function automatic void report_state();
    $display("state: west queue %0d, requests outstanding %0d, host reads waiting %0d, fill active %0d, snoops queued %0d, snoops out %0d",
             west_queue.size(), board.outstanding(), reads.size(), fill_active, snoop_queue.size(), snoops_out.size());
    $display("state: req_ready %b rsp_valid %b host_req_valid %b host_fill_ready %b host_wb_valid %b host_snp_ready %b host_snp_rsp_valid %b",
             req_ready, rsp_valid, host_req_valid, host_fill_ready, host_wb_valid, host_snp_ready, host_snp_rsp_valid);
    foreach (board.pending[f]) begin
      if (board.pending[f].size() > 0) begin
        $display("state: oldest of flow %02h: %s", f, board.pending[f][0].describe());
      end
    end
  endfunction

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic host_cycles(int count);
    repeat (count) @(negedge clk_host);
  endtask

  function automatic bit host_idle();
    return reads.size() == 0 && !fill_active && snoop_queue.size() == 0 && snoops_out.size() == 0 &&
           !wb_beat0_seen && host_wb_valid !== 1'b1 && host_req_valid !== 1'b1;
  endfunction

  function automatic bit work_outstanding();
    return west_queue.size() > 0 || west_presenting || board.outstanding() > 0 || !host_idle();
  endfunction

  // all requests answered and the host link quiet
  task automatic wait_quiet(int limit = 60000);
    int guard;
    int calm;
    guard = 0;
    calm  = 0;
    while (calm < 40) begin
      @(negedge clk_core);
      if (west_queue.size() == 0 && !west_presenting && board.outstanding() == 0 && host_idle() &&
          rsp_valid !== 1'b1) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (++guard > limit) begin
        report_state();
        abort_bench($sformatf("wait_quiet: still busy after %0d cycles (queue %0d, outstanding %0d, reads %0d, snoops %0d)",
                              limit, west_queue.size(), board.outstanding(), reads.size(),
                              snoop_queue.size() + snoops_out.size()));
      end
    end
  endtask

  function automatic bit tag_done(int unsigned tag);
    if (!op_by_tag.exists(tag)) begin
      return 0;
    end
    return op_by_tag[tag].responded;
  endfunction

  task automatic wait_done(int unsigned tag, int limit = 40000);
    int guard;
    guard = 0;
    while (!tag_done(tag)) begin
      @(negedge clk_core);
      if (++guard > limit) begin
        abort_bench($sformatf("request %0d never answered", tag));
      end
    end
  endtask

  task automatic wait_reads(int count, int limit = 20000);
    int guard;
    guard = 0;
    while (reads_seen < count) begin
      @(negedge clk_host);
      if (++guard > limit) begin
        abort_bench($sformatf("expected %0d host reads, saw %0d", count, reads_seen));
      end
    end
  endtask

  function automatic void expect_status(int unsigned tag, logic [1:0] status, string what);
    if (!tag_done(tag)) begin
      error($sformatf("%s: no response", what));
    end else if (op_by_tag[tag].status !== status) begin
      error($sformatf("%s: status %0d, expected %0d", what, op_by_tag[tag].status, status));
    end
  endfunction

  function automatic void expect_data(int unsigned tag, logic [LINE_BITS-1:0] data, string what);
    if (!tag_done(tag)) begin
      error($sformatf("%s: no response", what));
    end else if (op_by_tag[tag].rsp_data !== data) begin
      error($sformatf("%s: data %h, expected %h", what, op_by_tag[tag].rsp_data, data));
    end
  endfunction

  function automatic void expect_before(int unsigned first, int unsigned second, string what);
    if (!tag_done(first) || !tag_done(second)) begin
      error($sformatf("%s: no response", what));
    end else if (op_by_tag[first].response_ps > op_by_tag[second].response_ps) begin
      error($sformatf("%s: responses out of order", what));
    end
  endfunction

  // random request on the pool
  function automatic void random_request(int unsigned put_percent, int unsigned atomic_percent,
                                         stream_t stream = STREAM_TRAFFIC);
    logic [LINE_ADDR_BITS-1:0] line;
    logic [2:0]                opcode;
    logic [LINE_BYTES-1:0]     mask;
    logic [LINE_BITS-1:0]      data;
    int unsigned               roll;
    line = pool[below(pool.size(), stream)];
    roll = below(100, stream);
    if (roll < put_percent) begin
      opcode = OP_PUT;
    end else if (roll < put_percent + atomic_percent) begin
      opcode = 3'(OP_ADD + below(3, stream));
    end else if (roll < put_percent + atomic_percent + 2) begin
      opcode = 3'(5 + below(3, stream));
    end else begin
      opcode = OP_GET;
    end
    case (below(4, stream))
      0:       mask = '1;
      1:       mask = 64'hFF << (8 * below(8, stream));
      2:       mask = chance(10, stream) ? '0 : rand64(stream) & rand64(stream);
      default: mask = rand64(stream);
    endcase
    data = random_line(stream);
    if (opcode == OP_CAS && chance(50, stream)) begin
      data[127:64] = memory_of(line)[64*below(8, stream) +: 64];
    end
    void'(send(opcode, flows[below(flows.size(), stream)], line_addr(line, below(64, stream)), mask, data));
  endfunction

  // offers traffic for a time, whatever the slice takes
  task automatic random_traffic_cycles(int cycles, int unsigned put_percent = 30, int unsigned atomic_percent = 20);
    repeat (cycles) begin
      if (west_queue.size() < 3) begin
        random_request(put_percent, atomic_percent);
      end
      @(negedge clk_core);
    end
  endtask

  task automatic random_traffic(int count, int unsigned put_percent = 30, int unsigned atomic_percent = 20);
    for (int i = 0; i < count; i++) begin
      while (west_queue.size() > 4) begin
        @(negedge clk_core);
      end
      random_request(put_percent, atomic_percent);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // 32 ns is the specification's minimum length of every reset
  localparam real RESET_NS = 32.0;

  initial begin
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_cfg_n  = 1'b0;
  end

  task automatic wait_ready(int limit = 2000);
    int guard;
    guard = 0;
    while (req_ready !== 1'b1) begin
      @(negedge clk_core);
      if (++guard > limit) begin
        abort_bench("req_ready never rose after reset");
      end
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #(RESET_NS * 2.0);
    #(0.213);
    step_off_edges();
    rst_host_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    wait_ready();
  endtask

  // host records after the host side has been reset
  function automatic void host_model_reset();
    reads.delete();
    snoop_queue.delete();
    snoops_out.delete();
    id_busy.delete();
    fill_in_flight.delete();
    fill_active   = 0;
    wb_beat0_seen = 0;
    writeback_across_reset = 0;
  endfunction

  // core reset: the requests in flight are lost and the cache is empty after it
  longint                    core_release_ps;
  logic [LINE_BITS-1:0]      base_at_release[logic [LINE_ADDR_BITS-1:0]];
  ready_mode_t               saved_wb_mode;
  logic [LINE_ADDR_BITS-1:0] held_wb_line;

  task automatic core_reset_pulse(real length_ns, bit settle = 1, bit hold_writeback = 0);
    #(0.05 + 0.001 * real'(below(900, STREAM_CORE_RESET)));
    step_off_edges();
    rst_core_n = 1'b0;
    trace_event("core reset asserted");
    board.drop_outstanding();
    core_reset_grace = 1;
    saved_wb_mode    = host_wb_mode;
    if (!hold_writeback) begin
      host_wb_mode = READY_ALWAYS;
    end
    foreach (snoops_out[i]) begin
      snoops_out[i].reset_lost = 1;
    end
    foreach (snoop_queue[i]) begin
      snoop_queue[i].reset_lost = 1;
    end
    foreach (reads[i]) begin
      reads[i].stale = 1;
    end
    if (fill_active) begin
      fill_current.stale = 1;
    end
    #(length_ns);
    writeback_across_reset = wb_beat0_seen || host_wb_valid === 1'b1;
    held_wb_line           = wb_beat0_seen ? wb_addr_seen : host_wb_addr;
    if (writeback_across_reset && !hold_writeback) begin
      error("write-back still under way at the end of a core reset with host_wb_ready high");
    end
    if (west_queue.size() == 0 && pool.size() > 0) begin
      random_request(30, 20, STREAM_CORE_RESET);
    end
    step_off_edges();
    rst_core_n         = 1'b1;
    core_release_cycle = core_cycle;
    core_release_ps    = now_ps();
    core_reset_grace   = 0;
    host_wb_mode       = saved_wb_mode;
    slice_state.delete();
    writebacks_of.delete();
    writebacks_at_fill.delete();
    base_at_release.delete();
    foreach (board.lines[l]) begin
      base_at_release[l] = memory_of(l);
    end
    if (settle) begin
      // a write-back held in host-side registers carries its line across the reset
      foreach (base_at_release[l]) begin
        if (writeback_across_reset && l == held_wb_line) begin
          void'(board.settle_line(l, 0, '0, '0, core_release_ps));
        end else begin
          void'(board.settle_line(l, 1, base_at_release[l], '1, core_release_ps));
        end
      end
    end
  endtask

  // the pin falls DELAY_NS from now, or 0.05 to 0.95 ns from now when DELAY_NS is negative
  task automatic host_reset_pulse(real length_ns, real delay_ns = -1.0);
    if (delay_ns < 0.0) begin
      #(0.05 + 0.001 * real'(below(900, STREAM_HOST_RESET)));
    end else begin
      #(delay_ns);
    end
    step_off_edges();
    keep_cut_writebacks();
    rst_host_n = 1'b0;
    trace_event("host reset asserted");
    host_error_window = 1;
    board.allow_host_error = 1;
    host_model_reset();
    #(length_ns);
    step_off_edges();
    rst_host_n = 1'b1;
  endtask

  // A snoop or write-back that a host reset cuts off leaves its line in an
  // eviction slot, and the slot is written back once the link is up with no
  // snoop outstanding. The lines are noted as the pin falls, while the
  // host_wb outputs still show the write-back under way.
  bit cut_writeback[logic [LINE_ADDR_BITS-1:0]];

  function automatic void keep_cut_writebacks();
    // The driver completes a write-back at the falling edge before the edge
    // that takes beat 1. A pin that falls between them lowers host_wb_valid
    // first, so beat 1 is not taken and the write-back is undone.
    if (host_fall_ps > host_edge_ps && undo_cycle == host_cycle) begin
      memory[undo_line] = undo_memory;
      if (undo_state_kept) begin
        slice_state[undo_line] = undo_state;
      end else begin
        slice_state.delete(undo_line);
      end
      writebacks_of[undo_line]--;
      writebacks_seen--;
      cut_writeback[undo_line] = 1;
      undo_cycle = -1;
      trace(undo_line, "write-back undone, the host reset fell before its beat 1 was taken");
    end
    foreach (snoops_out[i]) begin
      cut_writeback[snoops_out[i].line] = 1;
    end
    if (wb_beat0_seen) begin
      cut_writeback[wb_addr_seen] = 1;
    end
    if (host_wb_valid === 1'b1) begin
      cut_writeback[host_wb_addr] = 1;
    end
  endfunction

  // after a host reset, the error window closes once all is quiet
  task automatic host_reset_settle();
    wait_quiet();
    host_error_window = 0;
    cut_writeback.delete();
  endtask

  task automatic cfg_reset_pulse(real length_ns, real delay_ns = -1.0);
    if (delay_ns < 0.0) begin
      #(0.05 + 0.001 * real'(below(900, STREAM_CFG_RESET)));
    end else begin
      #(delay_ns);
    end
    step_off_edges();
    rst_cfg_n = 1'b0;
    trace_event("cfg reset asserted");
    regs.reset_cfg();
    #(length_ns);
    step_off_edges();
    rst_cfg_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Link outage in the register model
  // ---------------------------------------------------------------------------
  // The outage starts for the model when rst_core_n or rst_host_n falls, a few
  // cycles ahead of host_down, and ends 16 clk_core cycles after
  // host_fill_ready is first high with both pins released, which is after
  // host_down has fallen. IRQ_STATUS is therefore not read right after a pin
  // falls, and bit 2 is cleared only after STATUS bit 9 has read 0.
  int unsigned link_resets;
  int          link_wait;

  initial begin
    link_resets = 0;
    link_wait   = 0;
  end

  always @(negedge rst_core_n or negedge rst_host_n) begin
    link_resets++;
    if (regs != null) begin
      regs.host_link(1);
    end
  end

  always @(rst_cfg_n) begin
    if (regs != null && !$isunknown(rst_cfg_n)) begin
      regs.cfg_reset(!rst_cfg_n);
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1 || rst_host_n !== 1'b1) begin
      link_wait = 0;
    end else if (link_wait > 0 || host_fill_ready === 1'b1) begin
      link_wait++;
    end
    if (link_wait == 16 && regs != null) begin
      regs.host_link(0);
    end
  end

  // ===========================================================================
  // Tests
  // ===========================================================================
  `include "tb/rmc_slice_tests.svh"

  // Each test runs from an initial block of its own. Verilator compiles all
  // that one initial block calls into a single function, and with every test
  // behind one block that function took about 15 minutes to build.
  bit tests_go;

  initial begin
    tests_go  = 0;
    board     = new();
    regs      = new();
    #(0.01);
    seed_streams(seed);
    build_flows(4);
    build_pool(3, 6);
    run_limit_cycles = run_bound(test_name);
    power_on();
    if (!(test_name inside {"workload", "random", "directed", "errors", "limits", "resets", "cfg", "link"})) begin
      abort_bench($sformatf("unknown test %s", test_name));
    end
    tests_go = 1;
  end

  task automatic end_run();
    wait_quiet();
    if (board.outstanding() != 0) begin
      board.missing_responses("end of run");
    end
    finish_bench();
  endtask

  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "random") begin
      test_random();
      end_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "directed") begin
      test_directed();
      end_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "errors") begin
      test_errors();
      end_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "limits") begin
      test_limits();
      end_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "cfg") begin
      test_cfg();
      end_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "link") begin
      test_link();
      end_run();
    end
  end

endmodule
