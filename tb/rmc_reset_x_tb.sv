// -----------------------------------------------------------------------------
// rmc_reset_x_tb.sv : control outputs known after reset from X
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module rmc_reset_x_tb;

  import rmc_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam real CORE_PERIOD_NS  = 1.06667;
  localparam real HOST_PERIOD_NS  = 1.0;
  localparam real RESET_START_NS  = 0.2;
  localparam real RESET_LENGTH_NS = 32.0;

  // The tag walk takes 64 core cycles after the two synchronizer edges, so the
  // check starts 100 core cycles after the release and then watches 64 more.
  localparam int SETTLE_CYCLES = 100;
  localparam int CHECK_CYCLES  = 64;
  localparam int CONTROLS      = 14;
  localparam int REPORT_LIMIT  = 20;

  // ===========================================================================
  // Slice pins
  // ===========================================================================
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

  logic                      req_valid;
  logic                      req_ready;
  logic [2:0]                req_opcode;
  logic [FLOW_BITS-1:0]      req_flow;
  logic [ADDR_BITS-1:0]      req_addr;
  logic [LINE_BYTES-1:0]     req_mask;
  logic [LINE_BITS-1:0]      req_data;

  logic                      rsp_valid;
  logic                      rsp_ready;
  logic [2:0]                rsp_opcode;
  logic [FLOW_BITS-1:0]      rsp_flow;
  logic [1:0]                rsp_status;
  logic [LINE_BITS-1:0]      rsp_data;

  logic                      host_req_valid;
  logic                      host_req_ready;
  logic [1:0]                host_req_type;
  logic [HOST_ID_BITS-1:0]   host_req_id;
  logic [LINE_ADDR_BITS-1:0] host_req_addr;
  logic                      host_fill_valid;
  logic                      host_fill_ready;
  logic [HOST_ID_BITS-1:0]   host_fill_id;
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

  logic                      cfg_aclk;
  logic                      cfg_awvalid;
  logic                      cfg_awready;
  logic [11:0]               cfg_awaddr;
  logic                      cfg_wvalid;
  logic                      cfg_wready;
  logic [31:0]               cfg_wdata;
  logic [3:0]                cfg_wstrb;
  logic                      cfg_bvalid;
  logic                      cfg_bready;
  logic [1:0]                cfg_bresp;
  logic                      cfg_arvalid;
  logic                      cfg_arready;
  logic [11:0]               cfg_araddr;
  logic                      cfg_rvalid;
  logic                      cfg_rready;
  logic [31:0]               cfg_rdata;
  logic [1:0]                cfg_rresp;
  logic                      cfg_irq;

  rmc_slice u_slice (.*);

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_host starts at an odd phase to stay asynchronous to clk_core
  initial begin
    clk_host = 1'b0;
    #(0.377);
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      clk_host = ~clk_host;
    end
  end

  // ===========================================================================
  // Inputs
  // ===========================================================================
  initial begin
    clk_scan           = 1'b0;
    scan_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    req_valid          = 1'b0;
    req_opcode         = '0;
    req_flow           = '0;
    req_addr           = '0;
    req_mask           = '0;
    req_data           = '0;
    rsp_ready          = 1'b0;
    host_req_ready     = 1'b0;
    host_fill_valid    = 1'b0;
    host_fill_id       = '0;
    host_fill_grant    = '0;
    host_fill_last     = 1'b0;
    host_fill_data     = '0;
    host_wb_ready      = 1'b0;
    host_snp_valid     = 1'b0;
    host_snp_type      = 1'b0;
    host_snp_addr      = '0;
    host_snp_rsp_ready = 1'b0;
    cfg_awvalid        = 1'b0;
    cfg_awaddr         = '0;
    cfg_wvalid         = 1'b0;
    cfg_wdata          = '0;
    cfg_wstrb          = '0;
    cfg_bready         = 1'b0;
    cfg_arvalid        = 1'b0;
    cfg_araddr         = '0;
    cfg_rready         = 1'b0;
  end

  // Reset pins start unknown, so the falling edge from X clears the
  // synchronizers, and are then held for exactly the minimum length. They
  // fall before the first clock edge, because the units' assertions are not
  // disabled by an unknown reset and would fail on the unknown start state.
  initial begin
    rst_core_n = 1'bx;
    rst_host_n = 1'bx;
    rst_cfg_n  = 1'bx;
    #(RESET_START_NS);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #(RESET_LENGTH_NS);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    rst_cfg_n  = 1'b1;
  end

  // ===========================================================================
  // Control outputs
  // ===========================================================================
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {req_ready, rsp_valid,
                    host_req_valid, host_fill_ready, host_wb_valid, host_snp_ready, host_snp_rsp_valid,
                    cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq, cfg_aclk};

  initial begin
    control_name = '{"req_ready", "rsp_valid",
                     "host_req_valid", "host_fill_ready", "host_wb_valid", "host_snp_ready", "host_snp_rsp_valid",
                     "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_irq", "cfg_aclk"};
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  bit checking;
  int errors;
  int aclk_rises;

  task automatic report_unknown(string where);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[CONTROLS-1-index])) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $error("%s unknown (%b) at %0.3f ns, %s", control_name[index], control[CONTROLS-1-index], $realtime, where);
        end
      end
    end
  endtask

  // any change of a control output inside the window is checked at once
  always @(control) begin
    if (checking) begin
      report_unknown("on change");
    end
  end

  // only clean 0 to 1 edges count as cfg_aclk toggling
  logic aclk_last;

  always @(cfg_aclk) begin
    if (checking && aclk_last === 1'b0 && cfg_aclk === 1'b1) begin
      aclk_rises++;
    end
    aclk_last = cfg_aclk;
  end

  initial begin
    checking   = 1'b0;
    errors     = 0;
    aclk_rises = 0;

    // without unknown outputs before the reset the run is not four-state
    #(RESET_START_NS / 2.0);
    $display("RESET-X before reset: %b", control);
    if (!$isunknown(control)) begin
      errors++;
      $error("no control output is unknown before the reset, the start state is not X");
    end

    wait (rst_core_n === 1'b1 && rst_host_n === 1'b1 && rst_cfg_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    // req_ready rises only after the tag walk, so the window is past it
    @(negedge clk_core);
    checking = 1'b1;
    report_unknown("at window start");
    if (req_ready !== 1'b1) begin
      errors++;
      $error("req_ready is %b %0d core cycles after the release, the tag walk has not ended", req_ready,
             SETTLE_CYCLES);
    end
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      report_unknown("at core sample");
    end
    checking = 1'b0;

    // one clk_cfg cycle is two core cycles
    if (aclk_rises < CHECK_CYCLES / 2 - 1) begin
      errors++;
      $error("cfg_aclk rose %0d times in %0d core cycles, expected at least %0d", aclk_rises, CHECK_CYCLES,
             CHECK_CYCLES / 2 - 1);
    end

    $display("RESET-X req_ready=%b host_fill_ready=%b host_snp_ready=%b cfg_aclk rises=%0d", req_ready,
             host_fill_ready, host_snp_ready, aclk_rises);
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
